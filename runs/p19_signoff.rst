Run P19: all repairs in one clean build
=======================================

P19 carries every repair made since P17 into one new layout: the reopened
side, the drops and the stray marks (5e95c1b), ``scan_en`` timed in the
shift mode with its net rebuilt as a tree (4e24e5d, 61f9af3), and the
writer's parked last row and the detector's judgement of a run ended by a
closing ``chn_sob`` (1eba167). It was built as P18 was: a clean clone of
main at 1eba167, a ``build/`` link to an empty folder under
``/var/cache``, and ``make signoff NUM_CORES=8`` with nothing copied into
the build folder. No flow, constraint or ECO file has changed since
61f9af3, so P19 differs from P18 only by the RTL of 1eba167.

The first session ended with P19 in its ECO round, which stops every run.
The next session made a new clean clone of main at bdbb784, moved to
cf5dba4 before the ECO round ended (both change only the bench, the
documents and the run records, no stage input), linked its ``build/`` to
the same folder, and ran ``make signoff NUM_CORES=8`` again. The stages are
keyed by the content of their inputs, so the finished stages were kept and
the ECO round ran again from its start. P18's second clean build of the
same inputs gave the same databases byte for byte at every stage, so a
stage that runs whole again gives what an unbroken run gives.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 4
   * - global placement
     - 25
   * - detailed placement with the scan enable tree
     - 30
   * - clock tree and its repair
     - 41
   * - routing stage, ending at its global route (``5_1_global.odb``)
     - 52
   * - trunk stage, two passes (``5_1_trunks.odb``)
     - 68
   * - detailed route of the other nets (59 minutes, 0 markers)
     - 127
   * - ECO round, stopped with the first session
     - (its time lost)
   * - ECO round in the second session (detailed route and 2 antenna
       rounds 96 minutes, 0 markers)
     - 127 + 101
   * - fill, final database, GDS
     - 127 + 102
   * - ``signoff run`` at 8 jobs
     - 127 + 163
   * - own checks
     - 127 + 221

The first session ran P19 beside the bench and mutant runs of the RTL
repairs and CI. In the second, nothing else ran until its own checks had
ended.

Placement to trunk stage
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - detailed placement (ideal clocks)
     - -0.344
     - -0.601 (before repair)
   * - tree repair: design rules, setup, SRAM delay cells, hold
     - +0.026
     - +0.050 fast
   * - global route with repair (``reroute``)
     - -0.025
     - +0.183 slow, +0.049 fast

The detailed placement stage rebuilt ``scan_en`` as before::

  [INFO FLW-0880] scan_en: 2188 buffers replaced by 2340 in 4 levels over 14191 loads

The tree repair put 345 delay cells in front of SRAM inputs and added 17
hold buffers (P18: 304 and 51), and the global route's repair 246 delay
cells and 44 hold buffers (P18: 284 and 12). 1,550 clock nets are above the
leaves (P18: 1,540). One leaf driver of 4,245 ended 73.0 um from its
flops, over the stage's 60 um aim, which the flow reports as a warning.
The trunk stage passed in its second pass, after the first resized eight
trunk buffers::

  [ERROR FLW-0867] 4 trunk gates over 0.9 of an antenna ratio get 0 diodes and 8 larger sizes: route the trunks again
  [INFO FLW-0870] 8 trunk gates resized from earlier passes
  [INFO FLW-0866] worst antenna ratio on the trunk nets: 0.716 of the limit

Unlike P18's, the trunk report was not run by hand on ``5_1_trunks.odb``
before the detailed route.

Detailed route and ECO round
----------------------------

The detailed route of the other nets set 33,961 keep-outs over the trunk
wires and ended with 0 markers. The ECO round's extraction of that database
reads positive setup, so the round's setup step changed nothing. It
buffered four SRAM outputs at their pins and added three hold buffers, with
no trunk cell changed::

  [INFO FLW-0510] routed   setup wns   0.155 tns      0.00   hold wns slow   0.180 fast   0.019
  [INFO FLW-0624] 4 SRAM outputs buffered at their pins
  [INFO FLW-0608] worst setup with the macros derated 1.13: 0.155 ns
  [INFO FLW-0606] 3 hold buffers in the ECO round
  [INFO FLW-0510] eco_hold setup wns   0.155 tns      0.00   hold wns slow   0.212 fast   0.054
  [INFO FLW-0613] 0 trunk cells changed by the edits

The design-rule repair resized 29 cells and put 31 buffers on 36 nets. The
round's detailed route of the whole block needed five iterations (36,182,
3,587, 2,216, 58 and then 0 markers), and its two antenna rounds placed 200
and 3 diodes. The first antenna repair dropped two trunk wires, which the
round wrote back::

  [INFO FLW-0614] 2 trunk wires written back after the antenna repair: clock_leaf_221 clock_leaf_184
  [INFO FLW-0603] ECO detailed route took 96 minutes and 2 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

