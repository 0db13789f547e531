# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset over the scoreboard
# The scoreboard stands turned, so its Metal4 supply pins run east to west and only
# TopMetal1 crosses them. Most of its VDD! rails feed the periphery and stop 47 um in
# from the pin edge, which R90 turns east: we shift the straps so that a VDD strap
# runs down the middle of that strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_2P_512x16* [$master getName]]} {
    continue
  }
  set depth 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMax] < [$master getHeight]} {
        set depth [expr {max($depth, [$shape yMax])}]
      }
    }
  }
  set middle [expr {([[$inst getBBox] xMax] - $depth / 2.0) / $dbu}]
  set strap_offset [expr {fmod($middle - $strap_width / 2 - $core_x0, $strap_pitch)}]
  set strap_offset [expr {round($strap_offset * 100) / 100.0}]
}
utl::info FLW 141 "TopMetal1 straps $strap_width um wide at a $strap_pitch um pitch, offset $strap_offset um."

# Core grid
# Metal1 rails under the cells and TopMetal1 straps, which are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank macros
# Metal5 straps cross the upright Metal4 supply pins. At a 20 um pitch at least two
# VDD straps fall on the 47 um periphery supply whichever way up the macro stands.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Scoreboard
define_pdn_grid -name scoreboard -macro -cells RM_IHPSG13_2P_512x16_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid scoreboard -layers {Metal4 TopMetal1}
