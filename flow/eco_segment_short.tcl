# A1 change 2, SEGMENT_SHORT: STATUS[10] becomes a sticky bit, set one cycle
# after a strobe leaves while a beat of the plane that it latches is unsent,
# and cleared by writing 1 through the register crossing (design plan, A1
# stepping). Metal-only: spares and ties of A0 alone.
#
# East, beside the streamer's output registers:
#   idle    = nor2(fetch_valid, word_valid)
#   taken   = inv(mask_valid & ~mask_ready)                  the output's load enable
#   drained = and4(~job_active, idle, taken, offer count zero)   no beat unsent
#   event   = strobe & ~drained                               nor2b, or nor2 on ~strobe
#   a spare flop on the streamer's clock, reset by the core reset, holds it.
# By the core registers:
#   clear   = and4(STATUS decode, register write, reg_wdata[10], tie high)
#   keep    = nor2b(clear, bit)                                bit & ~clear
#   next    = or2(event, keep)                                 set wins
#   a spare flop on the ungated core clock, reset by the core reset, holds
#   the bit, and its output takes the place of the tie on the STATUS[10] read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]

set limit $::env(ECO_GATE_LIMIT)
eco::begin

# East
set output_register [eco::register u_mask_streamer.mask_valid]
set stream_clock [eco::clock_root [$output_register findITerm CLK]]
set event_flop [eco::take sdfrbpq_1 [eco::centre $output_register] $stream_clock]
set east [eco::centre $event_flop]

# Registers are read by their value: a flop that holds the complement (a
# register set on reset) is read through a copy of the other polarity.
set job_active u_mask_streamer.job_active
set fetch_valid u_mask_streamer.fetch_valid
set word_valid u_mask_streamer.word_valid
set strobe u_fire_sequencer.strobe

# mask_valid & ~mask_ready, the output register's held beat (~output_take).
# Synthesis does not always leave that gate standing alone. Then a spare
# mux2 beside the output register makes it, from the cluster's tie low:
#   held = mux2(mask_valid, low, mask_ready)
set mask_ready [[eco::block] findNet mask_ready]
set held_gates [eco::gates_on {^sg13g2_nor2_[0-9]+$} [list \
  [eco::value_nets u_mask_streamer.mask_valid 1] [eco::copy_nets $mask_ready 0]]]
