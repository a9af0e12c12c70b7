# Metal-only ECO: procedures shared by the A1 change steps
#
# A step reads the routed database of the step before it, joins spare cells of
# A0 into the design by their pins alone, destroys the wires of every net
# whose pins changed and routes those nets again. No instance is added,
# removed, moved, resized or swapped. The spares and the nets they join are
# found by query: a spare is the nearest free one of its kind to the nets it
# joins, and a signal is taken from the copy of it (the net itself or one
# behind buffers) that lies nearest.

namespace eval eco {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable used {}
  variable touched {}
  variable log {}
  variable start_cells {}
}

proc eco::block {} {
  return [ord::get_db_block]
}

proc eco::fail {message} {
  utl::error FLW 960 "ECO: $message"
}

proc eco::note {text} {
  variable log
  lappend log $text
  puts "ECO: $text"
}

proc eco::um {value} {
  variable dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Centre of an instance
proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco::distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc eco::centroid {points} {
  if {$points eq ""} {
    eco::fail "no points to centre on"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc eco::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register of the RTL by its name, as synthesis kept it (NAME or NAME$...);
# the tie cells that the layout's tie repair names after a register are not
proc eco::register {name} {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {($inst_name eq $name || [string first "${name}\$" $inst_name] == 0)
        && [[$inst getMaster] findMTerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco::fail "register $name matches [llength $found] instances: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

proc eco::q_net {name} {
  set net [[[eco::register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    eco::fail "register $name drives no net"
  }
  return $net
}

# Whether a register's flop holds the complement of its value: one that the
# RTL sets on reset (synthesis names it ..$_DFF_PP1_ and the like) on a flop
# that only resets
proc eco::q_inverted {name} {
  set inst [eco::register $name]
  if {![regexp {\$_(S?DFFE?|DFFSRE?)_[NP][NP]([01])} [$inst getName] -> kind value]} {
    return 0
  }
  set master [$inst getMaster]
  if {$value == 1 && [$master findMTerm RESET_B] ne "NULL" && [$master findMTerm SET_B] eq "NULL"} {
    return 1
  }
  return 0
}

# Nearest copy of a register's value to a place: {net polarity}, polarity
# against the register's value
proc eco::value_near {name place {polarity 0}} {
  set inverted [eco::q_inverted $name]
  if {$polarity eq "any"} {
    lassign [eco::copy_near [eco::q_net $name] $place any] net copy_polarity
    return [list $net [expr {$copy_polarity ^ $inverted}]]
  }
  return [list [lindex [eco::copy_near [eco::q_net $name] $place [expr {$polarity ^ $inverted}]] 0] $polarity]
}

# Nets that carry a register's value at a polarity
proc eco::value_nets {name polarity} {
  return [eco::copy_nets [eco::q_net $name] [expr {$polarity ^ [eco::q_inverted $name]}]]
}

proc eco::is_buffer {master} {
  return [regexp {^sg13g2_buf_[0-9]+$} [$master getName]]
}

proc eco::is_inverter {master} {
  return [regexp {^sg13g2_inv_[0-9]+$} [$master getName]]
}

# Copies of a signal: the net and every net behind buffers and inverters
# from it, each with its polarity (0 true, 1 inverted)
proc eco::copies {net} {
  set result [list [list $net 0]]
  set queue [list [list $net 0]]
  while {$queue ne ""} {
    set queue [lassign $queue item]
    lassign $item current polarity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set flip -1
      if {[eco::is_buffer $master]} {
        set flip 0
      } elseif {[eco::is_inverter $master]} {
        set flip 1
      }
      if {$flip < 0} {
        continue
      }
      set out [[eco::output_iterm $inst] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set item [list $out [expr {$polarity ^ $flip}]]
      lappend result $item
      lappend queue $item
    }
  }
  return $result
}

# Distance from a place to the nearest pin of a net
proc eco::net_distance {net place} {
  set best Inf
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [eco::distance [eco::centre [$iterm getInst]] $place])}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set best [expr {min($best, [eco::distance $point $place])}]
      }
    }
  }
  return $best
}

# Nearest copy of a signal to a place, of the polarity asked for, or of
# either with polarity "any"; returns {net polarity}. A copy counts each
# buffer or inverter stage behind the signal as stage_um of wire, since a
# stage costs about as much delay as that much wire, and a copy whose driver
# already has the kit's fanout limit of loads is passed over.
set eco::stage_um 250.0
set eco::max_fanout 8

proc eco::copy_near {net place {polarity 0}} {
  variable dbu
  variable stage_um
  variable max_fanout
  set best ""
  set best_cost Inf
  foreach item [eco::copies_with_depth $net] {
    lassign $item copy copy_polarity depth
    if {$polarity ne "any" && $copy_polarity != $polarity} {
      continue
    }
    set loads 0
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $max_fanout} {
      continue
    }
    set cost [expr {[eco::net_distance $copy $place] + $depth * $stage_um * $dbu}]
    if {$cost < $best_cost} {
      set best [list $copy $copy_polarity]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    eco::fail "no copy of [$net getName] with polarity $polarity and room for a load"
  }
  return $best
}

# Copies with the count of stages behind the signal
proc eco::copies_with_depth {net} {
  set result [list [list $net 0 0]]
  set queue [list [list $net 0 0]]
  while {$queue ne ""} {
    set queue [lassign $queue item]
    lassign $item current polarity depth
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[eco::is_buffer $master]} {
        set flip 0
      } elseif {[eco::is_inverter $master]} {
        set flip 1
      } else {
        continue
      }
      set out [[eco::output_iterm $inst] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set item [list $out [expr {$polarity ^ $flip}] [expr {$depth + 1}]]
      lappend result $item
      lappend queue $item
    }
  }
  return $result
}

# Spares
# A spare is free while every input still sits on a tie net of its own
# cluster (A0's clusters have one low and one high net, B0's full clusters a
# second low net) and its output drives nothing. A spare flop is free while
# its D and reset are tied; its Q already drives the next flop of its scan
# chain, which it keeps.
proc eco::spare_cluster {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    return ""
  }
  return $cluster
}

proc eco::is_cluster_tie {net cluster} {
  if {$net eq "NULL" || [lsearch -exact [list ${cluster}_low ${cluster}_low2 ${cluster}_high] [$net getName]] < 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set tie [$driver getInst]
  return [expr {[eco::spare_cluster $tie] eq $cluster && [string match sg13g2_tie* [[$tie getMaster] getName]]}]
}

proc eco::is_free {inst} {
  variable used
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    return 0
  }
  set cluster [eco::spare_cluster $inst]
  if {$cluster eq "" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 0
  }
  set flop [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL"} {
        return 0
      }
      continue
    }
    if {![$iterm isInputSignal] || ($flop && $pin ni {D RESET_B})} {
      continue
    }
    if {![eco::is_cluster_tie $net $cluster]} {
      return 0
    }
  }
  return 1
}

