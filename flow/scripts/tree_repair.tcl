# Port budgets against the built tree
# The constraints place the port delays at the registers' mean clock arrival,
# which exists only once the tree is built, so they are read again here.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
