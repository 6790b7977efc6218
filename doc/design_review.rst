Design review
=============

The plan of ``bdm_channel`` was reviewed before any design work by working
concrete cases through it and recomputing its budgets. A second review of the
plan added six cases. Each row below is a fault that a review showed with a
failing case, and the fix as the design now stands. The Specification
describes the fixed design. A later change to the architecture is reviewed the
same way and adds its rows here.

The result column names the commit or run that produced it. The bench
results are those of run P14's sign-off run, the layout of release 1.2, whose
RTL (e9a0a32) and testbench (16f006d) are those of the release. Its bench
check passed 16 of 16 items on the RTL, and its gate-level runs passed on
both netlists (24 of 24 items). The sequences quoted below were read in that
run's bench logs, which equal those of run P13 (release 1.1) line for line
but for the checkout's path and the wall time. Release 1.0's run P11 (RTL 8f0e640) passed the same 16
items, and so did the earlier runs of ``signoff run --only
lock,design,bench`` at 8d91105 and 516b223.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - With a replay of one sample per cycle, a 1,024-symbol burst ending at
       cycle 0 keeps its side until about 2,600. The 256-symbol bursts behind
       it fill the other side by 1,024. The bursts starting at 1,024 and
       2,048 find no side and are dropped.
     - high
     - The replay reads four samples in one cycle and sends one soft symbol per
       cycle. The writer writes a row of four samples one cycle in eight and may
       reopen the side in replay, writing only below the lowest row that the
       replay still needs.
     - ``+test=workload`` (no drop, sample rate), ``+test=stall`` (exactly one
       counted drop)
     - passes in run P14: no drop, 58.8 Msample/s; the stall run drops bursts 2 and 12 and passes
   * - R2
     - ``dec_ready`` is registered like the other inputs. The decoder lowers it
       for one cycle while a beat is valid, the block sees this a cycle late,
       and the beat is lost or sent twice.
     - high
     - ``dec_ready`` drives the output and skid register enables directly within
       its 3.4 ns budget, and the pipeline stalls on the registered copy.
     - ``+test=ready``
     - passes in run P14
   * - R3
     - With one shared configuration, a change of pilot period from 32 to 64
       while one burst replays and the next is written gives the replaying
       burst the wrong block spacing and slope scale, and smooths the written
       burst at a period other than that of its pilots.
     - high
     - Each burst copies the configuration, with the reciprocal of the period,
       into its own context at ``chn_sob``, and every unit reads the context of
       its burst.
     - ``+test=ringcfg``
     - passes in run P14
   * - R4
     - With a toggle crossing for the configuration, a ring reset alone clears
       the toggle and the core copies reset values on the false edge. After an
       even number of writes, a core reset alone sees no edge and runs on reset
       values.
     - high
     - A four-phase request and acknowledge. The core acts only on a rising
       request and commits only if the request is still high three cycles after
       the capture. A ring reset alone leaves the core's copy, and after its own
       reset the core asks for a full copy and opens no side until it arrives.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``,
       ``+test=reset_sweep``
     - all four pass in run P14
   * - R5
     - The first symbol at an instant of 0.4 sample needs sample -1, which wraps
       to an older burst's sample in bank 3. The last symbol of a 1,024-symbol
       burst needs sample 2,048, which wraps to word 0.
     - medium
     - Farrow taps outside the burst's samples read as zero, in the RTL and in
       the model.
     - ``+test=edges``
     - passes in run P14
   * - R6
     - A ``chn_sob`` followed by 600 samples and another ``chn_sob`` without
       ``chn_eob`` leaves the side in writing for ever, and after two such
       bursts every burst is dropped. Samples past 2,048 and a 33rd pilot
       block wrap onto the start of the burst.
     - high
     - The writer closes a burst at ``chn_eob``, at a new ``chn_sob`` or at the
       length limit, and a burst not closed by ``chn_eob`` within the limits is
       dropped whole with its claim released. Stray marks and bad pilot runs
       are ignored and counted. The ring clamps the period and the length
       limit.
     - ``+test=errors``
     - passes in run P14, counters exact
   * - R7
     - SRAM input hold at slow is 0.85 to 1.04 ns at sharp slews. A flop at the
       bank launches in about 0.39 ns, which leaves about -0.6 ns on each of the
       504 inputs. The plan had counted only the fast corner.
     - medium
     - Each bank's clock is tapped up to 0.3 ns ahead of its interface flops
       within the 0.6 ns skew, one delay cell per input covers the rest, and
       room for them is kept in front of the pins.
     - routed timing, hold at slow and fast on every SRAM input, with the
       delay-cell count in the run record
     - met at sign-off on run P14: hold passes at slow, typical and fast (+0.232, +0.123 and +0.052 ns), with no SRAM input among the worst. The tree stage put 398 delay cells in front of the SRAM inputs and 95 hold buffers elsewhere, the routing stage 277 delay cells at SRAM inputs and reset synchronisers and 3 hold buffers, and the ECO round 4 hold buffers. Run P6, with the tree stage's cells only, missed by up to 0.158 ns at banks 6 and 7 after routing
   * - R8
     - The band between the two state stores is about 0.25 mm2, and the Kalman
       unit, multipliers, smoother, reciprocal, ring and state-store interface
       need about 0.26 mm2 of cells.
     - medium
     - The Kalman group takes the band from the west edge to about x = 1,300 um
       at about 65% density.
     - first placement, density map and layout picture in the run record
     - closed with a different fix, since the Kalman group's cells are about three times the plan's: the corrected plan lets the group fill about half of the strip, and the routing stage estimates with layer RC fitted to the extraction and repairs slew with a margin, and the ECO round repairs on the extraction. Run P14's routing-use map has 96.9% of the 20 um tiles under 40% of their Metal2 to Metal5 tracks, 8 tiles from 55 to 70% and none above, and its sign-off run finds no slew, capacitance or setup miss anywhere

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - Burst A (period 32) replays from side 0 while the ring changes the period
       to 64. Burst C then reopens side 0 and writes that side's only context,
       so the rest of A is replayed with the new period. If ``dec_ready`` holds
       A back, C's smoother can also overwrite smoothed states that A has yet
       to read.
     - high
     - A configuration context for each burst tag (four tags), so the
       replaying and the newer burst on a side keep their own. A new burst's
       smoother is held until the older replay on its side has ended.
     - ``+test=ringcfg``: a 1,024-symbol burst at period 32 replays while a
       burst at period 64 reopens its side. ``+test=stall``: a burst at
       period 32 reopens the side of a 1,024-symbol burst at period 64, and
       ``dec_ready`` holds that replay until 2,000 cycles after the newer
       burst has closed. The testbench derives the sides from the port events
       and fails the run when the sequence is not reached.
     - both pass in run P14 and report the sequence (ringcfg bursts 17 and
       19, stall bursts 13 and 15, every beat of both right). The bench trace
       finds the same reopenings in the burst controller and, in stall, the
       newer smoother held from edge 28,897 until the replay ended at 31,340
   * - S2
     - A replays from side 0, B waits on side 1, and C reopens side 0 and
       closes. Burst D finds no free side and reopens side 0 again, writing
       over C before it has replayed. A malformed C would also free side 0
       under A's replay.
     - high
     - Two claims per side, the replaying burst and one newer burst. Only a
       side whose one claim is its replaying burst is reopened, and D is
       dropped and counted. A drop releases only its own claim.
     - ``+test=stall``: bursts of 1,024, 256, 32 and 64 symbols back to back,
       where the fourth must be dropped for no side. ``+test=errors``: a
       burst reopens the side under a replay and is malformed, once too short
       and once cut by the next ``chn_sob``, and the next burst reopens the
       side again. Both runs fail when the sequence is not reached.
     - both pass in run P14 and report the sequence. Stall drops burst 12 as
       DROP_NO_SIDE while bursts 9 and 11 share a side and 10 waits. Errors
       drops bursts 20 and 24 and delivers 21 and 25 on the same side, and
       the replays of 18 and 22 beneath them come out whole. The bench trace
       confirms each in the burst controller
   * - S3
     - No final check applies the 4% aging term. An SRAM read path with
       0.10 ns of slack at the 1.05 late derate fails by about 0.16 ns at 1.09,
       yet every sign-off check passes.
     - high
     - The committed SDC of every mode carries the 1.09 late cell derate, and
       the sign-off timing reads that SDC. Its setup check thus includes the
       aging term.
     - sign-off timing run, setup in ``func`` and ``shift`` at slow
     - SDC carries 1.09 in both modes; sign-off's sdc check passes in run P14 (23 of 23 items), and its setup at slow, with the aging term, passes with +0.088 ns
   * - S4
     - A legal burst of 1,024 symbols at period 32 has 32 pilot blocks. A close
       at the 32nd block comes at symbol 999 at the latest, before its
       ``chn_eob`` at 1,023, so the burst is dropped.
     - high
     - Without ``chn_eob`` a burst closes only at its 2 x LEN_MAX-th sample or
       at a new ``chn_sob``. There is no close by pilot block, since the ring
       clamps make a 33rd block impossible.
     - ``+test=latency`` (a 1,024-symbol burst at period 32 closed by
       ``chn_eob``), ``+test=errors`` (an overlong burst)
     - latency passes in run P14 with 32-block bursts delivered
   * - S5
     - A ring reset during the copy that follows a core reset makes the core
       discard the copy and clears the ring's record of the request. Both sides
       then wait, and every burst is dropped until software writes the
       configuration.
     - high
     - The core holds its copy request until a copy is committed, and the ring
       serves a request that is pending when its reset ends.
     - ``+test=reset_sweep``, ``+test=reset_both``
     - both pass in run P14
   * - S6
     - One clock gate drives some 400 flops through two or three buffer levels.
       Its clock pin counts as a skew sink and leads its flops by the gate and
       those levels, beyond the 0.6 ns skew limit, and balancing cannot remove
       the difference.
     - medium
     - The flow clones each unit's clock gate near its flops, so that no gate
       drives more than one buffer level, with room for the clones and their
       enable buffers kept before the outline is fixed.
     - clock tree run, insertion and skew over every sink at every corner
     - met in run P11: the tree stage clones the 15 unit clock gates into
       3,556 gates near their flops, and the own clock checks on sign-off's
       extraction pass in both modes, with ``core_clk`` skew 0.500 ns at slow
       and 0.217 ns at fast over 16,430 sinks, gate clones among them

