# Spare cell clusters within reach of every cell

namespace eval spares {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Every cell is held to 80 um from the nearest cell of a cluster. The clusters
# are laid out for 78 um, because legalization still moves them a little.
set spares::reach [expr {78.0 * $dbu}]

# Cluster rows, west to east with the ties at the ends
# A full cluster adds the gates of the first metal change to a lean one.
set lean_cells {tielo nand2_1 nor2_1 inv_1 sdfrbpq_1 mux2_1 tiehi}
set full_cells {tielo nand2_1 nor2_1 inv_1 and4_1 or2_1 nor2b_1 sdfrbpq_1 mux2_1 tiehi}
set full_units {u_nozzle_select.g_lane* u_mask_streamer u_core_regs}

proc spares::master {kind} {
  return [[ord::get_db] findMaster sg13g2_$kind]
}

# A cluster reaches farther east and west than from its centre, by half the
# span between the centres of a lean cluster's end cells.
set width 0
foreach kind $lean_cells {
  incr width [[spares::master $kind] getWidth]
}
set spares::half_span [expr {($width - [[spares::master [lindex $lean_cells 0]] getWidth]) / 2.0}]

# Standard cells and their places
set spares::insts {}
set spares::x {}
set spares::y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend spares::insts $inst
  lappend spares::x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend spares::y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cell_count [llength $spares::insts]

# Cells in buckets as wide as a cluster's reach, so that a place looks at
# nine buckets only
set spares::bucket [expr {$spares::reach + $spares::half_span}]
proc spares::bucket_of {x y} {
  variable bucket
  return [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]]
}

set spares::buckets {}
for {set index 0} {$index < $cell_count} {incr index} {
  dict lappend spares::buckets [spares::bucket_of [lindex $spares::x $index] [lindex $spares::y $index]] $index
}

proc spares::near_buckets {x y} {
  variable buckets
  lassign [bucket_of $x $y] column row
  set keys {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $buckets $key]} {
        lappend keys $key
      }
    }
  }
  return $keys
}

proc spares::reaches {place_x place_y cell_x cell_y} {
  variable reach
  variable half_span
  set dx [expr {max(0.0, abs($cell_x - $place_x) - $half_span)}]
  return [expr {hypot($dx, $cell_y - $place_y) <= $reach}]
}

# Cells that a cluster at a place reaches
proc spares::cells_within {place_x place_y} {
  variable buckets
  variable x
  variable y
  set members {}
  foreach key [near_buckets $place_x $place_y] {
    foreach member [dict get $buckets $key] {
      if {[reaches $place_x $place_y [lindex $x $member] [lindex $y $member]]} {
        lappend members $member
      }
    }
  }
  return $members
}

# Memories, keep-outs and fences hold no cluster.
set spares::closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spares::closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spares::closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spares::closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spares::is_open {place_x place_y} {
  variable closed
  foreach box $closed {
    lassign $box left bottom right top
    if {$place_x >= $left && $place_x <= $right && $place_y >= $bottom && $place_y <= $top} {
      return 0
    }
  }
  return 1
}

