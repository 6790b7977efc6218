source flow/load.tcl
source flow/checks.tcl
source flow/sram_outputs.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl

# ECO ROUND
# A session of its own on the routed database: extraction in a further
# session, an incremental global route around the edits, then a detailed
# route of the whole block from the guides, and the antenna rounds. Runs P9
# and P10 ran the round in the routing session after its detailed route, and
# its first repair stopped there, on EST-0104 and then on RSZ-0074 (a global
# route that reached 6 of a net's 7 pins). Run P8's round extracted in its own
# session before it routed, which dropped the router's patches; its detailed
# route started from 26,524 violations and left 347 clock nets open.
read_db $build_dir/route/5_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
# Each trunk net's pins and wire as the trunk stage wrote them, to check the
# nets after each route and to write back a wire that the antenna repair
# drops.
foreach net $trunk {
  set trunk_pins($net) [net_pins $net]
  set trunk_ops($net) [wire_ops [$net getWire]]
}

# The flow frees scan_en, so that its net is buffered and shift paths get
# hold repair with the rest. Sign-off times its setup in the shift mode at
# 40 ns, so the flow does not time it at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The round resizes no flop. Every unchanged cell is locked while the new and
# resized ones are legalised, so a wider flop lands wherever there is room:
# in P10's round u_kalman/registers[838] ended 140 um from its gate clone
# (213 ps of clock-pin slew at typical at sign-off), and in P11's round the
# legaliser found no place at all for a flop of sample bank 0 (DPL-0036).
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}]

# Layers and adjustments as in the routing stage, and the clock nets' layer
# range, which lives in the router and not in the database.
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc record_route {stage} {
  utl::info FLW 510 [format "%-8s setup wns %7.3f tns %9.2f   hold wns slow %7.3f fast %7.3f" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# PARASITICS
# Extraction rewrites each net's wire in the database and drops the router's
# patches, so it runs in a session of its own on the database just written.
# Sign-off extracts its slow corner at maximum and its fast corner at minimum
# RC, about 11% from nominal, so the round reads the nominal extraction
# scaled by 1.11 at slow and by 0.89 at fast.
file mkdir $build_dir/eco
exec openroad -no_init -threads [thread_count] -exit flow/eco_extract.tcl \
  > $build_dir/logs/5_3_eco_extract.log 2>@1
# The incremental global route starts from the database's guides. Nets that
# the edits change get global-route estimates; all others keep the
# extraction.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco/5_2_route_$corner.spef
}
record_route routed
report_tns -digits 3

# STATE BEFORE THE EDITS
# Each instance's master and place, and each net's pins, to find what the
# edits touch.
foreach inst [$block getInsts] {
  set eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set eco_pins([$net getName]) [net_pins $net]
  }
}

# TRUNK CELLS THROUGH THE EDITS
# The repairs must not resize or rebuffer a cell on a trunk net, since its
# fixed wires were drawn for the cell as it stands. Two trials of the round
# on run P13's trunk layout changed two trunk nets in the first antenna
# repair, after edits that resized 44 cells.
set held_names {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set trunk_master($inst) [[$inst getMaster] getName]
  }
}
set_dont_touch [get_nets [lmap net $trunk {$net getName}]]
set_dont_touch [get_cells [lmap inst [array names trunk_master] {$inst getName}]]
utl::info FLW 611 "[llength $trunk] trunk nets and [array size trunk_master] trunk cells held through the edits"

# EDITS
# Design rules keep a 20% margin and setup 0.1 ns, for the cells' own
# estimates of the nets that the edits make before they are routed. On run
# P11 the round read +0.102 ns on the whole block, and sign-off read at
# least +0.086 ns on every path but one SRAM read path.
# scan_mode is freed for design-rule repair only, so that its net is
# buffered. Held by case analysis in every session, it never was: run P10's
# sign-off read 1.04 ns of slew on its 20 loads, 2.3 mm from the west edge.
# Freed for the timing repairs too, on P11's database, it opened the reset
# bypass paths that sign-off's modes hold off (-1.28 ns of recovery), and
# the repair worked on them.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
record_route eco_rules
set srams [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 10} {
  utl::error FLW 607 "[llength $srams] SRAM instances, not 10"
}
# The macros' Liberty limits each output to 64 fF at slow; the margin is the
# design rules' 20%.
utl::info FLW 624 "[buffer_sram_outputs $srams 0.064 20 sg13g2_buf_4] SRAM outputs buffered at their pins"
record_route eco_sram_outputs

# SRAM READ PATHS
# A read path leaves the macro about 7.1 ns into the 8.5 ns cycle at slow,
# so the wire behind the pin decides it, and the detailed route below gives
# that wire new neighbours. On run P11, sample bank 4's A_DOUT[14] path read
# +0.202 ns on the routing stage's wires and -0.042 ns at sign-off: the same
# 180 um of Metal3 behind a nand2_1, whose load rose from 29 to 51 fF as the
# reroute filled the tracks beside it. The other 19 read paths below 0.4 ns
# moved by at most 0.04 ns, and the round's own extraction of the final
# wires read the path within 5 ps of sign-off. The setup repair therefore
# sees the macros' late delay derated 1.13 instead of the SDC's 1.09,
# 0.26 ns more at slow, which leaves a read path the margin of one such
# loss; the SDC's derate is set back before anything is reported.
set_timing_derate -late -cell_delay 1.13 $srams
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_last_gasp
utl::info FLW 608 [format "worst setup with the macros derated 1.13: %.3f ns" \
  [worst_slack -max -corner slow]]
