# Aucilla-TST implementation flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Threads, pinned to their own cores
THREADS ?= 8
CPU_SET ?= 0-7

# The ci variant times one corner and places without timing or routability passes, to keep the check short.
VARIANT ?= base
ifeq ($(VARIANT),ci)
  VARIANT_SETTINGS := CORNERS=slow REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 FLOW_SCAN_FREE=0
endif

PLATFORM_DIR := $(FLOW_BUILD)/platform/asap7
RESULTS := $(FLOW_BUILD)/results/asap7/aucilla_tst/$(VARIANT)
REPORTS := $(FLOW_BUILD)/reports/asap7/aucilla_tst/$(VARIANT)
LOGS := $(FLOW_BUILD)/logs/asap7/aucilla_tst/$(VARIANT)

ORFS = taskset -c $(CPU_SET) $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	FLOW_VARIANT=$(VARIANT) $(VARIANT_SETTINGS)
OPENROAD = taskset -c $(CPU_SET) openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_FLOORPLAN = taskset -c $(CPU_SET) openroad -python -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.py \
	--config $(FLOW_DIR)/config.mk --platform-config $(PLATFORM_DIR)/config.mk

DIE_AREA = $(shell $(ORFS) print-DIE_AREA | sed -n 's/^DIE_AREA: //p')
CORE_AREA = $(shell $(ORFS) print-CORE_AREA | sed -n 's/^CORE_AREA: //p')

.PHONY: platform floorplan-tcl synth floorplan place ci-place ci-place-run check-floorplan test-floorplan-check \
	report-place image early clean-flow cts route finish handoff report-cts image-routed \
	report-hold-buffers report-tree-latency

# Technology set-up
platform: $(PLATFORM_DIR)/.generated

$(PLATFORM_DIR)/.generated: $(FLOW_DIR)/tech/make_platform.py
	$(PYTHON_EXE) $(FLOW_DIR)/tech/make_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# Floorplan scripts
# The macro and pin scripts query the block at floorplan time, so ORFS sees neither a new outline nor a change to
# the wall geometry that both scripts source. Both go into a record, and the floorplan is run again when it changes.
FLOORPLAN_RECORD = $(RESULTS)/2_floorplan_outline.txt

floorplan-tcl: platform
	@mkdir -p $(RESULTS)
	@record="die $(DIE_AREA) core $(CORE_AREA) walls $$(md5sum < $(FLOW_DIR)/floorplan/walls.tcl | cut -c1-32)"; \
	echo "floorplan-tcl: $$record"; \
	case "$$record" in "die  core "*|*" core  walls"*) echo "floorplan-tcl: the flow gives no outline"; exit 1;; esac; \
	if [ "$$record" != "$$(cat $(FLOORPLAN_RECORD) 2>/dev/null)" ]; then \
	  echo "floorplan-tcl: outline or wall geometry changed, so the floorplan runs again"; \
	  rm -f $(RESULTS)/2_1_floorplan.odb; \
	  echo "$$record" > $(FLOORPLAN_RECORD); \
	fi

# Synthesis, then the scan swap on its database
synth: platform
	$(ORFS) synth
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk VARIANT=$(VARIANT) $(RESULTS)/1_synth.scan

$(RESULTS)/1_synth.scan: $(RESULTS)/1_synth.odb $(FLOW_DIR)/scan/swap_flops.tcl
	SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) $(FLOW_DIR)/scan/swap_flops.tcl 2>&1 | tee $(LOGS)/1_3_scan_swap.log
	touch $@

# Floorplan and placement
floorplan: synth floorplan-tcl
	$(ORFS) floorplan

place: synth floorplan-tcl
	$(ORFS) place

# Clock tree, routing and the GDS
cts: place
	$(ORFS) cts

# Detailed route ends in the routed-block hold repair, which loads all three sign-off corners
ROUTE_CORNERS := slow typical fast

route: cts
	$(ORFS) grt
	$(ORFS) route CORNERS="$(ROUTE_CORNERS)"

finish: route
	$(ORFS) finish

# Clock tree: insertion delay, port-register skew at every corner, and clock-pin slew at typical
report-cts: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/reports/clock_tree.tcl RUN_LOG_NAME_STEM=4_cts_tree_typical \
		CORNERS=typical TREE_STAGE=4_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/reports/clock_tree.tcl RUN_LOG_NAME_STEM=4_cts_tree CORNERS="slow fast" \
		TREE_STAGE=4_cts

