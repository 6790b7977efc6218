# REACH RULE
# trunk_layers, pin_reach and near_pin are evaluated from the trunk report's
# own text, so that the stage holds the trunk nets to exactly the report's
# rule. The report keeps them to itself and must stay as it is.
proc read_reach_rule {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set command ""
  foreach line $lines {
    if {$command eq "" && ![regexp {^(set trunk_layers |set pin_reach |proc near_pin )} $line]} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      uplevel #0 $command
      lappend found [lindex $command 1]
      set command ""
    }
  }
  if {[lsort $found] ne {near_pin pin_reach trunk_layers}} {
    utl::error FLW 881 "$report: the reach rule has [lsort $found], not near_pin, pin_reach and trunk_layers"
  }
}

# Trunk nets with a shape off the trunk layers beyond pin_reach of their own
# pins, or with no wire at all.
proc far_nets {nets} {
  global trunk_layers pin_reach
  set far {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend far $net
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "via" && $layer ni $trunk_layers && ![near_pin $net $x0 $y0 $x1 $y1 $pin_reach]} {
        lappend far $net
        break
      }
    }
  }
  return $far
}

# PIN WINDOWS
# The trunk stage's windows: each pin's x-range with 1 um either side, over
# the full height of its row, or the pin grown by 1 um where no row holds it.
proc pin_windows {nets} {
  set block [ord::get_db_block]
  set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
  }
  set windows {}
  foreach net $nets {
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach pin $pins {
      set y0 [expr {[$pin yMin] - $grow}]
      set y1 [expr {[$pin yMax] + $grow}]
      set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach row $rows {
        if {$middle >= [lindex $row 0] && $middle <= [lindex $row 1]} {
          lassign $row y0 y1
          break
        }
      }
      lappend windows [list [expr {[$pin xMin] - $grow}] $y0 [expr {[$pin xMax] + $grow}] $y1]
    }
  }
  return $windows
}

# Blocks Metal2 and Metal3 over the whole die outside the windows, in strips
# along the rows. Returns the obstructions.
proc block_outside {windows} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set strips {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y0 [lindex $edges $i]
    set y1 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 < $y1 && $wy1 > $y0} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        lappend strips [list $x $y0 [lindex $span 0] $y1]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$die xMax]} {
      lappend strips [list $x $y0 [$die xMax] $y1]
    }
  }
  set obstructions {}
  foreach layer {Metal2 Metal3} {
    foreach strip $strips {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
    }
  }
  return $obstructions
}

# WIRES BY NAME
# Decoded wire entries (wire_ops) with every object given by name, so that a
# wire routed in another session can be encoded here.
proc named_ops {ops} {
  set named {}
  foreach op $ops {
    lassign $op kind index value
    switch $kind {
      path { lappend named [list path $index [$value getName] [lindex $op 3]] }
      junction - short - vwire { lappend named [list $kind $index $value [[lindex $op 3] getName] [lindex $op 4]] }
      via - tech_via - bterm { lappend named [list $kind $index [$value getName]] }
      iterm { lappend named [list iterm $index [[$value getInst] getName] [[$value getMTerm] getName]] }
      rule { lappend named [list rule $index [[$value getLayer] getName]] }
      default { lappend named $op }
    }
  }
  return $named
}

proc object_ops {net named} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ops {}
  foreach op $named {
    lassign $op kind index value
    switch $kind {
      path { set object [$tech findLayer $value] }
      junction - short - vwire { set object [$tech findLayer [lindex $op 3]] }
      via { set object [$block findVia $value] }
      tech_via { set object [$tech findVia $value] }
      bterm { set object [$block findBTerm $value] }
      iterm {
        set inst [$block findInst $value]
        set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $op 3]]}]
      }
      rule { set object [[$net getNonDefaultRule] getLayerRule [$tech findLayer $value]] }
      default {
        lappend ops $op
        continue
      }
    }
    if {$object eq "NULL"} {
      utl::error FLW 882 "wire of [$net getName]: $kind [lrange $op 2 end] is not in this database"
    }
    switch $kind {
      junction - short - vwire { lappend ops [lreplace $op 3 3 $object] }
      iterm { lappend ops [list iterm $index $object] }
      default { lappend ops [lreplace $op 2 2 $object] }
    }
  }
  return $ops
}