These are the flow's own estimates. The figures below are sign-off's.

Verdict
-------

``signoff run --record`` at cf5dba4 took 61 minutes at 8 jobs and reads::

  PASS  bench        16 of 16 items passed, 60 s
  PASS  coverage     8 of 8 items passed, 305 s
  PASS  electrical   19 of 19 items passed, 487 s
  PASS  slack        42 of 42 items passed, 521 s
  PASS  clocks       16 of 16 items passed, 964 s
  PASS  routing      6 of 6 items passed, 2086 s
  PASS  lvs          11 of 11 items passed, 2304 s
  PASS  power        4 of 4 items passed, 3037 s
  PASS  drc          3 of 3 items passed, 3058 s
  PASS  mutants      2 of 2 items passed, 3385 s
  PASS  ir           2 of 2 items passed, 3639 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power check reads 68.561 mW against the goal of 73.0 mW. The bench
includes the errors run's sequences for the reopened side, the drops, the
stray marks, the short reopening burst and the run ended by a closing
``chn_sob``. Coverage reads 1,550 of 1,551 branches, and the mutant check 26
of 30 and 17 of 20 (control).

The own checks ran after it in the same ``make signoff``. All passed but the
trunk report::

  PASS  check-floorplan
  PASS  scan-flush
  PASS  xcheck
  PASS  views
  PASS  check-views
  PASS  chip-read
  FAIL  clock-checks (see build/bdm_channel/logs/own_clock-checks.log)

with each check's self-test passing. Inside the clock checks, the slew,
insertion and skew items pass (``core_clk`` skew 0.571 ns of 0.6 at slow,
0.244 ns at fast), and so do the trunk report's wire and spacing items. Its
layer item fails::

  FAIL  trunks  1550 clock nets above the leaf level, 0 off the clock_double rule, 2 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1550 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  33961 trunk shapes, 0 below their spacing; nearest other metal 0.435 um to rule-width wire, 0.490 um to tapered wire and via pads

The two nets each hold one short Metal3 piece beyond the report's 5 um
reach of their own pins:

.. list-table::
   :header-rows: 1

   * - net
     - piece (um)
     - nearest own pin
   * - ``clknet_leaf_98_clock_tap_4_south``
     - Metal3, x 3,035.42 to 3,037.06, y 79.70 to 79.90
     - ``u_ped_cg/u_cell_1/CLK``, 5.04 um north
   * - ``clock_leaf_0``
     - Metal3, x 440.06 to 443.14, y 633.68 to 633.88
     - ``u_traj_cg/u_cell_29/CLK``, 6.50 um north

Both pieces are the trunk stage's own wires, since no trunk net is off the
stage's fixed wiring. Each lies where the net drops from Metal4 to Metal2 in
a pin window and runs on to its pin, the cause found on P17: the stage opens
Metal2 and Metal3 over every trunk pin, and a window serves any trunk net
that passes. P18's trunk stage happened to leave no such net, so the flow
still lacks the stage's fix, ``eco/trunk_reach.patch`` (which applies to
61f9af3 and has run only on trial t18's global route). The miss was listed
in ``signoff/pending`` as the row ``clock-trunks`` until P19b (below).

Trunk reach stage (P19b)
------------------------

At 404de21 the flow gains a stage after the ECO round. It selects the trunk
nets with the report's own rule, drops their wires, and routes them again in
a session of its own on a copy of the database, with Metal2 and Metal3 open
only over their own pins, the wiring within 20 um of them fixed and
keep-outs over the other trunk wires. The new wires are copied back by name
as fixed wiring. The stage fails on a route marker, on any other wire that
changed, on a gate over 0.9 of an antenna ratio, on a spacing below the
rule's and on a net still beyond reach. It writes its own copy of the trunk
stage's shapes with the rerouted nets' lines replaced, which the clock
checks and the views' trunk report compare with.

