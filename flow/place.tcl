# Placement repair, spare cells and scan chains, once the detailed placement
# has settled where the cells lie

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan.tcl]

# Slew limit of the layout
# Sign-off reads the slow corner with the widest wire values, on which a
# long net with a slow edge ends up far later than the estimates here. The
# repairs therefore keep every edge under 0.6 ns, a quarter of the library's
# limit.
set_max_transition 0.6 [current_design]

# Setup at the slow corner, ahead of the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# Spares go in after the repairs and a first legalization, so that every cell
# that they must reach already stands where it will stay, and the chains take
# the spare flops in.
detailed_placement
source [file join $flow_dir spares.tcl]
set chain_count [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in*}]]
stitch_scan_chains $chain_count
global_connect

# Buffer trees for scan_en and the chains
estimate_parasitics -placement
repair_design
detailed_placement

# Spares for cells that legalization and the repairs left out of reach
spares::cover_far_cells $lean_cells

# Ungated leaf of each spare flop, from the flop's own place
# The clusters chose their branch from their centres with the spare reach,
# before legalization reordered them, and a spare flop then stood on a gated
# branch 79.5 um from an ungated register (run route-7). Each spare flop now
# takes the ungated branch where an ungated register lies within the reach
# of 80 um and a margin of 10 um for the moves of the tree's and the repairs'
# legalizations. More spare flops on the ungated branch cost idle power only.
proc ungated_spare_flops {radius} {
  set block [ord::get_db_block]
  set registers {}
  set flops {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[string match spare_*_flop [$inst getName]]} {
      lappend flops $inst
    } elseif {[clock_source $clock_pin] eq "core_clk" && [spares::is_ungated $clock_pin]} {
      lappend registers [list [$clock_pin getNet] {*}[flop_location $inst]]
    }
  }
  set moved 0
  set ungated 0
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {[spares::is_ungated $clock_pin]} {
      incr ungated
      continue
    }
    lassign [spares::nearest_leaf $registers {*}[flop_location $flop]] net distance
    if {$net ne "" && $distance <= $radius} {
      $clock_pin connect $net
      incr moved
      incr ungated
    }
  }
  utl::info FLW 936 "Spares: $ungated of [llength $flops] spare flops on the ungated branch, $moved moved there from their own places."
}
ungated_spare_flops [expr {90.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
spares::report
