source flow/load.tcl
source flow/checks.tcl
source flow/held_cells.tcl

read_db $build_dir/place/3_2_placed.odb
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE HELPERS
# An item is {x y object}, in microns.
proc item_of {iterm} {
  set point [[$iterm getInst] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $iterm]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Cuts items into groups of at most size, each within span um across and
# up, by halving across the wider side. Counts stay even where the span
# allows.
proc split_groups {items size span} {
  set count [llength $items]
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1 || $count <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * (($parts + 1) / 2) / $parts)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_groups [lrange $sorted $first end] $size $span]]
}

# New buffer between two nets, placed at x y in microns.
proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# SINKS
# The tap nets carry only group drivers and macro clock pins. Flops are taken
# off their clock nets here and hang below the drivers.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 15} {
  utl::error FLW 501 "expected 15 unit clock gates, found [llength $gates]"
}

# GATE CLONES
# Each unit gate is copied once per group of its flops, with the same enable
# and test enable, and the original serves the first group. A group holds at
# most four flops within group_span um across and up, so the clone drives
# them without a buffer and its clock pin leads them by its own delay. The
# copies are legalised later with the rest.
# Sign-off holds clock-pin slew to 150 ps at the typical corner. On run P6's
# routed layout (groups of up to eight within 60 um), a gate or buf_1 with
# eight flops gave 154 to 182 ps at typical, 2,750 pins over; with four,
# at most 111 ps behind a gate and 130 ps behind a buf_1.
set flops_per_group 4
set group_span 60.0
set tap_loads(core_clk) {}
set tap_loads(ring_clk) {}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set flops [lmap iterm [clock_loads $gated_net] {item_of $iterm}]
  foreach item $flops {
    [lindex $item 2] disconnect
  }
  [$gate findITerm CLK] disconnect
  set index 0
  foreach group [split_groups $flops $flops_per_group $group_span] {
    lassign [centroid $group] x y
    if {$index == 0} {
      set clone $gate
      set net $gated_net
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $clone setPlacementStatus PLACED
      [$clone findITerm GATE] connect $enable_net
      [$clone findITerm SCE] connect $test_net
      set net [new_clock_net "[$gated_net getName]_$index"]
      [$clone findITerm GCLK] connect $net
      incr clone_count
    }
    $net setSigType CLOCK
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend tap_loads([$clock_net getName]) [list $x $y [$clone findITerm CLK]]
    incr index
  }
}
utl::info FLW 502 "[llength $gates] unit clock gates cloned into [expr {$clone_count + [llength $gates]}]"

# UNGATED FLOPS AND MACROS
# Flops on a clock port directly get a group driver too, a buf_1, whose delay
# matches the gate's within a few picoseconds at the same load, so gated and
# free flops stay level. Macro clock pins join the taps directly and so lead
# their interface flops by about one gate delay.
set group_index 0
foreach port {core_clk ring_clk} {
  set clock_net [[$block findBTerm $port] getNet]
  set flops {}
  foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [$iterm getBBox]
      $iterm disconnect
      lappend tap_loads($port) [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}] $iterm]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops [item_of $iterm]
      $iterm disconnect
    }
  }
  foreach group [split_groups $flops $flops_per_group $group_span] {
    lassign [centroid $group] x y
    set net [new_clock_net clock_group_$group_index]
    set driver [add_buffer clock_group_$group_index sg13g2_buf_1 $x $y NULL $net]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend tap_loads($port) [list $x $y [$driver findITerm A]]
    incr group_index
  }
}
foreach port {core_clk ring_clk} {
  set left [llength [clock_loads [[$block findBTerm $port] getNet]]]
  if {$left != 0} {
    utl::error FLW 503 "$left loads of $port are neither flops, gates nor macros"
  }
}

# CORE TRUNK, SPINE AND RIBS
# The trunk runs north from the core_clk pin to the spine driver in the
# middle of the band. The spine is driven from its middle to buffers at its
# quarter points, those drive buffers at the eighth points, and each of
# those drives its two ribs, which drop north and south to the taps. Every
# tap sees the same four buffers. On run P7a one buffer at each quarter
# point drove four ribs, about 570 fF, and its farthest tap inputs saw
# 0.455 ns of transition at slow.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set spine_y [expr {($core_y0 + $core_y1) / 2.0}]
set ribs 8
set rib_pitch [expr {($core_x1 - $core_x0) / $ribs}]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_net [[$block findBTerm core_clk] getNet]
set spine_net [new_clock_net clock_spine]
add_buffer clock_spine sg13g2_buf_16 $trunk_x $spine_y $trunk_net $spine_net
$trunk_net setSigType CLOCK

