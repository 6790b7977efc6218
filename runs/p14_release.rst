Run P14: the trunk stage in a clean build
=========================================

P14 is main at cfbfa39, the merge of the trunk stage into the flow, built as
P13 was: a clean clone, a ``build/`` link to an empty folder under
``/var/cache``, and ``make signoff NUM_CORES=8`` with nothing copied into the
build folder. From its routing stage to its ECO round it shared the cores
with a scratch ECO round of 8 threads and a KLayout run, and its release run
shared them with its own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 1
   * - global and detailed placement
     - 17
   * - clock tree and its repair
     - 21
   * - routing stage, ending at its global route (``5_1_global.odb``)
     - 26
   * - trunk stage, two passes (``5_1_trunks.odb``)
     - 33
   * - detailed route of the other nets (26 minutes, 0 markers)
     - 60
   * - ECO round (detailed route and 3 antenna rounds 48 minutes, 0 markers)
     - 110
   * - fill, final database, GDS
     - 112
   * - ``signoff run`` at 8 jobs
     - 133
   * - own checks
     - 154

Trunk stage
-----------

Pass 1 routed the 1,460 trunk nets through 7,887 pin windows in 3 minutes
(3,063 violations in the first iteration, 0 after six more), found the
three trunk gates over 0.9 of an antenna ratio that the trials had found,
listed a diode beside each and stopped with FLW-0867. Pass 2 placed them,
routed in 3 minutes and passed::

  [INFO FLW-0869] 3 diodes placed from earlier passes
  [INFO FLW-0863] 7890 pin windows, 16272 obstructions on Metal2 and Metal3
  [INFO FLW-0864] trunk route took 3 minutes
  [INFO FLW-0866] worst antenna ratio on the trunk nets: 0.896 of the limit

Its 46,309 trunk shapes are byte-identical to those of the trials under
make. The detailed route of the other nets set 35,822 keep-outs and went
from 35,943 violations to 0 in five iterations, as in the trial.

ECO round
---------

The round read the same timing, repair, violation and diode figures as the
scratch round of the trials (``trunk_trials.rst``, section "Cause: the
repair's incremental global route drops the wires"), and its detailed
routes took 48 minutes where the scratch round's took 51::

  [INFO FLW-0510] routed   setup wns   0.082 tns      0.00   hold wns slow   0.218 fast   0.037
  [INFO FLW-0510] eco_hold setup wns   0.139 tns      0.00   hold wns slow   0.239 fast   0.057
  [INFO FLW-0602] 188 nets touched by the edits
  [INFO FLW-0609] 1460 nets keep their fixed wires
  [INFO FLW-0613] 0 trunk cells changed by the edits
  [INFO FLW-0615] the antenna repair dropped the wires of 218 nets whose pins it left unchanged
  [INFO FLW-0614] 3 trunk wires written back after the antenna repair: clknet_4_13_0_clock_tap_2_north clknet_leaf_35_clock_tap_2_north clknet_leaf_57_clock_tap_2_north
  [INFO FLW-0615] the antenna repair dropped the wires of 7 nets whose pins it left unchanged
  [INFO FLW-0615] the antenna repair dropped the wires of 2 nets whose pins it left unchanged
  [INFO FLW-0603] ECO detailed route took 48 minutes and 3 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

The three antenna rounds placed 147, 2 and 1 diodes (P13's two rounds:
140), and the trunk stage 3 more. Each detailed route of the round
left the trunk nets as the trunk stage wrote them.

Verdict
-------

``signoff run --record`` on P14 reads::

  PASS  slack        42 of 42 items passed, 227 s
  PASS  electrical   19 of 19 items passed, 226 s
  PASS  drc          3 of 3 items passed, 943 s
  PASS  routing      6 of 6 items passed, 988 s
  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks ran after it. The clock checks passed, the trunk report
among them, for the first time in a build of main::

  PASS  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1460 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  35822 trunk shapes, 0 below their spacing; nearest other metal 0.443 um to rule-width wire, 0.530 um to tapered wire and via pads

The other own checks and their self-tests passed too (floorplan, TopMetal2,
scan flush, reset X check, views with 0 faults in 1,592 comparisons, chip
read with 96 ports in each of six sessions), but the clock checks'
self-test failed, so ``make signoff`` exited with an error after 2 hours 34
minutes. The self-test's first damaged copy stopped before it could
damage anything::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance clock_spine_pair_0_buffer

The ECO round now sets ``dont_touch`` on the trunk cells and nets through its
edits, and the final database keeps the flag, so the copies that swap a
spine driver, add delay cells in front of a group driver, drop the spine's
rule or write a trunk net again could no longer change them. At b7edb2f
each copy clears the flag on what it changes. Between cfbfa39 and b7edb2f
only records, probes and these copies changed.
``make test-clock-checks`` from a clean clone of b7edb2f on P14's build
folder then failed the checks on all five damaged copies, as it must::

  FAIL  trunk wires  2 of 1460 trunk nets off the trunk stage's fixed wires (limit 0)
  FAIL  trunk spacing  35822 trunk shapes, 1 below their spacing; nearest other metal 0.120 um to rule-width wire, 0.530 um to tapered wire and via pads
  the clock checks fail on a weak spine driver, a late branch, a spine without its rule, rerouted trunk wires and a signal too close to a trunk, as they must

``make signoff NUM_CORES=8`` in that clean clone of b7edb2f, with its
``build/`` link to P14's build folder, then rebuilt no stage (every key
matched), ran ``signoff run --record`` again with the same verdict and the
same figures in ``runs/signoff.csv``, and passed every own check, so it
ended without an error (46 minutes)::

  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  clock-checks
  PASS  test-clock-checks

