# Setup slack of every endpoint below a bound, one mode and corner a session, for the
# table of failing endpoints by class. A level alone, or the top flat with its slices.
foreach library $::env(ENDPOINT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(ENDPOINT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ENDPOINT_DESIGN)

# Parasitics, each slice's at its instance when flat
proc read_parasitics {} {
  read_spef $::env(ENDPOINT_SPEF)
  if {[info exists ::env(ENDPOINT_SLICE_SPEF)]} {
    foreach slice [get_cells u_slice*] {
      read_spef -path [get_full_name $slice] $::env(ENDPOINT_SLICE_SPEF)
    }
  }
}

# Parasitics, constraints and parasitics again, in sign-off's order. The budget
# helper picks its reference pin from the extracted clock arrivals, and a load set
# after the SPEF is timed wrongly until the SPEF is read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# One line an endpoint: slack, endpoint, startpoint
set bound $::env(ENDPOINT_SLACK_BELOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINT_OUT) w]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  puts $out [format "%.4f\t%s\t%s" $slack $end $start]
}
close $out
puts "endpoints below $bound ns: [llength $paths]"
puts "worst slack: [format %.4f [worst_slack -max]]"

# Clock insertion: late arrival of clk at every register and at each macro's clock
# pins, the SRAMs' in a slice and the slices' at the top
if {[info exists ::env(ENDPOINT_CLOCK_OUT)]} {
  set out [open $::env(ENDPOINT_CLOCK_OUT) w]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set instance [get_cells -of_objects $pin]
    set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "register"}]
    puts $out [format "%s\t%s\t%.4f" $kind [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $out
}
