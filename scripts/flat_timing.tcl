# Flat timing of rob_top with its slices' routed netlists and parasitics, one mode and corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Netlists
# The slice is read as a module, not as its timing view, so paths run through it.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rob_top

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# Register to register, boundaries of the slices included
# Port budgets count from the mean clock arrival, and flat that mean takes in the
# slices' registers too, so port paths are judged by the top's own sign-off run.
proc worst {delay} {
  set paths [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}
set setup [worst max]
set hold [worst min]
if {$setup eq "" || $hold eq ""} {
  puts "flat timing $mode $corner: no register-to-register path found FAIL"
  exit 1
}
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]
set failing [expr {$setup < 0 || $hold < 0}]
puts [format "flat timing %s %s: registers setup %.3f ns, hold %.3f ns; with ports setup %.3f ns, hold %.3f ns %s" $mode $corner \
  $setup $hold $port_setup $port_hold [expr {$failing ? "FAIL" : "PASS"}]]
exit $failing
