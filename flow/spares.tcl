# Spare cell clusters within reach of every cell

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Reach from a cluster's centre, 2 um short of the 80 um to which every cell
# is held. A cell counts as covered by the nearest cell of a cluster, which is
# closer, and the margin takes up the moves of legalization.
set reach [expr {78.0 * $dbu}]

set full_cells {and4_1 or2_1 nor2b_1 nand2_1 nor2_1 inv_1 mux2_1}
set lean_cells {nand2_1 nor2_1 inv_1 mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set full_units {*lane* *streamer *core_regs}

# Standard cells and their places
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc nearest {points x y} {
  set best ""
  set best_distance Inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Fences hold their own group's cells only, so a cluster stays out of them.
proc is_free {block x y} {
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Places on a triangular lattice, rows half a pitch apart in x
proc lattice {block pitch row_pitch x0 y0} {
  set core [$block getCoreArea]
  set places {}
  set row 0
  for {set y [expr {[$core yMin] + $y0}]} {$y < [$core yMax]} {set y [expr {$y + $row_pitch}]} {
    for {set x [expr {[$core xMin] + $x0 + ($row % 2) * $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      if {[is_free $block $x $y]} {
        lappend places [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
    incr row
  }
  return $places
}

# Cells in buckets of the reach, so that a place looks at nine buckets only
set buckets {}
set index 0
foreach cell $cells {
  lassign $cell inst x y
  dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $index
  incr index
}
proc cells_within {cells buckets reach x y} {
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  set members {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach member [dict get $buckets $key] {
        lassign [lindex $cells $member] inst cell_x cell_y
        if {hypot($cell_x - $x, $cell_y - $y) <= $reach} {
          lappend members $member
        }
      }
    }
  }
  return $members
}

# Fill-in places, on a finer lattice, and at each cell that none of them
# reaches (the global placement may leave a cell on a keep-out)
set fill_places [lattice $block [expr {30.0 * $dbu}] [expr {26.0 * $dbu}] 0 0]
set fill_reached [lmap place $fill_places {cells_within $cells $buckets $reach {*}$place}]
set reachable [lrepeat [llength $cells] 0]
foreach members $fill_reached {
  foreach member $members {
    lset reachable $member 1
  }
}
set index 0
foreach cell $cells {
  if {![lindex $reachable $index]} {
    set place [lrange $cell 1 2]
    set members [cells_within $cells $buckets $reach {*}$place]
    lappend fill_places $place
    lappend fill_reached $members
    foreach member $members {
      lset reachable $member 1
    }
  }
  incr index
}

# Cover: the staggered grid first, then greedy fill-in of the cells that it
# leaves out of reach, then clusters that turned out redundant are dropped,
# those that reach fewest cells first
proc cover {cells grid_places grid_reached fill_places fill_reached} {
  set count [lrepeat [llength $cells] 0]
  set places {}
  set reached {}
  foreach place $grid_places members $grid_reached {
    if {$members eq ""} {
      continue
    }
    lappend places $place
    lappend reached $members
    foreach member $members {
      lset count $member [expr {[lindex $count $member] + 1}]
    }
  }
  set left 0
  foreach value $count {
    if {$value == 0} {
      incr left
    }
  }
  set gains [lmap members $fill_reached {llength $members}]
  while {$left > 0} {
    set order [lsort -integer -decreasing -indices $gains]
    set best [lindex $order 0]
    set gain 0
    foreach member [lindex $fill_reached $best] {
      if {[lindex $count $member] == 0} {
        incr gain
      }
    }
    lset gains $best $gain
    if {$gain < [lindex $gains [lindex $order 1]]} {
      continue
    }
    foreach member [lindex $fill_reached $best] {
      if {[lindex $count $member] == 0} {
        incr left -1
      }
      lset count $member [expr {[lindex $count $member] + 1}]
    }
    lset gains $best 0
    lappend places [lindex $fill_places $best]
    lappend reached [lindex $fill_reached $best]
  }
  set kept {}
  foreach index [lsort -integer -indices [lmap members $reached {llength $members}]] {
    set members [lindex $reached $index]
    set needed 0
    foreach member $members {
      if {[lindex $count $member] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept [lindex $places $index]
    } else {
      foreach member $members {
        lset count $member [expr {[lindex $count $member] - 1}]
      }
    }
  }
  return $kept
}

# Staggered grid
# A triangular lattice of pitch reach x sqrt(3), rows 1.5 x reach apart,
# leaves no spot farther than the reach from a place. Six offsets of the
# lattice are tried and the one that needs fewest clusters is kept.
set pitch [expr {$reach * sqrt(3.0)}]
set row_pitch [expr {$reach * 1.5}]
set best_places {}
foreach x0 {0.0 0.33 0.67} {
  foreach y0 {0.0 0.5} {
    set grid_places [lattice $block $pitch $row_pitch [expr {$x0 * $pitch}] [expr {$y0 * $row_pitch}]]
    set grid_reached [lmap place $grid_places {cells_within $cells $buckets $reach {*}$place}]
    set places [cover $cells $grid_places $grid_reached $fill_places $fill_reached]
    if {$best_places eq "" || [llength $places] < [llength $best_places]} {
      set best_places $places
    }
  }
}
set points {}
foreach place $best_places {
  lappend points [list [llength $points] {*}$place]
}

# Full clusters beside each lane, the streamer and the core registers
# The cluster nearest each such unit's centre is a full one, the rest are
# lean.
set units {}
foreach cell $cells {
  set path {}
  foreach part [lrange [split [[lindex $cell 0] getName] .] 0 end-1] {
    lappend path $part
    set matched 0
    foreach pattern $full_units {
      if {[string match $pattern $part]} {
        set matched 1
      }
    }
    if {$matched} {
      dict lappend units [join $path .] [lrange $cell 1 2]
      break
    }
  }
}
set full {}
dict for {unit places} $units {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set lean_points [lmap point $points {expr {[dict exists $full [lindex $point 0]] ? [continue] : $point}}]
  lassign [nearest $lean_points [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]] point
  dict set full [lindex $point 0] 1
}

# Clock leaves of the core clock's flops
set leaves {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
    lappend leaves [list [[$inst findITerm CLK] getNet] {*}[flop_location $inst]]
  }
}

# Clusters
set spare_area 0.0
set full_count 0
foreach point $points {
  lassign $point index x y
  set prefix "spare_$index"
  if {[dict exists $full $index]} {
    set kinds $full_cells
    incr full_count
  } else {
    set kinds $lean_cells
  }
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set members {}
  foreach {kind net pin} {tielo low L_LO tiehi high L_HI} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$kind] "${prefix}_$kind"]
    [$tie findITerm $pin] connect [set $net]
    lappend members $tie
  }
  foreach kind $kinds {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$kind] "${prefix}_[lindex [split $kind _] 0]"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $gate
  }
  foreach member $members {
    $member setDoNotTouch 1
  }

  # The flop is left free of dont_touch, which would stop the clock tree builder.
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] "${prefix}_flop"]
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  lassign [nearest $leaves $x $y] leaf
  [$flop findITerm CLK] connect [lindex $leaf 0]
  lappend members $flop

  set width 0
  foreach member $members {
    incr width [[$member getMaster] getWidth]
  }
  set offset [expr {$x - $width / 2}]
  foreach member $members {
    set master [$member getMaster]
    $member setLocation [expr {round($offset)}] [expr {round($y)}]
    $member setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {![string match sg13g2_tie* [$master getName]]} {
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
}

utl::info FLW 930 [format "Spares: %d clusters (%d full, %d lean), %.0f um2, %.2f%% of the cell area." \
  [llength $points] $full_count [expr {[llength $points] - $full_count}] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
