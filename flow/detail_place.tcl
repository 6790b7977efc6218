source flow/load.tcl

read_db $build_dir/place/3_1_global.odb
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# MACRO CHECKS
# Every SRAM stays where the floorplan put it, inside the core, on the
# manufacturing grid and clear of the others.
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 401 "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 402 "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 403 "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 404 "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLY CHECKS
# Every cell and macro supply pin must sit on the grid.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 405 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING CHECKS
# An endpoint without a constraint stops the flow.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[string trim $problems] ne ""} {
  utl::error FLW 406 "the constraints leave paths open"
}

# REPORTS
set report $build_dir/reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_design_rules.txt
report_design_area

write_db $build_dir/place/3_2_placed.odb
write_def $build_dir/place/3_2_placed.def