# Hold buffers by endpoint class, after the tree and on the final block
report-hold-buffers: $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb
	for stage in 4_cts 6_final; do \
	  HOLD_DB=$(RESULTS)/$$stage.odb $(OPENROAD) $(FLOW_DIR)/reports/hold_buffers.tcl | tee $(REPORTS)/$${stage}_hold_buffers.log; \
	done

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and the mode SDCs, then their read-back
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(FLOW_BUILD)/objects/asap7/aucilla_tst/$(VARIANT)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift
HANDOFF_VIEWS = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff/views.tcl LOG_DIR=$(HANDOFF_DIR)/logs \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	FLOW_SCAN_FREE=0
HANDOFF_MODE_SDC = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/handoff/mode_sdc.tcl LOG_DIR=$(HANDOFF_DIR)/logs \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CONSTRAINTS=$(PROJECT_ROOT)/constraints

# The read-back loads the kit as the flow sets it up, so it takes the file lists from the flow's own makefile.
KIT_FILES = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
READBACK = taskset -c $(CPU_SET) openroad -python -no_splash -exit $(FLOW_DIR)/handoff/readback.py \
	--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --pins $(RESULTS)/2_1_floorplan_pins.tcl \
	--lef $(call KIT_FILES,SC_LEF) $(call KIT_FILES,ADDITIONAL_LEFS) \
	--liberty-slow $(call KIT_FILES,SLOW_LIB_FILES) --liberty-typical $(call KIT_FILES,TYPICAL_LIB_FILES) \
	--liberty-fast $(call KIT_FILES,FAST_LIB_FILES) \
	--work $(HANDOFF_WORK) --jobs $(THREADS)

.PHONY: handoff-views test-handoff-readback

handoff: finish
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk VARIANT=$(VARIANT) handoff-views

# The views of an existing routed block, without rebuilding it
# Each corner is written in an openroad run of its own, because with several corners loaded the fast view
# gets the slow delays, and each mode SDC is resolved at one corner alone, as the sign-off times it.
handoff-views:
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/scan_shift.sdc $(HANDOFF_DIR)/func_views_*.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_VIEWS) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_MODE_SDC) RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner CORNERS=$$corner HANDOFF_MODE=$$mode || exit 1; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/aucilla_tst.gds
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/aucilla_tst.spef
	$(READBACK) --views $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_DIR)/logs/readback.log
	ls -l $(HANDOFF_DIR)

# Read-back of a broken copy of the views, which must fail
test-handoff-readback:
	$(FLOW_DIR)/handoff/test_readback.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/broken "$(READBACK)"

# Any target of the OpenROAD-flow-scripts makefile, with the project's settings
orfs-%:
	$(ORFS) $*

# Continuous integration, RTL to global placement
ci-place:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk VARIANT=ci ci-place-run

ci-place-run: synth floorplan-tcl
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/checks/ci_place.tcl RUN_LOG_NAME_STEM=ci_place
	$(CHECK_FLOORPLAN) --odb $(RESULTS)/3_3_place_gp_legal.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --odb $(RESULTS)/3_place.odb

test-floorplan-check: $(RESULTS)/3_place.odb
	$(PROJECT_ROOT)/tests/cases/floorplan/run.sh $(RESULTS)/3_place.odb

# Placement timing and picture
report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/reports/place_paths.tcl RUN_LOG_NAME_STEM=3_place_paths

image: $(RESULTS)/3_place.odb
	taskset -c $(CPU_SET) openroad -python -no_splash -exit $(FLOW_DIR)/reports/placed_boxes.py \
		$(RESULTS)/3_place.odb $(RESULTS)/3_place.boxes
	$(PYTHON_EXE) $(FLOW_DIR)/reports/placed_image.py --boxes $(RESULTS)/3_place.boxes \
		--out $(PROJECT_ROOT)/runs/images/placed.png

# Routed picture, from the final report's own routing image
image-routed: $(REPORTS)/final_routing.webp.png
	convert $< -resize 480x -colors 128 $(PROJECT_ROOT)/runs/images/routed.png

# Early sign-off on the placed database
early: $(RESULTS)/3_place.odb
	taskset -c $(CPU_SET) signoff run $(PROJECT_ROOT)/signoff/aucilla_tst.toml --early $(RESULTS)/3_place.odb \
		--out $(PROJECT_ROOT)/build/signoff-early

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Clock latency of the routed tree by group, the pre-tree model for the next run
TREE_RUN ?= the last run
report-tree-latency: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/reports/tree_latency.tcl RUN_LOG_NAME_STEM=6_tree_latency CORNERS=slow \
		TREE_LATENCY=$(FLOW_DIR)/clock/tree_latency.tsv TREE_RUN="$(TREE_RUN)"
