# PROBE, not part of the flow. The detailed route of the other nets beside
# the fixed trunk wires as flow/route_detail.tcl runs it, but with no
# keep-outs over the trunks, to see the case of design review row T1.
# BUILD_DIR holds route/5_1_trunks.odb and route/trunk_shapes.txt, and the
# probe writes route/5_2_route.odb and reports/route_drc.rpt there. Run from
# the checkout's top folder:
#   BUILD_DIR=... openroad -no_init -threads 8 -exit runs/probes/trunk_no_keepouts.tcl
# then the trunk report on its database:
#   CLOCK_DB=.../route/5_2_route.odb CLOCK_TRUNK_SHAPES=.../route/trunk_shapes.txt openroad -no_init -threads 2 -exit scripts/clock_trunks.tcl
source flow/load.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl

read_db $build_dir/route/5_1_trunks.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl
set trunk [concat [trunk_nets core_clk] [trunk_nets ring_clk]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt

set start [clock seconds]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
utl::info FLW 501 [format "detailed route took %.0f minutes" [expr {([clock seconds] - $start) / 60.0}]]
check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
write_db $build_dir/route/5_2_route.odb
set channel [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
utl::info FLW 502 "$markers detailed-route markers left"