# The clock that reaches a clock pin: the port, or the clock gate behind the
# tree's buffers and inverters
proc eco::clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![eco::is_buffer $master] && ![eco::is_inverter $master]} {
      return "gate [$inst getName]"
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Nearest free spare of a kind (sg13g2_KIND) to a place; for a flop, only
# one whose clock comes from the given root. eco::nearest finds it, and
# eco::take also marks it used.
proc eco::nearest {kind place {clock ""}} {
  variable block
  set best NULL
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_$kind" || ![eco::is_free $inst]} {
      continue
    }
    if {$clock ne "" && [eco::clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set distance [eco::distance [eco::centre $inst] $place]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc eco::take {kind place {clock ""}} {
  variable used
  lassign [eco::nearest $kind $place $clock] best best_distance
  if {$best eq "NULL"} {
    eco::fail "no free spare sg13g2_$kind[expr {$clock ne {} ? " on $clock" : {}}]"
  }
  lappend used [$best getName]
  lassign [eco::centre $best] x y
  eco::note "takes [$best getName] (sg13g2_$kind) at [eco::um $x], [eco::um $y] um, [eco::um $best_distance] um from its nets"
  return $best
}

# The tie-high net of a spare's own cluster
proc eco::tie_high {inst} {
  variable block
  set net [$block findNet "[eco::spare_cluster $inst]_high"]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
      || [[[$net getFirstOutput] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tiehi]} {
    eco::fail "no tie-high net in the cluster of [$inst getName]"
  }
  return $net
}

# Connections
proc eco::mark {net} {
  variable touched
  if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}

proc eco::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco::fail "[$inst getName] has no pin $pin"
  }
  # Spare cells are kept from the repairs (dont_touch), which also bars
  # their pins from a change: the mark is lifted for the edit alone.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::mark $old
    $iterm disconnect
  }
  $iterm connect $net
  eco::mark $net
  $inst setDoNotTouch $kept
}

