# Top scan chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# First placement for the chain order, inside the placement regions
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]

# Flops by clock domain
# The slices' flops are on their own chains already.
set domains [dict merge {clk {} pclk {}} [scan_flops $block]]
dict for {root flops} $domains {
  if {$root ni {clk pclk}} {
    utl::error FLW 141 "Scan flop [[lindex $flops 0 0] getName] is clocked from $root, not from clk or pclk."
  }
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
  return [keep_sync_first_inside $order $::env(TOP_SCAN_SYNC_FIRST)]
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
foreach {chain root order} $chains {
  if {![llength $order]} {
    utl::error FLW 142 "No flops for chain $chain in $root."
  }
  stitch_chain $block $chain $order
  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  utl::info FLW 143 "Chain $chain in $root: [llength $order] flops, [$first getName] to [$last getName]"
}
