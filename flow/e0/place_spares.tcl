# Placement repair, spare clusters and chains of E0: C0's hook
# (flow/c0/place.tcl) with E0's spare clusters (flow/e0/spares.tcl), compact
# and held from the moment they go in

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set b0_dir [file join $flow_dir b0]
set e0_dir [file join $flow_dir e0]
source [file join $flow_dir scan.tcl]

set_max_transition 0.6 [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

source [file join $b0_dir ties.tcl]
detailed_placement

# B0's full clusters held, its lean ones dropped
source [file join $b0_dir spares.tcl]
source [file join $e0_dir spares.tcl]
spares::drop_lean

# Ungated spare flops, as in C0: a full cluster at the centre of the
# registers of the core registers and of each lane, its flop on the core
# clock ahead of every gate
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

# Lean clusters for what the full ones leave
spares::cover_lean $lean_cells
detailed_placement

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

estimate_parasitics -placement
repair_design
detailed_placement

spares::cover_far_kinds $lean_cells $full_cells
spares::report
spares::report_held
