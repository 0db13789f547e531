# Timing view of a routed level at one corner, and its abstract
# Only the corner named in CORNERS is loaded, and its parasitics are read for that
# corner alone. With several corners in a session every view gets the slow
# clock-to-output, which hides hold misses one level up.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)

# The parasitics are read after the constraints, since a load set after read_spef
# is timed wrongly
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "a view is written with one corner loaded, not '$corner'"
}
read_spef -corner $corner $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The level above adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIBERTY)
report_worst_slack -max
report_worst_slack -min

if {[env_var_exists_and_non_empty VIEW_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
