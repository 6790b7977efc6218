"""PROBE, not part of the flow. Writes a copy of the ECO round that stops at
its first antenna repair: the copy writes route/pre_antenna.odb, runs one
repair_antennas with the trunk cells locked, prints the diagnosis of
trunk_antenna_repair.tcl (diodes, moved cells, nets whose pins changed,
trunk nets whose wires changed) and exits. It was applied to
flow/route_eco.tcl at 6d36b3a (branch trunk-stage), and the copy ran from
the checkout's top folder as
  BUILD_DIR=... openroad -no_init -threads 8 -exit route_eco_probe.tcl
The copy that ran was made before trunk_antenna_repair.tcl gained its list
of nets that lost their wires, so it listed the trunk nets only; made now,
the copy lists both.
Run as: python3 runs/probes/eco_stop_before_antennas.py ROUND_TCL PROBE_TCL OUT_TCL
"""
import sys

round_tcl, probe_tcl, out_tcl = sys.argv[1:4]
src = open(round_tcl).read()
probe = open(probe_tcl).read()
diag = probe[probe.index('# DIODES AND MOVED CELLS'):probe.index('# TRUNK NETS')]
diag += probe[probe.index('# TRUNK NETS'):probe.index('foreach keepout $keepouts')]
snap = '''
write_db $build_dir/route/pre_antenna.odb
foreach net $trunk {
  set is_trunk([$net getName]) 1
  set before_shapes([$net getName]) [wire_shapes $net]
}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_pins([$net getName]) [pins_of $net]
    set had_wire([$net getName]) [expr {[$net getWire] ne "NULL"}]
  }
}
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
repair_antennas sg13g2_antennanp -ratio_margin 10 -iterations 1
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
'''
cut = src.index('set rounds 0')
open(out_tcl, 'w').write(src[:cut] + snap + diag + '\nexit\n')
