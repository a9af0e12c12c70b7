# Hand-off views read back (openroad -no_init -exit)

set views $::env(HANDOFF_DIR)
set layout_def $::env(HANDOFF_DEF)
set reports $::env(HANDOFF_REPORTS)
set reference [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : ""}]
set compare [expr {[info exists ::env(HANDOFF_COMPARE)] && $::env(HANDOFF_COMPARE) ne "" ? $::env(HANDOFF_COMPARE) : "abstract timing scan"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

# Abstract's outline and pins, the LEF text before its obstructions
proc abstract_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "MACRO ginseng_hdc" $text]
  set end [string first "\n  OBS" $text $start]
  if {$start < 0 || $end < 0} {
    return ""
  }
  return [string range $text $start $end]
}

# Outline of an abstract, then its pins in their text order, each with its
# direction, use, edge and place along that edge
proc abstract_ports {path} {
  set width 0.0
  set height 0.0
  set pins {}
  set name ""
  foreach line [split [abstract_pins $path] \n] {
    set line [string trim $line]
    if {[regexp {^SIZE ([-0-9.]+) BY ([-0-9.]+)} $line -> width height]} {
    } elseif {[regexp {^PIN (\S+)} $line -> name]} {
      dict set pins $name [dict create direction "" use "" edges {} place {}]
    } elseif {$name eq ""} {
    } elseif {$line eq "END $name"} {
      set name ""
    } elseif {[regexp {^DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $name direction $direction
    } elseif {[regexp {^USE (\S+) ;} $line -> use]} {
      dict set pins $name use $use
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set edges [dict get $pins $name edges]
      foreach {edge touches place} [list \
          west [expr {abs($x0) < 0.001}] [expr {($y0 + $y1) / 2.0}] \
          east [expr {abs($x1 - $width) < 0.001}] [expr {($y0 + $y1) / 2.0}] \
          south [expr {abs($y0) < 0.001}] [expr {($x0 + $x1) / 2.0}] \
          north [expr {abs($y1 - $height) < 0.001}] [expr {($x0 + $x1) / 2.0}]] {
        if {$touches && $edge ni $edges} {
          lappend edges $edge
          dict set pins $name place $place
        }
      }
      dict set pins $name edges $edges
    }
  }
  return [list $width $height $pins]
}

# Signal pins along one edge, west to east or south to north
proc edge_order {pins edge} {
  set places {}
  dict for {name pin} $pins {
    if {[dict get $pin use] ni {POWER GROUND} && [dict get $pin edges] eq $edge} {
      lappend places [list [dict get $pin place] $name]
    }
  }
  return [lmap place [lsort -real -index 0 $places] {lindex $place 1}]
}

# Liberty figures by pin, related pin, timing type and table
# The views come from one writer, one statement a line. A key that repeats
# (two arcs of one type between the same pins) gets a count.
proc liberty_figures {path} {
  set channel [open $path]
  set figures {}
  set pin ""
  set related ""
  set type ""
  set table ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set pin "$kind $name"
      set related ""
      set type ""
    } elseif {$line eq "timing() \{"} {
      set related ""
      set type ""
    } elseif {[regexp {^related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^timing_type : ([a-z_]+)} $line -> type]} {
    } elseif {[regexp {^capacitance : ([-0-9.eE]+)} $line -> value] && $pin ne ""} {
      dict set figures [list $pin capacitance] [list $value]
    } elseif {[regexp {^([a-z_]+)\([a-z_0-9]*\) \{$} $line -> table]} {
    } elseif {[regexp {^values\("([^"]*)"\)} $line -> values] && $pin ne ""} {
      set key [list $pin $related $type $table]
      set count 1
      while {[dict exists $figures [list {*}$key $count]]} {
        incr count
      }
      dict set figures [list {*}$key $count] [split [string map {" " ""} $values] ,]
    }
  }
  close $channel
  return $figures
}

# Lines of a scan order file, without its comments
proc order_lines {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] \n] {expr {[string match "#*" $line] || $line eq "" ? [continue] : $line}}]
  close $channel
  return $lines
}

