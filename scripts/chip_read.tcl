foreach name {CHIP_VIEWS CHIP_MODE CHIP_CORNER CHIP_WORK CHIP_SDC CHIP_BUDGETS CHIP_REPORT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 851 "$name is not set"
  }
}
set views $::env(CHIP_VIEWS)
set mode $::env(CHIP_MODE)
set corner $::env(CHIP_CORNER)
set work $::env(CHIP_WORK)
set view ${mode}_$corner
set liberty $views/bdm_channel_$view.lib
if {[info exists ::env(CHIP_LIBERTY)]} {
  set liberty $::env(CHIP_LIBERTY)
}
file mkdir $work
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# One corner and one mode in each session, as the chip reads the views.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $views/bdm_channel.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $liberty

set db [ord::get_db]
set master [$db findMaster bdm_channel]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# STRIP
# The chip's floorplan is outside the block's specification. We take the
# strip as wide as the block, the channelizer and the decoder as 1,000 um high
# over its whole width, and a 20 um routing channel on either side of the
# block.
set neighbour_height 1000.0
set channel 20.0
set strip_height [expr {2 * $neighbour_height + 2 * $channel + $block_height}]
set block_x 0.0
set block_y [expr {$neighbour_height + $channel}]
set block_orient R0

# CHIP_BLOCK_Y and CHIP_BLOCK_ORIENT move the block, to show the checks failing.
if {[info exists ::env(CHIP_BLOCK_Y)]} {
  set block_y $::env(CHIP_BLOCK_Y)
}
if {[info exists ::env(CHIP_BLOCK_ORIENT)]} {
  set block_orient $::env(CHIP_BLOCK_ORIENT)
}

