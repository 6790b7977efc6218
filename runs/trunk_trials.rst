Trunk stage trials on run P13
=============================

The trunk report has failed on every routed build (32 to 84 clock nets above
the leaves with Metal2 or Metal3 wire away from their pins), and routing the
trunk nets alone did not cure it (record "P12: the SRAM read paths and the
trunk report after release 1.0", section "Trunk report: routing the trunk
nets first"). The plan's fourth
attempt, in the trunk routing item of its clocks section, routes the 1,460
trunk nets in a session of their own with Metal2 and Metal3 blocked except
over their pins, and then holds them as fixed wiring. The review of that
change (T1 to T5 in the design review) rests on reading, so we tried the
scheme on run P13's global-routed database (``5_1_global.odb``, copied once
its detailed route had started) before putting it into the flow. The
scripts are in ``probes/``; each says how it was run. The stage is
``flow/trunks.tcl`` with its procedures in ``flow/trunk_wires.tcl``.

Trunk route through pin windows
-------------------------------

The session loads the database as the routing stage does and selects the
trunk nets with the trunk report's own procedure (``trunk_nets`` in
``scripts/clock_tree.tcl``, which the report now calls too). The guides of
every other signal net are held in the session and cleared, because the
detailed router routes only nets that have guides; they are created again,
with their via layer and pin marks, before the database is written. Metal2
and Metal3 are blocked over the whole die except for a window over each
trunk pin (the pin's x-range and 1 um either side, over the full row
height, or the pin grown by 1 um for the ``core_clk`` and ``ring_clk``
ports), and only the trunk nets are detail-routed.

.. list-table::
   :header-rows: 1

   * - trial
     - A: windows
     - B: windows, 3 diodes placed first
   * - threads
     - 4
     - 4
   * - pin windows, obstruction rectangles
     - 7,887, 53,096 (windows not held to the row)
     - 7,890, 16,268
   * - violations by iteration
     - 3,105, 87, 44, 5, 5, 1, 0
     - 3,030, 77, 42, 5, 5, 1, 0
   * - route time, session time, peak memory
     - 9.6 min, 10.6 min, 4.9 GB
     - 10.0 min, 11.2 min, 5.0 GB
   * - wire on Metal2, Metal3, Metal4, Metal5
     - 1,506, 1,799, 75,348, 92,947 um
     - 1,496, 1,772, 75,351, 92,986 um
   * - trunk nets with Metal2 or Metal3 wire more than 5 um from a pin
     - 0
     - 0
   * - trunk nets over 0.9 of an antenna ratio
     - 3 (worst 1.347, a violation)
     - 0 (worst 0.896)
   * - trunk report
     - ``PASS``, 0 of 1,460
     - ``PASS``, 0 of 1,460

The first iteration left shorts and spacing markers on every layer from
Metal2 to Metal5, and the later iterations cleared them as in any detailed
route. The windows cost no pin access (``#stdCellPinNoAp = 0``). The only
router warnings were the kit's ``DRT-0349`` lines (LEF58_ENCLOSURE without a
cut class), which every routing session prints. With the other nets' guides
cleared, the router routed the trunk nets alone and reported nothing about
the rest. The Metal2 and
Metal3 wire that remains lies inside the windows, where each pin climbs to
Metal4. The trunk report, unchanged in rule, pin reach and count, read::

  PASS  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)

The report of ``main`` and the one that calls ``trunk_nets`` gave the same
1,460 lines on trial A's database.

Antennas
--------

Trial A left one trunk gate over the antenna limit and two above 0.9 of it,
all on the Metal4 cumulative ratio at a group driver's input:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - share of the limit
   * - ``clknet_4_10_0_clock_tap_3_south``
     - ``clock_group_288_buffer/A``
     - 1.347 (269.33 against 200)
   * - ``clknet_3_2_0_ring_clock_tap``
     - ``clock_group_635_buffer/A``
     - 0.980
   * - ``clknet_3_1_0_ring_clock_tap``
     - ``clock_group_639_buffer/A``
     - 0.944

