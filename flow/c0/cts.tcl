# C0 hook after the clock tree: each spare flop on a gated branch onto its
# nearest leaf, as in B0, then A0's timing repair (flow/cts.tcl). Spare
# flops on the ungated branch stay there.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir scan.tcl]

# Spare flops on their nearest leaves
# A leaf is a clock buffer, inverter or gate of the core clock whose net
# reaches register clock pins. Each spare flop takes the nearest leaf with
# room under the fanout limit, gated or not, because a metal change wants
# the shortest clock wire. Moves repeat until none is left, since a flop
# that moves off a leaf makes room there for another. A leaf that is left
# with no load goes, and so does every driver above it that then drives
# nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_fanout 8

proc leaf_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Clock gate that a leaf's branch passes, or none for the ungated branch
proc branch_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

set leaves {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[string match spare_*_flop [$inst getName]]} {
    lappend spare_flops $inst
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $leaves $net]
      || [clock_source [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver_inst getMaster] getName]]} {
    dict set leaves $net [list $driver_inst {*}[flop_location $driver_inst] [leaf_loads $net]]
  }
}
# Where some memories' read registers are planned late (E0, the memories
# that LATE_READ_REGISTERS names), their leaves are no leaves for spares: a
# spare flop there would be as late, off its branch's other registers.
if {[info exists ::env(LATE_READ_REGISTERS)] && $::env(LATE_READ_REGISTERS) ne ""} {
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [is_read_register $inst $::env(LATE_READ_REGISTERS)]} {
      dict unset leaves [[$inst findITerm CLK] getNet]
    }
  }
}
if {$spare_flops eq "" || [dict size $leaves] == 0} {
  utl::error FLW 991 "Spare leaves: [llength $spare_flops] spare flops and [dict size $leaves] leaves of the core clock found."
}

proc nearest_leaf {flop leaves leaf_fanout} {
  lassign [flop_location $flop] x y
  set own [[$flop findITerm CLK] getNet]
  set nearest ""
  set nearest_distance Inf
  dict for {net leaf} $leaves {
    set loads [lindex $leaf 3]
    if {$net eq $own} {
      incr loads -1
    }
    if {$loads >= $leaf_fanout} {
      continue
    }
    set distance [expr {hypot([lindex $leaf 1] - $x, [lindex $leaf 2] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

set moves 0
set removed 0
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  foreach flop $spare_flops {
    set old_net [[$flop findITerm CLK] getNet]
    if {[dict exists $leaves $old_net] && [branch_gate [lindex [dict get $leaves $old_net] 0]] eq ""} {
      continue
    }
    lassign [nearest_leaf $flop $leaves $leaf_fanout] net distance
    if {$net eq "" || $net eq $old_net} {
      continue
    }
    [$flop findITerm CLK] connect $net
    incr moved
    dict set leaves $net [lreplace [dict get $leaves $net] 3 3 [leaf_loads $net]]
    if {[dict exists $leaves $old_net]} {
      dict set leaves $old_net [lreplace [dict get $leaves $old_net] 3 3 [leaf_loads $old_net]]
    }
    if {[leaf_loads $old_net] == 0} {
      dict unset leaves $old_net
      remove_dead_drivers $old_net
      incr removed
    }
  }
  incr moves $moved
  if {$moved == 0} {
    break
  }
}

set gated 0
set farthest 0.0
foreach flop $spare_flops {
  set net [[$flop findITerm CLK] getNet]
  lassign [flop_location $flop] x y
  lassign [dict get $leaves $net] driver leaf_x leaf_y
  set distance [expr {hypot($leaf_x - $x, $leaf_y - $y) / $dbu}]
  set gate [branch_gate $driver]
  if {$gate ne ""} {
    incr gated
  }
  set farthest [expr {max($farthest, $distance)}]
  puts [format "spare leaf: %s on %s (%s), %.1f um, %s" [$flop getName] [$driver getName] \
    [[$driver getMaster] getName] $distance [expr {$gate eq "" ? "ungated" : "gated by $gate"}]]
}
utl::info FLW 992 [format "Spare leaves: %d spare flops on their nearest leaves, %d moves, %d leaves removed, %d on gated branches, farthest %.1f um." \
  [llength $spare_flops] $moves $removed $gated $farthest]

source [file join $flow_dir cts.tcl]
