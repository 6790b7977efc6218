# SRAM OUTPUT LOADS
# repair_design leaves a net that a macro drives as it is. On run P12's
# routed database it found bank 1's A_DOUT[16] at 67.1 fF of the macro's
# 64 fF on the round's extraction, inserted nothing on it, and sign-off read
# 68.6 fF: 251 um of wire to a nand2_1, most of it on Metal5. This puts a
# buffer at the pin of each SRAM output whose load on the parasitics read in
# this session is above the limit less the design rules' margin, so that
# the long wire hangs on the buffer. Returns the number of buffers.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
    utl::error FLW 621 "no total capacitance in the report of [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc buffer_sram_outputs {srams limit margin buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set buffers 0
  set pins [get_pins -of_objects $srams -filter "direction == output"]
  if {[llength $pins] == 0} {
    utl::error FLW 622 "no SRAM output pins"
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set load [net_load $net]
    if {$load <= $threshold} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_out -net_name sram_out
    utl::info FLW 623 [format "%s: %.1f fF, buffered at the pin" [get_full_name $pin] [expr {$load * 1000.0}]]
    incr buffers
  }
  return $buffers
}
