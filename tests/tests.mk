# Testbench and model targets

TB_BUILD := build/tb
TB_CPUS ?= 0,1
TB_RUNS := workload multicast swap remove status ahb reset_core reset_fab reset_both reset_cross frame idle
TB_SOURCES := tb/aucilla_tst_tb.sv tests/assertions/tst_map_writes.sv
TB_READY := rtl/READY
TB_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_PYTHON := $(shell python3 -c 'import pytest' 2>/dev/null && echo python3 || echo /usr/bin/python3)

# Build the bench as the sign-off does and run every run
bench:
	@test -f $(TB_READY) || { echo "bench: $(TB_READY) is missing"; exit 1; }
	@mkdir -p $(TB_BUILD)/bench
	@echo "bench: building in $(TB_BUILD)/bench"
	@taskset -c $(TB_CPUS) verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module aucilla_tst_tb -Mdir $(TB_BUILD)/bench/obj_dir -o bench \
	  $(TB_SOURCES) $$(cat $(TB_READY)) sim/macros/*.sv $(TB_STDCELL) > $(TB_BUILD)/bench/build.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/bench/build.log; echo "bench: build failed"; exit 1; }
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  plusargs="+test=$$run"; \
	  if [ $$run = reset_both ]; then plusargs="$$plusargs +verilator+rand+reset+2 +verilator+seed+7"; fi; \
	  log=$(TB_BUILD)/bench/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 taskset -c $(TB_CPUS) $(TB_BUILD)/bench/obj_dir/bench $$plusargs +verilator+quiet +period_ns=0.909 \
	    > $$log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + milliseconds)); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf 'bench: %-12s pass %6d ms  %s\n' $$run $$milliseconds "$$(grep '^FIGURE cycles' $$log)"; \
	  else \
	    printf 'bench: %-12s FAIL %6d ms  %s\n' $$run $$milliseconds "$$last"; failed=1; \
	  fi; \
	done; \
	grep '^FIGURE' $(TB_BUILD)/bench/workload.log | sed 's/^/bench: workload /'; \
	echo "bench: all runs together $$total ms, limit 40000 ms"; \
	if [ $$total -gt 40000 ]; then failed=1; fi; \
	exit $$failed

# Reference model tests
model-test:
	cd model && $(TB_PYTHON) -m pytest -q test_tst_model.py

# Regenerate the vectors and compare them with the committed ones
vectors:
	@rm -rf $(TB_BUILD)/vectors
	python3 model/tst_model.py --slots 64 --out $(TB_BUILD)/vectors
	python3 model/tst_model.py --slots 48 --out $(TB_BUILD)/vectors/slots48
	@stale=0; \
	for file in $$(cd $(TB_BUILD)/vectors && find . -type f | sort); do \
	  cmp -s $(TB_BUILD)/vectors/$$file tests/cases/$$file || { echo "vectors: $$file differs"; stale=1; }; \
	done; \
	for file in tests/cases/*.hex tests/cases/slots48/*.hex; do \
	  test -f $(TB_BUILD)/vectors/$${file#tests/cases/} || { echo "vectors: $$file is not generated"; stale=1; }; \
	done; \
	if [ $$stale = 0 ]; then echo "vectors: committed vectors are current"; fi; \
	exit $$stale

# Bench at SLOTS = 48
slots48:
	TB_BUILD=$(TB_BUILD) tests/slots48/run.sh

# Four-state reset simulation in Icarus
FOUR_STATE_FILES ?= rtl/READY

four-state:
	tests/four_state/run.sh $(FOUR_STATE_FILES)

include tests/four_state/four_state.mk
