# Aucilla-TST build

SHELL := /bin/bash
DESIGN := aucilla_tst
CONFIG := signoff/$(DESIGN).toml
SIGNOFF ?= signoff

.PHONY: all lint bench model model-test vectors slots48 four-state flow place ci ci-signoff ci-early signoff clean

all: place

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) $$(cat rtl/READY) sim/macros/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi all

# Testbench and model targets
include tests/tests.mk

# Flow through placement
include flow/flow.mk

# Sign-off groups that CI runs
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/aucilla_tst/ci/3_3_place_gp_legal.odb --out build/signoff-early

ci: model-test vectors four-state ci-signoff ci-early

clean:
	rm -rf build/*