set_timing_derate -late -cell_delay 1.09 $srams
record_route eco_setup
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
utl::info FLW 606 "[expr {[llength [$block getInsts]] - $before_hold}] hold buffers in the ECO round"
record_route eco_hold

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized cells move. They
# get a site of padding, which the diodes and tree cells placed after global
# placement do not have, so the padding is cleared again before the check.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_before($name)] && [lindex $eco_before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# NETS THAT THE EDITS TOUCH
# They are counted for the record. Every signal and clock net then loses its
# wire and keeps its guides, and the detailed route routes the whole block
# from the guides. A detailed route in a new session does not take the
# database's wires as finished: on P10's routed database, with only the
# touched nets' wires destroyed, it assigned tracks to every guide and stood
# at 18,322, 15,566 and 15,518 violations after its first three iterations,
# where the routing stage's own detailed route from the guides alone went
# from 37,046 to 92 in four.
set edited 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists eco_pins($name)] || $eco_pins($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists eco_before($inst_name)] || [lindex $eco_before($inst_name) 0] ne [[$inst getMaster] getName] ||
          [lrange $eco_before($inst_name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  incr edited $changed
}
utl::info FLW 602 "$edited nets touched by the edits"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
# Fixed wires are kept, so the trunk nets stay as the trunk stage drew them.
# Runs P11 and P12c destroyed every wire, and the reroute from the guides
# left 63 and 80 trunk nets with Metal2 and Metal3 wire.
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    if {[fixed_wire [$net getWire]]} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 609 "$kept nets keep their fixed wires"

# DETAILED ROUTE, THEN ANTENNAS
# One detailed route for the edits, then diodes and routes around them until
# the antenna check is clean or three rounds have passed. These rounds serve
# the main route's wires too, since the routing stage runs none of its own.
# Diodes are placed here, after the detailed route: placed before it in run
# P9, they left the estimator with nets that no estimate cleared.
# Each route and antenna round must leave the trunk nets as the trunk stage
# wrote them, with no diode added.
proc check_trunks {trunk} {
  global build_dir trunk_pins
  foreach net $trunk {
    if {[net_pins $net] ne $trunk_pins($net)} {
      utl::error FLW 610 "the ECO round changed the pins of trunk net [$net getName]"
    }
  }
  check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
}
# The antenna repair ends with an incremental global route, which drops the
# detailed wire of each net that it routes again. In a trial of this round on
# run P13's trunk layout, the first repair dropped the wires of three trunk
# nets (clknet_4_13_0 and clknet_leaf_35, which meet at
# clkbuf_leaf_35_clock_tap_2_north, and clknet_leaf_57) with their pins and
# cells unchanged; the same repair on the same database in a new session
# dropped none. Such a wire is written back from the trunk stage's record,
# and a trunk net whose pins changed stops the round.
proc restore_trunks {trunk} {
  global trunk_pins trunk_ops
  set restored {}
  foreach net $trunk {
    if {[net_pins $net] ne $trunk_pins($net)} {
      utl::error FLW 610 "the ECO round changed the pins of trunk net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [ops_text [wire_ops $wire] 1] ne [ops_text $trunk_ops($net) 1]} {
      encode_wire $net $trunk_ops($net) {}
      lappend restored [$net getName]
    }
  }
  utl::info FLW 614 "[llength $restored] trunk wires written back after the antenna repair: $restored"
}
set changed 0
foreach inst [array names trunk_master] {
  if {[[$inst getMaster] getName] ne $trunk_master($inst)} {
    utl::warn FLW 612 "[$inst getName] changed from $trunk_master($inst) to [[$inst getMaster] getName]"
    incr changed
  }
}
utl::info FLW 613 "$changed trunk cells changed by the edits"
# Keep-outs hold the other nets at the double spacing from the trunk wires.
set keepouts [trunk_keepouts $trunk 0.42]
set start [clock seconds]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_trunks $trunk
# The antenna repair legalises its own diodes, and no trunk cell may move
# under its fixed wires, so every cell on a trunk net is held while it runs.
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set on_trunk($inst) 1
    }
  }
}
set trunk_cells [array names on_trunk]
set rounds 0
while {[check_antennas] && $rounds < 3} {
  foreach inst $trunk_cells {
    $inst setPlacementStatus LOCKED
  }
  set wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wired $net [net_pins $net]
    }
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
  }
  set dropped 0
  foreach {net pins} $wired {
    if {[$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
      incr dropped
    }
  }
  utl::info FLW 615 "the antenna repair dropped the wires of $dropped nets whose pins it left unchanged"
  restore_trunks $trunk
  check_trunks $trunk
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  check_trunks $trunk
  incr rounds
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
utl::info FLW 603 [format "ECO detailed route took %.0f minutes and %d antenna rounds" \
  [expr {([clock seconds] - $start) / 60.0}] $rounds]
check_antennas -report_file $build_dir/reports/eco_antennas.txt
set channel [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
utl::info FLW 605 "$markers detailed-route markers left after the round"
check_placement -verbose
write_db $build_dir/route/5_3_eco.odb
