# Picture of the nets that a metal change added, over its layout, in
# openroad's GUI (offscreen), where nets can be highlighted: PICTURE_NETS is a
# list of net name patterns

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $sram_views/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Every other net's routing and the grid are left out, so that the changed
# nets show over the cells
set count 0
foreach pattern $::env(PICTURE_NETS) {
  incr count [select -type Net -name $pattern -highlight 0]
}
if {$count == 0} {
  puts "FAIL  no net matches $::env(PICTURE_NETS)"
  exit 1
}
puts "nets highlighted: $count"
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set width [expr {[info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1600}]
save_image -width $width -area $area \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal1 false} \
  $::env(LAYOUT_IMAGE)
