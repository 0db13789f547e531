# Scan chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# First placement for the chain order
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]
set chains $::env(SLICE_SCAN_CHAINS)

# Flops by clock domain
set domains [scan_flops $block]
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
    lappend orders [list $root [keep_sync_first_inside $order $::env(SLICE_SCAN_SYNC_FIRST)]]
  }
}

# Stitching
# Chain k takes scan_in[k] and scan_out[k], bands from south to north.
set chain 0
foreach item $orders {
  lassign $item root order
  stitch_chain $block $chain $order
  utl::info FLW 132 "Chain $chain in $root: [llength $order] flops"
  incr chain
}
