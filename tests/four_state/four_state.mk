# Four-state reset simulation, bad inputs

FOUR_STATE_BUILD ?= build/tb/four_state
FOUR_STATE_CPUS ?= $(TB_CPUS)
FOUR_STATE_PATCH := tests/cases/four_state/standby_maps_no_reset.patch
FOUR_STATE_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: test-four-state

# Expect the run to fail on a missing file list, on RTL without a needed reset and on an empty register list
test-four-state:
	@bad=$(FOUR_STATE_BUILD)/bad; rm -rf $$bad; mkdir -p $$bad; failed=0; \
	echo "test-four-state: missing file list"; \
	if FOUR_STATE_BUILD=$$bad/missing tests/four_state/run.sh $$bad/no_such_list > $$bad/missing.log 2>&1 \
	  || ! grep -q "^FOUR STATE FAIL" $$bad/missing.log; then \
	  echo "test-four-state: the run did not fail on a missing file list"; failed=1; fi; \
	echo "test-four-state: $(FOUR_STATE_PATCH)"; \
	mkdir -p $$bad/patched; cp -r rtl $$bad/patched/; \
	patch -s -p1 -d $$bad/patched < $(FOUR_STATE_PATCH) || { echo "test-four-state: the patch does not apply"; exit 1; }; \
	sed "s|^|$$bad/patched/|" rtl/READY > $$bad/patched/READY; \
	FOUR_STATE_BUILD=$$bad/run taskset -c $(FOUR_STATE_CPUS) tests/four_state/run.sh $$bad/patched/READY > $$bad/patched.log 2>&1 || true; \
	grep "^four_state: .*unknown\|^four_state: .*not low" $$bad/patched.log | head -4 | sed 's/^/test-four-state: /'; \
	if ! grep -q "^FOUR STATE FAIL" $$bad/patched.log || ! grep -q "register u_path_assign\.[a-z_]* holds" $$bad/patched.log; then \
	  echo "test-four-state: the run did not fail on the missing map reset"; failed=1; fi; \
	echo "test-four-state: empty register list"; \
	echo rtl/tst_sync.sv > $$bad/sync_only; \
	if python3 tests/four_state/reset_registers.py $$bad/sync_only --top tst_sync --stdcell $(FOUR_STATE_STDCELL) \
	  --macros sim/macros/*.sv --build $$bad/empty --out $$bad/empty/reset_registers.svh > $$bad/empty.log 2>&1 \
	  || ! grep -q "no register keeps a reset" $$bad/empty.log; then \
	  echo "test-four-state: the register list did not fail when empty"; failed=1; fi; \
	iverilog -g2012 -I $$bad/empty -o $$bad/empty/sim.vvp -s four_state_tb tests/four_state/four_state_tb.sv \
	  $$(cat rtl/READY) sim/macros/*.sv $(FOUR_STATE_STDCELL) > $$bad/empty/compile.log 2>&1 \
	  && timeout 100 taskset -c $(FOUR_STATE_CPUS) vvp -n $$bad/empty/sim.vvp > $$bad/empty/sim.log 2>&1 || true; \
	if ! grep -q "^FOUR STATE FAIL" $$bad/empty/sim.log || ! grep -q "no reset-keeping register" $$bad/empty/sim.log; then \
	  echo "test-four-state: the testbench did not fail on an empty register list"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "test-four-state: every bad input failed as expected"; fi; \
	exit $$failed
