# Clock port loads, then the repair against the tree
# The tree builder can leave clock gates on a clock port's net beside the tree's
# root buffer. On the first 1.5 top, pclk drove sg13g2_buf_8 and the eight
# command-queue gates, nine loads against the cells' fanout limit of 8. We move
# every load of such a net that is not a buffer behind one buffer of its own,
# placed at the loads' centre, and the repair below then balances the tree.
set fanout_limit 8
set block [ord::get_db_block]

foreach port_name {clk pclk} {
  set loads [get_pins -of_objects [get_nets $port_name] -filter "direction == input"]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }

  set moved {}
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    lappend moved $pin
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set x_sum [expr {$x_sum + [$box xCenter]}]
    set y_sum [expr {$y_sum + [$box yCenter]}]
  }
  if {[llength $loads] - [llength $moved] + 1 > $fanout_limit || [llength $moved] > $fanout_limit} {
    utl::error FLW 151 "$port_name has [llength $loads] loads, [llength $moved] of them not buffers: one buffer cannot bring it within $fanout_limit."
  }

  set units [$block getDbUnitsPerMicron]
  set location [list [expr {$x_sum / [llength $moved] / $units}] [expr {$y_sum / [llength $moved] / $units}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $moved -location $location \
    -buffer_name ${port_name}_loads -net_name ${port_name}_loads
  puts "$port_name: [llength $moved] of [llength $loads] loads moved behind a buffer at $location um"
}

source [file join [file dirname [info script]] tree_repair.tcl]
