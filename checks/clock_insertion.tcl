# Core clock insertion delay at the slow corner, and the spare flops' leaves
# (openroad -no_init -exit)

set project [file normalize [file join [file dirname [info script]] ..]]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$project/build/layout/final.def"}]
set constraints [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$project/constraints/func.sdc"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![file exists $layout_def]} {
  puts "FAIL  no layout at $layout_def"
  exit 1
}
if {![file exists $constraints]} {
  puts "FAIL  no constraints at $constraints"
  exit 1
}

# Views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $layout_def

# Built tree, slow parasitics
# The platform's rules hold one nominal model, and the slow corner takes wire
# capacitance 12% above it, as the hand-off views do. The extraction reaches
# the timer only through a SPEF written and read back; without that, the tree
# was timed with pin loads alone and came out about 0.45 ns short. LAYOUT_SPEF
# names a slow SPEF to read instead.
set ::clock_tree_built 1
read_sdc $constraints
if {[info exists ::env(LAYOUT_SPEF)]} {
  set layout_spef $::env(LAYOUT_SPEF)
  set spef_source "from $layout_spef"
} else {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  close [file tempfile layout_spef clock_insertion.spef]
  write_spef $layout_spef
  set spef_source "extracted, wire capacitance x1.12"
}
set spef_read [catch {read_spef $layout_spef} message]
if {![info exists ::env(LAYOUT_SPEF)]} {
  file delete $layout_spef
}
if {$spef_read} {
  puts "FAIL  parasitics not read $spef_source: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Every clock net annotated
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_clock {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set on_clock [expr {$name in $clock_ports}]
  } else {
    set on_clock [expr {[get_property $pin clocks] ne ""}]
  }
  if {$on_clock} {
    lappend unannotated_clock $name
  }
}
if {$unannotated_clock ne ""} {
  puts "FAIL  [llength $unannotated_clock] clock drivers without parasitics ($spef_source): [lrange $unannotated_clock 0 9]"
  exit 1
}

# Arrival of core_clk at every register and memory clock pin
set latest 0.0
set earliest 1e9
set latest_pin ""
set count 0
set total 0.0
foreach pin [get_pins -hierarchical */CLK] {
  # Clock gates sit above the registers in the tree
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_property $clocks full_name] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  incr count
  set total [expr {$total + $arrival}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
}
foreach pin [get_pins -hierarchical */A_CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}

if {$count == 0} {
  puts "FAIL  no register clock pin of core_clk found"
  exit 1
}
puts "parasitics $spef_source"
puts [format "constraints %s, core_clk period %.3f ns" $constraints [get_property [get_clocks core_clk] period]]
puts [format "core_clk insertion at the slow corner: %.3f to %.3f ns (mean %.3f) over %d register clock pins, latest at %s" \
  $earliest $latest [expr {$total / $count}] $count $latest_pin]
if {$latest > $insertion_limit} {
  puts [format "FAIL  insertion %.3f ns over the limit of %.1f ns" $latest $insertion_limit]
  exit 1
}
puts [format "pass  insertion %.3f ns within %.1f ns" $latest $insertion_limit]

# Spare flops on leaves
# Each spare flop's clock must come from a buffer of the core clock's tree.
# Under A0's rule, where an ungated register lies within the spare reach, the
# flop must be on the ungated branch too, so that a change can use it in
# every state. B0 puts each spare flop on its nearest leaf instead
# (SPARE_FLOP_RULE=nearest_leaf), which its spare leaf check judges. So does
# C0 (SPARE_FLOP_RULE=ungated_units), where the core registers and each lane
# also keep a spare flop of their own on the ungated branch, within the spare
# reach of the centre of their registers.
set spare_reach 80.0
set spare_rule [expr {[info exists ::env(SPARE_FLOP_RULE)] ? $::env(SPARE_FLOP_RULE) : "ungated_near"}]
if {$spare_rule ni {ungated_near nearest_leaf ungated_units}} {
  puts "FAIL  unknown spare flop rule $spare_rule"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_path {iterm} {
  set first_driver ""
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $first_driver $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $first_driver $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $first_driver $gated]
    }
    set master [[$driver getInst] getMaster]
    if {$first_driver eq ""} {
      set first_driver [$master getName]
    }
    set next [[$driver getInst] findITerm A]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm CLK]
      set gated 1
    }
    if {$next eq "NULL"} {
      return [list "" $first_driver $gated]
    }
    set iterm $next
  }
  return [list "" $first_driver $gated]
}

set spares {}
set ungated_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  lassign [clock_path $clock_pin] source first_driver gated
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match spare_*_flop [$inst getName]]} {
    lappend spares [list [$inst getName] $source $first_driver $gated {*}$place]
  } elseif {$source eq "core_clk" && !$gated} {
    lappend ungated_registers $place
  }
}
if {$spares eq ""} {
  puts "FAIL  no spare flop found"
  exit 1
}

set off_leaf {}
set gated_near {}
set ungated_count 0
foreach spare $spares {
  lassign $spare name source first_driver gated x y
  if {$source ne "core_clk" || ![regexp {^sg13g2_(buf|inv)_} $first_driver]} {
    lappend off_leaf $name
    continue
  }
  if {!$gated} {
    incr ungated_count
    continue
  }
  if {$spare_rule ne "ungated_near"} {
    continue
  }
  foreach place $ungated_registers {
    if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $spare_reach} {
      lappend gated_near $name
      break
    }
  }
}
set failed 0
if {$off_leaf ne ""} {
  puts "FAIL  [llength $off_leaf] spare flops not on a leaf of the core clock's tree: [lrange $off_leaf 0 9]"
  set failed 1
}
if {$gated_near ne ""} {
  puts "FAIL  [llength $gated_near] spare flops behind a gate within $spare_reach um of an ungated register: [lrange $gated_near 0 9]"
  set failed 1
}

