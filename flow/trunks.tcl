source flow/load.tcl
source flow/checks.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl

read_db $build_dir/route/5_1_global.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
# The trunk report's own selection. Each net must carry the double rule and
# have no wire yet.
set trunk {}
foreach port {core_clk ring_clk} {
  lappend trunk {*}[trunk_nets $port]
}
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_double"} {
    utl::error FLW 860 "trunk net [$net getName] does not carry clock_double"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 861 "trunk net [$net getName] already has a wire"
  }
}
utl::info FLW 862 "[llength $trunk] trunk nets"

# DIODES FROM EARLIER PASSES
# A trunk net can take no diode once it is fixed, so a pass that finds a
# gate over 0.9 of an antenna ratio records a diode beside it and stops. The
# next pass places the recorded diodes before it routes.
set diode_list $build_dir/route/trunk_diodes.txt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
if {[file exists $diode_list]} {
  set channel [open $diode_list]
  foreach line [split [string trim [read $channel]] \n] {
    incr diode_count
    lassign $line name net_name x y orient
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$block findNet $net_name]
  }
  close $channel
  global_connect
  check_placement -verbose
  utl::info FLW 869 "$diode_count diodes placed from earlier passes"
}
set size_list $build_dir/route/trunk_sizes.txt
set resized 0
if {[file exists $size_list]} {
  set channel [open $size_list]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name master x y orient
    set gate [$block findInst $name]
    $gate swapMaster [[ord::get_db] findMaster $master]
    $gate setOrient $orient
    $gate setLocation $x $y
    incr resized
  }
  close $channel
  check_placement -verbose
  utl::info FLW 870 "$resized trunk gates resized from earlier passes"
}

# OTHER NETS
# The detailed router routes only nets with guides, so the guides of every
# other net are held in this session and given back before the database is
# written.
set held_guides {}
foreach net $trunk {
  set is_trunk($net) 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_trunk($net)]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides] > 0} {
    lappend held_guides $net $guides
    $net clearGuides
  }
}

# PIN WINDOWS
# Metal2 and Metal3 are blocked over the whole die, the west margin with the
# ring_clk pin included, except for a window over each trunk pin: the pin's
# x-range with 1 um either side, over the full height of its row, or the pin
# grown by 1 um where no row holds it. Every pin then climbs to Metal4 by a
# stack of vias in place. The blocked area is cut into strips along the rows.
set grow [expr {round(1.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
}
set windows {}
foreach net $trunk {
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
utl::info FLW 863 "[llength $windows] pin windows, [llength $obstructions] obstructions on Metal2 and Metal3"

# TRUNK ROUTE
set start [clock seconds]
detailed_route -output_drc $build_dir/reports/trunk_drc.rpt -verbose 1
utl::info FLW 864 [format "trunk route took %.0f minutes" [expr {([clock seconds] - $start) / 60.0}]]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set channel [open $build_dir/reports/trunk_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} {
  utl::error FLW 865 "$markers trunk route markers"
}

# ANTENNAS
# Each gate on a trunk net must stay within 0.9 of every antenna ratio, so
# that the ECO round's repair, with its 10% margin, never adds a diode to a
# fixed net. A gate over it gets a diode in the nearest free place, with
# every other cell held, and the stage stops for the next pass.
check_antennas -verbose -report_file $build_dir/reports/trunk_antennas.txt
set channel [open $build_dir/reports/trunk_antennas.txt]
set worst 0.0
set over {}
set ratio ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+(\S+)} $line -> ratio]} {
  } elseif {[regexp {^\s+Required ratio:\s+(\S+)} $line -> required]} {
    if {$required > 0 && $ratio ne ""} {
      set share [expr {$ratio / $required}]
      set worst [expr {max($worst, $share)}]
      if {$share > 0.9 && ![info exists over_pin($pin)]} {
        set over_pin($pin) $net_name
        lappend over $pin
      }
      if {$share > 0.7} {
        set over_share($pin) [expr {max($share, [info exists over_share($pin)] ? $over_share($pin) : 0.0)}]
      }
    }
    set ratio ""
  }
}
close $channel
utl::info FLW 866 [format "worst antenna ratio on the trunk nets: %.3f of the limit" $worst]
if {[llength $over] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set diodes {}
  # A buffer under buf_16 takes the next size, whose gate is twice as large,
  # since a diode beside a buf_4 leaf driver on trial tF left it at 0.907 of
  # the limit pass after pass. Any other gate gets one diode for each 0.15
  # over 0.9. The next pass routes some nets anew, and on tF a gate first
  # seen then came in at 1.095, so buffers over 0.7 take the next size too.
  set sizes {}
  set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  foreach pin [array names over_share] {
    set gate [$block findInst [file dirname $pin]]
    set master [[$gate getMaster] getName]
    if {[lsearch -exact $over $pin] < 0 && [dict exists $upsize $master] && [lsearch -exact $sizes $gate] < 0} {
      $gate swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
      $gate setPlacementStatus PLACED
      lappend sizes $gate
    }
  }
  foreach pin $over {
    set gate [$block findInst [file dirname $pin]]
    set master [[$gate getMaster] getName]
    if {[dict exists $upsize $master]} {
      $gate swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
      $gate setPlacementStatus PLACED
      lappend sizes $gate
      continue
    }
    set count [expr {1 + int(($over_share($pin) - 0.9) / 0.15)}]
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $diode_master trunk_diode_[expr {$diode_count + [llength $diodes]}]]
      $diode setLocation {*}[$gate getLocation]
      $diode setOrient [$gate getOrient]
      $diode setPlacementStatus PLACED
      lappend diodes [list $diode $over_pin($pin)]
    }
  }
  detailed_placement
  set channel [open $diode_list a]
  foreach entry $diodes {
    lassign $entry diode net_name
    puts $channel [list [$diode getName] $net_name {*}[$diode getLocation] [$diode getOrient]]
  }
  close $channel
  set channel [open $size_list a]
  foreach gate $sizes {
    puts $channel [list [$gate getName] [[$gate getMaster] getName] {*}[$gate getLocation] [$gate getOrient]]
  }
  close $channel
  utl::error FLW 867 "[llength $over] trunk gates over 0.9 of an antenna ratio get [llength $diodes] diodes and [llength $sizes] larger sizes: route the trunks again"
}

# FIXED WIRING
# Each path is written again as fixed wiring and must give exactly the
# router's own shapes. The shapes are kept for the checks of later stages.
set channel [open $build_dir/route/trunk_shapes.txt w]
foreach net $trunk {
  set routed [wire_shapes $net]
  set routed_ops [ops_text [wire_ops [$net getWire]] 0]
  write_fixed $net
  if {[wire_shapes $net] ne $routed || [ops_text [wire_ops [$net getWire]] 0] ne $routed_ops} {
    utl::error FLW 868 "[$net getName] changed when written as fixed wiring"
  }
  foreach shape $routed {
    puts $channel "[$net getName] $shape"
  }
}
close $channel
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt

# GUIDES BACK
foreach {net guides} $held_guides {
  foreach entry $guides {
    lassign $entry layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}
write_db $build_dir/route/5_1_trunks.odb
