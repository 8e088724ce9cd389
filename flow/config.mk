# Aucilla-TST flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = aucilla_tst
export DESIGN_NICKNAME = aucilla_tst
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_BUILD)/platform/asap7

export OPENROAD_EXE := $(shell command -v openroad)
export YOSYS_EXE := $(shell command -v yosys)
export OPENSTA_EXE := $(shell command -v sta)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros ship one typical view, so the same view serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
ifeq ($(wildcard $(PROJECT_ROOT)/rtl/READY),)
  $(error rtl/READY is missing, so the RTL file list is not known)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out sim/%,$(shell cat $(PROJECT_ROOT)/rtl/READY)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Leave scan_en and scan_mode free in the SDC, so that they are buffered and the shift paths repaired
export FLOW_SCAN_FREE ?= 1

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 909

# Leave adders to ABC; the stock full-adder map is slow at this size.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# Routed standard-cell area with taps, um2, from which flow/floorplan/outline.py sizes the die at 50% utilization
# and 1.4 tall to 1 wide. It is the release 2.0 cap of 8,800 um2 plus about 230 um2 of taps. Run 028, the first
# routed block of the release 2.0 RTL, had 8,980.1 um2, which the outline check holds within 1% of this figure's
# rectangle, so the outline and every pin place stay where the integration notes give them.
export FLOORPLAN_CELL_AREA = 9030
FLOORPLAN_OUTLINE := $(shell python3 $(FLOW_DIR)/floorplan/outline.py --cell-area $(FLOORPLAN_CELL_AREA) \
	--lef-dir $(FLOW_HOME)/platforms/asap7/lef)
ifneq ($(words $(FLOORPLAN_OUTLINE)),8)
  $(error the outline could not be derived from FLOORPLAN_CELL_AREA, see the message of floorplan/outline.py)