A fixed net can take no diode later, so one ``sg13g2_antennanp`` was placed
beside each of the three gates, with every other cell held in place
(``trunk_diodes.tcl``), and trial B placed them before its route, each with
a window over its pin. Trial B's worst gate is 0.896 of the limit, on a net
that trial A had left lower (``clknet_3_3_0_clock_tap_0_south``), so the
margin depends on the route. The draft stage therefore checks after its
route, records a diode for any gate over 0.9 and stops, and the next pass
routes again from the global-routed database with all recorded diodes
placed.

Fixed wiring
------------

Each trunk wire was decoded path by path and written again with every path
``FIXED``, keeping the points, extensions, vias, rule marks, patches and pin
marks, and with the net's own wire type left ``ROUTED``. The rewrite takes
4 s for the 1,460 nets. Every net's shapes (46,309, at their rule width) and
its decoded entries, wire type aside, equalled the router's.

A check that runs the flow's ``check_trunk_wires`` (``trunk_wires_check.tcl``)
passed on trial B's databases and failed, as it must, on a damaged copy in
which one trunk net had been written again as routed wiring and a second had
lost its wire::

  [WARNING FLW-0802] clock_tap_6_south_buffer_pad_0 is not the trunk stage's fixed wire
  [WARNING FLW-0802] clock_tap_1_south_buffer_pad_0 is not the trunk stage's fixed wire
  [ERROR FLW-0803] 2 of 1460 trunk nets differ from the trunk stage's wires

Signal route beside the fixed trunks
------------------------------------

Trial B's database then went through a detailed route of every other net in
a new session, with a temporary obstruction on Metal4 and Metal5 over each
trunk shape grown by the double spacing, 0.42 um (35,822 rectangles),
removed again before the database was written
(``trunk_signal_trial.tcl``). The router did not stall on the fixed wires
and did not touch them. It converged as P13's own detailed route did, at
about the same work in CPU time:

.. list-table::
   :header-rows: 1

   * - detailed route
     - P13 (routing stage, all nets)
     - trial B (other nets, trunks fixed)
   * - threads
     - 8
     - 4
   * - violations by iteration
     - 36,182, 4,921, 3,801, 62, 0
     - 35,938, 3,173, 2,263, 33, 1, 1, 0
   * - elapsed, CPU time
     - 49 min, 6 h 13 min
     - 82 min, 5 h 20 min (and 11 min, about 0.7 h, for the trunk session)
   * - peak memory
     - 8.6 GB
     - 5.8 GB
   * - wire on Metal2, Metal3, Metal4, Metal5
     - 1,708,417, 2,335,812, 1,106,768, 1,573,114 um
     - 1,701,692, 2,322,855, 1,113,895, 1,584,485 um
   * - vias
     - 892,327
     - 893,832
   * - markers left
     - 0
     - 0
   * - trunk report
     - not run on this database
     - ``PASS``, 0 of 1,460

After the route, every trunk net still had the trunk stage's shapes, and
all 64,407 of their paths were still ``FIXED``. The spacing from the 35,822
trunk shapes on Metal4 and Metal5 to the metal of every other net, supply
straps included, was measured from the database: the nearest metal is
0.443 um from a rule-width trunk wire (rule 0.42 um) and 0.530 um from a
tapered piece or via pad (kit 0.21 um), with none below its rule.

DRC on a window
---------------

The kit's DRC deck (``run_drc.py`` with ``--disable_extra_rules`` and
``--no_density``, one part) ran on a window of 400 um by the die's height
(x from 2,300 to 2,700 um) cut from trial B's routed layout, after fill cells
had been placed as the finish stage places them and the GDS written by
``flow/gds.py`` (``trunk_window_drc.py``). The window holds the ``core_clk``
riser from the south pin, 400 um of the spine, the south ribs of tap 3 with
their gate clones and group drivers, and ``trunk_diode_0``. Markers within
2 um of the window's edge come from the cut itself (slivers of cells, wires
and vias):

.. list-table::
   :header-rows: 1

   * - layout
     - markers inside
     - markers at the edge
   * - routed, no fill
     - 10,711, all ``NW.b`` (N-well gaps between cells)
     - 1,388
   * - routed, fill placed
     - 0
     - 1,327

Port pins are on datatype 16 only in the flow's GDS, so the deck does not
see the ``core_clk`` pin itself as metal.

