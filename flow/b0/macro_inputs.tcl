# Memory inputs on branches of their own
# Hold into the memories needs delay cells, and the repair puts them where a
# net's loads part. Where one net feeds a memory's inputs and logic as well,
# the delay then also sits on the logic's setup path (sample_addr[0] into
# the register read mux in run b0-3). Each such net gets a buffer that
# drives the memory pins alone, so that their hold delay stays on that
# branch.

set block [ord::get_db_block]
set macro_input_buffer sg13g2_buf_2
set split 0
set split_pins 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set macro_pins {}
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      incr logic_loads
    }
  }
  if {$macro_pins eq "" || $logic_loads == 0} {
    continue
  }
  insert_buffer -buffer_cell $macro_input_buffer -load_pins $macro_pins \
    -buffer_name macro_input_buffer -net_name macro_input_net
  incr split
  incr split_pins [llength $macro_pins]
}
puts "memory inputs: $split nets split, their $split_pins memory pins on buffers of their own"
detailed_placement
