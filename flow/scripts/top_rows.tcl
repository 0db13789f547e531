# Rows round the slices
source [file join [file dirname [info script]] top_spine.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Foot of the spine
# Every lane, the passthrough and the channel feeds turn north between the
# passthrough registers and the south slices, under the spine and a little to
# either side, where the band's wires turn in. The rows there are taken out, so
# that no cells, rails or supply via stacks take the Metal2 to Metal5 tracks that
# the turning wires need.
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

# Rows through the foot are split round it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $foot_bottom || [$box yMin] >= $south_bottom} { continue }
  if {[$box xMax] <= $foot_west || [$box xMin] >= $foot_east} { continue }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set west_sites [expr {($foot_west - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + (($foot_east - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

utl::report [format "no rows at the spine foot from (%.2f, %.2f) to (%.2f, %.2f) um" \
  [expr {$foot_west / double($dbu)}] [expr {$foot_bottom / double($dbu)}] \
  [expr {$foot_east / double($dbu)}] [expr {$south_bottom / double($dbu)}]]