# Open stretches of a row between two x values
proc spares::open_spans {row_y from to} {
  variable closed
  set blocked {}
  foreach box $closed {
    lassign $box left bottom right top
    if {$row_y >= $bottom && $row_y <= $top} {
      lappend blocked [list $left $right]
    }
  }
  set spans {}
  set start $from
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval left right
    if {$left > $start} {
      lappend spans [list $start [expr {min($left, $to)}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $to} {
    lappend spans [list $start $to]
  }
  return [lmap span $spans {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
}

# Bands
# The memories stand in strips across the block, so the cells lie in bands:
# channels that run the whole width between the strips, and the strips' own
# rows, which are open in the centre column only. Each band gets rows of its
# own, so that no row is wasted on a band's edge.
set cuts [list [$core yMin] [$core yMax]]
foreach box $spares::closed {
  foreach edge [lrange $box 1 end] {
    if {$edge > [$core yMin] && $edge < [$core yMax]} {
      lappend cuts $edge
    }
  }
}
set cuts [lsort -real -unique $cuts]
set spares::bands {}
foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
  set open_width 0
  foreach span [spares::open_spans [expr {($bottom + $top) / 2.0}] [$core xMin] [$core xMax]] {
    set open_width [expr {$open_width + [lindex $span 1] - [lindex $span 0]}]
  }
  set wide [expr {$open_width > 0.5 * [$core dx]}]
  if {$spares::bands ne "" && [lindex $spares::bands end 2] == $wide} {
    lset spares::bands end 1 $top
  } else {
    lappend spares::bands [list $bottom $top $wide]
  }
}

# Staggered rows for a band of cells of a given height
# Rows stand row_pitch apart and edge from the band's edges, and places along
# a row are 2 x (gap + half_span) apart, every other row shifted by half that.
# Of the row counts, the one that needs fewest places per length is taken.
proc spares::fit_rows {height} {
  variable reach
  variable half_span
  set best ""
  for {set rows 1} {$rows <= 20} {incr rows} {
    set fit ""
    if {$rows == 1} {
      if {$height / 2.0 <= $reach} {
        set fit [list [expr {sqrt($reach ** 2 - ($height / 2.0) ** 2)}] [expr {$height / 2.0}] 0.0]
      }
    } else {
      for {set step 1} {$step < 200} {incr step} {
        set row_pitch [expr {$step * 2.0 * $reach / 200}]
        set edge [expr {($height - ($rows - 1) * $row_pitch) / 2.0}]
        if {$edge < 0} {
          break
        }
        if {$edge > $reach} {
          continue
        }
        set gap [expr {min(sqrt($reach ** 2 - $edge ** 2), sqrt(max(0.0, 2.0 * $reach * $row_pitch - $row_pitch ** 2)))}]
        if {$fit eq "" || $gap > [lindex $fit 0]} {
          set fit [list $gap $edge $row_pitch]
        }
      }
    }
    if {$fit eq ""} {
      continue
    }
    set cost [expr {$rows / ([lindex $fit 0] + $half_span)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $rows {*}$fit]
    }
  }
  return [lrange $best 1 end]
}

set grid_places {}
foreach band $spares::bands {
  lassign $band bottom top
  set members {}
  for {set index 0} {$index < $cell_count} {incr index} {
    set cell_y [lindex $spares::y $index]
    if {$cell_y >= $bottom && $cell_y < $top} {
      lappend members $index
    }
  }
  if {$members eq ""} {
    continue
  }
  set member_x [lmap index $members {lindex $spares::x $index}]
  set member_y [lmap index $members {lindex $spares::y $index}]
  set band_low [tcl::mathfunc::min {*}$member_y]
  set band_high [tcl::mathfunc::max {*}$member_y]
  lassign [spares::fit_rows [expr {$band_high - $band_low}]] rows gap edge row_pitch
  set pitch [expr {2.0 * ($gap + $spares::half_span)}]
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$band_low + $edge + $row * $row_pitch}]
    foreach span [spares::open_spans $row_y [tcl::mathfunc::min {*}$member_x] [tcl::mathfunc::max {*}$member_x]] {
      lassign $span from to
      set span_x [lmap cell_x $member_x {expr {$cell_x >= $from && $cell_x <= $to ? $cell_x : [continue]}}]
      if {$span_x eq ""} {
        continue
      }
      set from [tcl::mathfunc::min {*}$span_x]
      set length [expr {[tcl::mathfunc::max {*}$span_x] - $from}]
      set span_places [expr {max(1, int(ceil($length / $pitch)))}]
      set step [expr {$length / $span_places}]
      if {$rows == 1 || $row % 2 == 0} {
        for {set i 0} {$i < $span_places} {incr i} {
          lappend grid_places [list [expr {$from + ($i + 0.5) * $step}] $row_y]
        }
      } else {
        for {set i 0} {$i <= $span_places} {incr i} {
          lappend grid_places [list [expr {$from + $i * $step}] $row_y]
        }
      }
    }
  }
}

