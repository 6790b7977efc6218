source flow/load.tcl
read_db $::env(CLOCK_DB)

# The westmost pair of ribs is driven by the weakest buffer, so the taps on
# it see a slow edge.
# The ECO round leaves every cell and net of the trunks dont_touch, so the
# damaged copy clears the flag on what it changes.
set driver [[ord::get_db_block] findInst clock_spine_pair_0_buffer]
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(CLOCK_CASE_OUT)
