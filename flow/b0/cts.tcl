# B0 hook after the clock tree: A0's timing repair (flow/cts.tcl)
source [file join [file dirname [info script]] .. cts.tcl]
