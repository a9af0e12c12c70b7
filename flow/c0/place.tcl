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
# Where a unit's registers lie on both sides of a memory, their centre falls
# on the memory or its 40 um halo, and legalization then moved the cluster
# up to 83 um from the nearest open point (run d0-6, lanes 3 and 4). Such a
# cluster goes to the nearest point outside every memory and its halo, 4 um
# clear of the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm core_clk] getNet]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {44.0 * $dbu}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc inside_keepouts {x y keepouts} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}
proc outside_keepouts {x y keepouts core} {
  set best ""
  foreach box $keepouts {
    lassign $box left bottom right top
    if {!($x > $left && $x < $right && $y > $bottom && $y < $top)} {
      continue
    }
    foreach point [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
      lassign $point px py
      if {[inside_keepouts $px $py $keepouts] || $px < [$core xMin] || $px > [$core xMax]
          || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "Ungated spares: no open point beside the keep-out at ($x, $y) in database units."
  }
  return [lrange $best 1 2]
}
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
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set where "at the centre of its $count registers"
  if {[inside_keepouts $x $y $keepouts]} {
    lassign [outside_keepouts $x $y $keepouts [$block getCoreArea]] x y
    set where [format "beside the keep-out over the centre of its %d registers (%.1f, %.1f um)" \
      $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
  spares::add_cluster $index $x $y $full_cells
  incr spares::count
  [[$block findInst "spare_${index}_flop"] findITerm CLK] connect $core_clock
  utl::info FLW 971 [format "Ungated spare: spare_%d_flop for %s, %s (%.1f, %.1f um)." \
    $index $unit $where [expr {$x / $dbu}] [expr {$y / $dbu}]]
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