Trunk report before and after
-----------------------------

.. list-table::
   :header-rows: 1

   * - database
     - trunk nets off Metal4 and Metal5
   * - P13, routing stage (``5_2_route.odb``, all nets from the guides)
     - 84 of 1,460
   * - trial B, trunk stage (``5_1_trunks.odb``)
     - 0 of 1,460
   * - trial B, after the signal route (``5_2_route.odb``)
     - 0 of 1,460

The spacing check (``trunk_spacing_check.tcl``) passed on trial B's routed
database. The nearest metal to a rule-width trunk wire is a ``VDD`` shape on
Metal5 at a segment's corner (0.443 um); the nearest to a tapered piece or
via pad is also ``VDD``, beside a via of ``clock_spine`` (0.530 um). On a
copy with a wire drawn on Metal5 0.12 um beside the ``core_clk`` trunk, as a
route without the keep-outs would draw it, the check failed::

  [WARNING FLW-0964] core_clk Metal5 (2478040 1060 2489000 1460) 400 to spacing_probe (2479940 1580 2484140 1780): 120 < 420
  [ERROR FLW-0965] 1 trunk shapes below their spacing

ECO round on the trunk layout
-----------------------------

The project's ECO round was changed to keep every fixed wire when it clears
the wires for its reroute (T2), to route with the same keep-outs (T1), and to
check after each detailed route and each antenna repair that the trunk
wires are still the trunk stage's and that no trunk net has gained a pin
(T3). It ran on trial B's routed database with 5 threads:

.. code-block:: text

  [INFO FLW-0602] 188 nets touched by the edits
  [INFO FLW-0609] 1460 nets keep their fixed wires
  [INFO DRT-0199]   Number of violations = 35966.   (then 3,563, 2,139, 37, 0; 59 minutes)
  [INFO ANT-0002] Found 101 net violations.
  [INFO GRT-0015] Inserted 147 diodes.
  [WARNING FLW-0802] clknet_4_13_0_clock_tap_2_north is not the trunk stage's fixed wire
  [WARNING FLW-0802] clknet_leaf_35_clock_tap_2_north is not the trunk stage's fixed wire
  [ERROR FLW-0803] 2 of 1460 trunk nets differ from the trunk stage's wires

Exactly the 1,460 trunk nets kept their wires, and the round's detailed
route left 0 markers with the trunk wires unchanged. The first antenna
repair then changed two trunk nets, and the round stopped there, as its
check must. The two nets meet at one cell, ``clkbuf_leaf_35_clock_tap_2_north``
(input on the first, output on the second), and the repair's own
legalisation moved 6 cells while it placed its 147 diodes, so the likely
cause is that this buffer was moved. The stopped session wrote no database,
so the move was not seen directly. No trunk gate was over 0.9 of a ratio, so
the 10% margin alone does not explain it. The round's draft on the branch
``trunk-stage`` (1e0b954) therefore holds every cell on a trunk net in place
while the repair runs.

A second ECO round on trial B's routed database ran that draft with 6
threads. Its edits differ from P13's, since the trunk layout's wires differ
(setup +0.139 ns after its repairs, 4 hold buffers, 188 nets touched), and
exactly the 1,460 trunk nets again kept their wires. Its detailed route
reached 0 markers (35,966, 3,563, 2,139, 37, 0 violations; 40 minutes) with
the trunk wires unchanged. The first antenna repair then found 101 nets,
moved 6 cells, inserted 147 diodes and changed the same two trunk nets, and
the check stopped the round again::

  [INFO GRT-0015] Inserted 147 diodes.
  [WARNING FLW-0851] clknet_4_13_0_clock_tap_2_north is not the trunk stage's fixed wire
  [WARNING FLW-0851] clknet_leaf_35_clock_tap_2_north is not the trunk stage's fixed wire
  [ERROR FLW-0852] 2 of 1460 trunk nets differ from the trunk stage's wires

Holding the trunk cells during the repair made no difference, so a trunk
buffer moved by the repair's legaliser is not the cause, and the cause is
not yet known. The session wrote no database. One candidate, from reading
the global router's incremental code and not yet tested, is that the
round's own edits (26 and 18 cells resized) changed a cell on these nets,
which leaves them dirty in the incremental global route, and that the
antenna repair then updates their routes. The next trial must hold every
trunk cell through the edits too, and record the repair's diodes, the moved
cells and the two nets' pins and wires before and after the repair.

