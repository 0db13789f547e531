# Scan chain procs shared by the slice and the top

# Clock domain of a clock net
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

# Scan flops by domain
# Each flop is listed as {inst x y}, its lower left corner in um. Domains come
# in the order of their first flop, which sets the slice's chain numbers.
proc scan_flops {block} {
  set dbu [$block getDbUnitsPerMicron]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  return $domains
}

# Chain end
# A synchronizer's first stage may not end a chain, so it trades places with the
# nearest flop before it that is not one.
proc keep_sync_first_inside {order pattern} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $order $i 0] getName]]} {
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

# Tie removal
# A net that drives nothing is removed with its driver, and each input net of
# that driver is then treated the same way.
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

# Stitching
# Chain k runs from scan_in[k] through the flops in order to scan_out[k]. The tie
# that held scan_out low in the netlist is removed with its buffers.
proc stitch_chain {block chain order} {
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
}
