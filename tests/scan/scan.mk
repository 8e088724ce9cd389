# Scan shift targets

NETLIST ?= build/flow/results/asap7/aucilla_tst/base/6_final.v
SCAN_CPUS ?= 8-10
SCAN_BUILD ?= build/scan/$(basename $(notdir $(NETLIST)))

.PHONY: scan-shift test-scan-shift

# Flush a pattern through every chain of the netlist
scan-shift:
	taskset -c $(SCAN_CPUS) python3 tests/scan/scan_shift.py $(NETLIST) --build $(SCAN_BUILD) --cpus $(SCAN_CPUS)

# Expect the check to fail on broken copies of the netlist
test-scan-shift:
	SCAN_CPUS=$(SCAN_CPUS) taskset -c $(SCAN_CPUS) tests/scan/bad_inputs.sh $(NETLIST)
