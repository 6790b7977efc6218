source flow/load.tcl
source flow/trunk_wires.tcl
source scripts/clock_tree.tcl
read_db $::env(CLOCK_DB)

# One trunk net is written again as routed wiring, and the spine loses its
# wire.
set trunk [trunk_nets core_clk]
set net [lindex $trunk 10]
set spine [[ord::get_db_block] findNet clock_spine]
$net setDoNotTouch 0
$spine setDoNotTouch 0
write_fixed $net ROUTED
odb::dbWire_destroy [$spine getWire]

write_db $::env(CLOCK_CASE_OUT)
