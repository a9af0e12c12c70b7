# E1 change 1, CLAMPED: STATUS[12] becomes a sticky bit, set on the edge on
# which any channel loads a sample that its trim clamped, and cleared by
# writing 1 through the register crossing (design plan, E1). Metal-only:
# spares and ties of E0 alone.
#
# Each channel, beside its offset stage, from the nand of its offset token and
# the output load (E0 has one) and the sum's three top bits:
#   high     = s13 | s12, E0's own net where the channel has one, else
#              inv(nor2(s13, s12))
#   in_range = nor2(s14, high)
#   event    = nor2(~(token & load), in_range)
# Between the channels:
#   any = nand2(nor2(event0, event1), nor2(event2, event3))
# A spare flop on the ungated core clock, reset by the core reset, holds the
# bit, with beside it
#   clear  = nor2(~STATUS write, ~reg_wdata[12])
#   keep_n = nand2(bit, inv(clear))                  ~(bit & ~clear)
#   next   = nand2(inv(any), keep_n)                 set wins
# and by the core registers its read into reg_rdata[12], whose next value is
# 0 whenever a register read of STATUS loads it:
#   D      = mux2(bit, D before, nand2(register read, index 1))
# Only the gates of every cluster (nand2, nor2, inv) are taken, so that the
# full clusters by the lanes keep their and4, or2 and nor2b, and each spare is
# chosen to keep the reach of the others (flow/eco_reach.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] eco_reach.tcl]

set limit $::env(ECO_GATE_LIMIT)
eco::begin

# Nets of the register decode, by their function of the crossing's registers
set crossing {u_reg_crossing.reg_access u_reg_crossing.reg_write}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend crossing "u_reg_crossing.reg_addr\\\[$bit\\\]"
}
set tables [eco::tables $crossing mask]
set variables [eco::variables $crossing]
set access [lindex $variables 0]
set write [lindex $variables 1]
set address [lrange $variables 2 end]
set upper 0
foreach table [lrange $address 4 end] {
  set upper [expr {$upper | $table}]
}
set in_registers [expr {$mask ^ $upper}]
set index1 [expr {[lindex $address 0] & ($mask ^ [lindex $address 1]) & ($mask ^ [lindex $address 2]) & ($mask ^ [lindex $address 3])}]
set status_write [expr {$access & $write & $in_registers & $index1}]
eco::note "[dict size $tables] nets are functions of the register crossing's access, direction and address"

# Each channel's clamp event
set phase {{u_fire_sequencer.dac_phase\[0\]} {u_fire_sequencer.dac_phase\[1\]}}
set event_gates {}
set event_nets {}
for {set channel 0} {$channel < 4} {incr channel} {
  set unit u_wave_channel$channel
  set token $unit.offset_token
  set sum14 "$unit.offset_sum\\\[14\\\]"
  set sum13 "$unit.offset_sum\\\[13\\\]"
  set sum12 "$unit.offset_sum\\\[12\\\]"
  set registers [concat $phase [list $token $sum14 $sum13 $sum12]]
  set channel_tables [eco::tables $registers channel_mask]
  lassign [eco::variables $registers] phase0 phase1 token_table s14 s13 s12
  set loading [expr {$phase0 & $phase1 & $token_table}]
  set stage [eco::centroid [list [eco::centre [eco::register $sum14]] [eco::centre [eco::register $token]]]]
  set loading_n [eco::nearest_of [eco::nets_of $channel_tables $loading $channel_mask] $stage 1 "channel $channel's token and load"]

  set high_found {}
  foreach item [eco::nets_of $channel_tables [expr {$s13 | $s12}] $channel_mask] {
    if {[lindex $item 1] == 0} {
      lappend high_found $item
    }
  }
  if {$high_found ne ""} {
    set high [eco::nearest_of $high_found $stage 0 "channel $channel's s13 | s12"]
    set high_name [$high getName]
  } else {
    set below_gate [eco::take_keeping nor2_1 [eco::aim [list [eco::q_net $sum13] [eco::q_net $sum12]] $stage]]
    set below [eco::drive $below_gate e1_clamp${channel}_below]
    eco::connect $below_gate A [lindex [eco::value_near $sum13 [eco::centre $below_gate]] 0]
    eco::connect $below_gate B [lindex [eco::value_near $sum12 [eco::centre $below_gate]] 0]
    set high_gate [eco::take_keeping inv_1 [eco::centre $below_gate]]
    set high [eco::drive $high_gate e1_clamp${channel}_high]
    eco::connect $high_gate A $below
    set high_name "a new gate"
  }

  set range_gate [eco::take_keeping nor2_1 [eco::aim [list $high [eco::q_net $sum14]] $stage]]
  set in_range [eco::drive $range_gate e1_clamp${channel}_in_range]
  eco::connect $range_gate A [lindex [eco::value_near $sum14 [eco::centre $range_gate]] 0]
  eco::connect $range_gate B $high

  set event_gate [eco::take_keeping nor2_1 [eco::aim [list $loading_n] $stage [list [eco::centre $range_gate]]]]
  set event [eco::drive $event_gate e1_clamp${channel}_event]
  eco::connect $event_gate A $loading_n
  eco::connect $event_gate B $in_range
  lappend event_gates $event_gate
  lappend event_nets $event
  eco::note "channel $channel: token and load on [$loading_n getName], s13 | s12 on $high_name"
}

