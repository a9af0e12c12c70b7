# B0 ahead of the clock tree: the clock plan at the memories, and the
# ports' buffers kept from here on
set b0_dir [file dirname [info script]]
source [file join $b0_dir clock_plan.tcl]
source [file join $b0_dir port_buffers.tcl]
