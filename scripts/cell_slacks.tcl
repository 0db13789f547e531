# Worst slack through the output pins of every cell of a routed level, one corner a
# session: setup (max) at the slow corner or hold (min) at the fast one
foreach library $::env(CELL_SLACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CELL_SLACK_NETLIST)
link_design $::env(CELL_SLACK_DESIGN)

# Parasitics, constraints and parasitics again, in sign-off's order
read_spef $::env(CELL_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CELL_SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CELL_SLACK_SPEF)

# One line an output pin: pin, slack or INF where no constrained path passes it
set check $::env(CELL_SLACK_CHECK)
set worst [format %.4f [worst_slack -$check]]
set out [open $::env(CELL_SLACK_OUT) w]
puts $out "# worst slack $check $worst"
puts $out "# parasitics $::env(CELL_SLACK_SPEF)"
puts $out "# constraints $::env(CELL_SLACK_SDC)"
set count 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slack [get_property $pin slack_$check]
  if {$slack eq "" || abs($slack) > 1e20} {
    set slack INF
  }
  puts $out "[get_full_name $pin]\t$slack"
  incr count
}
close $out
puts "worst slack $check: $worst"
puts "output pins: $count"
