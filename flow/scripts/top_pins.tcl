# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Spine between the slice columns
set spine_west [$die xMin]
set spine_east [$die xMax]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set spine_middle [expr {($spine_west + $spine_east) / 2.0 / $dbu}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins in the given order from west to east, centred on the spine, on Metal2 and
# Metal4 in turn so that neighbours are two tracks apart on each layer.
proc place_edge_pins {pins edge middle pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set start [expr {$middle - $pitch * ([llength $pins] - 1) / 2.0}]
  set start [expr {round($start / 0.48) * 0.48}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 3 "no port $pin"
    }
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  utl::report "[llength $pins] pins on the $edge edge from x [format %.2f $start] to [format %.2f [expr {$start + ($index - 1) * $pitch}]] um"
}

# South edge
# Channels 0 to 3 west of the passthrough and 4 to 7 east of it, each channel's
# pins together, with the credits between the channels and the passthrough.
proc channel_pins {channel} {
  return [concat \
    [list "ch_valid\[$channel\]" "ch_ready\[$channel\]" "ch_last\[$channel\]"] \
    [bus_bits ch_tag [expr {8 * $channel}] [expr {8 * $channel + 7}]] \
    [bus_bits ch_offset [expr {7 * $channel}] [expr {7 * $channel + 6}]] \
    [bus_bits ch_guard [expr {16 * $channel}] [expr {16 * $channel + 15}]] \
    [bus_bits ch_data [expr {64 * $channel}] [expr {64 * $channel + 63}]]]
}
set south {}
foreach channel {0 1 2 3} { lappend south {*}[channel_pins $channel] }
lappend south {*}[bus_bits crd_valid 0 3]
lappend south {*}[bus_bits pt_out 0 143]
lappend south {*}[bus_bits crd_valid 4 7]
foreach channel {4 5 6 7} { lappend south {*}[channel_pins $channel] }
place_edge_pins $south south $spine_middle $::env(TOP_SOUTH_PIN_PITCH)

# North edge
# Test and APB pins to the west, the clock and reset at the spine's middle with
# the passthrough, and the host stream and completions to the east.
set north [list scan_en test_mode]
for {set chain 0} {$chain < 21} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north pclk presetn apb_psel apb_penable apb_pwrite
lappend north {*}[bus_bits apb_paddr 0 11] {*}[bus_bits apb_pwdata 0 31] {*}[bus_bits apb_prdata 0 31]
lappend north apb_pready apb_pslverr
lappend north {*}[bus_bits pt_in 0 71] clk rst_n {*}[bus_bits pt_in 72 143]
lappend north host_tvalid host_tready host_tlast
lappend north {*}[bus_bits host_tid 0 7] {*}[bus_bits host_tuser 0 8] {*}[bus_bits host_tdata 0 63]
lappend north cpl_valid cpl_ready {*}[bus_bits cpl_data 0 15]
place_edge_pins $north north $spine_middle $::env(TOP_NORTH_PIN_PITCH)

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { continue }
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 4 "ports without a place: $unplaced"
}
