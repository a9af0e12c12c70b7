# Placement repair, spare cells and scan chains, once the global placement
# has settled where the cells lie

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan.tcl]

# Setup at the slow corner, ahead of the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1

# Spares go in after the repairs, so that every cell that they must reach is
# already there, and the chains take the spare flops in.
source [file join $flow_dir spares.tcl]
set chain_count [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

# Buffer trees for scan_en and the chains
estimate_parasitics -placement
repair_design
