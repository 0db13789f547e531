# Picture of the routed slice
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

# Signal routing over the cells, without fill and the TopMetal straps
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false
  {Instances/Physical/Fill cell} false
  Layers/TopMetal1 false Layers/TopMetal2 false Layers/TopVia1 false Layers/TopVia2 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
