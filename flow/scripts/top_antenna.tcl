# All nets routed again
# The repairs' buffers and sizes are routed incrementally, which left up to 14
# gcell edges a track over where a fresh route of every net leaves none.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# Antenna diodes on the global routes
repair_antennas $::env(TOP_ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(TOP_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Guides again, now with the diodes' wires
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(TOP_SPINE_REPORT)
