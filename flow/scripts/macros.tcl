# Macro rows and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(SLICE_MACRO_HALO)

# Find the memories
set bank0 {}
set bank1 {}
set scoreboard {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match RM_IHPSG13_2P_512x16* $master]} {
    lappend scoreboard $inst
  } elseif {[string match RM_IHPSG13_2P_512x32* $master]} {
    if {[string match $::env(SLICE_BANK0_MACROS) $name]} {
      lappend bank0 $inst
    } elseif {[string match $::env(SLICE_BANK1_MACROS) $name]} {
      lappend bank1 $inst
    } else {
      utl::error FLW 101 "Memory $name belongs to no bank."
    }
  }
}
if {[llength $bank0] != 2 || [llength $bank1] != 2 || [llength $scoreboard] != 1} {
  utl::error FLW 102 "Expected two macros in each bank and one scoreboard, found\
    [llength $bank0], [llength $bank1] and [llength $scoreboard]."
}
set bank0 [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank0]
set bank1 [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank1]

# Bank rows
# Each row fills the core width, one macro flush with each side, so that no row of
# cells shorter than a macro is left beside it. Bank 1 lines the north edge with its
# pins facing south, bank 0 the south edge mirrored so that its pins face north.
set bank_width [expr {[[[lindex $bank0 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $bank0 0] getMaster] getHeight] / double($dbu)}]
set east_x [expr {$core_x1 - $bank_width}]
set north_y [expr {$core_y1 - $bank_height}]

place_macro -macro_name [[lindex $bank1 0] getName] -location [list $core_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $bank1 1] getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $bank0 0] getName] -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name [[lindex $bank0 1] getName] -location [list $east_x $core_y0] -orientation MX -exact

# Scoreboard
# Turned R90 so that its pin edge faces east into the logic, at the west end of the
# logic band and centred between the rows.
set scoreboard [lindex $scoreboard 0]
set logic_y0 [expr {$core_y0 + $bank_height}]
set logic_y1 $north_y
set board_length [expr {[[$scoreboard getMaster] getWidth] / double($dbu)}]
set board_y [expr {round(200.0 * ($logic_y0 + $logic_y1 - $board_length) / 2.0) / 200.0}]
place_macro -macro_name [$scoreboard getName] -location [list $core_x0 $board_y] -orientation R90 -exact

# Keep-outs
# A hard blockage holds cells off each macro by the halo, which leaves the pin
# escapes free. It also fills the 18.6 um gap between the two macros of a row,
# which is too narrow to route out of.
proc block_area {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

block_area $core_x0 [expr {$north_y - $halo}] $core_x1 $core_y1
block_area $core_x0 $core_y0 $core_x1 [expr {$logic_y0 + $halo}]
set board_box [$scoreboard getBBox]
block_area $core_x0 [expr {[$board_box yMin] / double($dbu) - $halo}] \
  [expr {[$board_box xMax] / double($dbu) + $halo}] [expr {[$board_box yMax] / double($dbu) + $halo}]

foreach inst [concat $bank1 $bank0 [list $scoreboard]] {
  set box [$inst getBBox]
  utl::info FLW 103 [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
