# B0 placement hook: A0's placement repair and chains (flow/place.tcl), with
# B0's shared memory ties and spare clusters

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set b0_dir [file join $flow_dir b0]
source [file join $flow_dir scan.tcl]

# Slew limit of the layout, as in A0
set_max_transition 0.6 [current_design]

# Setup at the slow corner, ahead of the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# Memory ties shared, then spares, after the repairs and a first
# legalization. Shared ahead of the repairs, the ties left a few gcell edges
# of the selection channel over capacity at the placement's global route.
source [file join $b0_dir ties.tcl]
detailed_placement
source [file join $b0_dir spares.tcl]
set chain_count [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

# Buffer trees for scan_en and the chains
estimate_parasitics -placement
repair_design
detailed_placement

# Spares for cells that legalization and the repairs left out of reach
spares::cover_far_cells $lean_cells $full_cells
spares::report
