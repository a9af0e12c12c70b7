# Placed design: timing at the slow corner, macros, supplies, global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_SUMMARY)
set failures {}
set summary [open $reports/placed.txt w]

proc record {channel text} {
  puts $channel $text
  puts $text
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Constraints
# Every endpoint timed and every register clocked. A port that carries a
# forwarded clock has no delay of its own and is passed over.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -file $reports/check_setup.txt -quiet \
  [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
set gaps {}
set channel [open $reports/check_setup.txt]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {[string match {*:} $line] || [string match Warning* $line]} {
    continue
  }
  if {$name ne "" && $name ni $clock_ports} {
    lappend gaps $name
  }
}
close $channel
if {$gaps ne ""} {
  lappend failures "the constraints leave [llength $gaps] pins untimed or unclocked, such as [lrange $gaps 0 4]"
}

# Slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
set placed_wns [worst_slack -max -corner slow]
set placed_tns [total_negative_slack -max -corner slow]
tee -file $reports/setup_paths.txt -quiet {
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}
tee -file $reports/design_rules.txt -quiet {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [regexp -all {VIOLATED} [exec cat $reports/design_rules.txt]]
record $summary [format "placed: setup WNS %.3f ns, TNS %.2f ns at the slow corner, %d slew, capacitance or fanout violations" \
  $placed_wns $placed_tns $violations]

# Macros fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]} {
    lappend failures "the $net grid is not connected ($reports/grid_$net.rpt)"
  }
}

# Static drop at the slow corner's power, fed over the TopMetal1 pins
foreach net {VDD VSS} {
  tee -file $reports/ir_$net.txt -quiet [list analyze_power_grid -net $net -corner slow -source_type STRAPS]
  record $summary "$net: [string trim [exec grep -i {worstcase ir drop} $reports/ir_$net.txt]]"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cell_count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
record $summary [format "cells %d, %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Global route for congestion
source $::env(FASTROUTE_TCL)
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose]

# Overflow counts against the capacity that the layer adjustments leave. An
# excess into that reserve on an edge that still has free tracks is the
# routing stage's to take, as it does (GRT-9010), and is recorded here; an
# edge short of tracks fails the placement.
set overflow -1
set short -1
set reserve_edges 0
foreach line [split $route_log \n] {
  if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> value]} {
    set overflow $value
  } elseif {[regexp {Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> value]} {
    set short $value
  } elseif {[regexp {(\d+) gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $line -> value]} {
    set reserve_edges $value
  }
}
if {$overflow < 0} {
  lappend failures "no overflow figure in the global route's report"
} elseif {$overflow > 0 && !($reserve_edges > 0 && $short == 0)} {
  lappend failures "global route overflow of $overflow"
} elseif {$overflow > 0} {
  record $summary "global route: $reserve_edges gcell edges into the layer adjustments' reserve, each with free tracks"
}
write_db $::env(RESULTS_DIR)/3_6_global_route.odb
estimate_parasitics -global_routing
record $summary [format "global route: overflow %d, setup WNS %.3f ns, TNS %.2f ns at the slow corner" \
  $overflow [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

foreach failure $failures {
  record $summary "FAIL: $failure"
}
close $summary
if {$failures ne ""} {
  exit 1
}
