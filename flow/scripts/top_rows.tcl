# Rows round the slices, with the spine's foot under a placement blockage
source [file join [file dirname [info script]] top_spine.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Foot of the spine
# Every lane, the passthrough and the channel feeds turn north between the
# passthrough registers and the south slices, under the spine and a little to
# either side, where the band's wires turn in. No cells, rails or supply via
# stacks may take the Metal2 to Metal5 tracks that the turning wires need there.
lassign [spine_edges $block] spine_west spine_east south_bottom
set foot_west [expr {$spine_west - round($::env(TOP_FOOT_MARGIN) * $dbu)}]
set foot_east [expr {$spine_east + round($::env(TOP_FOOT_MARGIN) * $dbu)}]
foreach bterm [$block getBTerms] {
  if {![string match pt_out* [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  set foot_west [expr {min($foot_west, [$box xMin] - 20 * $dbu)}]
  set foot_east [expr {max($foot_east, [$box xMax] + 20 * $dbu)}]
}
set foot_bottom [expr {[$core yMin] + round($::env(TOP_PASSTHROUGH_DEPTH) * $dbu)}]

# Halo
# The halo keeps cells off the slices' edges, so that the lanes reach the slice
# pins on Metal3 past nothing but wires.
cut_rows -halo_width_x $::env(TOP_SLICE_HALO) -halo_width_y $::env(TOP_SLICE_HALO)

# Blockage over the foot
# The rows stay whole, because the timer's placement check misreads region
# cells above a row level that has no row at all, and the halo band under the
# south slices would lose every row level once the foot was cut out of it. The
# blockage takes whole sites and the rows whose bottom edge lies in the foot.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west [expr {[$core xMin] + (($foot_west - [$core xMin]) / $site_width) * $site_width}]
set east [expr {[$core xMin] + (($foot_east - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set bottom [$core yMax]
set top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $foot_bottom || [$box yMin] >= $south_bottom} { continue }
  if {[$box xMax] <= $west || [$box xMin] >= $east} { continue }
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
odb::dbBlockage_create $block $west $bottom $east $top

# A Metal1 obstruction keeps the follow-pin rails and their via stacks out of
# the foot while the power grid is built, and the grid's closing hook removes it.
# It stops a micron short of the foot's top and bottom edges, so that the rails
# on those edges stay whole for the rows outside. The grid keeps 0.22 um of
# Metal1 spacing to an obstruction, so the obstruction is drawn that much inside
# the foot's sides and the rails end on them.
set inset [expr {1 * $dbu}]
set spacing [expr {round(0.22 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal1] \
  [expr {$west + $spacing}] [expr {$bottom + $inset}] [expr {$east - $spacing}] [expr {$top - $inset}]

utl::report [format "placement blockage over the spine foot from (%.2f, %.2f) to (%.2f, %.2f) um" \
  [expr {$west / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$east / double($dbu)}] [expr {$top / double($dbu)}]]
