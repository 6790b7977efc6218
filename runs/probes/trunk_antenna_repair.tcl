# PROBE: what the ECO round's antenna repair does to the trunk nets
# Reads the detail stage's database of the trunk-stage branch (BUILD_DIR),
# sets up the router as the ECO round does (layers, clock layer range,
# adjustments, keep-outs over the trunk wires, trunk cells locked), runs one
# antenna repair, and reports for each trunk net whose wire changed: the wire
# (present or not, its wire types), how many shapes were kept, lost and
# added, and what happened to the cells on it and next to it. Diodes placed,
# cells moved and nets whose pins changed are listed too.
# PROBE_MODE selects the variant:
#   plain    as in the ECO round
#   special  the trunk nets are set special during the repair
#   incremental  an incremental global route is opened and closed first, as
#            the ECO round does around its edits
# Run from the checkout's top folder:
#   BUILD_DIR=... [PROBE_DB=...] PROBE_MODE=plain openroad -no_init -threads 4 -exit runs/probes/trunk_antenna_repair.tcl
# eco_stop_before_antennas.py makes the copy of the ECO round that wrote the
# PROBE_DB of the record's third row.
source flow/load.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl
set mode [expr {[info exists ::env(PROBE_MODE)] ? $::env(PROBE_MODE) : "plain"}]
# PROBE_DB names another database, such as the ECO round's state just before
# its first antenna repair.
if {[info exists ::env(PROBE_DB)]} {
  read_db $::env(PROBE_DB)
} else {
  read_db $build_dir/route/5_2_route.odb
}
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

foreach net $trunk {
  set is_trunk([$net getName]) 1
  set before_shapes([$net getName]) [wire_shapes $net]
}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_pins([$net getName]) [pins_of $net]
    set had_wire([$net getName]) [expr {[$net getWire] ne "NULL"}]
  }
}

if {$mode eq "incremental"} {
  global_route -start_incremental
  global_route -end_incremental
}
set keepouts [trunk_keepouts $trunk 0.42]
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set on_trunk($inst) 1
    }
  }
}
set trunk_cells [array names on_trunk]
utl::info FLW 900 "mode $mode: [llength $trunk] trunk nets, [llength $trunk_cells] trunk cells locked"
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
if {$mode eq "special"} {
  foreach net $trunk {
    $net setSpecial
  }
}
check_antennas -report_file $build_dir/probe_antennas_before.txt
repair_antennas sg13g2_antennanp -ratio_margin 10 -iterations 1
if {$mode eq "special"} {
  foreach net $trunk {
    $net clearSpecial
  }
}
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}

# DIODES AND MOVED CELLS
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)]} {
    incr diodes
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts "new $name [[$inst getMaster] getName] at [$inst getLocation] on $nets"
  } elseif {[lindex $before_inst($name) 1] ne [$inst getLocation] ||
            [lindex $before_inst($name) 0] ne [[$inst getMaster] getName]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts "moved $name [lindex $before_inst($name) 0] [lindex $before_inst($name) 2] from [lindex $before_inst($name) 1] to [$inst getLocation] on $nets"
  }
}
puts "new cells: $diodes"
set pin_changes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [info exists before_pins($name)] && $before_pins($name) ne [pins_of $net]} {
    incr pin_changes
    if {[info exists is_trunk($name)]} {
      puts "trunk net $name pins changed"
    }
  }
}
puts "nets with changed pins: $pin_changes"
# Nets that lost their wire without a change of pins, with their cells.
set lost 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [info exists had_wire($name)] && $had_wire($name) && [$net getWire] eq "NULL" &&
      $before_pins($name) eq [pins_of $net]} {
    incr lost
    puts "lost wire: $name ([llength $before_pins($name)] pins[expr {[info exists is_trunk($name)] ? ", trunk" : ""}])"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      incr lost_cells([$inst getName])
    }
  }
}
puts "nets that lost their wire with the same pins: $lost"
foreach name [lsort [array names lost_cells]] {
  if {$lost_cells($name) > 1} {
    puts "  cell on $lost_cells($name) such nets: $name"
  }
}

# TRUNK NETS
set changed 0
foreach net $trunk {
  set name [$net getName]
  set now [wire_shapes $net]
  if {$now eq $before_shapes($name)} {
    continue
  }
  incr changed
  set wire [$net getWire]
  set types {}
  if {$wire ne "NULL"} {
    foreach op [wire_ops $wire] {
      if {[lindex $op 0] in {path junction short vwire}} {
        lappend types [lindex $op end]
      }
    }
  }
  set old_set {}
  foreach s $before_shapes($name) { dict set old_set $s 1 }
  set new_set {}
  foreach s $now { dict set new_set $s 1 }
  set lost {}
  foreach s $before_shapes($name) { if {![dict exists $new_set $s]} { lappend lost $s } }
  set added {}
  foreach s $now { if {![dict exists $old_set $s]} { lappend added $s } }
  puts "changed trunk net $name: wire [expr {$wire eq "NULL" ? "none" : "present"}], types [lsort -unique $types], shapes [llength $before_shapes($name)] -> [llength $now], lost [llength $lost], added [llength $added], wire type [$net getWireType]"
  foreach s [lrange $lost 0 9] { puts "  lost  $s" }
  foreach s [lrange $added 0 9] { puts "  added $s" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts "  pin [$inst getName]/[[$iterm getMTerm] getName] [$inst getPlacementStatus] at [$inst getLocation]"
  }
}
puts "trunk nets changed: $changed of [llength $trunk]"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
