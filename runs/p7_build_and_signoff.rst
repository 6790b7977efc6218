Run P7: one build from an empty folder, repair at global route, sign-off
=========================================================================

How the run was made
--------------------

``make signoff NUM_CORES=8`` was started in a clean checkout of 442e499 with
an empty build folder. While it placed the design, the reports of run P6's
sign-off run (``p6_signoff.rst``) led to two flow changes, which the running
build took up before the stages that they touch began:

- 00e9365, leaf groups of at most four flops within 60 um, read by the tree
  stage (3,445 gate clones against about 3,000 in P6);
- 9f8d16f, repair on global-route parasitics, read by the routing stage.

Synthesis, floorplan, scan flops, grid and placement ran from files equal to
442e499's, so the databases through routing are what the flow of 9f8d16f
builds from an empty folder. The build's content key for the tree stage had
been written at the start, from 442e499's ``flow/cts.tcl``; when the build
was resumed, that key was rewritten from the file that the stage had in
fact read, and dated back so that make would not rebuild the tree.

The ECO stage (ab52082, 66d4ab1) did not exist when the routing stage
finished, so the first build stopped at fill. From there the run split:

- P7a: the routed database passed through unchanged (no ECO round), then
  fill, GDS and ``signoff run`` with every check but drc, whose decks take
  over three hours on this layout and were started on their own. The own
  checks ran on P7a's final views by script, outside make, so that no stage
  of the build folder was remade.
- P7b: ``make signoff`` resumed in the same build folder, now with the ECO
  stage: extraction, repair, and a detailed route of the whole block, then
  fill, GDS, sign-off and the own checks. It stopped in the ECO stage's
  detailed route (see below).

Stages
------

================================ ===========================================
stage                            result
================================ ===========================================
placement (ideal clocks)         WNS -0.004 ns, TNS -0.004 ns, hold -0.605 ns
                                 before the tree; 3,025,803 um2 at 57%
tree and its repair              setup -0.046 ns, hold +0.067 ns slow and
                                 +0.041 ns fast; 416 delay cells at SRAM
                                 inputs, 80 hold buffers; 3,237,339 um2
global route                     no overflow; 12,354,422 um of wire
repair at global route           setup -0.661 to +0.078 ns; hold +0.205 ns
                                 slow and +0.051 ns fast; 201 delay cells
                                 at SRAM inputs and reset synchronisers, 7
                                 hold buffers
detailed route                   0 markers after 140 minutes, with 2 antenna
                                 rounds; 1,167,072 vias
================================ ===========================================

Sign-off on P7a (no ECO round)
------------------------------

Passing: lock, design, bench (16 of 16), coverage, structure, placement,
antenna, crossings, equiv, grid, macros, parasitics, corners, exceptions,
constrained, sdc, power, lvs (SRAMs as black boxes), routing, rtl, and
clocks, which P6 had failed on clock-pin slew at typical (it reports FAIL
only because the pending row written for P6 was still in place). Gatesim (24 of 24), mutants, ir (0.07% drop at 95 mW) and goals pass too.
The run's verdict is SIGNOFF FAIL, drc not run. A second run of the same
checks on the same files with ``--record`` (drc, gatesim, equiv, rtl, crossings and
lvs left out to save time) wrote ``runs/signoff.csv`` (18 figures); its
slack, electrical and size items read as in the first.

Misses:

- size: 117,930 logic cells against 96,000.
- slack: setup -1.091 ns at slow, 181 of 32,589 endpoints, 39.4 ns in all,
  all but one ending in the forward filter (the worst from
  ``u_kalman/read_other_a[1]`` to ``u_kalman/rcp_x[2]``); hold -0.030 ns at
  fast on 6 scan-data inputs inside the forward filter. SRAM input hold and
  the reset synchroniser's removal, which P6 missed, pass.
- electrical: 969 pins over the 0.8 ns slew limit at slow (worst 1.54 ns),
  9 at typical (worst 1.00 ns), none at fast; no capacitance miss.

Against P6's sign-off run: setup from -2.402 to -1.091 ns and from 345 to 181
endpoints; slew misses at slow from 1,833 to 969; clock-pin slew at typical
within 150 ps.

Own checks on P7a's final views: check-floorplan (placed DEF),
check-topmetal2, xcheck, scan-flush and test-scan-flush pass. The first
scan-flush call failed because it was run without the build's chain report;
it passed once the report was given.

