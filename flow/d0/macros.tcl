# D0 floorplan: C0's, with the channels' read registers at their memories

source [file join [file dirname [info script]] .. c0 macros.tcl]

# DAC channel band between the pin keep-outs of its two memories
set dac_bottom [expr {[dict get $strip_top south_row] + $pin_keepout}]
set dac_top [expr {[dict get $row_y dac_row] - $pin_keepout}]

# Read registers at the sample memories
# A channel's read register takes the 64 data outputs of its memory, which
# lie along the memory's whole edge on the DAC channel. Left free, the
# placer drew whole channels away from their memories, and the 128 read
# buses of a DAC channel then left through its mouth, which overflowed
# (runs d0-2 and d0-3, at x = 1037 to 1044 um). A band of
# three rows in front of each memory's pins holds its channel's read
# register, so those buses stay inside the DAC channel and the rest of the
# channel follows.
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