P14 against P13
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - P13
     - P14
   * - setup at slow, ``func``
     - +0.2271 ns
     - +0.0885 ns
   * - setup at slow, ``shift``
     - +7.0525 ns
     - +7.0673 ns
   * - hold at slow, typical, fast
     - +0.2268, +0.1196, +0.0479 ns
     - +0.2317, +0.1230, +0.0516 ns
   * - worst slew at slow
     - 0.7624 ns
     - 0.7598 ns
   * - worst SRAM output load at slow
     - 52.51 fF
     - 45.11 fF (bank 1's ``A_DOUT[11]``)
   * - clock-pin slew at typical
     - 117.75 ps
     - 118.77 ps
   * - port-register skew at slow, ``core_clk``
     - 0.0872 ns
     - 0.0876 ns
   * - IR drop, ``VSS`` and ``VDD``
     - 0.0868%, 0.0735% at 91.80 mW
     - 0.0862%, 0.0730% at 91.41 mW
   * - logic cells
     - 90,140
     - 90,140
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - diodes (ECO round; trunk stage)
     - 140; none
     - 150; 3
   * - wire length
     - 6,724,820 um
     - 6,724,220 um
   * - trunk report
     - 80 of 1,460 nets over
     - 0 of 1,460 nets over (passes)
   * - ``core_clk`` insertion and skew at slow; skew at fast
     - 2.170 and 0.510 ns; 0.239 ns
     - 2.137 and 0.502 ns; 0.237 ns
   * - ``ring_clk`` insertion and skew at slow
     - 1.534 and 0.381 ns
     - 1.512 and 0.383 ns
   * - worst clock transition at slow, ``core_clk`` and ``ring_clk``
     - 0.247 and 0.319 ns
     - 0.224 and 0.304 ns

Setup lost 0.139 ns on the same pair of registers, the replay unit's read
pointer to the trajectory unit's ``out_theta[2]``. The clock gave back
0.004 ns of it (launch 0.036 ns and capture 0.032 ns earlier); the data
path is 0.144 ns longer. It runs through the same gates as P13's with one
buffer more (``u_replay/rebuffer51848``, after ``u_replay/_05738_``), and
its edges are the other way round (rising at the flop's output where P13's
fell). The routing stage's figures up to its global route equal P13's line
for line, so the difference comes from the new detailed route beside the
trunks and the ECO round's repairs on its wires. The round's own estimate
was +0.139 ns, and sign-off reads +0.088 ns, 0.051 ns less. Hold, slew and
the SRAM output loads improved. The clock-pin slew at typical rose by
1.0 ps to 118.8 ps of 150 and the ``ring_clk`` skew at slow by 2 ps to
0.383 ns of 0.6; ``core_clk`` insertion, skew and transition fell, and its
port registers' mean clock arrival at slow went from 2.087 to 2.052 ns.

The layout picture (``p14_final.png``) and the routing-use map
(``p14_route_use.png``, 12,261 of 12,640 tiles under 40%, 8 at 55% or over
and none at 70% or over) were drawn as P13's were. The worst paths are in
``p14_worst_paths.txt``.

Release run
-----------

``signoff run --release`` ran on P14's build in its checkout at cfbfa39,
with the figures that ``--record`` had written, at 6 jobs into a folder of
its own, beside the own checks (27 minutes). It reads::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1074 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bdm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release commit carries ``runs/signoff.csv`` as P14's ``--record`` wrote
it, the records, the release notes and the integration notes and tables
from P14's views. It changes no input of a flow stage or of sign-off's
configuration.

Extra DRC rules, after the release
----------------------------------

The kit's extra rules ran on P14's GDS (``final/6_final.gds``, sha256
ead13ccf03cc79b746f5f53b2382b0b0d34e06eda684ff94c67e999524c99346, the
checksum taken when the run started and equal to the GDS's at the time of
this record), as the kit's maximal deck alone, in deep mode with 4
threads::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=6_final.gds -rd topcell=bdm_channel -rd report=maximal.lyrdb -rd log=maximal.log \
    -rd run_mode=deep -rd threads=4 -rd no_recommended=false

It started at 20:14 and ended at 22:43, after the release commit (8,948 s,
5.8 GB in use at its end by its log), and reads::

  Number of DRC errors for maximum rule set: 0

Each of its 292 rule lines reports 0 errors, and the report database holds
no marker.

Not run
-------

- The kit's extra DRC rules before the release. The kit's maximal deck,
  which found 0 errors on P13's GDS in 2 hours 27 minutes (record "Run P13:
  main built from a clean checkout", section "Extra DRC rules, after the
  release"), was started on P14's GDS at 4 threads as the release was
  recorded and had not ended at the release commit. Its result is in
  section "Extra DRC rules, after the release" above.
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
