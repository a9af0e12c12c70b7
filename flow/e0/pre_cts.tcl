# E0 ahead of the clock tree: the clock plan at the 512-word memories, and
# B0's buffers at the data ports, kept from here on. Run e0-1's repair
# folded the buffer of line_last into the gate behind it, as b0-2's did.
set e0_dir [file dirname [info script]]
source [file join $e0_dir clock_plan.tcl]
source [file join $e0_dir .. b0 port_buffers.tcl]
