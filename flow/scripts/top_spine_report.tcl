# Spine congestion after global routing

# Counts the route guides that cross four lines across the spine, on each
# vertical layer, against the tracks that the spine has there: at its foot, where
# the south band ends, beside the south slices under their ports, level with the
# channel, and beside the north slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  if {$south eq {} || [$box yMin] < [lindex $south 0]} { set south [list [$box yMin] [$box yMax]] }
  if {$north eq {} || [$box yMin] > [lindex $north 0]} { set north [list [$box yMin] [$box yMax]] }
}

# The lines lie on gcell edges, so that a guide that only drops a via in the gcell
# of a line does not count as crossing it. The smallest guide gives the gcell.
set gcell [expr {[$die yMax] - [$die yMin]}]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gcell [expr {min($gcell, [$box yMax] - [$box yMin])}]
  }
}
set cuts {}
foreach {name y} [list \
  foot [lindex $south 0] \
  beside_south [expr {[lindex $south 0] + 100 * $dbu}] \
  channel [expr {([lindex $south 1] + [lindex $north 0]) / 2}] \
  beside_north [expr {[lindex $north 0] + 100 * $dbu}]] {
  lappend cuts $name [expr {$y / $gcell * $gcell}]
}

set layers {Metal2 Metal4}
foreach layer $layers {
  foreach {name y} $cuts { set crossing($layer,$name) 0 }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} { continue }
    set box [$guide getBox]
    if {[$box xMax] <= $spine_west || [$box xMin] >= $spine_east} { continue }
    foreach {name y} $cuts {
      if {[$box yMin] < $y && [$box yMax] > $y} { incr crossing($layer,$name) }
    }
  }
}

set report [open $::env(REPORTS_DIR)/5_1_spine.rpt w]
puts $report [format "spine x %.2f to %.2f um" [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}]]
puts $report [format "%-14s %8s %7s %8s %7s %6s" line y_um layer crossing tracks use]
foreach {name y} $cuts {
  foreach layer $layers {
    set tracks 0
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach x [$grid getGridX] {
      if {$x > $spine_west && $x < $spine_east} { incr tracks }
    }
    puts $report [format "%-14s %8.1f %7s %8d %7d %5.1f%%" $name [expr {$y / double($dbu)}] $layer \
      $crossing($layer,$name) $tracks [expr {100.0 * $crossing($layer,$name) / $tracks}]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_spine.rpt]
