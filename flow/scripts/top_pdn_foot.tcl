# Foot obstruction removed after the power grid

# The Metal1 obstruction over the spine's foot only kept the rails out. Left in
# place it would also close Metal1 pin access along the foot's edges.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal1"} { continue }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] > [$area xMin] && [$box xMax] < [$area xMax] &&
        [$box yMin] > [$area yMin] && [$box yMax] < [$area yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != 1} {
  utl::error FLW 7 "expected one Metal1 obstruction over the spine foot, found $removed"
}
