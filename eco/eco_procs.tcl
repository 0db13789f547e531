# Procedures shared by the kit-update ECO of the slice and of the top. Each ECO
# script reads its database and sets block, db, report, rc_spread, setup_margin,
# hold_margin, antenna_diode and antenna_margin before it sources this file.

# Banned cells
# The kit update's list; every banned cell but the mux4 has a drop-in replacement
# of the same function one size up, or the delay gate that stays.
proc read_banned {} {
  set fh [open $::env(ECO_KIT)/dont_use.txt]
  set ::banned [split [string trim [read $fh]] \n]
  close $fh
  set_dont_use [concat $::env(DONT_USE_CELLS) $::banned]
  set ::replacement {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  }
  foreach name $::banned {
    if {$name ne "sg13g2_mux4_1" && ![dict exists $::replacement $name]} {
      utl::error ECO 1 "No replacement for the banned $name."
    }
  }
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$stem.spef
  write_spef $nominal
  set fh [open $nominal]
  set text [read $fh]
  close $fh
  foreach {corner factor} $::rc_spread {
    set file $::env(RESULTS_DIR)/$stem.$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
      utl::error ECO 2 "$nominal has no *C_UNIT line."
    }
    set fh [open $file w]
    puts -nonewline $fh $scaled
    close $fh
    read_spef -corner $corner $file
  }
}

# Counts, slack and areas for the record
proc summary {label} {
  set counts {}
  foreach name $::banned { dict set counts $name 0 }
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $counts $name]} { dict incr counts $name }
    if {[$master isBlock] || ![$master isCoreAutoPlaceable] || [is_filler $inst]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_dlygate* $name] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set line [format "%s: setup %.3f ns (slow), hold %.3f ns (fast), %d cells, %.0f um2, hold buffers %.2f%% of cell area" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] $cells $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  foreach corner {slow fast} {
    append line [format ", %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts $::report $line
  puts $::report "$label banned: $counts"
  puts $line
  return $counts
}

# Start state: every cell's master, location and orientation, and its
# placement status and don't-touch flag
proc record_start {} {
  set ::start {}
  set ::start_status {}
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} continue
    dict set ::start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set ::start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}

# A mux4 becomes two mux2 on S0 and a third on S1, on the same nets.
proc split_mux4 {inst} {
  set mux2 [$::db findMaster sg13g2_mux2_1]
  set name [$inst getName]
  set group [$inst getGroup]
  foreach pin {A0 A1 A2 A3 S0 S1 X} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set low [odb::dbNet_create $::block ${name}_low_x]
  set high [odb::dbNet_create $::block ${name}_high_x]
  foreach {suffix inputs select output} [list \
      low [list $net(A0) $net(A1)] $net(S0) $low \
      high [list $net(A2) $net(A3)] $net(S0) $high \
      out [list $low $high] $net(S1) $net(X)] {
    set cell [odb::dbInst_create $::block $mux2 ${name}_$suffix]
    foreach pin {A0 A1 S X} signal [concat $inputs [list $select $output]] {
      if {$signal ne "NULL"} { [$cell findITerm $pin] connect $signal }
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $cell }
  }
}

# Replacement of every banned cell
proc replace_banned {} {
  set ::free {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_mux4_1"} {
      dict set ::free [$inst getName] $master
      split_mux4 $inst
    } elseif {[dict exists $::replacement $master]} {
      dict set ::free [$inst getName] $master
      $inst swapMaster [$::db findMaster [dict get $::replacement $master]]
    }
  }
  puts $::report "replaced: [dict size $::free] cells"
}

# Every cell of the start but the replaced ones stays where it is and as it is.
# Each gets its own status back afterwards, since a LOCKED cell reads as FIXED in the DEF.
proc hold_start {on} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name] || [dict exists $::free $name]} continue
    lassign [dict get $::start_status $name] status untouched
    if {$status ni {PLACED LOCKED}} continue
    $inst setPlacementStatus [expr {$on ? "LOCKED" : $status}]
    $inst setDoNotTouch [expr {$on || $untouched}]
  }
}

proc touched_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} continue
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

proc route_touched {} {
  set nets [touched_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $::report "rerouted: [llength $nets] nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  # Antennas
  set pass 0
  while {[check_antennas] && $pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr pass
  }
}

# Rounds of repair and routing
# The first round repairs on the old wires with new estimates for the nets it
# changes, and a later one starts from an extraction of the routed round. The
# caller's test on setup and hold ends them early.
proc repair_rounds {rounds done_test {after_repair {}}} {
  hold_start 1
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_placement
    check_placement -verbose
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -hold -setup_margin $::setup_margin -hold_margin $::hold_margin -repair_tns 100 \
      -skip_pin_swap -skip_gate_cloning -verbose
    if {$after_repair ne ""} { $after_repair }
    detailed_placement
    check_placement -verbose
    route_touched
    extract_corners 6_eco_round$round
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts $::report [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if $done_test break
    if {$round < $rounds} { global_route -start_incremental }
  }
}

# Fill, the record of changes, the databases and the stage's own checks
proc finish_eco {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  hold_start 0
  check_placement -verbose

  # Changes against the start
  set added 0
  set resized 0
  set moved 0
  set changed {}
  set now {}
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $::start $name]} {
      incr added
      continue
    }
    lassign [dict get $::start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      lappend changed $name
    }
  }
  set removed 0
  foreach name [dict keys $::start] {
    if {![dict exists $now $name]} {
      incr removed
      lappend changed $name
    }
  }
  puts $::report "cells: $added added, $removed removed, $resized resized, $moved moved"

  # Moved and removed cells of the start, for the frozen placement of sign-off
  set fh [open $::env(ECO_EXCEPT) w]
  puts $fh "# Cells of the start that the ECO moved or removed"
  puts $fh "\[frozen\]"
  puts $fh "except = \["
  foreach name [lsort $changed] { puts $fh "  \"[string map {\\ \\\\ \" \\\"} $name]\"," }
  puts $fh "\]"
  close $fh

  set counts [summary after]
  close $::report

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # Stage checks
  set left [dict filter $counts value {[1-9]*}]
  if {[dict size $left]} { utl::error ECO 3 "Banned cells remain: $left." }
  set others {}
  foreach name $changed {
    if {![dict exists $::free $name]} { lappend others $name }
  }
  if {[llength $others]} { utl::error ECO 4 "Cells that were not replaced moved or went: [lrange $others 0 9]." }
  if {![design_is_routed]} { utl::error ECO 5 "The ECO left nets unrouted." }
  if {[file size $::env(REPORTS_DIR)/6_eco_drc.rpt]} { utl::error ECO 6 "The router left violations, see 6_eco_drc.rpt." }
  if {[check_antennas]} { utl::error ECO 7 "The ECO left antenna violations." }
}
