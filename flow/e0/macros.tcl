# E0 floorplan: C0's arrangement with the taller 512-word strips, and D0's
# read registers at the sample memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 910 "Macro $name not found."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Channel heights
# E0's are derived in the design plan (E0, Floorplan).
# back_gap: between two memories that stand back to back
# line_halo: under the line buffers, whose south edge has no pins
# top_strip: above the north row; zero puts the north row on the core edge
#   and the core registers, AHB slave and crossing at the centre column's top
set halo $::env(E0_HALO)
set back_gap $::env(E0_BACK_GAP)
set line_halo $::env(E0_LINE_HALO)
set pin_channel $::env(E0_PIN_CHANNEL)
set top_strip $::env(E0_TOP_STRIP)
set dac_channel $::env(E0_DAC_CHANNEL)

# Two columns of memories, flush with the west and east core edges, with the
# centre column between them. Each memory has all its pins on its south edge
# in R0, and MX turns them north, so that pairs face each other across one
# channel of logic and no memory stands on another's pin edge.
set line_buffers [list [find_macro $block u_line_buf0] [find_macro $block u_line_buf1]]
set west [dict create \
  north_row [find_macro $block u_state_bank1] \
  middle_row [find_macro $block u_state_bank0] \
  dac_row [find_macro $block u_sample_mem1] \
  south_row [find_macro $block u_sample_mem0]]
set east [dict create \
  north_row [find_macro $block u_mask_buf1] \
  middle_row [find_macro $block u_mask_buf0] \
  dac_row [find_macro $block u_sample_mem3] \
  south_row [find_macro $block u_sample_mem2]]
set orientation {north_row R0 middle_row MX dac_row R0 south_row MX}
lassign [macro_size [dict get $west north_row]] wide_width
lassign [macro_size [lindex $line_buffers 0]] line_width line_height

# Each row takes the height of its own memories: the state banks and mask
# buffers are taller than the sample memories, and each row's pair is alike.
set strip_height [dict create]
foreach row {north_row middle_row dac_row south_row} {
  lassign [macro_size [dict get $west $row]] width height
  lassign [macro_size [dict get $east $row]] east_width east_height
  if {$width != $wide_width || $east_width != $wide_width || $east_height != $height} {
    utl::error FLW 914 "The memories of the $row differ in size."
  }
  dict set strip_height $row $height
}

# Rows, from the south edge up
# The south row is flush with the core edge, the DAC row faces it across the
# DAC channel, and the middle row stands back to back with the DAC row, one
# halo apart. The north row leaves the top strip above it.
set row_y [dict create]
dict set row_y south_row $core_bottom
dict set row_y dac_row [expr {$core_bottom + [dict get $strip_height south_row] + $dac_channel}]
dict set row_y middle_row [expr {[dict get $row_y dac_row] + [dict get $strip_height dac_row] + $back_gap}]
dict set row_y north_row [expr {$core_top - $top_strip - [dict get $strip_height north_row]}]
set line_y [expr {[dict get $row_y north_row] - $pin_channel - $line_height}]
set selection_height [expr {$line_y - $line_halo - [dict get $row_y middle_row] - [dict get $strip_height middle_row]}]
if {$selection_height < 2 * $halo} {
  utl::error FLW 911 "Selection channel is only $selection_height um high."
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set east_x [expr {$core_left + floor(($core_right - $wide_width - $core_left) / $site_width) * $site_width}]
foreach row {south_row dac_row middle_row north_row} {
  set y [snap [dict get $row_y $row] $core_bottom $row_height]
  if {$row eq "north_row" && $top_strip == 0} {
    set y [expr {$core_top - [dict get $strip_height north_row]}]
  }
  place_memory [dict get $west $row] $core_left $y [dict get $orientation $row]
  place_memory [dict get $east $row] $east_x $y [dict get $orientation $row]
}

# Line buffers side by side under state bank 1, pins north
# The pair is centred under the bank, one halo apart. That leaves three open
# columns, one at each end and one between the two, through which the buses
# of the shared pin channel reach the selection channel. The line input sits
# in the western one.
set y [snap $line_y $core_bottom $row_height]
set x [snap [expr {$core_left + ($wide_width - 2 * $line_width - $halo) / 2}] $core_left $site_width]
foreach inst $line_buffers {
  place_memory $inst $x $y MX
  set x [expr {$core_left + ceil(($x + $line_width + $halo - $core_left) / $site_width) * $site_width}]
}

# Keep-outs
# Edges without pins keep the full halo. Pin edges keep two rows clear so that
# the router reaches every pin from the channel.
set pin_keepout [expr {2 * $row_height}]
foreach inst [concat $line_buffers [dict values $west] [dict values $east]] {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $halo}]
  set right [expr {double([$box xMax]) / $dbu + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {double([$box yMin]) / $dbu - $pin_keepout}]
    set top [expr {double([$box yMax]) / $dbu + $halo}]
  } else {
    set bottom [expr {double([$box yMin]) / $dbu - ($inst in $line_buffers ? $line_halo : $halo)}]
    set top [expr {double([$box yMax]) / $dbu + $pin_keepout}]
  }
  set left [expr {max($left, $core_left)}]
  set right [expr {min($right, $core_right)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set top [expr {min($top, $core_top)}]
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# Channel mouths
# Where a channel between two memories opens onto the centre column, every
# bus between the channel and the rest of the block turns the corner. A soft
# blockage keeps the placer from packing logic into each mouth.
set mouth 30.0
set west_column_right [expr {$core_left + $wide_width}]
set strip_top [dict map {row y} $row_y {expr {$y + [dict get $strip_height $row]}}]
set channels [list \
  [dict get $strip_top south_row] [dict get $row_y dac_row] both \
  [dict get $strip_top middle_row] [expr {$line_y - $line_halo}] west \
  [expr {$line_y + $line_height}] [dict get $row_y north_row] west \
  [dict get $strip_top middle_row] [dict get $row_y north_row] east]
foreach {bottom top side} $channels {
  set spans {}
  if {$side in {west both}} {
    lappend spans [expr {$west_column_right - $mouth}] $west_column_right
  }
  if {$side in {east both}} {
    lappend spans $east_x [expr {$east_x + $mouth}]
  }
  foreach {left right} $spans {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round(($bottom + $pin_keepout) * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($top - $pin_keepout) * $dbu)}]]
    $blockage setSoft
  }
}

