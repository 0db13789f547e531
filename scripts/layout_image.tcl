# Layout picture from a stage DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