A third trial (6d36b3a on the branch, 6 threads) held the 1,460 trunk nets
and their 6,449 cells with ``set_dont_touch`` through the edits and counted
the trunk cells whose master changed: 0. It touched the same 188 nets as
the second, so the edits of the second trial most likely changed no trunk
cell either, and the candidate above is ruled out. Its detailed route again
reached 0 markers with the trunk wires unchanged, and its first antenna
repair again found 101 nets, moved 6 cells, inserted 147 diodes and changed
the same two trunk nets::

  [WARNING FLW-0851] clknet_4_13_0_clock_tap_2_north is not the trunk stage's fixed wire
  [WARNING FLW-0851] clknet_leaf_35_clock_tap_2_north is not the trunk stage's fixed wire
  [ERROR FLW-0852] 2 of 1460 trunk nets differ from the trunk stage's wires

So the change comes from ``repair_antennas`` itself, with every trunk cell
held and no trunk cell edited. The two nets' antenna
ratios in the trunk stage are far below the limit (0.012 and 0.080 of it),
so the repair does not aim at them.

Cause: the repair's incremental global route drops the wires
------------------------------------------------------------

``probes/trunk_antenna_repair.tcl`` sets up the router as the ECO round does
(layers, the clock nets' layer range, adjustments, keep-outs over the trunk
wires, every trunk cell locked), runs one ``repair_antennas``, and lists the
diodes, the moved cells, the nets whose pins changed, every net that lost its
wire with its pins unchanged, and for each trunk net that changed its wire
before and after. It ran in three ways, each in a new session:

.. list-table::
   :header-rows: 1

   * - database and session
     - nets given diodes
     - diodes
     - other nets that lost their wire
     - trunk nets changed
   * - ``5_2_route.odb`` of the build folder of section "Stages under make"
       (4 threads)
     - 104
     - 166
     - not counted
     - 0
   * - the same, with an incremental global route opened and closed first
       (3 threads)
     - 104
     - 166
     - not counted
     - 0
   * - the ECO round's own state just before its first repair, written by a
       copy of the round that stops there (``pre_antenna.odb``), read in a
       new session (4 threads)
     - 102
     - 147
     - 0
     - 0

A fourth way, with the trunk nets set special during the repair, crashed
the router (signal 11) in its antenna check, so it was left.

The copy of the round that wrote ``pre_antenna.odb`` (made by
``probes/eco_stop_before_antennas.py``; 8 threads, 30
minutes) ran the repair in its own session, as the round does, and there
the repair changed three trunk nets. Each lost its whole wire (37, 42 and 19
shapes, no wire left, net type still routed) with its pins and cells
unchanged and no diode on it: ``clknet_4_13_0_clock_tap_2_north``,
``clknet_leaf_35_clock_tap_2_north`` (the two of the earlier trials) and
``clknet_leaf_57_clock_tap_2_north``. Diodes were placed in the same rows
as the leaf buffers of the last two, 12 um and 11.5 um from them, and only
one diode's outline lies under a trunk shape on Metal2 or Metal3 (Metal3
of ``clknet_4_13_0``), so the diodes do not overlap the wires they displace.

So the repair, when it runs in the session of the round's edits and
detailed route, ends with an incremental global route that routes more nets
again than those given diodes, and it drops the detailed wire of each net
it routes again, trunk nets among them. The same repair on the same
database in a new session dropped none. Why the session's router state
routes these nets again was not traced in the router's code. A repair in a
new session is no way round, since a detailed route in a new session does
not take the database's other wires as finished (record "Runs P10 and P11:
the ECO round, and the causes of P9a's misses", section "The ECO round").

The round therefore writes a dropped trunk wire back from the trunk stage's
record, kept in the session as decoded entries, once the repair is done,
and checks the trunk nets' pins (a trunk net whose pins changed stops the
round) and their shapes against the trunk stage's file before and after
each detailed route. ``encode_wire`` in ``flow/trunk_wires.tcl`` does the
writing; in a check on the detail stage's database it destroyed and wrote
again all 1,460 trunk wires, and every decoded entry, shape and fixed mark
came back the same. The round also counts every net whose wire the repair
dropped with its pins unchanged (FLW-0615).