set pair_nets {}
set pair_gates {}
foreach {first second} {0 1 2 3} {
  set places [list [eco::centre [lindex $event_gates $first]] [eco::centre [lindex $event_gates $second]]]
  set pair_gate [eco::take_keeping nor2_1 [eco::centroid $places]]
  set pair [eco::drive $pair_gate e1_clamp${first}${second}_none]
  eco::connect $pair_gate A [lindex $event_nets $first]
  eco::connect $pair_gate B [lindex $event_nets $second]
  lappend pair_gates $pair_gate
  lappend pair_nets $pair
}
set any_gate [eco::take_keeping nand2_1 [eco::centroid [lmap gate $pair_gates {eco::centre $gate}]]]
set any [eco::drive $any_gate e1_clamp_any]
eco::connect $any_gate A [lindex $pair_nets 0]
eco::connect $any_gate B [lindex $pair_nets 1]

# The bit's flop, on the ungated core clock between the channels and the
# core registers' read
set sticky [eco::register u_core_regs.late_codes]
set core_clock [eco::clock_root [$sticky findITerm CLK]]
if {$core_clock ne "port core_clk"} {
  eco::fail "the sticky status bits are clocked from $core_clock, not the core clock port"
}
set rdata [eco::register {u_core_regs.reg_rdata\[12\]}]
set rdata_place [eco::centre $rdata]
set write_nets [eco::nets_of $tables $status_write $mask]
set write_n [eco::nearest_of $write_nets $rdata_place 1 "the STATUS write"]
set aim [eco::centroid [list [eco::centre $any_gate] $rdata_place [eco::pin_near $write_n $rdata_place]]]
set bit_flop [eco::take_keeping sdfrbpq_1 $aim $core_clock]
set flop_place [eco::centre $bit_flop]
set bit [[$bit_flop findITerm Q] getNet]
eco::note "bit flop [$bit_flop getName] on [[[$bit_flop findITerm CLK] getNet] getName], [eco::um [eco::distance $flop_place $rdata_place]] um from u_core_regs.reg_rdata\[12\], [eco::um [eco::distance $flop_place [eco::centre $any_gate]]] um from the channels' nand2"

# Its load
set clear_gate [eco::take_keeping nor2_1 $flop_place]
set clear [eco::drive $clear_gate e1_clamp_clear]
eco::connect $clear_gate A [eco::nearest_of $write_nets [eco::centre $clear_gate] 1 "the STATUS write"]
eco::connect $clear_gate B [lindex [eco::value_near {u_reg_crossing.reg_wdata\[12\]} [eco::centre $clear_gate] 1] 0]

set clear_inverter [eco::take_keeping inv_1 $flop_place]
set clear_n [eco::drive $clear_inverter e1_clamp_clear_n]
eco::connect $clear_inverter A $clear

set keep_gate [eco::take_keeping nand2_1 $flop_place]
set keep_n [eco::drive $keep_gate e1_clamp_keep_n]
eco::connect $keep_gate A $bit
eco::connect $keep_gate B $clear_n

set any_inverter [eco::take_keeping inv_1 $flop_place]
set none [eco::drive $any_inverter e1_clamp_none]
eco::connect $any_inverter A $any

set next_gate [eco::take_keeping nand2_1 $flop_place]
set next [eco::drive $next_gate e1_clamp_next]
eco::connect $next_gate A $none
eco::connect $next_gate B $keep_n
eco::connect $bit_flop D $next
eco::connect $bit_flop RESET_B [eco::reset_near $sticky $flop_place]

# Its read
set read_nets [eco::nets_of $tables [expr {$access & ($mask ^ $write) & $in_registers}] $mask]
set index_nets [eco::nets_of $tables [expr {$index1 & $in_registers}] $mask]
if {$index_nets eq ""} {
  set index_nets [eco::nets_of $tables $index1 $mask]
}
set before [[$rdata findITerm D] getNet]
set decode_gate [eco::take_keeping nand2_1 $rdata_place]
set status_read_n [eco::drive $decode_gate e1_status_read_n]
eco::connect $decode_gate A [eco::nearest_of $read_nets [eco::centre $decode_gate] 0 "a register read"]
eco::connect $decode_gate B [eco::nearest_of $index_nets [eco::centre $decode_gate] 0 "index 1"]
set read_gate [eco::take_keeping mux2_1 $rdata_place]
set rdata_next [eco::drive $read_gate e1_rdata12_next]
eco::connect $read_gate A0 $bit
eco::connect $read_gate A1 $before
eco::connect $read_gate S $status_read_n
eco::connect $rdata D $rdata_next

eco::report_distances
set gates [eco::count "CLAMPED" $limit]

# Points whose paths the change touched, for the timing records
set points [list "pin [$bit_flop getName]/D" "pin [$rdata getName]/D" "net [$bit getName]" \
  "net [$before getName]" "net [$any getName]" "net [$status_read_n getName]"]
foreach net $event_nets {
  lappend points "net [$net getName]"
}
eco::write_points $::env(ECO_POINTS) $points

eco::route $::env(REPORTS_DIR)/eco_clamped_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