if {[llength $held_gates] > 1} {
  eco::fail "[llength $held_gates] gates make the held beat"
} elseif {[llength $held_gates] == 1} {
  set held_beat [[eco::output_iterm [lindex $held_gates 0]] getNet]
} else {
  set held_gate [eco::take mux2_1 $east]
  set held_beat [eco::drive $held_gate a1_segment_held]
  set held_low [[eco::block] findNet "[eco::spare_cluster $held_gate]_low"]
  if {$held_low eq "NULL" || [[[[$held_low getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} {
    eco::fail "no tie-low net in the cluster of [$held_gate getName]"
  }
  eco::connect $held_gate A0 [lindex [eco::value_near u_mask_streamer.mask_valid [eco::centre $held_gate]] 0]
  eco::connect $held_gate A1 $held_low
  # mask_ready from behind its port buffer: a gate on the port's own net
  # would meet the port without a buffer
  set ready_copy ""
  set ready_cost Inf
  foreach item [eco::copies $mask_ready] {
    lassign $item copy copy_polarity
    if {$copy eq $mask_ready || $copy_polarity != 0} {
      continue
    }
    set cost [eco::net_distance $copy [eco::centre $held_gate]]
    if {$cost < $ready_cost} {
      set ready_copy $copy
      set ready_cost $cost
    }
  }
  if {$ready_copy eq ""} {
    eco::fail "no copy of mask_ready behind its port buffer"
  }
  eco::connect $held_gate S $ready_copy
}
# Offer count zero: the queue holds no word once the retiring one is counted
set count_zero [eco::gate_on {^sg13g2_nor3_[0-9]+$} [list \
  [eco::value_nets {u_mask_streamer.queue_count\[1\]} 0] \
  [eco::value_nets {u_mask_streamer.queue_count\[2\]} 0]]]
eco::note "held beat on [$held_beat getName], offer count zero on [$count_zero getName]"

set idle_gate [eco::take nor2_1 [eco::aim [list [eco::q_net $fetch_valid] [eco::q_net $word_valid]] $east [list $east]]]
set idle [eco::drive $idle_gate a1_segment_idle]
foreach pin {A B} register [list $fetch_valid $word_valid] {
  eco::connect $idle_gate $pin [lindex [eco::value_near $register [eco::centre $idle_gate]] 0]
}

set taken_gate [eco::take inv_1 [eco::aim [list $held_beat] $east [list $east]]]
set taken [eco::drive $taken_gate a1_segment_taken]
eco::connect $taken_gate A [lindex [eco::copy_near $held_beat [eco::centre $taken_gate]] 0]

set drained_gate [eco::take and4_1 [eco::aim [list [eco::q_net $job_active] $count_zero] $east \
  [list $east [eco::centre $idle_gate] [eco::centre $taken_gate]]]]
set drained [eco::drive $drained_gate a1_segment_drained]
eco::connect $drained_gate A [lindex [eco::value_near $job_active [eco::centre $drained_gate] 1] 0]
eco::connect $drained_gate B $idle
eco::connect $drained_gate C $taken
eco::connect $drained_gate D [lindex [eco::copy_near $count_zero [eco::centre $drained_gate]] 0]

# The strobe's nearest copy decides the gate: nor2b on the strobe, or nor2
# on its complement
lassign [eco::value_near $strobe [eco::aim {} $east [list $east [eco::centre $drained_gate]]] any] \
  strobe_copy strobe_polarity
if {$strobe_polarity == 0} {
  set event_gate [eco::take nor2b_1 [eco::aim [list $strobe_copy] $east [list $east [eco::centre $drained_gate]]]]
  eco::connect $event_gate A $drained
  eco::connect $event_gate B_N $strobe_copy
} else {
  set event_gate [eco::take nor2_1 [eco::aim [list $strobe_copy] $east [list $east [eco::centre $drained_gate]]]]
  eco::connect $event_gate A $drained
  eco::connect $event_gate B $strobe_copy
}
set event [eco::drive $event_gate a1_segment_event]
eco::connect $event_flop D $event
eco::connect $event_flop RESET_B [eco::reset_near $output_register $east]
set event_q [[$event_flop findITerm Q] getNet]

# By the core registers
# The clears of STATUS[8] and [9] share two nets, the STATUS decode and the
# register write, which the new bit's clear takes too.
proc cone_inputs {register} {
  set names {}
  set d_driver [[[$register findITerm D] getNet] getFirstOutput]
  foreach iterm [[$d_driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend names [[$input getNet] getName]
      }
    }
  }
  return $names
}
set late_codes [eco::register u_core_regs.late_codes]
set shared {}
set line_length_inputs [cone_inputs [eco::register u_core_regs.line_length]]
foreach name [cone_inputs $late_codes] {
  if {[lsearch -exact $line_length_inputs $name] >= 0 && [lsearch -exact $shared $name] < 0} {
    lappend shared $name
  }
}
# Synthesis may also have joined the two into one net. That net meets
# reg_wdata[8] in one gate of the STATUS[8] clear, where the two are ANDed,
# so it is active at the level at which reg_wdata[8] comes in (a pin named
# _N inverts).
if {[llength $shared] < 1 || [llength $shared] > 2} {
  eco::fail "the clears of STATUS\[8\] and \[9\] share [llength $shared] nets, not one or two: $shared"
}
set shared_low 0
if {[llength $shared] == 1} {
  set wdata8 {u_reg_crossing.reg_wdata\[8\]}
  set wdata8_levels {}
  foreach item [eco::copies [eco::q_net $wdata8]] {
    dict set wdata8_levels [[lindex $item 0] getName] [expr {[lindex $item 1] ^ [eco::q_inverted $wdata8]}]
  }
  set levels {}
  foreach iterm [[[eco::block] findNet [lindex $shared 0]] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set shared_bubble [string match *_N [[$iterm getMTerm] getName]]
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [dict exists $wdata8_levels [[$pin getNet] getName]]} {
        set bubble [string match *_N [[$pin getMTerm] getName]]
        lappend levels [expr {[dict get $wdata8_levels [[$pin getNet] getName]] ^ $bubble ^ $shared_bubble}]
      }
    }
  }
  if {[llength [lsort -unique $levels]] != 1} {
    eco::fail "the joined clear net [lindex $shared 0] meets reg_wdata\[8\] at [llength $levels] levels: $levels"
  }
  set shared_low [lindex $levels 0]
}
# The read gate of STATUS[10] is the one gate in the fan-in of reg_rdata[10]
# with an input on a tie low that no spare cluster owns (the RTL's tie, which
# the flow's tie repair renames after its load).
set read_pins {}
set seen {}
set front [list [[eco::register {u_core_regs.reg_rdata\[10\]}] findITerm D]]
for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
  set next {}
  foreach pin $front {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    if {[lsearch -exact $seen [$gate getName]] >= 0 || [[$gate getMaster] findMTerm Q] ne "NULL"} {
      continue
    }
    lappend seen [$gate getName]
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[[$input getNet] getFirstOutput] getInst]
      if {[[$source getMaster] getName] eq "sg13g2_tielo" && [eco::spare_cluster $source] eq ""} {
        lappend read_pins $input
      } else {
        lappend next $input
      }
    }
  }
  set front $next
}
if {[llength $read_pins] != 1} {
  eco::fail "[llength $read_pins] tie inputs sit in the fan-in of reg_rdata\[10\], not one"
}
set read_pin [lindex $read_pins 0]
set read_gate [$read_pin getInst]
set status_tie [[[[$read_pin getNet] getFirstOutput] getInst] getName]
eco::note "STATUS\[10\] read gate [$read_gate getName] pin [[$read_pin getMTerm] getName], tie $status_tie"

