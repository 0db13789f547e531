# Placement regions of the top's registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(TOP_SLICE_HALO) * $dbu)}]

# Bands, spine and channel from the placed slices
set die_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  set south_top [expr {min($south_top, [$box yMin])}]
  set north_bottom [expr {max($north_bottom, [$box yMax])}]
}
set channel_bottom [$core yMax]
set channel_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} { continue }
  set box [$inst getBBox]
  if {[$box yMin] == $south_top} {
    set channel_bottom [expr {min($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {max($channel_top, [$box yMin])}]
  }
}
set south_top [expr {$south_top - $halo}]
set north_bottom [expr {$north_bottom + $halo}]
set spine_west [expr {$spine_west + $halo}]
set spine_east [expr {$spine_east - $halo}]

proc pin_span {pattern} {
  set west {}
  set east {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    set box [$bterm getBBox]
    if {$west eq {} || [$box xMin] < $west} { set west [$box xMin] }
    if {$east eq {} || [$box xMax] > $east} { set east [$box xMax] }
  }
  return [list $west $east]
}

# One inclusive region for each group of registers: its members stay inside, and
# the logic between them is free to follow. A register joins the first group that
# names it.
proc fence_registers {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value)} }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} { continue }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 5 "region $name: no instance matches $patterns"
  }
  utl::report "region $name: $count instances"
}

set margin [expr {20 * $dbu}]
set passthrough_depth [expr {90 * $dbu}]

# Passthrough stage one under pt_in
lassign [pin_span pt_in*] west east
set north_west [expr {$west - $margin}]
set north_east [expr {$east + $margin}]
fence_registers passthrough_north {u_passthrough.north_q*} [list \
  [list $north_west [expr {[$core yMax] - $passthrough_depth}] $north_east [$core yMax]]]

# Host output register beside it
lassign [pin_span host_*] west east
fence_registers host_output {u_merge.u_host_buffer.*} [list \
  [list [expr {max($north_east, $west - 2 * $margin)}] $north_bottom [expr {$east + 2 * $margin}] [$core yMax]]]

# Passthrough stage two over pt_out
lassign [pin_span pt_out*] west east
set south_west [expr {$west - $margin}]
set south_east [expr {$east + $margin}]
set south_depth [expr {[$core yMin] + $passthrough_depth}]
fence_registers passthrough_south {u_passthrough.south_q*} [list \
  [list $south_west [$core yMin] $south_east $south_depth]]

# Channel registers and crossbar in the rest of the south band
lassign [pin_span ch_*] west east
set band_west [expr {max([$core xMin], $west - 5 * $margin)}]
set band_east [expr {min([$core xMax], $east + 5 * $margin)}]
fence_registers south_band {u_channel_reg.* u_crossbar.*} [list \
  [list $band_west [$core yMin] $south_west $south_top] \
  [list $south_west $south_depth $south_east $south_top] \
  [list $south_east [$core yMin] $band_east $south_top]]

# Merge in the spine, level with the channel between the slice rows
# Every slice's output then reaches it over about the same distance.
set merge_reach [expr {150 * $dbu}]
fence_registers merge {u_merge.*} [list \
  [list $spine_west [expr {$channel_bottom - $merge_reach}] $spine_east [expr {$channel_top + $merge_reach}]]]
