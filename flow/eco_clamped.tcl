# E1 change 1, CLAMPED: STATUS[15:12] become one sticky bit per channel,
# set on the edge on which the channel loads a sample that its trim clamped,
# and cleared by writing 1 through the register crossing (design plan, E1).
# Metal-only: spares and ties of E0 alone.
#
# Each channel, beside its offset stage, from the nand of its offset token
# and the output load (E0 has one) and the sum's bits 13 and 12, which are
# out of range exactly when one is set:
#   in_range = nor2(s13, s12), E0's own net where the channel has one
#   event    = nor2(~(token & load), in_range)
# A spare flop on the ungated core clock, reset by the core reset, holds the
# channel's bit. By the STATUS write's driver
#   clear = STATUS write and reg_wdata[12 + c]: nor2 of the complements, or
#           nor2b(~STATUS write, reg_wdata[12 + c])
# and near the flop
#   keep  = nor2b(clear, bit)                        bit & ~clear
#   next  = or2(event, keep)                         set wins
# and by the core registers its read into reg_rdata[12 + c], whose next value
# is 0 whenever a register read of STATUS loads it:
#   D     = mux2(bit, D before, nand2(register read, index 1))
# The nand2 is shared. Each spare but the flops is chosen to keep the reach
# of the others (flow/eco_reach.tcl); a flop is taken from a full cluster.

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

# The STATUS read, shared by the four bits' read muxes
set sticky [eco::register u_core_regs.late_codes]
set core_clock [eco::clock_root [$sticky findITerm CLK]]
if {$core_clock ne "port core_clk"} {
  eco::fail "the sticky status bits are clocked from $core_clock, not the core clock port"
}
set read_nets [eco::nets_of $tables [expr {$access & ($mask ^ $write) & $in_registers}] $mask]
set index_nets [eco::nets_of $tables $index1 $mask]
set write_nets [eco::nets_of $tables $status_write $mask]
set read_places {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend read_places [eco::centre [eco::register "u_core_regs.reg_rdata\\\[[expr {12 + $channel}]\\\]"]]
}
set decode_gate [eco::take_keeping nand2_1 [eco::centroid $read_places]]
set status_read_n [eco::drive $decode_gate e1_status_read_n]
eco::connect $decode_gate A [eco::nearest_of $read_nets [eco::centre $decode_gate] 0 "a register read"]
eco::connect $decode_gate B [eco::nearest_of $index_nets [eco::centre $decode_gate] 0 "index 1"]
set points [list "net [$status_read_n getName]"]

