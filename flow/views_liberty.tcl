source flow/views_load.tcl

if {[llength $corners] != 1} {
  utl::error FLW 811 "a timing view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
if {![info exists ::env(VIEWS_MODE)]} {
  utl::error FLW 812 "VIEWS_MODE is not set"
}
set mode $::env(VIEWS_MODE)
set view ${mode}_$corner
set sdc $views_dir/bdm_channel_${mode}_nodrive.sdc
read_constraints $sdc

# PORT TIMING
# What the model must give at each port, from the derated timing of this
# session: the setup and hold margin of every input against each clock it
# reaches (worst endpoint, from the port's own arrival), and the latest
# clock-to-output at every output with its 20 fF load.
file mkdir $views_dir/reports
set out [open $views_dir/reports/ports_$view.tsv w]
puts $out "kind\tport\tclock\tns\tendpoint"
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach {kind side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end is_unconstrained]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set start [[$end path] start_path]
      set delay [expr {[$end data_arrival_time] - [$start arrival]}]
      if {$side eq "max"} {
        set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
      } else {
        set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
      }
      if {![dict exists $worst $clock] || $margin > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $margin [get_full_name [$end pin]]]
      }
    }
    dict for {clock found} $worst {
      lassign $found margin endpoint
      puts $out [format "%s\t%s\t%s\t%.4f\t%s" $kind $name $clock [sta::time_sta_ui $margin] $endpoint]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set worst {}
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 2] {
    set clock [sta::get_property $end startpoint_clock]
    set arrival [expr {[$end data_arrival_time] - [lindex [$clock waveform] 0]}]
    set clock [get_name $clock]
    if {![dict exists $worst $clock] || $arrival > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $arrival [get_full_name [[[$end path] start_path] pin]]]
    }
  }
  dict for {clock found} $worst {
    lassign $found arrival start
    puts $out [format "clock_to_output\t%s\t%s\t%.4f\t%s" $name $clock [sta::time_sta_ui $arrival] $start]
  }
}
close $out

# BUDGET REFERENCE
# The port budgets count from the clock arrival at the register that the SDC
# names as its reference pin, while the model's arcs count from the edge at
# the clock port. The early and late arrival at that register are written out,
# so that the chip can place each budget against the model.
set work $::env(VIEWS_WORK)
file mkdir $work
write_sdc -no_timestamp -digits 4 $work/$view.sdc
set file [open $work/$view.sdc]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> clock pattern]} {
    dict lappend references $clock $pattern
  }
}
close $file
file delete $work/$view.sdc
if {![dict size $references]} {
  utl::error FLW 815 "$sdc sets no port delay with a reference pin"
}

sta::worst_slack_cmd max
set out [open $views_dir/reports/reference_$view.tsv w]
puts $out "clock\treference\tearly\tlate"
foreach clock [lsort [dict keys $references]] {
  set patterns [lsort -unique [dict get $references $clock]]
  if {[llength $patterns] != 1} {
    utl::error FLW 813 "$clock has [llength $patterns] reference pins in $sdc, not one"
  }
  set pin [get_pins [lindex $patterns 0]]
  set vertex [lindex [$pin vertices] 0]
  set edge [lindex [[sta::find_clock $clock] waveform] 0]
  set line "$clock\t[get_full_name $pin]"
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
        lappend found [expr {[$path arrival] - $edge}]
      }
    }
    $paths finish
    if {![llength $found]} {
      utl::error FLW 814 "no propagated $clock arrival at [get_full_name $pin]"
    }
    append line [format "\t%.4f" [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]]
  }
  puts $out $line
}
close $out

# OUTPUT LOADS
# The model's clock-to-output tables carry the load, so the delays for it are
# taken with none. The parasitics are read again, since the timer keeps the
# 20 fF of the SDC until they are.
set_load 0 [all_outputs]
read_parasitics

# DERATED DELAYS
# write_timing_model sets the SDC's derates aside, so the delays of this
# session are written out, scaled by those derates and annotated.
write_sdf -digits 6 -no_timestamp $work/$view.sdf
puts [exec python3 flow/views_derate.py $sdc $work/$view.sdf $work/${view}_derated.sdf]
read_sdf -unescaped_dividers $work/${view}_derated.sdf
report_annotated_delay

# TIMING MODEL
write_timing_model -library_name bdm_channel_$view -cell_name bdm_channel \
  $views_dir/bdm_channel_$view.lib
file delete $work/$view.sdf $work/${view}_derated.sdf
