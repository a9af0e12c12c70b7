# Timing repair on the built tree
# The port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree in place before setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Slew limit of the layout, as in placement
set_max_transition 0.6 [current_design]

estimate_parasitics -placement
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
