# Floorplan and scan targets of the placed block (openroad -no_init -exit)

# Floorplan and placed views, unless the environment names others

set project [file normalize [file join [file dirname [info script]] ..]]
set floorplan_def [expr {[info exists ::env(LAYOUT_FLOORPLAN_DEF)] ? $::env(LAYOUT_FLOORPLAN_DEF) : "$project/build/layout/floorplan.def"}]
set placed_def [expr {[info exists ::env(LAYOUT_PLACED_DEF)] ? $::env(LAYOUT_PLACED_DEF) : "$project/build/layout/placed.def"}]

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

# B0's spare and tie rules apply when the layout's settings are B0's, C0's,
# D0's or E0's (LAYOUT_CONFIG, as make b0-layout, c0-layout, d0-layout and
# e0-layout pass it); A0's otherwise. C0 has its own outline targets, and D0
# keeps them. E0 also holds the reach of each kind of spare to the limit,
# and E0_SPARE_RULE=1 applies that rule to any other level's layout.
set c0 [expr {[info exists ::env(LAYOUT_CONFIG)] && ([string match *c0/config.mk $::env(LAYOUT_CONFIG)] || [string match *d0/config.mk $::env(LAYOUT_CONFIG)])}]
set e0 [expr {([info exists ::env(LAYOUT_CONFIG)] && [string match */e0/config.mk $::env(LAYOUT_CONFIG)])
  || ([info exists ::env(E0_SPARE_RULE)] && $::env(E0_SPARE_RULE))}]
set b0 [expr {$c0 || $e0 || ([info exists ::env(LAYOUT_CONFIG)] && [string match *b0/config.mk $::env(LAYOUT_CONFIG)])}]

# Targets
set start_utilization 52.0
set utilization_tolerance 1.0
set aspect_target 1.5
set aspect_tolerance 0.01
set halo 40.0
if {$c0} {
  set start_utilization 63.0
  set die_area_goal 2150000.0
  set aspect_range {1.4 1.6}
}
set pin_edge_clearance 50.0
set chain_count 8
set spare_reach 80.0
set spare_share_plan 2.0
set max_fanout 8
set full_units {u_nozzle_select.g_lane* u_drop_table}
set full_gates {sg13g2_and4_1 sg13g2_or2_1 sg13g2_nor2b_1}
set orientation {
  u_line_buf0 MX u_line_buf1 MX
  u_state_bank0 MX u_state_bank1 R0
  u_mask_buf0 MX u_mask_buf1 R0
  u_sample_mem0 MX u_sample_mem1 R0
  u_sample_mem2 MX u_sample_mem3 R0
}
set pin_sides {
  west {line_*}
  east {mask_*}
  south {dac_*}
  north {ahb_* core_clk core_rst_n scan_* test_mode}
}

# Flow settings
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
if {$c0} {
  set config [open $project/flow/c0/config.mk]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
  set halo [dict get $settings C0_HALO]
}
result [expr {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2"
  && [dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal routing on Metal2 to Metal5 in the flow settings"
set grid_script [open $project/flow/pdn.tcl]
set grid_text [regsub -all -line {^\s*#.*$} [read $grid_script] {}]
close $grid_script
result [expr {![string match *TopMetal2* $grid_text] && [string match {*-pins TopMetal1*} $grid_text]}] \
  "supply pins on TopMetal1 and no TopMetal2 in the grid"

# Layouts
set dbu 1000.0
proc read_layout {def} {
  global dbu
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  if {![file readable $def]} {
    error "cannot read $def"
  }
  set db [odb::dbDatabase_create]
  foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
      $sram_views/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
      $sram_views/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "cannot read $def"
  }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return $block
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] \
    && ![string match sg13g2_decap* [$master getName]]}]
}

# Start utilization and outline, from the floorplan
set block [read_layout $floorplan_def]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$c0} {
  result [expr {$utilization >= $start_utilization && $utilization <= $start_utilization + $utilization_tolerance}] \
    [format "start utilization %.1f%%, cells with scan and macros (at least %.0f%%, within a point)" $utilization $start_utilization]
  result [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "core %.2f x %.2f um, %.3f to 1 (%.1f to %.1f)" [um [$core dx]] [um [$core dy]] $aspect {*}$aspect_range]
  set die [$block getDieArea]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  result [expr {$die_area <= $die_area_goal}] \
    [format "die %.2f x %.2f um, %.0f um2 (at most %.0f)" [um [$die dx]] [um [$die dy]] $die_area $die_area_goal]
} else {
  result [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
    [format "start utilization %.1f%%, cells with scan and macros (target %.0f%%)" $utilization $start_utilization]
  result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "core %.2f x %.2f um, %.3f to 1 (target 3:2)" [um [$core dx]] [um [$core dy]] $aspect]
}

