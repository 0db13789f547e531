# Top scan chains by location

# First placement for the chain order, inside the placement regions
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of each flop
# A domain is the port at the root of the clock net, traced back through clock
# gates and buffers. The slices' flops are on their own chains already.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
      return [$driver getName]
    }
  }
  return "none"
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 141 "Scan flop [$inst getName] is clocked from $root, not from clk or pclk."
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Order
# Every chain starts and ends at the scan pins on the north edge. It runs south
# through the western half of its flops and back north through the eastern half,
# in rows of 20 um taken west to east and back in turn.
proc run_south_and_back {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {south north} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int($y / 20.0)}]
      if {$direction eq "south"} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  # A synchronizer's first stage may not end a chain, so it trades places with
  # the nearest flop before it that is not one.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $::env(TOP_SCAN_SYNC_FIRST) [[lindex $order $i 0] getName]]} {
      break
    }
  }
  if {$i >= 0 && $i != $last} {
    set flop [lindex $order $i]
    set order [lreplace $order $i $i [lindex $order $last]]
    set order [lreplace $order $last $last $flop]
  }
  return $order
}

# The core flops are cut into strips of equal count from west to east, one for
# each core chain; the APB flops make one chain.
set chains {}
set core [lsort -real -index 1 [dict get $domains clk]]
set strips [llength $::env(TOP_SCAN_CORE_CHAINS)]
set size [expr {int(ceil([llength $core] / double($strips)))}]
set strip 0
foreach chain $::env(TOP_SCAN_CORE_CHAINS) {
  set members [lrange $core [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
  lappend chains $chain clk [run_south_and_back $members]
  incr strip
}
lappend chains $::env(TOP_SCAN_APB_CHAIN) pclk [run_south_and_back [dict get $domains pclk]]

# Stitching
# The tie that held scan_out low in the netlist is removed with its buffers.
proc drop_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        drop_dead_driver $input
      }
      break
    }
  }
  odb::dbNet_destroy $net
}

foreach {chain root order} $chains {
  if {![llength $order]} {
    utl::error FLW 142 "No flops for chain $chain in $root."
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    drop_dead_driver $old
  }
  # The last Q may already drive a port of its own, so scan_out gets a buffer.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm X] connect $out_net
  $port connect $out_net
  set box [[lindex $order end 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  utl::info FLW 143 "Chain $chain in $root: [llength $order] flops, [$first getName] to [$last getName]"
}