proc eco::new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} {
    eco::fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Output of a spare gate onto a new net
proc eco::drive {inst name} {
  set net [eco::new_net $name]
  eco::connect $inst [[[eco::output_iterm $inst] getMTerm] getName] $net
  return $net
}

# Start and end of a step
# The step records every instance with its master, place and orientation,
# and at its end fails if any of them differs or if the count changed.
proc eco::begin {} {
  variable block
  variable start_cells
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
}

proc eco::route {drc_report} {
  variable block
  variable touched
  variable used
  variable start_cells
  # Wires of the changed nets go, and the incremental global route gives
  # them new guides.
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # Antenna faults may only be cured by layer changes in the routing: a
  # diode or a repeater would be a new instance. ECO_ROUTE_ARGS holds the
  # router's options that ask for that, and ECO_ROUTE_HOOK a script that
  # checks the wiring after the route (both from the make include).
  detailed_route -output_drc $drc_report -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
  set markers [eco::markers $drc_report]
  set antennas [check_antennas]
  set opens 0
  if {[info exists ::env(ECO_ROUTE_HOOK)] && $::env(ECO_ROUTE_HOOK) ne ""} {
    set opens [source $::env(ECO_ROUTE_HOOK)]
  }
  set cells [llength [$block getInsts]]
  eco::note "nets rerouted [llength $touched], route markers $markers, antenna violations $antennas, wiring faults $opens"
  if {$cells != [dict size $start_cells]} {
    eco::fail "the instance count changed from [dict size $start_cells] to $cells"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      eco::fail "new instance $name"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      eco::fail "instance $name changed master, place or orientation"
    }
  }
  if {$markers != 0 || $antennas != 0 || $opens != 0} {
    eco::fail "the route ends with $markers markers, $antennas antenna violations and $opens wiring faults"
  }
}

# Markers in a route report; a report that is missing fails
proc eco::markers {file} {
  if {![file exists $file]} {
    eco::fail "no route report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {violation type} [read $channel]]
  close $channel
  return $count
}

# Gates used by a change, counted and held under the limit
proc eco::count {change limit} {
  variable used
  set gates [llength $used]
  eco::note "$change uses $gates spare cells: [join [lsort $used] {, }]"
  if {$gates >= $limit} {
    eco::fail "$change uses $gates spare cells, at or over the limit of $limit"
  }
  return $gates
}

proc eco::write_log {file} {
  variable log
  set channel [open $file w]
  puts $channel [join $log \n]
  close $channel
}

# Nearest pin of a net to a place
proc eco::pin_near {net place} {
  set best ""
  set best_distance Inf
  foreach iterm [$net getITerms] {
    set point [eco::centre [$iterm getInst]]
    set distance [eco::distance $point $place]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco::fail "net [$net getName] has no pin"
  }
  return $best
}

# Place that a gate aims at: the centre of the nearest pins of the nets it
# joins, and of any fixed points given
proc eco::aim {nets anchor {points {}}} {
  set all $points
  foreach net $nets {
    lappend all [eco::pin_near $net $anchor]
  }
  return [eco::centroid $all]
}

# The net from which a signal is buffered: back through buffers and
# inverters; returns {net polarity}
proc eco::source_of {net} {
  set polarity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net $polarity]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[eco::is_inverter $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![eco::is_buffer $master]} {
      return [list $net $polarity]
    }
    set net [[$inst findITerm A] getNet]
  }
  eco::fail "no source for net [$net getName]"
}

# The copy of a register's reset net nearest a place
proc eco::reset_near {register place} {
  lassign [eco::source_of [[$register findITerm RESET_B] getNet]] root polarity
  return [lindex [eco::copy_near $root $place $polarity] 0]
}

# Nets of the copies of a signal with a polarity
proc eco::copy_nets {net polarity} {
  set nets {}
  foreach item [eco::copies $net] {
    if {[lindex $item 1] == $polarity} {
      lappend nets [[lindex $item 0] getName]
    }
  }
  return $nets
}

