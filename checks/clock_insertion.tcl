# Core clock insertion delay at the slow corner (openroad -no_init -exit)

set project [file normalize [file join [file dirname [info script]] ..]]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$project/build/layout/final.def"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![file exists $layout_def]} {
  puts "FAIL  no layout at $layout_def"
  exit 1
}

# Views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $layout_def

# Built tree, extracted wires
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# Arrival of core_clk at every register and memory clock pin
set latest 0.0
set earliest 1e9
set latest_pin ""
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  # Clock gates sit above the registers in the tree
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_property $clocks full_name] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  incr count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
}
foreach pin [get_pins -hierarchical */A_CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}

if {$count == 0} {
  puts "FAIL  no register clock pin of core_clk found"
  exit 1
}
puts [format "core_clk insertion at the slow corner: %.3f to %.3f ns over %d register clock pins, latest at %s" \
  $earliest $latest $count $latest_pin]
if {$latest > $insertion_limit} {
  puts [format "FAIL  insertion %.3f ns over the limit of %.1f ns" $latest $insertion_limit]
  exit 1
}
puts [format "pass  insertion %.3f ns within %.1f ns" $latest $insertion_limit]
