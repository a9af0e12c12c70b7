# B1 change 1, the DRY_DOWNGRADE bit, THRESHOLDS[12] (design plan, B1).
# Metal-only: spares and ties of B0 alone.
#
# A spare flop on the ungated core clock holds the bit, reset by the core
# reset. Beside it, its load:
#   next = mux2(bit, reg_wdata[12], THRESHOLDS write)
# By the core registers, its read into reg_rdata[12], whose next value is 0
# whenever a register read of THRESHOLDS loads it:
#   read = and4(bit, register read, index 3, tie high)
#   D    = or2(D before, read)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco.tcl]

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
set index3 [expr {[lindex $address 0] & [lindex $address 1] & ($mask ^ [lindex $address 2]) & ($mask ^ [lindex $address 3])}]
set register_read [expr {$access & ($mask ^ $write) & $in_registers}]
set thresholds_write [expr {$access & $write & $in_registers & $index3}]
eco::note "[dict size $tables] nets are functions of the register crossing's access, direction and address"

# The bit's flop
set thresholds [eco::register {u_core_regs.cfg_dry\[0\]}]
set sticky [eco::register u_core_regs.late_codes]
set core_clock [eco::clock_root [$sticky findITerm CLK]]
if {$core_clock ne "port core_clk"} {
  eco::fail "the sticky status bits are clocked from $core_clock, not the core clock port"
}
set lanes {}
foreach lane $::env(ECO_LANES) {
  lappend lanes [eco::centre [eco::register "u_nozzle_select.g_lane\\\[$lane\\\].u_select_lane.table_index\\\[2\\\]"]]
}
set lanes_centre [eco::centroid $lanes]
set aim [eco::centroid [list [eco::centre $thresholds] $lanes_centre]]
set bit_flop [eco::take sdfrbpq_1 $aim $core_clock]
set flop_place [eco::centre $bit_flop]
eco::note "bit flop [$bit_flop getName] on [[[$bit_flop findITerm CLK] getNet] getName], [eco::um [eco::distance $flop_place [eco::centre $thresholds]]] um from u_core_regs.cfg_dry\[0\], [eco::um [eco::distance $flop_place $lanes_centre]] um from the lanes' centre"
set bit [[$bit_flop findITerm Q] getNet]

# Its load
set write_nets [eco::nets_of $tables $thresholds_write $mask]
set next_gate [eco::take mux2_1 $flop_place]
set next [eco::drive $next_gate b1_downgrade_next]
eco::connect $next_gate A0 $bit
eco::connect $next_gate A1 [lindex [eco::value_near {u_reg_crossing.reg_wdata\[12\]} [eco::centre $next_gate]] 0]
eco::connect $next_gate S [eco::nearest_of $write_nets [eco::centre $next_gate] 0 "the THRESHOLDS write"]
eco::connect $bit_flop D $next
eco::connect $bit_flop RESET_B [eco::reset_near $sticky $flop_place]

# Its read
set rdata [eco::register {u_core_regs.reg_rdata\[12\]}]
set rdata_place [eco::centre $rdata]
set read_nets [eco::nets_of $tables $register_read $mask]
set index_nets [eco::nets_of $tables $index3 $mask]
set read_gate [eco::take and4_1 $rdata_place]
set read [eco::drive $read_gate b1_downgrade_read]
eco::connect $read_gate A $bit
eco::connect $read_gate B [eco::nearest_of $read_nets [eco::centre $read_gate] 0 "a register read"]
eco::connect $read_gate C [eco::nearest_of $index_nets [eco::centre $read_gate] 0 "index 3"]
eco::connect $read_gate D [eco::tie_high $read_gate]

set before [[$rdata findITerm D] getNet]
set or_gate [eco::take or2_1 [eco::centroid [list $rdata_place [eco::centre $read_gate]]]]
set rdata_next [eco::drive $or_gate b1_rdata12_next]
eco::connect $or_gate A $before
eco::connect $or_gate B $read
eco::connect $rdata D $rdata_next

eco::report_distances
set gates [eco::count "DRY_DOWNGRADE bit" $limit]

# Points whose paths the change touched, for the timing records
eco::write_points $::env(ECO_POINTS) [list \
  "pin [$bit_flop getName]/D" "pin [$rdata getName]/D" "net [$bit getName]" \
  "net [$before getName]" "net [$read getName]"]

eco::route $::env(REPORTS_DIR)/eco_dry_downgrade_bit_drc.rpt
eco::write_log $::env(ECO_LOG)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