# Candidates for fill-in and merges: places of cells in the open, one in
# every 8 um square
set spares::candidates {}
set taken {}
set candidate_step [expr {8.0 * $dbu}]
for {set index 0} {$index < $cell_count} {incr index} {
  set cell_x [lindex $spares::x $index]
  set cell_y [lindex $spares::y $index]
  set key [list [expr {int($cell_x / $candidate_step)}] [expr {int($cell_y / $candidate_step)}]]
  if {![dict exists $taken $key] && [spares::is_open $cell_x $cell_y]} {
    dict set taken $key 1
    dict lappend spares::candidates [spares::bucket_of $cell_x $cell_y] [list $cell_x $cell_y]
  }
}

# Cover
# The grid's places in the open come first, then greedy fill-in for the cells
# that they leave out of reach, and then every place that no cell needs is
# dropped, those that reach fewest cells first.
set reaching [lrepeat $cell_count 0]
set places {}
set reached {}
foreach place $grid_places {
  if {![spares::is_open {*}$place]} {
    continue
  }
  set members [spares::cells_within {*}$place]
  if {$members eq ""} {
    continue
  }
  lappend places $place
  lappend reached $members
  foreach member $members {
    lset reaching $member [expr {[lindex $reaching $member] + 1}]
  }
}

set fill_places {}
set fill_keys {}
for {set index 0} {$index < $cell_count} {incr index} {
  if {[lindex $reaching $index] == 0} {
    foreach key [spares::near_buckets [lindex $spares::x $index] [lindex $spares::y $index]] {
      dict set fill_keys $key 1
    }
  }
}
foreach key [dict keys $fill_keys] {
  if {[dict exists $spares::candidates $key]} {
    lappend fill_places {*}[dict get $spares::candidates $key]
  }
}
set fill_reached [lmap place $fill_places {spares::cells_within {*}$place}]
set gains [lmap members $fill_reached {llength $members}]
set left [llength [lsearch -all -exact $reaching 0]]
while {$left > 0} {
  set order [lsort -integer -decreasing -indices $gains]
  set best [lindex $order 0]
  if {[lindex $gains $best] == 0} {
    utl::error FLW 931 "Spares: $left cells are out of reach of every open place."
  }
  set gain 0
  foreach member [lindex $fill_reached $best] {
    if {[lindex $reaching $member] == 0} {
      incr gain
    }
  }
  lset gains $best $gain
  if {[llength $order] > 1 && $gain < [lindex $gains [lindex $order 1]]} {
    continue
  }
  foreach member [lindex $fill_reached $best] {
    if {[lindex $reaching $member] == 0} {
      incr left -1
    }
    lset reaching $member [expr {[lindex $reaching $member] + 1}]
  }
  lset gains $best 0
  lappend places [lindex $fill_places $best]
  lappend reached [lindex $fill_reached $best]
}

