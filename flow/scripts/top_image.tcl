# Picture of a stage DEF of the top: slices, cells and placement regions

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Wires and the grid hide the cells at this scale
set options {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2 {*}$options -display_option {"Shape Types/Pins" false} \
  -display_option {"Misc/Regions" true} $::env(IMAGE_FILE)
