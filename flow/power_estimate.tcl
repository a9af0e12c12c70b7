# Power of a layout stage at the typical corner, on a simulated activity
# (openroad -no_init -exit). Writes each standard cell's and memory's power
# as a table with the columns of the sign-off's per-instance report, for
# flow/power_breakdown.py.
#
#   LAYOUT_DEF     the stage's DEF (placement, clock tree or final)
#   LAYOUT_SDC     the functional constraints
#   ACTIVITY       VCD of the bench's workload on the stage's netlist
#   PARASITICS     estimate (from placement, the platform's wire figures) or
#                  extract (from routed wires)
#   POWER_TABLE    the table to write
# A standard-cell output without activity from the VCD fails the estimate,
# since the timer would give it a default rate; the ungated clock nets take
# the clock's own rate from the constraints.

foreach name {LAYOUT_DEF LAYOUT_SDC ACTIVITY PARASITICS POWER_TABLE} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach file [list $::env(LAYOUT_DEF) $::env(LAYOUT_SDC) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
switch $::env(PARASITICS) {
  estimate {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef power_estimate.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    puts "FAIL  PARASITICS is estimate or extract, not $::env(PARASITICS)"
    exit 1
  }
}
set_propagated_clock [all_clocks]
read_vcd -scope ginseng_hdc_tb/dut $::env(ACTIVITY)

# Activity on every standard-cell output that drives a net
set outputs 0
set annotated 0
set cells {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  lappend cells $inst
  # The memories' outputs come from their models' scopes; their power
  # counts, their outputs not
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {user vcd saif clock}} {
      incr annotated
    }
  }
}
set coverage [expr {double($annotated) / max($outputs, 1)}]
if {$coverage < 0.99} {
  puts [format "FAIL  the activity covers %.1f%% of standard-cell outputs" [expr {$coverage * 100}]]
  exit 1
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst $cells {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage sum
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $sum] \t]
  set total [expr {$total + $sum}]
}
close $table
puts [format "power  %.3f mW at the typical corner (%s parasitics), activity on %.1f%% of standard-cell outputs" \
  [expr {$total * 1e3}] $::env(PARASITICS) [expr {$coverage * 100}]]
