# B0 ahead of the clock tree: the clock plan at the memories, the ports'
# buffers kept from here on, and the memory inputs on branches of their own
set b0_dir [file dirname [info script]]
source [file join $b0_dir clock_plan.tcl]
source [file join $b0_dir port_buffers.tcl]
if {$::env(B0_SPLIT_MACRO_INPUTS)} {
  source [file join $b0_dir macro_inputs.tcl]
}
