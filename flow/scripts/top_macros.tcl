# Slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  $inst getName
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  utl::error FLW 1 "expected the slices u_slice0 to u_slice3, found: $slices"
}
set master [[$block findInst u_slice0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Columns
# West slices sit on the core's west edge, east slices on its east edge, so the
# spine takes what is left in the middle (about 400 um).
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $width}]
set east_x [expr {[$core xMin] + ($east_x - [$core xMin]) / $site_width * $site_width}]

# Rows
# The south band keeps TOP_SOUTH_BAND for the channel registers and crossbar, and
# the plain channel between the rows is TOP_SLICE_CHANNEL; both end on a row edge.
proc top_round_up_rows {length base step} {
  return [expr {$base + (($length + $step - 1) / $step) * $step}]
}
set south_y [top_round_up_rows [expr {round($::env(TOP_SOUTH_BAND) * $dbu)}] [$core yMin] $row_height]
set north_y [top_round_up_rows [expr {$height + round($::env(TOP_SLICE_CHANNEL) * $dbu)}] $south_y $row_height]
if {$north_y + $height > [$core yMax]} {
  utl::error FLW 2 "the slices do not fit under the core's north edge"
}

# Slices 0 and 1 on the south row, 2 and 3 on the north row
# Every slice takes an equal share of the tags, so no slice needs the short lanes.
# East slices are mirrored so that the ports on each slice's east edge face the spine.
set places {
  u_slice0 west south R0
  u_slice1 east south MY
  u_slice2 west north R0
  u_slice3 east north MY
}
foreach {name column slice_row orient} $places {
  set x [set ${column}_x]
  set y [set ${slice_row}_y]
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report "$name $orient at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) to ([expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}])"
}

utl::report "spine [expr {($east_x - $west_x - $width) / double($dbu)}] um, south band [expr {($south_y - [$core yMin]) / double($dbu)}] um, channel [expr {($north_y - $south_y - $height) / double($dbu)}] um, north band [expr {([$core yMax] - $north_y - $height) / double($dbu)}] um"