# The bit's flop: the free one on the given clock nearest the place among
# those whose cluster still has its nor2b and or2, so that the keep and next
# gates stand beside it. A lean cluster's flop, taken for the reach it kept,
# left both 370 um and more away (run e1-4).
proc full_cluster_flop {place clock} {
  set best ""
  set best_distance Inf
  foreach inst [[eco::block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![eco::is_free $inst]
        || [eco::clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set cluster [eco::spare_cluster $inst]
    set complete 1
    foreach kind {nor2b or2} {
      set gate [[eco::block] findInst ${cluster}_$kind]
      if {$gate eq "NULL" || ![eco::is_free $gate]} {
        set complete 0
      }
    }
    set distance [eco::distance [eco::centre $inst] $place]
    if {$complete && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco::fail "no free flop on $clock in a cluster with its nor2b and or2"
  }
  lappend eco::used [$best getName]
  lappend eco::reach_cells [eco::centre $best]
  lassign [eco::centre $best] x y
  eco::note "takes [$best getName] (sg13g2_sdfrbpq_1) at [eco::um $x], [eco::um $y] um, [eco::um $best_distance] um from its nets, in a full cluster"
  return $best
}

set phase {{u_fire_sequencer.dac_phase\[0\]} {u_fire_sequencer.dac_phase\[1\]}}
for {set channel 0} {$channel < 4} {incr channel} {
  set bit_index [expr {12 + $channel}]

  # The channel's clamp event, beside its offset stage
  set unit u_wave_channel$channel
  set token $unit.offset_token
  set sum13 "$unit.offset_sum\\\[13\\\]"
  set sum12 "$unit.offset_sum\\\[12\\\]"
  set registers [concat $phase [list $token $sum13 $sum12]]
  set channel_tables [eco::tables $registers channel_mask]
  lassign [eco::variables $registers] phase0 phase1 token_table s13 s12
  set loading [expr {$phase0 & $phase1 & $token_table}]
  set stage [eco::centroid [list [eco::centre [eco::register $sum13]] [eco::centre [eco::register $token]]]]
  set loading_n [eco::nearest_of [eco::nets_of $channel_tables $loading $channel_mask] $stage 1 "channel $channel's token and load"]

  set range_found {}
  foreach item [eco::nets_of $channel_tables [expr {$s13 | $s12}] $channel_mask] {
    if {[lindex $item 1] == 1} {
      lappend range_found $item
    }
  }
  if {$range_found ne ""} {
    set in_range [eco::nearest_of $range_found $stage 1 "channel $channel's ~(s13 | s12)"]
    set range_name [$in_range getName]
  } else {
    set range_gate [eco::take_keeping nor2_1 [eco::aim [list [eco::q_net $sum13] [eco::q_net $sum12]] $stage]]
    set in_range [eco::drive $range_gate e1_clamp${channel}_in_range]
    eco::connect $range_gate A [lindex [eco::value_near $sum13 [eco::centre $range_gate]] 0]
    eco::connect $range_gate B [lindex [eco::value_near $sum12 [eco::centre $range_gate]] 0]
    set range_name "a new gate"
  }
  set event_gate [eco::take_keeping nor2_1 [eco::aim [list $loading_n $in_range] $stage]]
  set event [eco::drive $event_gate e1_clamp${channel}_event]
  eco::connect $event_gate A $loading_n
  eco::connect $event_gate B $in_range
  eco::note "channel $channel: token and load on [$loading_n getName], ~(s13 | s12) on $range_name"

  # The bit's flop, on the ungated core clock between the channel and the
  # read
  set rdata [eco::register "u_core_regs.reg_rdata\\\[$bit_index\\\]"]
  set rdata_place [eco::centre $rdata]
  set write_n [eco::nearest_of $write_nets $rdata_place 1 "the STATUS write"]
  set aim [eco::centroid [list [eco::centre $event_gate] $rdata_place [eco::pin_near $write_n $rdata_place]]]
  set bit_flop [full_cluster_flop $aim $core_clock]
  set flop_place [eco::centre $bit_flop]
  set bit [[$bit_flop findITerm Q] getNet]
  eco::note "bit flop $channel [$bit_flop getName] on [[[$bit_flop findITerm CLK] getNet] getName], [eco::um [eco::distance $flop_place $rdata_place]] um from u_core_regs.reg_rdata\[$bit_index\], [eco::um [eco::distance $flop_place [eco::centre $event_gate]]] um from channel $channel's event gate"

  # Its load. The clear stands by the STATUS write's driver, a small gate
  # that the four clears share: beside the four flops, 300 um and more apart,
  # they hung 211 fF on it (1.95 ns of slew, run e1-4).
  set write_place [eco::centre [[$write_n getFirstOutput] getInst]]
  lassign [eco::value_near "u_reg_crossing.reg_wdata\\\[$bit_index\\\]" $write_place any] data data_polarity
  if {$data_polarity == 1} {
    set clear_gate [eco::take_keeping nor2_1 $write_place]
    set clear [eco::drive $clear_gate e1_clamp${channel}_clear]
    eco::connect $clear_gate A [eco::nearest_of $write_nets [eco::centre $clear_gate] 1 "the STATUS write"]
    eco::connect $clear_gate B $data
  } else {
    set clear_gate [eco::take_keeping nor2b_1 $write_place]
    set clear [eco::drive $clear_gate e1_clamp${channel}_clear]
    eco::connect $clear_gate A [eco::nearest_of $write_nets [eco::centre $clear_gate] 1 "the STATUS write"]
    eco::connect $clear_gate B_N $data
  }

  set keep_gate [eco::take_keeping nor2b_1 $flop_place]
  set keep [eco::drive $keep_gate e1_clamp${channel}_keep]
  eco::connect $keep_gate A $clear
  eco::connect $keep_gate B_N $bit

  set next_gate [eco::take_keeping or2_1 $flop_place]
  set next [eco::drive $next_gate e1_clamp${channel}_next]
  eco::connect $next_gate A $event
  eco::connect $next_gate B $keep
  eco::connect $bit_flop D $next
  eco::connect $bit_flop RESET_B [eco::reset_near $sticky $flop_place]

  # Its read
  set before [[$rdata findITerm D] getNet]
  set read_gate [eco::take_keeping mux2_1 $rdata_place]
  set rdata_next [eco::drive $read_gate e1_rdata${bit_index}_next]
  eco::connect $read_gate A0 $bit
  eco::connect $read_gate A1 $before
  eco::connect $read_gate S $status_read_n
  eco::connect $rdata D $rdata_next

  lappend points "pin [$bit_flop getName]/D" "pin [$rdata getName]/D" "net [$bit getName]" \
    "net [$before getName]" "net [$event getName]"
}

eco::report_distances
set gates [eco::count "CLAMPED" $limit]

# Points whose paths the change touched, for the timing records
eco::write_points $::env(ECO_POINTS) $points

eco::route $::env(REPORTS_DIR)/eco_clamped_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
