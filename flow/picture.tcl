# Layout picture from a DEF, in openroad

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $sram_views/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# The grid's straps on TopMetal1 and Metal5 are left out, as they would hide
# the cells and memories.
set width [expr {[info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  $::env(LAYOUT_IMAGE)
