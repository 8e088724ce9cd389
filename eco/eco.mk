# Release 1.1 functional ECO

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR := $(ECO_ROOT)/eco
ECO_SOURCES := $(ECO_ROOT)/build/eco
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_RESULTS := $(ECO_ROOT)/build/flow/results/asap7/aucilla_tst/eco
ECO_LOGS := $(ECO_ROOT)/build/flow/logs/asap7/aucilla_tst/eco
ECO_REPORTS := $(ECO_ROOT)/build/flow/reports/asap7/aucilla_tst/eco
ECO_START := $(ECO_ROOT)/build/flow/results/asap7/aucilla_tst/base/5_1_grt.odb

# Outputs whose function the RTL patch changes
ECO_OUTPUTS := ahb_hreadyout ahb_hresp ahb_hrdata[*]

# Registers that synthesis names otherwise from the patched RTL
# The read data register now drives the output port alone, so Yosys names it after the port.
ECO_RENAMES := u_ahb_slave.ahb_hrdata=u_ahb_slave.hrdata_q

ECO_ORFS = taskset -c $(CPU_SET) $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
	FLOW_VARIANT=eco

.PHONY: eco-sources eco-synth eco-cone eco-start eco-route eco-finish eco-handoff

# Patched copies of the RTL and the testbench
eco-sources: $(ECO_SOURCES)/.patched

# Only copies whose content changes are written, so that synthesis reruns only for a change of the RTL.
$(ECO_SOURCES)/.patched: $(ECO_PATCHES) $(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_ROOT)/tb/aucilla_tst_tb.sv
	rm -rf $(ECO_SOURCES)/stage
	mkdir -p $(ECO_SOURCES)/stage
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCES)/stage/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -d $(ECO_SOURCES)/stage -p1 < $$patch || exit 1; done
	rsync -rc --delete $(ECO_SOURCES)/stage/rtl $(ECO_SOURCES)/stage/tb $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES)/stage
	sed 's|^rtl/|build/eco/rtl/|' $(ECO_ROOT)/rtl/READY > $(ECO_SOURCES)/READY
	touch $@

# Synthesis of the patched RTL, the netlist that the ECO copies its cones from
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_DIR)/rtl.patch $(wildcard $(ECO_ROOT)/rtl/*.sv) | $(ECO_SOURCES)/.patched platform
	$(ECO_ORFS) synth

# Cones of the changed outputs
eco-cone: $(ECO_RESULTS)/cones.tcl

$(ECO_RESULTS)/cones.tcl: $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/cone.py
	python3 $(ECO_DIR)/cone.py --netlist $< --top aucilla_tst --lef-dir $(PLATFORM_DIR)/lef \
		--outputs $(ECO_OUTPUTS) --rename $(ECO_RENAMES) --out $@

# Release 1.0's block up to global route, where the ECO starts
eco-start: cts
	$(ORFS) grt

# The ECO on release 1.0's global-routed block, then release 1.0's route stage with its routed-block ECO
eco-route: eco-start $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/cones.tcl $(ECO_START) $(ECO_DIR)/functional.tcl
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/functional.tcl RUN_LOG_NAME_STEM=5_0_functional_eco \
		ECO_START=$(ECO_START) ECO_CONES=$<

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_grt.odb
	$(ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc CORNERS="$(ROUTE_CORNERS)"

# The final report and the GDS of the patched block
eco-finish: eco-route $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Release 1.1's hand-off views and their read-back, written again only when the block or a script changes
ECO_VIEWS := $(HANDOFF_DIR)/logs/views_eco.done

eco-handoff: eco-finish $(ECO_VIEWS)

$(ECO_VIEWS): $(ECO_RESULTS)/6_final.gds $(wildcard $(FLOW_DIR)/handoff/*) $(ECO_ROOT)/constraints/func.sdc \
		$(ECO_ROOT)/constraints/scan_shift.sdc
	rm -f $@
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk VARIANT=eco handoff-views
	touch $@
