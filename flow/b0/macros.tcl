# B0 floorplan: A0's, with state bank 0's read register at its pins and every
# memory's read buses kept from the repairs

source [file join [file dirname [info script]] .. macros.tcl]

# Read register of state bank 0
# The bank's 64 data outputs lie along its north edge, on the selection
# channel. Left free at 165 MHz, the placer drew 13 of their registers into
# the DAC channel below sample memory 1, and the repair ahead of the tree
# then buffered those read buses, which the clock plan at the memories
# forbids (run b0-7). A band of three rows in front of the bank's pin
# keep-out holds the register, as D0 holds each channel's.
set read_rows 3
set row_pitch [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set memory [find_macro $block u_state_bank0]
set box [$memory getBBox]
set left [expr {max(double([$box xMin]) / $dbu, $core_left)}]
set right [expr {min(double([$box xMax]) / $dbu, $core_right) - $mouth}]
set bottom [snap [expr {double([$box yMax]) / $dbu + $pin_keepout}] $core_bottom $row_pitch]
set top [snap [expr {$bottom + $read_rows * $row_pitch}] $core_bottom $row_pitch]
set region [odb::dbRegion_create $block bank_read_data0]
odb::dbBox_create $region \
  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region bank_read_data0]
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_nozzle_select.bank_read_data0*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $group addInst $inst
    incr count
  }
}
if {$count != 64} {
  utl::error FLW 984 "State bank 0: $count read register bits found, not 64."
}
utl::info FLW 985 [format "State bank 0: read register in %.1f to %.1f by %.1f to %.1f um." $left $right $bottom $top]

# Memory read buses kept as they are
# Each read bus goes straight into its register, which the clock plan at the
# memories clocks late (flow/b0/clock_plan.tcl). The resizer after global
# placement buffered one of state bank 0's buses even with the register at
# the pins (run b0-8), as a net over a block that it wants sharper, which
# the plan forbids. The mark stays in the database, so no later repair
# buffers them either.
set read_buses 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr read_buses
    }
  }
}
utl::info FLW 986 "Memory read buses kept from the repairs: $read_buses."
