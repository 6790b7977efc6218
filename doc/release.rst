Releases
========

Release 1.3 candidate
---------------------

The candidate for release 1.3 of ``bdm_channel`` is the layout of run P17:
main at 29f5ffb (RTL e9a0a32 on the outline frozen at a650069) built by
``make signoff NUM_CORES=8`` in a clean clone whose build folder started
empty. It keeps release 1.2's function, outline and every limit, and brings
the block's power in sign-off's check from 91.41 to 68.22 mW, under the new
goal of 73.0 mW. The block signs off with ``signoff``. One of the project's
own checks fails on its build, so release 1.3 is not cut from it and
release 1.2 stays the current release: the trunk report finds one clock net
above the leaves, ``clknet_leaf_9_clock_tap_5_south``, with 2.6 um of Metal3
whose far end lies 5.04 um from the nearest of its pins (``u_writer_cg/u_cell_58``'s
clock pin), against the report's reach of 5 um. The piece is part of the
trunk stage's own route to that pin, and the trunk stage does not check its
routes against the report's reach.

Contents
~~~~~~~~

As in release 1.2, with these changes:

- The tree builder below the taps takes ``buf_4`` leaf drivers and ``buf_8``
  upper buffers every 200 um, without dummy loads. It had taken ``buf_16``
  throughout and 744 dummy loads.
- Clones and group drivers that the tree builder hangs on its upper nets get
  a ``buf_4`` leaf driver for each group of up to eight.
- Taps are balanced by ``buf_4`` delay pads, counted from the delay that a
  first round measured, and by the size of each tap driver. The first pad of
  each tap, which the rib drives, is a ``buf_16``.
- The trunk stage gives a trunk buffer over 0.9 of an antenna ratio the next
  size instead of a diode, with every trunk buffer over 0.7, and runs up to
  five passes.
- ``signoff/bdm_channel.toml`` has a goal on ``power_mw`` of at most 73.0.
- ``make power-groups`` groups sign-off's per-instance power by role, and
  ``scripts/sram_reads.py`` counts the SRAM reads of the workload.

Power
~~~~~

From sign-off's power check (typical corner, ``func`` mode, the workload
run's activity), grouped by ``make power-groups``:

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

Flops are counted once in each of their two groups. Release 1.2's groups
are from ``runs/p14_power.rst`` and the candidate's from run P17's sign-off
(``runs/p17_signoff.rst``).

The clock tree below the taps gives almost all of the saving. The flops, the
gate clones, the SRAMs and the logic are those of release 1.2, and their
power moved only with the tree's arrival times and the repairs.

Figures
~~~~~~~

The README's table of targets gives every figure of run P17 with its source.
In short, from ``signoff run`` on P17's GDS (``runs/p17_signoff.rst``):

- ``SIGNOFF PASS bdm_channel: 29 passed``, the power goal among the goals.
- Power 68.22 mW (release 1.2: 91.41 mW).
- Setup at slow in ``func`` passes with +0.225 ns on the trajectory unit's
  ``symbol[1]`` to its ``current[66]`` (release 1.2: +0.088 ns on another
  pair), and ``shift`` with +7.081 ns. Hold passes at slow, typical and fast
  in both modes (+0.219, +0.122 and +0.050 ns).
- Slew, capacitance and fanout pass at every corner. The worst SRAM output
  load is 51.48 fF of 64, and clock-pin slew at typical is 116.8 ps of 150.