set kept {}
set kept_reached {}
foreach index [lsort -integer -indices [lmap members $reached {llength $members}]] {
  set members [lindex $reached $index]
  set needed 0
  foreach member $members {
    if {[lindex $reaching $member] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept [lindex $places $index]
    lappend kept_reached $members
  } else {
    foreach member $members {
      lset reaching $member [expr {[lindex $reaching $member] - 1}]
    }
  }
}

# Merges
# Where one open place reaches every cell that only two neighbouring clusters
# reach, it takes the place of both.
proc spares::merge_place {orphans} {
  variable candidates
  variable x
  variable y
  variable reach
  variable half_span
  set orphan_x [lmap member $orphans {lindex $x $member}]
  set orphan_y [lmap member $orphans {lindex $y $member}]
  set west [expr {[tcl::mathfunc::max {*}$orphan_x] - $reach - $half_span}]
  set east [expr {[tcl::mathfunc::min {*}$orphan_x] + $reach + $half_span}]
  set south [expr {[tcl::mathfunc::max {*}$orphan_y] - $reach}]
  set north [expr {[tcl::mathfunc::min {*}$orphan_y] + $reach}]
  if {$west > $east || $south > $north} {
    return ""
  }
  foreach key [near_buckets [expr {($west + $east) / 2.0}] [expr {($south + $north) / 2.0}]] {
    if {![dict exists $candidates $key]} {
      continue
    }
    foreach place [dict get $candidates $key] {
      lassign $place place_x place_y
      if {$place_x < $west || $place_x > $east || $place_y < $south || $place_y > $north} {
        continue
      }
      set all 1
      foreach cell_x $orphan_x cell_y $orphan_y {
        if {![reaches $place_x $place_y $cell_x $cell_y]} {
          set all 0
          break
        }
      }
      if {$all} {
        return $place
      }
    }
  }
  return ""
}

for {set i 0} {$i < [llength $kept]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $kept]} {incr j} {
    lassign [lindex $kept $i] xi yi
    lassign [lindex $kept $j] xj yj
    if {hypot($xi - $xj, $yi - $yj) > 2.0 * ($spares::reach + $spares::half_span)} {
      continue
    }
    array unset in_j
    foreach member [lindex $kept_reached $j] {
      set in_j($member) 1
    }
    set orphans {}
    foreach member [lindex $kept_reached $i] {
      set clusters [lindex $reaching $member]
      if {$clusters == 1 || ($clusters == 2 && [info exists in_j($member)])} {
        lappend orphans $member
      }
    }
    foreach member [lindex $kept_reached $j] {
      if {[lindex $reaching $member] == 1} {
        lappend orphans $member
      }
    }
    if {$orphans eq ""} {
      continue
    }
    set place [spares::merge_place $orphans]
    if {$place eq ""} {
      continue
    }
    foreach member [concat [lindex $kept_reached $i] [lindex $kept_reached $j]] {
      lset reaching $member [expr {[lindex $reaching $member] - 1}]
    }
    set members [spares::cells_within {*}$place]
    foreach member $members {
      lset reaching $member [expr {[lindex $reaching $member] + 1}]
    }
    set kept [lreplace [lreplace $kept $j $j] $i $i $place]
    set kept_reached [lreplace [lreplace $kept_reached $j $j] $i $i $members]
    set j $i
  }
}

# Full clusters beside each lane, the streamer and the core registers
# The cluster nearest the middle of each such unit's cells is a full one.
set unit_places {}
foreach inst $spares::insts cell_x $spares::x cell_y $spares::y {
  set name [$inst getName]
  foreach pattern $full_units {
    if {[string match "${pattern}.*" $name]} {
      set depth [llength [split $pattern .]]
      dict lappend unit_places [join [lrange [split $name .] 0 [expr {$depth - 1}]] .] [list $cell_x $cell_y]
    }
  }
}
set full {}
dict for {unit unit_cells} $unit_places {
  set middle_x [expr {[tcl::mathop::+ {*}[lmap place $unit_cells {lindex $place 0}]] / double([llength $unit_cells])}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap place $unit_cells {lindex $place 1}]] / double([llength $unit_cells])}]
  set nearest ""
  set nearest_distance Inf
  set index 0
  foreach place $kept {
    set distance [expr {hypot([lindex $place 0] - $middle_x, [lindex $place 1] - $middle_y)}]
    if {![dict exists $full $index] && $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  dict set full $nearest $unit
}

# Clock leaves of the core clock's flops
# A spare flop takes the leaf of the nearest flop of the core clock. Where the
# ungated branch already reaches, within the spare reach of an ungated flop,
# it takes that branch instead, because a change may need a register that
# runs in every state, idle included. Hanging every spare flop there would
# spread the ungated tree over the whole die (run route-3: idle power rose
# from 8.3% to 16.6% of printing).
proc spares::is_ungated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] core_clk] >= 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

