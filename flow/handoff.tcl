# Hand-off views at one corner (openroad -no_init -exit)
#
# Each corner is written in a session of its own with only that corner's
# views loaded. With several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which hides hold misses above.

set corner $::env(HANDOFF_CORNER)
set layout_def $::env(HANDOFF_DEF)
set timing_sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner views
# The platform's extraction rules hold one nominal model. The slow corner
# takes wire capacitance 12% above it and the fast 12% below, which gives the
# same total wire capacitance at each corner as the sign-off run's own
# extraction (525, 469 and 413 pF in run route-1).
array set stdcell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_views {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
array set capacitance_factor {
  slow 1.12
  typ 1.0
  fast 0.88
}
if {![info exists stdcell_views($corner)]} {
  puts "FAIL  unknown corner $corner"
  exit 1
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_views($corner).lib
}
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_views($corner).lib
read_def $layout_def

# Abstract, the same at every corner
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
  write_abstract_lef $out/ginseng_hdc.lef
}

# Parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor($corner) -gndc_factor $capacitance_factor($corner)
write_spef $::env(HANDOFF_PARASITICS)
read_spef $::env(HANDOFF_PARASITICS)

# Timing model, with the clock tree built
set ::clock_tree_built 1
read_sdc $timing_sdc
write_timing_model -library_name ginseng_hdc_$corner -cell_name ginseng_hdc $out/ginseng_hdc_$corner.lib
