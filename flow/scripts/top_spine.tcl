# Spine edges from the placed slices

# Returns, in database units, the east edge of the west slices, the west edge of
# the east slices and the lowest slice edge. Each starts from the core's edge.
proc spine_edges {block} {
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  set bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
    set box [$inst getBBox]
    if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    set bottom [expr {min($bottom, [$box yMin])}]
  }
  return [list $west $east $bottom]
}
