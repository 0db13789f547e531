# Slice ports on the spine edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(SLICE_MACRO_HALO)
set layer $::env(SLICE_PIN_LAYER)

# Window between the macro rows
set low [$core yMin]
set high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin]} {
    set low [expr {max($low, [$box yMax])}]
  }
  if {[$box yMax] >= [$core yMax]} {
    set high [expr {min($high, [$box yMin])}]
  }
}
set window_y0 [expr {$low / double($dbu) + $halo}]
set window_y1 [expr {$high / double($dbu) - $halo}]

# Groups from south to north
# Lane 0 feeds bank 0 on the south row and lane 1 bank 1 on the north row, so each
# lane enters next to its bank. Credits, status, command, clock and reset, the output
# stream and scan lie between them. Buses keep their bit order.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

set groups [list \
  [ports_of {lane0_valid lane0_channel* lane0_cmd* lane0_offset* lane0_last lane0_error lane0_guard* lane0_data*}] \
  [ports_of {free_valid* stat_*}] \
  [ports_of {cmd_*}] \
  [ports_of {clk rst_n}] \
  [ports_of {out_*}] \
  [ports_of {test_mode scan_en scan_in* scan_out*}] \
  [ports_of {lane1_valid lane1_channel* lane1_cmd* lane1_offset* lane1_last lane1_error lane1_guard* lane1_data*}]]

set placed 0
foreach group $groups {
  incr placed [llength $group]
}
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
  utl::error FLW 111 "Pin groups hold $placed of the\
    [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports."
}

# Three Metal3 tracks a pin, and the space left shared out between the groups
set pitch [expr {3 * 0.42}]
set gap [expr {($window_y1 - $window_y0 - $placed * $pitch) / ([llength $groups] - 1)}]
if {$gap < 0} {
  utl::error FLW 112 "Ports do not fit between the macro rows."
}
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {$window_y0 + $pitch / 2}]
foreach group $groups {
  foreach port $group {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + $gap}]
}
utl::info FLW 113 [format "%d ports on the east edge from %.2f to %.2f um, groups %.1f um apart" \
  $placed $window_y0 $window_y1 $gap]
