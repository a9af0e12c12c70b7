# Timing of the paths that an ECO step touched, before and after it
# (openroad -no_init -exit), one corner a run: setup at the slow corner, hold
# at the fast one. ECO_TIMING_CORNER is slow or fast, ECO_TIMING_DEF the
# layout and ECO_TIMING_LABEL its name in the record. ECO_TIMING_POINTS is
# the step's list of points, one a line: "net NAME" (paths through the net)
# or "pin INST/PIN" (paths through the pin). ECO_TIMING_SDC names the
# functional constraints, A0's by default.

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
set check [expr {$corner eq "slow" ? "max" : "min"}]

set points {}
set channel [open $::env(ECO_TIMING_POINTS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(net|pin) (\S+)$} $line -> kind name]} {
    puts "FAIL  unread point line: $line"
    exit 1
  }
  lappend points [list $kind $name]
}
close $channel

proc slack_of {kind name check} {
  if {$kind eq "net"} {
    set nets [get_nets -quiet $name]
    if {$nets eq ""} {
      return "absent"
    }
    set paths [find_timing_paths -through $nets -path_delay $check -group_path_count 1]
  } else {
    set pins [get_pins -quiet $name]
    if {$pins eq ""} {
      return "absent"
    }
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
  }
  if {$paths eq ""} {
    return "untimed"
  }
  set worst Inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.3f $worst]
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${macro_corner}.lib
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib

set def $::env(ECO_TIMING_DEF)
set label $::env(ECO_TIMING_LABEL)
if {![file exists $def]} {
  puts "FAIL  no layout $def"
  exit 1
}
read_def $def
set ::clock_tree_built 1
if {[info exists ::env(ECO_TIMING_SDC)] && $::env(ECO_TIMING_SDC) ne ""} {
  read_sdc [file normalize $::env(ECO_TIMING_SDC)]
} else {
  read_sdc $project/constraints/func.sdc
}
# The platform's rules hold one nominal model; the slow corner takes wire
# capacitance 12% above it and the fast 12% below, as the sign-off's and the
# hand-off's parasitics do. The extraction reaches the timer only through a
# SPEF written and read back.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set factor [expr {$corner eq "slow" ? 1.12 : 0.88}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
close [file tempfile spef eco_timing.spef]
write_spef $spef
if {[catch {read_spef $spef} message]} {
  puts "FAIL  extracted parasitics not read back: $message"
  exit 1
}
file delete $spef
set_propagated_clock [all_clocks]

set kind_name [expr {$check eq "max" ? "setup" : "hold"}]
foreach point $points {
  puts [format "slack %s %s %s %s %s %s" $label $kind_name $corner {*}$point [slack_of {*}$point $check]]
}
puts [format "slack %s %s %s design all %.3f" $label $kind_name $corner [worst_slack -$check]]
puts "PASS  timing of $label at the $corner corner"
