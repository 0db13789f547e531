# Worst path to each endpoint of a routed level, one mode and corner a session
foreach library $::env(SLACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)

# Constraints between two reads of the parasitics, as sign-off reads them. A load
# set after the first read reaches the nets' reduced models only through the second.
read_spef $::env(SLACK_SPEF)
set ::rob_corner $::env(SLACK_CORNER)
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# Checks that sign-off times beside setup and hold
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(SLACK_OUT) w]
foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_full_name [get_property $end endpoint]]
    puts $out "slack\t$side\t[format %.6f [get_property $end slack]]\t$pin\t$start"
    incr count
  }
  puts "$side: $count endpoints"
}
close $out
