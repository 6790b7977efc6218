source flow/load.tcl
source flow/checks.tcl
source flow/held_cells.tcl

read_db $build_dir/cts/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl

# The platform's layer RC gave run P9a's global route slews of about half
# what sign-off read on the same nets (153 pins over the limit, median ratio
# 1.80): Metal5 capacitance a half and via resistance a tenth of the
# extraction's. The routing stage estimates with values fitted to sign-off's
# extraction of P9a, which bring the median ratio to 1.26.
source flow/layer_rc.tcl

# The flow frees scan_en, so that its net is buffered and shift paths get
# hold repair with the rest. Sign-off times its setup in the shift mode at
# 40 ns, so the flow does not time it at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
file mkdir $build_dir/route

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5
source flow/clock_routing.tcl

# GLOBAL ROUTE
# Crowded Metal2 slows detailed routing most, so it keeps the largest margin.
# Without -allow_congestion any overflow stops the stage.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Run P6 routed without this step. Global routing had taken nets in the
# forward filter's dense core around it (u_kalman/net46611: 260 um between
# its pins, guides 750 um across and 650 up, 427 fF extracted), and sign-off
# read 1,833 slew misses and -2.40 ns of setup on paths that the tree's
# repair had closed on placement estimates. Each repair is legalised and its
# nets routed again, as the stock flow does.
set_placement_padding -global -left 1 -right 1
proc reroute_moved {} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
proc record_route {stage} {
  utl::info FLW 510 [format "%-8s setup wns %7.3f tns %9.2f   hold wns slow %7.3f fast %7.3f" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
estimate_parasitics -global_routing
record_route global

# The fitted estimates still read 0.87 to 1.60 of sign-off's slew on P9a's
# worst pins (median 1.26), chiefly from detours that the detailed route
# takes. The margins cover the median, and the ECO round repairs the rest
# on the extraction.
repair_design -slew_margin 30 -cap_margin 20
reroute_moved
record_route rules
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_last_gasp
reroute_moved
record_route setup

# HOLD AT SRAM INPUTS AND RESET PORTS
# Sign-off on run P6 read SRAM data inputs of banks 6 and 7 up to 0.158 ns
# short of hold, where the tree's repair had left them 0.05 ns over on
# placement estimates, and removal at the core reset synchroniser 0.071 ns
# short at the fast corner. Each such pin under 0.15 ns on global-route
# parasitics gets one delay cell in front of it; general hold repair follows.
set block [ord::get_db_block]
set hold_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend hold_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach port {core_rst_n ring_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend hold_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set delay_cells 0
foreach name $hold_pins {
  set slack [get_property [get_pins $name] slack_min]
  if {![string is double -strict $slack] || $slack >= 0.15} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
    -buffer_name route_hold_$delay_cells -net_name route_hold_$delay_cells
  incr delay_cells
}
utl::info FLW 511 "$delay_cells delay cells at SRAM inputs and reset synchronisers"
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
utl::info FLW 512 "[expr {[llength [$block getInsts]] - $before}] hold buffers at global route"
reroute_moved
record_route hold

# LEAF DRIVERS
# The repairs' legalisations may have moved leaf drivers away from their
# flops (run P9: a group buffer of sample bank 5 ended 143 um away, and
# sign-off read 167 ps of clock-pin slew at typical behind it). The full
# global route below routes what this moves.
pull_back_leaf_drivers 60.0
set_placement_padding -global -left 0 -right 0

# CLOCK NETS BACK ON THEIR LAYERS
# The incremental reroutes of the repairs do not hold clock nets to their
# layer range. Run P7 had 56 nets above the leaves with wire on Metal2 and
# Metal3 once routed, where its first global route had none, and on the
# pair-buffer tree the reroute after design-rule repair gave four. A full
# global route after the repairs gave none.
global_route -congestion_report_file $build_dir/reports/route_congestion_final.rpt
estimate_parasitics -global_routing
record_route reroute

# ANTENNAS
# Diodes go in only after the detailed route, in the ECO round's antenna
# rounds. Diodes placed here left the estimator with nets that no estimate
# clears, and the round's first repair then stopped on EST-0104 (run P9,
# second and third starts; a probe of this script without its detailed
# route stops the same way with this step and passes without it).
check_placement -verbose
check_leaf_drivers 60.0 warn

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $build_dir/reports/route_global_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route_global_design_rules.txt

write_db $build_dir/route/5_1_global.odb
