source flow/load.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# A signal wire on Metal5 0.12 um beside a rule-width trunk segment, where a
# detailed route that read the trunk at the layer's default width would put
# it.
foreach net [trunk_nets core_clk] {
  foreach shape [wire_metal $net Metal5] {
    lassign $shape layer x0 y0 x1 y1 width
    if {$width eq 400 && $x1 - $x0 > 10000} {
      break
    }
  }
  if {$width eq 400 && $x1 - $x0 > 10000} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block crowding_signal]]
$encoder newPath [[ord::get_db_tech] findLayer Metal5] ROUTED
$encoder addPoint [expr {$x0 + 2000}] [expr {$y1 + 220}]
$encoder addPoint [expr {$x0 + 6000}] [expr {$y1 + 220}]
$encoder end
puts "crowding_signal on Metal5 0.12 um beside [$net getName] ($x0 $y0 $x1 $y1)"

write_db $::env(CLOCK_CASE_OUT)
