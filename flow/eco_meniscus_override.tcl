# A1 change 1, meniscus override: a nozzle whose previous and new codes are
# both 3 reads the drop table as meniscus settling, whatever its stored
# meniscus state (design plan, A1 stepping). Metal-only: spares and ties of
# A0 alone.
#
# In each lane, the index register holds {p, c, m'} as in A0, and the table
# read takes the override where the register is read:
#   both    = and4(p[1], p[0], c[1], c[0])       from table_index[5:2]
#   read[1] = nor2b(both, table_index[1])        table_index[1] & ~both
#   read[0] = or2(table_index[0], both)
# The read loads of table_index[1:0] move to read[1:0]; the register's own
# enable feedback and the scan chain stay on its output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]

set limit $::env(ECO_GATE_LIMIT)
set lanes $::env(ECO_LANES)
eco::begin

# Gates whose output reaches a register's D through at most one more gate:
# its enable feedback
proc d_cone {register} {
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

# Loads of a register's output that read it for the table, as pins to move:
# a buffer whose loads all read moves as a whole, one with mixed loads gives
# its reading loads. The register's own feedback and scan inputs stay.
# Returns {class pins}, class read, keep or mixed.
proc read_loads {net cone} {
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
      lassign [read_loads [[eco::output_iterm $inst] getNet] $cone] class pins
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

set points {}
foreach lane $lanes {
  set prefix "u_nozzle_select.g_lane\\\[$lane\\\].u_select_lane.table_index"
  set registers {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend registers [eco::register "${prefix}\\\[$bit\\\]"]
  }
  set q [lmap register $registers {[$register findITerm Q] getNet}]
  foreach register $registers {
    if {[eco::q_inverted [$register getName]]} {
      eco::fail "lane $lane: [$register getName] holds the complement of its value"
    }
  }
  set places [lmap register $registers {eco::centre $register}]

  # The read loads of bits 1 and 0, found before any spare joins
  set moves {}
  foreach bit {1 0} {
    set register [lindex $registers $bit]
    lassign [read_loads [lindex $q $bit] [d_cone $register]] class pins
    if {$pins eq ""} {
      eco::fail "lane $lane: nothing reads table_index\[$bit\] for the table"
    }
    dict set moves $bit $pins
    eco::note "lane $lane: table_index\[$bit\] has [llength $pins] read loads to move"
  }
  set read_places {}
  foreach bit {1 0} {
    foreach iterm [dict get $moves $bit] {
      lappend read_places [eco::centre [$iterm getInst]]
    }
  }
  set anchor [eco::centroid [concat [lrange $places 2 5] $read_places]]

  set both_gate [eco::take and4_1 [eco::aim [lrange $q 2 5] $anchor]]
  set both [eco::drive $both_gate "a1_override_both_$lane"]
  foreach pin {A B C D} bit {5 4 3 2} {
    eco::connect $both_gate $pin [lindex [eco::copy_near [lindex $q $bit] [eco::centre $both_gate]] 0]
  }

  foreach bit {1 0} kind {nor2b_1 or2_1} {
    set loads [lmap iterm [dict get $moves $bit] {eco::centre [$iterm getInst]}]
    set gate [eco::take $kind [eco::centroid [concat [list [lindex $places $bit] [eco::centre $both_gate]] $loads]]]
    set read [eco::drive $gate "a1_override_read${bit}_$lane"]
    # The register's own output net, which keeps its feedback and scan loads
    if {$bit == 1} {
      eco::connect $gate A $both
      eco::connect $gate B_N [lindex $q 1]
    } else {
      eco::connect $gate A [lindex $q 0]
      eco::connect $gate B $both
    }
    foreach iterm [dict get $moves $bit] {
      eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $read
    }
    lappend points "net [$read getName]" "net [[lindex $q $bit] getName]"
  }
  lappend points "net [$both getName]"
}

set gates [eco::count "meniscus override" $limit]
eco::write_points $::env(ECO_POINTS) $points

eco::route $::env(REPORTS_DIR)/eco_meniscus_override_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
