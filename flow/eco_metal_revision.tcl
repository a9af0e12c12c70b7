# E1 change 2, METAL_REVISION: CONFIG[11:8] reads 1 (design plan, E1).
# Metal-only: spares and ties of E0 alone.
#
# A read of CONFIG loads reg_rdata[11:8] with 0 in E0, since no field
# answers there. Beside each of the four registers, a spare mux2 takes the
# register's D net and a tie of its own cluster:
#   D[b]  = mux2(D before, tie, CONFIG read)       tie high for bit 8, low else
# so that a later metal change sets any revision by moving ties alone. The
# CONFIG read comes from E0's decode nets:
#   CONFIG read = nor2(~register read, nand2(addr[1:0] = 3, addr[3:2] = 1))
# Each spare is chosen to keep the reach of the others (flow/eco_reach.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] eco_reach.tcl]

set limit $::env(ECO_GATE_LIMIT)
set revision 1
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
lassign [lrange $variables 2 5] address0 address1 address2 address3
set upper 0
foreach table [lrange $variables 6 end] {
  set upper [expr {$upper | $table}]
}
set in_registers [expr {$mask ^ $upper}]
set register_read [expr {$access & ($mask ^ $write) & $in_registers}]
set low_pair [expr {$address0 & $address1}]
set high_pair [expr {$address2 & ($mask ^ $address3)}]
eco::note "[dict size $tables] nets are functions of the register crossing's access, direction and address"

# The CONFIG read, between the four registers
set registers {}
for {set bit 8} {$bit < 12} {incr bit} {
  lappend registers [eco::register "u_core_regs.reg_rdata\\\[$bit\\\]"]
}
set centre [eco::centroid [lmap register $registers {eco::centre $register}]]
set index_gate [eco::take_keeping nand2_1 $centre]
set index7_n [eco::drive $index_gate e1_index7_n]
set place [eco::centre $index_gate]
eco::connect $index_gate A [eco::nearest_of [eco::nets_of $tables $low_pair $mask] $place 0 "address bits 1:0 at 3"]
eco::connect $index_gate B [eco::nearest_of [eco::nets_of $tables $high_pair $mask] $place 0 "address bits 3:2 at 1"]
set decode_gate [eco::take_keeping nor2_1 $place]
set config_read [eco::drive $decode_gate e1_config_read]
set place [eco::centre $decode_gate]
eco::connect $decode_gate A [eco::nearest_of [eco::nets_of $tables $register_read $mask] $place 1 "a register read"]
eco::connect $decode_gate B $index7_n

# One mux2 per bit, each with its own cluster's tie
set points [list "net [$config_read getName]" "net [$index7_n getName]"]
foreach register $registers bit {8 9 10 11} {
  set before [[$register findITerm D] getNet]
  set mux [eco::take_keeping mux2_1 [eco::centre $register]]
  set after [eco::drive $mux e1_rdata${bit}_next]
  if {($revision >> ($bit - 8)) & 1} {
    set tie [eco::tie_high $mux]
  } else {
    set tie [[eco::block] findNet "[eco::spare_cluster $mux]_low"]
    if {$tie eq "NULL" || [[[[$tie getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} {
      eco::fail "no tie-low net in the cluster of [$mux getName]"
    }
  }
  eco::connect $mux A0 $before
  eco::connect $mux A1 $tie
  eco::connect $mux S $config_read
  eco::connect $register D $after
  eco::note "METAL_REVISION\[[expr {$bit - 8}]\]: [$mux getName] on [$tie getName]"
  lappend points "pin [$register getName]/D" "net [$before getName]"
}

eco::report_distances
set gates [eco::count "METAL_REVISION" $limit]
eco::write_points $::env(ECO_POINTS) $points

eco::route $::env(REPORTS_DIR)/eco_metal_revision_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
