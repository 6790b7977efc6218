Run P18: the channel repairs and the timed scan enable, in a clean build
========================================================================

P18 carries four repairs into one new layout: the reopened side, the drops
and the stray marks in the RTL (5e95c1b), and ``scan_en`` timed in the shift
mode with its net rebuilt as a tree (4e24e5d, 61f9af3). It was built as P17
was: a clean clone of main at 79b6f4f, a ``build/`` link to an empty folder
under ``/var/cache``, and ``make signoff NUM_CORES=8`` with nothing copied
into the build folder. While it was in global placement the clone was moved
to 61f9af3, which changes only the shift SDC and a run record. No layout
stage reads the shift SDC, so every stage ran on the same inputs as a clean
build of 61f9af3.

The first session ended with P18 in its ECO round, which stops every run.
The next session moved the clone to d476768, which changes no stage input
(only records, the README and ``eco/``), and ran ``make signoff
NUM_CORES=8`` again on the same build folder. The stages are keyed by the
content of their inputs, so the finished stages were kept and the ECO round
ran again from its start.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 4
   * - global placement
     - 29
   * - detailed placement with the scan enable tree
     - 34
   * - clock tree and its repair
     - 48
   * - routing stage, ending at its global route (``5_1_global.odb``)
     - 61
   * - trunk stage, two passes (``5_1_trunks.odb``)
     - 78
   * - detailed route of the other nets (69 minutes, 0 markers)
     - 148
   * - ECO round, stopped with the first session
     - (83 minutes lost)
   * - ECO round in the second session (detailed route and 3 antenna
       rounds 111 minutes, 0 markers)
     - 148 + 118
   * - fill, final database, GDS
     - 148 + 119
   * - ``signoff run`` at 8 jobs
     - 148 + 177
   * - own checks
     - 148 + 244

Both sessions ran P18 beside other work: trials of the trunk stage and CI
in the first, and a second clean build of the same inputs in the second
(section Repeatability), which slowed every stage against P17.

Scan enable
-----------

The shift mode now times ``scan_en`` as a port. On the CTS database of
trial t18 (a0d3c4b, P17's flow) that showed the net as the global
placement's timing-driven repair had left it: buffered along its Steiner
tree, with up to 98 ``buf_1`` in series and arrivals of 57 to 99 ns at slow
against a 40 ns period. The detailed placement stage now replaces those
buffers with a tree built by halving the loads along the longer side of
their box until eight are left::

  [INFO FLW-0880] scan_en: 2157 buffers replaced by 2340 in 4 levels over 14045 loads

On t18's placement the same tree gave a worst arrival of 24.0 ns at slow
against 39.3 ns required and a hold slack of +0.83 ns at fast, with the
stage's setup and hold figures unchanged. On P18's final database the
views' boundary report gives ``scan_en`` 11.951 ns of setup slack and
1.069 ns of hold slack at slow against its 20 ns budget (0.393 ns of hold
at fast).

The first version of the shift SDC set the paths from ``scan_en`` to the
other clock's flops false. CI's early sign-off at 79b6f4f failed on it::

  fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_cfg_sync/cfg_req_q$_DFFE_PN0P_/SCE, ...

Those paths are now bounded at the 40 ns period (61f9af3), and the early
run passes.

Placement to trunk stage
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS slow / fast (ns)
   * - detailed placement (ideal clocks)
     - -0.416
     - -0.608 (before repair)
   * - tree repair: design rules, setup, SRAM delay cells, hold
     - -0.005
     - +0.111 / +0.050
   * - global route with repair (``reroute``)
     - +0.057
     - +0.197 / +0.049

The tree repair put 304 delay cells in front of SRAM inputs and added 51
hold buffers (P17: 327 and 52). 1,540 clock nets are above the leaves
(1,591 in P17). The trunk stage passed in its second pass, after the first
resized four trunk buffers::

  [ERROR FLW-0867] 3 trunk gates over 0.9 of an antenna ratio get 0 diodes and 4 larger sizes: route the trunks again
  [INFO FLW-0870] 4 trunk gates resized from earlier passes
  [INFO FLW-0866] worst antenna ratio on the trunk nets: 0.659 of the limit

The trunk report on ``5_1_trunks.odb``, run by hand before the detailed
route, passed with every net within its pins' reach::

  PASS  trunks  1540 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)

Detailed route and ECO round
----------------------------

The detailed route of the other nets set 34,025 keep-outs over the trunk
wires and took 69 minutes (P17: 23, beside fewer other runs), ending with 0
markers. The ECO round's extraction of that database reads setup below zero
for the first time since P12c. The round's edits brought it back above
zero, buffered three SRAM outputs at their pins and added five hold
buffers, with no trunk cell changed::

  [INFO FLW-0510] routed   setup wns  -0.056 tns     -0.06   hold wns slow   0.196 fast   0.037
  [INFO FLW-0510] eco_rules setup wns   0.242 tns      0.00   hold wns slow   0.196 fast   0.037
  [INFO FLW-0624] 3 SRAM outputs buffered at their pins
  [INFO FLW-0608] worst setup with the macros derated 1.13: -0.007 ns
  [INFO FLW-0606] 5 hold buffers in the ECO round
  [INFO FLW-0510] eco_hold setup wns   0.242 tns      0.00   hold wns slow   0.209 fast   0.052
  [INFO FLW-0613] 0 trunk cells changed by the edits

