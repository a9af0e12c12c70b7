# Layout settings for B0, the 165 MHz grade: those of A0 (flow/config.mk),
# with the changes below. The design plan (B0) gives the reasons.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Clock plan at the memories: the read data registers' clocks come later
# than the tree's by this much at the slow corner (flow/b0/clock_plan.tcl)
export B0_CAPTURE_LATENCY ?= 0.35
export PRE_CTS_TCL = $(FLOW_DIR)/b0/pre_cts.tcl

# Floorplan: A0's, with state bank 0's read register fenced at its pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/b0/macros.tcl

# Placement and the repair after the tree, with B0's spare and tie plan
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/b0/place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/b0/cts.tcl

# Nets that feed memory inputs and logic are split ahead of the tree
# (flow/b0/macro_inputs.tcl), so that hold delays for the memories stay off
# the logic's setup paths
export B0_SPLIT_MACRO_INPUTS ?= 1