# A gate of the design whose inputs sit on the given nets, one on each set
# (a set is a list of net names), with the master matching a pattern;
# returns its output net
proc eco::gate_on {pattern sets} {
  set found [eco::gates_on $pattern $sets]
  if {[llength $found] != 1} {
    eco::fail "[llength $found] gates $pattern sit on the nets asked for"
  }
  return [[eco::output_iterm [lindex $found 0]] getNet]
}

# Every such gate, for a change that makes the signal itself where synthesis
# left none
proc eco::gates_on {pattern sets} {
  variable block
  set found {}
  set first [lindex $sets 0]
  foreach name $first {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![regexp $pattern [[$inst getMaster] getName]] || [lsearch -exact $found $inst] >= 0} {
        continue
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [[$pin getNet] getName]
        }
      }
      set all 1
      foreach set $sets {
        set hit 0
        foreach input $inputs {
          if {[lsearch -exact $set $input] >= 0} {
            set hit 1
          }
        }
        if {!$hit} {
          set all 0
        }
      }
      if {$all} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Points for the timing records: nets and pins whose paths the change
# touched, written for the timing script
proc eco::write_points {file points} {
  set channel [open $file w]
  foreach point $points {
    puts $channel $point
  }
  close $channel
}

# Loads of a register's output that read it, as pins to move: a buffer
# whose loads all read moves as a whole, one with mixed loads gives its
# reading loads. The register's own enable feedback (its D cone) and the
# scan inputs stay. Returns {class pins}, class read, keep or mixed.
proc eco::d_cone {register} {
  set cone {}
  set driver [[[$register findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    eco::fail "nothing drives D of [$register getName]"
  }
  set first [$driver getInst]
  lappend cone [$first getName]
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set second [[$iterm getNet] getFirstOutput]
    if {$second ne "NULL" && ![string match sg13g2_sdf* [[[$second getInst] getMaster] getName]]} {
      lappend cone [[$second getInst] getName]
    }
  }
  return $cone
}

proc eco::read_loads {net cone} {
  set read {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* [$master getName]] && $pin in {SCD SCE}} {
      incr kept
    } elseif {[lsearch -exact $cone [$inst getName]] >= 0} {
      incr kept
    } elseif {[eco::is_inverter $master]} {
      eco::fail "an inverter [$inst getName] reads [$net getName]"
    } elseif {[eco::is_buffer $master]} {
      lassign [eco::read_loads [[eco::output_iterm $inst] getNet] $cone] class pins
      if {$class eq "read"} {
        lappend read $iterm
      } elseif {$class eq "mixed"} {
        incr kept
        lappend read {*}$pins
      } else {
        incr kept
      }
    } else {
      lappend read $iterm
    }
  }
  if {$read eq ""} {
    return [list keep {}]
  }
  return [list [expr {$kept ? "mixed" : "read"}] $read]
}

# Nets by their function
# Each register named is a variable, and every net that is a function of
# those registers alone (through the kit's combinational cells and ties) is
# evaluated over all their values at once, as a truth table held in one
# integer. A net matches a target table, or its complement.
namespace eval eco {
  variable functions {
    inv {Y {~A}}
    buf {X {A}}
    dlygate4sd1 {X {A}}
    dlygate4sd2 {X {A}}
    dlygate4sd3 {X {A}}
    and2 {X {A & B}}
    and3 {X {A & B & C}}
    and4 {X {A & B & C & D}}
    nand2 {Y {~(A & B)}}
    nand3 {Y {~(A & B & C)}}
    nand4 {Y {~(A & B & C & D)}}
    or2 {X {A | B}}
    or3 {X {A | B | C}}
    or4 {X {A | B | C | D}}
    nor2 {Y {~(A | B)}}
    nor3 {Y {~(A | B | C)}}
    nor4 {Y {~(A | B | C | D)}}
    nor2b {Y {~(A | ~B_N)}}
    nand2b {Y {~(~A_N & B)}}
    a21o {X {(A1 & A2) | B1}}
    a21oi {Y {~((A1 & A2) | B1)}}
    a22oi {Y {~((A1 & A2) | (B1 & B2))}}
    a221oi {Y {~((A1 & A2) | (B1 & B2) | C1)}}
    o21ai {Y {~((A1 | A2) & B1)}}
    xor2 {X {(A & ~B) | (~A & B)}}
    xnor2 {Y {~((A & ~B) | (~A & B))}}
    mux2 {X {(A0 & ~S) | (A1 & S)}}
  }
}

