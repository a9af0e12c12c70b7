# Layout settings for E0, the 2,560-nozzle derivative: D0's (flow/d0/config.mk)
# with the 512-word memories, E0's own outline and floorplan, and the clock
# plan at the memories. The design plan (E0) derives them.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../d0/config.mk

# Macros: the 512-word line buffers, state banks and mask buffers, and the
# 256-word sample memories
export ADDITIONAL_LEFS = \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_GDS = \
	$(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds \
	$(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# Outline
# Frozen at the one that the floorplan script derived from E0's netlist at
# 52% start utilization and 3:2, as A0's (design plan, E0). The script still
# derives it on every run and prints both; the floorplan check holds the
# start utilization within a point of 52% and the aspect within 0.01 of 1.5.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export FROZEN_CORE_WIDTH = 2127.36
export FROZEN_CORE_HEIGHT = 1421.28

# Memories and channels (flow/e0/macros.tcl), in um
export E0_HALO ?= 40
export E0_BACK_GAP ?= 40
export E0_LINE_HALO ?= 40
export E0_PIN_CHANNEL ?= 60
export E0_TOP_STRIP ?= 0
export E0_STRIP_REACH ?= 200
export E0_DAC_CHANNEL ?= 100
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/e0/macros.tcl

# Clock plan at the memories
# The 512-word memories' read access at the slow corner leaves their read
# registers no room at 7.272 ns, so every read register's clock is asked
# this much later than the tree's (design plan, E0, Memories), as in B0.
export B0_CAPTURE_LATENCY ?= 0.7
export PRE_CTS_TCL = $(FLOW_DIR)/e0/pre_cts.tcl
# With the 512-word memories' read registers late, no scan chain begins or
# ends on one, and no spare flop takes one of their leaves
export LATE_READ_REGISTERS = RM_IHPSG13_1P_512x*
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/e0/place.tcl

# Spare clusters (flow/e0/spares.tcl): each cluster compact on two rows and
# held, placed to reach every cell with a gate, a mux and a flop within
# 80 um; after the tree each flop takes its nearest leaf by its nets alone
export POST_CTS_TCL = $(FLOW_DIR)/e0/cts_spares.tcl