# Abstract, beside the kit's views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
if {[catch {read_lef $views/ginseng_hdc.lef} message]} {
  fail "abstract not read: $message"
}
set abstract [[ord::get_db] findMaster ginseng_hdc]
set signal_pins 0
set supply_pins 0
if {$abstract eq "NULL"} {
  fail "abstract has no macro ginseng_hdc"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [$abstract getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
  puts [format "abstract: %.2f x %.2f um, %d signal pins, %d supply pins" \
    [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}] \
    $signal_pins $supply_pins]
  if {$signal_pins == 0 || $supply_pins == 0} {
    fail "abstract lacks signal or supply pins"
  }
}

# What is held to the reference revision
if {$reference ne ""} {
  foreach part $compare {
    if {$part ni {abstract ports timing scan}} {
      fail "unknown part \"$part\" to compare"
    }
  }
}

# Footprint and pins against the reference revision
# A metal change leaves the outline and every pin shape as they are, and only
# the obstructions may change. The text holds the pins in their order, so the
# pin order is compared too.
if {$reference ne "" && "abstract" ni $compare} {
  puts "abstract against [file tail $reference]: not compared"
} elseif {$reference ne ""} {
  set pins [abstract_pins $views/ginseng_hdc.lef]
  set reference_pins [abstract_pins $reference/ginseng_hdc.lef]
  if {$pins eq "" || $reference_pins eq ""} {
    fail "abstract outline and pins not found in $views/ginseng_hdc.lef or $reference/ginseng_hdc.lef"
  } elseif {$pins ne $reference_pins} {
    set lines [split $pins \n]
    set reference_lines [split $reference_pins \n]
    set line 0
    while {$line < [llength $lines] && [lindex $lines $line] eq [lindex $reference_lines $line]} {
      incr line
    }
    fail "abstract differs from $reference/ginseng_hdc.lef before its obstructions, first at \"[string trim [lindex $lines $line]]\" against \"[string trim [lindex $reference_lines $line]]\""
  } else {
    puts "abstract against [file tail $reference]: same outline and pins ([llength [split $pins \n]] lines)"
  }
}

# Ports, pin sides and pin order against the reference revision
# A layout in another outline moves every pin shape, so the ports are held by
# name, direction and use in the abstract's order, and each signal pin by its
# edge and its place in the order along that edge. Positions, layers and the
# outline are the revision's own.
if {$reference ne "" && "ports" in $compare} {
  lassign [abstract_ports $views/ginseng_hdc.lef] width height pins
  lassign [abstract_ports $reference/ginseng_hdc.lef] reference_width reference_height reference_pins
  set ports [lmap {name pin} $pins {list $name [dict get $pin direction] [dict get $pin use]}]
  set reference_ports [lmap {name pin} $reference_pins {list $name [dict get $pin direction] [dict get $pin use]}]
  if {[llength $ports] == 0 || [llength $reference_ports] == 0} {
    fail "ports not found in $views/ginseng_hdc.lef or $reference/ginseng_hdc.lef"
  } elseif {$ports ne $reference_ports} {
    set index 0
    while {$index < [llength $ports] && [lindex $ports $index] eq [lindex $reference_ports $index]} {
      incr index
    }
    fail "ports differ from [file tail $reference], first at \"[join [lindex $ports $index]]\" against \"[join [lindex $reference_ports $index]]\" (pin [expr {$index + 1}] of [llength $ports] and [llength $reference_ports])"
  } else {
    puts "ports against [file tail $reference]: the same [llength $ports] pins, names, directions and uses in the same order"
    set moved {}
    dict for {name pin} $pins {
      if {[dict get $pin use] in {POWER GROUND}} {
        continue
      }
      set edges [dict get $pin edges]
      set reference_edges [dict get $reference_pins $name edges]
      if {[llength $edges] != 1 || $edges ne $reference_edges} {
        lappend moved "$name ([expr {$edges eq "" ? "no edge" : $edges}] against [expr {$reference_edges eq "" ? "no edge" : $reference_edges}])"
      }
    }
    if {[llength $moved] > 0} {
      fail "ports: [llength $moved] signal pins not on the edge of [file tail $reference]: [lrange $moved 0 4]"
    }
    set counts {}
    foreach edge {north east south west} {
      set order [edge_order $pins $edge]
      set reference_order [edge_order $reference_pins $edge]
      if {$order ne $reference_order} {
        set index 0
        while {$index < [llength $order] && [lindex $order $index] eq [lindex $reference_order $index]} {
          incr index
        }
        fail "ports: order along the $edge edge differs from [file tail $reference] at place [expr {$index + 1}], [lindex $order $index] against [lindex $reference_order $index]"
        lappend moved $edge
      }
      lappend counts "$edge [llength $order]"
    }
    if {[llength $moved] == 0} {
      puts [format "ports against %s: every signal pin on the same edge and in the same order along it (%s), outline %.2f x %.2f um against %.2f x %.2f um" \
        [file tail $reference] [join $counts ", "] $width $height $reference_width $reference_height]
    }
  }
}