set spares::leaves {}
set spares::ungated_leaves {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
    set leaf [list [[$inst findITerm CLK] getNet] {*}[flop_location $inst]]
    lappend spares::leaves $leaf
    if {[spares::is_ungated [$inst findITerm CLK]]} {
      lappend spares::ungated_leaves $leaf
    }
  }
}

proc spares::nearest_leaf {leaves x y} {
  set nearest ""
  set nearest_distance Inf
  foreach leaf $leaves {
    set distance [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $leaf 0]
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# Clusters
# Every input is tied low and every cell is kept from the repairs, except the
# flop, which the tree builder must be free to reach.
proc spares::add_cluster {index x y kinds} {
  variable leaves
  variable ungated_leaves
  variable reach
  set block [ord::get_db_block]
  set prefix "spare_$index"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set members {}
  foreach kind $kinds {
    set name "${prefix}_[expr {[string match sdfrbpq_* $kind] ? "flop" : [lindex [split $kind _] 0]}]"
    set member [odb::dbInst_create $block [master $kind] $name]
    switch -glob $kind {
      tielo {
        [$member findITerm L_LO] connect $low
        $member setDoNotTouch 1
      }
      tiehi {
        [$member findITerm L_HI] connect $high
        $member setDoNotTouch 1
      }
      sdfrbpq_* {
        [$member findITerm D] connect $low
        [$member findITerm RESET_B] connect $high
        lassign [nearest_leaf $ungated_leaves $x $y] nearest distance
        if {$distance > $reach} {
          lassign [nearest_leaf $leaves $x $y] nearest distance
        }
        [$member findITerm CLK] connect $nearest
      }
      default {
        foreach iterm [$member getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $member setDoNotTouch 1
      }
    }
    lappend members $member
  }

  # In a row centred on the place
  set width 0
  foreach member $members {
    incr width [[$member getMaster] getWidth]
  }
  set offset [expr {$x - $width / 2.0}]
  foreach member $members {
    $member setLocation [expr {round($offset)}] [expr {round($y)}]
    $member setPlacementStatus PLACED
    set offset [expr {$offset + [[$member getMaster] getWidth]}]
  }
}

set index 0
foreach place $kept {
  spares::add_cluster $index {*}$place [expr {[dict exists $full $index] ? $full_cells : $lean_cells}]
  incr index
}
set spares::count [llength $kept]

# Reach after the last legalization
# Legalization moves and reorders the cells of a cluster, and the repairs add
# cells of their own. Every cell that then lies farther than the aim from all
# spare cells gets a lean cluster, at the open place nearest the far cell that
# has most far cells within the aim. Its flop joins the chain just ahead of
# the nearest flop of the core clock, and the scan_en tree is repaired again
# for the new load.
proc spares::far_cells {} {
  variable reach
  set block [ord::get_db_block]
  set spare_buckets {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match spare_* [$inst getName]]} {
      dict lappend spare_buckets [bucket_of {*}$place] $place
    } else {
      lappend cells $place
    }
  }
  set far {}
  foreach cell $cells {
    lassign $cell cell_x cell_y
    lassign [bucket_of $cell_x $cell_y] column row
    set nearest Inf
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$column + $i}] [expr {$row + $j}]]
        if {[dict exists $spare_buckets $key]} {
          foreach spare [dict get $spare_buckets $key] {
            set nearest [expr {min($nearest, hypot([lindex $spare 0] - $cell_x, [lindex $spare 1] - $cell_y))}]
          }
        }
      }
    }
    if {$nearest > $reach} {
      lappend far $cell
    }
  }
  return $far
}

proc spares::open_place_near {cell} {
  variable candidates
  if {[is_open {*}$cell]} {
    return $cell
  }
  set place ""
  set nearest_distance Inf
  foreach key [near_buckets {*}$cell] {
    if {[dict exists $candidates $key]} {
      foreach candidate [dict get $candidates $key] {
        set distance [expr {hypot([lindex $candidate 0] - [lindex $cell 0], [lindex $candidate 1] - [lindex $cell 1])}]
        if {$distance < $nearest_distance} {
          set place $candidate
          set nearest_distance $distance
        }
      }
    }
  }
  return $place
}