# Table of a cell kind's output from its input tables
proc eco::cell_table {kind inputs mask} {
  variable functions
  if {![dict exists $functions $kind]} {
    return ""
  }
  lassign [dict get $functions $kind] output formula
  set text $formula
  dict for {pin value} $inputs {
    set text [regsub -all "\\m$pin\\M" $text $value]
  }
  return [expr "($text) & $mask"]
}

proc eco::kind_of {inst} {
  if {![regexp {^sg13g2_(.*)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
    return ""
  }
  return $kind
}

# Every net that is a function of the registers named alone; returns a dict
# net name -> table, and sets mask to the full table
proc eco::tables {registers mask_name} {
  upvar $mask_name mask
  set count [llength $registers]
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  set tables {}
  set queue {}
  set index 0
  foreach name $registers {
    set width [expr {1 << $index}]
    set table [expr {((1 << $width) - 1) << $width}]
    for {set span [expr {2 * $width}]} {$span < $size} {set span [expr {2 * $span}]} {
      set table [expr {$table | ($table << $span)}]
    }
    set net [eco::q_net $name]
    if {[eco::q_inverted $name]} {
      set table [expr {$table ^ $mask}]
    }
    dict set tables [$net getName] $table
    lappend queue $net
    incr index
  }
  while {$queue ne ""} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [eco::output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $tables [[$out getNet] getName]]} {
        continue
      }
      set inputs {}
      set known 1
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL"} {
          set known 0
          break
        }
        if {[dict exists $tables [$pin_net getName]]} {
          dict set inputs [[$pin getMTerm] getName] [dict get $tables [$pin_net getName]]
          continue
        }
        set driver [$pin_net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
          dict set inputs [[$pin getMTerm] getName] 0
        } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          dict set inputs [[$pin getMTerm] getName] $mask
        } else {
          set known 0
          break
        }
      }
      if {!$known} {
        continue
      }
      set table [eco::cell_table [eco::kind_of $inst] $inputs $mask]
      if {$table eq ""} {
        continue
      }
      dict set tables [[$out getNet] getName] $table
      lappend queue [$out getNet]
    }
  }
  return $tables
}

# Variable tables of the registers named, by name, for a target's formula
proc eco::variables {registers} {
  set result {}
  set size [expr {1 << [llength $registers]}]
  set index 0
  foreach name $registers {
    set width [expr {1 << $index}]
    set table [expr {((1 << $width) - 1) << $width}]
    for {set span [expr {2 * $width}]} {$span < $size} {set span [expr {2 * $span}]} {
      set table [expr {$table | ($table << $span)}]
    }
    lappend result $table
    incr index
  }
  return $result
}

# Nets whose function of the registers equals a target table; returns a
# list of {net polarity}, polarity 1 where the net holds the complement
proc eco::nets_of {tables target mask} {
  set found {}
  dict for {name table} $tables {
    if {$table == $target} {
      lappend found [list [[eco::block] findNet $name] 0]
    } elseif {$table == ($target ^ $mask)} {
      lappend found [list [[eco::block] findNet $name] 1]
    }
  }
  return $found
}

# The net nearest a place among those found, of a polarity
proc eco::nearest_of {found place polarity what} {
  set best NULL
  set best_distance Inf
  foreach item $found {
    lassign $item net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $eco::max_fanout} {
      continue
    }
    set distance [eco::net_distance $net $place]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    eco::fail "no net of $what with polarity $polarity and room for a load"
  }
  return $best
}

# Distance from each spare that a step used to the nearest other pin of each
# net that it joins, for the step's record
proc eco::report_distances {} {
  variable used
  foreach name [lsort $used] {
    set inst [[eco::block] findInst $name]
    set place [eco::centre $inst]
    set parts {}
    set farthest 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set nearest Inf
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set nearest [expr {min($nearest, [eco::distance [eco::centre [$other getInst]] $place])}]
        }
      }
      if {$nearest == Inf} {
        continue
      }
      set farthest [expr {max($farthest, $nearest)}]
      lappend parts "[[$iterm getMTerm] getName] [eco::um $nearest]"
    }
    eco::note "distance $name: farthest [eco::um $farthest] um ([join $parts {, }])"
  }
}
