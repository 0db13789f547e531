# Kit-update ECO of the routed slice, handed to the flow's final report as 6_1_fill
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_KIT)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# Settings
# The kit's rules are nominal. Sign-off takes maximum and minimum RC 12% either side
# of them, so the slow and fast corners here do the same.
set rc_spread {slow 1.12 fast 0.88}

# Setup is repaired to 0.1 ns, about the largest gap seen between this extraction
# and sign-off's on the same layout.
set setup_margin 0.1
set hold_margin $::env(HOLD_SLACK_MARGIN)
set rounds 2

source [file join [file dirname [info script]] eco_procs.tcl]
set antenna_diode $::env(SLICE_ANTENNA_DIODE)
set antenna_margin $::env(SLICE_ANTENNA_MARGIN)

# Banned cells
read_banned

extract_corners 6_eco_start
summary before

record_start
remove_fillers
global_route -start_incremental

replace_banned

# Rounds of repair and routing
# The first round repairs on the old wires with new estimates for the nets it
# changes; a later one starts from an extraction of the routed round.
hold_start 1
for {set round 1} {$round <= $rounds} {incr round} {
  detailed_placement
  check_placement -verbose
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -verbose
  detailed_placement
  check_placement -verbose
  route_touched
  extract_corners 6_eco_round$round
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts $report [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {min([worst_slack -max], [worst_slack -min]) >= 0} break
  if {$round < $rounds} { global_route -start_incremental }
}

finish_eco
