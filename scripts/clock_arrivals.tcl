# Clock arrival at each register of a routed level, one mode and corner a session
foreach library $::env(ARRIVAL_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_DESIGN)

# Parasitics, then constraints, in the order that sign-off reads them
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# The arrival properties crash the timer until timing has been updated once
worst_slack -max

# Sinks of the tree
# Macros, memories and cells whose output is itself a clock (clock gates, dividers)
# are no sinks. Only rising-edge registers are measured, so any other kind stops
# the run rather than being left out of the mean.
proc is_sink {instance} {
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return 0
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 0
    }
  }
  return 1
}

set out [open $::env(ARRIVAL_OUT) w]
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set others [concat [all_registers -cells -fall_clock $name] [all_registers -cells -clock $name -level_sensitive]]
  foreach instance $others {
    if {[is_sink $instance]} {
      error "[get_full_name $instance] is a register of $name that is not rising-edge triggered"
    }
  }

  # Midway between the early and the late arrival of the rising edge
  foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
    if {![is_sink [get_cells -of_objects $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    puts $out "$name\t[get_full_name $pin]\t[format %.6f [expr {($early + $late) / 2}]]"
    incr count
  }
}
close $out
if {$count == 0} {
  error "no register measured"
}
puts "registers measured: $count"
