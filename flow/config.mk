# Layout settings for ginseng_hdc on ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = ginseng_hdc
export DESIGN_NICKNAME = ginseng_hdc
export PLATFORM = ihp-sg13g2

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# The stock flow unsets SDC_FILE after synthesis, and the tree's step reads
# the constraints again under this name.
export FLOW_SDC = $(SDC_FILE)
# The functional constraints leave scan_en and test_mode free under this
# variable, so that hold repair also covers the shift paths.
export SCAN_PORTS_FREE = 1

# Macros
export ADDITIONAL_LEFS = \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_GDS = \
	$(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds \
	$(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# Corners
# Repairs see both, so setup is held at the slow corner and hold at the fast.
export CORNERS = slow fast

# Floorplan
# The outline is fixed at RTL freeze. It is the one that the floorplan script
# derived from the frozen netlist: cell area with every flop counted as its
# scan twin, plus the macros, at 52% start utilization and 3:2 (see the design
# plan, Floorplan). The script still computes that outline on every run and
# reports how far the netlist has moved from it; the floorplan check holds the
# start utilization within one point of 52%.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export FROZEN_CORE_WIDTH = 1942.08
export FROZEN_CORE_HEIGHT = 1296.54
# The memories are placed by script, with their own keep-outs. The automatic
# placer still runs over them and would add blockages of this width on every
# edge, pin edges and channels included.
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The free rows are only about a third full, so a fixed target density would
# pack the logic near the centre crossing and crowd the routes there. The
# target follows the netlist instead, a little above the least that fits.
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Clock tree
# The kit's cells allow a fanout of 8, the clock tree included. Timing is
# repaired in POST_CTS_TCL, once the constraints follow the tree.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Hold into the memories is short by up to 0.1 ns at sign-off unless the
# repairs keep that much margin. Setup keeps some too, because sign-off
# reads the slow corner with wider wire values than the estimates.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.15

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# A few edges at the drop table's fence stay one track over after the stock
# 30 rounds of rerouting, and clear with more.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Fill
# Decap cells stand by the clock roots and gates and in the drop table's band,
# placed by the hook ahead of the fill cells, which take the rest of the rows.
# An earlier note here held that the kit's decap cells break its rule M1.b;
# the kit's deck found no M1.b with decaps placed so, in a window by the
# clock root and on the whole layout (review of A0 in the run records).
export PRE_FILLCELL_TCL = $(FLOW_DIR)/decaps.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
