Run P9: routing, the ECO round in the routing session, and sign-off (P9a)
=========================================================================

P9 continues from its placement and tree (``p9_placement_and_tree.rst``):
RTL a650069, the flow of ea0be66 and the fixes named below, 8 threads, in
the build folder that the tree was made in. The routing stage now runs the
ECO round in the routing session (ea0be66). It was started three times, and
each start stopped in the round after the detailed route had written its
database; that database is the same in all three starts (same content
keys, same thread count, same figures to the last digit). No ECO round has
therefore run on P9, and the build holds no ``5_3_eco.odb``. P9a is that
database taken through fill, GDS and a whole sign-off run, without the ECO
round and without the post-route antenna rounds, which now belong to the
round.

Routing stage
-------------

The flow's own figures (FLW-0510 lines of the routing log), at slow for
setup. Up to ``reroute`` they are global-route estimates; ``routed`` is the
routed database's extraction scaled to sign-off's corners (x1.11 at slow,
x0.89 at fast, ``flow/eco_extract.tcl``).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold slow / fast (ns)
   * - global route
     - -0.777 / -12.76
     - +0.001 / -0.033
   * - design-rule repair
     - -0.843 / -14.58
     - +0.024 / -0.020
   * - setup repair
     - -0.022 / -0.11
     - +0.024 / -0.020
   * - 167 delay cells at SRAM inputs and reset synchronisers, no hold buffers
     - -0.022 / -0.11
     - +0.210 / +0.055
   * - full global route again (clock nets back on their layers)
     - -0.062 / -0.46
     - +0.210 / +0.055
   * - detailed route: 56 minutes alone (61 and 63 beside other runs), 8.4 GB peak, 0 markers
     - -0.322 / -6.85
     - +0.173 / +0.021

Sign-off read -0.345 ns on the same database (P9a below), 23 ps from the
scaled extraction. Run P8's round read the nominal extraction, -0.502 ns
where sign-off read -1.023 ns; on P8's routed database the scaled
extraction reads -1.061 ns (a trial of the round's script outside the
build, with the router stubbed).

The round's three starts
------------------------

- First start: ``flow/route_eco.tcl`` kept its state in an array named
  ``before``, which the routing script had already set as a number, and Tcl
  stopped on it. The trial outside the build had sourced the round alone and
  did not see it. The arrays are now ``eco_before`` and ``eco_pins``.
- Second start: repair stopped with ``EST-0104 inconsistent parasitics
  state``: the estimator refuses to start an incremental repair while it
  holds nets as stale. This was taken for the detailed route's edits, and
  the round now estimates again before it reads the extraction (20e6f76);
  the third start showed that reading wrong. A trial outside the
  build, on P8's database in a new session, could not show the fault, since
  a new session holds no stale nets.
- Third start: the same ``EST-0104`` at the round's first repair, after the
  new estimate and the extraction had been read. The estimate does not
  clear what the estimator holds as stale. Two probes of the routing
  script from P9's tree database, each with the detailed route and the
  extraction left out and the round's estimate and first repair put where
  the detailed route was, found the cause: with the antenna repair before
  the detailed route the repair stops on ``EST-0104``; without it the
  repair runs (19 buffers, 15 cells resized). The diodes now go in only in
  the round's antenna rounds after the detailed route. A third probe ran
  the changed routing script and round whole with both detailed routes,
  the extraction and its reading left out (global-route estimates
  instead): the round's repairs ran (setup -0.062 to +0.167 ns on those
  estimates, 124 nets touched), its placement, two antenna rounds and the
  database write passed. The changed stage has not been run with its
  detailed routes, so no ECO round has yet run on P9.

P9a: the routed database through sign-off, without the round
------------------------------------------------------------