The own clock checks (``make clock-checks`` with P7a's final database and
sign-off's extraction, after f3feb47 let them find sign-off's SPEF names)
fail on three figures:

- transition: 0.455 ns at slow on ``clock_tap_3_north_buffer_pad_0_buffer/A``,
  4 pins of 24,658 over 0.4 ns, all at the inputs of tap pad buffers on the
  spine halves (buf_16 each driving about 570 fF); 0.314 ns at fast;
  ring_clk 0.375 and 0.273 ns. The same in ``shift``.
- skew over all sinks: core_clk 0.643 ns at slow, from 1.720 ns at a gate
  clone's clock pin (``u_replay_cg/u_cell_396/CLK``) to 2.364 ns at
  ``u_kalman/registers[812]``; 0.349 ns at fast; ring_clk 0.278 and
  0.128 ns. Insertion is within 3.0 ns everywhere (2.364 ns at slow).
- trunks: of 1,544 clock nets above the leaf level, none is off the
  clock_double rule, but 56 have wire off Metal4 and Metal5 beyond pin
  access (for example ``clknet_0_clock_tap_5_south``, 14.5 um on Metal3).

``make test-clock-checks`` on the same database: the weak-spine and
late-branch cases fail as they must; the spine-without-its-rule case failed
for its planted fault, but the target looked for zero layer misses as well
and so stopped, until f5eda37 matched the planted fault alone.

With placement parasitics P6's tree had read 0.278 ns transition and
0.576 ns skew at slow, so extraction costs the spine about 0.18 ns of
transition and the tree about 0.07 ns of skew. Sign-off's own clocks check
(clock-pin slew at typical, registers at ports near the mean arrival)
passes.

The routing-use map (``p7_route_use.png``) matches P6's: the forward filter's
core reads 40 to 70% of its Metal2 to Metal5 tracks, everything else under
40%.

ECO round on P7 (P7b)
---------------------

On the platform's extraction at nominal RC, the routed database read
-0.502 ns setup and -0.038 ns hold. Design-rule repair found 474 slew and
8 fanout misses, resized 291 cells and inserted 157 buffers; setup repair
ended at +0.020 ns, short of its 0.15 ns margin on one endpoint
(``u_kalman/rcp_x[2]``); hold repair reached +0.052 ns with 18 buffers. 976
nets changed and 3,273 were rerouted with those on SRAM pins and ports. Its
detailed route worked through the whole block, as in the ECO trial on P6,
and the kernel's out-of-memory killer stopped it 14 minutes into its first
pass (19,265 markers at 90%), at 11.3 GB, while the drc decks of two sign-off
runs, a second sign-off run and the own checks shared the machine's 48 GB.
P7b therefore wrote no database and has no sign-off figures. A detailed
route of this block needs about 11 GB, and sign-off's drc decks 3 to 5 GB
each for over three hours; they must not run beside each other.

DRC
---

The drc check was started on P7a's GDS on its own and stopped after an hour
and a half to free cores and memory, with one deck of six finished (its
rule set clean). On P6's GDS eight of the nine deck runs ended with no
violation (the longest after 4 h 52 min) and the ninth never started, since
the run's own process had been stopped by the out-of-memory killer. No drc
check has reported on either layout.

What the reports point to next
------------------------------

These follow from the figures above; none has been tried.

- ECO inside the routing session. Antenna rounds inside the routing session
  reroute only what changed (426 markers after their first pass in P7),
  while a detailed route started from a database read from disk reroutes
  the whole block. Extraction must still run in a session of its own, on the
  written database, with its SPEF read back into the routing session.
- The spine halves. Each half's buf_16 drives eight tap lines of about
  570 fF, which gives the 0.455 ns transition at slow at the tap pad buffers
  and part of the 0.643 ns skew.
- Trunk layers. 56 nets above the leaves carry more than pin-access wire on
  Metal2 or Metal3; the clock layer range reaches only the nets that the
  router classes as clock trunks.
- The forward filter. Its setup misses and slew misses are all inside the
  region that the routing-use map shows crowded, and its cells are about
  40,000 of the 117,930. Flow-side, global routing could keep less Metal2
  and Metal3 in reserve there; the RTL-side cure is a smaller filter.
