# Clock at the pin of a spare flop that an ECO step took, against the other
# sinks of its leaf, in a final layout (openroad -no_init -exit), one corner
# a run. ECO_TIMING_CORNER, ECO_TIMING_DEF and ECO_TIMING_SDC as for
# eco_timing.tcl; ECO_CLOCK_FLOPS names the flops.

set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(ECO_TIMING_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corner_files($corner)]} {
  puts "FAIL  corner $corner is neither slow nor fast"
  exit 1
}
lassign $corner_files($corner) cells macro_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${macro_corner}.lib
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_def $::env(ECO_TIMING_DEF)
read_sdc [file normalize $::env(ECO_TIMING_SDC)]

# Parasitics as in eco_timing.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set factor [expr {$corner eq "slow" ? 1.12 : 0.88}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
close [file tempfile spef eco_clock_pin.spef]
write_spef $spef
if {[catch {read_spef $spef} message]} {
  puts "FAIL  extracted parasitics not read back: $message"
  exit 1
}
file delete $spef
set_propagated_clock [all_clocks]
# Arrivals are read only from a timed graph
worst_slack -max

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrivals at the sinks below a clock net, through the tree's buffers and
# inverters (cells with one input), but one pin
proc tree_sinks {net skipped} {
  set arrivals {}
  foreach sink [get_pins -of_objects $net] {
    if {[get_property $sink direction] ne "input" || [get_full_name $sink] eq $skipped} {
      continue
    }
    set cell [get_cells -of_objects $sink]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend arrivals {*}[tree_sinks [get_nets -of_objects $outputs] $skipped]
    } else {
      lappend arrivals [get_property $sink arrival_max_rise]
    }
  }
  return $arrivals
}

foreach flop $::env(ECO_CLOCK_FLOPS) {
  set pin [get_pins -quiet $flop/CLK]
  if {$pin eq ""} {
    puts "FAIL  no clock pin $flop/CLK"
    exit 1
  }
  set own [arrival $flop/CLK]
  set slew [get_property $pin slew_max_rise]
  set leaf [get_nets -of_objects $pin]
  set others [tree_sinks $leaf $flop/CLK]
  set compared "its leaf"
  # A flop alone on its leaf is set against the sinks of the nearest
  # branch point above it: the tree's buffers are climbed until a net
  # drives more than one of them.
  set net $leaf
  while {$others eq ""} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set input [get_pins -quiet -of_objects $driver -filter "direction == input"]
    if {[llength $input] != 1} {
      puts "FAIL  no other sink in the tree near $flop"
      exit 1
    }
    set net [get_nets -of_objects $input]
    set others [tree_sinks $net $flop/CLK]
    set compared "the branch from [get_full_name $net]"
  }
  set low [tcl::mathfunc::min {*}$others]
  set high [tcl::mathfunc::max {*}$others]
  puts [format "clock %s %s on %s: arrival %.3f ns, slew %.3f ns; %d sinks of %s %.3f to %.3f ns" \
    $corner $flop [get_full_name $leaf] $own $slew [llength $others] $compared $low $high]
}
puts "PASS  clock pins at the $corner corner"
