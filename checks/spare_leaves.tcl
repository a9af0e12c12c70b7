# Spare flops on their nearest clock leaves, in B0's or C0's final layout
# (openroad -no_init -exit)

set project [file normalize [file join [file dirname [info script]] ..]]
set final_def [expr {[info exists ::env(LAYOUT_FINAL_DEF)] ? $::env(LAYOUT_FINAL_DEF) : "$project/build/b0/layout/final.def"}]
# C0 (ungated_units) clocks no memory read register late, and its spare
# flops on the ungated branch stay there, so only those on gated branches
# are held to the nearest leaf
set spare_rule [expr {[info exists ::env(SPARE_FLOP_RULE)] ? $::env(SPARE_FLOP_RULE) : "nearest_leaf"}]
if {$spare_rule ni {nearest_leaf ungated_units}} {
  error "unknown spare flop rule $spare_rule"
}

set leaf_fanout 8
# Legalization and the repairs after the move shift cells by a few sites,
# so a leaf counts as the nearest when no leaf with room is closer by more
# than this.
set tolerance 2.0

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
if {![file readable $final_def]} {
  error "cannot read $final_def"
}
set db [odb::dbDatabase_create]
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram_views/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $sram_views/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
  odb::read_lef $db $lef
}
set chip [odb::read_def [$db getTech] $final_def]
if {$chip eq "NULL"} {
  error "cannot read $final_def"
}
set block [$chip getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc input_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Port behind a clock net, through repeaters and clock gates, and the gates
# passed on the way
proc clock_root {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list "" $gates]
}

# Leaves of the memories' read registers, late by B0's clock plan, take no
# spare flop: every memory's in B0, those of the memories that
# LATE_READ_REGISTERS names in E0
set skewed {}
set late_macros [expr {[info exists ::env(LATE_READ_REGISTERS)] ? $::env(LATE_READ_REGISTERS) : ""}]
if {$spare_rule eq "nearest_leaf" || $late_macros ne ""} {
  if {$late_macros eq ""} {
    set late_macros *
  }
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [[$inst findITerm D] getNet] eq "NULL"} {
      continue
    }
    set data_driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$data_driver ne "NULL" && [[[$data_driver getInst] getMaster] isBlock]
        && [string match $late_macros [[[$data_driver getInst] getMaster] getName]]} {
      dict set skewed [[$inst findITerm CLK] getNet] 1
    }
  }
  result [expr {[dict size $skewed] > 0}] "[dict size $skewed] leaves of memory read registers, left out"
}

# Leaves of the core clock: repeaters and gates whose net reaches register
# clock pins
set leaves {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[string match spare_*_flop [$inst getName]]} {
    lappend spare_flops $inst
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {!([is_repeater $driver_inst] || [is_clock_gate $driver_inst])} {
    continue
  }
  lassign [clock_root $net] root gates
  if {$root eq "core_clk"} {
    dict set leaves $net [list $driver_inst {*}[centre $driver_inst] [input_loads $net] $gates]
  }
}
result [expr {[llength $spare_flops] > 0 && [dict size $leaves] > 0}] \
  "[llength $spare_flops] spare flops and [dict size $leaves] leaves of the core clock in [file tail $final_def]"

# Each spare flop against every leaf with room
set on_nearest 0
set gated 0
set ungated 0
set farthest 0.0
foreach flop $spare_flops {
  set name [$flop getName]
  set own [[$flop findITerm CLK] getNet]
  if {$own ne "NULL" && [dict exists $skewed $own]} {
    result 0 "$name is on a leaf of memory read registers"
    continue
  }
  if {$own eq "NULL" || ![dict exists $leaves $own]} {
    result 0 "$name is on no leaf of the core clock"
    continue
  }
  lassign [centre $flop] x y
  lassign [dict get $leaves $own] driver leaf_x leaf_y loads gates
  if {$spare_rule eq "ungated_units"} {
    if {![is_repeater $driver]} {
      result 0 "$name is on [$driver getName] ([[$driver getMaster] getName]), not on a buffer or inverter"
      continue
    }
    if {$gates eq ""} {
      incr ungated
      continue
    }
  }
  set own_distance [expr {hypot($leaf_x - $x, $leaf_y - $y) / $dbu}]
  if {$loads > $leaf_fanout} {
    result 0 "$name: its leaf [$driver getName] drives $loads loads (limit $leaf_fanout)"
    continue
  }
  set nearest ""
  set nearest_distance Inf
  dict for {net leaf} $leaves {
    lassign $leaf other other_x other_y other_loads
    if {[dict exists $skewed $net] || ($net ne $own && $other_loads >= $leaf_fanout)} {
      continue
    }
    set distance [expr {hypot($other_x - $x, $other_y - $y) / $dbu}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$own_distance > $nearest_distance + $tolerance} {
    result 0 [format "%s on %s at %.1f um, but %s has room at %.1f um" $name [$driver getName] $own_distance \
      [$nearest getName] $nearest_distance]
    continue
  }
  incr on_nearest
  if {$gates ne ""} {
    incr gated
  }
  set farthest [expr {max($farthest, $own_distance)}]
}
if {$spare_rule eq "nearest_leaf"} {
  result [expr {$spare_flops ne "" && $on_nearest == [llength $spare_flops]}] \
    [format "%d of %d spare flops on their nearest leaf with room (within %.0f um), farthest %.1f um, %d on gated branches" \
      $on_nearest [llength $spare_flops] $tolerance $farthest $gated]
} else {
  set judged [expr {[llength $spare_flops] - $ungated}]
  result [expr {$judged > 0 && $on_nearest == $judged}] \
    [format "%d of %d spare flops on gated branches on their nearest leaf with room (within %.0f um), farthest %.1f um, %d on the ungated branch left in place" \
      $on_nearest $judged $tolerance $farthest $ungated]
}

puts [expr {$failures ? "spare leaves: $failures failed" : "spare leaves: passed"}]
exit [expr {$failures ? 1 : 0}]
