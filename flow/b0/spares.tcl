# Spare cell clusters of B0

namespace eval spares {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Every cell is held to 80 um from the nearest spare gate or flop, and tie
# cells do not count. The clusters are laid out for 77 um, because
# legalization still moves them a little.
set spares::reach [expr {77.0 * $dbu}]
set spares::tie_fanout 8

# Cluster rows, west to east
# The ties stand inside the row and small gates at its ends, so that the
# gates reach as far as the row does. Each tie net stays within the fanout
# limit of 8. The first tielo takes the eight inputs of the lean gates, a
# full cluster's second tielo the eight of its and4, or2 and nor2b, and the
# tiehi the flop's D and reset. The added gates of a full cluster sit near
# its middle.
set lean_cells {nand2_1 nor2_1 tielo sdfrbpq_1 tiehi mux2_1 inv_1}
set full_cells {nand2_1 nor2_1 tielo mux2_1 tielo tiehi or2_1 and4_1 nor2b_1 sdfrbpq_1 inv_1}
set spares::full_only {and4_1 or2_1 nor2b_1}

# Full clusters cover every cell of the lanes and the drop table, and stand
# beside the streamer and the core registers.
set spares::region_units {u_nozzle_select.g_lane* u_drop_table}
set full_units {u_mask_streamer u_core_regs}

proc spares::master {kind} {
  return [[ord::get_db] findMaster sg13g2_$kind]
}

proc spares::is_tie {kind} {
  return [string match tie* $kind]
}

# Offsets of the cells' centres from the row's centre
proc spares::offsets {kinds} {
  set width 0
  foreach kind $kinds {
    incr width [[master $kind] getWidth]
  }
  set offsets {}
  set left 0
  foreach kind $kinds {
    set cell_width [[master $kind] getWidth]
    lappend offsets [expr {$left + $cell_width / 2.0 - $width / 2.0}]
    incr left $cell_width
  }
  return $offsets
}

# A cluster reaches farther east and west than from its centre, by the
# smaller of its outer gates' offsets, ties left out.
set gate_offsets [lmap kind $lean_cells offset [spares::offsets $lean_cells] {
  expr {[spares::is_tie $kind] ? [continue] : $offset}
}]
set spares::half_span [expr {min(-[lindex $gate_offsets 0], [lindex $gate_offsets end])}]

# The full cover is taken from a cluster's centre, short of the reach by
# the farthest offset of the added gates.
set spares::full_offset 0.0
foreach kind $full_cells offset [spares::offsets $full_cells] {
  if {$kind in $spares::full_only} {
    set spares::full_offset [expr {max($spares::full_offset, abs($offset))}]
  }
}
set spares::full_reach [expr {$spares::reach - $spares::full_offset}]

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
# rows, which are open in the centre column only.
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

# Candidate places for the full clusters, fill-in and merges, at cells in
# the open, one in every 8 um square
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

# Full clusters over the lanes and the drop table
# These come first, as a greedy cover of the region's cells from the open
# places, in which a place takes in the cells within the aim of all its
# added gates. The cover of every cell below starts from them, so that no
# lean cluster is spent where a full one already reaches.
proc spares::in_units {name patterns} {
  foreach pattern $patterns {
    if {[string match "${pattern}.*" $name]} {
      return 1
    }
  }
  return 0
}

set region {}
for {set index 0} {$index < $cell_count} {incr index} {
  if {[spares::in_units [[lindex $spares::insts $index] getName] $spares::region_units]} {
    lappend region $index
  }
}
if {$region eq ""} {
  utl::error FLW 982 "Spares: no cell of $spares::region_units found."
}
set spares::region_buckets {}
foreach member $region {
  dict lappend spares::region_buckets [spares::bucket_of [lindex $spares::x $member] [lindex $spares::y $member]] $member
}

proc spares::region_within {place_x place_y} {
  variable region_buckets
  variable x
  variable y
  variable full_reach
  lassign [bucket_of $place_x $place_y] column row
  set members {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $region_buckets $key]} {
        continue
      }
      foreach member [dict get $region_buckets $key] {
        if {hypot([lindex $x $member] - $place_x, [lindex $y $member] - $place_y) <= $full_reach} {
          lappend members $member
        }
      }
    }
  }
  return $members
}

