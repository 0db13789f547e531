# Timing view of one corner, and the abstract
# Only the corner named in CORNERS is loaded, because a session with several
# corners gives every view the slow clock-to-output, which hides hold misses at
# the top.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb [file tail $::env(SLICE_VIEW_SDC)]
read_spef $::env(RESULTS_DIR)/rob_slice_$::env(CORNERS).spef
set_propagated_clock [all_clocks]

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name rob_slice_$corner $::env(RESULTS_DIR)/rob_slice_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(SLICE_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEW_LEF)
}
