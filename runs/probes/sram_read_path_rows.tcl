# PROBE, not part of the flow. Sourced by p13_eco_round_replay.tcl and
# p13_signoff_read_paths.tcl after their database, constraints and
# parasitics are read; it writes nothing into a build folder.
# One row for each SRAM read data pin and endpoint: the worst setup path at
# slow through that pin, with its slack in ns. Rows below the detail limit
# (READ_PATH_DETAIL_LIMIT, 0.5 ns unless set) also get their full path report.
set read_path_detail_limit 0.5
if {[info exists ::env(READ_PATH_DETAIL_LIMIT)]} {
  set read_path_detail_limit $::env(READ_PATH_DETAIL_LIMIT)
}
proc read_path_rows {tag out_file detail_file} {
  set pins [get_pins -hier */u_sram/A_DOUT*]
  if {[llength $pins] == 0} {
    error "no */u_sram/A_DOUT* pins"
  }
  set rows {}
  foreach pin $pins {
    foreach path [find_timing_paths -through $pin -path_delay max -scenes slow \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend rows [list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] [get_full_name $pin]]
    }
  }
  if {[llength $rows] == 0} {
    error "no timed path through [llength $pins] read data pins"
  }

  set out [open $out_file w]
  set detail [open $detail_file w]
  close $detail
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack endpoint pin
    puts $out [format "READPATH %s %.4f %s %s" $tag $slack $endpoint $pin]
    if {$slack < $::read_path_detail_limit} {
      puts [format "READPATH %s %.4f %s %s" $tag $slack $endpoint $pin]
      report_checks -through [get_pins $pin] -to [get_pins $endpoint] -path_delay max -scenes slow \
        -fields {capacitance slew fanout} -digits 4 >> $detail_file
    }
  }
  close $out
  puts "READPATH $tag [llength $pins] pins, [llength $rows] rows in $out_file"
}
