# Port buffers
# Sign-off wants a buffer or inverter between every data port and the
# logic. The repairs after the tree may fold a port's repeater into the
# gate behind it (line_last in run b0-2), so from here on the repeater at
# each port is kept as it stands, and a port that meets logic gets a buffer.

set block [ord::get_db_block]
set clock_ports {core_clk ahb_hclk}
set port_buffer_cell sg13g2_buf_4

proc b0_is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]}
}

set kept 0
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {$pins eq ""} {
    continue
  }
  if {[llength $pins] == 1 && [b0_is_repeater [[lindex $pins 0] getInst]]} {
    [[lindex $pins 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  # Ports tied in the RTL are driven by a tie cell, which is no logic
  if {[llength $pins] == 1 && [string match sg13g2_tie* [[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set load_pins {}
  if {[$bterm getIoType] eq "INPUT"} {
    set load_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $load_pins \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  }
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  lappend added $name
}
puts "port buffers: $kept kept, [llength $added] added ([join $added {, }])"
detailed_placement