set option_keys {}
foreach key [dict keys $spares::region_buckets] {
  lassign $key column row
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set option_keys [list [expr {$column + $i}] [expr {$row + $j}]] 1
    }
  }
}
set options {}
foreach key [dict keys $option_keys] {
  if {[dict exists $spares::candidates $key]} {
    lappend options {*}[dict get $spares::candidates $key]
  }
}
set option_reached [lmap place $options {spares::region_within {*}$place}]
set gains [lmap members $option_reached {llength $members}]
array set region_covered {}
set full_places {}
set left [llength $region]
while {$left > 0} {
  set order [lsort -integer -decreasing -indices $gains]
  set best [lindex $order 0]
  if {[lindex $gains $best] == 0} {
    utl::error FLW 983 "Spares: $left cells of the lanes and the drop table are out of reach of every open place."
  }
  set gain 0
  foreach member [lindex $option_reached $best] {
    if {![info exists region_covered($member)]} {
      incr gain
    }
  }
  lset gains $best $gain
  if {[llength $order] > 1 && $gain < [lindex $gains [lindex $order 1]]} {
    continue
  }
  foreach member [lindex $option_reached $best] {
    set region_covered($member) 1
  }
  incr left -$gain
  lset gains $best 0
  lappend full_places [lindex $options $best]
}
set full_count [llength $full_places]

# Cover
# The full clusters and the grid's places in the open come first, then greedy
# fill-in for the cells that they leave out of reach, and then every lean
# place that no cell needs is dropped, those that reach fewest cells first.
set reaching [lrepeat $cell_count 0]
set places {}
set reached {}
foreach place $full_places {
  set members [spares::cells_within {*}$place]
  lappend places $place
  lappend reached $members
  foreach member $members {
    lset reaching $member [expr {[lindex $reaching $member] + 1}]
  }
}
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
    utl::error FLW 981 "Spares: $left cells are out of reach of every open place."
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
set kept_kinds {}
foreach index [lsort -integer -indices [lmap members $reached {llength $members}]] {
  set members [lindex $reached $index]
  set needed [expr {$index < $full_count}]
  foreach member $members {
    if {[lindex $reaching $member] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept [lindex $places $index]
    lappend kept_reached $members
    lappend kept_kinds [expr {$index < $full_count ? "lanes" : ""}]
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
    if {[lindex $kept_kinds $i] ne "" || [lindex $kept_kinds $j] ne ""} {
      continue
    }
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
    set kept_kinds [lreplace $kept_kinds $j $j]
    set j $i
  }
}

set full {}
for {set index 0} {$index < [llength $kept]} {incr index} {
  if {[lindex $kept_kinds $index] ne ""} {
    dict set full $index [lindex $kept_kinds $index]
  }
}
utl::info FLW 990 "Spares: $full_count full clusters cover the [llength $region] cells of the lanes and the drop table, [llength $kept] clusters in all."

# Beside the streamer and the core registers, the cluster nearest the middle
# of each unit's cells is a full one.
set unit_places {}
foreach inst $spares::insts cell_x $spares::x cell_y $spares::y {
  set name [$inst getName]
  foreach pattern $full_units {
    if {[string match "${pattern}.*" $name]} {
      dict lappend unit_places $pattern [list $cell_x $cell_y]
    }
  }
}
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

# Clock of the spare flops, ahead of the tree
# A spare flop takes the clock net of the nearest flop of the core clock.
# The hook after the tree moves it onto its nearest leaf.
set spares::flop_clocks {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
    lappend spares::flop_clocks [list [[$inst findITerm CLK] getNet] {*}[flop_location $inst]]
  }
}