The round's detailed route of the whole block needed five iterations
(35,534, 3,308, 2,121, 36 and then 0 markers) and its three
antenna rounds placed 121, 8 and 2 diodes. The first antenna repair dropped
one trunk wire, which the round wrote back::

  [INFO FLW-0614] 1 trunk wires written back after the antenna repair: clock_leaf_187
  [INFO FLW-0603] ECO detailed route took 111 minutes and 3 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

These are the flow's own estimates. The figures below are sign-off's.

Verdict
-------

``signoff run --record`` at d476768 took 58 minutes at 8 jobs and reads::

  PASS  electrical   19 of 19 items passed, 603 s
  PASS  slack        42 of 42 items passed, 635 s
  PASS  clocks       16 of 16 items passed, 1060 s
  PASS  power        4 of 4 items passed, 1424 s
  PASS  routing      6 of 6 items passed, 2609 s
  PASS  ir           2 of 2 items passed, 2949 s
  PASS  mutants      2 of 2 items passed, 3316 s
  PASS  drc          3 of 3 items passed, 3459 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power check reads 68.023 mW against the goal of 73.0 mW.
``signoff/pending`` is empty. Every own check passed, the trunk report and
the clock checks among them, but the chip read::

  PASS  trunks  1540 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1540 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  34025 trunk shapes, 0 below their spacing; nearest other metal 0.435 um to rule-width wire, 0.490 um to tapered wire and via pads
  FAIL  budget  scan_en: 2 clocks in build/bdm_channel/views/bdm_channel_shift_effective.sdc, not one
  FAIL  chip-read (see build/bdm_channel/logs/own_chip-read.log)

The fault was in the chip read's budget step, not in the block. The shift
SDC now gives ``scan_en`` an input delay against each clock, and the step
took exactly one clock for each port, so the three shift sessions stopped
before timing anything. The functional sessions passed with 96 ports each.
At bda0077 an input timed against both clocks gets its budget against each,
judged at that clock's registers, and the self-test gains a shift view
whose ``scan_en`` setup arcs read 30 ns, which must fail against both
clocks. Neither change touches a stage of the flow.

At bda0077 the same ``make signoff NUM_CORES=8`` ran again on P18's build
folder. It rebuilt no stage, and its ``signoff run --record`` read
``SIGNOFF PASS bdm_channel: 29 passed`` again, in 65 minutes beside the
repeat build and CI, with every figure equal to the first run's
(``runs/signoff.csv`` is the same file). Its own checks were still running
when this record was written: sign-off had written its parasitics again, so
the hand-off views were being rebuilt from the same final database. Its
first seven own checks had passed (floorplan, TopMetal2, scan flush and the
reset X check, each with its self-test).

So the chip read at bda0077 was also run by hand, with bda0077's scripts,
on the views of the first run (copied aside before the rebuild). All three
shift sessions pass::

  shift_slow_1p08V_125C.txt: PASS: 0 faults, 97 ports timed
  shift_typ_1p20V_25C.txt:   PASS: 0 faults, 97 ports timed
  shift_fast_1p32V_m40C.txt: PASS: 0 faults, 97 ports timed

At slow, ``scan_en`` has 13.450 ns of setup margin through the model
against ``core_clk`` and 13.188 ns against ``ring_clk``, and 0.521 and
1.523 ns of hold margin. The block's own boundary slack is 11.951 ns of
setup and 1.069 ns of hold, so the model reads setup 1.499 ns wider than
the block itself. That gap, the widest of any port, was not traced. The
functional chip SDC that bda0077 writes at slow is the same file as the
first run's, whose three functional sessions passed with 96 ports each.
The self-test's new shift case fails as it must (2 faults, one per clock).

