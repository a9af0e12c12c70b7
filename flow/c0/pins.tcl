# Pins by edge, each bus in bit order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports matching the patterns, in the order given and each bus by bit
proc ports {block args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    if {$matched eq ""} {
      utl::error FLW 920 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# One edge's pins at a fixed pitch, centred on a span of that edge
proc place_pin_row {names edge layer from to pitch} {
  upvar die_width die_width die_height die_height
  set length [expr {([llength $names] - 1) * $pitch}]
  if {$length > $to - $from + 0.001} {
    utl::error FLW 921 "[llength $names] pins at $pitch um do not fit between $from and $to on the $edge edge."
  }
  set track [expr {$edge in {north south} ? 0.48 : 0.42}]
  set position [expr {round(($from + $to - $length) / 2.0 / $track) * $track}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# The memories are found as in the macro placement, which runs just before in
# the same step.
lassign [box_um [find_macro $block u_state_bank1]] - state_bank1_bottom west_column_right -
lassign [box_um [find_macro $block u_line_buf0]] - line_buffer_bottom - -
lassign [box_um [find_macro $block u_mask_buf1]] east_column_left mask_buf1_bottom - -
lassign [box_um [find_macro $block u_mask_buf0]] - - - mask_buf0_top

# Line input, west, beside the line buffers and the pin channel above them,
# where the western open column leads in
place_pin_row [ports $block line_data* line_last line_valid line_ready] west Metal3 \
  $line_buffer_bottom $state_bank1_bottom 2.52

# Mask stream, east, in the transposer channel
place_pin_row [ports $block mask_data* mask_plane* mask_valid mask_ready mask_latch] east Metal3 \
  $mask_buf0_top $mask_buf1_bottom 4.2

# Pitch for a row of pins on a span, the plan's pitch where it fits and
# otherwise the widest whole number of tracks that does
proc fitted_pitch {count span pitch track} {
  if {($count - 1) * $pitch <= $span} {
    return $pitch
  }
  return [expr {floor($span / ($count - 1) / $track) * $track}]
}

# DAC, south, under the centre column
set column_margin $::env(C0_PIN_MARGIN)
set dac_ports [ports $block dac_clk dac_sample*]
set dac_span [expr {$east_column_left - $west_column_right - 2 * $column_margin}]
place_pin_row $dac_ports south Metal2 [expr {$west_column_right + $column_margin}] \
  [expr {$east_column_left - $column_margin}] [fitted_pitch [llength $dac_ports] $dac_span 4.8 0.48]

# North: AHB-Lite and test ports on either side of the core clock and reset.
# With no top strip over the memory columns, every north pin must lie over
# the centre column, so the whole row is centred on the column and the clock
# and reset sit where the two groups meet.
set centre [expr {($west_column_right + $east_column_left) / 2.0}]
set west_group [ports $block scan_in* scan_en test_mode ahb_hclk ahb_hresetn ahb_hsel ahb_hready \
  ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata*]
set east_group [ports $block ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*]
set west_count [llength $west_group]
set east_count [llength $east_group]
set north_span [expr {$east_column_left - $west_column_right - 2 * $column_margin}]
set pitch [fitted_pitch [expr {$west_count + $east_count + 5}] $north_span 4.8 0.48]
set meeting [expr {$centre + ($west_count - $east_count) * $pitch / 2.0}]
place_pin_row [ports $block core_clk core_rst_n] north Metal2 [expr {$meeting - $pitch}] [expr {$meeting + $pitch}] $pitch
set west_end [expr {$meeting - 3 * $pitch}]
place_pin_row $west_group north Metal2 [expr {$west_end - ($west_count - 1) * $pitch}] $west_end $pitch
set east_start [expr {$meeting + 3 * $pitch}]
place_pin_row $east_group north Metal2 $east_start [expr {$east_start + ($east_count - 1) * $pitch}] $pitch
utl::info FLW 923 [format "Pins: north pitch %.2f um, south pitch %.2f um." $pitch \
  [fitted_pitch [llength $dac_ports] $dac_span 4.8 0.48]]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {$bpins eq "" || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "Port [$bterm getName] has no place on the edges."
  }
}
