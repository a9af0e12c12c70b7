# Outline and scan flops

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
# Every flop is counted as its scan twin, which replaces it below, so that the
# start utilization already holds the scan area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core at the start utilization and 3:2
# The stock step has already made a floorplan from CORE_UTILIZATION, which
# leaves the scan area out. It is made again here with it.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set derived_height [expr {ceil($derived_width * $aspect / $row_height) * $row_height}]
puts [format "Outline derived from this netlist: core %.2f x %.2f um" $derived_width $derived_height]

# The frozen outline, where one is set, replaces the derived one.
if {[info exists ::env(FROZEN_CORE_WIDTH)] && $::env(FROZEN_CORE_WIDTH) ne ""} {
  set core_width $::env(FROZEN_CORE_WIDTH)
  set core_height $::env(FROZEN_CORE_HEIGHT)
  foreach {value step name} [list $core_width $site_width width $core_height $row_height height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      utl::error FLW 960 "Frozen core $name $value um is not a whole number of sites or rows."
    }
  }
  puts [format "Outline frozen: core %.2f x %.2f um" $core_width $core_height]
} else {
  set core_width $derived_width
  set core_height $derived_height
}

# Die
# The margin is rounded to whole sites and rows so that the rows start on the
# core's edge.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, start utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Scan flops
replace_scan_flops