- Antenna, DRC (the kit's main rules), LVS, routing and parasitics pass.
- IR drop is 0.058% on the worse rail.
- The bench passes on RTL and on both netlists, coverage is 100% of lines
  and branches, the mutants score 26 of 30 and 17 of 20, and the netlist is
  proved equal to the RTL.
- The own checks pass but for the trunk report (1 of 1,591 nets, above).
  ``core_clk`` has 2.231 ns of insertion and 0.581 ns of skew at slow over
  16,452 sinks (release 1.2: 2.137 and 0.502 ns), and ``ring_clk`` 1.508 and
  0.329 ns over 1,169.

The skew at slow keeps 19 ps of its 0.6 ns limit. The earliest sink is an
SRAM clock pin and the latest a flop behind a clone, as the tree stage
intends, but the routed tree spread 0.114 ns more than its estimate at the
tree stage (0.053 ns in release 1.2).

Open items
~~~~~~~~~~

None in ``signoff/pending``. The trunk report's one net stops the release.
These were looked at and left for a later release:

- Clock gates for registers behind wide enables. A scratch analysis of
  release 1.2's netlist and activity put up to 14.5 mW in 120 enable groups
  behind gates of their own, as siblings of the unit gates. It needs an RTL
  change, new gates in the tree stage and the mutant check.
- SRAM reads of the word already read. Every read of the workload is used,
  but half the sample-bank reads fetch the word of the previous symbol
  again. Skipping them saves about 0.6 mW in sign-off's figure, for an RTL
  change (``runs/p14_sram_reads.rst``).
- Power recovery on cells with positive slack in the ECO round, estimated
  under 1 mW.

Not run
~~~~~~~

- The kit's extra DRC rules. Sign-off leaves them out in a design of this
  size. The kit's maximal deck was started on P17's GDS
  (sha256 ca20e7e4...) at 4 threads when the GDS was written, and had not
  ended when these notes were written; on releases 1.1 and 1.2 it took
  about two and a half hours and found 0 errors.
- The integration notes and tables, which stay at release 1.2's views,
  since no release was cut. P17's views pass the views check and the chip
  read.
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
- Density checks (sign-off notes that density was not checked).
- A chip-level route over the block's LEF. The chip read places the block
  and times its ports, but routes nothing.
- Power at any corner but typical, or with another activity than the
  workload run's. Sign-off's power check reads the typical corner and the
  workload, and its activity comes from a run without cell delays, so
  glitch power is left out.

Release bars
~~~~~~~~~~~~

``signoff run --release`` on P17's build, in its checkout at 29f5ffb with
the figures that its ``--record`` wrote, read ``SIGNOFF PASS bdm_channel:
30 passed``, with the note that the kit's extra rules were not run in a
release of over 10,000 cells (``runs/p17_signoff.rst``). Sign-off's release
bars are met; the release waits on the trunk report.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 stays buildable from its release commit, 888f7e0: clone the
repository, check out 888f7e0, link ``build/`` to an empty folder and run
``make signoff NUM_CORES=8``. Its figures are in ``runs/p14_release.rst``
and its power by role in ``runs/p14_power.rst``. The tree stage, the trunk
stage and sign-off's configuration of that commit are those of release 1.2,
without the power goal.

Release 1.2
-----------

Release 1.2 of ``bdm_channel`` is the layout of run P14: main at cfbfa39
(RTL e9a0a32 on the outline frozen at a650069, with the trunk stage in the
flow) built by ``make signoff NUM_CORES=8`` in a clean clone whose build
folder started empty. The block signs off with ``signoff``, and every one of
the project's own checks passes on its build, the trunk report among them.
With the clock checks' self-test of b7edb2f, ``make signoff`` on that build
ends without an error, the first build of main to do so.

Contents
~~~~~~~~

As in release 1.1, with these changes:

- The routing stage ends at its global route. The trunk stage routes the
  1,460 clock nets above the leaves alone, through windows in Metal2 and
  Metal3 over their pins, and writes them again as fixed wiring; the
  detailed route of the other nets and the ECO round keep them, with
  keep-outs at the double spacing over their Metal4 and Metal5 wires.
- The trunk report also checks that each trunk net holds the trunk stage's
  wires, and the spacing from every trunk shape to other metal.
- ``signoff/pending`` is empty.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- The clock nets above the leaves run on Metal4 and Metal5 with the double
  rule from their drivers to within 5 um of their pins: the trunk report
  reads 0 of 1,460, where release 1.1 had 80.
- The ECO round destroys only wires that are not fixed, holds every trunk
  cell during its antenna repairs, writes back a trunk wire that the
  repair's incremental global route drops (three in P14's first antenna
  round), and checks the trunk nets' pins and shapes after each repair and
  route.
