# B0 placement hook: A0's (flow/place.tcl)
source [file join [file dirname [info script]] .. place.tcl]
