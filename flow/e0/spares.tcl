# Spare clusters of E0: B0's full clusters (flow/b0/spares.tcl) and lean ones
# placed for the reach of each kind, every cluster compact and held

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell is held to 80 um from the nearest spare logic gate, mux and
# scan flop each. A compact cluster has its flop, its mux and a gate within
# about 3 um of its place, and nothing moves it later, so the clusters are
# laid out for 77 um from their places (the lean cover for 76 um, below).
# After the repairs, a cell farther than 78 um from a spare of any kind gets
# a cluster of its own.
set spares::kind_aim [expr {77.0 * $dbu}]
set spares::kind_limit [expr {78.0 * $dbu}]

# Compact clusters
# A cluster stands on two neighbouring rows, centred on its place: the flop
# between its ties on one, and on the other the gates with the mux in the
# middle. Its cells are then FIRM, so that legalization, the tree and the
# repairs move other cells out of their way and never move them. B0's
# clusters, one long row each, are legalized with the flop free, and the
# flop then lands wherever a gap of its width is open.
set spares::flop_row {tielo flop tiehi tielo2}
set spares::gate_row {nand2 nor2 or2 mux2 and4 nor2b inv}
set spares::held {}

# Rows by their lower edge, with their stretches and orientation
set spares::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spares::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spares::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares::row_base [tcl::mathfunc::min {*}[dict keys $spares::rows]]

# Stretches of each row that fixed cells take
set spares::row_taken {}
proc spares::take {box} {
  variable rows
  variable row_height
  variable row_base
  variable row_taken
  set y [expr {$row_base + int(floor(double([$box yMin] - $row_base) / $row_height)) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y] && $y + $row_height > [$box yMin]} {
      dict lappend row_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    spares::take [$inst getBBox]
  }
}

