# PROBE, not part of the flow. The trunk nets of run P12 routed alone, with
# their rule on Metal4 and Metal5 only, as the flow sets it; every other
# signal net is removed from a copy of the global-routed database. Its
# result was read by scripts/clock_trunks.tcl.
# Run from the checkout's top folder: openroad -no_init -threads 4 -exit runs/probes/trunk_only_route.tcl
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
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
detailed_route -output_drc /var/cache/bdm/ana/trk/drc.rpt -verbose 1
write_db /var/cache/bdm/ana/trk/trunk_only.odb
