# Figures at global route, and the gate to detailed routing
# The router stops the stage on congestion that it cannot clear. A few gcell
# edges that reach into the layer adjustments' reserve while they still have
# free tracks (GRT-9010) go on, as the placement's check allows. Detailed
# routing also waits for setup at the slow corner and hold at the fast one to
# be nearly met, because its wires change setup by no more than a few tens of
# picoseconds.

set setup_limit -0.05
set hold_limit -0.02

estimate_parasitics -global_routing
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
set summary [open $::env(REPORTS_DIR)/global_route_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.2f ns at the slow corner; hold WNS %.3f ns, TNS %.2f ns at the fast corner" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary

if {$setup_wns < $setup_limit || $hold_wns < $hold_limit} {
  utl::error FLW 950 [format "Global route: setup WNS %.3f ns or hold WNS %.3f ns is past its limit, so detailed routing does not start." \
    $setup_wns $hold_wns]
}
