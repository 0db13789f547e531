# Picture of the routed slice
source [file join [file dirname [info script]] layout_picture.tcl]
read_layout [sram_lefs]
save_routed_picture
