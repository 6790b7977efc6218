source flow/load.tcl
source scripts/clock_tree.tcl

# DATABASE AND MODE
foreach name {CLOCK_DB CLOCK_MODE} {
  if {![info exists ::env($name)]} {
    utl::error CLK 1 "$name is not set"
  }
}
set mode $::env(CLOCK_MODE)
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints constraints/$mode/bdm_channel.sdc

# PARASITICS
# Extracted SPEF per corner once routed (CLOCK_SPEF_DIR holds one file per
# corner whose name starts with the corner's, as sign-off's parasitics folder
# does), otherwise estimated from placement as the flow does.
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(CLOCK_SPEF_DIR)/${corner}*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 701 "no single $corner SPEF in $::env(CLOCK_SPEF_DIR)"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error CLK 3 "the timer has no pin $name"
  }
  return $pin
}

proc verdict {failed} {
  if {$failed} {
    puts "FAIL"
    exit 1
  }
  puts "PASS"
}
