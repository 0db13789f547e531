# Top power grid
source [file join [file dirname [info script]] top_spine.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top's own cells
# TopMetal1 straps feed the rails in the bands, the spine and the channels; they
# stop at the slices, whose supply pins are on the same layer. Each strap's via
# stack down to the rails takes about a third of the Metal2 to Metal5 tracks of
# the gcells that it crosses, so the spine gets only two pairs, placed 75 um in
# from its edges: there they keep clear of the spine's edges, where the feeds of
# the crossbar turn in from the south band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [spine_edges $block] spine_west spine_east
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# The pair that would stand just outside each edge of the spine's foot is left
# out: there the channel registers' wires turn into the foot along the band, and
# its via stacks overflowed those gcells by a track or two. The rails there are
# fed from the pairs 350 um apart instead of 200.
set strap_pitch 200.0
set strap_spacing 47.8
set core_west [expr {[$core xMin] / double($dbu)}]
set foot_west [expr {$spine_west / double($dbu) - $::env(TOP_FOOT_MARGIN)}]
set foot_east [expr {$spine_east / double($dbu) + $::env(TOP_FOOT_MARGIN)}]
set keep_out 100.0
set first [expr {fmod(($spine_west - [$core xMin]) / double($dbu) + 75.0, $strap_pitch)}]
for {set offset $first} {$core_west + $offset + 52.2 < [$core xMax] / double($dbu)} {set offset [expr {$offset + $strap_pitch}]} {
  set west [expr {$core_west + $offset}]
  set east [expr {$west + $strap_spacing + 2.2}]
  if {($east > $foot_west - $keep_out && $west < $foot_west) || ($west < $foot_east + $keep_out && $east > $foot_east)} {
    utl::report [format "no TopMetal1 pair at x %.2f um beside the spine's foot" $west]
    continue
  }
  add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing $strap_spacing -offset $offset \
    -pitch $strap_pitch -number_of_straps 1
}
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -spacing 24.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Slices
# TopMetal2 crosses every slice and drops onto its TopMetal1 supply pins.
define_pdn_grid -name slices -macro -cells rob_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
