# Final timing of a routed level at one corner, on that corner's own parasitics
# One corner is loaded, its SPEF from the open extraction is read for it alone, and
# the flow's constraints come from their source in sign-off's order (parasitics,
# constraints, propagated clocks, parasitics again).
foreach library $::env(FINAL_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FINAL_NETLIST)
link_design $::env(FINAL_DESIGN)

read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

puts "Corner $::env(FINAL_CORNER) final, parasitics [file tail $::env(FINAL_SPEF)]"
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
