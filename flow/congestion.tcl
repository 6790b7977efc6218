source flow/load.tcl

read_db $build_dir/place/3_2_placed.odb
source $platform_dir/setRC.tcl

# GLOBAL ROUTE
# Crowded Metal2 slows detailed routing most, so it keeps the largest margin.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt \
  -congestion_report_iter_step 0 -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