# Timing views, each under its own corner
array set stdcell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_views {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell_views($corner).lib
  foreach size {256x16 256x64 512x16 512x64} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_views($corner).lib
  }
  if {[catch {read_liberty -corner $corner $views/ginseng_hdc_$corner.lib} message]} {
    fail "timing view $corner not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ginseng_hdc_$corner/ginseng_hdc]
  if {$cell eq ""} {
    fail "timing view $corner has no cell ginseng_hdc"
    continue
  }
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  set missing {}
  if {$abstract ne "NULL"} {
    foreach pin [$abstract getMTerms] {
      set name [$pin getName]
      if {[$pin getSigType] ni {POWER GROUND}
          && [$cell find_liberty_port $name] in {"" NULL}} {
        lappend missing $name
      }
    }
  }
  puts "timing view $corner: $arcs arc sets, [llength $missing] of the abstract's signal pins missing"
  if {$arcs == 0} {
    fail "timing view $corner has no arcs"
  }
  if {[llength $missing] > 0} {
    fail "timing view $corner lacks pins [lrange $missing 0 9]"
  }

  # Figures against the reference revision
  if {$reference ne "" && "timing" ni $compare} {
    puts "timing view $corner against [file tail $reference]: not compared"
  } elseif {$reference ne ""} {
    set figures [liberty_figures $views/ginseng_hdc_$corner.lib]
    set reference_figures [liberty_figures $reference/ginseng_hdc_$corner.lib]
    set only_here [lmap key [dict keys $figures] {expr {[dict exists $reference_figures $key] ? [continue] : $key}}]
    set only_there [lmap key [dict keys $reference_figures] {expr {[dict exists $figures $key] ? [continue] : $key}}]
    if {[dict size $figures] == 0 || [llength $only_here] + [llength $only_there] > 0} {
      fail "timing view $corner: [llength $only_here] figures not in [file tail $reference] ([lrange $only_here 0 2]), [llength $only_there] missing ([lrange $only_there 0 2])"
    } else {
      set largest [dict create time 0.0 "time at" "" capacitance 0.0 "capacitance at" ""]
      dict for {key values} $figures {
        set kind [expr {[lindex $key 1] eq "capacitance" ? "capacitance" : "time"}]
        foreach value $values other [dict get $reference_figures $key] {
          if {$value eq "" || $other eq ""} {
            fail "timing view $corner: tables of different size at $key"
            break
          }
          set change [expr {abs($value - $other)}]
          if {$change > [dict get $largest $kind]} {
            dict set largest $kind $change
            dict set largest "$kind at" [lrange $key 0 2]
          }
        }
      }
      puts [format "timing view %s against %s: same %d figures, largest change %.4f ns (%s), %.4f pF (%s)" \
        $corner [file tail $reference] [dict size $figures] \
        [dict get $largest time] [dict get $largest "time at"] \
        [dict get $largest capacitance] [dict get $largest "capacitance at"]]
    }
  }
}

