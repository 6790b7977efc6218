# HELD CELLS
# A held cell takes the free site run nearest to a point and is fixed there
# before the cells around it are legalised, so that those move instead. A
# held cell keeps a site or more clear on each side. Rows come from the database,
# so macro halos, where the floorplan cut the rows, stay empty.
proc start_held_cells {} {
  global rows_by_y row_ys held site_width
  set block [ord::get_db_block]
  set site_width [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set rows_by_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows_by_y]]
  array unset held

  # The legaliser takes no site under a placement blockage, the partial ones
  # in front of the SRAM pins included.
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row_y $row_ys {
      if {$row_y + round(3.78 * [$block getDbUnitsPerMicron]) <= [$area yMin] || $row_y >= [$area yMax]} {
        continue
      }
      foreach segment [dict get $rows_by_y $row_y] {
        lassign $segment x0 x1
        set first [expr {max(0, ([$area xMin] - $x0) / $site_width)}]
        set last [expr {min(($x1 - $x0) / $site_width, ([$area xMax] - $x0 + $site_width - 1) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
          set held($row_y,$x0,$site) 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
      mark_held $inst
    }
  }
}

proc mark_held {inst {gap 1}} {
  global rows_by_y held site_width
  set box [$inst getBBox]
  if {![dict exists $rows_by_y [$box yMin]]} {
    return
  }
  foreach segment [dict get $rows_by_y [$box yMin]] {
    lassign $segment x0 x1
    if {[$box xMin] < $x0 || [$box xMax] > $x1} {
      continue
    }
    set first [expr {([$box xMin] - $x0) / $site_width - $gap}]
    set last [expr {([$box xMax] - $x0 + $site_width - 1) / $site_width + $gap - 1}]
    for {set site $first} {$site <= $last} {incr site} {
      set held([$box yMin],$x0,$site) 1
    }
  }
}

proc free_run {y x sites gap} {
  global rows_by_y held site_width
  set best {}
  foreach segment [dict get $rows_by_y $y] {
    lassign $segment x0 x1 orient
    set start [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 800} {incr step} {
      set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      if {$candidate - $gap * $site_width < $x0 || $candidate + ($sites + $gap) * $site_width > $x1} {
        continue
      }
      set first [expr {($candidate - $x0) / $site_width - $gap}]
      set clear 1
      for {set site $first} {$site < $first + $sites + 2 * $gap} {incr site} {
        if {[info exists held($y,$x0,$site)]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set cost [expr {abs($candidate - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $orient]
        }
        break
      }
    }
  }
  return $best
}

# Places inst with its middle as near as it can to x y (database units),
# searching rows up to 20 heights away and, where given, between low and
# high, and fixes it. gap sites stay free on each side.
proc hold_at {inst x y {low ""} {high ""} {gap 1}} {
  global row_ys
  set master [$inst getMaster]
  set sites [expr {[$master getWidth] / [set ::site_width]}]
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  set nearby {}
  foreach row_y $row_ys {
    if {abs($row_y - $y) < 20 * [$master getHeight] &&
        ($low eq "" || $row_y >= $low) && ($high eq "" || $row_y + [$master getHeight] <= $high)} {
      lappend nearby [list [expr {abs($row_y - $y)}] $row_y]
    }
  }
  set best {}
  foreach pair [lsort -integer -index 0 $nearby] {
    lassign $pair distance row_y
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set run [free_run $row_y $x $sites $gap]
    if {$run eq ""} {
      continue
    }
    set cost [expr {[lindex $run 0] + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [lindex $run 1] $row_y [lindex $run 2]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 508 "no free site near the middle of [$inst getName]"
  }
  lassign $best cost place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  mark_held $inst $gap
}

# LEAF DRIVERS
# Each gate clone or group buffer farther than reach um from one of its flops
# is held at the middle of its flops while the placement is legalised again,
# and then set free.
proc pull_back_leaf_drivers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_slgcp_1" && ![string match clock_group_*_buffer [$inst getName]]} {
      continue
    }
    set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set distance 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [[$iterm getInst] getBBox]
      set sink_x [expr {([$sink xMin] + [$sink xMax]) / 2.0}]
      set sink_y [expr {([$sink yMin] + [$sink yMax]) / 2.0}]
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr count
      set distance [expr {max($distance, (abs($sink_x - $x) + abs($sink_y - $y)) / $dbu)}]
    }
    if {$count > 0 && $distance > $reach} {
      lappend far [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  if {[llength $far] == 0} {
    utl::info FLW 513 "no leaf driver farther than $reach um from a flop"
    return 0
  }
  start_held_cells
  foreach item $far {
    lassign $item inst x y
    hold_at $inst $x $y
  }
  detailed_placement
  foreach item $far {
    [lindex $item 0] setPlacementStatus PLACED
  }
  utl::info FLW 514 "[llength $far] leaf drivers farther than $reach um from a flop held at their flops' middle and legalised again"
  return [llength $far]
}
