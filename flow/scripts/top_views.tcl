# Timing view of one corner of the top, and its abstract
# Only the corner named in CORNERS is loaded, because a session with several
# corners gives every view the slow clock-to-output of the slices and the top.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets look for the registers' mean clock arrival on the built tree.
# The corner's parasitics are read after the constraints, since a load set after
# read_spef is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/rob_top_$corner.spef
set_propagated_clock [all_clocks]

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rob_top_$corner $::env(RESULTS_DIR)/rob_top_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(TOP_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_LEF)
}
