# Picture of the 1.1 top with the counter clear's new cells highlighted
source [file join [file dirname [info script]] layout_picture.tcl]
read_layout [list $::env(TOP_SLICE_LEF)]

# New cells of the patch and the clear flag
select -type Inst -name eco_clear_* -highlight 0
select -type Inst -name u_apb_regs.clear* -highlight 0

# The north half of the spine, where the register file and counters sit, with
# the cells only, so that the highlighted ones stand out
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) -area $::env(IMAGE_AREA) {*}$hidden \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
