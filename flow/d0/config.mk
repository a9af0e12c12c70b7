# Layout settings for D0, the low-power grade: C0's (flow/c0/config.mk), whose
# outline, floorplan, pins and spare plan D0 keeps. The design plan (D0)
# derives the differences.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../c0/config.mk

# Timing repair
# Sign-off must keep 0.3 ns of setup slack at the slow corner, so the
# repairs keep 0.45 ns: hold repair may then not take a shared stem's slack
# below it, as it did on a host read path in run d0-1.
export SETUP_SLACK_MARGIN = 0.45

# Floorplan: C0's, with each channel's read register in front of its
# memory (flow/d0/macros.tcl)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/d0/macros.tcl

