source flow/load.tcl
source scripts/clock_tree.tcl
source flow/trunk_wires.tcl

if {![info exists ::env(CLOCK_DB)]} {
  utl::error CLK 11 "CLOCK_DB is not set"
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK REPORT
# Every clock net without a register or macro clock pin is above the leaf
# level. Its rule must be clock_double and its wires must lie on Metal4 and
# Metal5, apart from the short pieces that reach down to its own pins within
# pin_reach um. Routed wires are read where they exist, global-route guides
# otherwise, and a net with neither is an exception.
set rule clock_double
set trunk_layers {Metal4 Metal5}
set pin_reach 5.0

proc near_pin {net x0 y0 x1 y1 reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    if {$x0 <= [$pin xMax] + $margin && [$pin xMin] - $margin <= $x1 &&
        $y0 <= [$pin yMax] + $margin && [$pin yMin] - $margin <= $y1} {
      return 1
    }
  }
  return 0
}

proc add_length {lengths layer length} {
  if {[dict exists $lengths $layer]} {
    set length [expr {$length + [dict get $lengths $layer]}]
  }
  dict set lengths $layer $length
  return $lengths
}

# Returns {source {layer length ...} stray}: where the shapes came from, the
# length in um on each layer, and the length off the trunk layers away from
# the net's pins.
proc net_layers {net} {
  global trunk_layers pin_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set stray 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set source wires
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set lengths [add_length $lengths $layer $length]
        if {$layer ni $trunk_layers &&
            ![near_pin $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pin_reach]} {
          set stray [expr {$stray + $length}]
        }
      }
    }
  } elseif {[llength [$net getGuides]] > 0} {
    set source guides
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      set lengths [add_length $lengths $layer $length]
      if {$layer ni $trunk_layers &&
          ![near_pin $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_reach]} {
        set stray [expr {$stray + $length}]
      }
    }
  } else {
    set source none
  }
  return [list $source $lengths $stray]
}

set nets 0
set rule_exceptions 0
set layer_exceptions 0
foreach port {core_clk ring_clk} {
  foreach net [trunk_nets $port] {
    incr nets
    set net_rule [$net getNonDefaultRule]
    set net_rule [expr {$net_rule eq "NULL" ? "default" : [$net_rule getName]}]
    lassign [net_layers $net] source lengths stray
    set faults {}
    if {$net_rule ne $rule} {
      lappend faults "rule"
      incr rule_exceptions
    }
    if {$source eq "none" || $stray > 0.0} {
      lappend faults "layers"
      incr layer_exceptions
    }
    set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
    puts [format "  %-8s %-40s %-13s %-6s %-28s %s" $port [$net getName] $net_rule $source \
      [expr {[llength $faults] ? "EXCEPTION [join $faults {, }]" : "ok"}] $layers]
  }
}

set failed [expr {$nets == 0 || $rule_exceptions + $layer_exceptions > 0}]
puts [format "%-4s  trunks  %d clock nets above the leaf level, %d off the %s rule, %d off %s (limit 0)" \
  [expr {$failed ? "FAIL" : "PASS"}] $nets $rule_exceptions $rule $layer_exceptions [join $trunk_layers " and "]]

# TRUNK STAGE WIRES
# Each trunk net must still hold, as fixed wiring, exactly the shapes that
# the trunk stage wrote.
if {![info exists ::env(CLOCK_TRUNK_SHAPES)]} {
  utl::error CLK 12 "CLOCK_TRUNK_SHAPES is not set"
}
set channel [open $::env(CLOCK_TRUNK_SHAPES)]
foreach line [split [string trim [read $channel]] \n] {
  lappend written([lindex $line 0]) [join [lrange $line 1 end]]
}
close $channel
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
set wire_exceptions 0
foreach net $trunk {
  set types {}
  if {[$net getWire] ne "NULL"} {
    foreach op [wire_ops [$net getWire]] {
      if {[lindex $op 0] in {path junction short vwire}} {
        lappend types [lindex $op end]
      }
    }
  }
  set expected [expr {[info exists written([$net getName])] ? $written([$net getName]) : {}}]
  if {[lsort -unique $types] ne "FIXED" || [wire_shapes $net] ne $expected} {
    puts "  wire     [$net getName] is not the trunk stage's fixed wire"
    incr wire_exceptions
  }
}
set wire_failed [expr {[array size written] == 0 || $wire_exceptions > 0}]
puts [format "%-4s  trunk wires  %d of %d trunk nets off the trunk stage's fixed wires (limit 0)" \
  [expr {$wire_failed ? "FAIL" : "PASS"}] $wire_exceptions [llength $trunk]]

# TRUNK SPACING
# The router reads a fixed wire at the layer's default width, so the spacing
# of the double rule is measured here: 0.42 um from rule-width wire (0.40 um
# and wider), and the kit's 0.21 um from tapered pieces and via pads.
lassign [trunk_spacing $trunk [expr {round(0.40 * $dbu)}] [expr {round(0.42 * $dbu)}] [expr {round(0.21 * $dbu)}]] \
  shapes nearest_rule nearest_taper spacing_failures
foreach failure $spacing_failures {
  puts "  spacing  $failure"
}
set spacing_failed [expr {$shapes == 0 || [llength $spacing_failures] > 0}]
puts [format "%-4s  trunk spacing  %d trunk shapes, %d below their spacing; nearest other metal %.3f um to rule-width wire, %.3f um to tapered wire and via pads" \
  [expr {$spacing_failed ? "FAIL" : "PASS"}] $shapes [llength $spacing_failures] \
  [expr {$nearest_rule / double($dbu)}] [expr {$nearest_taper / double($dbu)}]]
set failed [expr {$failed || $wire_failed || $spacing_failed}]
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
