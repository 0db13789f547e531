# Placed timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
