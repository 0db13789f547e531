# Terms of named setup paths under one set of timing inputs, slow corner, one session each.
# The flow's final report and sign-off are each rebuilt from their own inputs, and a run
# swaps one input at a time between them.
foreach library $::env(TERMS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(TERMS_NETLIST)
link_design $::env(TERMS_DESIGN)

# Constraints
# order "flow": the written SDC of the final stage, then the extraction, as the flow's final
# report reads them. order "signoff": parasitics, constraints, propagated clocks and the
# parasitics again, since the port budget helper takes its reference from clock arrivals.
set ::clock_tree_built 1
if {$::env(TERMS_ORDER) eq "flow"} {
  read_sdc $::env(TERMS_SDC)
  read_spef $::env(TERMS_SPEF)
} else {
  read_spef $::env(TERMS_SPEF)
  read_sdc $::env(TERMS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TERMS_SPEF)
}

proc ns {value} {
  format %.3f [expr {$value * 1e9}]
}

# One line a path: launch latency, data (with any input delay), capture latency, the check's
# own time, and what is left of the required time (uncertainty and reconvergence)
proc terms {label path_end} {
  if {$path_end eq ""} {
    puts "PATH\t$label\tuntimed"
    return
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set period [get_property [$path_end target_clk] period]
  set capture [$path_end target_clk_delay]
  set launch [expr {$capture - [$path_end clk_skew]}]
  if {[get_property [get_property $path_end startpoint] direction] eq "input"} {
    set launch [$path_end source_clk_latency]
  }
  set margin [$path_end margin]
  set rest [expr {[$path_end data_required_time] - $period * 1e-9 - $capture + $margin}]
  puts [join [list PATH $label [ns [$path_end slack]] \
    launch [ns $launch] data [ns [expr {[$path_end data_arrival_time] - $launch}]] \
    capture [ns $capture] check [ns $margin] rest [ns $rest] period [format %.3f $period] \
    role [$path_end check_role] $start $end] \t]
}

# Named paths, "label from to" a line, from an input port or through a register output,
# to a register pin or an output port
set list [open $::env(TERMS_PATHS) r]
while {[gets $list line] >= 0} {
  if {[string match #* $line] || [llength $line] != 3} continue
  lassign $line label from to
  if {[llength [get_ports -quiet $from]]} {
    set start [list -from [get_ports $from]]
  } else {
    set start [list -through [get_pins $from]]
  }
  set end [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  set path_ends [find_timing_paths -path_delay max {*}$start -to $end -group_path_count 1]
  terms $label [lindex $path_ends 0]
}
close $list

# Worst path overall, and worst that starts at neither scan_en nor test_mode
set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
terms worst [lindex $path_ends 0]
foreach path_end $path_ends {
  if {[get_full_name [get_property $path_end startpoint]] ni {scan_en test_mode}} {
    terms worst_functional $path_end
    break
  }
}
puts "worst slack: [format %.3f [worst_slack -max]]"
