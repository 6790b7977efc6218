Runs
====

Each row is one run of the flow on the full design, at the slow corner with
the 1.09 late cell derate and 0.25 ns setup uncertainty. Placement rows have
ideal clocks, later rows propagated ones. P1 to P4 read the RTL from the
working tree, so the commit named is the last one before the run's synthesis
began, and unit edits that were still uncommitted at that time are in it too.
From P5 on, each run is made in a clean checkout of the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL from
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - core (um)
   * - P1
     - ef3d633
     - detailed placement
     - -4.96
     - -5,390.8
     - -0.61
     - not routed
     - not routed
     - 1,587,000 before buffering
     - 3,068,000 um2 at 51%
   * - P2
     - b74c086
     - detailed placement
     - -3.40
     - -2,118.8
     - -0.61
     - not routed
     - not routed
     - see synth_stat
     - 59% utilisation
   * - P3
     - cf32380
     - detailed placement
     - -3.03
     - -1,368.1
     - -0.60
     - not routed
     - not routed
     - 1,834,554 cells, 937,964 macros
     - 5,122.08 x 1,024.38

   * - P4
     - 6137462
     - detailed placement, then global route
     - -2.46
     - -377.6
     - -0.61
     - 9,301 (Metal5 5,369, Metal3 3,155)
     - not routed
     - 1,829,040 cells, 937,964 macros
     - 5,102.88 x 1,020.60
   * - P5
     - 8b23687
     - detailed placement
     - -1.46
     - -392.4
     - -0.61
     - not routed
     - not routed
     - 3,060,418 cells and macros at 58%
     - not recorded
   * - P6
     - 0510154
     - detailed placement
     - -0.28
     - -3.29
     - -0.62
     - not routed
     - not routed
     - 3,031,038 cells and macros at 57%
     - 5,159.52 x 1,031.94
   * - P6
     - 0510154, flow from a340f3b
     - clock tree and its repair
     - +0.005
     - 0.00
     - +0.049 slow, +0.038 fast
     - 0 at global route
     - see below
     - 3,204,404 cells and macros at 60% after the tree
     - 5,159.52 x 1,031.94
   * - P6
     - 0510154, flow from a340f3b
     - routed, sign-off run on its GDS (stopped by the out-of-memory killer after 22 checks)
     - -2.40
     - -94.73
     - -0.158 slow, -0.109 fast (SRAM inputs)
     - 0 at global route
     - 0 detailed-route markers; DRC see record
     - 117,930 logic cells (signoff size)
     - 5,159.52 x 1,031.94
   * - P7
     - 0510154, flow from 9f8d16f
     - detailed placement
     - -0.004
     - -0.004
     - -0.605 (before the tree)
     - not routed
     - not routed
     - 3,025,803 cells and macros at 57%
     - 5,159.52 x 1,031.94
   * - P7
     - 0510154, flow from 9f8d16f
     - clock tree and its repair
     - -0.046
     - -0.13
     - +0.067 slow, +0.041 fast
     - not routed
     - not routed
     - 3,237,339 at 61%
     - 5,159.52 x 1,031.94
   * - P7
     - 0510154, flow from 9f8d16f
     - repair at global route
     - +0.078
     - 0.00
     - +0.205 slow, +0.051 fast
     - 0
     - not routed
     - 3,243,063 at 61% routed
     - 5,159.52 x 1,031.94
   * - P7a
     - 0510154, flow from 9f8d16f, no ECO round
     - routed, sign-off run on its GDS
     - -1.09
     - -39.4
     - -0.030 fast (6 scan inputs)
     - 0
     - 0 detailed-route markers; DRC stopped unfinished
     - 117,930 logic cells (signoff size)
     - 5,159.52 x 1,031.94
   * - P8
     - 0510154, flow from 754188f, stages to routing reused from P7
     - ECO round, then ``make signoff`` whole
     - -1.02
     - -12.09
     - -0.064 fast (16 scan inputs)
     - 0
     - 0 detailed-route markers; 347 open clock nets; DRC main rules 8 markers
     - 117,930 logic cells (signoff size)
     - 5,159.52 x 1,031.94
   * - P9
     - a650069, flow from efac6ea
     - detailed placement
     - -0.133
     - -1.41
     - -0.633 (before the tree)
     - not routed
     - not routed
     - 89,999 logic cells; 56% after placement
     - 4,932.96 x 986.58
   * - P9
     - a650069, flow from efac6ea
     - clock tree and its repair
     - +0.042
     - 0.00
     - +0.044
     - not routed
     - not routed
     - 60% after the tree
     - 4,932.96 x 986.58
   * - P9
     - a650069, flow from ea0be66
     - repair at global route
     - -0.062
     - -0.46
     - +0.210 slow, +0.055 fast
     - 0
     - not routed
     - 2,930,451 cells and macros at 60%
     - 4,932.96 x 986.58
   * - P9a
     - a650069, flow from ea0be66, no ECO round
     - routed, sign-off run on its GDS
     - -0.345
     - -7.71
     - +0.026 fast
     - 0
     - 0 detailed-route markers; DRC main rules pass; 25 antenna nets
     - 89,999 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P10
     - a650069, routing stage of f8dfa94 on P9's tree
     - routed, before the ECO round (flow's extraction scaled to slow)
     - -0.268
     - -4.63
     - +0.177 slow, +0.022 fast
     - 0
     - 0 detailed-route markers
     - 89,999 logic cells
     - 4,932.96 x 986.58
   * - P10
     - a650069, ECO round of ce09c86, fill and GDS of f8dfa94
     - ECO round, sign-off run on its GDS
     - +0.020
     - 0.00
     - +0.051 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass
     - 89,999 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P11
     - 8f0e640, flow from ce09c86
     - detailed placement
     - +0.092
     - 0.00
     - -0.605 (before the tree)
     - not routed
     - not routed
     - 89,878 logic cells after synthesis
     - 4,932.96 x 986.58
   * - P11
     - 8f0e640, flow from ce09c86
     - clock tree and its repair
     - +0.026
     - 0.00
     - +0.123 slow, +0.051 fast
     - not routed
     - not routed
     - 3,556 gate clones
     - 4,932.96 x 986.58
   * - P11
     - 8f0e640, flow from ce09c86
     - repair at global route (fitted layer RC)
     - -0.112
     - -0.11
     - +0.202 slow, +0.052 fast
     - 0
     - not routed
     - 260 delay cells at SRAM inputs and resets
     - 4,932.96 x 986.58
   * - P11
     - 8f0e640, flow from ce09c86
     - routed, before the ECO round (flow's extraction scaled to slow)
     - -0.010
     - -0.01
     - +0.190 slow, +0.034 fast
     - 0
     - 0 detailed-route markers (54 minutes)
     - not counted
     - 4,932.96 x 986.58
   * - P11
     - 8f0e640, ECO round of e2c5fe4
     - ECO round, sign-off run on its GDS
     - -0.042
     - -0.04
     - +0.049 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass
     - 89,878 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P11, release run
     - 8f0e640, checkout of the release commit 12097fd
     - sign-off run again on P11's build (``SIGNOFF OPEN``, 28 passed)
     - -0.042
     - -0.04
     - +0.049 fast
     - 0
     - as above
     - 89,878 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P12
     - e9a0a32, flow of 8af0a47
     - routed, before the ECO round (flow's extraction scaled to slow)
     - +0.131
     - 0.00
     - +0.195 slow, +0.026 fast
     - 0
     - 0 detailed-route markers (49 minutes)
     - not counted
     - 4,932.96 x 986.58
   * - P12
     - e9a0a32, ECO round of 8f1bde0
     - ECO round (setup margin 0.15 ns), sign-off run on its GDS
     - +0.193
     - 0.00
     - +0.046 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P12b
     - e9a0a32, ECO round of f1a5512
     - ECO round (SRAMs derated 1.13 in the setup repair), sign-off run on
       its GDS
     - +0.259
     - 0.00
     - +0.047 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P12c
     - e9a0a32, ECO round of 03d0b61
     - ECO round (as P12b, and SRAM outputs buffered at their pins),
       sign-off run on its GDS
     - +0.227
     - 0.00
     - +0.048 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P13
     - e9a0a32, main at 5d5f3c3
     - ``make signoff`` from a clean clone and an empty build folder
       (release 1.1)
     - +0.227
     - 0.00
     - +0.048 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P14
     - e9a0a32, main at cfbfa39
     - ``make signoff`` from a clean clone and an empty build folder, with
       the trunk stage (release 1.2)
     - +0.088
     - 0.00
     - +0.052 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``;
       trunk report 0 of 1,460
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P15
     - e9a0a32, main at 61c3b62
     - ``make signoff`` from a clean clone, the sized clock tree; stopped by
       hand in its global route, before a trunk stage that trial tE had
       shown would not converge
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
     - 4,932.96 x 986.58
   * - P16
     - e9a0a32, main at a6edd21
     - ``make signoff`` from a clean clone; stopped by hand in the second
       pass of its trunk stage, whose diodes trial tF had shown would not
       converge
     - +0.072 at global route
     - 0.00
     - +0.054 fast at global route
     - 0
     - not routed
     - not reached
     - 4,932.96 x 986.58
   * - P17
     - e9a0a32, main at 29f5ffb
     - ``make signoff`` from a clean clone and an empty build folder, with
       the sized clock tree (release 1.3 candidate, not released)
     - +0.225
     - 0.00
     - +0.050 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``;
       trunk report 1 of 1,591 (fails); 68.22 mW
     - 90,140 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P18
     - 5e95c1b, main at 79b6f4f moved to 61f9af3 in placement (shift SDC only)
     - ``make signoff`` from a clean clone and an empty build folder, with the
       channel repairs and ``scan_en`` timed; stopped by a session's end in
       the ECO round, then the same command at d476768 (no stage input
       changed) on the same build folder, and again at bda0077 for the chip
       read's fix
     - +0.192
     - 0.00
     - +0.049 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``;
       trunk report 0 of 1,540; 68.02 mW
     - 90,108 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P19
     - 1eba167, main at 1eba167 (flow and constraints of 61f9af3)
     - ``make signoff`` from a clean clone and an empty build folder, with
       every repair since P17; stopped by a session's end in the ECO round,
       then the same command in a clean clone of bdbb784 moved to cf5dba4
       (no stage input changed) on the same build folder
     - +0.170
     - 0.00
     - +0.055 fast
     - 0
     - 0 markers; antenna passes; DRC main rules pass; ``SIGNOFF PASS``;
       trunk report 2 of 1,550 (fails); 68.56 mW
     - 90,821 logic cells (signoff size)
     - 4,932.96 x 986.58
   * - P19b
     - 1eba167, main at 404de21
     - ``make signoff`` at 404de21 on P19's build folder: the trunk reach
       stage on P19's ECO database, then fill, GDS, sign-off and six own
       checks; stopped by a session's end, the other eight own checks then
       run with the same commands on the same folder; a second, unbroken
       ``make signoff`` at 0119319 on the same folder ends without an error
     - +0.170
     - 0.00
     - +0.055 fast
     - 0
     - trunk reach stage: 2 nets routed again, 0 markers, 116,367 other
       wires unchanged; ``SIGNOFF PASS``; every own check passes, trunk
       report 0 of 1,550; 68.56 mW
     - 90,821 logic cells
     - 4,932.96 x 986.58

In P4 the worst setup paths were in the derotator (-2.46 ns, a multiply in one
stage), the multiplier unit (-1.15 ns) and the forward filter (-1.01 ns, 641
endpoints), and global-route overflow sat in one column at x = 2,500 to
3,000 um. P5 and P6 carry the RTL and floorplan changes for both. In P6 the
22 failing placed endpoints are the forward filter's product rounding
register, and global route ends without overflow.

Placement rows report hold before the clock tree, so their worst figure is the
SRAM input hold of review finding R7, which the clock-tree stage closes with
delay cells. The routed P6 and P7a rows are sign-off's own extraction and
timing, in ``func`` at slow for setup; the P7 rows before them are the flow's
own estimates (placement parasitics, then global-route parasitics). So are
P8 and P9a. P7b,
the ECO round on P7's routed database, has no row: its detailed route was
stopped by the out-of-memory killer before it wrote a database. C1, a
clock-tree trial judged at global route, has no row either.

Records
-------

- ``p1_first_placement.rst``: the first full placement, the smoother's ripple
  accumulator and the size of the synthesised netlist.
- ``p3_forward_filter.rst``: the forward filter as the remaining critical
  unit.
- ``p5_p6_placement.rst``: the datapath and forward-filter changes that bring
  placed timing within the period, and the floorplan change for congestion.
- ``p6_clock_tree_and_route.rst``: the first clock tree, its repair, and the
  first global and detailed route.
- ``p6_signoff.rst``: the first sign-off run on a routed layout, the
  causes of its timing, slew and clock-slew misses, and the changes made for
  them; the ECO stage's trial on P6's routed database.
- ``p6_worst_paths.txt``, ``p7a_worst_paths.txt``: the worst setup path at
  slow and the worst hold path at fast from the sign-off runs on P6 and P7a,
  copied from their timing reports.
- ``p6_route_use.png``, ``p7_route_use.png``: routing-use maps of the final
  DEFs (``flow/route_picture.py``).
- ``p7_build_and_signoff.rst``: one build from an empty folder with the
  global-route repair and four-flop leaf groups, its sign-off run without an
  ECO round (P7a), and the ECO round on it (P7b).
- ``p8_signoff.rst``: one ``make signoff`` run whole (P8), its ECO round, the
  clock nets that the round's detailed route left open, and the own checks'
  two defects that it showed.
- ``p8_worst_paths.txt``, ``p8_route_use.png``: P8's worst paths and
  routing-use map.
- ``c1_clock_tree_trial.rst``: the spine's pair buffers and a full global
  route after the repairs, tried on P7's placement and judged at global
  route.
- ``ff_size.rst``: the forward filter's and the other units' size
  reductions after run P8, measured in synthesis and on the bench, with no
  layout.
- ``p9_placement_and_tree.rst``: the smaller RTL on its new outline,
  through placement and the tree (P9).
- ``p9_route_and_signoff.rst``: P9's routing stage with the ECO round in
  its session, the round's two failed starts, and the routed database
  through sign-off without the round (P9a).
- ``p9a_worst_paths.txt``, ``p9a_route_use.png``: P9a's worst paths and
  routing-use map; ``p9_placed.png``: P9's placed layout (``make picture``).
- ``bench_review_cases.rst``: the smoother step from 16- and 32-block bursts,
  the forward filter's backlog and its overflow under back-to-back long
  bursts, the bench's checks that review cases S1 and S2 are reached, and the
  surviving mutants, on the frozen RTL with no layout.
- ``p9a_views.rst``: the hand-off views of P9a, what the first sessions
  showed about the timing model, and their checks.
- ``p10_p11_closure.rst``: the ECO round as a stage of its own and run P10
  through sign-off with it; the causes of P9a's misses; the trials of
  placement and tree changes on the frozen RTL; run P11 up to its ECO round.
  ``p10_worst_paths.txt``, ``p10_route_use.png`` and ``p11_placed.png`` go
  with it.
- ``p11_signoff.rst``: P11's ECO round and sign-off run, the one setup miss
  and its cause, the own checks and the trunk report's pieces of wire. This is
  the layout of release 1.0. ``p11_worst_paths.txt``, ``p11_final.png`` and
  ``p11_route_use.png`` go with it.
- ``ff_sustained.rst``: the forward filter's cycles on a sustained stream of
  1,024-symbol bursts, and the ROM schedule that keeps up with it (e9a0a32,
  after release 1.0), measured on the bench with no layout.
- ``p12_closure.rst``: the cause of P11's setup miss read again, the three
  ECO rounds on P12's routed database (P12, P12b and P12c) and their
  sign-off runs, the SRAM output that ``repair_design`` leaves unbuffered,
  and the trunk nets routed alone. ``p12c_worst_paths.txt``,
  ``p12c_final.png`` and ``p12c_route_use.png`` go with it; the scratch
  sessions' scripts are in ``probes/``.
- ``p13_release.rst``: run P13, main built from a clean clone (release 1.1),
  compared with P12c figure by figure, the SRAM read paths at the ECO
  round's estimate and at sign-off, and the release run.
  ``p13_worst_paths.txt``, ``p13_final.png`` and ``p13_route_use.png`` go with
  it; the read-path probes are ``probes/p13_*`` and
  ``probes/sram_read_path_rows.tcl``.
- ``trunk_trials.rst``: the fourth attempt at the trunk report, tried on
  P13's global-routed database in scratch sessions: the trunk nets routed
  alone through pin windows, written again as fixed wiring, a signal route
  beside them with keep-outs, a DRC window, ECO rounds, and the cause of the
  trunk wires that the round's antenna repair dropped. Its scripts are
  ``probes/trunk_*`` and ``probes/eco_stop_before_antennas.py``; the stage
  is ``flow/trunks.tcl``.
- ``p14_release.rst``: run P14, the first clean build with the trunk stage
  (release 1.2), compared with P13, the clock checks' self-test and the
  release run. ``p14_worst_paths.txt``, ``p14_final.png`` and
  ``p14_route_use.png`` go with it.
- ``p14_power.rst``: release 1.2's power by role from sign-off's
  per-instance power (``make power-groups``), sign-off's own figures beside
  it, the clock drivers by role, level and cell, and the way to 73 mW item
  by item.
- ``p14_sram_reads.rst``: the SRAM reads of the workload by macro, from a
  probe bound into the block (``scripts/sram_reads.py``), and how sign-off's
  power check arrives at its macro figure.
- ``c2_clock_power_trials.rst``: the clock tree below the taps sized to its
  loads, trials tA to tF on P14's placement judged at the tree stage with
  the clock checks and a power estimate, then at global route and in the
  trunk stage. Its scripts are ``scripts/clock_power.tcl`` and
  ``scripts/tree_figures.tcl``.
- ``p17_signoff.rst``: runs P15 and P16, stopped in their global route and
  trunk stage, and run P17, the clean build of the sized tree (the release
  1.3 candidate), compared with P14, the power by role against P14's, the
  trunk report's one net, and the release bars.
  ``p17_worst_paths.txt``, ``p17_final.png`` and ``p17_route_use.png`` go
  with it.
- ``p18_signoff.rst``: run P18, the clean build of the channel repairs and of
  ``scan_en`` timed in the shift mode, with the scan enable tree, the ECO
  round run again after a session's end, sign-off and the own checks, the
  chip read's fix for an input with two clocks, figures against P17, and a
  second clean build of the same inputs. ``p18_worst_paths.txt`` (from
  ``scripts/worst_paths.sh``), ``p18_final.png`` and ``p18_route_use.png``
  go with it.
- ``p19_signoff.rst``: run P19, the clean build of every repair since P17,
  the ECO round run again after a session's end, sign-off and the own
  checks, the trunk report's two nets beyond reach, and figures against
  P18. ``p19_worst_paths.txt`` (from ``scripts/worst_paths.sh``),
  ``p19_final.png`` and ``p19_route_use.png`` go with it.
