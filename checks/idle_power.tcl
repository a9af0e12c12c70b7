# Idle against full-load standard-cell power, typical corner (openroad -no_init -exit)
# Idle is read twice: after reset with nothing loaded, and between sheets, in
# the stopped tail of the workload run.

set project [file normalize [file join [file dirname [info script]] ..]]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$project/build/layout/final.def"}]
set constraints [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$project/constraints/func.sdc"}]
set ratio_limit [expr {[info exists ::env(IDLE_RATIO_LIMIT)] ? $::env(IDLE_RATIO_LIMIT) : 0.15}]
set activity_files [dict create \
  workload $::env(WORKLOAD_ACTIVITY) \
  idle $::env(IDLE_ACTIVITY) \
  between $::env(BETWEEN_ACTIVITY)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach file [list $layout_def $constraints {*}[dict values $activity_files]] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}

# Views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $layout_def

# Built tree, extracted wires
# The extraction reaches the power and timing figures only through a SPEF
# written and read back; read straight from the database it gave the
# switching power of pin loads alone. The typical corner takes the rules'
# one nominal model as it is.
set ::clock_tree_built 1
read_sdc $constraints
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
close [file tempfile layout_spef idle_power.spef]
write_spef $layout_spef
set spef_read [catch {read_spef $layout_spef} message]
file delete $layout_spef
if {$spef_read} {
  puts "FAIL  extracted parasitics not read back: $message"
  exit 1
}
set_propagated_clock [all_clocks]
puts [format "note  constraints %s, core_clk period %.3f ns" $constraints [get_property [get_clocks core_clk] period]]
# Every driver that has a load carries parasitics; the drivers left out are
# those of nothing, such as the spare gates' outputs and the unread input.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL  parasitic annotation report not read"
  exit 1
}
set loaded_unannotated {}
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match *nannotated* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    puts "FAIL  unannotated driver $name not found"
    exit 1
  }
  if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend loaded_unannotated $name
  } else {
    incr dangling
  }
}
if {$loaded_unannotated ne "" || $dangling != $unannotated} {
  puts "FAIL  [llength $loaded_unannotated] drivers with loads have no parasitics: [lrange $loaded_unannotated 0 9]"
  exit 1
}
puts "note  parasitics on every driver with a load; $dangling drivers of nothing left out"

# Standard cells only; the SRAMs count against the macro budget
set cells {}
set macros 0
foreach inst [get_cells *] {
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    incr macros
  } elseif {[$inst liberty_cell] ne "NULL"} {
    lappend cells $inst
  }
}
if {$macros != 10 || [llength $cells] == 0} {
  puts "FAIL  expected 10 macros and some standard cells, found $macros and [llength $cells]"
  exit 1
}

# Output pins of standard cells, to see that the activity covers them
set outputs {}
foreach inst $cells {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend outputs $pin
    }
  }
}

set power [dict create]
dict for {run file} $activity_files {
  read_vcd -scope ginseng_hdc_tb/dut $file

  set annotated 0
  foreach pin $outputs {
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }
  set coverage [expr {double($annotated) / [llength $outputs]}]

  set sums {0.0 0.0 0.0 0.0}
  foreach inst $cells {
    set sums [lmap sum $sums value [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $value}}]
  }
  lassign $sums internal switching leakage total
  dict set power $run $total
  puts [format "%-8s  %8.3f mW  internal %7.3f  switching %7.3f  leakage %7.4f  annotated outputs %5.1f%%" \
    $run [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$coverage * 100}]]

  # Nets missed by the activity would take the timer's default rate
  if {$coverage < 0.99} {
    puts "FAIL  $run activity covers [format %.1f [expr {$coverage * 100}]]% of standard-cell outputs"
    exit 1
  }
}

# Idle after reset and idle between sheets, each against printing
set failed 0
foreach run {idle between} {
  set ratio [expr {[dict get $power $run] / [dict get $power workload]}]
  puts [format "ratio     %-8s %6.2f%%  (limit %.2f%%)" $run [expr {$ratio * 100}] [expr {$ratio_limit * 100}]]
  if {$ratio > $ratio_limit} {
    puts "FAIL  $run standard-cell power over the limit"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS  idle standard-cell power"
