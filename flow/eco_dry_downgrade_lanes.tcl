# B1 change 2, the dry downgrade in the lanes (design plan, B1). Metal-only:
# spares and ties of B0 alone.
#
# In each lane, the write-back register takes {n', m', c} and the index
# register {p, c, m'} from the same nets, so the downgrade goes ahead of both,
# on the code's low bit:
#   down = and4(m'[1], m'[0], c[1], bit)          the write-back's D nets
#   c[0] = c[0] & ~down                           nor2b(down, c[0]), or
#                                                 mux2(c[0], tie low, down)
# The write-back's D and the index's load input each take a gate of their
# own beside them, because they can stand 200 um apart and m' comes late.
# The idle count keeps the code as it came, which is not 0 either way. The
# bit reaches the lanes through three spare inverters: one between its flop
# and the lanes, and one at the middle of each half of the lanes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]

set limit $::env(ECO_GATE_LIMIT)
set lanes $::env(ECO_LANES)
eco::begin

# The bit, from the first change
set next [[eco::block] findNet b1_downgrade_next]
if {$next eq "NULL"} {
  eco::fail "no net b1_downgrade_next: the DRY_DOWNGRADE bit is not built"
}
set bit_flop ""
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
    set bit_flop [$iterm getInst]
  }
}
if {$bit_flop eq ""} {
  eco::fail "no flop takes b1_downgrade_next"
}
set bit [[$bit_flop findITerm Q] getNet]
eco::note "the bit is [$bit getName], from [$bit_flop getName]"

