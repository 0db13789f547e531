# Picture of the routed top
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Signal routing over the cells, without fill and the TopMetal grid
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false
  {Instances/Physical/Fill cell} false
  Layers/TopMetal1 false Layers/TopMetal2 false Layers/TopVia1 false Layers/TopVia2 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
