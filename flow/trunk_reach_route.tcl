source flow/load.tcl
source flow/trunk_wires.tcl
source flow/pin_reach.tcl
source scripts/clock_tree.tcl

read_db $build_dir/route/trunk_reach.odb
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set block [ord::get_db_block]

# NETS
set channel [open $build_dir/route/trunk_reach.txt]
set nets [lmap name [string trim [read $channel]] {$block findNet $name}]
close $channel
foreach net $nets {
  set is_far($net) 1
}
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]

# AREAS OF THE ROUTE
# Each listed net's pins and guides, grown by 20 um. Other wires outside
# these areas are dropped from this copy, because with the whole block's
# wiring fixed each router iteration takes about 23 minutes on 4 threads.
# The Metal2 and Metal3 windows lie inside the areas, and the stage checks
# the new wires' Metal4 and Metal5 spacing against every net of the full
# database.
set grow [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set areas {}
foreach net $nets {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend areas [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# FIXED WIRES
# Every other net in the areas is written as fixed wiring, and every other
# net loses its guides, so the router routes the listed nets alone. A routed
# wire in the Metal2 and Metal3 blocks below would be taken up and routed
# again.
set others {}
set dropped 0
foreach net [$block getNets] {
  if {[info exists is_far($net)] || [$net isSpecial]} {
    continue
  }
  $net clearGuides
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $net]
  set inside 0
  foreach shape $shapes {
    lassign [lrange $shape end-3 end] x0 y0 x1 y1
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      break
    }
  }
  if {$inside} {
    set kept($net) $shapes
    write_fixed $net
    lappend others $net
  } else {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
utl::info FLW 842 "[llength $others] other wires in the areas held as fixed wiring, $dropped outside them dropped"

# KEEP-OUTS AND WINDOWS
# The router reads the other trunk wires at the default width, so they are
# covered at the double spacing as in every detailed route after the trunk
# stage.
set other_trunk {}
foreach net $trunk {
  if {[info exists kept($net)]} {
    lappend other_trunk $net
  }
}
set obstructions [trunk_keepouts $other_trunk 0.42]
set windows [pin_windows $nets]
lappend obstructions {*}[block_outside $windows]
utl::info FLW 843 "[llength $nets] trunk nets routed through the [llength $windows] windows over their own pins"

# ROUTE
detailed_route -output_drc $build_dir/reports/trunk_reach_drc.rpt -drc_report_iter_step 1 -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set channel [open $build_dir/reports/trunk_reach_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
utl::info FLW 844 "$markers route markers"
if {$markers > 0} {
  utl::error FLW 845 "$markers route markers in the trunk reach route"
}
set moved 0
foreach net $others {
  if {[wire_shapes $net] ne $kept($net)} {
    utl::warn FLW 846 "the route moved the wire of [$net getName]"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 847 "the route moved $moved other wires"
}

# WIRES
set channel [open $build_dir/route/trunk_reach_wires.txt w]
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 848 "[$net getName] has no wire after the route"
  }
  set ops [wire_ops [$net getWire]]
  puts $channel [list [$net getName] [named_ops $ops] [ops_text $ops 0] [wire_shapes $net]]
}
close $channel
