# Every mux4 of tests/cases/mux4_split.v split by the ECO's own procedure
read_lef $::env(SPLIT_TECH_LEF)
read_lef $::env(SPLIT_CELL_LEF)
read_liberty $::env(SPLIT_LIBERTY)
read_verilog $::env(SPLIT_NETLIST)
link_design mux4_split

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(SPLIT_OUT)
set failures 0

proc fail {message} {
  puts "mux4 split: $message"
  incr ::failures
}

# The netlist is written with a module name of its own, so that the testbench
# can hold both versions side by side.
proc write_netlist {file module} {
  write_verilog $file
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {![regsub {(^|\n)module mux4_split\M} $text "\\1module $module" text]} {
    puts "mux4 split: FAIL, no module mux4_split in $file"
    exit 1
  }
  set fh [open $file w]
  puts -nonewline $fh $text
  close $fh
}

# Floorplan and placement
initialize_floorplan -die_area {0 0 40 40} -core_area {4.8 7.56 35.04 34.02} -site CoreSite
set dbu [$block getDbUnitsPerMicron]
set placements {
  u_full  9.6   7.56  R0
  u_open  19.2  11.34 MX
  u_chain 14.4  15.12 R0
}
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
set group [odb::dbGroup_create $block mux4_group]
$group addInst [$block findInst u_chain]

write_netlist $out/before.v mux4_split_before

# The ECO's procedures
set report [open $out/eco.rpt w]
set replacement {}
source [file join [file dirname [info script]] .. .. eco eco_procs.tcl]

# For the bad-input run, a copy of split_mux4 with S0 and S1 traded
if {[info exists ::env(SPLIT_FAULT)] && $::env(SPLIT_FAULT) ne ""} {
  if {$::env(SPLIT_FAULT) ne "swap_selects"} {
    puts "mux4 split: FAIL, unknown fault $::env(SPLIT_FAULT)"
    exit 1
  }
  set body [info body split_mux4]
  set s0 [regexp -all {\$net\(S0\)} $body]
  set s1 [regexp -all {\$net\(S1\)} $body]
  if {$s0 != 2 || $s1 != 1} {
    puts "mux4 split: FAIL, split_mux4 no longer has two \$net(S0) and one \$net(S1) ($s0 and $s1), so the fault cannot be made"
    exit 1
  }
  proc split_mux4 [info args split_mux4] [string map {$net(S0) $net(S1) $net(S1) $net(S0)} $body]
  puts "mux4 split: fault swap_selects, the first two mux2 on S1 and the third on S0"
}

replace_banned
close $report

# Structure after the split
set names [lmap {name x y orient} $placements {set name}]
if {[lsort [dict keys $::free]] ne [lsort $names]} {
  fail "replaced cells [dict keys $::free], expected $names"
}
foreach {name x y orient} $placements {
  if {[$block findInst $name] ne "NULL"} { fail "$name is still there" }
  foreach suffix {low high out} {
    set cell [$block findInst ${name}_$suffix]
    if {$cell eq "NULL"} {
      fail "no ${name}_$suffix"
      continue
    }
    set master [[$cell getMaster] getName]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$master ne "sg13g2_mux2_1"} { fail "${name}_$suffix is $master" }
    if {[$cell getLocation] ne $location} { fail "${name}_$suffix at [$cell getLocation], the mux4 at $location" }
    if {[$cell getOrient] ne $orient} { fail "${name}_$suffix stands [$cell getOrient], the mux4 $orient" }
    if {[$cell getPlacementStatus] ne "PLACED"} { fail "${name}_$suffix is [$cell getPlacementStatus]" }
    set in_group [expr {[$cell getGroup] ne "NULL" && [[$cell getGroup] getName] eq "mux4_group"}]
    if {$in_group != ($name eq "u_chain")} { fail "${name}_$suffix group membership is $in_group" }
  }
}
if {[[[$block findInst u_open_high] findITerm A1] getNet] ne "NULL"} {
  fail "u_open_high A1 is connected where A3 of the mux4 was open"
}

set counts {sg13g2_mux4_1 0 sg13g2_mux2_1 0}
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
set expected [expr {3 * [llength $names]}]
if {[dict get $counts sg13g2_mux4_1] != 0} { fail "[dict get $counts sg13g2_mux4_1] mux4 left" }
if {[dict get $counts sg13g2_mux2_1] != $expected} { fail "[dict get $counts sg13g2_mux2_1] mux2, expected $expected" }
if {[llength [$block getInsts]] != $expected} { fail "[llength [$block getInsts]] cells, expected $expected" }
puts "mux4 split: [llength $names] mux4 into [dict get $counts sg13g2_mux2_1] mux2, [dict get $counts sg13g2_mux4_1] mux4 left"

write_netlist $out/after.v mux4_split_after

if {$failures} {
  puts "mux4 split: FAIL, $failures faults in the structure"
  exit 1
}
puts "mux4 split: structure PASS"
