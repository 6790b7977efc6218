source flow/load.tcl
source flow/checks.tcl

read_db $build_dir/place/3_1_global.odb
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
check_endpoints

# The flow frees scan_en, so that its net is buffered and shift paths get
# hold repair with the rest. Sign-off times its setup in the shift mode at
# 40 ns, so the flow does not time it at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# A landing check (GPL_FAST) only legalises for its checks. Design-rule
# repair on its placement, which has no timing-driven passes, runs for over
# half an hour.
set fast [expr {[info exists ::env(GPL_FAST)] && $::env(GPL_FAST) eq "1"}]

source flow/scan_enable.tcl

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
if {!$fast} {
  repair_design -slew_margin 10 -cap_margin 10
}

# DETAILED PLACEMENT
# A second repair mends the nets that legalisation stretched, and a second
# legalisation places its buffers.
set_placement_padding -global -left 1 -right 1
detailed_placement
if {!$fast} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_macros
check_supplies

# REPORTS
set report $build_dir/reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -slack_max 0 \
  > $build_dir/reports/place_setup_endpoints.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_design_rules.txt
report_design_area

write_db $build_dir/place/3_2_placed.odb
write_def $build_dir/place/3_2_placed.def
