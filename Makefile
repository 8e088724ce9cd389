# Aucilla-TST build

SHELL := /bin/bash
DESIGN := aucilla_tst
# Release 1.1 is release 1.0's block after the functional ECO, and has its own configuration
BASE_CONFIG := signoff/$(DESIGN).toml
CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF ?= signoff

.PHONY: all lint bench model model-packages model-test vectors slots48 four-state flow place ci ci-signoff ci-early signoff signoff-run \
	own-checks test-own-checks clean

all: place

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) $$(cat rtl/READY) sim/macros/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Protocol models, outside CI
model: model-packages
	$(MAKE) -C model/murphi all

# Install the model checker and a C compiler where they are missing, as .ci/run installs its packages
model-packages:
	@if command -v rumur > /dev/null && command -v cc > /dev/null; then \
	  echo "model: rumur and cc found"; \
	else \
	  echo "model: installing rumur and gcc"; \
	  export DEBIAN_FRONTEND=noninteractive; apt-get update -qq && apt-get install -y -qq rumur gcc > /dev/null; \
	fi

# Testbench and model targets
include tests/tests.mk

# Flow to GDS and hand-off views
include flow/flow.mk

# Release 1.1, the functional ECO on release 1.0's global-routed block
include eco/eco.mk

# Project measurements and the scan shift simulation
include scripts/metrics.mk
include tests/scan/scan.mk
include tests/power/power.mk

# Sign-off groups that CI runs
ci-signoff: eco-sources
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

ci-early: ci-place
	$(SIGNOFF) run $(BASE_CONFIG) --early build/flow/results/asap7/aucilla_tst/ci/3_3_place_gp_legal.odb --out build/signoff-early

ci: model-test vectors four-state ci-signoff ci-early

# Whole sign-off from RTL: release 1.0's flow to global route, the ECO to GDS, the sign-off command, then the own checks
OWN_CHECKS := scan-shift four-state slvt outline stage-margins rc-correlation idle-power
ECO_FINAL := build/flow/results/asap7/aucilla_tst/eco
OWN_CHECK_FILES := NETLIST=$(ECO_FINAL)/6_final.v SLVT_ODB=$(ECO_FINAL)/6_final.odb \
	FINAL_ODB=$(ECO_FINAL)/6_final.odb FINAL_SPEF=$(ECO_FINAL)/6_final.spef IDLE_RESULTS=$(CURDIR)/$(ECO_FINAL) \
	IDLE_SIGNOFF=$(CURDIR)/build/signoff/$(DESIGN)-eco

signoff: eco-handoff
	@$(MAKE) --no-print-directory signoff-run; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks $(OWN_CHECK_FILES) || status=1; \
	exit $$status

# Renew runs/signoff.csv with SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=

signoff-run:
	taskset -c $(CPU_SET) $(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Bad inputs that each own check must reject
test-own-checks: test-metrics test-scan-shift test-idle-power test-floorplan-check

clean:
	rm -rf build/*
