# Layout settings for C0, the cost-down derivative: those of A0
# (flow/config.mk), with C0's outline, floorplan and spare plan. The design
# plan (C0) derives them.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Outline
# Frozen at the one that the floorplan script derived from C0's netlist at
# 63.2% start utilization and 3:2 (design plan, C0). The script still
# derives it on every run and prints both; the floorplan check holds the
# start utilization between 63% and 64% and the die to C0's goal.
export CORE_UTILIZATION = 63.2
export CORE_ASPECT_RATIO = 0.6667
export FROZEN_CORE_WIDTH = 1760.64
export FROZEN_CORE_HEIGHT = 1175.58

# Memories and channels (flow/c0/macros.tcl), in um
export C0_HALO ?= 40
export C0_BACK_GAP ?= 40
export C0_LINE_HALO ?= 40
export C0_PIN_CHANNEL ?= 60
export C0_TOP_STRIP ?= 0
export C0_STRIP_REACH ?= 200
export C0_DAC_CHANNEL ?= 100
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/c0/macros.tcl

# Pins over the centre column keep this far from the memory columns
export C0_PIN_MARGIN ?= 10
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/c0/pins.tcl

# Placement, with B0's shared memory ties and spare clusters and C0's
# ungated spare flops; the tree's hook puts the other spare flops on their
# nearest leaves
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/c0/place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/c0/cts.tcl
