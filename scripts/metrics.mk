# Aucilla-TST project measurements

METRICS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
METRICS := $(METRICS_ROOT)/build/metrics
METRICS_RESULTS ?= $(METRICS_ROOT)/build/flow/results/asap7/aucilla_tst/base
METRICS_REPORTS ?= $(METRICS_ROOT)/build/flow/reports/asap7/aucilla_tst/base
METRICS_PLATFORM ?= $(METRICS_ROOT)/build/flow/platform/asap7
METRICS_CASES := $(METRICS_ROOT)/tests/cases/metrics
METRICS_CPUS ?= 11-14
METRICS_THREADS ?= 4

# Tools, pinned and with a time limit
METRICS_PYTHON := taskset -c $(METRICS_CPUS) timeout 600 python3
METRICS_ODB := taskset -c $(METRICS_CPUS) timeout 900 openroad -python -no_splash -exit
METRICS_TCL := taskset -c $(METRICS_CPUS) timeout 3600 openroad -no_init -no_splash -threads $(METRICS_THREADS) -exit

# Inputs
SLVT_ODB ?= $(METRICS_RESULTS)/6_final.odb
OUTLINE_ODB ?= $(METRICS_RESULTS)/6_final.odb
FINAL_ODB ?= $(METRICS_RESULTS)/6_final.odb
FINAL_SPEF ?= $(METRICS_RESULTS)/6_final.spef
RC_SPEF ?= $(METRICS)/rc/6_final_rcx.spef
RC_LAYERS ?= $(METRICS_PLATFORM)/setRC.tcl

