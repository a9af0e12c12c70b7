# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top ginseng_hdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Memories of the level: E0 names its own (tools/e0.mk), the others use
# the 256-word pair
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}

# Slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Technology, cells and macros
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Wire figures of the layout platform
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells left to the layout
# Clock gates come from the RTL alone, scan flops and hold delays are added in
# the layout, and the design has no latches or three-state drivers.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Every register of the RTL keeps a flip-flop of its own that stores the
# value of the source, so that the comparisons with the RTL pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ahb_hresetn}

# Design and constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates and tie cells
set placed [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_tielo || ref_name == sg13g2_tiehi"]
set_dont_touch $placed

# Build
synthesize -stages $out_dir/stages

# Netlist and reference
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.found $out_dir/$top.ref.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt

# Cell count without buffers and ties
set figures [dict create]
foreach kind {logic register clock_gate buffer tie macro} {
  dict set figures $kind [list 0 0.0]
}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[string match sg13g2_dfrbp* $name]} {
    set kind register
  } elseif {$name eq "sg13g2_slgcp_1"} {
    set kind clock_gate
  } else {
    set kind logic
  }
  lassign [dict get $figures $kind] count area
  dict set figures $kind [list [incr count] [expr {$area + [get_property $cell area]}]]
}
set counted 0
set counted_area 0.0
foreach kind {logic register clock_gate} {
  lassign [dict get $figures $kind] count area
  incr counted $count
  set counted_area [expr {$counted_area + $area}]
}
set report [open $out_dir/counts.txt w]
puts $report [format "%-34s %8s %14s" kind cells area_um2]
dict for {kind values} $figures {
  puts $report [format "%-34s %8d %14.1f" $kind {*}$values]
}
puts $report [format "%-34s %8d %14.1f" "cells without buffers, ties, macros" $counted $counted_area]
close $report