endif
export DIE_AREA = $(wordlist 1,4,$(FLOORPLAN_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(FLOORPLAN_OUTLINE))
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
# Placement times ideal clocks, so each clock pin gets the latency that the last routed tree gave its group, and
# each register file's write clock also the hold cells that repair after the tree put ahead of its write inputs.
# The hook before the tree takes it off again. Table from make -f flow/flow.mk report-tree-latency.
export PRE_TREE_LATENCY = $(FLOW_DIR)/clock/tree_latency.tsv
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/hooks/pre_resize.tcl
# Run 009's routed wires left one net 12% over the 320 ps slew limit that estimates had met, so repair overfixes by 20%.
export SLEW_MARGIN = 20
# After global route, repair aims this far below the limit. Routed wires took run 030's worst data nets up to 37%
# above their global-route slews. On run 030's database, 35% repaired 167 nets for 28.8 um2 and left its 16 slowest
# nets at 176 ps or less, where 30% left four of them at 210 to 224 ps.
export ROUTE_SLEW_MARGIN ?= 35
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# Scan chains by clock
export SCAN_CHAINS = core_clk 0 13 fab_clk 14 15
export SCAN_KEEP_GATES ?= 1
# After the tree, each chain is linked again leaf by leaf, leaves in falling order of clock arrival in 10 ps
# steps. On run 017's placement this cut the scan-input hold cells from 2,204 to 474.
export SCAN_ORDER_STEP_PS ?= 10

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
# The builder's dummy loads (1,022 cells in run 025, 0.73 mW at TT on the workload and 129 um2) are left out. On
# run 026's placement that took 117 um2 off the tree stage (trial without them, same placement).
# Sinks are clustered 16 at most within 50 um. The builder's own choice was limited by its buffer's derated load
# and gave 557 clusters of about 8.5 sinks. On run 027's placement 16 gave 334 clusters, 394 fewer clock buffers
# and 290 fewer hold cells (trial P, 8,717.2 um2 at the tree stage against 8,806.9).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load -sink_clustering_size 16 \
	-sink_clustering_max_diameter 50 -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
export MACRO_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# A leaf buffer farther than this from the centre of its flops (um, Manhattan) is moved there after the tree.
# Runs 017 and 018 each had five, up to 52 um away.
export CLOCK_LEAF_DISTANCE ?= 10
# Upsize a clock buffer, one size a pass, while a pin that it drives sees more than this slew at SS after the
# tree, then split its net. Run 020's tree gave 85.1 ps, and sign-off read 61.3 ps at TT against 60 ps.
export CLOCK_LEAF_SLEW ?= 55
export CLOCK_LEAF_SIZES ?= BUFx4 BUFx8 BUFx12 BUFx16f BUFx24
# After global route, mend a clock net whose register or macro clock pin sees more than this slew at SS on global-route
# parasitics. Sign-off allows 60 ps at typical, which run 030 read as 79.4 ps at SS, and global route read that
# leaf 2 ps below its routed slew.
export CLOCK_ROUTE_SLEW ?= 60
# Align a clock group whose mean arrival at SS is farther than this from its clock's mean, by one delay buffer
# ahead of its gate a pass. Half a delay buffer's 26 ps, so that each step brings the group nearer.
export CLOCK_GROUP_WINDOW ?= 13
# Passes of that alignment. With part gates below the port gates (run 026) it moved 73 groups in the third pass
# and more in a sixth, so the gates now sit side by side and three passes stand.
export CLOCK_GROUP_PASSES ?= 3
# Groups aligned to their clock's mean plus an offset in ps. The active enable maps load the busy maps with no
# logic between, so they are clocked ahead of them, or hold repair puts a delay cell on each of their 2,048 inputs
# (915 in run 026, whose enable group arrived 40 ps after the earliest busy map; 341 on run 026's placement with
# the group 55 ps early, against 1,375 at 30 ps).
# Each port gate clocks its register file through a gate and a 50 fF buffer, about 60 ps after its own registers,
# and the register file's write inputs need 50 ps of hold, so the port gates' groups are aligned early too. On run
# 027's placement that cut the egress register-file hold chains from 364 to 107 and the ingress ones from 772 to
# 650, where two ports' groups stayed late.
export CLOCK_GROUP_OFFSETS ?= u_path_assign.u_enable_gate.u_icg -55 g_port*.u_ingress.u_gate.u_icg -70 \
	g_port*.u_egress.u_gate.u_icg -40
# Delay a leaf whose port registers arrive earlier than this before their clock's mean at SS. It leaves 15 ps of
# the 45 ps port-skew limit for routing, which moved run 020's worst port register by 3.5 ps.
export CLOCK_PORT_WINDOW ?= 30
# A delay buffer drives one leaf of 16 flops at most, which BUFx4 does within the slew limit (trial J: 21 um2 less
# than BUFx8 on 274 delays).
export CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
# Drive each macro's clock buffer from the net this many buffers above its register's leaf, so that the macro is
# clocked ahead of the registers that write it. The walk never passes a clock gate. Its 50 ps write hold took 490
# hold cells with two levels against 1,186 with one, and the tree-stage repair still met setup (run 015). In run
# 026 the builder put up to three delay buffers below each port gate to balance the part gates under it, two
# levels left the macros there, and the write hold took 1,122 cells, so the walk now goes up to the port gate.
export MACRO_CLOCK_LEVELS ?= 6
# The kit's don't-use list bars the delay cells with every *xp* cell. Hold repair after the tree takes them, and
# run 015 needed 4,547 hold cells (464 um2) in place of 8,342 buffers (608 um2).
export HOLD_DELAY_CELLS ?= */HB*xp67_ASAP7_75t_R
# Buffer that gives a macro's inputs on a shared net a branch of their own after the tree, so that hold repair
# for the macro delays only that branch.
export MACRO_INPUT_BUFFER ?= BUFx2_ASAP7_75t_R

# Repair after the tree, in the post-tree hook, once the SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC = $(PROJECT_ROOT)/constraints/func.sdc
# The repairs after the tree and after global route aim at their stages' margins (scripts/stage_margins.tsv),
# which the hooks set. The repair before placement keeps 20 ps, because placement has no repair of its own and
# its margin only bounds what it predicts.
export SETUP_SLACK_MARGIN = 20
# Release 1.1 signed off with +9.3 ps of hold at FF from 15 ps here. 10 ps took 638 hold cells (65 um2) off
# trial F's tree stage (trial G). The routed-block ECO below reads the mode SDC again, so that it times the input
# budgets from the routed tree's mean arrival, as sign-off does.
export HOLD_SLACK_MARGIN = 10

# Routing and streaming
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
# Downsize a combinational cell after global route where its output has this much setup slack in ps. Cells on paths
# that then fall below the stage margin are undone, and so is a cell whose net passes DOWNSIZE_SLEW, well inside the
# library's 320 ps and the routed-block ECO's 300 ps. On run 030's global route this took 251 um2 off 8,837 um2.
export DOWNSIZE_SLACK ?= 200
export DOWNSIZE_SLEW ?= 120
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_detail_route.tcl
export GDS_ALLOW_EMPTY = fake.*

# Routed-block ECO
# Run 014's flow read a hold miss of 5.9 ps at the slow corner where sign-off read 0.24 ps, so the hold swaps,
# and the buffers where swaps fall short, aim 8 ps above zero.
export ECO_HOLD_MARGIN = 8
# Sign-off allows 60 ps of clock-pin slew at the typical corner, and run 014's slow corner read 11% more than it.
export ECO_CLOCK_SLEW_LIMIT = 55
# Sign-off allows 320 ps of data slew, and run 018's routed wires took one net to 326.5 ps, which repair before
# routing had left 20% below the limit (SLEW_MARGIN).
export ECO_DATA_SLEW_LIMIT = 300
# A data net that the swaps leave above that limit gets half its loads moved to this buffer, because run 020's
# swap gained 10 ps on a net of 72 um and left 325.6 ps at sign-off.
export ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L