# Placed design
set block [read_layout $placed_def]
set core [$block getCoreArea]
set die [$block getDieArea]

# After a metal change (SPARES_FREE_ONLY), the placement is the start's and
# the final layout's chains pass through hold buffers that this walk does not
# follow: only the spare clusters are judged then.
set cells {}
foreach inst [$block getInsts] {
  if {[is_cell $inst]} {
    lappend cells $inst
  }
}
if {!([info exists ::env(SPARES_FREE_ONLY)] && $::env(SPARES_FREE_ONLY))} {
  # Macro orientation
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  dict for {name expected} $orientation {
    set found ""
    foreach inst $macros {
      if {[regexp "^${name}(\[./\]|$)" [$inst getName]]} {
        set found $inst
      }
    }
    if {$found eq ""} {
      result 0 "$name is not in the layout"
    } else {
      result [expr {[$found getOrient] eq $expected}] "$name turned [$found getOrient] (plan: $expected)"
    }
  }
  result [expr {[llength $macros] == [dict size $orientation]}] "[llength $macros] macros (plan: [dict size $orientation])"

  # Pin edges, keep-outs and the other macros
  # In R0 every pin of these memories lies on the south edge, in MX on the north.
  proc pin_edge {inst} {
    return [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_cell $inst]} {
      lappend cells $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]

    # Nothing in front of the pin edge but the channel
    if {$edge eq "south"} {
      set front [list [$box xMin] [expr {[$box yMin] - $pin_edge_clearance * $dbu}] [$box xMax] [$box yMin]]
    } else {
      set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_edge_clearance * $dbu}]]
    }
    set blocked {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [lindex $front 0] < [$other_box xMax] && [$other_box xMin] < [lindex $front 2] \
          && [lindex $front 1] < [$other_box yMax] && [$other_box yMin] < [lindex $front 3]} {
        lappend blocked [$other getName]
      }
    }
    result [expr {$blocked eq ""}] "[$inst getName]: pin edge $edge clear of macros for $pin_edge_clearance um $blocked"

    # Halo on the edges without pins
    set keepout [list \
      [expr {[$box xMin] - $halo * $dbu}] [expr {$edge eq "north" ? [$box yMin] - $halo * $dbu : [$box yMin]}] \
      [expr {[$box xMax] + $halo * $dbu}] [expr {$edge eq "south" ? [$box yMax] + $halo * $dbu : [$box yMax]}]]
    set intruders 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[lindex $keepout 0] < [$cell_box xMax] && [$cell_box xMin] < [lindex $keepout 2] \
          && [lindex $keepout 1] < [$cell_box yMax] && [$cell_box yMin] < [lindex $keepout 3]} {
        incr intruders
      }
    }
    result [expr {$intruders == 0}] "[$inst getName]: $intruders cells within the $halo um halo of the edges without pins"

    # Flush with the core edge, or at least a row's width from it
    foreach {gap side} [list \
        [um [expr {[$box xMin] - [$core xMin]}]] west [um [expr {[$core xMax] - [$box xMax]}]] east \
        [um [expr {[$box yMin] - [$core yMin]}]] south [um [expr {[$core yMax] - [$box yMax]}]] north] {
      if {$gap > 0.5 && $gap < 14.0} {
        result 0 "[$inst getName]: [format %.2f $gap] um from the $side core edge, neither flush nor 14 um"
      }
    }
  }

  # Pin sides and bus order
  proc port_side {block bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    return [list $nearest $x $y]
  }
  set misplaced {}
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    dict for {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    if {[$bterm getBPins] eq ""} {
      lappend misplaced "$name (unplaced)"
      continue
    }
    lassign [port_side $block $bterm] side x y
    if {$side ne $expected} {
      lappend misplaced "$name ($side)"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit [expr {$side in {north south} ? $x : $y}]]
    }
  }
  result [expr {$misplaced eq ""}] "every port on its plan edge [lrange $misplaced 0 9]"
  set disordered {}
  dict for {bus bits} $buses {
    set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
      lappend disordered $bus
    }
  }
  result [expr {$disordered eq ""}] "every bus in bit order along its edge $disordered"

  # Routing layers of the pins and the grid
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "TopMetal1"} {
            lappend high_pins "[$bterm getName] on $layer"
          }
        } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
          lappend high_pins "[$bterm getName] on $layer"
        }
      }
    }
  }
  result [expr {$high_pins eq ""}] "signal pins on Metal2 to Metal5, supply pins on TopMetal1 [lrange $high_pins 0 4]"
  set top_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          incr top_wires
        }
      }
    }
  }
  result [expr {$top_wires == 0}] "$top_wires grid shapes on TopMetal2"

  # Scan chains
  # Each chain is followed from its scan input through buffers to the next
  # flop's scan data pin, flop by flop, to its scan output.
  proc is_port {object} {
    return [string match *dbBTerm $object]
  }
  # Repair keeps each function, so a path through inverters to a scan pin has
  # an even count of them.
  proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
  }
  proc buffer_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    return $output
  }
  proc is_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
  }

  # Pins that a net reaches through buffers
  proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {$nets ne ""} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [buffer_output $inst]
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads $bterm
        }
      }
    }
    return $loads
  }

  # Clock port behind a clock pin
  proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} {
        set next [$inst findITerm A]
      }
      if {$next eq "NULL"} {
        return ""
      }
      set iterm $next
    }
    return ""
  }

  set stitched {}
  set chains_found 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      result 0 "scan_in\[$chain\] is not a port"
      continue
    }
    set net [$port getNet]
    set flops {}
    set problem ""
    while {1} {
      set next [lmap load [loads_through_buffers $net] {
        expr {[is_port $load] ? ([string match scan_out* [$load getName]] ? $load : [continue]) \
          : ([[$load getMTerm] getName] eq "SCD" ? $load : [continue])}
      }]
      if {[llength $next] != 1} {
        set problem "[llength $next] scan loads after [llength $flops] flops"
        break
      }
      set load [lindex $next 0]
      if {[is_port $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          set problem "ends on [$load getName]"
        }
        break
      }
      set flop [$load getInst]
      if {[dict exists $stitched [$flop getName]]} {
        set problem "meets [$flop getName] twice"
        break
      }
      dict set stitched [$flop getName] $chain
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {$problem ne ""} {
      result 0 "chain $chain: $problem"
      continue
    }
    incr chains_found

    # One clock, and no first synchronizer stage that feeds anything but its
    # own second stage
    set clocks [lsort -unique [lmap flop $flops {clock_source [$flop findITerm CLK]}]]
    result [expr {[llength $clocks] == 1 && $clocks ne "{}"}] "chain $chain: [llength $flops] flops on $clocks"
    set index 0
    foreach flop $flops {
      if {[regexp {(^|[./])meta([^A-Za-z_]|$)} [$flop getName]]} {
        set follower [lindex $flops [expr {$index + 1}]]
        set feeds_follower 0
        if {$follower ne ""} {
          foreach load [loads_through_buffers [[$flop findITerm Q] getNet]] {
            if {![is_port $load] && [$load getInst] eq $follower && [[$load getMTerm] getName] eq "D"} {
              set feeds_follower 1
            }
          }
        }
        result $feeds_follower "chain $chain: synchronizer stage [$flop getName] is followed by its second stage"
      }
      incr index
    }
  }
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      incr flop_count
      if {![dict exists $stitched [$inst getName]]} {
        result 0 "[$inst getName] is in no chain"
      }
    }
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      result 0 "[$inst getName] has no scan twin"
    }
  }
  result [expr {$chains_found == $chain_count && [dict size $stitched] == $flop_count}] \
    "$chains_found chains of $chain_count hold [dict size $stitched] of $flop_count flops"

  # scan_en on a buffer tree, to every flop and every clock gate's test enable
  set scan_enable [[$block findBTerm scan_en] getNet]
  set reached 0
  set gates_reached 0
  set widest 0
  set nets [list $scan_enable]
  while {$nets ne ""} {
    set nets [lassign $nets current]
    set fanout 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[buffer_output $inst] getNet]
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCE"} {
        incr gates_reached
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  result [expr {$reached == $flop_count && $widest <= $max_fanout}] \
    "scan_en reaches $reached of $flop_count flops through buffers, largest fanout $widest (limit $max_fanout)"
  set gate_count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      incr gate_count
    }
  }
  result [expr {$gate_count > 0 && $gates_reached == $gate_count}] \
    "scan_en reaches the test enable of $gates_reached of $gate_count clock gates"
}