foreach side {west east} quarter {0.25 0.75} {
  set half_net($side) [new_clock_net clock_spine_$side]
  set half_x($side) [expr {$core_x0 + $quarter * ($core_x1 - $core_x0)}]
  add_buffer clock_spine_$side sg13g2_buf_16 $half_x($side) $spine_y $spine_net $half_net($side)
}
for {set pair 0} {$pair < $ribs / 2} {incr pair} {
  set side [expr {$pair < $ribs / 4 ? "west" : "east"}]
  set pair_net($pair) [new_clock_net clock_spine_pair_$pair]
  add_buffer clock_spine_pair_$pair sg13g2_buf_16 [expr {$core_x0 + (2 * $pair + 1) * $rib_pitch}] \
    $spine_y $half_net($side) $pair_net($pair)
}

# TAPS
# A load joins the tap of its rib and of its side of the spine. The tap sits
# on the rib, at the middle of its loads.
foreach load $tap_loads(core_clk) {
  lassign $load x y
  set rib [expr {min($ribs - 1, max(0, int(($x - $core_x0) / $rib_pitch)))}]
  set half [expr {$y >= $spine_y ? "north" : "south"}]
  lappend tap_members($rib,$half) $load
}
set tap_nets {}
set tap_keys {}
set taps {}
for {set rib 0} {$rib < $ribs} {incr rib} {
  set rib_x [expr {$core_x0 + ($rib + 0.5) * $rib_pitch}]
  foreach half {north south} {
    if {![info exists tap_members($rib,$half)]} {
      continue
    }
    lassign [centroid $tap_members($rib,$half)] x y
    set net [new_clock_net clock_tap_${rib}_$half]
    lappend taps [add_buffer clock_tap_${rib}_$half sg13g2_buf_16 $rib_x $y $pair_net([expr {$rib / 2}]) $net]
    foreach load $tap_members($rib,$half) {
      [lindex $load 2] connect $net
    }
    lappend tap_nets [$net getName]
    lappend tap_keys $rib,$half
    set tap_inst($rib,$half) [lindex $taps end]
    utl::info FLW 504 [format "tap %d %s at %.0f %.0f um drives %d groups" $rib $half $rib_x $y \
      [llength $tap_members($rib,$half)]]
  }
}

# RING TREE
# ring_clk enters on the west edge. A root buffer at the pin drives one tap
# at the middle of the ring domain's groups.
set ring_port_net [[$block findBTerm ring_clk] getNet]
$ring_port_net setSigType CLOCK
set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set ring_trunk [new_clock_net ring_clock_trunk]
add_buffer ring_clock_root sg13g2_buf_16 [expr {$core_x0 + 2.0}] $ring_pin_y $ring_port_net $ring_trunk
lassign [centroid $tap_loads(ring_clk)] x y
set net [new_clock_net ring_clock_tap]
lappend taps [add_buffer ring_clock_tap sg13g2_buf_16 $x $y $ring_trunk $net]
foreach load $tap_loads(ring_clk) {
  [lindex $load 2] connect $net
}
lappend tap_nets [$net getName]

# LEGALISE NEW CELLS
# The trunk, spine and tap buffers are fixed once legal, so the tree builder
# and later repairs leave them in place.
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $taps {
  $inst setPlacementStatus FIRM
}
foreach name {clock_spine clock_spine_west clock_spine_east ring_clock_root} {
  [$block findInst ${name}_buffer] setPlacementStatus FIRM
}
for {set pair 0} {$pair < $ribs / 2} {incr pair} {
  [$block findInst clock_spine_pair_${pair}_buffer] setPlacementStatus FIRM
}

