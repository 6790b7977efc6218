Run P6: the first sign-off run on a routed layout
==================================================

What was run
------------

Run P6 (RTL 0510154, flow a340f3b, ``NUM_CORES=6``) was routed in the
previous records (zero detailed-route markers, no antenna violation). Its GDS
stage had stopped on a via-count check, fixed in 0dcde14. Here the GDS was
streamed from P6's ``6_final.def`` with ``flow/gds.py`` at 0dcde14 (33 s, 1,171,243
signal vias), the IR feed points were written from P6's final database by
``scripts/power_sources.tcl``, and ``signoff run signoff/bdm_channel.toml -j 6``
was started with every check on P6's files, with the configuration and
constraints of 442e499, which equal P6's. The run was started directly and not through ``make signoff``,
because P6's stage keys had been disturbed by an interrupted rebuild in its
build folder; its databases were not touched.

The run's own process was stopped by the kernel's out-of-memory killer
about 95 minutes in (10.6 GB), beside a detailed route and two routing
trials, after 22 checks had reported. routing, ir, gatesim, mutants, rtl,
drc, goals and record never reported, and the run wrote no verdict. The drc
decks that it had already started ran on.

Results
-------

Checks that pass, apart from pending rows that had been written before any
routed layout existed and now fail only as stale rows: lock, design, bench
(16 of 16), coverage, structure, placement, antenna, crossings, equiv, grid,
parasitics, corners, macros, power, lvs (11 of 12 items; the SRAMs are black
boxes), exceptions, constrained, sdc. The ir check's analysis log for VSS
reads 0.07% of drop at 91 mW, but the check itself never reported.

Misses, each with its figure:

- size: 117,930 logic cells against 96,000 (unchanged; the forward filter).
- slack, slow corner: setup -2.402 ns, 345 of 32,179 endpoints, 94.73 ns in
  all. The worst path runs from ``u_kalman/port_number[22]`` to
  ``u_mulu/g_slot[0].stage1_fwd_a[9]``; 4.0 ns of it is one buf_1
  (``u_kalman/place46611``) driving 481 fF and the o21ai behind it.
- slack, hold: -0.158 ns slow, -0.126 ns typical, -0.109 ns fast, all at SRAM
  data inputs of sample banks 6 and 7 (``wdata_q`` to ``A_DIN``); 16, 32 and
  50 endpoints.
- slack, removal: -0.071 ns fast and -0.024 ns typical from ``core_rst_n`` to
  the core reset synchroniser. The port's budget counts from the mean clock
  arrival (0.95 ns at fast), and the synchroniser's flops are clocked 0.19 ns
  later.
- electrical: 1,833 pins over the 0.8 ns slew limit at slow (worst 3.74 ns),
  257 at typical, 81 at fast; 6 pins over 300 fF at slow (worst 539 fF). All
  are in the forward filter.
- clocks: clock-pin slew at typical 182 ps against 150 ps, 2,750 of 14,321
  register clock pins over. Insertion, skew and port-register arrivals pass.
- drc: never reported. Of its nine deck runs, eight (front, back, wells and
  five of the six extra decks, the longest after 4 h 52 min) ended with no
  violation in their reports; the last never started.

Causes read from the reports
----------------------------

*Detours in the forward filter.* ``u_kalman/net46611`` joins two cells 260 um
apart, but its global-route guides span 750 um across and 650 um up and its
routed wire reaches the core's north edge; 427 fF were extracted on it. The
global-route design-rule report of P6 already listed it (2.45 ns slew) with
the other top misses, but the flow had no repair between global and detailed
routing: the last repair was the tree's, on placement estimates. The routing
use map (``p6_route_use.png``, drawn wire over track length per 20 um tile on
Metal2 to Metal5) shows the forward filter's core at 40 to 70%, the rest of
the block under 40%. Global routing sees less than that, since its layer
adjustments keep 65% of Metal2 and 50% of Metal3 in reserve, and took long
ways around that region.

*Weak leaf drivers.* Each register clock pin over 150 ps at typical sits on a
net of eight flops, behind a gate clone (2,342 pins) or a buf_1 group driver
(408 pins). Worst slew by fanout on the routed tree:

==================== ======= ====================
driver               flops   worst slew, typical
==================== ======= ====================
sg13g2_slgcp_1       4       111 ps
sg13g2_slgcp_1       7       154 ps
sg13g2_slgcp_1       8       175 ps
sg13g2_buf_1         4       130 ps
sg13g2_buf_1         8       182 ps
==================== ======= ====================

*SRAM input hold.* The tree's repair left the SRAM inputs at least 0.05 ns
over hold on placement estimates; extracted, banks 6 and 7 lost up to
0.21 ns of that.

Changes made for the next run
-----------------------------

- 00e9365: leaf groups of at most four flops within 60 um, for the clock-pin
  slew at typical.
- 9f8d16f: design-rule, setup and hold repair on global-route parasitics
  before detailed routing, each step legalised and its nets routed again,
  with a delay cell at each SRAM input and reset-synchroniser pin under
  0.15 ns of hold.
- ab52082 and 66d4ab1: the ECO stage between routing and fill, which repairs
  on an extraction of the routed database made in a session of its own.

Trial of the ECO stage on P6's routed database
----------------------------------------------

The ECO stage was run on P6's ``5_2_route.odb`` (4 threads). On the
platform's extraction at nominal RC, P6 read -1.647 ns setup and -0.199 ns
hold. Design-rule repair found 699 slew, 9 fanout and 1 capacitance misses
and inserted 205 buffers and resized 465 cells; setup repair then ended at
+0.048 ns (short of its 0.15 ns margin on one endpoint), and hold repair
inserted 116 buffers for +0.051 ns. 1,526 nets changed and 3,822 were
rerouted, with those on SRAM pins and ports.

The first trial extracted and routed in one session and began detailed
routing from about 480,000 markers: ``extract_parasitics`` rewrites each
net's wire in the database (the wire data of the first 20,000 nets fell
from 1,610,256 to 732,000 entries), dropping the router's patches. Extraction
now runs in its own session (66d4ab1). The second trial's detailed route
began at the same marker counts as P6's first detailed route (8,856 at 30%
of the first pass, against 8,776): a detailed route started from a database
read from disk works through the whole block, unlike the antenna rounds
inside the routing session (752 markers after their first pass). So a
separate ECO stage costs about as much as the first detailed route. The
trial was stopped after that first pass (33,402 markers, 42 minutes at 4
threads) to free the cores for run P7, so it wrote no database and has no
sign-off figures.
