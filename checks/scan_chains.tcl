# Scan chains traced through the final netlist (openroad -no_init -exit)

set project [file normalize [file join [file dirname [info script]] ..]]
set netlist [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "$project/build/layout/final.v"}]
set parasitics [expr {[info exists ::env(SCAN_SPEF)] ? $::env(SCAN_SPEF) : ""}]
set output_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "$project/build/scan"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set chain_count 8
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ahb_hclk}

source $project/flow/scan.tcl

if {![file readable $netlist]} {
  puts "FAIL  no netlist at $netlist"
  exit 1
}
file mkdir $output_dir

# Views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design ginseng_hdc

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Chain inputs behind a net
# The path from one flop to the next can pass buffers and inverters (port
# buffers, hold repair), and the same net also feeds the flop's functional
# loads, so every buffer and inverter below it is followed.
proc chain_stops {net inverted} {
  set stops {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {$pending ne ""} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend stops [list flop $inst $parity]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master -> kind]} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
        }
      }
    }
  }
  return $stops
}

# Trace each chain
set block [ord::get_db_block]
set lengths {}
set inversions {}
set placed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set parity 0
  set end ""
  set clocks {}
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain: scan_in\[$chain\] is not connected"
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net [$bterm getNet]
  while {1} {
    set stops [chain_stops $net $parity]
    if {[llength $stops] != 1} {
      set names [lmap stop $stops {expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : [lindex $stop 1]}}]
      set end "[llength $stops] next stages behind net [$net getName] ($names)"
      break
    }
    lassign [lindex $stops 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $placed $name]} {
      set end "a loop back to $name (chain [dict get $placed $name])"
      break
    }
    dict set placed $name $chain
    dict set clocks [clock_source [$object findITerm CLK]] 1
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "an unconnected Q at $name"
      break
    }
  }
  lappend lengths $length
  lappend inversions $parity
  result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops from scan_in\[$chain\] to $end"
  set expected [lindex $chain_clocks $chain]
  result [expr {[dict keys $clocks] eq [list $expected]}] "chain $chain: clocked by [dict keys $clocks] (expected $expected)"
}

# Every scan flop on a chain
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $placed [$inst getName]] && [llength $missing] < 5} {
      lappend missing [$inst getName]
    }
  }
}
result [expr {[dict size $placed] == $scan_flops}] "[dict size $placed] of $scan_flops scan flops on the chains $missing"

# Chain lengths for the testbench
set include [open $output_dir/scan_chains.svh w]
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $include

# Delays for the shift simulation
# The netlist has no antenna diodes, so their nets in the parasitics are
# reported missing and skipped.
if {$parasitics ne ""} {
  read_spef $parasitics
}
write_sdf -divider . -no_timestamp -no_version $output_dir/final.sdf

if {$failures > 0} {
  puts "FAIL  $failures scan chain checks failed"
  exit 1
}
puts "pass  every scan chain traced"