``signoff run`` whole, at 5 jobs, beside the routing stage's second and
third starts, in a checkout of ea0be66 whose build folder held P9's
synthesis netlist, placed DEF and routed database; fill, the final views,
the GDS and the IR feed points were made there by the flow's scripts.
``SIGNOFF FAIL``: 21 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - P9a
     - P8 (RTL 0510154, with the separate-session round)
   * - setup, func, slow
     - -0.345 ns, 37 of 32,065 endpoints, 7.71 ns in all
     - -1.023 ns, 98 endpoints, 12.09 ns
   * - hold
     - passes; +0.026 ns at fast (``scan_in[2]`` to a smoother flop)
     - -0.064 ns at fast, 16 endpoints
   * - slew, capacitance
     - 170 pins over 0.8 ns at slow (worst 1.97 ns) and 2 at typical, all
       in the forward filter; SRAM output ``A_DOUT[13]`` of bank 1 at
       74.7 fF against the macro's 64 fF at slow (67.2 at typical)
     - 208 and 41 pins; one pin at 330 fF
   * - clocks: clock-pin slew at typical
     - 167 ps on 16 of 14,020 pins (limit 150)
     - 258 ps on 36 pins, behind open clock nets
   * - clocks: port-register arrivals
     - pass (0.079 ns from the mean at slow, limit 0.5)
     - pass
   * - antenna
     - 25 nets over the ratio (diodes from before the detailed route only,
       no post-route antenna rounds)
     - pass
   * - routing, LVS, parasitics
     - pass: 0 opens in 114,883 signal nets, 0 rule violations
     - 347 open clock nets
   * - DRC, main rules
     - pass
     - 8 spacing markers on the broken clock nets
   * - IR drop, power
     - 0.094% (VSS), 92.0 mW
     - 0.074%, 94.0 mW
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass (coverage 100% lines and branches; mutants 26 of 30, 17 of 20;
       gatesim on the synthesised and the final netlist)
     - pass
   * - size
     - 89,999 logic cells, passes
     - 117,930, open
   * - record
     - fails: ``runs/signoff.csv`` held P8's figures
     - pass

P9a's whole run did not record. ``runs/signoff.csv`` was then written from
P9a with ``--record`` and ``--only`` on the checks that give the recorded
figures (bench, size, placement, power, slack, and routing for the wire
length); each gave the figures of the whole run. The routing check failed
there only on the pending rows of that checkout, which still named P8's
misses. ``signoff/power_sources.toml`` holds the feed points that
``scripts/power_sources.tcl`` wrote from P9a's final database (650 on VDD
and 660 on VSS on the smaller die), which its IR check read.

The project's clock checks on P9a's final database with sign-off's
extraction: slew 0.273 ns at slow (limit 0.4), insertion 2.164 ns at slow
(limit 3.0), skew 0.480 ns at slow and 0.221 ns at fast (limit 0.6), all
pass in both modes; ring_clk passes. The trunk report fails: all 1,448 nets
above the leaves carry the double-width rule, and 32 have wire on Metal2 or
Metal3 beyond pin access (P7a: 56), for example ``clknet_4_1_0_clock_tap_3_north``
with 55 um of Metal3.

Causes of the misses
--------------------

- Setup: the 37 endpoints are the gate-enable inputs of the trajectory
  unit's cloned clock gates. The enable starts at ``u_replay/entry_read_ptr``
  near tap 5 in the east and reaches the gate clones near tap 0 in the west
  through twelve repeaters, about 2.5 mm (``p9a_worst_paths.txt``). The
  gate's clock pin is reached at 1.80 ns, 0.41 ns before the launching
  flop's at 2.21 ns, and the path loses that too.
- Slew: the forward filter's nets, as in P6 to P8. The routing stage's
  design-rule repair works on global-route estimates; whether these pins
  were over the limit there was not checked.
- SRAM output load: ``A_DOUT`` of sample bank 1 drives a net of 74.7 fF at
  slow against the Liberty limit of 64 fF; whether the routing stage's
  repair saw it over the limit was not checked.
- Clock-pin slew: the 16 pins are flops of sample bank 5 behind
  ``clock_group_140_buffer``, a buf_1 that the tree stage puts at its four
  flops' centroid and that sits about 100 um from them in the final layout
  (31 fF of wire, 0.273 ns at slow); which step moved it was not traced.
- Antenna: the post-route antenna rounds are in the ECO round, which P9a
  did not run.

None of these were changed for P9a. The round's design-rule and setup
repair on the scaled extraction is the planned fix for the slew, load and
setup misses.

Next work
---------

- The trajectory unit's gate enable: its cloned gates sit near the unit's
  flops at the west end and take their enable from the replay unit near
  the east end, one cycle and twelve repeaters later. Either the enable is
  registered beside the gates (an RTL change, for which this report is the
  reason; the bench and the clock-gating timing must then show the extra
  cycle is harmless) or the trajectory unit is placed next to the replay
  unit.
- Leaf group buffers that end up far from their flops: the tree stage
  should check the distance once the buffers are legal, or drive such
  groups with a stronger buffer.
- Clock nets above the leaves that the detailed router takes onto Metal2
  and Metal3: 32 in P9a; where on each net and why was not traced.
