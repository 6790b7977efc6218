Run P13: main built from a clean checkout
=========================================

P13 is main at 5d5f3c3 built as a new user would build it: a clean clone, a
``build/`` link to an empty folder under ``/var/cache``, and ``make signoff
NUM_CORES=8`` with nothing copied into the build folder. It ran on a new
machine, and from its routing stage on it shared the cores with scratch
sessions of 4 to 6 threads (and, for its last 40 minutes, a KLayout run of
3).

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 2
   * - global and detailed placement
     - 25
   * - clock tree and its repair
     - 32
   * - routing stage (detailed route 51 minutes, 0 markers)
     - 90
   * - ECO round (detailed route and 2 antenna rounds 62 minutes, 0 markers)
     - 157
   * - fill, final database, GDS
     - 158
   * - ``signoff run`` at 8 jobs
     - 195
   * - own checks
     - 223

Verdict
-------

``signoff run --record`` on P13 reads::

  PASS  slack        42 of 42 items passed, 333 s
  PASS  electrical   19 of 19 items passed, 330 s
  PASS  drc          3 of 3 items passed, 1758 s
  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check ran in this checkout and passed (2 of 2 items), so P13 has one
passing check more than P12c, whose checkout could not compare the lock.
``runs/signoff.csv`` was left unchanged by ``--record``, and so was
``signoff/power_sources.toml``.

The own checks ran after it. Every check and self-test passed but the clock
checks, which failed on the trunk report alone, so ``make signoff`` exited
with an error, as it did on P12c::

  FAIL  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 80 off Metal4 and Metal5 (limit 0)

Clock slew, insertion and skew passed in both modes on sign-off's
extraction: ``core_clk`` 2.170 ns of insertion and 0.510 ns of skew at slow
over 16,452 sinks (0.239 ns at fast), ``ring_clk`` 1.534 and 0.381 ns over
1,169 sinks. The views of 5d5f3c3, functional Liberty only, passed their
check with 0 faults in 1,130 comparisons (widest gap 9.4 ps, a
clock-to-output arc at ``ring_out_data[5]``).

The release commit's view scripts, which add the shift-mode Liberty and the
chip read, were run on P13's final database and sign-off's extraction in a
second build folder whose ``final`` and ``signoff`` folders are links to
P13's. ``make views check-views test-check-views chip-read test-chip-read``
passed: 0 view faults in 1,592 comparisons over both modes (widest gap 9.4,
5.9 and 3.9 ps at slow, typical and fast), and all six chip-read sessions
passed with 96 ports timed in each. The three functional views are byte-identical to
those that 5d5f3c3 wrote in P13's own build folder.

P13 against P12c
----------------

Every figure that P12c recorded comes out the same in P13.