# The neighbours are placeholders of their own outline.
set lef [open $work/strip_neighbours.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach name {bdm_strip_channelizer bdm_strip_decoder} {
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef [format "  SIZE %.3f BY %.3f ;\nEND %s\n" $block_width $neighbour_height $name]
}
puts $lef "END LIBRARY"
close $lef
read_lef $work/strip_neighbours.lef

# TOP
# Every port of the block is a port of the strip.
set directions {}
set indices {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$pin getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name index]} {
    dict lappend indices $name $index
  }
  dict set directions $name [string tolower [$pin getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $indices $name]} {
    set bits [dict get $indices $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set names [dict keys $directions]
set netlist [open $work/bdm_strip.v w]
puts $netlist "module bdm_strip ([join $names {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  bdm_strip_channelizer u_channelizer ();"
puts $netlist "  bdm_channel u_channel (\n[join $connections ,\n]\n  );"
puts $netlist "  bdm_strip_decoder u_decoder ();"
puts $netlist "endmodule"
close $netlist
read_verilog $work/bdm_strip.v
link_design bdm_strip

# FLOORPLAN
initialize_floorplan -site CoreSite -die_area [list 0 0 $block_width $strip_height] \
  -core_area [list 0 0 $block_width $strip_height]
set block [ord::get_db_block]
proc place_fixed {name x y orient} {
  global block dbu
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $inst
}
set channelizer [place_fixed u_channelizer 0 0 R0]
set channel_inst [place_fixed u_channel $block_x $block_y $block_orient]
set decoder [place_fixed u_decoder 0 [expr {$strip_height - $neighbour_height}] R0]

# PLACEMENT CHECKS
set faults {}
set report {}
lappend report "bdm_channel in its strip: mode $mode, corner $corner"
lappend report "views $views, Liberty [file tail $liberty]"
lappend report [format "strip %.2f x %.2f um, channelizer and decoder %.2f um high, block at (%.2f, %.2f) %s" \
  $block_width $strip_height $neighbour_height $block_x $block_y $block_orient]
lappend report ""
lappend report "PLACEMENT"

# check_placement does not report blocks that overlap one another, so the
# outlines are compared below as well.
utl::redirectStringBegin
set placement_ok [expr {![catch {check_placement -verbose} message]}]
set placement_text [string trim [utl::redirectStringEnd]]
if {$placement_ok} {
  lappend report "check_placement: no faults"
} else {
  lappend faults "check_placement: $message"
  lappend report "check_placement:" $placement_text
}

proc box_text {box} {
  global dbu
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
set die [$block getDieArea]
set outline [$channel_inst getBBox]
if {[$outline xMin] < [$die xMin] || [$outline yMin] < [$die yMin] ||
    [$outline xMax] > [$die xMax] || [$outline yMax] > [$die yMax]} {
  lappend faults "the block [box_text $outline] leaves the strip [box_text $die]"
}
foreach neighbour [list $channelizer $decoder] {
  if {[overlaps $outline [$neighbour getBBox]]} {
    lappend faults "the block [box_text $outline] overlaps [$neighbour getName] [box_text [$neighbour getBBox]]"
  }
}

# Each pin must lie on the edge that faces its neighbour: the channelizer
# ports south, the decoder ports north, ring and scan west. A south or north
# pin must also see its neighbour straight across the channel.
set sides {chn_* south core_* south dec_* north ring_* west scan_* west}
set counts {}
foreach iterm [$channel_inst getITerms] {
  set pin [$iterm getMTerm]
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$pin getName]
  set box [$iterm getBBox]
  set found {}
  if {[$box yMin] <= [$outline yMin]} { lappend found south }
  if {[$box yMax] >= [$outline yMax]} { lappend found north }
  if {[$box xMin] <= [$outline xMin]} { lappend found west }
  if {[$box xMax] >= [$outline xMax]} { lappend found east }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend faults "pin $name belongs to no edge"
    continue
  }
  if {$found ne $wanted} {
    lappend faults "pin $name lies on [expr {[llength $found] ? [join $found { and }] : {no edge}}], not on the $wanted edge"
    continue
  }
  set facing [dict get {south u_channelizer north u_decoder west {}} $wanted]
  if {$facing ne ""} {
    set across [[$block findInst $facing] getBBox]
    set beyond [expr {$wanted eq "south" ? [$outline yMin] - [$across yMax] : [$across yMin] - [$outline yMax]}]
    if {[$box xMin] < [$across xMin] || [$box xMax] > [$across xMax] || $beyond < 0 || $beyond > round(2 * $channel * $dbu)} {
      lappend faults "pin $name on the $wanted edge does not face $facing"
      continue
    }
  }
  dict incr counts $wanted
}
lappend report "pins on the edge that faces their neighbour: [join [lmap {side count} $counts {format {%d %s} $count $side}] {, }]"

# PORT TIMING
# The model's arcs count from the edge at the block's clock pin, and the chip
# constraints place each budget after that edge. The clocks are propagated,
# so that the edge reaches the pin at once. An ideal clock would reach the
# block's registers at once instead, and the pin earlier by the model's clock
# tree path.
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
set budgets {}
set clock_count {}
set file [open $::env(CHIP_BUDGETS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] port direction clock least most
  dict set budgets [list $port $clock] [list $direction $least $most]
  dict incr clock_count $port
}
close $file

# The block's own slack against the same budgets, from the views.
set boundary {}
set file [open $views/reports/boundary_$mode.tsv]
set header [split [gets $file] \t]
set setup_column [lsearch -exact $header "setup $corner"]
set hold_column [lsearch -exact $header "hold $corner"]
if {$setup_column < 0 || $hold_column < 0} {
  utl::error FLW 853 "boundary_$mode.tsv has no setup and hold columns for $corner"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set boundary [lindex $fields 0] setup [lindex $fields $setup_column]
  dict set boundary [lindex $fields 0] hold [lindex $fields $hold_column]
}
close $file

proc worst {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f [sta::time_sta_ui $worst]]}]
}

set references {}
set file [open $views/reports/reference_$view.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] clock pin early late
  lappend references [format "%s from %s, %.3f to %.3f ns after the edge at the pin" $clock $pin $early $late]
}
close $file

