# Shared tie cells

# The floorplan gives every tied input a tie cell of its own, and repair merges
# those of nearby cells but leaves one on each SRAM pin, about a thousand in a
# slice. Here the tied pins of each SRAM are taken along its edge in groups of
# at most TIE_SHARE_FANOUT pins within TIE_SHARE_SPAN um, and each group keeps
# one tie cell, placed at the group's middle. Other ties are left as they are.
# The kept ties and their nets are marked dont_touch, because repair otherwise gives
# every SRAM pin its own tie again when the tree is built.
set block [ord::get_db_block]
set fanout $::env(TIE_SHARE_FANOUT)
set span [expr {$::env(TIE_SHARE_SPAN) * [$block getDefUnits]}]
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# Tied macro pins by SRAM and polarity
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set other 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend loads $load
      } else {
        incr other
      }
    }
    if {$other == 0 && [llength [$net getBTerms]] == 0 && [llength $loads] > 0} {
      foreach load $loads {
        set macro [[$load getInst] getName]
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups [list $macro $master] [list $x $y $load $inst]
      }
    }
  }
}

# Regroup along each edge
# A tie that drove pins of two groups keeps only the first group, so that no tie
# ends up with more than TIE_SHARE_FANOUT pins.
set kept 0
set removed 0
set pins 0
set spare {}
set used {}
dict for {key members} $groups {
  lassign $key macro master
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  set chunk {}
  set chunks {}
  foreach member $members {
    if {[llength $chunk] > 0} {
      set first [lindex $chunk 0]
      if {[llength $chunk] >= $fanout || abs([lindex $member 0] - [lindex $first 0]) > $span \
            || abs([lindex $member 1] - [lindex $first 1]) > $span} {
        lappend chunks $chunk
        set chunk {}
      }
    }
    lappend chunk $member
  }
  if {[llength $chunk] > 0} {
    lappend chunks $chunk
  }

  foreach chunk $chunks {
    set tie ""
    foreach member $chunk {
      if {[lindex $member 3] ni $used} {
        set tie [lindex $member 3]
        break
      }
    }
    if {$tie eq ""} {
      utl::error FLW 162 "Every tie of a group of $macro pins already serves another group."
    }
    lappend used $tie
    set net [[$tie findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    set sum_x 0
    foreach member $chunk {
      lassign $member x y load old
      incr sum_x $x
      incr pins
      if {[$load getNet] ne $net} {
        $load disconnect
        $load connect $net
        lappend spare $old
      }
    }
    $tie setLocation [expr {$sum_x / [llength $chunk]}] [lindex [$tie getLocation] 1]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
}

# Ties left without a load
foreach tie [lsort -unique $spare] {
  set dangling 1
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1} {
        set dangling 0
      }
    }
  }
  if {$dangling} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
    incr removed
  }
}

utl::info FLW 161 "$pins tied SRAM pins share $kept tie cells, $removed tie cells removed."
