# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC THREADS BLACKBOXES SOURCES..
lassign $argv top out sdc threads blackboxes
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Slow corner, standard cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, sizes from the cell and macro views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

# Cells left to later steps
# Scan flops come from the scan swap, delay cells from hold repair and clock gates
# only from the RTL wrapper, so synthesis maps to plain flops that have scan twins.
set_dont_use {sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Cells that the kit update bans, one a line, for a netlist that joins the updated layout
if {[info exists ::env(SYNTH_DONT_USE_FILE)]} {
  set fh [open $::env(SYNTH_DONT_USE_FILE)]
  set_dont_use [split [string trim [read $fh]] \n]
  close $fh
}

# Sources
set boxes {}
foreach box $blackboxes { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$sources

# Registers as written
# Every register keeps its name and stored polarity, constant and equal ones too,
# so the netlist pairs register by register with the RTL in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the RTL wrapper stay even where their enable is constant
set gates [get_cells -hierarchical *u_cell]
if {[llength $gates]} { set_dont_touch $gates }

# Build
# High effort met the slice's clock by 0.18 ns where medium missed it by 0.16 ns
# on the CRC path, for 5% fewer cells and a minute and a half of run time.
set_thread_count $threads
synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

# Netlist and equivalence reference
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
