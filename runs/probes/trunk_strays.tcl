# PROBE, not part of the flow. Pieces of trunk-net wire off Metal4 and
# Metal5 more than 5 um from the net's pins, with their distance to the
# nearest pin and whether a guide of their layer holds them. NETS names the
# nets, CLOCK_DB the database.
# Run from the checkout's top folder: openroad -no_init -threads 2 -exit runs/probes/trunk_strays.tcl
# The database paths are those of the build in which it ran.
source flow/load.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_dist {net x0 y0 x1 y1} {
  set best 1e9
  foreach it [$net getITerms] {
    set b [$it getBBox]
    set dx [expr {max(0, max([$b xMin]-$x1, $x0-[$b xMax]))}]
    set dy [expr {max(0, max([$b yMin]-$y1, $y0-[$b yMax]))}]
    set d [expr {hypot($dx,$dy)}]
    if {$d < $best} {set best $d}
  }
  return $best
}
proc in_guide {net layer x0 y0 x1 y1} {
  foreach g [$net getGuides] {
    if {[[$g getLayer] getName] ne $layer} continue
    set b [$g getBox]
    if {$x0 >= [$b xMin] && $x1 <= [$b xMax] && $y0 >= [$b yMin] && $y1 <= [$b yMax]} {return 1}
  }
  return 0
}
set hist {}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  set wire [$net getWire]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  set out {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set s [odb::dbWirePathShape_shape_get $piece]
      if {[$s isVia]} continue
      set layer [[$s getTechLayer] getName]
      if {$layer in {Metal4 Metal5}} continue
      set d [expr {[pin_dist $net [$s xMin] [$s yMin] [$s xMax] [$s yMax]]/double($dbu)}]
      if {$d <= 5.0} continue
      set len [expr {max([$s getDX],[$s getDY])/double($dbu)}]
      lappend out [format "%s len %.1f dist %.1f inguide %d at (%.1f,%.1f)" $layer $len $d [in_guide $net $layer [$s xMin] [$s yMin] [$s xMax] [$s yMax]] [expr {[$s xMin]/double($dbu)}] [expr {[$s yMin]/double($dbu)}]]
    }
  }
  puts "NET $name [llength [$net getITerms]] pins"
  foreach o $out {puts "   $o"}
}