# Top strip
# Where the north row leaves a strip, the strip is open only within reach of
# the north pins over the centre column, as in A0.
if {$top_strip > 0} {
  set strip_reach $::env(E0_STRIP_REACH)
  set strip_bottom [dict get $strip_top north_row]
  foreach {left right} [list \
    $core_left [expr {$west_column_right - $strip_reach}] \
    [expr {$east_x + $strip_reach}] $core_right] {
    if {$right > $left} {
      odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
    }
  }
}

# Drop table
# The table's flops form a band across the middle of the selection channel,
# with the lanes' read muxes above and below it, so that each entry reaches
# the eight muxes over a short wire and the entries leave the band over its
# long edges. The fence holds the flops only, at about half of its rows, so
# that the entries have room to leave it on Metal2.
set table_flops {}
foreach inst [$block getInsts] {
  if {[string match u_drop_table.* [$inst getName]]} {
    lappend table_flops $inst
  }
}
if {$table_flops eq ""} {
  utl::error FLW 913 "No cells of u_drop_table found."
}
set table_area 0.0
foreach inst $table_flops {
  set master [$inst getMaster]
  set table_area [expr {$table_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set table_left $core_left
set table_right [expr {$west_column_right - $mouth}]
set table_height [expr {ceil($table_area / 0.5 / ($table_right - $table_left) / $row_height) * $row_height}]
set channel_middle [expr {([dict get $strip_top middle_row] + $line_y - $line_halo) / 2}]
set table_bottom [snap [expr {$channel_middle - $table_height / 2}] $core_bottom $row_height]
set region [odb::dbRegion_create $block drop_table]
odb::dbBox_create $region \
  [expr {round($table_left * $dbu)}] [expr {round($table_bottom * $dbu)}] \
  [expr {round($table_right * $dbu)}] [expr {round(($table_bottom + $table_height) * $dbu)}]
set group [odb::dbGroup_create $region drop_table]
foreach inst $table_flops {
  $group addInst $inst
}

utl::info FLW 912 [format "Macros: selection channel %.1f um, transposer channel %.1f um, centre column %.1f um." \
  $selection_height \
  [expr {[dict get $row_y north_row] - [dict get $strip_top middle_row]}] \
  [expr {$east_x - $core_left - $wide_width}]]

# Clock gates
source [file join [file dirname [info script]] .. clock_gates.tcl]

# DAC channel band between the pin keep-outs of its two memories
set dac_bottom [expr {[dict get $strip_top south_row] + $pin_keepout}]
set dac_top [expr {[dict get $row_y dac_row] - $pin_keepout}]

# Read registers at the sample memories
# As in D0 (design plan, D0): three rows in front of each memory's pins hold
# its channel's read register, so that the read buses stay inside the DAC
# channel.
set read_rows 3
set row_pitch [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
foreach channel {0 1 2 3} {
  set memory [find_macro $block u_sample_mem$channel]
  set box [$memory getBBox]
  set left [expr {max(double([$box xMin]) / $dbu, $core_left)}]
  set right [expr {min(double([$box xMax]) / $dbu, $core_right)}]
  if {$right <= $west_column_right} {
    set right [expr {$right - $mouth}]
  } else {
    set left [expr {$left + $mouth}]
  }
  if {[$memory getOrient] eq "MX"} {
    set bottom $dac_bottom
    set top [expr {$dac_bottom + $read_rows * $row_pitch}]
  } else {
    set top $dac_top
    set bottom [expr {$dac_top - $read_rows * $row_pitch}]
  }
  set bottom [snap $bottom $core_bottom $row_pitch]
  set top [snap $top $core_bottom $row_pitch]
  set region [odb::dbRegion_create $block read_word$channel]
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region read_word$channel]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_wave_channel$channel.read_word* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 64} {
    utl::error FLW 982 "Channel $channel: $count read register bits found, not 64."
  }
  utl::info FLW 983 [format "Channel %d: read register in %.1f to %.1f by %.1f to %.1f um." $channel $left $right $bottom $top]
}