# Scan chain order, and against the reference revision
if {[catch {order_lines $views/scan_chains.txt} order]} {
  fail "scan order not read: $order"
} else {
  set lengths {}
  set flops 0
  set misplaced 0
  foreach line $order {
    switch [lindex $line 0] {
      chain {
        dict set lengths [lindex $line 1] [lindex $line 3]
      }
      flop {
        incr flops
        lassign $line - chain position
        if {![dict exists $lengths $chain] || $position < 1 || $position > [dict get $lengths $chain]} {
          incr misplaced
        }
      }
      default {
        fail "scan order: unknown line \"$line\""
      }
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  puts "scan order: [dict size $lengths] chains, $flops flops listed, $total in the chain lengths"
  if {[dict size $lengths] != 8 || $flops != $total || $misplaced > 0} {
    fail "scan order: [dict size $lengths] chains, $flops flops against lengths of $total, $misplaced out of place"
  }
  if {$reference ne "" && "scan" ni $compare} {
    puts "scan order against [file tail $reference]: not compared"
  } elseif {$reference ne ""} {
    if {[catch {order_lines $reference/scan_chains.txt} reference_order]} {
      fail "scan order of [file tail $reference] not read: $reference_order"
    } elseif {$order ne $reference_order} {
      set line 0
      while {$line < [llength $order] && [lindex $order $line] eq [lindex $reference_order $line]} {
        incr line
      }
      fail "scan order differs from [file tail $reference], first at \"[lindex $order $line]\" against \"[lindex $reference_order $line]\""
    } else {
      puts "scan order against [file tail $reference]: the same [llength $order] lines"
    }
  }
}

# SRAM test pins as the layout ties them: every BIST pin low and the delay
# setting high
read_def $layout_def
set block [ord::get_db_block]
set macros 0
set tie_cells {}
array set tied {low 0 high 0}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match A_BIST_* $pin]} {
      set wanted sg13g2_tielo
    } elseif {$pin eq "A_DLY"} {
      set wanted sg13g2_tiehi
    } else {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set master [expr {$driver eq "NULL" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
    if {$master ne $wanted} {
      fail "[$inst getName]/$pin is driven by $master, not $wanted"
      continue
    }
    incr tied([expr {$wanted eq "sg13g2_tielo" ? "low" : "high"}])
    dict set tie_cells [[$driver getInst] getName] 1
  }
}
puts "sram test pins: $macros macros, $tied(low) BIST pins low and $tied(high) A_DLY pins high, from [dict size $tie_cells] tie cells"
if {$macros != 10} {
  fail "expected 10 SRAM macros, found $macros"
}

# Parasitics on the final layout
foreach corner {slow fast} {
  if {[catch {read_spef -name $corner -corner $corner $views/ginseng_hdc_$corner.spef} message]} {
    fail "parasitics $corner not read: $message"
    continue
  }
  set report $reports/annotation_$corner.txt
  # Without -name the report reads the first corner's parasitics only.
  tee -file $report -quiet [list report_parasitic_annotation -name $corner -report_unannotated]
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics $corner: no annotation count"
    continue
  }

  # Spare cells' outputs and unread inputs drive no load and have no wire
  set loaded {}
  foreach name [lrange [split [string trim $text] \n] 1 $unannotated] {
    set name [string trim $name]
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $pattern]
    }
    # An output pin with no net drives nothing
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  puts "parasitics $corner: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "parasitics $corner miss loaded drivers [lrange $loaded 0 9]"
  }
}

if {[llength $failures] > 0} {
  puts "views: [llength $failures] failures"
  exit 1
}
puts "views: all read back"
