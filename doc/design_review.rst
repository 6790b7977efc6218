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
       final layout. Not met on P17 (1 of 1,591 nets) and P19 (2 of 1,550):
       a net took Metal3 through another net's window beyond 5 um of its own
       pins. P18 read 0 of 1,540. Since 404de21 a stage after the ECO round
       routes such nets again alone through their own windows; on a copy
       of P19's ECO database the trunk report then read 0 of 1,550, and on
       run P19b's final layout (P19 with that stage) it passes with 0 of
       1,550 in ``make signoff``'s clock checks

Review of the power recovery plan
---------------------------------

The plan to bring release 1.2's 91.4 mW to at most 73 mW was reviewed by
reading the tree stage, both modes' constraints, the release 1.2 records and
the kit's Liberty, without running anything. Each row was then covered by the
run or trial that it names. The breakdown is in ``runs/p14_power.rst``, the
tree trials in ``runs/c2_clock_power_trials.rst``, and the clean build of
the result in the release record of run P17.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The plan counted 2,000 to 2,500 ``buf_16`` clock drivers and 40 to
       50 mW for them. The 1,460 nets above the leaves have one driver each,
       about 30 mW, and a change of every driver to ``buf_4`` saves at most
       about 22 mW against the 18.4 mW needed. The SRAM item as written saves
       nothing, since the wrappers read in every enabled cycle without a
       write and the enable alone costs nothing.
     - high
     - The breakdown comes first, and the target is derived item by item
       from it, with the clones' fixed cost, the flops' clock pins and SRAM
       reads whose data is not used beside the drivers.
     - the breakdown of release 1.2's power by role, adding up to the total;
       the item-by-item plan in the record
     - P14's 335,190 instances fall into 60 groups that add up to sign-off's
       91.4055 mW within 1e-6 mW and reproduce its clock, sequential,
       combinational and macro figures. The tree builder's 1,412 buffers
       (all ``buf_16``) take 34.5 mW and its 744 dummy loads 3.5 mW; the
       flops' clock pins 21.6 mW and the clones 11.5 mW. All 17,098 SRAM
       reads of the workload are used. The plan in the record puts the tree
       items at about 23 mW and the clock gates for enable groups at up to
       14.5 mW, and it was written after the first tree trials. P17, with the
       tree items alone, reads 68.22 mW: the tree builder's buffers and
       dummy loads give 24.08 mW and the added leaf drivers cost 1.47 mW
   * - P2
     - The macros' hold on address and data at slow grows with the clock
       slew at their pins (0.88 ns at a sharp clock, 1.00 ns at 0.17 ns,
       1.14 ns at 0.33 ns). A small driver on a macro's clock passes the
       0.4 ns bar and adds 0.12 to 0.26 ns of hold on all 504 SRAM inputs.
     - medium
     - The clock slew at each SRAM clock pin stays at or below release
       1.2's, or the SRAM input delay cells are derived again.
     - SRAM clock-pin slew and SRAM input hold at slow, in the tree trial
       and the clean run
     - tree trial tE: worst SRAM clock-pin slew 0.104 ns at slow against
       0.113 ns for P14's tree at the same stage, so the delay cells were
       not derived again; the tree's repair placed 327 of them (398) and
       SRAM input hold at slow reads +0.093 ns (+0.123). P17: hold at
       slow +0.219 ns in sign-off (P14 +0.232), SRAM clock-pin slew
       0.105 ns at slow on the routed layout with sign-off's extraction (P14
       0.115 ns)
   * - P3
     - The worst hold path (+0.052 ns at fast) is a scan link from a
       register on tap 4 to one on tap 3, with the capture clock 0.174 ns
       late, and the plan let the fast skew rise to 0.6 ns. The same links
       are timed in ``shift``.
     - medium
     - Hold at every corner in both modes is a bar for the tree; the skew
       between neighbouring taps at fast stays near release 1.2's, taps are
       balanced at fast as well as slow, and hold cells count in the power.
     - hold at slow, typical and fast in both modes and the neighbouring-tap
       skew at fast, in the tree trial and the clean run
     - tree trial tE: neighbouring taps at fast 0.024 ns at worst (P14's
       tree 0.032), taps 3 and 4 within 0.005 ns; hold after the tree's
       repair +0.093, +0.078 and +0.050 ns at slow, typical and fast in both
       modes (P14's tree +0.123, +0.081, +0.039), with 53 hold buffers (95).
       P17: sign-off's hold +0.219, +0.122 and +0.050 ns at slow, typical
       and fast in both modes (P14 +0.232, +0.123, +0.052), with 52, 6 and
       5 hold buffers from the tree, the global route and the ECO round;
       on the routed layout with sign-off's extraction, neighbouring taps at
       fast differ by 0.049 ns at worst, taps 3 and 4 north (P14 0.038 ns,
       the same pair), 11 ps more than release 1.2's, and hold at fast
       fell by 1 ps
   * - P4
     - The tree stage stops unless it finds exactly 15 unit gates. A new gate
       clocked by a unit gate's output would be grouped as one of that
       unit's flops, and a buffer below a clone makes a net with no register
       pin, which the trunk report counts as a trunk net.
     - medium
     - New gates are siblings of the unit gates on the ungated clock, with
       the unit and group enables combined; the tree stage's count and tap
       assignment follow; no buffer below a clone.
     - tree stage and trunk report on the first layout with a new gate
     - not reached: no clock gate was added in this release, since the tree
       alone meets the goal. The leaf drivers that the tree stage adds sit
       above clones and group drivers, never below a clone. P17's tree stage
       found its 15 unit gates, and its trunk report selected 1,591 nets
       above the leaves (one over, a pin-access piece of Metal3 at 5.04 um
       from its pin, ``runs/p17_signoff.rst``)
   * - P5
     - Release 1.2 catches 26 of 30 mutants against a bar of 26. New or
       edited expressions are drawn again, and one new survivor fails the
       check, while the locked bench cannot take a better test.
     - medium
     - The mutant check runs on each RTL change before it enters the flow;
       a change whose survivors take a count below its bar stays out of the
       release, with its survivors and the tests they need recorded.
     - mutant check on each RTL change, before its layout
     - not reached: the release changes no RTL. P17's mutant check, on the
       released RTL, catches 26 of 30 and 17 of 20, as in P14

Review of the channel repairs
-----------------------------

The repairs of 5e95c1b (reopened side, dropped bursts, stray marks) were
reviewed after they were written, against the RTL, by working the cases of a
drop cycle by cycle (tag reuse, a drop beside a push, a pop, a run's end, a
tail or a refill, a drop during the CORDIC or an abort) and by a differential
scratch simulation: a good burst, one to three malformed bursts 2 to 7
cycles behind it, and a good burst, against the same stream without the
malformed ones, 400 seeds at two multipliers and 200 each at one and three,
with ``dec_ready`` random in half of them. Every seed gave the same beats, the
queue peaked at 3 and 447 forward updates were stopped. Overrun drops, drops
on a reopened side and a core reset during a purge were reasoned only. The
review showed one fault, which the repairs did not bring in (C1). A case at
the ports showed a second one later (C2), a burst shorter than a row on a
reopened side, which the review had not worked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - C1
     - A burst whose pilot run of 2L samples ends at a ``chn_sob`` is judged
       with the new burst's context. The new burst takes the dropped burst's
       tag and loads its context at the end of the ``chn_sob`` cycle, and the
       detector judges the run at the close one cycle later. With
       PILOT_HALF written from 3 to 2 while the first burst is open,
       BAD_PILOT_RUNS reads 1 instead of 0.
     - low (a counter of a dropped burst)
     - The detector judges a run that a close ends with the run length of
       the cycle before the close, when the context still held the closed
       burst's.
     - the errors run's close-context sequence: runs of 2L samples for the
       cut burst's n and for the cutting burst's, at n = (3, 1), (1, 3),
       (7, 2) and (2, 7)
     - passes on the RTL of 1eba167 (BAD_PILOT_RUNS +0 and +1 as the
       run's length gives, every cutting burst whole); before it the
       sequence read +1 and +0
   * - C2
     - A one-symbol burst that reopens a replaying side in its first two
       open cycles writes its only row, row 0, at its close, three cycles
       after ``chn_sob``, before the replay's reads have passed symbol 4.
       It is dropped as an overrun with ``dec_ready`` high.
     - high
     - The writer parks a burst's last row that meets the replay and writes
       it once the replay's lowest row has passed it or the replay has left
       the side. Only a row before the last drops a burst as an overrun.
     - the errors run's short-reopen sequence: Z of 2 samples from
       h + 2n - 8 to h + 2n + 4 and of 3, 4, 5 and 8 samples from
       h + 2n - 7 to h + 2n - 4, at n = 1, 3 and 7
     - passes on the RTL of 1eba167 (no side before h + 2n - 6, delivered
       whole from it on, DROP_OVERRUN 0); before it Z of 2 samples was an
       overrun at h + 2n - 6 and h + 2n - 5
