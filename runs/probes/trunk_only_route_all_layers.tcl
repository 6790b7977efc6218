# PROBE, not part of the flow. As trunk_only_route.tcl, with the double rule
# on Metal2 to Metal5 (the rule of run P9a).
# Run from the checkout's top folder: openroad -no_init -threads 2 -exit runs/probes/trunk_only_route_all_layers.tcl
# The database paths are those of the build in which it ran.
source flow/load.tcl
source scripts/clock_tree.tcl
read_db /var/cache/bdm/wt_ff/bdm_channel/route/5_1_global.odb
set block [ord::get_db_block]
set keep {}
foreach port {core_clk ring_clk} {
  lassign [clock_tree $port] sinks pins tree_nets
  foreach net $tree_nets {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [register_clock $iterm]} { set leaf 1; break }
    }
    if {!$leaf} { set keep_net([$net getName]) 1 }
  }
}
puts "trunk nets: [array size keep_net]"
set n 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[info exists keep_net([$net getName])]} continue
  $net clearGuides
  odb::dbNet_destroy $net
  incr n
}
puts "destroyed $n nets"
create_ndr -name clock_all -width {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2} -spacing {Metal2 *2 Metal3 *2 Metal4 *2 Metal5 *2}
set ndr [$block findNonDefaultRule clock_all]
foreach name [array names keep_net] { [$block findNet $name] setNonDefaultRule $ndr }
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
detailed_route -output_drc /var/cache/bdm/ana/trk/drc_all.rpt -verbose 1
write_db /var/cache/bdm/ana/trk/trunk_only_all.odb