# Slow-corner Liberty, in the order that the flow reads it
METRICS_VTS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(METRICS_ROOT)/flow/config.mk)
METRICS_MACROS := $(shell sed -n 's/^export MACRO_NAMES *= *//p' $(METRICS_ROOT)/flow/config.mk)
METRICS_CELL_LIBS = $(foreach vt,$(METRICS_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(METRICS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
METRICS_SLOW_LIBS = $(METRICS_CELL_LIBS) $(foreach macro,$(METRICS_MACROS),$(METRICS_PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: slvt outline stage-margins rc-correlation test-metrics test-slvt test-outline test-stage-margins \
	test-rc-correlation

# SLVT share
slvt:
	$(METRICS_ODB) $(METRICS_ROOT)/scripts/check_slvt.py $(SLVT_ODB)

# Outline and utilization at placement
outline:
	$(METRICS_ODB) $(METRICS_ROOT)/scripts/check_outline.py --odb $(OUTLINE_ODB) --config $(METRICS_ROOT)/flow/config.mk

# Stage setup margins against the sign-off slacks
stage-margins: $(METRICS)/6_final_endpoint_slack.tsv
	$(METRICS_PYTHON) $(METRICS_ROOT)/scripts/stage_margins.py --reports $(METRICS_REPORTS) --final $< \
		--margins $(METRICS_ROOT)/scripts/stage_margins.tsv --table $(METRICS)/stage_margins.rst

$(METRICS)/6_final_endpoint_slack.tsv: $(FINAL_ODB) $(FINAL_SPEF) $(METRICS_ROOT)/constraints/func.sdc \
		$(METRICS_ROOT)/flow/reports/final_endpoint_slacks.tcl
	@test -n "$(strip $(METRICS_CELL_LIBS))" || { echo "stage-margins: no slow-corner Liberty in $(METRICS_PLATFORM)"; exit 1; }
	@mkdir -p $(METRICS)
	rm -f $@
	ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(METRICS_ROOT)/constraints/func.sdc \
	SLOW_LIB_FILES="$(METRICS_SLOW_LIBS)" PLATFORM_DIR=$(METRICS_PLATFORM) REPORTS_DIR=$(METRICS) \
		$(METRICS_TCL) $(METRICS_ROOT)/flow/reports/final_endpoint_slacks.tcl 2>&1 | tee $(METRICS)/final_endpoint_slacks.log
	@test -s $@ || { echo "stage-margins: $@ was not written"; exit 1; }

# RC correlation of the routed block
rc-correlation: $(METRICS)/rc/wires.tsv $(RC_SPEF)
	$(METRICS_PYTHON) $(METRICS_ROOT)/scripts/rc_correlation.py compare --wires $(METRICS)/rc/wires.tsv \
		--spef $(RC_SPEF) --rc $(RC_LAYERS) --odb $(FINAL_ODB) --table $(METRICS)/rc_correlation.rst

$(METRICS)/rc/wires.tsv: $(FINAL_ODB) $(METRICS_ROOT)/scripts/rc_correlation.py
	$(METRICS_ODB) $(METRICS_ROOT)/scripts/rc_correlation.py wires --odb $< --out $@

$(METRICS)/rc/6_final_rcx.spef: $(FINAL_ODB) $(METRICS_PLATFORM)/rcx_patterns.rules $(METRICS_ROOT)/scripts/rc_extract.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	ODB_FILE=$(FINAL_ODB) RCX_RULES=$(METRICS_PLATFORM)/rcx_patterns.rules SPEF_OUT=$@ \
		$(METRICS_TCL) $(METRICS_ROOT)/scripts/rc_extract.tcl 2>&1 | tee $(METRICS)/rc/extract.log
	@test -s $@ || { echo "rc-correlation: $@ was not written"; exit 1; }

# Bad inputs, each of which its script must reject
test-metrics: test-slvt test-outline test-stage-margins test-rc-correlation
	@echo "test-metrics: every bad input was rejected"

# Expect a run to exit with the given status and print the given failure
METRICS_EXPECT = $(METRICS_ROOT)/tests/cases/metrics/expect_failure.sh

test-slvt:
	@mkdir -p $(METRICS)/tests
	$(METRICS_ODB) $(METRICS_CASES)/slvt_heavy.py $(METRICS_PLATFORM) $(METRICS)/tests/slvt_heavy.odb
	$(METRICS_EXPECT) slvt_heavy 1 "FAIL SLVT share" $(METRICS)/tests \
		$(METRICS_ODB) $(METRICS_ROOT)/scripts/check_slvt.py $(METRICS)/tests/slvt_heavy.odb

test-outline:
	@mkdir -p $(METRICS)/tests
	$(METRICS_EXPECT) square_die 1 "FAIL die" $(METRICS)/tests \
		$(METRICS_ODB) $(METRICS_ROOT)/scripts/check_outline.py --odb $(OUTLINE_ODB) --config $(METRICS_CASES)/square_die.mk

test-stage-margins:
	@mkdir -p $(METRICS)/tests
	$(METRICS_EXPECT) stage_loss 1 "placement: 1 lose more than 60 ps" $(METRICS)/tests \
		$(METRICS_PYTHON) $(METRICS_ROOT)/scripts/stage_margins.py --reports $(METRICS_CASES)/stage_loss \
		--final $(METRICS_CASES)/stage_loss/final_endpoint_slack.tsv --margins $(METRICS_CASES)/stage_loss/margins.tsv
	$(METRICS_EXPECT) stage_garbled 2 "cannot parse" $(METRICS)/tests \
		$(METRICS_PYTHON) $(METRICS_ROOT)/scripts/stage_margins.py --reports $(METRICS_CASES)/stage_garbled \
		--final $(METRICS_CASES)/stage_garbled/final_endpoint_slack.tsv --margins $(METRICS_CASES)/stage_garbled/margins.tsv

test-rc-correlation:
	@mkdir -p $(METRICS)/tests
	$(METRICS_EXPECT) rc_m3_high 1 "M3: C .* FAIL" $(METRICS)/tests \
		$(METRICS_PYTHON) $(METRICS_ROOT)/scripts/rc_correlation.py compare --wires $(METRICS_CASES)/rc_m3_high/wires.tsv \
		--spef $(METRICS_CASES)/rc_m3_high/block.spef --rc $(METRICS_CASES)/rc_m3_high/layer_rc.tcl
