# PROBE, not part of the flow. The setup slack of the SRAM read paths below
# 0.4 ns at slow, on database DB with the slow parasitics SPEF.
# Run from the checkout's top folder: openroad -no_init -threads 2 -exit runs/probes/sram_read_paths.tcl
# The database paths are those of the build in which it ran.
source flow/load.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
read_spef -corner slow $::env(SPEF)
puts "worst [worst_slack -max -corner slow]"
set rows {}
foreach p [find_timing_paths -through [get_pins -hier */u_sram/A_DOUT*] -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.4] {
  lappend rows [list [$p slack] [get_full_name [$p pin]]]
}
foreach r [lsort -real -index 0 $rows] { puts [format "SRAMPATH %.4f %s" [expr {[lindex $r 0]*1e9}] [lindex $r 1]] }
