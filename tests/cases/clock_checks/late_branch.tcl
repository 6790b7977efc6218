source flow/load.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Three delay cells in front of one group driver make its flops about 1.5 ns
# late.
set driver [$block findInst clock_group_0_buffer]
set input [$driver findITerm A]
set net [$input getNet]
$driver setDoNotTouch 0
$net setDoNotTouch 0
foreach index {0 1 2} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_branch_$index]
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_branch_$index]
  [$delay findITerm X] connect $net
}
$input disconnect
$input connect $net

write_db $::env(CLOCK_CASE_OUT)
