# C0 placement hook: B0's placement repair, shared memory ties, spare
# clusters and chains (flow/b0/place.tcl), with a spare flop on the ungated
# core clock beside each lane and the core registers

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set b0_dir [file join $flow_dir b0]
source [file join $flow_dir scan.tcl]

set_max_transition 0.6 [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

source [file join $b0_dir ties.tcl]
detailed_placement
source [file join $b0_dir spares.tcl]

# Ungated spare flops
# A metal change that adds a register beside the core registers or a lane
# wants a flop that runs whenever the core does (B1's bit had to take one
# 369 um from the registers). Each of these units gets a full cluster of
# its own at the centre of its registers, and the cluster's flop goes onto
# the core clock ahead of any gate, so that the tree brings an ungated leaf
# to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm core_clk] getNet]
set ungated_units [list u_core_regs {^u_core_regs\.}]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend ungated_units "lane $lane" "^u_nozzle_select\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\."
}
foreach {unit pattern} $ungated_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [is_scan_flop $inst]} {
      lassign [flop_location $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 970 "Ungated spares: no registers of $unit found."
  }
  set index $spares::count
  spares::add_cluster $index [expr {$sum_x / $count}] [expr {$sum_y / $count}] $full_cells
  incr spares::count
  [[$block findInst "spare_${index}_flop"] findITerm CLK] connect $core_clock
  utl::info FLW 971 [format "Ungated spare: spare_%d_flop for %s, at the centre of its %d registers (%.1f, %.1f um)." \
    $index $unit $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
detailed_placement

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

estimate_parasitics -placement
repair_design
detailed_placement

spares::cover_far_cells $lean_cells $full_cells
spares::report