set core_clock [eco::clock_root [$late_codes findITerm CLK]]
set bit_flop [eco::take sdfrbpq_1 [eco::centre $read_gate] $core_clock]
set top [eco::centre $bit_flop]
set bit [[$bit_flop findITerm Q] getNet]
set wdata {u_reg_crossing.reg_wdata\[10\]}

# The bit's next-state gates stand beside its flop, in the core registers'
# cluster, and fetch their inputs from there.
if {$shared_low} {
  # clear = mux2(reg_wdata[10], low, joined), which leaves the few nor2b
  # spares to the meniscus override
  set clear_gate [eco::take mux2_1 $top]
  set clear [eco::drive $clear_gate a1_segment_clear]
  set clear_low [[eco::block] findNet "[eco::spare_cluster $clear_gate]_low"]
  if {$clear_low eq "NULL" || [[[[$clear_low getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} {
    eco::fail "no tie-low net in the cluster of [$clear_gate getName]"
  }
  eco::connect $clear_gate A0 [lindex [eco::value_near $wdata [eco::centre $clear_gate]] 0]
  eco::connect $clear_gate A1 $clear_low
  eco::connect $clear_gate S [lindex [eco::copy_near [[eco::block] findNet [lindex $shared 0]] [eco::centre $clear_gate]] 0]
} else {
  set clear_gate [eco::take and4_1 $top]
  set clear [eco::drive $clear_gate a1_segment_clear]
  foreach pin {A B} name $shared {
    if {$name eq ""} {
      eco::connect $clear_gate $pin [eco::tie_high $clear_gate]
    } else {
      eco::connect $clear_gate $pin [lindex [eco::copy_near [[eco::block] findNet $name] [eco::centre $clear_gate]] 0]
    }
  }
  eco::connect $clear_gate C [lindex [eco::value_near $wdata [eco::centre $clear_gate]] 0]
  eco::connect $clear_gate D [eco::tie_high $clear_gate]
}

set keep_gate [eco::take nor2b_1 $top]
set keep [eco::drive $keep_gate a1_segment_keep]
eco::connect $keep_gate A $clear
eco::connect $keep_gate B_N $bit

set next_gate [eco::take or2_1 $top]
set next [eco::drive $next_gate a1_segment_next]
eco::connect $next_gate A $event_q
eco::connect $next_gate B $keep
eco::connect $bit_flop D $next
eco::connect $bit_flop RESET_B [eco::reset_near $late_codes $top]
eco::connect $read_gate [[$read_pin getMTerm] getName] $bit

set gates [eco::count "SEGMENT_SHORT" $limit]

# Points whose paths the change touched, for the timing records
eco::write_points $::env(ECO_POINTS) [list \
  "pin [$event_flop getName]/D" "pin [$bit_flop getName]/D" \
  "net [[eco::q_net $job_active] getName]" "net [[eco::q_net $fetch_valid] getName]" \
  "net [[eco::q_net $word_valid] getName]" "net [$held_beat getName]" "net [$count_zero getName]" \
  "net [[eco::q_net $strobe] getName]" \
  "net [[[$output_register findITerm Q] getNet] getName]" \
  "pin [$read_gate getName]/[[$read_pin getMTerm] getName]" \
  "net [[eco::q_net $wdata] getName]" {*}[lmap name $shared {string cat "net " $name}]]

eco::route $::env(REPORTS_DIR)/eco_segment_short_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