set table [open $::env(CHIP_REPORT).tsv w]
puts $table "port\tdirection\tclock\tbudget\tsetup\thold\tblock setup\tblock hold\tclock to output"
set groups {}
set unpathed {}
set gaps {}
dict for {pair budget} $budgets {
  lassign $pair port clock
  lassign $budget direction least most

  # An input timed against both clocks is judged at each clock's registers
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set name $port
  set capture {}
  if {[dict get $clock_count $port] > 1} {
    set name "$port ($clock)"
    set capture [list -to [get_clocks $clock]]
  }
  set setup [worst [find_timing_paths $where [get_ports $port] {*}$capture -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set hold [worst [find_timing_paths $where [get_ports $port] {*}$capture -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set clock_to_output -
  if {$direction eq "output"} {
    foreach end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set clock_to_output [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  set own_setup [expr {[dict exists $boundary $port] ? [dict get $boundary $port setup] : "-"}]
  set own_hold [expr {[dict exists $boundary $port] ? [dict get $boundary $port hold] : "-"}]
  puts $table [join [list $port $direction $clock $most $setup $hold $own_setup $own_hold $clock_to_output] \t]

  if {$setup eq "-" && $hold eq "-"} {
    if {$own_setup ne "-" || $own_hold ne "-"} {
      lappend faults "$name has a budget and a path in the block, but no arc in the model"
    }
    lappend unpathed $name
  } elseif {$setup eq "-" || $hold eq "-"} {
    lappend faults "$name has only one of its setup and hold paths through the model"
  }

  # The views carry only the latest clock to output, which the timer also
  # takes for an output's hold, so that figure is optimistic. An output's hold
  # is held to the block's own slack instead.
  set hold_margin $hold
  if {$direction eq "output" && $hold ne "-"} {
    set hold_margin $own_hold
    if {$own_hold eq "-"} {
      lappend faults "$name has no hold slack in the block's boundary report"
    }
  }
  foreach {check value} [list setup $setup hold $hold_margin] {
    if {$value ne "-" && $value < 0} {
      lappend faults "$name misses its $most ns budget on $check by [format %.3f [expr {-$value}]] ns"
    }
  }
  foreach {check value own} [list setup $setup $own_setup hold $hold $own_hold] {
    set key "$direction $check"
    if {$value ne "-" && $own ne "-" &&
        (![dict exists $gaps $key] || abs($value - $own) > abs([lindex [dict get $gaps $key] 0]))} {
      dict set gaps $key [list [format %.3f [expr {$value - $own}]] $name]
    }
  }

  # Groups of one bus or port and one clock, for the summary.
  regsub {\[\d+\]$} $port {} base
  set key [list $base $clock]
  foreach {field value} [list setup $setup hold $hold own_setup $own_setup own_hold $own_hold clock_to_output $clock_to_output] {
    if {$value eq "-"} {
      continue
    }
    set rule [expr {$field eq "clock_to_output" ? "max" : "min"}]
    if {![dict exists $groups $key $field]} {
      dict set groups $key $field $value
    } else {
      dict set groups $key $field [format %.3f [tcl::mathfunc::$rule [dict get $groups $key $field] $value]]
    }
  }
  dict set groups $key budget "$direction $most"
}
close $table

lappend report ""
lappend report "PORT TIMING"
lappend report "Margins against the port budgets through the model, and the block's own slack from its boundary report (ns)."
lappend report [format "%-16s %-9s %-11s %8s %8s %8s %8s %10s" ports clock budget setup hold "own set" "own hold" "clk to out"]
foreach key [lsort [dict keys $groups]] {
  set group [dict get $groups $key]
  set values {}
  foreach field {setup hold own_setup own_hold clock_to_output} {
    lappend values [expr {[dict exists $group $field] ? [dict get $group $field] : "-"}]
  }
  lappend report [format "%-16s %-9s %-11s %8s %8s %8s %8s %10s" [lindex $key 0] [lindex $key 1] [dict get $group budget] {*}$values]
}
set held {}
set file [open $::env(CHIP_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
    lappend held "$port = $value"
  }
}
close $file
lappend report "held by the mode: [expr {[llength $held] ? [join $held {, }] : {none}}]"
lappend report "no path in the model or in the block: [expr {[llength $unpathed] ? [join $unpathed {, }] : {none}}]"
lappend report "budgets count from the arrival at the reference register: [join $references {; }]"
foreach key [lsort [dict keys $gaps]] {
  lassign [dict get $gaps $key] gap port
  lappend report "widest gap of an $key margin to the block's own slack: $gap ns ($port)"
}
lappend report "an output's hold is held to the block's own slack, since the views carry only the latest clock to output"

# RESULT
lappend report ""
foreach fault $faults {
  lappend report "FAIL  $fault"
}
lappend report [format "%s: %d %s, %d ports timed" [expr {[llength $faults] ? {FAIL} : {PASS}}] [llength $faults] \
  [expr {[llength $faults] == 1 ? {fault} : {faults}}] [dict size $clock_count]]
set out [open $::env(CHIP_REPORT).txt w]
puts $out [join $report \n]
close $out
puts [lindex $report end]
if {[llength $faults]} {
  utl::error FLW 852 "the block does not read as the chip needs it in mode $mode at $corner"
}
