source flow/load.tcl
source flow/trunk_wires.tcl
source flow/pin_reach.tcl
source scripts/clock_tree.tcl

set start [clock seconds]
read_db $build_dir/route/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
read_reach_rule scripts/clock_trunks.tcl

# TRUNK SHAPES FOR THE CHECKS
# The trunk report and the later checks compare each trunk net with the
# shapes that the trunk stage wrote. This stage writes its own copy of that
# file, with the lines of every net that it routes again replaced, so that
# the comparison still covers every trunk net after the ECO.
set channel [open $build_dir/route/trunk_shapes.txt]
foreach line [split [string trim [read $channel]] \n] {
  lappend trunk_lines([lindex $line 0]) $line
}
close $channel
set shapes_file $build_dir/route/trunk_shapes_eco.txt

# NETS BEYOND REACH
set far [far_nets $trunk]
if {[llength $far] == 0} {
  file copy -force $build_dir/route/5_3_eco.odb $build_dir/route/5_4_trunk_reach.odb
  file copy -force $build_dir/route/trunk_shapes.txt $shapes_file
  utl::info FLW 890 "no trunk net beyond $pin_reach um of its own pins: 5_3_eco.odb written unchanged as 5_4_trunk_reach.odb"
  exit
}
set far_names [lmap net $far {$net getName}]
utl::info FLW 891 "[llength $far] of [llength $trunk] trunk nets beyond $pin_reach um of their own pins: $far_names"

# WIRES BEFORE THE ROUTE
foreach net $far {
  set is_far($net) 1
}
set others {}
foreach net [$block getNets] {
  if {![info exists is_far($net)] && [$net getWire] ne "NULL"} {
    set kept($net) [ops_text [wire_ops [$net getWire]] 1]
    lappend others $net
  }
}

# ROUTE IN A SESSION OF ITS OWN
# The router reads obstructions only in its first run of a session and this
# session's wires must stay as they are, so the nets are routed on a copy
# without their wires and the new wires are copied back by name.
foreach net $far {
  odb::dbWire_destroy [$net getWire]
}
write_db $build_dir/route/trunk_reach.odb
set channel [open $build_dir/route/trunk_reach.txt w]
puts $channel $far_names
close $channel
set route_start [clock seconds]
flush stdout
if {[catch {exec openroad -no_init -threads [thread_count] -exit flow/trunk_reach_route.tcl >@ stdout 2>@ stderr}]} {
  utl::error FLW 892 "the trunk reach route failed"
}
utl::info FLW 893 [format "trunk reach route took %.1f minutes" [expr {([clock seconds] - $route_start) / 60.0}]]
file delete $build_dir/route/trunk_reach.odb

# WIRES BACK AS FIXED WIRING
set channel [open $build_dir/route/trunk_reach_wires.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name named text shapes
  set net [$block findNet $name]
  if {[lsearch -exact $far $net] < 0} {
    utl::error FLW 894 "$name was not to be routed again"
  }
  encode_wire $net [object_ops $net $named] FIXED
  set new_shapes($net) [wire_shapes $net]
  if {[ops_text [wire_ops [$net getWire]] 0] ne $text || $new_shapes($net) ne $shapes} {
    utl::error FLW 895 "$name changed when copied back from the trunk reach route"
  }
}
close $channel
foreach net $far {
  if {![info exists new_shapes($net)]} {
    utl::error FLW 849 "[$net getName] has no wire after the route"
  }
}

# CHECKS
set changed 0
foreach net $others {
  if {[$net getWire] eq "NULL" || [ops_text [wire_ops [$net getWire]] 1] ne $kept($net)} {
    utl::warn FLW 855 "the wire of [$net getName] changed"
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 856 "$changed other wires changed"
}
utl::info FLW 857 "[llength $others] other wires unchanged"
set still [far_nets $trunk]
if {[llength $still] > 0} {
  utl::error FLW 897 "[llength $still] trunk nets still beyond $pin_reach um of their own pins: [lmap net $still {$net getName}]"
}
foreach net $far {
  set lengths {}
  foreach shape $new_shapes($net) {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "via"} {
      dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set vias [llength [lsearch -all $new_shapes($net) {via *}]]
  utl::info FLW 898 "[$net getName] wire: [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.2f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]}] {, }], $vias vias"
}

# ANTENNAS
# The trunk stage holds each gate on a trunk net within 0.9 of every antenna
# ratio, so that the ECO round's repair never needed a diode on a fixed net.
# The new wires are held to the same share, and no diode is added here.
set antenna_report $build_dir/reports/trunk_reach_antennas.txt
set report [open $antenna_report w]
set over 0
foreach net $far {
  set net_report $build_dir/reports/trunk_reach_antennas_net.txt
  check_antennas -net [$net getName] -verbose -report_file $net_report
  set channel [open $net_report]
  set text [read $channel]
  close $channel
  file delete $net_report
  puts -nonewline $report $text
  set worst 0.0
  set worst_pin ""
  set ratio ""
  set pins 0
  foreach line [split $text \n] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      incr pins
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+(\S+)} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+(\S+)} $line -> required]} {
      if {$required > 0 && $ratio ne ""} {
        set share [expr {$ratio / $required}]
        if {$share > $worst} {
          set worst $share
          set worst_pin $pin
        }
      }
      set ratio ""
    }
  }
  if {$pins == 0} {
    utl::error FLW 859 "the antenna report of [$net getName] lists no gate"
  }
  utl::info FLW 858 [format "%s: %d gates, worst antenna ratio %.3f of the limit at %s" [$net getName] $pins $worst $worst_pin]
  if {$worst > 0.9} {
    incr over
  }
}
close $report
if {$over > 0} {
  utl::error FLW 899 "$over rerouted trunk nets have a gate over 0.9 of an antenna ratio"
}

# SPACING
lassign [trunk_spacing $far [expr {round(0.40 * $dbu)}] [expr {round(0.42 * $dbu)}] [expr {round(0.21 * $dbu)}]] \
  shapes nearest_rule nearest_taper spacing_failures
foreach failure $spacing_failures {
  utl::warn FLW 833 "spacing $failure"
}
if {[llength $spacing_failures] > 0} {
  utl::error FLW 834 "[llength $spacing_failures] shapes of the rerouted nets below their spacing"
}
utl::info FLW 835 [format "%d shapes of the rerouted nets, nearest other metal %.3f um to rule-width wire, %.3f um to tapered wire and via pads" \
  $shapes [expr {$nearest_rule / double($dbu)}] [expr {$nearest_taper / double($dbu)}]]

# SHAPES FILE AND DATABASE
set channel [open $shapes_file w]
foreach net $trunk {
  if {[info exists is_far($net)]} {
    foreach shape $new_shapes($net) {
      puts $channel "[$net getName] $shape"
    }
  } elseif {[info exists trunk_lines([$net getName])]} {
    puts $channel [join $trunk_lines([$net getName]) \n]
  }
}
close $channel
check_trunk_wires $trunk $shapes_file
write_db $build_dir/route/5_4_trunk_reach.odb
utl::info FLW 836 [format "%d trunk nets routed again within %s um of their own pins, stage took %.1f minutes" \
  [llength $far] $pin_reach [expr {([clock seconds] - $start) / 60.0}]]
