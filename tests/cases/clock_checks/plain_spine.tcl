source flow/load.tcl
read_db $::env(CLOCK_DB)

# The spine loses its double-width rule.
set spine [[ord::get_db_block] findNet clock_spine]
$spine setDoNotTouch 0
$spine setNonDefaultRule NULL

write_db $::env(CLOCK_CASE_OUT)
