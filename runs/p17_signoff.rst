Run P17: the clock tree sized to its loads, in a clean build
============================================================

P17 is main at 29f5ffb, built as P14 was: a clean clone, a ``build/`` link to
an empty folder under ``/var/cache``, and ``make signoff NUM_CORES=8`` with
nothing copied into the build folder. Its RTL and outline are release 1.2's.
The tree stage is the one that trial tE of run C2 chose, with each tap's
first pad a ``buf_16`` (tF), and the trunk stage resizes trunk buffers for
their antenna ratio (``runs/c2_clock_power_trials.rst``).

Two clean builds came before it and were stopped by hand:

- P15, main at 61c3b62 (the tree stage of tE), was stopped in its global
  route, since trial tE's trunk stage had by then failed to converge in
  three passes on ``buf_4`` pads and leaf drivers.
- P16, main at a6edd21 (tF's first pads), was stopped in the second pass of
  its trunk stage, since trial tF showed a diode beside a ``buf_4`` leaf
  driver that no longer lowered its ratio.

Neither got further than its trunk stage, and no figure below comes from
them.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 1
   * - global and detailed placement
     - 15
   * - clock tree and its repair
     - 20
   * - routing stage, ending at its global route (``5_1_global.odb``)
     - 24
   * - trunk stage, three passes (``5_1_trunks.odb``)
     - 32
   * - detailed route of the other nets (23 minutes, 0 markers)
     - 56
   * - ECO round (detailed route and 2 antenna rounds 47 minutes, 0 markers)
     - 106
   * - fill, final database, GDS
     - 106
   * - ``signoff run`` at 8 jobs
     - 149
   * - own checks
     - 165

Tree and trunk stages
---------------------

The tree stage read the same figures as trial tF on P14's placement, whose
placement P17 equals (its ``3_2_placed.odb`` is byte-identical to P14's): 1,294 tree builder buffers (895 ``buf_4`` leaf
drivers, 399 ``buf_8``), 247 leaf drivers below upper nets, tap means from
1.927 to 1.990 ns at slow, and after its repair setup +0.090 ns and hold
+0.093 and +0.050 ns at slow and fast, with 327 delay cells at SRAM inputs
and 52 hold buffers (P14: 398 and 95). 1,591 clock nets are above the
leaves (1,460 in P14).

The trunk stage passed in its third pass, as on tF::

  [ERROR FLW-0867] 3 trunk gates over 0.9 of an antenna ratio get 0 diodes and 8 larger sizes: route the trunks again
  [ERROR FLW-0867] 1 trunk gates over 0.9 of an antenna ratio get 0 diodes and 1 larger sizes: route the trunks again
  [INFO FLW-0870] 9 trunk gates resized from earlier passes
  [INFO FLW-0863] 7423 pin windows, 12270 obstructions on Metal2 and Metal3
  [INFO FLW-0866] worst antenna ratio on the trunk nets: 0.710 of the limit

ECO round
---------

The detailed route of the other nets set 34,587 keep-outs and left 0
markers. The ECO round buffered five SRAM outputs at their pins, added 5
hold buffers, and placed 130 and 2 diodes in two antenna rounds (P14: 147, 2
and 1 in three). Its first antenna repair dropped seven trunk wires, which
the round wrote back::

  [INFO FLW-0510] routed   setup wns   0.182 tns      0.00   hold wns slow   0.175 fast   0.026
  [INFO FLW-0510] eco_hold setup wns   0.182 tns      0.00   hold wns slow   0.221 fast   0.051
  [INFO FLW-0609] 1591 nets keep their fixed wires
  [INFO FLW-0613] 0 trunk cells changed by the edits
  [INFO FLW-0614] 7 trunk wires written back after the antenna repair: clknet_2_2_0_clock_tap_4_south clknet_4_8_0_clock_tap_4_south clknet_5_12__leaf_clock_tap_4_south clock_leaf_193 clknet_leaf_16_clock_tap_4_south clknet_leaf_1_clock_tap_3_north clknet_leaf_34_clock_tap_2_north
  [INFO FLW-0603] ECO detailed route took 47 minutes and 2 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

Verdict
-------

``signoff run --record`` on P17 took 43 minutes at 8 jobs and reads::

  PASS  electrical   19 of 19 items passed, 356 s
  PASS  slack        42 of 42 items passed, 361 s
  PASS  power        4 of 4 items passed, 847 s
  PASS  routing      6 of 6 items passed, 1344 s
  PASS  ir           2 of 2 items passed, 1849 s
  PASS  drc          3 of 3 items passed, 1853 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check holds the new goal on ``power_mw`` (at most 73.0): the
power check reads 68.217 mW. ``signoff/pending`` is empty at 29f5ffb.

The own checks ran after it, in 16 minutes. All of them and their
self-tests passed but the clock checks, whose trunk report found one net::

  core_clk clknet_leaf_9_clock_tap_5_south  clock_double  wires  EXCEPTION layers  Metal4 41.5, Metal5 51.9, Metal2 5.9, Metal3 2.6
  FAIL  trunks  1591 clock nets above the leaf level, 0 off the clock_double rule, 1 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1591 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  34587 trunk shapes, 0 below their spacing; nearest other metal 0.435 um to rule-width wire, 0.490 um to tapered wire and via pads

The net is a leaf net of the tree builder, ``clkbuf_leaf_9_clock_tap_5_south``
(``buf_4``) to six clones. Its wire holds a Metal3 piece from (3263.9,
253.58) to (3266.5, 253.78) um, joined by Metal2 up to the clock pin of
``u_writer_cg/u_cell_58`` (lower edge at y = 258.82 um). The piece's top edge
lies 5.04 um below that pin, outside the report's 5 um reach, and no other
pin of the net is nearer. The wire is the trunk stage's own: the trunk wires
check finds every trunk net as the stage wrote it. The stage opens Metal2
and Metal3 over every trunk pin's row, and a window serves any trunk net
that passes, so the router may take such a piece; the stage itself does not
hold its routes to the report's reach. So ``make signoff`` ended with an
error after 2 hours 45 minutes, and P17 is not released::

  FAIL  clock-checks (see build/bdm_channel/logs/own_clock-checks.log)
  PASS  test-clock-checks
  exit 2 after 9878 s

The other own checks passed: floorplan, TopMetal2, scan flush, the reset X
check, the views (0 faults in 1,592 comparisons, widest arc gap 9.6 ps)
and the chip read (96 ports in each of six sessions), each with its
self-test.

P17 against P14
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - P14
     - P17
   * - power, typical, ``func``, the workload
     - 91.406 mW
     - 68.217 mW
   * - internal, switching, leakage
     - 68.900, 22.477, 0.029 mW
     - 49.860, 18.329, 0.027 mW
   * - clock, sequential, combinational, macro
     - 53.372, 28.609, 7.758, 1.666 mW
     - 30.249, 28.607, 7.695, 1.666 mW
   * - setup at slow, ``func``
     - +0.0885 ns
     - +0.2252 ns
   * - setup at slow, ``shift``
     - +7.0673 ns
     - +7.0808 ns
   * - hold at slow, typical, fast (both modes)
     - +0.2317, +0.1230, +0.0516 ns
     - +0.2190, +0.1223, +0.0502 ns
   * - worst slew at slow, against its limit
     - 0.7598 of 0.8 ns (``u_state_port/place44580/A``)
     - 0.5418 of 0.5952 ns (bank 6's ``A_MEN``)
   * - worst SRAM output load at slow
     - 45.11 fF (bank 1's ``A_DOUT[11]``)
     - 51.48 fF (bank 1's ``A_DOUT[11]``)
   * - clock-pin slew at typical
     - 118.77 ps
     - 116.79 ps
   * - port-register skew at slow, ``core_clk``
     - 0.0876 ns
     - 0.1277 ns
   * - IR drop, ``VSS`` and ``VDD``
     - 0.0862%, 0.0730%
     - 0.0566%, 0.0582%
   * - cells placed, logic cells
     - 115,912, 90,140
     - 115,160, 90,140
   * - cell area
     - 2,000,588 um2
     - 1,946,145 um2
   * - wire length
     - 6,724,222 um
     - 6,630,195 um
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - delay cells at SRAM inputs and hold buffers after the tree; at global route; ECO round
     - 398 and 95; 277 and 3; 4
     - 327 and 52; 272 and 6; 5
   * - diodes (ECO round; trunk stage)
     - 150; 3
     - 132; none (9 trunk buffers resized)
   * - ``core_clk`` insertion and skew at slow; skew at fast (own clock checks)
     - 2.137 and 0.502 ns; 0.237 ns
     - 2.231 and 0.581 ns; 0.249 ns
   * - ``ring_clk`` insertion and skew at slow
     - 1.512 and 0.383 ns
     - 1.508 and 0.329 ns
   * - worst clock transition at slow, ``core_clk`` and ``ring_clk``
     - 0.224 and 0.304 ns
     - 0.224 and 0.362 ns
   * - neighbouring taps at fast, worst difference of means
     - 0.038 ns (taps 3 and 4 north)
     - 0.049 ns (taps 3 and 4 north)
   * - SRAM clock-pin slew at slow
     - 0.115 ns
     - 0.105 ns
   * - trunk report
     - 0 of 1,460 nets over
     - 1 of 1,591 nets over (fails)

The power falls by 23.19 mW: 22.61 mW in the tree below the taps, 0.40 mW
in the pads, tap drivers and spine, and 0.18 mW elsewhere (next section). Setup at slow gains 0.137 ns. P14's worst
pair, the replay unit's read pointer to the trajectory unit's
``out_theta[2]``, is no longer the worst: P17's is ``u_traj/symbol[1]`` to
``u_traj/current[66]`` at +0.225 ns (``p17_worst_paths.txt``). The
routing stage read +0.072 ns after its global route (P14 +0.075) and the
ECO round +0.182 ns (P14 +0.139), so the gain comes from the detailed
route and the round's repairs on the new layout, not from the tree alone.
Hold at fast moved by 1 ps, on the same kind of scan link as P14's worst.
The SRAM output load rose by 6.4 fF on the same pin, under its 64 fF limit;
the ECO round buffered five outputs at their pins (P14: four). Clock-pin
slew at typical fell by 2.0 ps. The port registers' mean clock arrival at
slow rose from 2.052 to 2.106 ns with the smaller tree, and their spread
from 0.088 to 0.128 ns, under sign-off's 0.5 ns. IR drop fell with the
current.

``core_clk`` skew at slow rose from 0.502 to 0.581 ns of 0.6, between an
SRAM clock pin (bank 2's, at 1.650 ns) and a flop behind a clone (2.231 ns).
At the tree stage it read 0.467 ns, so routing added 0.114 ns, where P14's
routing added 0.053 ns. The smaller buffers and the longer nets between
them (every 200 um) are the likely cause; this was not traced further. The
``ring_clk`` transition at the ring tap's input rose from 0.304 to 0.362 ns
of 0.4; the ring's root and tap are unchanged, and the cause, presumably the
ring trunk's new route, was not traced. The neighbouring-tap and SRAM
clock-pin figures come from ``scripts/tree_figures.tcl`` on each final
database with sign-off's extraction.


Power by role
-------------

``make power-groups`` on P17's sign-off folder and final database
(``POWER_DIR`` and ``POWER_DB`` set to them) put every one of its 338,119
instances into one group and matched sign-off's total::

  [INFO FLW-0904] 338119 instances, largest difference from sign-off 0 W
  PASS  power groups  total 68.2167 mW, sign-off 68.2167 mW, difference -0.000000 mW (limit 0.001)

Grouped more coarsely against P14's table (``p14_power.rst``; flops are
counted once in each of their two groups):

.. list-table::
   :header-rows: 1

   * - group
     - P14 cells
     - P14 (mW)
     - P17 cells
     - P17 (mW)
     - change (mW)
   * - spine, halves, pairs, taps, ring root and tap
     - 25
     - 0.721
     - 25
     - 0.569
     - -0.152
   * - delay pads
     - 31
     - 0.628
     - 33
     - 0.382
     - -0.246
   * - tree builder upper levels
     - 517
     - 14.664
     - 399
     - 6.078
     - -8.586
   * - tree builder leaf
     - 895
     - 19.807
     - 895
     - 7.858
     - -11.949
   * - leaf drivers below upper nets
     - 0
     - 0.000
     - 247
     - 1.468
     - +1.468
   * - dummy loads
     - 744
     - 3.545
     - 0
     - 0.000
     - -3.545
   * - unit gates and gate clones
     - 3,591
     - 11.508
     - 3,591
     - 11.421
     - -0.087
   * - group drivers
     - 672
     - 2.499
     - 672
     - 2.473
     - -0.026
   * - flop clock pins
     - 14,020
     - 21.575
     - 14,020
     - 21.577
     - +0.002
   * - flops (rest)
     - 14,020
     - 7.034
     - 14,020
     - 7.030
     - -0.004
   * - SRAMs
     - 10
     - 1.666
     - 10
     - 1.665
     - -0.001
   * - hold and SRAM input delay cells
     - 777
     - 0.199
     - 662
     - 0.172
     - -0.027
   * - repeaters
     - 17,327
     - 3.316
     - 17,324
     - 3.303
     - -0.013
   * - other logic
     - 75,776
     - 4.243
     - 75,776
     - 4.221
     - -0.022
   * - diodes, ties, fill
     - 220,805
     - 0.000
     - 224,465
     - 0.000
     - +0.000
   * - total
     - 
     - 91.406
     - 
     - 68.217
     - -23.189

The tree builder's buffers and dummy loads give 24.08 mW, the pads, taps
and spine 0.40 mW, and the 247 added leaf drivers cost 1.47 mW. Everything
below the leaf drivers (clones, group drivers, flops) and off the clock
moved by less than 0.2 mW in all.


Release bars
------------

``signoff run --release`` ran on P17's build in its checkout at 29f5ffb,
with the figures that ``--record`` had written, at 6 jobs into a folder of
its own, beside the own checks (27 minutes). It reads::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  power        4 of 4 items passed, 1079 s
  PASS  drc          3 of 3 items passed, 1154 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 1582 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bdm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's release bars are met; the project's trunk report is not, so no
release was cut.

Not run
-------

- The kit's extra DRC rules. The kit's maximal deck was started on P17's
  GDS (``final/6_final.gds``, sha256
  ca20e7e482b0fc7bdd78fe6096c1ecb86ee76b8c237ea82396e24a25cb68b658) at 4
  threads at 02:46 and had not ended when this record was written.
- The integration notes and tables from P17's views. No release was cut,
  so ``doc/integration.rst`` stays at release 1.2's views.
- A fix of the trunk report's one net. It needs a change to the trunk stage
  and a new build.
- The cause of the 0.114 ns that routing added to ``core_clk`` skew at slow.
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
