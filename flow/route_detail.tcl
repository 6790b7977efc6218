source flow/load.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl

read_db $build_dir/route/5_1_trunks.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set block [ord::get_db_block]
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt

# KEEP-OUTS
# The router reads a fixed wire at the layer's default width and checks rule
# spacing only against wires that are not fixed, so a signal could sit
# 0.12 um from a 0.40 um trunk. Each trunk wire on Metal4 and Metal5 is
# covered while the router runs, grown by the double spacing.
set keepouts [trunk_keepouts $trunk 0.42]
utl::info FLW 520 "[llength $keepouts] keep-outs over the trunk wires"

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
utl::info FLW 501 [format "detailed route took %.0f minutes" [expr {([clock seconds] - $start) / 60.0}]]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
write_db $build_dir/route/5_2_route.odb

# REPORTS
set channel [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
utl::info FLW 502 "$markers detailed-route markers left"
report_design_area