On a copy of P19's ``5_3_eco.odb`` the trunk report then read 0 of 1,550,
and it failed with 2 of 1,550 on the unchanged database, and with 2 of 1,550
off the fixed wires when the rerouted database was compared with the trunk
stage's shapes. ``make signoff NUM_CORES=8`` at 404de21 then went on from
P19's ECO database on the same build folder (run P19b)::

  [INFO FLW-0891] 2 of 1550 trunk nets beyond 5.0 um of their own pins: clknet_leaf_98_clock_tap_4_south clock_leaf_0
  [INFO FLW-0842] 772 other wires in the areas held as fixed wiring, 115595 outside them dropped
  [INFO FLW-0844] 0 route markers
  [INFO FLW-0857] 116367 other wires unchanged
  [INFO FLW-0898] clknet_leaf_98_clock_tap_4_south wire: Metal2 1.88 um, Metal3 2.52 um, Metal4 40.88 um, Metal5 62.56 um, 21 vias
  [INFO FLW-0898] clock_leaf_0 wire: Metal2 1.46 um, Metal3 0.68 um, Metal4 68.94 um, Metal5 9.52 um, 14 vias
  [INFO FLW-0858] clknet_leaf_98_clock_tap_4_south: 4 gates, worst antenna ratio 0.075 of the limit at u_ped_cg/u_cell_7/CLK
  [INFO FLW-0858] clock_leaf_0: 3 gates, worst antenna ratio 0.023 of the limit at u_traj_cg/u_cell_28/CLK
  [INFO FLW-0835] 47 shapes of the rerouted nets, nearest other metal 0.660 um to rule-width wire, 0.755 um to tapered wire and via pads
  [INFO FLW-0836] 2 trunk nets routed again within 5.0 um of their own pins, stage took 4.0 minutes

Fill and GDS followed. The trunk report, run by hand on P19b's
``6_final.odb`` with the stage's shapes file while sign-off ran, passes::

  PASS  trunks  1550 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1550 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  33962 trunk shapes, 0 below their spacing; nearest other metal 0.435 um to rule-width wire, 0.490 um to tapered wire and via pads

P19b's ``signoff run --record`` reads ``SIGNOFF PASS bdm_channel: 29
passed``, with power 68.561 mW, setup +0.170 ns (``func``) and +6.990 ns
(``shift``) at slow and hold +0.055 ns at fast, as in P19 (power 68.5605
against P19's 68.5608 mW, wire length 6.79738 against 6.79739 m in
``runs/signoff.csv``). ``scripts/worst_paths.sh`` on its sign-off output
gives P19's two worst paths line for line, so ``runs/p19_worst_paths.txt``
stands for both runs.

That ``make signoff`` passed its first six own checks (floorplan, TopMetal2
and scan flush, each with its self-test) and was stopped by the session's
end in the reset X check. The other eight were then run on the same build
folder at 404de21 with the commands of ``make signoff``'s own-check loop, one
``make NUM_CORES=8`` target each, in its order, appending to the same
``own_checks.txt``; sign-off itself was not run again. All fourteen pass::

  PASS  check-floorplan
  PASS  test-check-floorplan
  PASS  check-topmetal2
  PASS  test-check-topmetal2
  PASS  scan-flush
  PASS  test-scan-flush
  PASS  xcheck
  PASS  views
  PASS  check-views
  PASS  test-check-views
  PASS  chip-read
  PASS  test-chip-read
  PASS  clock-checks
  PASS  test-clock-checks

A second ``make signoff NUM_CORES=8``, at 0119319 (these records; no stage
input changed) on the same build folder, then ran unbroken from 22:55 to
00:55 UTC: no stage was rebuilt, ``signoff/power_sources.toml`` came out
unchanged, sign-off read ``SIGNOFF PASS bdm_channel: 29 passed`` with the
same figures (``runs/signoff.csv`` unchanged), all fourteen own checks
passed again, and the command ended without an error
(``signoff exit 0`` in ``reports/signoff_status.txt``).

The views were written again from P19b's final database (34 minutes), and
``make integration-tables`` on them gives P19's tables but for the run's
name. The chip read passes in all six sessions (96 ports in each functional
one, 97 in each shift one). The clock checks give P19's figures: ``core_clk``
insertion 2.260 ns and skew 0.571 ns of 0.6 at slow, 0.244 ns at fast;
``ring_clk`` 1.497 and 0.371 ns at slow; clock slew at most 0.285 ns of 0.40.
Their trunk items, against the trunk reach stage's shapes file::

  PASS  trunks  1550 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1550 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  33962 trunk shapes, 0 below their spacing; nearest other metal 0.435 um to rule-width wire, 0.490 um to tapered wire and via pads

and the clock checks' self-test fails on each of its damaged inputs, the
signal 0.12 um from a trunk among them. With this the row ``clock-trunks``
leaves ``signoff/pending``, which is empty.

The trunk reach stage changes only the wires of two nets, so P19's picture
(cells and macros) and route-use map stand for P19b. The helper route
sees only the wiring within 20 um of the nets, so a via cut against a wire
farther away would go unseen there; sign-off's DRC and routing checks on the
whole GDS are the checks of record. The stage's checks for a marker, an
antenna ratio and a net still beyond reach have not yet been seen to fail.