# Spare clusters
# With SPARES_FREE_ONLY set (a layout after a metal change), a spare gate or
# flop that a change has taken counts as a cell, not as a spare: a gate is
# free while its inputs sit on its cluster's tie net and its output drives
# nothing, a flop while its D is tied. Ties count as spares, as in A0's
# measure; a note gives the reach of free gates and flops alone. B0 holds
# the reach of gates and flops alone to the limit, and a B0 cluster has
# three tie nets (spare_N_low, spare_N_low2 and spare_N_high, on which the
# flop's D sits).
# SPARES_TAKEN names spare cells that a later metal change took, for a
# placement from before it.
set free_only [expr {[info exists ::env(SPARES_FREE_ONLY)] && $::env(SPARES_FREE_ONLY)}]
set spares_taken [expr {[info exists ::env(SPARES_TAKEN)] ? $::env(SPARES_TAKEN) : {}}]
proc spare_is_free {cell} {
  if {![regexp {^(spare_[0-9]+)_} [$cell getName] -> cluster]} {
    return 0
  }
  if {[lsearch -exact $::spares_taken [$cell getName]] >= 0} {
    return 0
  }
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  set flop [string match sg13g2_sdf* $master]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && (!$flop || [[$iterm getMTerm] getName] eq "D")} {
      if {$net eq "NULL" || [$net getName] ni [expr {$::b0 ? [list ${cluster}_low ${cluster}_low2 ${cluster}_high] : [list ${cluster}_low]}]} {
        return 0
      }
    }
  }
  return 1
}
set spares {}
set spare_area 0.0
set cell_area 0.0
set used_spares 0
foreach cell $cells {
  set area [area_um2 [$cell getMaster]]
  if {[string match spare_* [$cell getName]] && $free_only && ![spare_is_free $cell]} {
    incr used_spares
  } elseif {[string match spare_* [$cell getName]]} {
    set box [$cell getBBox]
    lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set buckets {}
set bucket [expr {$spare_reach * $dbu}]
foreach spare $spares {
  lassign $spare x y
  dict lappend buckets [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] $spare
}
set farthest 0.0
foreach cell $cells {
  if {[string match spare_* [$cell getName]] && (!$free_only || [spare_is_free $cell])} {
    continue
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest Inf
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {int($x / $bucket) + $i}] [expr {int($y / $bucket) + $j}]]
      if {[dict exists $buckets $key]} {
        foreach spare [dict get $buckets $key] {
          set nearest [expr {min($nearest, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
        }
      }
    }
  }
  set farthest [expr {max($farthest, [um $nearest])}]
}
if {!$b0} {
  result [expr {$farthest <= $spare_reach}] [format "every cell within %.1f um of a %sspare cell (limit %.0f um)%s" $farthest \
    [expr {$free_only ? "free " : ""}] $spare_reach [expr {$free_only ? ", $used_spares spare cells taken" : ""}]]
}
# Reach of spare gates and flops alone, ties left out
set gate_buckets {}
foreach cell $cells {
  if {[string match spare_* [$cell getName]] && ![string match sg13g2_tie* [[$cell getMaster] getName]]
      && (!$free_only || [spare_is_free $cell])} {
    set box [$cell getBBox]
    dict lappend gate_buckets [list [expr {int(([$box xMin] + [$box xMax]) / 2 / $bucket)}] \
      [expr {int(([$box yMin] + [$box yMax]) / 2 / $bucket)}]] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set gate_farthest 0.0
foreach cell $cells {
  if {[string match spare_* [$cell getName]]} {
    continue
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {int($x / $bucket)}]
  set row [expr {int($y / $bucket)}]
  set nearest Inf
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $gate_buckets $key]} {
        foreach spare [dict get $gate_buckets $key] {
          set nearest [expr {min($nearest, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
        }
      }
    }
  }
  set gate_farthest [expr {max($gate_farthest, [um $nearest])}]
}
if {$b0} {
  result [expr {$gate_farthest <= $spare_reach}] [format "every cell within %.1f um of a %sspare gate or flop, ties left out (limit %.0f um)%s" \
    $gate_farthest [expr {$free_only ? "free " : ""}] $spare_reach [expr {$free_only ? ", $used_spares spare cells taken" : ""}]]
} else {
  puts [format "note  every cell within %.1f um of a %sspare gate or flop, ties left out" $gate_farthest \
    [expr {$free_only ? "free " : ""}]]
}

# Reach of each kind of spare: a logic gate (any spare but a flop, a mux or
# a tie), a mux and a scan flop, from every cell but the spares and ties.
# E0 holds each to the limit. The earlier levels were signed off under the
# rule above, so they report the three figures only, with a plain note
# where one is over the limit. The search widens ring by ring of buckets
# until no spare outside can be nearer, so that a far figure is exact.
proc spare_kind {cell} {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return tie
  } elseif {[string match sg13g2_sdf* $master]} {
    return flop
  } elseif {[string match sg13g2_mux* $master]} {
    return mux
  }
  return gate
}

proc nearest_in {buckets x y rings} {
  global bucket
  if {[dict size $buckets] == 0} {
    return Inf
  }
  set column [expr {int($x / $bucket)}]
  set row [expr {int($y / $bucket)}]
  set nearest Inf
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {$nearest <= ($ring - 1) * $bucket} {
      break
    }
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set key [list [expr {$column + $i}] [expr {$row + $j}]]
        if {[dict exists $buckets $key]} {
          foreach spare [dict get $buckets $key] {
            set nearest [expr {min($nearest, hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y))}]
          }
        }
      }
    }
  }
  return $nearest
}

