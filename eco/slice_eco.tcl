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

# Repair and routing, ended early once setup and hold are met
repair_rounds $rounds {min([worst_slack -max], [worst_slack -min]) >= 0}

finish_eco
