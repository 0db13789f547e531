# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top's own cells
# TopMetal1 straps feed the rails in the bands, the spine and the channels; they
# stop at the slices, whose supply pins are on the same layer. Their pitch is wider
# than the cells need, because each strap's via stack takes five Metal2 and Metal4
# tracks from the spine's buses.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 100.0 -spacing 47.8 -offset 25.0
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -spacing 24.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Slices
# TopMetal2 crosses every slice and drops onto its TopMetal1 supply pins.
define_pdn_grid -name slices -macro -cells rob_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
