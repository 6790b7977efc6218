source flow/load.tcl
source flow/checks.tcl
source flow/held_cells.tcl

read_db $build_dir/cts/4_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
check_endpoints

# The flow frees scan_en, so that its net is buffered and shift paths get
# hold repair with the rest. Sign-off times its setup in the shift mode at
# 40 ns, so the flow does not time it at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set report [open $build_dir/reports/cts_repair.txt w]

proc record {stage} {
  global report
  estimate_parasitics -placement
  puts $report [format "%-10s setup wns %7.3f tns %9.2f   hold wns slow %7.3f fast %7.3f tns slow %8.2f fast %8.2f" \
    $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [total_negative_slack -min -corner slow] [total_negative_slack -min -corner fast]]
  flush $report
}
record tree

# DESIGN RULES
# Chiefly the gate enables, which now reach every clone.
repair_design -slew_margin 10 -cap_margin 10
set_placement_padding -global -left 1 -right 1
detailed_placement
record rules
write_db $build_dir/cts/4_2_rules.odb

# SETUP
# Buffer removal spent over ten minutes on the first endpoint at this size
# without a result, so it is left out.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_last_gasp
detailed_placement
record setup
write_db $build_dir/cts/4_3_setup.odb

# SRAM INPUT HOLD
# Each SRAM input that misses hold at either corner gets one delay cell in
# the reserve strip in front of its pin. This runs ahead of general hold
# repair, so that the cells take the room kept for them.
set hold_margin 0.05
set delay_cells 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_margin} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMax] / double($dbu) + 42.0}]
    } else {
      set y [expr {[$box yMin] / double($dbu) - 42.0}]
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name sram_hold_$delay_cells -net_name sram_hold_$delay_cells
    incr delay_cells
  }
}
utl::info FLW 601 "$delay_cells delay cells in front of SRAM inputs"
detailed_placement
record sram_hold

# HOLD
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
utl::info FLW 602 "$hold_buffers hold buffers"
detailed_placement
optimize_mirroring
pull_back_leaf_drivers 60.0
check_placement -verbose
record hold
puts $report "delay cells at SRAM inputs $delay_cells"
puts $report "hold buffers $hold_buffers"
close $report

# CHECKS
# The repairs' legalisations may move leaf drivers and their flops apart
# again. leaf_reach is the tree stage's group span.
set leaf_reach 60.0
global_connect
check_macros
check_supplies
check_leaf_drivers $leaf_reach warn

# REPORTS
estimate_parasitics -placement
set timing $build_dir/reports/cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 >> $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -corner slow -format end -group_path_count 100000 -slack_max 0 \
  > $build_dir/reports/cts_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_design_rules.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/cts/4_cts.odb
