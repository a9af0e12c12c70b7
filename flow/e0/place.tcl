# E0 placement hook: the clock plan at the 512-word memories first, so that
# the placement's timing repair sees each read register's clock as late as
# the tree will build it and leaves the reads' apparent miss alone, then
# the placement with E0's spare clusters
set e0_dir [file dirname [info script]]
source [file join $e0_dir clock_plan.tcl]
source [file join $e0_dir place_spares.tcl]