array set kind_buckets {gate {} mux {} flop {}}
set measured {}
foreach cell $cells {
  set kind [spare_kind $cell]
  if {$kind eq "tie"} {
    continue
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match spare_* [$cell getName]] && (!$free_only || [spare_is_free $cell])} {
    dict lappend kind_buckets($kind) [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] [list $x $y]
  } else {
    lappend measured [list [$cell getName] $x $y]
  }
}
set rings [expr {int(max([$die dx], [$die dy]) / $bucket) + 1}]
foreach {kind label} {gate "logic gate" mux mux flop "scan flop"} {
  set farthest 0.0
  set farthest_cell ""
  foreach entry $measured {
    lassign $entry name x y
    set nearest [nearest_in $kind_buckets($kind) $x $y $rings]
    if {$nearest > $farthest || $farthest_cell eq ""} {
      set farthest $nearest
      set farthest_cell [format "%s at %.1f, %.1f um" $name [um $x] [um $y]]
    }
  }
  set farthest [um $farthest]
  set text [format "every cell within %.1f um of a %sspare %s, spares and ties left out" $farthest \
    [expr {$free_only ? "free " : ""}] $label]
  if {$e0} {
    result [expr {[llength $measured] > 0 && $farthest <= $spare_reach}] \
      [format "%s (limit %.0f um, farthest %s)%s" $text $spare_reach $farthest_cell \
        [expr {$free_only ? ", $used_spares spare cells taken" : ""}]]
  } elseif {$farthest > $spare_reach} {
    puts [format "note  %s: over %.0f um, so the layout misses the specification's reading (a gate, a mux and a flop each within %.0f um of every cell); farthest %s" \
      $text $spare_reach $spare_reach $farthest_cell]
  } else {
    puts "note  $text"
  }
}