# Ungated spare flop of each unit
# A unit is the core registers or one lane, and its centre is the mean place
# of its registers. Where a unit's registers lie on both sides of a memory,
# that centre can fall on the memory or its 40 um halo, where no cell
# stands; a flop then also counts when it is within the reach of the
# nearest point outside the keep-outs. The units take their flops nearest
# first, so that no flop serves two units.
set keepout_halo 40.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - $keepout_halo}] [expr {double([$box yMin]) / $dbu - $keepout_halo}] \
      [expr {double([$box xMax]) / $dbu + $keepout_halo}] [expr {double([$box yMax]) / $dbu + $keepout_halo}]]
  }
}
proc inside_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}
# Nearest point outside every keep-out, along the edges of the one that
# holds the centre and of those it overlaps
proc outside_keepouts {x y keepouts} {
  set best ""
  foreach box $keepouts {
    lassign $box left bottom right top
    foreach point [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
      lassign $point px py
      if {[inside_keepout $px $py $keepouts]} {
        continue
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lrange $best 1 2]
}
if {$spare_rule eq "ungated_units"} {
  set units {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core_regs\.} $name]} {
      set unit u_core_regs
    } elseif {[regexp {^u_nozzle_select\.g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
      set unit "lane $lane"
    } else {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $units $unit]} {
      dict set units $unit {0.0 0.0 0}
    }
    lassign [dict get $units $unit] sum_x sum_y count
    set box [$inst getBBox]
    dict set units $unit [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {$count + 1}]]
  }
  set unit_names [lsort -dictionary [lsearch -all -inline -glob [dict keys $units] "lane *"]]
  if {[dict exists $units u_core_regs]} {
    set unit_names [linsert $unit_names 0 u_core_regs]
  }
  if {![dict exists $units u_core_regs] || [llength $unit_names] < 2} {
    puts "FAIL  registers of u_core_regs or of the lanes not found"
    set failed 1
  }

  set pairs {}
  foreach unit $unit_names {
    lassign [dict get $units $unit] sum_x sum_y count
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set place_x $centre_x
    set place_y $centre_y
    if {[inside_keepout $centre_x $centre_y $keepouts]} {
      lassign [outside_keepouts $centre_x $centre_y $keepouts] place_x place_y
      puts [format "note  %s: centre of its registers (%.1f, %.1f um) under a memory keep-out, nearest point outside (%.1f, %.1f um)" \
        $unit $centre_x $centre_y $place_x $place_y]
    }
    dict set units $unit [list $centre_x $centre_y $count $place_x $place_y]
    foreach spare $spares {
      lassign $spare name source first_driver gated x y
      if {$name ni $off_leaf && !$gated} {
        set distance [expr {min(hypot($x - $centre_x, $y - $centre_y), hypot($x - $place_x, $y - $place_y))}]
        lappend pairs [list $unit $name $distance $x $y]
      }
    }
  }
  # Each unit needs a flop of its own within the reach. Flops are matched to
  # units by augmenting paths, nearest candidates first, so that two units
  # with near centres do not both claim the one flop between them.
  set candidates {}
  set nearest {}
  foreach pair [lsort -real -index 2 $pairs] {
    set unit [lindex $pair 0]
    if {![dict exists $nearest $unit]} {
      dict set nearest $unit [lrange $pair 1 end]
    }
    if {[lindex $pair 2] <= $spare_reach} {
      dict lappend candidates $unit [lrange $pair 1 end]
    }
  }
  set owner {}
  set chosen {}
  proc match_unit {unit} {
    global candidates owner chosen visited
    if {![dict exists $candidates $unit]} {
      return 0
    }
    foreach candidate [dict get $candidates $unit] {
      set name [lindex $candidate 0]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      if {![dict exists $owner $name] || [match_unit [dict get $owner $name]]} {
        dict set owner $name $unit
        dict set chosen $unit $candidate
        return 1
      }
    }
    return 0
  }
  foreach unit $unit_names {
    set visited {}
    match_unit $unit
  }
  set unmatched {}
  foreach unit $unit_names {
    if {![dict exists $chosen $unit] && [dict exists $nearest $unit]} {
      dict set chosen $unit [dict get $nearest $unit]
      dict set unmatched $unit 1
    }
  }

  foreach unit $unit_names {
    lassign [dict get $units $unit] centre_x centre_y count place_x place_y
    set where [format "the centre of its %d registers (%.1f, %.1f um)" $count $centre_x $centre_y]
    if {$place_x != $centre_x || $place_y != $centre_y} {
      append where [format " or the nearest point outside the memory keep-outs (%.1f, %.1f um)" $place_x $place_y]
    }
    if {![dict exists $chosen $unit]} {
      puts "FAIL  $unit: no ungated spare flop left for $where"
      set failed 1
      continue
    }
    lassign [dict get $chosen $unit] name distance x y
    set leaf [[[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput] getInst]
    set box [$leaf getBBox]
    set leaf_distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set ok [expr {$distance <= $spare_reach && ![dict exists $unmatched $unit]}]
    if {[dict exists $unmatched $unit]} {
      set where "$where, and no flop within $spare_reach um is free for it"
    }
    puts [format "%s  %s: %s %.1f um from %s, leaf %s at %.1f um" [expr {$ok ? "pass" : "FAIL"}] $unit $name $distance \
      $where [$leaf getName] $leaf_distance]
    if {!$ok} {
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "pass  [llength $spares] spare flops on leaves of the core clock, $ungated_count of them on the ungated branch ($spare_rule)"
