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

# Registers by name that no region holds yet
proc find_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 5 "no register matches $patterns"
  }
  return $found
}

# Logic that feeds the given cells, back to registers, ports and slices. Drivers of
# wide nets (resets, enables, select lines) stay free, because they serve several
# regions.
proc fan_in_logic {insts} {
  set seen [dict create]
  set logic {}
  set front $insts
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 33} { continue }
        foreach driver_term [$net getITerms] {
          if {![$driver_term isOutputSignal]} { continue }
          set driver [$driver_term getInst]
          set master [$driver getMaster]
          if {[dict exists $seen [$driver getName]] || [$master isBlock] || [$master isSequential]} { continue }
          dict set seen [$driver getName] 1
          if {[$driver getGroup] ne "NULL"} { continue }
          lappend logic $driver
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return $logic
}

# Placement inside a region is binding for the members, and cells outside the
# region stay out of it, so a region takes its registers with the logic between them.
proc fence {name insts boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value)} }]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::report [format "region %s: %d cells, %.0f um2" $name [llength $insts] [expr {$area / $dbu / $dbu}]]
}

set margin [expr {20 * $dbu}]
set passthrough_depth [expr {round($::env(TOP_PASSTHROUGH_DEPTH) * $dbu)}]

# Passthrough stage one under pt_in
lassign [pin_span pt_in*] west east
set north_west [expr {$west - $margin}]
set north_east [expr {$east + $margin}]
fence passthrough_north [find_registers u_passthrough.north_q*] [list \
  [list $north_west [expr {[$core yMax] - $passthrough_depth}] $north_east [$core yMax]]]

# Host output register east of it, under the host pins and beyond
lassign [pin_span cpl_*] west east
set host_registers [find_registers u_merge.u_host_buffer.*]
fence host_output $host_registers [list \
  [list $north_east $north_bottom [expr {$east + 10 * $margin}] [$core yMax]]]

# Passthrough stage two over pt_out
lassign [pin_span pt_out*] west east
set south_west [expr {$west - $margin}]
set south_east [expr {$east + $margin}]
set south_depth [expr {[$core yMin] + $passthrough_depth}]
fence passthrough_south [find_registers u_passthrough.south_q*] [list \
  [list $south_west [$core yMin] $south_east $south_depth]]

# Channel registers in the south band, beside the foot of the spine
# The foot itself is under a placement blockage (see the rows script). The crossbar is left free:
# held in the band, it spread its lane registers along it, and the 784 lanes
# then crowded into the foot from both sides. Free, its lane registers settle
# just above the foot, from where the lanes run straight up. A strip along the
# die edge stays outside the region, because the port buffers and the repair
# buffers join no region and must find rows next to the pins.
set buffer_strip [expr {30 * $dbu}]
set band_bottom [expr {[$core yMin] + $buffer_strip}]
set band_reach [expr {300 * $dbu}]
lassign [pin_span ch_*] west east
set band_west [expr {max([$core xMin], $west - $band_reach)}]
set band_east [expr {min([$core xMax], $east + $band_reach)}]
set foot_margin [expr {round($::env(TOP_FOOT_MARGIN) * $dbu)}]
set foot_west [expr {min($south_west, $spine_west - $halo - $foot_margin)}]
set foot_east [expr {max($south_east, $spine_east + $halo + $foot_margin)}]
set channel_registers [find_registers u_channel_reg.*]
fence channel_registers [concat $channel_registers [fan_in_logic $channel_registers]] [list \
  [list $band_west $band_bottom $foot_west $south_top] \
  [list $foot_east $band_bottom $band_east $south_top]]

# Merge in the spine, level with the channel between the slice rows
# Every slice's output then reaches it over about the same distance. The lanes
# and the passthrough climb the spine through it, so it is spread thin (about a
# third full) over a tall box with a strip free on each side for their
# repeaters; denser boxes overflowed at their north edge. It reaches further
# south than north, because the north slices' lanes leave the spine for their
# ports from about 235 um above those slices' south edge.
set reach_south [expr {400 * $dbu}]
set reach_north [expr {200 * $dbu}]
set side_strip [expr {60 * $dbu}]
set merge [find_registers u_merge.*]
fence merge [concat $merge [fan_in_logic [concat $merge $host_registers]]] [list \
  [list [expr {$spine_west + $side_strip}] [expr {$channel_bottom - $reach_south}] \
    [expr {$spine_east - $side_strip}] [expr {$channel_top + $reach_north}]]]