# B0: tie nets within the fanout limit, and full clusters over the lanes and
# the drop table. A full cluster reaches a cell when its and4, or2 and nor2b
# all lie within the spare reach.
if {$b0} {
  set tie_counts {}
  set largest_tie 0
  set crowded {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    dict incr tie_counts $master
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads [expr {[llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] \
        + [llength [$net getBTerms]]}]
      set largest_tie [expr {max($largest_tie, $loads)}]
      if {$loads > $max_fanout} {
        lappend crowded "[$net getName] ($loads)"
      }
    }
  }
  result [expr {$tie_counts ne "" && $crowded eq ""}] [format "every tie net within %d loads, largest %d, %d tielo and %d tiehi %s" \
    $max_fanout $largest_tie [expr {[dict exists $tie_counts sg13g2_tielo] ? [dict get $tie_counts sg13g2_tielo] : 0}] \
    [expr {[dict exists $tie_counts sg13g2_tiehi] ? [dict get $tie_counts sg13g2_tiehi] : 0}] [lrange $crowded 0 4]]

  set full_clusters {}
  foreach cell $cells {
    if {[regexp {^(spare_[0-9]+)_} [$cell getName] -> cluster] && [[$cell getMaster] getName] in $full_gates
        && (!$free_only || [spare_is_free $cell])} {
      set box [$cell getBBox]
      dict lappend full_clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set full_clusters [dict filter $full_clusters script {cluster gates} {expr {[llength $gates] == [llength $full_gates]}}]
  set unit_cells 0
  set full_farthest 0.0
  foreach cell $cells {
    set name [$cell getName]
    set in_unit 0
    foreach pattern $full_units {
      if {[string match "${pattern}.*" $name]} {
        set in_unit 1
      }
    }
    if {!$in_unit} {
      continue
    }
    incr unit_cells
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    foreach gates [dict values $full_clusters] {
      set cluster_distance 0.0
      foreach gate $gates {
        set cluster_distance [expr {max($cluster_distance, hypot([lindex $gate 0] - $x, [lindex $gate 1] - $y))}]
      }
      set nearest [expr {min($nearest, $cluster_distance)}]
    }
    set full_farthest [expr {max($full_farthest, [um $nearest])}]
  }
  result [expr {$unit_cells > 0 && $full_farthest <= $spare_reach}] \
    [format "every one of %d cells of the lanes and the drop table within %.1f um of a %sfull cluster (limit %.0f um), %d full clusters" \
      $unit_cells $full_farthest [expr {$free_only ? "free " : ""}] $spare_reach [dict size $full_clusters]]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "note  spare cells %.0f um2 in %d clusters, %.2f%% of the cell area (planned about %.0f%%)" \
  $spare_area [llength [lsearch -all -glob [lmap cell $cells {$cell getName}] spare_*_flop]] $share $spare_share_plan]

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]
