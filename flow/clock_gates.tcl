# Clock gates of the core clock
# The root gates stand side by side at the die centre, where the tree's root
# is, and each memory's own gate stands in front of that memory's clock pin,
# just clear of the pin keep-out. Both stay fixed through placement.

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set row_y [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $row_height)) * $row_height}]
  set site_x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
}

# Gates on the core clock, and the memory that each one drives
set root_gates {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match u_*gate* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  if {[clock_source [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  set clock_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    lappend root_gates [list [$inst getName] $inst]
  } else {
    lappend memory_gates [list $inst $clock_pin]
  }
}
if {$root_gates eq ""} {
  utl::error FLW 940 "No root clock gates found."
}

# Root gates in one row at the die centre, a site apart
set gap $site_width
set width [expr {([llength $root_gates] - 1) * $gap}]
foreach entry $root_gates {
  incr width [[[lindex $entry 1] getMaster] getWidth]
}
set x [expr {([$die xMin] + [$die xMax] - $width) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach entry [lsort -index 0 $root_gates] {
  set inst [lindex $entry 1]
  place_fixed $inst $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

# Memory gates in front of the clock pins
# The pin keep-out of macros.tcl is two rows deep, so each gate takes the
# first whole row beyond it.
foreach entry $memory_gates {
  lassign $entry inst clock_pin
  set macro [$clock_pin getInst]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set rows [expr {ceil(double([$macro_box yMax] + 2 * $row_height - [$core yMin]) / $row_height)}]
  } else {
    set rows [expr {floor(double([$macro_box yMin] - 2 * $row_height - [$core yMin]) / $row_height) - 1}]
  }
  place_fixed $inst $x [expr {[$core yMin] + int($rows) * $row_height}]
}

utl::info FLW 941 "Clock gates: [llength $root_gates] at the die centre, [llength $memory_gates] at their memories."