# Each lane's gates
set points {}
set lane_gates {}
foreach lane $lanes {
  set prefix "u_nozzle_select.g_lane\\\[$lane\\\].u_select_lane"
  set writeback {}
  for {set bit_index 0} {$bit_index < 4} {incr bit_index} {
    lappend writeback [eco::register "${prefix}.state_writeback\\\[$bit_index\\\]"]
  }
  set index [eco::register "${prefix}.table_index\\\[2\\\]"]
  set d [lmap register $writeback {[$register findITerm D] getNet}]
  set code0 [lindex $d 0]

  # Loads of c[0] to move: the index's load input, then the write-back's D.
  # The index may take c[0] from another copy of its source, behind buffers
  # or an inverter, so every copy is searched; a load on an inverted copy
  # takes ~c[0] | down in place of c[0] & ~down.
  set cone [eco::d_cone $index]
  lassign [eco::source_of $code0] code_source source_polarity
  set write_pins {}
  set index_pins {}
  set index_polarity 0
  foreach item [eco::copies $code_source] {
    lassign $item copy copy_polarity
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$copy eq $code0 && $inst eq [lindex $writeback 0] && [[$iterm getMTerm] getName] eq "D"} {
        lappend write_pins $iterm
      } elseif {[lsearch -exact $cone [$inst getName]] >= 0 && ![eco::is_buffer $master] && ![eco::is_inverter $master]} {
        lappend index_pins $iterm
        set index_polarity [expr {$copy_polarity ^ $source_polarity}]
      }
    }
  }
  if {[llength $write_pins] != 1 || [llength $index_pins] != 1} {
    eco::fail "lane $lane: c\[0\] on [$code0 getName] has [llength $write_pins] write-back and [llength $index_pins] index loads, not one of each"
  }
  set moves [concat $index_pins $write_pins]
  set polarities [list $index_polarity 0]
  eco::note "lane $lane: c\[0\] on [$code0 getName], c\[1\] on [[lindex $d 1] getName], m' on [[lindex $d 3] getName] and [[lindex $d 2] getName], index load on [[[lindex $index_pins 0] getNet] getName] at polarity $index_polarity"

  set places [lmap iterm $moves {eco::centre [$iterm getInst]}]
  set late [lmap net [lrange $d 2 3] {eco::centre [[$net getFirstOutput] getInst]}]
  set down_gate [eco::take and4_1 [eco::centroid [concat $late $places]]]
  set down [eco::drive $down_gate "b1_downgrade_down_$lane"]
  # m' comes last and takes the and4's fastest inputs, A and B (at the slow
  # corner about 40 ps ahead of D); the bit, which comes early, takes D.
  foreach pin {A B C} bit_index {3 2 1} {
    eco::connect $down_gate $pin [lindex [eco::copy_near [lindex $d $bit_index] [eco::centre $down_gate]] 0]
  }

  # A gate beside each load. A nor2b passes down in about 0.21 ns at the
  # slow corner and a mux2's select in about 0.45, so a nor2b is taken up to
  # 60 um farther than the nearest mux2: that much more wire costs the and4
  # about 0.1 ns. The index's load input chooses first, because two more
  # gates (its load mux) follow it to the register.
  foreach iterm $moves place $places name {index write} polarity $polarities {
    if {$polarity} {
      # ~c[0] | down
      set gate [eco::take or2_1 $place]
      set code [eco::drive $gate "b1_downgrade_${name}_code0_$lane"]
      eco::connect $gate A $down
      eco::connect $gate B [$iterm getNet]
      eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $code
      lappend points "net [$code getName]"
      continue
    }
    lassign [eco::nearest nor2b_1 $place] nor_gate nor_distance
    lassign [eco::nearest mux2_1 $place] mux_gate mux_distance
    if {$nor_gate ne "NULL" && $nor_distance <= $mux_distance + 60.0 * $eco::dbu} {
      set gate [eco::take nor2b_1 $place]
      set code [eco::drive $gate "b1_downgrade_${name}_code0_$lane"]
      eco::connect $gate A $down
      eco::connect $gate B_N [lindex [eco::copy_near $code0 [eco::centre $gate]] 0]
    } else {
      set gate [eco::take mux2_1 $place]
      set code [eco::drive $gate "b1_downgrade_${name}_code0_$lane"]
      eco::connect $gate A0 [lindex [eco::copy_near $code0 [eco::centre $gate]] 0]
      eco::connect $gate A1 [[eco::block] findNet "[eco::spare_cluster $gate]_low"]
      eco::connect $gate S $down
    }
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $code
    lappend points "net [$code getName]"
  }

  dict set lane_gates $lane $down_gate
  lappend points "pin [[lindex $writeback 0] getName]/D" "pin [$index getName]/D" \
    "net [[lindex $d 3] getName]" "net [[lindex $d 2] getName]" "net [[lindex $d 1] getName]" \
    "net [$down getName]"
}

# The bit to the lanes: the lanes split by place, west and east half
set order [lsort -real -index 1 [lmap lane $lanes {list $lane [lindex [eco::centre [dict get $lane_gates $lane]] 0]}]]
set half [expr {[llength $order] / 2}]
set groups [list [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}] \
  [lmap item [lrange $order $half end] {lindex $item 0}]]
set group_gates {}
foreach group $groups side {west east} {
  set places [lmap lane $group {eco::centre [dict get $lane_gates $lane]}]
  set gate [eco::take inv_1 [eco::centroid $places]]
  set net [eco::drive $gate "b1_downgrade_bit_$side"]
  foreach lane $group {
    eco::connect [dict get $lane_gates $lane] D $net
  }
  lappend group_gates $gate
  lappend points "net [$net getName]"
}
set root_gate [eco::take inv_1 [eco::centroid [list [eco::centre $bit_flop] [eco::centroid [lmap gate $group_gates {eco::centre $gate}]]]]]
set root [eco::drive $root_gate b1_downgrade_bit_n]
eco::connect $root_gate A $bit
foreach gate $group_gates {
  eco::connect $gate A $root
}
lappend points "net [$root getName]" "net [$bit getName]"

eco::report_distances
set gates [eco::count "dry downgrade" $limit]
eco::write_points $::env(ECO_POINTS) $points

eco::route $::env(REPORTS_DIR)/eco_dry_downgrade_lanes_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
