# Final timing of a routed level at one corner, on that corner's own parasitics
# The stock final report reads one nominal extraction for every corner. Here CORNERS
# names one corner, its scaled SPEF is read for it alone, and the constraints come
# from their source in sign-off's order (parasitics, constraints, parasitics again).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "final timing is read with one corner loaded, not '$corner'"
}
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

puts "Corner $corner final, parasitics [file tail $spef]"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# The flow leaves scan_en and test_mode free, which no sign-off mode does
set path_ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  if {$start ni {scan_en test_mode}} {
    puts [format "worst setup not from scan_en or test_mode %.3f %s to %s" \
      [get_property $path_end slack] $start [get_full_name [get_property $path_end endpoint]]]
    break
  }
}
