# Kit-update ECO of the routed top, handed to the flow's final report as 6_1_fill
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# ECO slice abstract
# The database already holds a library named after the frozen slice's LEF, and a
# second LEF of that name is not read, so the ECO slice's LEF is read from a copy
# with a name of its own and the four slices are swapped to its master.
set slice_lef $::env(OBJECTS_DIR)/rob_slice_eco.lef
file copy -force $::env(TOP_SLICE_LEF) $slice_lef
read_lef -library $slice_lef
set slice_master [[$db findLib rob_slice_eco] findMaster rob_slice]
if {$slice_master eq "NULL"} { utl::error ECO 11 "$::env(TOP_SLICE_LEF) has no macro rob_slice." }
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} continue
  if {![$inst swapMaster $slice_master]} { utl::error ECO 12 "[$inst getName] does not take the ECO slice's master." }
  incr slices
}
puts $report "slices on the ECO abstract: $slices"

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(ECO_KIT)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Settings
# Sign-off takes maximum and minimum RC 12% either side of the raised rules, so the
# slow and fast corners here do the same.
set rc_spread {slow 1.12 fast 0.88}

# Setup is repaired to 0.4 ns, more than at the slice, because timed flat with its
# slices the top's own paths read about 0.26 ns worse than at sign-off on the slice views.
set setup_margin 0.4
set hold_margin $::env(HOLD_SLACK_MARGIN)
set rounds 2
set diode_reach [expr {60 * [$block getDbUnitsPerMicron]}]

source [file join [file dirname [info script]] eco_procs.tcl]
set antenna_diode $::env(TOP_ANTENNA_DIODE)
set antenna_margin $::env(TOP_ANTENNA_MARGIN)

# Banned cells
read_banned

extract_corners 6_eco_start
summary before

record_start
remove_fillers
global_route -start_incremental

replace_banned

# Slice diodes
# As in the frozen flow, every slice input has a diode beside its pin and every
# gate that a slice drives one beside the gate. Repair can put a new buffer on
# either kind of net, so such a net without a diode in reach gets one, in the
# region of its gate.
set eco_diodes 0
proc add_diode {net box group} {
  set master [$::db findMaster $::env(TOP_ANTENNA_DIODE)]
  set diode [odb::dbInst_create $::block $master "eco_slice_diode_$::eco_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $diode }
  incr ::eco_diodes
}

proc diode_near {net box} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(TOP_ANTENNA_DIODE)} continue
    lassign [$inst getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $::diode_reach} { return 1 }
  }
  return 0
}

proc add_slice_diodes {} {
  set before $::eco_diodes
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_slice"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        if {![diode_near $net [$iterm getBBox]]} { add_diode $net [$iterm getBBox] NULL }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          set master [$gate getMaster]
          if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq $::env(TOP_ANTENNA_DIODE)} continue
          if {![diode_near $net [$gate getBBox]]} { add_diode $net [$gate getBBox] [$gate getGroup] }
        }
      }
    }
  }
  puts $::report "slice diodes added: [expr {$::eco_diodes - $before}]"
  global_connect
}

# Repair and routing
# The first round gains little setup, since it repairs on the old wires. New
# buffers may need slice diodes, and the rounds end early once setup keeps its
# margin and hold is met.
repair_rounds $rounds {$setup >= $::setup_margin && $hold >= 0} add_slice_diodes

finish_eco
