# Picture of the routed top
source [file join [file dirname [info script]] layout_picture.tcl]
read_layout [list $::env(TOP_SLICE_LEF)]
save_routed_picture
