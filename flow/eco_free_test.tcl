# Free-spare test of the ECO steps on a routed database: every spare cell
# that ECO_FREE_USED names (a change log's list) must read as used, and every
# other spare gate and flop as free.

read_db $::env(ECO_FREE_DB)
source [file join [file dirname [info script]] eco.tcl]

set used_names {}
foreach log [split $::env(ECO_FREE_USED) " "] {
  if {$log eq ""} {
    continue
  }
  set channel [open $log]
  set found 0
  foreach line [split [read $channel] \n] {
    if {[regexp {uses [0-9]+ spare cells: (.*)$} $line -> names]} {
      lappend used_names {*}[split [string map {", " " "} $names] " "]
      set found 1
    }
  }
  close $channel
  if {!$found} {
    eco::fail "no list of used spare cells in $log"
  }
}

set spares 0
set free 0
set wrong {}
foreach inst [[eco::block] getInsts] {
  if {[eco::spare_cluster $inst] eq "" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  incr spares
  set is_free [eco::is_free $inst]
  incr free $is_free
  set expected [expr {[lsearch -exact $used_names [$inst getName]] < 0}]
  if {$is_free != $expected} {
    lappend wrong "[$inst getName] reads [expr {$is_free ? {free} : {used}}]"
  }
}
puts "spare cells $spares, free $free, used [expr {$spares - $free}], named used [llength $used_names]"
if {$spares == 0} {
  eco::fail "no spare cells in $::env(ECO_FREE_DB)"
}
if {$wrong ne ""} {
  puts "FAIL [join $wrong {; }]"
  exit 1
}
puts "PASS"