The round with this change (0f9f740 on the branch ``trunk-stage``, 8
threads, 54 minutes, 11.8 GB) ran on that build folder's ``5_2_route.odb``::

  [INFO FLW-0609] 1460 nets keep their fixed wires
  [INFO FLW-0613] 0 trunk cells changed by the edits
  [INFO DRT-0199]   Number of violations = 35923.   (then 3,264, 2,240, 42, 3, 3, 0)
  [INFO ANT-0002] Found 102 net violations.
  [INFO GRT-0015] Inserted 147 diodes.
  [INFO FLW-0615] the antenna repair dropped the wires of 218 nets whose pins it left unchanged
  [INFO FLW-0614] 3 trunk wires written back after the antenna repair: clknet_4_13_0_clock_tap_2_north clknet_leaf_35_clock_tap_2_north clknet_leaf_57_clock_tap_2_north
  [INFO DRT-0199]   Number of violations = 1026.   (then 90, 62, 0)
  [INFO ANT-0002] Found 2 net violations.
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO FLW-0615] the antenna repair dropped the wires of 7 nets whose pins it left unchanged
  [INFO FLW-0614] 0 trunk wires written back after the antenna repair:
  [INFO DRT-0199]   Number of violations = 129.   (then 6, 1, 0)
  [INFO ANT-0002] Found 1 net violations.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO FLW-0615] the antenna repair dropped the wires of 2 nets whose pins it left unchanged
  [INFO FLW-0614] 0 trunk wires written back after the antenna repair:
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0603] ECO detailed route took 51 minutes and 3 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

Each detailed route, including the ones after the three trunk wires were
written back, left the trunk nets as the trunk stage wrote them. The three
antenna rounds are the most the round allows; the third ended clean.
The trunk report (``scripts/clock_trunks.tcl`` at 0f9f740, 2 threads) on
the round's ``5_3_eco.odb`` with the trunk stage's shapes reads::

  PASS  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1460 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  35822 trunk shapes, 0 below their spacing; nearest other metal 0.443 um to rule-width wire, 0.530 um to tapered wire and via pads

No fill, GDS or sign-off ran on this scratch round; run P14 is the full
build of the merged flow.

Draft stage
-----------

``flow/trunks.tcl`` is the trunk session as tried here, reading
``5_1_global.odb`` and writing ``5_1_trunks.odb`` with
``route/trunk_shapes.txt``. When a trunk gate ends over 0.9 of an antenna
ratio, it appends a diode beside that gate to ``route/trunk_diodes.txt`` and
stops, and the next pass places the listed diodes before it routes. Run with
trial A's three diodes listed and 1 thread, it gave the same 46,309 shapes as
trial B at 4 threads (32 minutes for the route, 33 for the session, 4.5 GB),
worst antenna share 0.896, and the trunk report passed on its database. A
first pass without the list, with 6 threads, routed in 5 minutes, found the
same three gates (worst 1.347), listed three diodes at the places that
``trunk_diodes.tcl`` had found, and stopped::

  [ERROR FLW-0817] 3 trunk gates over 0.9 of an antenna ratio get a diode: route the trunks again

Signal route without keep-outs (T1's case)
------------------------------------------

``probes/trunk_no_keepouts.tcl`` is the detailed route of the other nets as
``flow/route_detail.tcl`` runs it, without the keep-outs. It ran on run
P14's ``5_1_trunks.odb`` at 8 threads (25 minutes; 33,362, 3,104, 2,216,
47, 2, 2, 0 violations), and the router reported nothing amiss::

  [INFO FLW-0502] 0 detailed-route markers left

The trunk report on its database reads::

  PASS  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1460 trunk nets off the trunk stage's fixed wires (limit 0)
  FAIL  trunk spacing  35822 trunk shapes, 63 below their spacing; nearest other metal 0.120 um to rule-width wire, 0.220 um to tapered wire and via pads

