# TRUNK WIRES
# Procedures for the trunk stage and for every detailed route after it. The
# trunk nets are routed alone and then held as fixed wiring. The detailed
# router reads a stored wire at the layer's default width and checks rule
# spacing only between shapes that it may move, so each later detailed route
# runs with keep-outs over the trunk wires on Metal4 and Metal5.

# Decoded wire as a list of {kind index values...}. The index is the entry's
# place in the wire, which junctions refer to.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    set index [$decoder getJunctionId]
    switch $op {
      0 { lappend ops [list path $index [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction $index [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      2 { lappend ops [list short $index [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend ops [list vwire $index [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point $index {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext $index {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via $index [$decoder getVia]] }
      7 { lappend ops [list tech_via $index [$decoder getTechVia]] }
      8 {
        # The Tcl binding cannot pass getRect's references, so the patch's
        # four offsets are read from the wire's data words.
        lappend ops [list rect $index {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]]
      }
      9 { lappend ops [list iterm $index [$decoder getITerm]] }
      10 { lappend ops [list bterm $index [$decoder getBTerm]] }
      11 { lappend ops [list rule $index [$decoder getRule]] }
      12 { break }
      default { utl::error FLW 850 "wire of [[$wire getNet] getName]: entry type $op is not handled" }
    }
  }
  return $ops
}

# Text of a decoded wire for comparison, with or without the wire types.
proc ops_text {ops with_type} {
  set lines {}
  foreach op $ops {
    lassign $op kind index value
    switch $kind {
      path { set text "path [$value getName]" }
      junction - short - vwire { set text "$kind $value [[lindex $op 3] getName]" }
      via - tech_via - bterm { set text "$kind [$value getName]" }
      iterm { set text "iterm [[$value getInst] getName]/[[$value getMTerm] getName]" }
      rule { set text "rule [[$value getLayer] getName] [$value getWidth] [$value getSpacing]" }
      default { set text "$kind [lrange $op 2 end]" }
    }
    if {$with_type && $kind in {path junction short vwire}} {
      append text " [lindex $op end]"
    }
    lappend lines "$index $text"
  }
  return $lines
}

# The detailed router takes a net as fixed when its wire's first path is.
proc fixed_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [expr {[$decoder getWireType] eq "FIXED"}]
}

# Writes a net's wire again, path by path, as fixed wiring with the same
# points, extensions, vias, rule marks, patches and pin marks. The net's own
# wire type stays as it is: a fixed net type stops the global router of a
# later round on the existing wire.
proc write_fixed {net {type FIXED}} {
  encode_wire $net [wire_ops [$net getWire]] $type
}

# Encodes decoded wire entries (wire_ops) as the net's wire, creating the
# wire if the net has none. With an empty type each path keeps its own.
proc encode_wire {net ops type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    lassign $op kind index value
    set rule {}
    set path_type $type
    if {$kind in {path junction short vwire}} {
      set next [lindex $ops [expr {$i + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set rule [list [lindex $next 2]]
      }
      if {$path_type eq ""} {
        set path_type [lindex $op end]
      }
    }
    switch $kind {
      path { $encoder newPath $value $path_type {*}$rule }
      junction { $encoder newPath $new_index($value) $path_type {*}$rule }
      short { $encoder newPathShort $new_index($value) [lindex $op 3] $path_type {*}$rule }
      vwire { $encoder newPathVirtualWire $new_index($value) [lindex $op 3] $path_type {*}$rule }
      point { set new_index($index) [$encoder addPoint {*}[lrange $op 2 3]] }
      point_ext { set new_index($index) [$encoder addPoint {*}[lrange $op 2 4]] }
      via { set new_index($index) [$encoder addVia $value] }
      tech_via { set new_index($index) [$encoder addTechVia $value] }
      rect { $encoder addRect {*}[lrange $op 2 5] }
      iterm { $encoder addITerm $value }
      bterm { $encoder addBTerm $value }
    }
  }
  $encoder end
}

# Every shape of a net's wire, segments at their rule width and vias by
# name, as sorted text lines.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name "via [$via getName]"
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

# Metal of a net's wire on the given layers as {layer x0 y0 x1 y1 width},
# width being "via" for a via's pad.
proc wire_metal {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set result {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            [expr {min([$shape getDX], [$shape getDY])}]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [odb::dbWirePathShape_point_get $piece]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend result [list $layer [expr {[$box xMin] + [$origin getX]}] [expr {[$box yMin] + [$origin getY]}] \
            [expr {[$box xMax] + [$origin getX]}] [expr {[$box yMax] + [$origin getY]}] via]
        }
      }
    }
  }
  return $result
}

# KEEP-OUTS
# Obstructions over every trunk shape on Metal4 and Metal5, grown by the
# double rule's spacing. They are removed again before the database is
# written.
proc trunk_keepouts {nets spacing} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow [expr {round($spacing * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach net $nets {
    foreach shape [wire_metal $net {Metal4 Metal5}] {
      lassign $shape layer x0 y0 x1 y1
      lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  return $keepouts
}

# Fails unless every trunk net's wire is fixed wiring with exactly the shapes
# that the trunk stage wrote. Returns the number of nets checked.
proc check_trunk_wires {nets shapes_file} {
  set channel [open $shapes_file]
  foreach line [split [string trim [read $channel]] \n] {
    lappend written([lindex $line 0]) [join [lrange $line 1 end]]
  }
  close $channel
  set faults 0
  foreach net $nets {
    set name [$net getName]
    set expected [expr {[info exists written($name)] ? $written($name) : {}}]
    set wire [$net getWire]
    set types {}
    if {$wire ne "NULL"} {
      foreach op [wire_ops $wire] {
        if {[lindex $op 0] in {path junction short vwire}} {
          lappend types [lindex $op end]
        }
      }
    }
    if {[lsort -unique $types] ne "FIXED" || [wire_shapes $net] ne $expected} {
      utl::warn FLW 851 "$name is not the trunk stage's fixed wire"
      incr faults
    }
  }
  if {$faults > 0} {
    utl::error FLW 852 "$faults of [llength $nets] trunk nets differ from the trunk stage's wires"
  }
  return [llength $nets]
}

# SPACING
# Edge distance from each trunk shape on Metal4 and Metal5 to the metal of
# every other net on its layer, supply straps included. Rule-width wire must
# keep the double spacing, tapered pieces and via pads the kit's own.
# Returns {shapes nearest_rule nearest_taper failures}, distances in dbu.
proc trunk_spacing {nets rule_width rule_spacing base_spacing} {
  set block [ord::get_db_block]
  set layers {Metal4 Metal5}
  set tile 5000
  foreach net $nets {
    set is_trunk($net) 1
  }
  foreach net [$block getNets] {
    if {[info exists is_trunk($net)]} {
      continue
    }
    set shapes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    } else {
      set shapes [wire_metal $net $layers]
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
          lappend others($layer,$tx,$ty) [list $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
  set count 0
  set nearest_rule 1e9
  set nearest_taper 1e9
  set failures {}
  foreach net $nets {
    foreach shape [wire_metal $net $layers] {
      lassign $shape layer x0 y0 x1 y1 width
      set rule [expr {$width ne "via" && $width >= $rule_width}]
      set need [expr {$rule ? $rule_spacing : $base_spacing}]
      incr count
      for {set tx [expr {($x0 - $tile) / $tile}]} {$tx <= ($x1 + $tile) / $tile} {incr tx} {
        for {set ty [expr {($y0 - $tile) / $tile}]} {$ty <= ($y1 + $tile) / $tile} {incr ty} {
          if {![info exists others($layer,$tx,$ty)]} {
            continue
          }
          foreach other $others($layer,$tx,$ty) {
            lassign $other ox0 oy0 ox1 oy1 name
            set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
            set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
            set distance [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
            if {$rule} {
              set nearest_rule [expr {min($nearest_rule, $distance)}]
            } else {
              set nearest_taper [expr {min($nearest_taper, $distance)}]
            }
            set failure "[$net getName] $layer ($x0 $y0 $x1 $y1) to $name ($ox0 $oy0 $ox1 $oy1): [expr {round($distance)}] < $need"
            if {$distance < $need && $failure ni $failures} {
              lappend failures $failure
            }
          }
        }
      }
    }
  }
  return [list $count $nearest_rule $nearest_taper $failures]
}
