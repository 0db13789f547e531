# Timing of one stage of the top at one corner
# CORNERS names one corner, so that no clock latency mixes two of them. The
# constraints are read from their source, because the flow's written copy names
# the slow library in its driving cells.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TOP_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "Corner $::env(CORNERS) stage $stage"
report_tns -max
report_tns -min
report_wns -max
report_wns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Recovery and removal
report_checks -path_group asynchronous -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_group asynchronous -path_delay min -digits 3

# Tree arrival at the slices' clock pins and at the top's own registers
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $slice/clk]
  puts [format "clock arrival %s/clk %.3f to %.3f ns" $slice \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set earliest 1e9
set latest -1e9
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
  if {[string match u_slice* [get_full_name $pin]]} { continue }
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
puts [format "clock arrival at the top's clk registers %.3f to %.3f ns" $earliest $latest]
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