# Open stretches of the row at y, without memories, hard blockages, fences
# and fixed cells
proc spares::row_open {y} {
  variable rows
  variable row_height
  variable row_taken
  variable closed
  set blocked [expr {[dict exists $row_taken $y] ? [dict get $row_taken $y] : {}}]
  foreach box $closed {
    lassign $box left bottom right top
    if {$bottom < $y + $row_height && $top > $y} {
      lappend blocked [list $left $right]
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set stretches {}
  foreach segment [dict get $rows $y] {
    lassign $segment from to orient site
    set start $from
    foreach interval $blocked {
      lassign $interval left right
      if {$right <= $start || $left >= $to} {
        continue
      }
      if {$left > $start} {
        lappend stretches [list $start $left $from $site]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < $to} {
      lappend stretches [list $start $to $from $site]
    }
  }
  return $stretches
}

# Left edge on the site grid of a stretch, for a run of cells centred at x
proc spares::run_left {stretch centre width} {
  lassign $stretch from to origin site
  set left [expr {$origin + round(($centre - $width / 2.0 - $origin) / double($site)) * $site}]
  if {$left < $from || $left + $width > $to} {
    return ""
  }
  return $left
}

# Nearest slot for a cluster at a place: two neighbouring rows on which runs
# of the given widths, centred at one x, lie in the open. Returns the flop
# row's y and left edge and the gate row's y and left edge.
proc spares::slot {x y flop_width gate_width} {
  variable rows
  variable row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost Inf
  set stretches {}
  foreach window {40.0 160.0} {
    foreach low [dict keys $rows] {
      set high [expr {$low + $row_height}]
      if {![dict exists $rows $high] || abs($high - $y) > $window * $dbu} {
        continue
      }
      foreach row_y [list $low $high] {
        if {![dict exists $stretches $row_y]} {
          dict set stretches $row_y [row_open $row_y]
        }
      }
      foreach {flop_y gate_y} [list $low $high $high $low] {
        foreach flop_stretch [dict get $stretches $flop_y] {
          lassign $flop_stretch flop_from flop_to
          if {$flop_to - $flop_from < $flop_width + 2 * [lindex $flop_stretch 3]} {
            continue
          }
          foreach gate_stretch [dict get $stretches $gate_y] {
            lassign $gate_stretch gate_from gate_to
            set site [expr {max([lindex $flop_stretch 3], [lindex $gate_stretch 3])}]
            set lowest [expr {max($flop_from + $flop_width / 2.0, $gate_from + $gate_width / 2.0) + $site}]
            set highest [expr {min($flop_to - $flop_width / 2.0, $gate_to - $gate_width / 2.0) - $site}]
            if {$lowest > $highest} {
              continue
            }
            set centre [expr {min(max($x, $lowest), $highest)}]
            set cost [expr {hypot($centre - $x, $high - $y)}]
            if {$cost >= $best_cost} {
              continue
            }
            set flop_left [run_left $flop_stretch $centre $flop_width]
            set gate_left [run_left $gate_stretch $centre $gate_width]
            if {$flop_left ne "" && $gate_left ne ""} {
              set best [list $flop_y $flop_left $gate_y $gate_left]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $best
}

proc spares::row_orient {y} {
  variable rows
  return [lindex [dict get $rows $y] 0 2]
}

# A cluster's cells into its slot, held
proc spares::hold {index} {
  variable flop_row
  variable gate_row
  variable held
  set block [ord::get_db_block]
  set prefix "spare_$index"
  set flop_cells [lmap kind $flop_row {set inst [$block findInst "${prefix}_$kind"]; expr {$inst eq "NULL" ? [continue] : $inst}}]
  set gate_cells [lmap kind $gate_row {set inst [$block findInst "${prefix}_$kind"]; expr {$inst eq "NULL" ? [continue] : $inst}}]

  # Place: the middle of the row that add_cluster laid down
  set left Inf
  set right -Inf
  foreach inst [concat $flop_cells $gate_cells] {
    set left [expr {min($left, [[$inst getBBox] xMin])}]
    set right [expr {max($right, [[$inst getBBox] xMax])}]
  }
  set x [expr {($left + $right) / 2.0}]
  set y [[[lindex $flop_cells 0] getBBox] yMin]
  if {![is_open $x $y]} {
    set open [open_place_near [list $x $y]]
    if {$open ne ""} {
      lassign $open x y
    }
  }
  set flop_width [tcl::mathop::+ 0 {*}[lmap inst $flop_cells {[$inst getMaster] getWidth}]]
  set gate_width [tcl::mathop::+ 0 {*}[lmap inst $gate_cells {[$inst getMaster] getWidth}]]
  set slot [slot $x $y $flop_width $gate_width]
  if {$slot eq ""} {
    set dbu [$block getDbUnitsPerMicron]
    utl::warn FLW 993 [format "Spares: no open slot for %s near (%.1f, %.1f um); it stays free." $prefix [expr {$x / $dbu}] [expr {$y / $dbu}]]
    return
  }
  lassign $slot flop_y flop_left gate_y gate_left
  foreach cells [list $flop_cells $gate_cells] row_y [list $flop_y $gate_y] row_left [list $flop_left $gate_left] {
    set orient [row_orient $row_y]
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $row_left $row_y
      $inst setPlacementStatus FIRM
      take [$inst getBBox]
      incr row_left [[$inst getMaster] getWidth]
    }
  }
  dict set held $index [list [expr {($flop_left + $flop_width / 2.0 + $gate_left + $gate_width / 2.0) / 2.0}] \
    [expr {max($flop_y, $gate_y)}]]
}

# From here on every new cluster goes in compact and held
rename spares::add_cluster spares::add_row_cluster
proc spares::add_cluster {index x y kinds} {
  add_row_cluster $index $x $y $kinds
  hold $index
}

# Clusters by index, with the kinds of their cells
proc spares::clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> index kind]} {
      dict lappend clusters $index $kind
    }
  }
  return $clusters
}

# B0's lean clusters go, and every full one is held. A full cluster has an
# and4.
proc spares::drop_lean {} {
  variable held
  set block [ord::get_db_block]
  set dropped 0
  dict for {index kinds} [clusters] {
    if {"and4" in $kinds} {
      hold $index
      continue
    }
    foreach kind $kinds {
      set inst [$block findInst "spare_${index}_$kind"]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach suffix {low low2 high} {
      set net [$block findNet "spare_${index}_$suffix"]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    incr dropped
  }
  utl::info FLW 994 "Spares: B0's $dropped lean clusters dropped, [dict size $held] full clusters held."
}

# Lean cover
# The lean clusters cover, at 76 um from their places, every cell and pin
# that no held cluster reaches. Their mux and flop then stand within 78 um
# of such a cell, and their nearest gate too. The places are points in the
# open on an 8 um grid. A hexagonal lattice comes first, each point snapped
# to its nearest place, then a greedy fill-in and the pruning of places that
# no cell needs. Places are then taken out one at a time, fewest cells of
# their own first, and the others move by up to 24 um to take the cells back.
# Cells still left out weigh more on every pass. A removal that the moves
# can't repair is undone, and after six such in a row the cover stands.
set spares::lean_aim [expr {76.0 * $dbu}]
set spares::lean_step 8.0
set spares::lean_moves 24.0
set spares::lean_passes 40
set spares::lean_tries 6

proc spares::lean_gain {members} {
  upvar 1 reaching reaching weight weight
  set gain 0
  foreach member $members {
    if {[lindex $reaching $member] == 0} {
      incr gain [lindex $weight $member]
    }
  }
  return $gain
}

proc spares::lean_add {members change} {
  upvar 1 reaching reaching
  foreach member $members {
    lset reaching $member [expr {[lindex $reaching $member] + $change}]
  }
}

proc spares::cover_lean {kinds} {
  variable lean_aim
  variable held
  variable x
  variable y
  variable count
  variable lean_step
  variable lean_moves
  variable lean_passes
  variable lean_tries
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set held_buckets {}
  foreach place [dict values $held] {
    dict lappend held_buckets [bucket_of {*}$place] $place
  }

  # Far cells, numbered from 0
  # The pins count as cells too, because the repairs after the chains put
  # buffers beside them that are not placed yet.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set points [lmap cell_x $x cell_y $y {list $cell_x $cell_y}]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend points [list \
      [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
      [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
  }
  set far_buckets {}
  set far_x {}
  set far_y {}
  foreach point $points {
    lassign $point cell_x cell_y
    set reached 0
    foreach key [near_buckets $cell_x $cell_y] {
      if {[dict exists $held_buckets $key]} {
        foreach place [dict get $held_buckets $key] {
          if {hypot([lindex $place 0] - $cell_x, [lindex $place 1] - $cell_y) <= $lean_aim} {
            set reached 1
            break
          }
        }
      }
    }
    if {!$reached} {
      dict lappend far_buckets [bucket_of $cell_x $cell_y] [llength $far_x]
      lappend far_x $cell_x
      lappend far_y $cell_y
    }
  }
  set far_count [llength $far_x]
  if {$far_count == 0} {
    utl::info FLW 996 "Spares: no lean clusters needed."
    return
  }

  # Open places on the grid near far cells, and the far cells that each
  # reaches
  set step [expr {$lean_step * $dbu}]
  set options {}
  set option_reached {}
  set option_buckets {}
  set from_x [expr {max([$core xMin], [tcl::mathfunc::min {*}$far_x] - $lean_aim)}]
  set to_x [expr {min([$core xMax], [tcl::mathfunc::max {*}$far_x] + $lean_aim)}]
  set from_y [expr {max([$core yMin], [tcl::mathfunc::min {*}$far_y] - $lean_aim)}]
  set to_y [expr {min([$core yMax], [tcl::mathfunc::max {*}$far_y] + $lean_aim)}]
  for {set place_y [expr {$from_y + $step / 2}]} {$place_y < $to_y} {set place_y [expr {$place_y + $step}]} {
    for {set place_x [expr {$from_x + $step / 2}]} {$place_x < $to_x} {set place_x [expr {$place_x + $step}]} {
      if {![is_open $place_x $place_y]} {
        continue
      }
      lassign [bucket_of $place_x $place_y] column row
      set members {}
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set near [list [expr {$column + $i}] [expr {$row + $j}]]
          if {![dict exists $far_buckets $near]} {
            continue
          }
          foreach member [dict get $far_buckets $near] {
            if {hypot([lindex $far_x $member] - $place_x, [lindex $far_y $member] - $place_y) <= $lean_aim} {
              lappend members $member
            }
          }
        }
      }
      if {$members ne ""} {
        dict lappend option_buckets [bucket_of $place_x $place_y] [llength $options]
        lappend options [list $place_x $place_y]
        lappend option_reached $members
      }
    }
  }

  # Hexagonal lattice for the aim, snapped to the open places
  set pitch [expr {sqrt(3.0) * $lean_aim}]
  set row_pitch [expr {1.5 * $lean_aim}]
  set snap [expr {0.6 * $lean_aim}]
  set chosen {}
  for {set j 0} {$j * $row_pitch <= [$core yMax] + $row_pitch} {incr j} {
    set lattice_y [expr {($j + 0.5) * $row_pitch}]
    for {set i -1} {$i * $pitch <= [$core xMax] + $pitch} {incr i} {
      set lattice_x [expr {($i + 0.4 + 0.5 * ($j % 2)) * $pitch}]
      set nearest ""
      set nearest_distance $snap
      foreach key [near_buckets_of $option_buckets $lattice_x $lattice_y] {
        foreach option [dict get $option_buckets $key] {
          lassign [lindex $options $option] place_x place_y
          set distance [expr {hypot($place_x - $lattice_x, $place_y - $lattice_y)}]
          if {$distance <= $nearest_distance} {
            set nearest $option
            set nearest_distance $distance
          }
        }
      }
      if {$nearest ne ""} {
        dict set chosen $nearest 1
      }
    }
  }
  set chosen [dict keys $chosen]
  set reaching [lrepeat $far_count 0]
  set weight [lrepeat $far_count 1]
  foreach option $chosen {
    lean_add [lindex $option_reached $option] 1
  }

  # Greedy fill-in
  set gains [lmap members $option_reached {lean_gain $members}]
  set left [llength [lsearch -all -exact $reaching 0]]
  while {$left > 0} {
    set order [lsort -integer -decreasing -indices $gains]
    set best [lindex $order 0]
    if {[lindex $gains $best] == 0} {
      utl::warn FLW 995 "Spares: $left cells are out of reach of every open place."
      break
    }
    set gain [lean_gain [lindex $option_reached $best]]
    lset gains $best $gain
    if {[llength $order] > 1 && $gain < [lindex $gains [lindex $order 1]]} {
      continue
    }
    incr left -$gain
    lean_add [lindex $option_reached $best] 1
    lset gains $best 0
    lappend chosen $best
  }

  # Pruning, places that reach fewest cells first
  set kept {}
  foreach option [lsort -command [list spares::by_size $option_reached] $chosen] {
    set needed 0
    foreach member [lindex $option_reached $option] {
      if {[lindex $reaching $member] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $option
    } else {
      lean_add [lindex $option_reached $option] -1
    }
  }
  set start_count [llength $kept]

  # Removals, each repaired by moves
  set moves [expr {$lean_moves * $dbu}]
  set neighbours {}
  set tries 0
  while {$tries < $lean_tries && [llength $kept] > 1} {
    set unique {}
    foreach option $kept {
      set alone 0
      foreach member [lindex $option_reached $option] {
        if {[lindex $reaching $member] == 1} {
          incr alone
        }
      }
      lappend unique $alone
    }
    set saved_kept $kept
    set saved_reaching $reaching
    set removed [lindex [lsort -integer -indices $unique] $tries]
    lean_add [lindex $option_reached [lindex $kept $removed]] -1
    set kept [lreplace $kept $removed $removed]
    set weight [lrepeat $far_count 1]
    for {set pass 0} {$pass < $lean_passes} {incr pass} {
      for {set slot 0} {$slot < [llength $kept]} {incr slot} {
        set option [lindex $kept $slot]
        if {![dict exists $neighbours $option]} {
          lassign [lindex $options $option] place_x place_y
          set near {}
          foreach key [near_buckets_of $option_buckets $place_x $place_y] {
            foreach other [dict get $option_buckets $key] {
              lassign [lindex $options $other] other_x other_y
              if {$other != $option && hypot($other_x - $place_x, $other_y - $place_y) <= $moves} {
                lappend near $other
              }
            }
          }
          dict set neighbours $option $near
        }
        lean_add [lindex $option_reached $option] -1
        set best $option
        set best_gain [lean_gain [lindex $option_reached $option]]
        foreach other [dict get $neighbours $option] {
          set gain [lean_gain [lindex $option_reached $other]]
          if {$gain > $best_gain} {
            set best $other
            set best_gain $gain
          }
        }
        lean_add [lindex $option_reached $best] 1
        lset kept $slot $best
      }
      set open [lsearch -all -exact $reaching 0]
      if {$open eq ""} {
        break
      }
      foreach member $open {
        lset weight $member [expr {[lindex $weight $member] + 1}]
      }
    }
    if {[lsearch -exact $reaching 0] >= 0} {
      set kept $saved_kept
      set reaching $saved_reaching
      incr tries
    } else {
      set tries 0
    }
  }

  foreach option $kept {
    add_cluster $count {*}[lindex $options $option] $kinds
    incr count
  }
  utl::info FLW 996 "Spares: [llength $kept] lean clusters for the $far_count cells and pins that the full clusters leave out of reach ($start_count from the lattice, fill-in and pruning)."
}

proc spares::by_size {reached a b} {
  return [expr {[llength [lindex $reached $a]] - [llength [lindex $reached $b]]}]
}

proc spares::near_buckets_of {bucket_dict place_x place_y} {
  lassign [bucket_of $place_x $place_y] column row
  set keys {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $bucket_dict $key]} {
        lappend keys $key
      }
    }
  }
  return $keys
}

# Cells farther than the limit from the nearest spare of any kind, ties left
# out
proc spares::far_kind_cells {} {
  variable kind_limit
  set block [ord::get_db_block]
  array set kind_buckets {gate {} mux {} flop {}}
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match sg13g2_tie* $master]} {
      continue
    }
    set place [centre $inst]
    if {![string match spare_* [$inst getName]]} {
      lappend cells $place
      continue
    }
    set kind [expr {[string match sg13g2_sdf* $master] ? "flop" : ([string match sg13g2_mux* $master] ? "mux" : "gate")}]
    dict lappend kind_buckets($kind) [list [expr {int([lindex $place 0] / $kind_limit)}] [expr {int([lindex $place 1] / $kind_limit)}]] $place
  }
  set far {}
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set column [expr {int($cell_x / $kind_limit)}]
    set row [expr {int($cell_y / $kind_limit)}]
    foreach kind {gate mux flop} {
      set reached 0
      for {set i -1} {$i <= 1 && !$reached} {incr i} {
        for {set j -1} {$j <= 1 && !$reached} {incr j} {
          set key [list [expr {$column + $i}] [expr {$row + $j}]]
          if {![dict exists $kind_buckets($kind) $key]} {
            continue
          }
          foreach place [dict get $kind_buckets($kind) $key] {
            if {hypot([lindex $place 0] - $cell_x, [lindex $place 1] - $cell_y) <= $kind_limit} {
              set reached 1
              break
            }
          }
        }
      }
      if {!$reached} {
        lappend far $cell
        break
      }
    }
  }
  return $far
}

