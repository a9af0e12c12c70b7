# Placement repair, spare cells and scan chains, once the detailed placement
# has settled where the cells lie

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan.tcl]

# Slew limit of the layout
# Sign-off reads the slow corner with the widest wire values, on which a
# long net with a slow edge ends up far later than the estimates here. The
# repairs therefore keep every edge under 0.6 ns, a quarter of the library's
# limit.
set_max_transition 0.6 [current_design]

# Setup at the slow corner, ahead of the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# Spares go in after the repairs and a first legalization, so that every cell
# that they must reach already stands where it will stay, and the chains take
# the spare flops in.
detailed_placement
source [file join $flow_dir spares.tcl]
set chain_count [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

# Buffer trees for scan_en and the chains
estimate_parasitics -placement
repair_design
detailed_placement

# Spares for cells that legalization and the repairs left out of reach
spares::cover_far_cells $lean_cells
spares::report
