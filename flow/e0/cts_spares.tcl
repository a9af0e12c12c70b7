# E0 hook after the clock tree: C0's (flow/c0/cts.tcl), run twice
# The repair and legalization after the first pass move leaves and free room
# on others, which left a spare flop 2.9 um short of its nearest leaf with
# room. The second pass moves the few flops that this leaves off their
# nearest leaf, nets only, since every spare flop is held, and its own
# repair has little left to do.
set e0_dir [file dirname [info script]]
source [file join $e0_dir .. c0 cts.tcl]
source [file join $e0_dir .. c0 cts.tcl]
