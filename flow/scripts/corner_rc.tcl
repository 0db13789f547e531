# Wire parasitics by corner
# The platform's layer values are nominal, while sign-off times the slow corner with
# every extracted capacitance scaled by 1.12 and the fast corner by 0.88, resistance
# unchanged. Each loaded corner gets the platform's values with its capacitance
# scaled the same way, so that repair and the flow's reports see sign-off's wires.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc_lines [split [read $rc_file] \n]
close $rc_file

foreach corner $::env(CORNERS) {
  if {![dict exists $capacitance_scale $corner]} {
    error "corner_rc: no capacitance scale for corner $corner"
  }
  set scale [dict get $capacitance_scale $corner]
  set scaled 0
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
      continue
    }
    set index [lsearch -exact $arguments -capacitance]
    if {$index < 0} {
      continue
    }
    incr index
    lset arguments $index [expr {[lindex $arguments $index] * $scale}]
    $command -corner $corner {*}$arguments
    incr scaled
  }
  if {$scaled == 0} {
    error "corner_rc: no layer or wire capacitance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "corner_rc: $corner, $scaled layer and wire capacitances x $scale"
}
