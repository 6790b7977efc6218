source flow/load.tcl

read_db $build_dir/floorplan/2_3_grid.odb
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl

# The flow frees scan_en, so that its net is buffered and shift paths get
# hold repair with the rest. Sign-off times its setup in the shift mode at
# 40 ns, so the flow does not time it at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# A landing check places only to judge constraints, macros and supplies, so
# GPL_FAST leaves out the timing-driven and routability passes, which take
# most of the half hour that this stage needs at full size.
# Cells are not padded here. A site each side added a quarter to the cell
# area, and the routability pass then found no room to inflate the cells in
# its overflowing bins. Detailed placement pads them.
if {[info exists ::env(GPL_FAST)] && $::env(GPL_FAST) eq "1"} {
  global_placement -density 0.65
} else {
  global_placement -timing_driven -routability_driven -density 0.65
}
estimate_parasitics -placement

# SCAN CHAINS
# Chain 7 holds the ring domain and chains 0 to 6 the core. The core flops
# are cut into seven bands of equal count from south to north. Each chain
# runs east through the lower half of its band and back west through the
# upper half, so that both of its ports sit on the west edge.
proc clocked_flops {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc location {inst axis} {
  set point [$inst getLocation]
  return [lindex $point [expr {$axis eq "x" ? 0 : 1}]]
}

proc sort_by {axis flops {order -increasing}} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [location $flop $axis] $flop]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $order $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc round_trip {flops} {
  set by_height [sort_by y $flops]
  set half [expr {[llength $by_height] / 2}]
  set outward [sort_by x [lrange $by_height 0 [expr {$half - 1}]]]
  set homeward [sort_by x [lrange $by_height $half end] -decreasing]
  return [concat $outward $homeward]
}

# A synchroniser's first stage takes a constant (reset synchroniser) or a
# flop of the other clock.
proc first_stage {flop} {
  global domain
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_sdfrbp* $master] && $domain($driver) ne $domain($flop)} {
      return 1
    }
  }
  return 0
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$index"]
      $q connect $net
    }
    incr index
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}

set ring_flops [clocked_flops ring_clk]
set core_flops [clocked_flops core_clk]
foreach flop $ring_flops {
  set domain($flop) ring
}
foreach flop $core_flops {
  set domain($flop) core
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![info exists domain($inst)]} {
    utl::error FLW 301 "[$inst getName] is clocked by neither core_clk nor ring_clk"
  }
}

set chains {}
set core_chains 7
set core_by_height [sort_by y $core_flops]
set count [llength $core_by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [round_trip [lrange $core_by_height $first $last]]
}
lappend chains [round_trip $ring_flops]

set report [open $build_dir/reports/scan_chains.txt w]
set chain 0
foreach flops $chains {
  # Move the last flop that is not a first stage to the end of the chain.
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 302 "chain $chain holds only synchroniser first stages"
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  stitch $chain $flops
  puts $report [format "chain %d  %-4s  %5d flops  first %s  last %s" $chain $domain([lindex $flops 0]) \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report

write_db $build_dir/place/3_1_global.odb