P18 against P17
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - P17
     - P18
   * - power, typical, ``func``, the workload
     - 68.217 mW
     - 68.023 mW
   * - internal, switching, leakage
     - 49.860, 18.329, 0.027 mW
     - 49.517, 18.479, 0.027 mW
   * - clock, sequential, combinational, macro
     - 30.249, 28.607, 7.695, 1.666 mW
     - 29.795, 28.615, 7.947, 1.665 mW
   * - setup at slow, ``func``
     - +0.2252 ns
     - +0.1925 ns
   * - setup at slow, ``shift``
     - +7.0808 ns
     - +7.1550 ns
   * - hold at slow, typical, fast (both modes)
     - +0.2190, +0.1223, +0.0502 ns
     - +0.2062, +0.1138, +0.0486 ns
   * - worst slew at slow, as sign-off's item names it
     - 0.5418 of 0.5952 ns (bank 6's ``A_MEN``)
     - 0.7236 of 0.8 ns (``u_kalman/_21970_/A``)
   * - worst SRAM output load at slow
     - 51.48 fF (bank 1's ``A_DOUT[11]``)
     - 49.54 fF (bank 5's ``A_DOUT[20]``)
   * - clock-pin slew at typical
     - 116.79 ps
     - 125.25 ps
   * - port-register skew at slow, ``core_clk``
     - 0.1277 ns
     - 0.1148 ns
   * - IR drop, ``VSS`` and ``VDD``
     - 0.0566%, 0.0582%
     - 0.0585%, 0.0667%
   * - cells placed, logic cells
     - 115,160, 90,140
     - 115,045, 90,108
   * - cell area
     - 1,946,145 um2
     - 1,953,011 um2
   * - wire length
     - 6,630,195 um
     - 6,654,028 um
   * - timed endpoints, endpoints under an exception
     - 92,384, 1,576
     - 109,927, 54,301
   * - line and branch coverage
     - 100%, 100%
     - 100%, 99.87% (1,531 of 1,533)
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - delay cells at SRAM inputs and hold buffers after the tree; at global route; ECO round
     - 327 and 52; 272 and 6; 5
     - 304 and 51; 284 and 12; 5
   * - SRAM outputs buffered at their pins (ECO round)
     - 5
     - 3
   * - diodes (ECO round; trunk stage)
     - 132; none (9 trunk buffers resized)
     - 131; none (4 trunk buffers resized)
   * - ``core_clk`` insertion and skew at slow; skew at fast (own clock checks)
     - 2.231 and 0.581 ns; 0.249 ns
     - 2.237 and 0.519 ns; 0.225 ns
   * - ``ring_clk`` insertion and skew at slow
     - 1.508 and 0.329 ns
     - 1.497 and 0.332 ns
   * - worst clock transition at slow, ``core_clk`` and ``ring_clk``
     - 0.224 and 0.362 ns
     - 0.238 and 0.338 ns
   * - trunk report
     - 1 of 1,591 nets over (fails)
     - 0 of 1,540 nets over (passes)

The worst setup pair at slow is now the smoother's ``mul_next[0]`` to the
forward filter's ``fetch_rows[11]`` at +0.192 ns (``p18_worst_paths.txt``),
and the worst hold at fast is again a scan link, ``u_burst_ctl/ctx[1121]``
to ``ctx[236]``'s scan input. The timed and excepted endpoints rose because
``scan_en`` is now timed in the shift mode, where its bounded paths to the
other clock's flops count as exceptions. The tree is P17's kind, and the
clock figures moved by what the new placement gave it: ``core_clk`` skew at
slow fell from 0.581 to 0.519 ns of 0.6, between bank 6's clock pin (1.718
ns) and a burst controller flop (2.237 ns), and the ``ring_clk`` transition
at the ring tap's input fell from 0.362 to 0.338 ns of 0.4. The clock-pin
slew at typical rose by 8.5 ps, under its 150 ps. The two branches that
coverage no longer reaches are the writer's new ends of a refused or
overrunning burst whose offending sample is the burst's last
(``rtl/bdm_writer.sv`` lines 204 and 215): no bench sequence drives a
burst's end onto the sample that is refused or overruns. Coverage still
passes against its 90%, and the gap is listed below.

Repeatability
-------------

A second clean clone of d476768, with its ``build/`` link to another empty
folder, ran ``make signoff NUM_CORES=8`` from 22:42 beside P18's ECO round
and sign-off. Its databases equal P18's byte for byte at every stage, from
``3_2_placed.odb`` to ``5_3_eco.odb`` and ``6_final.odb``, and so do the
final DEF and netlist. The two GDS files differ in 1,302 bytes, which are
the dates of their 217 library and structure headers; with those dates
blanked their sha256 sums are equal. Its ECO round's route and antenna
rounds took 140 minutes against P18's 111, with the same edits, diodes and
written-back trunk wire.
It was stopped as its ``signoff run`` began, to leave the cores to P18's
sign-off, so it has no sign-off or own-check result of its own.

Not run or not checked
----------------------

- A second detailed route or ECO round. P18's trunk stage left no trunk
  net beyond the report's reach, so the reach fix of trial t18
  (``eco/trunk_reach.patch``, which applies to 61f9af3) was not needed and
  has still run only on t18's global route.
- The power grouping by role (``make power-groups``) and
  ``scripts/tree_figures.tcl`` (neighbouring taps, SRAM clock-pin slew) on
  P18. The power and clock figures above are sign-off's and the own clock
  checks'.
- The end of ``make signoff`` at bda0077: its own checks were still
  running when this record was written, so no single ``make signoff``
  stands yet with every own check passing. The first run's own checks all
  passed but the chip read, and the chip read at bda0077 passes in the three
  shift sessions when run by hand (above).
- ``signoff run --release`` and the kit's extra DRC rules on P18's GDS. No
  release is cut from P18.
- No bench sequence ends a burst on the sample that is refused for want of
  a side or overruns the replay, so the writer's two branches for that case
  are not exercised (coverage 1,531 of 1,533 branches).
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