# Reach after the last legalization, as B0's cover_far_cells but for each
# kind
proc spares::cover_far_kinds {lean_cells full_cells} {
  variable kind_aim
  variable full_reach
  for {set round 0} {$round < 3} {incr round} {
    set far_region [far_region_cells]
    set far [far_kind_cells]
    if {$far eq "" && $far_region eq ""} {
      break
    }
    utl::info FLW 997 "Spares: [llength $far] cells out of reach of a spare of some kind and [llength $far_region] cells of the lanes and the drop table out of a full cluster's reach after legalization."
    add_for $far_region $full_cells $full_reach
    add_for [far_kind_cells] $lean_cells $kind_aim
    global_connect
    estimate_parasitics -placement
    repair_design
    detailed_placement
  }
  set far [far_kind_cells]
  set far_region [far_region_cells]
  if {$far ne "" || $far_region ne ""} {
    utl::warn FLW 998 "Spares: [llength $far] cells still out of reach of a spare of some kind, [llength $far_region] cells of the lanes and the drop table out of a full cluster's reach."
  }
}

# How far each flop stands from its own cluster's gates
proc spares::report_held {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0.0
  set free 0
  dict for {index kinds} [clusters] {
    set flop [$block findInst "spare_${index}_flop"]
    if {$flop eq "NULL"} {
      continue
    }
    if {[$flop getPlacementStatus] ne "FIRM"} {
      incr free
    }
    lassign [centre $flop] flop_x flop_y
    set nearest Inf
    foreach kind $kinds {
      set inst [$block findInst "spare_${index}_$kind"]
      if {$kind ne "flop" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lassign [centre $inst] gate_x gate_y
        set nearest [expr {min($nearest, hypot($gate_x - $flop_x, $gate_y - $flop_y))}]
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  utl::info FLW 999 [format "Spares: every flop within %.1f um of a gate of its own cluster, %d flops not held." \
    [expr {$farthest / $dbu}] $free]
}
