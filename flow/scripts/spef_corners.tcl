# Parasitics of a routed level, one SPEF a corner
set stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)

set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
write_spef ${stem}_typ.spef

# Slow and fast corners
source [file join [file dirname [info script]] spef_scale.tcl]
write_corner_spefs $stem
