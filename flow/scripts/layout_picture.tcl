# Procs for the layout pictures

# Kit views, the given macro views and the stage DEF
proc read_layout {macro_lefs} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)
}

proc sram_lefs {} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  return [list $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef]
}

# Picture with the given display controls turned off
proc save_picture {hidden} {
  set options {}
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
  save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
}

# Signal routing over the cells, without fill and the TopMetal grid
proc save_routed_picture {} {
  save_picture {
    Nets/Power Nets/Ground {Instances/Physical/Fill cell}
    Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2
  }
}