# CLOCK TREE BELOW THE TAPS
# The tree builder sees the group drivers and macro clock pins as sinks and
# balances them within each tap. Its flags stand in for the flow's CTS_ARGS,
# which would otherwise drop the cluster size that IHP's fanout limit of 8
# needs. Left to choose, it took buf_16 for every level and 744 dummy loads,
# 38 mW of release 1.2's 91 mW. The leaf drivers now drive at most eight
# clock pins within 60 um, which a buf_4 holds, and the upper levels a buf_8
# every 200 um.
set_wire_rc -clock -layers {Metal4 Metal5}
clock_tree_synthesis -clk_nets $tap_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]

# LEAF LEVEL
# The tree builder hangs some clones and group drivers on upper nets beside
# the macro clock pins, one or two levels ahead of the rest. On a trial of
# release 1.2's placement they led the median sink by up to 0.2 ns at slow,
# which set the skew and the worst scan hold. Each group of up to eight of
# them gets a leaf driver of its own. The macro pins keep their early clock,
# which their read paths need.
set upper_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
        lappend upper_nets $net
      }
    }
  }
}
set leaf_count 0
foreach net $upper_nets {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match sg13g2_slgcp* [[$inst getMaster] getName]] ||
        [string match clock_group_*_buffer [$inst getName]])} {
      lappend items [item_of $iterm]
    }
  }
  if {![llength $items]} {
    continue
  }
  foreach item $items {
    [lindex $item 2] disconnect
  }
  foreach group [split_groups $items 8 60.0] {
    lassign [centroid $group] x y
    set leaf_net [new_clock_net clock_leaf_$leaf_count]
    add_buffer clock_leaf_$leaf_count sg13g2_buf_4 $x $y $net $leaf_net
    foreach item $group {
      [lindex $item 2] connect $leaf_net
    }
    incr leaf_count
  }
}
utl::info FLW 508 "$leaf_count leaf drivers added below upper tree nets"

