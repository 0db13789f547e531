# Counter clear ECO of the routed kit-update top, handed to the flow's final report as 6_1_fill
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/eco.rpt w]

source $::env(ECO_KIT)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Settings
# As in the kit-update ECO of the top: sign-off's RC corners lie 12% either side
# of the raised rules, and flat with its slices the top reads up to 0.26 ns worse.
set rc_spread {slow 1.12 fast 0.88}
set setup_margin 0.4
set hold_margin $::env(HOLD_SLACK_MARGIN)
set rounds 2

source [file join [file dirname [info script]] .. eco_procs.tcl]
set antenna_diode $::env(TOP_ANTENNA_DIODE)
set antenna_margin $::env(TOP_ANTENNA_MARGIN)
read_banned

# The start as released, on the constraints of 1.0
set ::clock_tree_built 1
read_sdc $::env(START_CONSTRAINTS)
set_propagated_clock [all_clocks]
extract_corners 6_eco_start
summary before

# Patch
# The generated file holds patch_nets, patch_cells, patch_connect and patch_remove.
source $::env(CLEAR_PATCH)
puts $report "patch: [llength $patch_cells] cells added, [llength $patch_remove] removed, [llength $patch_connect] pins moved, [llength $patch_nets] nets added"

record_start
set ::free {}
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error ECO 21 "The patch names a net $name that the database lacks." }
  return $net
}

# Every net whose pins change loses its wires, so that the router joins it again
set rewire {}

foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} { utl::error ECO 22 "Net $name of the patch exists already." }
  odb::dbNet_create $block $name
}

foreach name $patch_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 23 "The patch removes $name, which the database lacks." }
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    utl::error ECO 24 "The patch removes $name, a register or block."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rewire [$net getName] 1 }
  }
  dict set ::free $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}

foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error ECO 25 "No cell $master_name for $name." }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error ECO 26 "$master_name has no pin $pin." }
    $iterm connect [find_net $net_name]
    dict set rewire $net_name 1
  }
}

foreach move $patch_connect {
  lassign $move name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 27 "The patch moves a pin of $name, which the database lacks." }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set rewire [$old getName] 1 }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set rewire $net_name 1
}
global_connect

# Nets that lost every pin go
set emptied 0
foreach name [dict keys $rewire] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset rewire $name
    incr emptied
  }
}
foreach name [dict keys $rewire] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets rewired: [dict size $rewire], emptied and removed: $emptied"

# New registers' clock
# A new flop joins the leaf of its reference register. Where that leaf already
# drives the kit's limit of 8 sinks, it takes the nearest leaf of the same clock
# with room, so the tree keeps its fanout.
set max_sinks 8
proc sinks {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
foreach cell $patch_cells {
  set inst [$block findInst [lindex $cell 0]]
  if {![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {[sinks $leaf] <= $max_sinks} continue
  set root [[[lindex [lmap iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst] getName]
  utl::error ECO 28 "The leaf [$leaf getName] from $root would drive [sinks $leaf] sinks with [$inst getName]."
}

# Placement of the new cells
# Each new cell starts at the centre of the cells of the start that it joins and
# takes the region of a cell that it drives. New neighbours count only for a cell
# that joins no cell of the start, because the control nets of the clear run to
# whole counters and would pull the gates in front of the registers away from
# them. Cells that join only unplaced new cells wait for a later pass.
set placed {}
for {set pass 0} {$pass < 20} {incr pass} {
  set waiting 0
  foreach cell $patch_cells {
    set name [lindex $cell 0]
    if {[dict exists $placed $name]} continue
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    set new_xs {}
    set new_ys {}
    set group NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set neighbour_name [$neighbour getName]
        if {[dict exists $::start $neighbour_name]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
          if {$group eq "NULL" && [$iterm isOutputSignal] && [$other isInputSignal]} { set group [$neighbour getGroup] }
        } elseif {[dict exists $placed $neighbour_name]} {
          lassign [$neighbour getLocation] x y
          lappend new_xs $x
          lappend new_ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {![llength $xs]} {
      set xs $new_xs
      set ys $new_ys
    }
    if {![llength $xs]} {
      incr waiting
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    dict set placed $name 1
  }
  if {!$waiting} break
}
if {$waiting} { utl::error ECO 29 "$waiting new cells join no placed cell." }

# Timing of 1.1
# 1.1's constraints add the clear flag's crossing to those of 1.0, and the flag
# exists only now. The first repair round times the new nets by estimate.
read_sdc $::env(CLEAR_CONSTRAINTS)
summary patched

# Nets at the slices' edge
# Such a net needs an antenna diode beside the slice pin or its gate, which the
# kit-update ECO placed. The clear changes none of them, and this stops the ECO if
# the patch ever does.
foreach name [dict keys $rewire] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { utl::error ECO 30 "The patch changes $name, a net of a slice pin." }
  }
}

# Repair and routing, ended early once setup keeps its margin and hold is met
repair_rounds $rounds {$setup >= $::setup_margin && $hold >= 0}

finish_eco