proc spares::nearest_clock {x y} {
  variable flop_clocks
  set nearest ""
  set nearest_distance Inf
  foreach flop_clock $flop_clocks {
    set distance [expr {hypot([lindex $flop_clock 1] - $x, [lindex $flop_clock 2] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [lindex $flop_clock 0]
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Clusters
# Every tie is kept from the repairs, and so is every gate. The flop is
# not, because the tree builder must be free to reach it.
proc spares::add_cluster {index x y kinds} {
  variable full_only
  set block [ord::get_db_block]
  set prefix "spare_$index"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set full_low ""
  set members {}
  set gates {}
  foreach kind $kinds {
    switch -glob $kind {
      tielo {
        if {[$block findInst "${prefix}_tielo"] eq "NULL"} {
          set member [odb::dbInst_create $block [master $kind] "${prefix}_tielo"]
          [$member findITerm L_LO] connect $low
        } else {
          set member [odb::dbInst_create $block [master $kind] "${prefix}_tielo2"]
          set full_low [odb::dbNet_create $block "${prefix}_low2"]
          [$member findITerm L_LO] connect $full_low
        }
        $member setDoNotTouch 1
      }
      tiehi {
        set member [odb::dbInst_create $block [master $kind] "${prefix}_tiehi"]
        [$member findITerm L_HI] connect $high
        $member setDoNotTouch 1
      }
      sdfrbpq_* {
        set member [odb::dbInst_create $block [master $kind] "${prefix}_flop"]
        [$member findITerm D] connect $high
        [$member findITerm RESET_B] connect $high
        [$member findITerm CLK] connect [nearest_clock $x $y]
      }
      default {
        set member [odb::dbInst_create $block [master $kind] "${prefix}_[lindex [split $kind _] 0]"]
        lappend gates $member $kind
      }
    }
    lappend members $member
  }

  # Gate inputs on their cluster's tielo nets
  foreach {member kind} $gates {
    set net [expr {$kind in $full_only ? $full_low : $low}]
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $member setDoNotTouch 1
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
# cells of their own. Cells that then lie farther than the aim from every
# spare gate and flop get a lean cluster, and cells of the lanes and the drop
# table that lie farther than the aim from every full cluster's added gates
# get a full one. Each goes at the open place nearest a far cell that has
# most far cells within the aim. Its flop joins the chain just ahead of the
# nearest flop of the core clock, and the scan_en tree is repaired again for
# the new load.
proc spares::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spares::far_cells {} {
  variable reach
  set block [ord::get_db_block]
  set spare_buckets {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set place [centre $inst]
    if {![string match spare_* [$inst getName]]} {
      lappend cells $place
    } elseif {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      dict lappend spare_buckets [bucket_of {*}$place] $place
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

# A full cluster covers a cell when each of its added gates lies within the
# aim.
proc spares::far_region_cells {} {
  variable reach
  variable region_units
  variable full_only
  set block [ord::get_db_block]
  set added_gates {}
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_[0-9]+)_} $name -> cluster]} {
      if {[regsub {^sg13g2_} [[$inst getMaster] getName] {}] in $full_only} {
        dict lappend added_gates $cluster [centre $inst]
      }
    } elseif {[in_units $name $region_units]} {
      lappend cells [centre $inst]
    }
  }
  set far {}
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set nearest Inf
    foreach gates [dict values $added_gates] {
      set farthest 0.0
      foreach gate $gates {
        set farthest [expr {max($farthest, hypot([lindex $gate 0] - $cell_x, [lindex $gate 1] - $cell_y))}]
      }
      set nearest [expr {min($nearest, $farthest)}]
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

# Clusters for far cells, each at the open place that covers most of them
proc spares::add_for {far kinds reach} {
  variable count
  set block [ord::get_db_block]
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
      utl::error FLW 984 "Spares: no open place near [llength $far] cells out of reach."
    }
    add_cluster $count {*}$best_place $kinds
    splice_into_chain [$block findInst "spare_${count}_flop"]
    incr count
    set far [lmap cell $far {expr {$cell in $best_reached ? [continue] : $cell}}]
  }
}

proc spares::cover_far_cells {lean_cells full_cells} {
  variable reach
  variable full_reach
  for {set round 0} {$round < 3} {incr round} {
    set far_region [far_region_cells]
    set far [far_cells]
    if {$far eq "" && $far_region eq ""} {
      break
    }
    utl::info FLW 985 "Spares: [llength $far] cells out of reach and [llength $far_region] cells of the lanes and the drop table out of a full cluster's reach after legalization."
    add_for $far_region $full_cells $full_reach
    add_for [far_cells] $lean_cells $reach
    global_connect
    estimate_parasitics -placement
    repair_design
    detailed_placement
  }
  set far [far_cells]
  set far_region [far_region_cells]
  if {$far ne "" || $far_region ne ""} {
    utl::warn FLW 986 "Spares: [llength $far] cells still out of reach, [llength $far_region] of them in the lanes and the drop table."
  }
}

# Clusters in each band and column, their share of the cell area, and the
# largest tie net
# The columns are the west and east memory columns and the centre between
# them, so that each count names one channel of the floorplan.
proc spares::report {} {
  variable bands
  variable tie_fanout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west_edge [$core xMax]
  set east_edge [$core xMin]
  set spare_area 0.0
  set cell_area 0.0
  set flops {}
  set full_count 0
  set tie_counts {}
  set largest_tie 0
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
    if {[string match sg13g2_tie* [$master getName]]} {
      dict incr tie_counts [$master getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
          set largest_tie [expr {max($largest_tie, $loads)}]
        }
      }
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
    utl::info FLW 987 [format "Spares from %.1f to %.1f um: %d west, %d in the centre column, %d east." \
      [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] {*}[dict values $counts]]
  }
  utl::info FLW 988 [format "Spares: %d clusters (%d full, %d lean), %.0f um2, %.2f%% of the cell area." \
    [llength $flops] $full_count [expr {[llength $flops] - $full_count}] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}]]
  utl::info FLW 989 [format "Ties: %d tielo and %d tiehi, largest tie net %d loads (limit %d)." \
    [dict get $tie_counts sg13g2_tielo] [dict get $tie_counts sg13g2_tiehi] $largest_tie $tie_fanout]
}
