# PROBE, not part of the flow. The wire of the failing read path's two nets,
# by layer, with their guides, on database DB.
# Run from the checkout's top folder: openroad -no_init -threads 2 -exit runs/probes/p11_read_path_wires.tcl
# The database paths are those of the build in which it ran.
source flow/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach iname {{g_sample_bank[4].u_bank/_163_} {g_sample_bank[4].u_bank/place44995}} {
  set inst [sta::sta_to_db_inst [get_cells $iname]]
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    set lens {}
    set paths [odb::dbWirePathItr]; set path [odb::dbWirePath]; set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set s [odb::dbWirePathShape_shape_get $piece]
        if {[$s isVia]} { dict incr lens [[$s getTechVia] getName] ; continue}
        set l [[$s getTechLayer] getName]
        set len [expr {max([$s getDX],[$s getDY])/double($dbu)}]
        if {[dict exists $lens $l]} {dict set lens $l [expr {[dict get $lens $l]+$len}]} else {dict set lens $l $len}
      }
    }
    set loads {}
    foreach l [$net getITerms] { lappend loads "[[$l getInst] getName]/[[$l getMTerm] getName]([[[$l getInst] getMaster] getName])" }
    puts "NET [$net getName] $lens\n   pins $loads"
    foreach g [$net getGuides] { set b [$g getBox]; puts "   guide [[$g getLayer] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [expr {[$b xMax]/1000.0}] [expr {[$b yMax]/1000.0}]" }
  }
}
