# Legal-placement check on ten rows with whole row levels taken out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set netlist [file tempfile netlist_path .v]
puts $netlist "module tiny (input a, output y);\n  sg13g2_inv_1 u1 (.A(a), .Y(y));\nendmodule"
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design tiny
initialize_floorplan -die_area {0 0 60 60} -core_area {10.08 11.34 49.92 49.14} -site CoreSite

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_sites [expr {[$core dx] / $site_width}]
set row_count [expr {[$core dy] / $row_height}]
foreach row [$block getRows] {
  set orient([expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}]) [$row getOrient]
}
set cell [$block findInst u1]
$cell setPlacementStatus PLACED

# Rows with the given levels missing, or kept as two short pieces
proc lay_rows {missing pieces} {
  global block core site site_width row_height row_sites row_count orient
  foreach row [$block getRows] { odb::dbRow_destroy $row }
  for {set level 0} {$level < $row_count} {incr level} {
    set y [expr {[$core yMin] + $level * $row_height}]
    if {$level ni $missing} {
      odb::dbRow_create $block row_$level $site [$core xMin] $y $orient($level) HORIZONTAL $row_sites $site_width
    } elseif {$pieces} {
      odb::dbRow_create $block row_${level}_west $site [$core xMin] $y $orient($level) HORIZONTAL 10 $site_width
      odb::dbRow_create $block row_${level}_east $site [expr {[$core xMax] - 10 * $site_width}] $y \
        $orient($level) HORIZONTAL 10 $site_width
    }
  }
}

# The cell at the west end of a row level, in the north region or in none
proc place_cell {level in_region} {
  global block core row_height row_count orient cell
  $cell setOrient $orient($level)
  $cell setLocation [$core xMin] [expr {[$core yMin] + $level * $row_height}]
  set group [$block findGroup north]
  if {$group ne "NULL"} {
    $group removeInst $cell
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion north]
  }
  if {$in_region} {
    set region [odb::dbRegion_create $block north]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$core yMin] + ($row_count - 3) * $row_height}] \
      [$core xMax] [$core yMax]
    [odb::dbGroup_create $region north] addInst $cell
  }
}

# One inverter, legally placed in every case but outside_region. The top loses
# every row at three levels under the south slices, where the halo meets the
# spine's foot, and keeps region registers in its top row: cut_levels is that
# case.
set cases {
  full_rows          {}      0 9 1
  cut_levels         {4 5 6} 0 9 1
  cut_no_region      {4 5 6} 0 9 0
  cut_kept_pieces    {4 5 6} 1 9 1
  cut_second_row     {4 5 6} 0 8 1
  outside_region     {}      0 3 1
}
foreach {name missing pieces level in_region} $cases {
  lay_rows $missing $pieces
  place_cell $level $in_region
  set levels [llength [lsort -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]]
  if {![catch {check_placement} message]} {
    set verdict passes
  } elseif {$message eq "DPL-0033"} {
    set verdict "fails with violations"
  } else {
    set verdict "stops: $message"
  }
  puts [format "case %-16s levels %2d of %d  cell row %d  region %-3s  %s" $name $levels $row_count $level \
    [expr {$in_region ? "yes" : "no"}] $verdict]
}