The nearest pieces are the ones that the review expected: signals on the
next track, 0.120 um from a rule-width trunk on Metal5 (for example
``u_kalman/net34932`` beside ``clknet_leaf_56_clock_tap_3_south``) and
0.180 um on Metal4, both under the kit's 0.21 um, with no router marker. P14's
route of the same database with the 0.42 um keep-outs reads 0 below their
spacing, nearest 0.443 um.

Stages under make
-----------------

The branch ``trunk-stage`` puts the scheme into the flow. It was merged
into main at cfbfa39, after the ECO trial with the written-back wires
(section "Cause: the repair's incremental global route drops the wires"),
and run P14 is main's first clean build with it. The routing stage ends
at its global route (``5_1_global.odb``). The trunk stage (``5_1_trunks.odb``)
runs ``flow/trunks.tcl`` until no trunk gate needs a diode, at most three
passes. The detailed route of the other nets runs in a stage of its own with
the keep-outs (``flow/route_detail.tcl``, ``5_2_route.odb``), and the ECO
round keeps the fixed wires.

The trunk stage's rule ran under make on a scratch build folder that held
copies of P13's tree and global-routed databases (``make -o`` on both, 4
threads). Pass 1 listed the same three diodes and stopped with FLW-0867,
pass 2 placed them, routed in 7 minutes with a worst antenna share of 0.896,
and passed. Its 46,309 trunk shapes are byte-identical to trial B's.
The detailed-route stage's script, ``flow/route_detail.tcl``, then ran on
that build folder's ``5_1_trunks.odb`` by hand at 8 threads, beside two other
sessions. It set 35,822 keep-outs and reached 0 markers in 28 minutes
(35,943, 3,169, 2,254, 33, 0 violations), and its own check found the trunk
wires unchanged. The branch's trunk report on its ``5_2_route.odb`` passes
all three checks (0 of 1,460 off Metal4 and Metal5, 0 off the stage's wires,
nearest metal 0.443 and 0.530 um).

The trunk report on the branch (9817811) adds the two checks of T2 and T5.
Given the trunk stage's shapes, it fails when a trunk net no longer holds
them as fixed wiring, and when a trunk shape on Metal4 or Metal5 is closer
to other metal than 0.42 um (rule-width wire) or 0.21 um (tapered pieces and
via pads). On trial B's routed database it reads::

  PASS  trunks  1460 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)
  PASS  trunk wires  0 of 1460 trunk nets off the trunk stage's fixed wires (limit 0)
  PASS  trunk spacing  35822 trunk shapes, 0 below their spacing; nearest other metal 0.443 um to rule-width wire, 0.530 um to tapered wire and via pads

``make test-clock-checks`` gains two damaged copies, and each was seen to
fail on trial B's database. With one trunk net written again as routed
wiring and the spine's wire removed, the report reads ``FAIL  trunk wires  2
of 1460``. With a signal wire drawn on Metal5 0.12 um beside the
``core_clk`` riser, it reads ``120 < 420`` for that pair and ``FAIL  trunk
spacing  35822 trunk shapes, 1 below their spacing``. The make targets
themselves ran on neither.

The messages quoted above were numbered FLW-0801 to FLW-0803 and FLW-0810
to FLW-0819 when they ran; they are FLW-0850 to FLW-0852 and FLW-0860 to
FLW-0869 in the draft, since the view scripts use some of the former.

Open
----

- The ECO round has not reached its end on a trunk layout. Its first
  antenna repair changes two trunk nets (twice, the second time with the
  trunk cells held), for a cause not yet found. This blocks the scheme.
- T1's case itself, a signal wire 0.12 um from a fixed trunk in a route
  without keep-outs, was not reproduced; only the check's failure on a drawn
  wire was shown. The keep-outs' width was not reduced below the double
  spacing.
- Trial B's worst trunk gate is 0.896 of the antenna limit, so another
  route may need a further diode pass.
- The DRC deck ran on one window, not on the whole layout, and not on a
  layout after the ECO round.
- The stages, the ECO round's changes and the trunk report's new checks
  are on the branch ``trunk-stage``, not on main, and no clean build has run
  them end to end (run P14 is next). The new ``test-clock-checks`` cases
  were run by hand, not through make.
