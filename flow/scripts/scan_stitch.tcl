# Scan chains by location

# First placement for the chain order
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SLICE_SCAN_CHAINS)

# Clock domain of each flop
# A domain is the port at the root of the clock net, traced back through clock
# gates and buffers.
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
if {[dict size $domains] > $chains} {
  utl::error FLW 131 "[dict size $domains] clock domains for $chains chains."
}

# Chains per domain, in proportion to its flops
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set share [dict create]
set given 0
dict for {root flops} $domains {
  set count [expr {max(1, int($chains * [llength $flops] / double($total)))}]
  dict set share $root $count
  incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {root flops} $domains {llength $flops}]] 0]
dict incr share $largest [expr {$chains - $given}]

# Order
# A domain is cut into horizontal bands of equal count, one a chain. Each chain
# starts at the east edge, runs west through the lower half of its band and back
# east through the upper half, in columns of 20 um taken up and down in turn.
proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / 20.0)}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set orders {}
dict for {root flops} $domains {
  set flops [lsort -real -index 2 $flops]
  set bands [dict get $share $root]
  set size [expr {int(ceil([llength $flops] / double($bands)))}]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] west] \
      [snake [lrange $members $half end] east]]

    # A synchronizer's first stage may not end a chain, so it trades places with
    # the nearest flop before it that is not one.
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![string match $::env(SLICE_SCAN_SYNC_FIRST) [[lindex $order $i 0] getName]]} {
        break
      }
    }
    if {$i >= 0 && $i != $last} {
      set flop [lindex $order $i]
      set order [lreplace $order $i $i [lindex $order $last]]
      set order [lreplace $order $last $last $flop]
    }
    lappend orders [list $root $order]
  }
}

# Stitching
# Chain k takes scan_in[k] and scan_out[k], bands from south to north. The tie
# that held scan_out low in the netlist is removed with its buffers.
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

set chain 0
foreach item $orders {
  lassign $item root order
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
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

  utl::info FLW 132 "Chain $chain in $root: [llength $order] flops"
  incr chain
}
