# Antenna diodes at the slices' edges

# The router's antenna check sees a slice only through its abstract, and the
# kit's stricter deck counts a driver that only a higher metal joins. So every
# slice input gets a diode beside its pin, and every gate that a slice drives
# one beside the gate, before the wires exist. A diode joins the region of its
# gate, or legalization would push it out of the region.
set block [ord::get_db_block]
set ::slice_diodes 0

proc add_diode {net x y group} {
  set master [[ord::get_db] findMaster $::env(TOP_ANTENNA_DIODE)]
  set diode [odb::dbInst_create [ord::get_db_block] $master "slice_diode_$::slice_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $diode
  }
  incr ::slice_diodes
}

set slice_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] NULL
      incr slice_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} { continue }
        set box [$gate getBBox]
        add_diode $net [$box xMin] [$box yMin] [$gate getGroup]
        incr driven_gates
      }
    }
  }
}
utl::info FLW 151 "$::slice_diodes diodes: $slice_inputs at slice inputs, $driven_gates at gates that the slices drive"

global_connect
detailed_placement
check_placement -verbose