P19 against P18
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - P18
     - P19
   * - power, typical, ``func``, the workload
     - 68.023 mW
     - 68.561 mW
   * - internal, switching, leakage
     - 49.517, 18.479, 0.027 mW
     - 50.144, 18.389, 0.028 mW
   * - clock, sequential, combinational, macro
     - 29.795, 28.615, 7.947, 1.665 mW
     - 29.951, 29.233, 7.711, 1.665 mW
   * - setup at slow, ``func``
     - +0.1925 ns
     - +0.1704 ns
   * - setup at slow, ``shift``
     - +7.1550 ns
     - +6.9895 ns
   * - hold at slow, typical, fast (both modes)
     - +0.2062, +0.1138, +0.0486 ns
     - +0.2105, +0.1126, +0.0551 ns
   * - worst slew at slow, as sign-off's item names it
     - 0.7236 of 0.8 ns (``u_kalman/_21970_/A``)
     - 0.705 of 0.8 ns (``u_kalman/_21201_/A2``)
   * - worst SRAM output load at slow
     - 49.54 fF (bank 5's ``A_DOUT[20]``)
     - 51.71 fF (bank 5's ``A_DOUT[20]``)
   * - clock-pin slew at typical
     - 125.25 ps
     - 117.92 ps
   * - port-register skew at slow, ``core_clk``
     - 0.1148 ns
     - 0.1712 ns
   * - IR drop, ``VSS`` and ``VDD``
     - 0.0585%, 0.0667%
     - 0.0618%, 0.0575%
   * - synthesised cells, cells placed, logic cells
     - 98,593, 115,045, 90,108
     - 99,294, 116,128, 90,821
   * - cell area
     - 1,953,011 um2
     - 1,970,516 um2
   * - wire length
     - 6,654,028 um
     - 6,797,389 um
   * - timed endpoints, endpoints under an exception
     - 109,927, 54,301
     - 111,055, 54,847
   * - line and branch coverage
     - 100%, 99.87% (1,531 of 1,533)
     - 100%, 99.94% (1,550 of 1,551)
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - delay cells at SRAM inputs and hold buffers after the tree; at global route; ECO round
     - 304 and 51; 284 and 12; 5
     - 345 and 17; 246 and 44; 3
   * - SRAM outputs buffered at their pins (ECO round)
     - 3
     - 4
   * - diodes (ECO round; trunk stage)
     - 131; none (4 trunk buffers resized)
     - 203; none (8 trunk buffers resized)
   * - ``core_clk`` insertion and skew at slow; skew at fast (own clock checks)
     - 2.237 and 0.519 ns; 0.225 ns
     - 2.260 and 0.571 ns; 0.244 ns
   * - ``ring_clk`` insertion and skew at slow
     - 1.497 and 0.332 ns
     - 1.497 and 0.371 ns
   * - worst clock transition at slow, ``core_clk`` and ``ring_clk``
     - 0.238 and 0.338 ns
     - 0.216 and 0.285 ns
   * - trunk report
     - 0 of 1,540 nets over (passes)
     - 2 of 1,550 nets over (fails); 0 of 1,550 after P19b's trunk reach
       stage (passes)

The RTL of 1eba167 adds the writer's parked last row and the detector's
held run length, 701 more synthesised cells. The worst setup pair at slow
is now inside the forward filter, ``product_slot[0]`` to
``product_result[14]`` at +0.170 ns, and the worst hold at fast is sample
bank 1's address flop to its SRAM at +0.055 ns (``p19_worst_paths.txt``).
The ``core_clk`` skew at slow rose from 0.519 to 0.571 ns of 0.6, between
bank 2's clock pin (1.689 ns) and a smoother flop (2.260 ns). The one
branch that coverage does not reach is the writer's end of a refused burst
whose first sample is also its last (``rtl/bdm_writer.sv`` line 221): no
bench sequence opens a burst with ``chn_sob`` and ``chn_eob`` on the same
sample while no side is free.

Not run or not checked
----------------------

- The trunk report on ``5_1_trunks.odb`` before the detailed route, which
  would have shown the two nets an hour and a half earlier.
- A second detailed route or ECO round. The two nets beyond reach are
  routed again by the trunk reach stage in P19b (above).
- The power grouping by role (``make power-groups``) and
  ``scripts/tree_figures.tcl`` (neighbouring taps, SRAM clock-pin slew) on
  P19. The power and clock figures above are sign-off's and the own clock
  checks'.
- ``signoff run --release`` and the kit's extra DRC rules on P19's GDS. No
  release is cut from P19.
- The writer's branch for a refused burst of one sample (above).
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
