source flow/load.tcl
source flow/checks.tcl

read_db $build_dir/place/3_2_placed.odb
set block [ord::get_db_block]
set cases 0
set caught 0

proc expect_failure {label code script} {
  upvar cases cases caught caught
  incr cases
  if {[catch {uplevel 1 $script} message] && [string match "*$code*" $message]} {
    incr caught
    puts "caught  $label: $message"
  } else {
    puts "MISSED  $label: no $code"
  }
}

# MACRO ON ANOTHER
set bank [$block findInst {g_sample_bank\[1\].u_bank/u_sram}]
set neighbour [$block findInst {g_sample_bank\[0\].u_bank/u_sram}]
set home [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocation {*}[$neighbour getLocation]
$bank setPlacementStatus FIRM
expect_failure "overlapping macro" FLW-0404 {check_macros}
$bank setPlacementStatus PLACED
$bank setLocation {*}$home
$bank setPlacementStatus FIRM

# MACRO SUPPLY PIN OFF ITS NET
set supply [$bank findITerm VSS!]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "open macro supply pin" FLW-0405 {check_supplies}
$supply connect $supply_net

# PORTS WITHOUT DELAYS
read_sdc tests/cases/flow_checks/clocks_only.sdc
expect_failure "unconstrained endpoints" FLW-0406 {check_endpoints}

# A NAME THAT MATCHES NOTHING
expect_failure "unmatched port" FLW-0001 {read_constraints tests/cases/flow_checks/unmatched_port.sdc}

puts "$caught passed, [expr {$cases - $caught}] failed"
if {$caught != $cases} {
  exit 1
}
