source flow/load.tcl

set picture_db $build_dir/place/3_2_placed.odb
set boxes_file $build_dir/reports/placed_boxes.txt
if {[info exists ::env(PICTURE_DB)]} {
  set picture_db $::env(PICTURE_DB)
  set boxes_file $::env(PICTURE_BOXES)
}
read_db $picture_db
set block [ord::get_db_block]

# BOXES
# One line a shape: kind and corners in database units, for picture.py.
set out [open $boxes_file w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? "reserve" : "halo"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "NONE" || [string match sg13g2_fill_* $master]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^u_(kalman|mulu|recip|smoother)/} [$inst getName]]} {
    set kind kalman
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