.. list-table::
   :header-rows: 1

   * - figure
     - P12c
     - P13
   * - routing stage after its repairs, setup at slow (flow's estimate)
     - +0.075 ns
     - +0.075 ns
   * - ECO round: setup on its extraction, SRAM outputs buffered, nets touched,
       hold buffers, diodes
     - +0.131 ns; 3 (bank 1 ``A_DOUT[16]``, ``[18]``, ``[2]``); 131; 3; 140
     - +0.131 ns; the same 3; 131; 3; 140
   * - setup at slow, ``func`` and ``shift``
     - +0.227 ns, +7.052 ns
     - +0.2271 ns, +7.0525 ns
   * - hold at slow, typical and fast
     - +0.227, +0.120, +0.048 ns
     - +0.2268, +0.1196, +0.0479 ns
   * - worst SRAM output load at slow (limit 64 fF)
     - 52.51 fF, bank 5 ``A_DOUT[19]``
     - 52.51 fF, bank 5 ``A_DOUT[19]``
   * - worst slew at slow (limit 0.8 ns)
     - 0.762 ns
     - 0.7624 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 117.8 ps
     - 117.75 ps
   * - port-register skew, ``core_clk`` at slow
     - 0.087 ns
     - 0.08715 ns
   * - ``core_clk`` insertion, skew and transition at slow; skew at fast
     - 2.170, 0.510, 0.247 ns; 0.239 ns
     - 2.170, 0.510, 0.247 ns; 0.239 ns
   * - ``ring_clk`` insertion, skew and transition at slow
     - 1.534, 0.381, 0.319 ns
     - 1.534, 0.381, 0.319 ns
   * - IR drop on ``VSS`` and ``VDD``, power
     - 0.087%, 0.074%, 91.8 mW
     - 0.0868%, 0.0735%, 91.80 mW
   * - logic cells
     - 90,140
     - 90,140
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - trunk report
     - 80 of 1,460 nets over
     - 80 of 1,460 nets over

P12's databases were on an earlier machine and are gone, so P13's routed
database cannot be compared with them file for file. Three of P13's
products can be compared with what P12c committed, and each is
byte-identical: the final layout picture (``make final-picture``'s boxes at
1,600 pixels), the routing-use map drawn from the final DEF, and the worst
setup and hold paths cut from sign-off's reports. The routing-use map counts
the drawn wire of every 20 um tile on Metal2 to Metal5, so at that grain the
final wires of P13 are those of P12c. Placement and routing ran at 8 threads
in both, and nothing moved.

SRAM read paths
---------------

The ECO round repairs setup with the macros' late delay derated 1.13 instead
of 1.09, 0.26 ns more at slow, because on release 1.0's layout one read path
lost 0.244 ns between the round's estimate and sign-off. On P13 every SRAM
read path below 0.5 ns, at the round's estimate or at sign-off, was read in
both views (``probes/p13_eco_round_replay.tcl``,
``probes/p13_signoff_read_paths.tcl`` and ``probes/p13_read_path_loss.py``).
The round's view is a replay of the round's own commands, up to its
placement of new cells, on copies of P13's routed database and the round's
extraction, at 8 threads. Its log lines (FLW-0510, 0606, 0608, 0623 and 0624,
and the 40 lines between them) equal the build's, and a second replay gave
the same rows. Sign-off's view is the final database with sign-off's slow
extraction. Both are read with the SDC's 1.09 macro derate.

.. list-table::
   :header-rows: 1

   * - read path (capture flop)
     - round (ns)
     - sign-off (ns)
     - loss (ns)
   * - sample bank 4 ``rdata[13]``
     - 0.509
     - 0.430
     - 0.079
   * - sample bank 4 ``rdata[12]``
     - 0.408
     - 0.349
     - 0.060
   * - sample bank 1 ``rdata[25]``
     - 0.504
     - 0.449
     - 0.054
   * - sample bank 1 ``rdata[18]``
     - 0.403
     - 0.350
     - 0.053
   * - sample bank 5 ``rdata[19]``
     - 0.421
     - 0.396
     - 0.026
   * - sample bank 5 ``rdata[23]``
     - 0.261
     - 0.262
     - -0.001
   * - state store 0 ``rdata[61]``
     - 0.282
     - 0.342
     - -0.060
   * - 10 more, state store 0 and sample banks 0 and 4
     - 0.280 to 0.494
     - 0.318 to 0.482
     - -0.075 to +0.015

The largest loss among the 17 paths is 0.079 ns, on sample bank 4's
``A_DOUT[13]``: the loads behind its ``nand2_1`` and ``buf_2`` rose from 16.8
to 20.7 fF and from 36.3 to 47.0 fF, and the capture clock arrived 0.022 ns
earlier at sign-off. Over all 384 read paths the largest loss is 0.081 ns,
and none exceeds 0.1 ns. No loss comes near the 0.26 ns that the derate
covers, so no weakness is listed. Release 1.0's failing path (bank 4
``A_DOUT[14]``) reads 0.684 ns in the round and 0.678 ns at sign-off. The
probes did not split the losses between the new wires and the two
extractions.

Release run
-----------

``signoff run --release`` ran on P13's build in the same checkout at
5d5f3c3, at 8 jobs into a folder of its own, once ``make signoff`` had ended
(37 minutes, beside a 6-thread scratch session). It reads::

  PASS  lock         2 of 2 items passed, 0 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bdm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass. Every figure in ``runs/signoff.csv`` was measured
again within its tolerance, and nothing is open in sign-off. The trunk
report is one of the project's own checks, outside sign-off, and stays open
in ``signoff/pending``. The release commit adds the shift views, the chip
read and the records, and changes no input of a flow stage or of sign-off's
configuration.

Extra DRC rules, after the release
----------------------------------

The kit's extra rules ran on P13's GDS (``final/6_final.gds``, the views'
GDS, sha256 9dfa6df8...) in the session after the release, as the kit's
maximal deck alone, in deep mode with 3 threads::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=6_final.gds -rd topcell=bdm_channel -rd report=maximal.lyrdb -rd log=maximal.log \
    -rd run_mode=deep -rd threads=3 -rd no_recommended=false

It took 2 hours 27 minutes (8,801 s, 5.0 GB) and reads::

  Number of DRC errors for maximum rule set: 0

Each of its 292 rule lines reports 0 errors, and the report database holds
no marker.

Not run
-------

- The kit's extra DRC rules before the release. A run of the kit's deck
  with the extra rules on P13's GDS (the main tables' FEOL and BEOL switched
  off, 3 threads, deep mode) was started when the GDS was written and
  stopped after 38 minutes, still in the main deck's angle checks and before
  the extra rules began, since the five hours that the rules took on P6's
  GDS would have ended after the release was recorded. They ran after the
  release (section "Extra DRC rules, after the release").
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