Review of the trunk routing change
----------------------------------

The trunk routing of the clock plan (the clock nets above the leaves routed
first through windows in Metal2 and Metal3, then held as fixed wiring) was
reviewed by reading the flow scripts, the kit's LEF and the router's source.
T1, T3 and T4 rested on reading alone, so each was tried on run P13's
global-routed database before any change to the flow. The trials and their
figures are in ``runs/trunk_trials.rst``. The scheme became a stage of the
flow at cfbfa39, and run P14, a clean build of that commit, covers every
row (``runs/p14_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - A fixed Metal5 trunk segment 0.40 um wide is read back by the detailed
       router at the layer's default 0.20 um, and the router checks rule
       spacing only against shapes that are not fixed. A signal on the next
       track then sits 0.12 um from the trunk against 0.21 um (0.18 um on
       Metal4), with no router marker.
     - high
     - Every detailed route after the trunk stage runs with temporary Metal4
       and Metal5 blockages over each trunk wire grown by the double spacing.
     - a signal route beside the reloaded fixed trunks, then the kit's DRC
       deck; the spacing from every trunk shape to other nets
     - trial on P13: the signal route with 0.42 um keep-outs left 0
       markers, the nearest metal is 0.443 um from a rule-width trunk wire
       and 0.530 um from a tapered piece, and the kit's main rules find 0
       markers inside a 400 um window with fill. P14: the detailed route
       with 35,822 keep-outs left 0 markers, the trunk report's spacing
       check passes on the final layout (nearest 0.443 and 0.530 um), and
       sign-off's DRC (the kit's main rules) passes on the whole GDS. The
       same route without keep-outs, on P14's trunk database, left 0 router
       markers and 63 trunk shapes below their spacing, signals 0.120 um
       from a trunk on Metal5 and 0.180 um on Metal4
   * - T2
     - The ECO round destroys the wire of every net that is not special, so
       the fixed trunks are lost and rerouted from their guides, as in runs
       P11 and P12c (63 and 80 nets over).
     - high
     - The round destroys only wires that are not fixed, and the trunk report
       checks that each trunk net's wires are the ones the trunk stage wrote.
     - the ECO round on the trunk layout; the trunk report on the final
       layout
     - ECO trial on P13: exactly the 1,460 trunk nets kept their wires, and
       its detailed route left them unchanged. The trunk report compares
       the wires with the trunk stage's shapes and fails on a rerouted
       copy. P14: the round kept exactly the
       1,460 fixed wires, and the report reads 0 of 1,460 trunk nets off the
       trunk stage's wires on the final layout
   * - T3
     - A group driver's input with 81 to 90 um of Metal4 passes the antenna
       limit in the trunk stage, but the ECO round's antenna repair, with its
       10% margin, adds a diode, marks the net dirty and reroutes it as an
       ordinary net. Repairing antennas in the half-routed trunk session
       instead leaves rough wires on every signal net.
     - high
     - The trunk stage holds each trunk net to 0.9 of every ratio, places any
       diode before the trunk route with a window over its pin, and each
       later antenna round must leave the trunk nets untouched: the ECO
       round writes back any trunk wire that its repair drops, from the
       trunk stage's record, and stops on a trunk net whose pins changed.
     - the trunk stage's antenna check; a check after each ECO antenna round
     - trunk stage on P13: 3 gates over 0.9 in the first pass (worst 1.347),
       0 after 3 diodes were placed first (worst 0.896). ECO trial: the first
       antenna round changed two trunk nets, which meet at one buffer, and
       the round's check stopped it; two more trials with every trunk cell
       held changed the same two. The cause: in the round's session the
       repair's incremental global route drops the wire of each net it
       routes again, 218 nets besides those given diodes, three trunk nets
       among them, with their pins and cells unchanged (none in a new
       session on the same database). The round now writes such a trunk
       wire back from the trunk stage's record and checks pins and shapes
       after each repair and route. ECO trial with that change: 3 wires
       written back in the first of 3 antenna rounds, 0 markers, 0 antenna
       nets, trunk report passes on its database. P14: the same 3 wires
       written back in the first of 3 antenna rounds, 0 markers, sign-off's
       antenna check passes, and every trunk net keeps the trunk stage's
       pins and shapes
   * - T4
     - Setting only the net's wire type to fixed leaves the first path
       routed, so the router may rip the trunks up. Writing the net type as
       fixed makes the global router stop on an existing wire (GRT-221) in
       the ECO round. A rewrite that drops the router's patches leaves Via1
       pads of 0.058 um2 against the 0.144 um2 minimum area.
     - high
     - Each path is written again as fixed with its rule marks and patches,
       the net type stays routed, and the result is compared shape for shape.
     - the trunk stage's own comparison; DRC at sign-off
     - trial on P13: the 46,309 shapes and every decoded entry of the 1,460
       nets equal the router's, and the comparison fails on a damaged copy.
       After the signal route all 64,407 paths are still fixed. P14: the
       trunk stage's comparison passed in its second pass, and sign-off's
       DRC (the kit's main rules) passes on the whole GDS
   * - T5
     - The ``ring_clk`` pin lies outside the core, a window serves any trunk
       net that passes, the router tapers rule wires near pins, and the
       earlier probe kept 1,441 nets where the report reads 1,460.
     - low
     - Block over the whole die, select the nets by the report's own rule,
       and hold tapered pieces to the kit's spacing in the spacing check.
     - the trunk report on the final layout
     - the report and the trunk stage select the nets with one procedure,
       and both read 1,460 on P13. The trunk report passes with 0 of 1,460
       after the trial's signal route. The trunk report holds tapered
       pieces to the kit's 0.21 um and rule-width wire to 0.42 um, and
       fails on a signal 0.12 um from a trunk. P14: 1,460 nets selected,
       0 off Metal4 and Metal5, nearest metal 0.530 and 0.443 um on the
       final layout
