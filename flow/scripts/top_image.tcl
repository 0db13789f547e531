# Picture of a stage DEF of the top: slices, cells and placement regions
source [file join [file dirname [info script]] layout_picture.tcl]
read_layout [list $::env(TOP_SLICE_LEF)]

# Wires and the grid hide the cells at this scale
set options {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2 {*}$options -display_option {"Shape Types/Pins" false} \
  -display_option {"Misc/Regions" true} $::env(IMAGE_FILE)
