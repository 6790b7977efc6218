source scripts/clock_session.tcl

# Figures for comparing trees: the mean and spread of the arrival at each
# tap's sinks, the difference between neighbouring taps, and the clock slew
# at the SRAM clock pins, at slow and fast without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

proc arrival {name corner} {
  set vertex [lindex [[sta_pin $name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    utl::error CLK 31 "no arrival at $name at $corner"
  }
  return [tcl::mathfunc::max {*}$found]
}

# SINKS BELOW EACH TAP
set block [ord::get_db_block]
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[register_clock $iterm]} {
        lappend sinks $name
        continue
      }
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set taps {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_(\d)_(north|south)$} [$net getName] -> rib half]} {
    lappend taps [list $rib $half $net]
  }
}
set taps [lsort -integer -index 0 $taps]
foreach tap $taps {
  lassign $tap rib half net
  set sinks [sinks_below $net]
  foreach corner {slow fast} {
    set times [lmap name $sinks {arrival $name $corner}]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    set mean($rib,$half,$corner) [expr {$sum / [llength $times]}]
    puts [format "TAP    %d %-5s %-4s %5d sinks  mean %.3f  min %.3f  max %.3f ns" $rib $half $corner \
      [llength $times] $mean($rib,$half,$corner) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# NEIGHBOURING TAPS
foreach corner {slow fast} {
  set worst 0.0
  set worst_pair ""
  foreach tap $taps {
    lassign $tap rib half
    foreach other [list "[expr {$rib + 1}],$half" "$rib,[expr {$half eq "north" ? "south" : "north"}]"] {
      if {![info exists mean($other,$corner)]} {
        continue
      }
      set difference [expr {abs($mean($rib,$half,$corner) - $mean($other,$corner))}]
      if {$difference > $worst} {
        set worst $difference
        set worst_pair "$rib,$half to $other"
      }
    }
  }
  puts [format "NEIGHBOURS %-4s  worst difference of tap means %.3f ns (%s)" $corner $worst $worst_pair]
}

# SRAM CLOCK PINS
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name "[$inst getName]/A_CLK"
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::Vertex_slew_scenes_string [lindex [[sta_pin $name] vertices] 0] $edge $scene max 0 4])}]
    }
    puts [format "SRAM   %-4s %-36s slew %.4f ns  arrival %.3f ns" $corner $name $slew [arrival $name $corner]]
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "SRAM   %-4s worst clock-pin slew %.4f ns" $corner $worst]
}
