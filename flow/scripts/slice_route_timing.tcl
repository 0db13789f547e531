# Routed timing of one corner on extracted wires
# CORNERS names one corner, so that no clock latency mixes two of them.
# The constraints are read from their source, because the flow's written copy
# names the slow library in its driving cells.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

puts "Corner $::env(CORNERS)"
report_tns -max
report_tns -min
report_wns -max
report_wns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_clock_skew
report_clock_latency

# Clock tree cells
set block [ord::get_db_block]
set count 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCoreAutoPlaceable] || [$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      break
    }
  }
}
utl::info FLW 151 [format "Clock tree: %d cells, %.0f um2" $count $area]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