# TAP BALANCE
# Tap trees differ in depth by up to three levels. Delay pads in front of
# the earlier taps and the size of each tap driver bring the mean arrival at
# each tap's loads to that of the latest tap.
proc slow_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrival 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {max($arrival, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $arrival
}

proc tap_means {} {
  global tap_keys tap_members
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach key $tap_keys {
    set total 0.0
    foreach load $tap_members($key) {
      set total [expr {$total + [slow_arrival [lindex $load 2]]}]
    }
    dict set means $key [expr {$total / [llength $tap_members($key)]}]
  }
  return $means
}

# The pads are buf_4, which give about 0.14 ns at slow in front of a tap
# driver. The first round assumes 0.16 ns a pad, so that no tap passes the
# latest, and measures what its pads gave. The last step picks, for each tap,
# more pads and a size of its tap driver, whose smaller sizes add 0.02 to
# 0.08 ns, so that the means meet within about 0.02 ns.
set pad_master sg13g2_buf_4
foreach key $tap_keys {
  set pad_count($key) 0
}
proc add_pads {key count} {
  global tap_inst pad_master pad_count dbu
  set tap $tap_inst($key)
  lassign [$tap getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set index [incr pad_count($key)]
    set input [[$tap findITerm A] getNet]
    set net [new_clock_net "[$tap getName]_pad_$index"]
    add_buffer "[$tap getName]_pad_$index" $pad_master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $input $net
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
  }
}

proc set_tap_master {key master} {
  global tap_inst
  $tap_inst($key) swapMaster [[ord::get_db] findMaster $master]
}

set before [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
foreach key $tap_keys {
  set count [expr {int(($latest - [dict get $before $key]) / 0.16 + 0.5)}]
  dict set added $key $count
  add_pads $key $count
}
set means [tap_means]
set delays {}
foreach key $tap_keys {
  if {[dict get $added $key] > 0} {
    lappend delays [expr {([dict get $means $key] - [dict get $before $key]) / [dict get $added $key]}]
  }
}
set pad_delay 0.14
if {[llength $delays]} {
  set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Tap driver sizes, each measured on every tap at once
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
foreach master [lrange $sizes 1 end] {
  foreach key $tap_keys {
    set_tap_master $key $master
  }
  set sized [tap_means]
  foreach key $tap_keys {
    set size_delay($key,$master) [expr {[dict get $sized $key] - [dict get $means $key]}]
  }
}
foreach key $tap_keys {
  set size_delay($key,sg13g2_buf_16) 0.0
  set_tap_master $key sg13g2_buf_16
}

# Target above the latest tap in 5 ps steps, the one with the smallest worst
# deviation wins
proc best_choice {key target} {
  global means pad_delay sizes size_delay pad_count
  set best {}
  foreach master $sizes {
    set base [expr {[dict get $means $key] + $size_delay($key,$master)}]
    set count [expr {max(0, int(($target - $base) / $pad_delay + 0.5))}]
    if {$master ne "sg13g2_buf_16" && $pad_count($key) + $count == 0} {
      continue
    }
    set deviation [expr {abs($base + $count * $pad_delay - $target)}]
    if {![llength $best] || $deviation < [lindex $best 0]} {
      set best [list $deviation $count $master]
    }
  }
  return $best
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set best_target $latest
set best_worst 1e9
for {set step 0} {$step <= 30} {incr step} {
  set target [expr {$latest + 0.005 * $step}]
  set worst 0.0
  foreach key $tap_keys {
    set worst [expr {max($worst, [lindex [best_choice $key $target] 0])}]
  }
  if {$worst < $best_worst - 1e-6} {
    set best_worst $worst
    set best_target $target
  }
}
foreach key $tap_keys {
  lassign [best_choice $key $best_target] deviation count master
  add_pads $key $count
  set_tap_master $key $master
  utl::info FLW 506 [format "tap %s at %.3f ns: %d pads of %.3f ns, tap driver %s" $key \
    [dict get $before $key] $pad_count($key) $pad_delay $master]
}
# The rib drives the first pad of each tap across up to 350 um of Metal4. A
# buf_4 there broke the antenna ratio even with two diodes on trial tE, so
# the first pad is a buf_16, which every tap has, and a tap without pads
# keeps its buf_16 driver. The first pad's shorter delay moves every tap alike.
foreach key $tap_keys {
  if {$pad_count($key) > 0} {
    [$block findInst "[$tap_inst($key) getName]_pad_1_buffer"] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  }
}
dict for {key mean} [tap_means] {
  utl::info FLW 507 [format "tap %s balanced at %.3f ns (target %.3f)" $key $mean $best_target]
}

# NON-DEFAULT RULE
# Every clock net without a flop or macro clock pin is above the leaf level.
# Those take double width and spacing on Metal4 and Metal5, where the route
# stage keeps them, and the default rule below, where they only reach their
# pins. With the double rule on every layer, run P9a's detailed route left
# 32 such nets with Metal2 and Metal3 wire outside their guides, mostly
# within 25 um of clone and group-driver pins.
create_ndr -name clock_double -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set ndr [$block findNonDefaultRule clock_double]
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set pin "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists register_clock($pin)]} {
      set register_clock($pin) [get_property [lindex [get_lib_pins */$pin] 0] is_register_clock]
    }
    if {$register_clock($pin) || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $ndr
    incr upper_nets
  }
}
utl::info FLW 505 "$upper_nets clock nets above the leaf level take clock_double"

# LEGALISE TREE
# A leaf driver that legalisation left farther than the group span from one
# of its flops is held at the middle of its flops for a second legalisation,
# which moves the cells there instead, and set free again. On run P9 the
# tree's legalisation had left six group buffers 60 to 80 um from their flops.
# Holding every leaf driver this way, on a trial of the frozen RTL, moved
# cells up to 150 um, and setup after the tree's repair fell to -7.3 ns.
detailed_placement

# Each pull-back legalises again, which can push another driver out of
# reach, so it repeats until none is left or four rounds have passed. On the
# RTL of e9a0a32 one round left clock_group_140_buffer 60.7 um from a flop of
# sample bank 5, and three rounds left none over 60 um (worst 58.9 um).
set rounds 0
while {[pull_back_leaf_drivers $group_span] > 0 && [incr rounds] < 4} {}
check_placement -verbose
estimate_parasitics -placement
check_leaf_drivers $group_span error

# REPORTS
set report $build_dir/reports/cts_tree.txt
report_cts -out_file $report
report_clock_skew -setup -corner slow > $build_dir/reports/cts_skew.txt
report_clock_min_period >> $build_dir/reports/cts_skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build_dir/cts/4_1_cts.odb
