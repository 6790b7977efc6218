# SCAN ENABLE TREE
# The timing-driven global placement buffers scan_en along its Steiner tree,
# which spans the die, so its 16,000 loads sat behind up to 98 buf_1 in
# series (about 60 ns at slow). The shift mode times scan_en against 20 ns of
# its 40 ns period. The net is therefore rebuilt here as a tree of depth log8
# of its loads: the loads are split in halves along the longer side of their
# bounding box until at most eight are left, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to the port's own net.
# Detailed placement legalises the new buffers.

proc scan_enable_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {point item} pairs into groups of at most eight by halving along the
# longer side.
proc split_groups {pairs} {
  if {[llength $pairs] <= 8} {
    return [list $pairs]
  }
  set xs [lmap pair $pairs {lindex $pair 0 0}]
  set ys [lmap pair $pairs {lindex $pair 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $pairs]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_groups [lrange $sorted $half end]]]
}

set scan_block [ord::get_db_block]
set scan_root [[$scan_block findBTerm scan_en] getNet]
lassign [scan_enable_loads $scan_root] scan_loads scan_old_buffers
foreach buffer $scan_old_buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      set old_net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $old_net
    } elseif {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
}

set scan_pairs {}
foreach iterm $scan_loads {
  $iterm disconnect
  lappend scan_pairs [list [pin_point $iterm] $iterm]
}
set scan_level 0
set scan_buffers 0
while {[llength $scan_pairs] > 8} {
  set master [[ord::get_db] findMaster [expr {$scan_level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next_pairs {}
  foreach group [split_groups $scan_pairs] {
    set xs [lmap pair $group {lindex $pair 0 0}]
    set ys [lmap pair $group {lindex $pair 0 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set name scan_enable_${scan_level}_$scan_buffers
    set buffer [odb::dbInst_create $scan_block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $scan_block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach pair $group {
      [lindex $pair 1] connect $net
    }
    lappend next_pairs [list [list $x $y] [$buffer findITerm A]]
    incr scan_buffers
  }
  set scan_pairs $next_pairs
  incr scan_level
}
foreach pair $scan_pairs {
  [lindex $pair 1] connect $scan_root
}
global_connect
utl::info FLW 880 "scan_en: [llength $scan_old_buffers] buffers replaced by $scan_buffers in $scan_level levels over [llength $scan_loads] loads"