proc spares::splice_into_chain {flop} {
  set block [ord::get_db_block]
  lassign [flop_location $flop] x y
  set next ""
  set nearest_distance Inf
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![is_scan_flop $inst] || [clock_source [$inst findITerm CLK]] ne "core_clk"} {
      continue
    }
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {(^|[./])meta([^A-Za-z_]|$)} [[$driver getInst] getName]]} {
      continue
    }
    lassign [flop_location $inst] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $nearest_distance} {
      set next $inst
      set nearest_distance $distance
    }
  }
  [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  set link [odb::dbNet_create $block "[$flop getName]_scan"]
  [$flop findITerm Q] connect $link
  [$next findITerm SCD] connect $link
}

proc spares::cover_far_cells {lean_cells} {
  variable reach
  variable count
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set far [far_cells]
    if {$far eq ""} {
      break
    }
    utl::info FLW 933 "Spares: [llength $far] cells out of reach after legalization."
    while {$far ne ""} {
      set best_place ""
      set best_reached {}
      foreach cell $far {
        set place [open_place_near $cell]
        if {$place eq ""} {
          continue
        }
        set within [lmap other $far {
          expr {hypot([lindex $other 0] - [lindex $place 0], [lindex $other 1] - [lindex $place 1]) <= $reach ? $other : [continue]}
        }]
        if {[llength $within] > [llength $best_reached]} {
          set best_place $place
          set best_reached $within
        }
      }
      if {$best_place eq ""} {
        utl::error FLW 934 "Spares: no open place near [llength $far] cells out of reach."
      }
      add_cluster $count {*}$best_place $lean_cells
      splice_into_chain [$block findInst "spare_${count}_flop"]
      incr count
      incr added
      set far [lmap cell $far {expr {$cell in $best_reached ? [continue] : $cell}}]
    }
    global_connect
    estimate_parasitics -placement
    repair_design
    detailed_placement
  }
  if {[far_cells] ne ""} {
    utl::warn FLW 935 "Spares: [llength [far_cells]] cells still out of reach."
  }
  return $added
}

# Clusters in each band and column, and their share of the cell area
# The columns are the west and east memory columns and the centre between
# them, so that each count names one channel of the floorplan.
proc spares::report {} {
  variable bands
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west_edge [$core xMax]
  set east_edge [$core xMin]
  set spare_area 0.0
  set cell_area 0.0
  set flops {}
  set full_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      if {[$box xMin] == [$core xMin]} {
        set west_edge [expr {min($west_edge, [$box xMax])}]
      }
      if {[$box xMax] >= [$core xMax] - [[master fill_1] getWidth]} {
        set east_edge [expr {max($east_edge, [$box xMin])}]
      }
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![string match spare_* [$inst getName]]} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    if {![string match sg13g2_tie* [$master getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
    if {[string match spare_*_flop [$inst getName]]} {
      lappend flops [flop_location $inst]
    }
    if {[string match spare_*_and4 [$inst getName]]} {
      incr full_count
    }
  }
  foreach band $bands {
    lassign $band bottom top
    set counts {west 0 centre 0 east 0}
    foreach place $flops {
      lassign $place x y
      if {$y >= $bottom && $y < $top} {
        dict incr counts [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "centre")}]
      }
    }
    utl::info FLW 932 [format "Spares from %.1f to %.1f um: %d west, %d in the centre column, %d east." \
      [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] {*}[dict values $counts]]
  }
  utl::info FLW 930 [format "Spares: %d clusters (%d full, %d lean), %.0f um2, %.2f%% of the cell area." \
    [llength $flops] $full_count [expr {[llength $flops] - $full_count}] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}]]
}