- The RTL, the outline, the synthesis and the clock tree are those of
  release 1.1.

Figures
~~~~~~~

The README's table of targets gives every figure of run P14 with its source.
In short, from ``signoff run`` on P14's GDS:

- ``SIGNOFF PASS bdm_channel: 29 passed``.
- Setup at slow in ``func`` passes with +0.088 ns on the replay unit's read
  pointer to the trajectory unit (release 1.1: +0.227 ns), and ``shift``
  with +7.067 ns. Hold passes at slow, typical and fast (+0.232, +0.123 and
  +0.052 ns).
- Slew, capacitance and fanout pass at every corner. The worst SRAM output
  load is 45.11 fF of 64, and clock-pin slew at typical is 118.8 ps of 150.
- Antenna, DRC (the kit's main rules), LVS, routing and parasitics pass.
- IR drop is 0.086% on the worse rail at 91.4 mW.
- The bench passes on RTL and on both netlists. Coverage is 100% of lines
  and branches, and the mutants score 26 of 30 and 17 of 20. The netlist is
  proved equal to the RTL.
- The die is 4,956.00 x 1,009.26 um with 90,140 logic cells.
- The project's own checks pass. The trunk report reads 0 of 1,460 clock
  nets above the leaves off Metal4 and Metal5, 0 off the trunk stage's
  fixed wires, and the nearest other metal 0.443 um from a rule-width trunk
  wire. ``core_clk`` has 2.137 ns of insertion and 0.502 ns of skew at slow
  over 16,452 sinks, and ``ring_clk`` 1.512 and 0.383 ns over 1,169.

Setup lost 0.139 ns against release 1.1 on the same pair of registers: the
data path is 0.144 ns longer after the new detailed route beside the trunks
and the ECO round's repairs on it (``runs/p14_release.rst``).

Open items
~~~~~~~~~~

None in ``signoff/pending``. The items below were not run.

Not run
~~~~~~~

- The kit's extra DRC rules before the release. Sign-off leaves them out
  in a design of this size. On release 1.1's GDS (run P13) the kit's
  maximal deck found 0 errors in 2 hours 27 minutes. A run of it on P14's
  GDS was started as the release was recorded and had not ended when the
  release commit was made. It ended after the release: 0 errors on all
  292 rule lines (``runs/p14_release.rst``, section "Extra DRC rules,
  after the release").
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
- Density checks (sign-off notes that density was not checked).
- A chip-level route over the block's LEF. The chip read places the block
  and times its ports, but routes nothing.

Release run
~~~~~~~~~~~

Run P14 is the release run: ``make signoff`` in a clean clone of cfbfa39
with an empty build folder. ``signoff run --release`` on its build then read
``SIGNOFF PASS bdm_channel: 30 passed``, with the note that the kit's extra
rules were not run in a release of over 10,000 cells. ``make signoff`` on
P14 ended with an error on the clock checks' self-test, whose damaged
copies could not change the trunk cells that the ECO round leaves
``dont_touch``. The copies clear that flag at b7edb2f, and ``make signoff`` at b7edb2f on
P14's build rebuilt no stage and ended without an error. The release commit adds the
records, the integration notes and tables from P14's views, and the
release notes, and changes no input of a flow stage or of sign-off's
configuration. The verdict lines are in ``runs/p14_release.rst``, section
Release run.

Release 1.1
-----------

Release 1.1 of ``bdm_channel`` is the layout of run P13: main at 5d5f3c3
(RTL e9a0a32 on the outline frozen at a650069, with main's flow and ECO
round) built by ``make signoff NUM_CORES=8`` in a clean clone
whose build folder started empty. The release commit adds the shift-mode
timing views, the chip read of the views and the records of the run, and
changes no input of a flow stage, so its build is P13's. The block signs off
with ``signoff``. One of the project's own checks, the trunk report, is open.

Contents
~~~~~~~~

As in release 1.0, with these changes:

- ``make views`` writes a timing view of each mode, ``func`` and ``shift``, at
  each corner, and ``make check-views`` holds both to the block's own port
  timing.
- ``make chip-read`` reads the views as the chip does and is one of
  ``make signoff``'s own checks.
- ``signoff/pending`` holds the trunk report alone.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The forward filter's microprogram ROM orders each later block as one
  stretch (e9a0a32), so a valid block takes 101 cycles instead of 120, and 24
  back-to-back 1,024-symbol bursts at the 32-symbol pilot period keep up with
  the queue at most 4 of 8 (``runs/ff_sustained.rst``). Only the generated ROM
  and its register sets changed.
- The ECO round repairs setup with the SRAMs' late delay derated 1.13 instead
  of 1.09, because its reroute of the whole block can give the wire behind a
  read pin new neighbours (release 1.0's one setup miss). On P13 no read path
  lost more than 0.081 ns between the round's estimate and sign-off.
- The ECO round buffers each SRAM output above 51.2 fF at its pin, because
  the design-rule repair leaves nets that a macro drives as they are.
- The views gain the shift mode and the chip read.

Figures
~~~~~~~

The README's table of targets gives every figure of run P13 with its source.
In short, from ``signoff run`` on P13's GDS:

- ``SIGNOFF PASS bdm_channel: 29 passed``.
- Setup at slow in ``func`` passes with +0.227 ns on the replay unit's read
  pointer to the trajectory unit, and ``shift`` with +7.052 ns. Hold passes
  at slow, typical and fast (+0.227, +0.120 and +0.048 ns).
- Slew, capacitance and fanout pass at every corner. The worst SRAM output
  load is 52.51 fF of 64, and clock-pin slew at typical is 117.8 ps of 150.
- Antenna, DRC (the kit's main rules), LVS, routing and parasitics pass.
- IR drop is 0.087% on the worse rail at 91.8 mW.
- The bench passes on RTL and on both netlists. Coverage is 100% of lines
  and branches, and the mutants score 26 of 30 and 17 of 20. The netlist is
  proved equal to the RTL.
- The die is 4,956.00 x 1,009.26 um with 90,140 logic cells.

Every one of these equals run P12c's, the first layout of this RTL and flow
to sign off, whose build folder had been seeded with earlier stages. P13
shows that main rebuilds it from nothing.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - clock trunks off Metal4 and Metal5
     - 80 of 1,460 nets (P13)
     - The detailed router reaches a trunk net's pins through Metal2 and
       Metal3 inside the pin's global-route cell. Three attempts missed: the
       double rule on every layer (32 nets, P9a), on Metal4 and Metal5 only
       (63 to 80 nets, P11 to P13), and the trunk nets routed alone (47 to
       68 nets, scratch sessions on P12).

The item is listed in ``signoff/pending`` with its figures. It is a rule of
the project's own clock plan, not a limit of the specification, and sign-off
passes with it.

Not run
~~~~~~~

- The kit's extra DRC rules, before the release. Sign-off leaves them out
  in a design of this size. A run of the kit's deck with them on P13's GDS
  was stopped after 38 minutes, before it reached the extra rules. The kit's
  maximal deck ran on the release GDS afterwards and found 0 errors (record
  "Run P13: main built from a clean checkout", section "Extra DRC rules,
  after the release").
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
- Density checks (sign-off notes that density was not checked).
- A chip-level route over the block's LEF. The chip read places the block
  and times its ports, but routes nothing.

Release run
~~~~~~~~~~~

Run P13 is the release run: ``make signoff`` in a clean clone of 5d5f3c3
with an empty build folder. ``signoff run --release`` on its build then read
``SIGNOFF PASS bdm_channel: 30 passed``, with the note that the kit's extra
rules were not run in a release of over 10,000 cells. The release commit
adds the shift views, the chip read and the records, and changes no input
of a flow stage or of sign-off's configuration. The verdict lines are in
``runs/p13_release.rst``, section Release run.

Release 1.0
-----------

Release 1.0 of ``bdm_channel`` is the layout of run P11: RTL 8f0e640 on the
outline frozen at a650069, placed, given its clock tree and routed by the flow
of ce09c86, and taken through the ECO round of e2c5fe4, fill, GDS and sign-off
in one clean checkout and build folder. The release commit holds the RTL,
testbench, constraints and flow that rebuild it with ``make signoff``, and the
records of the run. The block is not signed off. Sign-off leaves one setup
endpoint open, and two of the project's own items are open too.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL in 24 files, with the Kalman ROM generated by
       ``scripts/gen_kalman_rom.py``
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``, ``model/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - flow from synthesis to GDS, and the ECO round
     - ``Makefile``, ``flow/``
   * - sign-off configuration and open items
     - ``signoff/``
   * - hand-off views (GDS, LEF, netlists, SPEF, Liberty, SDC, timing, clock
       and trunk reports)
     - built by ``make views`` into ``build/bdm_channel/views``, not committed
   * - specification, interface, microarchitecture, integration notes and
       design review
     - ``doc/``

The views are written from the final database of the build and need no
second run of the flow. Their use is described in Integration notes.

Figures
~~~~~~~

The README's table of targets gives every figure of run P11 with its source.
In short, from ``signoff run`` on P11's GDS:

- Setup at slow in ``func`` misses by 0.042 ns on 1 of 32,098 endpoints. The
  next worst endpoint has +0.086 ns, and ``shift`` has +7.129 ns.
- Hold passes at slow, typical and fast (+0.216, +0.118 and +0.049 ns).
- Slew, capacitance and fanout pass at every corner. The worst SRAM output
  load is 61.06 fF of 64, and clock-pin slew at typical is 120.5 ps of 150.
- Antenna, DRC (the kit's main rules), LVS, routing and parasitics pass.
- IR drop is 0.099% on the worse rail at 92.4 mW.
- The bench passes on RTL and on both netlists. Coverage is 100% of lines
  and branches, and the mutants score 27 of 30 and 17 of 20. The netlist is
  proved equal to the RTL.
- The die is 4,956.00 x 1,009.26 um with 89,878 logic cells.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup at slow, ``func``
     - -0.042 ns on one endpoint
     - Sample bank 4's read-capture flop for ``A_DOUT[14]`` was placed 330 um
       from the macro's pin. The ECO round read +0.202 ns on the path on the
       routing stage's wires; its full reroute gave the path's 180 um of
       Metal3 new neighbours, and the load of the ``nand2_1`` behind the pin
       rose from 29 to 51 fF.
   * - clock trunks off Metal4 and Metal5
     - 63 of 1,430 nets, 116 pieces of Metal2 or Metal3 wire
     - The router's pin access climbs through Metal2 and Metal3 just beyond
       the trunk report's 5 um reach of a pin, and jogs off its guides in a
       few places.
   * - sustained long bursts
     - the forward filter's queue overflows at the 12th back-to-back
       1,024-symbol burst at the 32-symbol pilot period
     - This RTL's forward filter takes 120 cycles for each later block and
       235 for the first, and shares its multipliers with the smoother of the
       burst before.

Each is listed in ``signoff/pending`` with its figures, and described in
the run records.

Not run
~~~~~~~

- The kit's extra DRC rules. Sign-off leaves them out in a design of this
  size, and on run P6's GDS they took five hours.
- The flow's own ``make lvs``, which fails as installed. Sign-off's LVS
  stands for it, with the SRAMs as black boxes.
- A timing view of the ``shift`` mode. Shift is timed on the flat block.
- The chip-level use of the views: no chip router has read the LEF, and no
  chip timing of four copies has been made from the Liberty views.
- Density checks (sign-off notes that density was not checked).

Release run
~~~~~~~~~~~

Run P11's sign-off was first made in a clean checkout of e2c5fe4, whose flow
files are those of this release. The release run is ``make signoff`` again
in a clean checkout of the release commit on the same build folder, followed
by ``signoff run --release``. Make found every stage up to date. Sign-off
read ``SIGNOFF OPEN`` with 28 checks passed and slack open, and ``signoff run
--release`` read ``SIGNOFF FAIL`` on the same setup endpoint, since the
release bars leave nothing open. The verdict lines are in
``runs/p11_signoff.rst``, section Release run.
