# Layout picture from a stage DEF
source [file join [file dirname [info script]] .. flow scripts layout_picture.tcl]
read_layout [sram_lefs]

# Cells, macros and pins, without the supply grid
save_picture {
  Nets/Power Nets/Ground
  Layers/Metal1 Layers/Metal2 Layers/Metal4 Layers/Metal5
  Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1
}
