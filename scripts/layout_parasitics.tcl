# Netlist and parasitics of a routed level from its DEF, for the open timer
# The router's SPEF does not serve here. Its netlist drops the antenna diodes, and
# on the kit-update slice it gave a mean clock arrival 24 ps earlier at the slow
# corner than this extraction, which is the one that sign-off times.
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)

# Cells without a signal pin (fill, taps) have no timing view
set block [ord::get_db_block]
set physical {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set stem $::env(PARASITICS_OUT)
write_verilog -remove_cells $physical $stem.v
write_spef ${stem}_typ.spef

# Slow and fast corners, scaled as the flow's SPEF are
source [file join [file dirname [info script]] .. flow scripts spef_scale.tcl]
write_corner_spefs $stem
