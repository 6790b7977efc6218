# MACRO CHECK
# Every SRAM stays fixed where the floorplan put it, inside the core, on the
# manufacturing grid and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 401 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 402 "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 403 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 404 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  utl::info FLW 407 "[llength $macros] macros are fixed, inside the core and apart"
}

# SUPPLY CHECK
# Every cell and macro supply pin is on its net, and each net reaches all of
# them through the grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 405 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# ENDPOINT CHECK
# An endpoint without a constraint, an unclocked register or a loop that the
# timer cuts on its own stops the flow.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set problems [utl::teeStringEnd]
  if {[string trim $problems] ne ""} {
    utl::error FLW 406 "the constraints leave paths open"
  }
}
