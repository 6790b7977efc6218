Bench: smoother step, forward-filter backlog, review cases S1 and S2, mutants
=============================================================================

This record covers testbench work on the RTL frozen at a650069, which did not
change. The bench runs were made with ``signoff run --only lock,design,bench``,
coverage and mutants with ``signoff run --only coverage,mutants``, both at
4 jobs, and the internal traces with ``scripts/bench_trace.py``. That script
builds the same testbench with a probe bound into the block
(``scripts/bench_probe.sv``) and reads the block's own events: opens and
closes with their tag and side, forward updates and the measurement queue,
smoother steps, replays and the smoother hold. Sign-off's bench may not reach
inside the block, and the netlist runs have no such names, so the testbench
itself works only from the ports.

.. list-table::
   :header-rows: 1

   * - figure
     - before (fb06980)
     - after (516b223)
   * - ``bench_smoother_step_cycles``
     - 10.433
     - 14.000
   * - ``bench_latency_cycles``
     - 594
     - 594
   * - ``bench_sample_rate_msps``
     - 58.8
     - 58.8
   * - forward queue peak, contention run at period 32 (bench trace)
     - not measured
     - 7 of 8 entries
   * - longest wait of a measurement for the end of its update, same run
     - not measured
     - 783 cycles
   * - back-to-back 32-block bursts at period 32 (bench trace, 24 sent)
     - not run
     - queue full at the 10th, overflow at the 12th (fails)
   * - review cases S1 and S2 reached, as the bench reports them
     - not checked
     - all four sequences, each confirmed in the trace
   * - mutants caught, all and control (after: at 7a196a5)
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - lines and branches covered (after: at 7a196a5)
     - 100% of 3,114 and 1,498
     - 100% of 3,114 and 1,498
   * - RTL simulation time of the 12 runs
     - 11.3 s
     - 13.0 s

Smoother step
-------------

The figure was the latency difference between the 32-block and the 2-block
bursts over 30. The trace shows why it read low. The 2-block burst's last
update starts 108 cycles after its measurement, because the filter is still
in the 235-cycle update of block 0, so its latency of 281 cycles holds a wait
that the long burst does not have. The latency case now adds two bursts of 16
blocks, and the figure is (L32 - L16) / 16. Both bursts start their last
update one cycle after its measurement::

   latency: burst 1, 32 blocks, 594 cycles; last block updated 1 cycles after its measurement; smoothing 477 cycles from edge 7856
   latency: burst 5, 16 blocks, 370 cycles; last block updated 1 cycles after its measurement; smoothing 253 cycles from edge 24392
   latency: every smoother step 14 cycles; (L32 - L16) / 16 = (594 - 370) / 16 = 14.000; bench figure 14.000

Every step of every smoothing in the run is 14 cycles, and the script fails
when the bench figure differs from the traced step. Its self-test changes the
figure by one cycle in a copy of the log and sees it fail.

Forward-filter backlog
----------------------

In the contention run at period 32 the measurement queue held at most 7 of
its 8 entries: four blocks of a long burst still waiting when a 2-block burst
added its two measurements and its end entry. The longest wait from a
measurement to the end of its update was 783 cycles, for block 0 of a burst
that arrived during the smoother of the burst before. The run keeps up, with
one entry to spare.

The same run also shows that the backlog carries from one long burst to the
next. We therefore sent 24 back-to-back 32-block bursts at period 32, which is
1,024-symbol bursts at the full input rate (``+sustained=24``, only through
the trace script)::

   sustained: burst 1 from edge 268440, queue peak 2, last block updated 35 cycles after its measurement
   sustained: burst 5 from edge 284430, queue peak 5, last block updated 279 cycles after its measurement
   sustained: burst 10 from edge 304410, queue peak 8, last block updated 584 cycles after its measurement
   %Error: bdm_kalman.sv:1074: Assertion failed in bdm_channel_tb.dut.u_kalman.queue_overflow: 'assert' failed.

The bursts come 3,996 cycles apart. The 32 updates take 3,955 cycles (235 for
the first and 120 for each other), and the smoother of the burst before has
priority on the multipliers for 477 cycles at the start of each burst, which
costs the filter about 100 more. Each burst therefore ends 61 cycles further
behind. The design does not keep up with this stream. It is listed as
``forward-sustained`` in the pending list. The stream is not part of the
sign-off runs, because a failing run would stop sign-off's coverage, mutant
and gate-level checks as well.

Review cases S1 and S2
----------------------

Which side a burst takes is not seen at the ports. The testbench derives it
from the side rules. Burst C finds the replay of burst A on one side when A's
header has been valid and at least 64 of its beats are still to come, and the
burst B between them waits on the other side when B opened more than 40 cycles
before A's header and every older burst had left. C then can only reopen A's
side. The bounds are 8 cycles from a sample to the open decision, 32 cycles
from a replay's start to its header at an idle output, and 64 beats in the
output pipeline after the last read. The trace shows 16 cycles for the last
two at the full output rate.

New groups in the cases reach the sequences:

- ringcfg: a 1,024-symbol burst at period 32, a 128-symbol burst written at
  period 64, and a 256-symbol burst at period 64 that reopens the first one's
  side (S1, another period).
- stall: 1,024, 256, 32 and 64 symbols back to back, in which the fourth burst
  finds no side (S2). Then a 1,024-symbol burst at period 64, a 256-symbol
  burst, and a 400-symbol burst at period 32 that reopens the first one's side
  while ``dec_ready`` holds the replay until 2,000 cycles after it has closed
  (S1, held replay).
- errors: a 400-symbol burst, a 40-symbol burst, and a reopening burst that is
  malformed, once too short and once cut by the next ``chn_sob``. The next
  burst reopens the side under the replay (S2, malformed).

The runs fail when their sequence is not reached. The first versions of the
stall and errors groups left too little of the replay for the fourth burst,
and the runs failed as they must::

   FAIL 273500.2 ns sequence: stall: S2, a burst with no side behind a reopening burst, was not reached
   FAIL 330093.7 ns sequence: errors: S2, a malformed reopening burst, reached 1 times of 2

At 516b223 every sequence is reached, and the trace finds each one in the
burst controller::

   SEQUENCE S1 period: burst 19 at period 64 reopened the side of burst 17 at period 32; both whole
     trace: burst 19 opened at edge 23145 on side 0, reopened 1, period 64; burst 17 period 32, replay done at edge 23855
   SEQUENCE S1 held: burst 15 closed at edge 28832, burst 13 still replaying 2000 cycles later; both whole
     trace: burst 15 filtered by edge 28896, held from edge 28897, smoothed from edge 31341; burst 13 replay done at edge 31340
   SEQUENCE S2 no side: burst 12 found burst 9 and burst 11 on one side, burst 10 on the other; dropped
     trace: burst 12 refused at edge 19803; burst 11 on side 0 over burst 9, whose replay was done at edge 19968
   SEQUENCE S2 malformed: burst 24 dropped at edge 36048, burst 25 reopened the side under burst 22; both whole
     trace: burst 24 reopened side 0 at edge 35889, dropped at edge 36049; burst 25 reopened it at edge 36049; burst 22 replay done at edge 36190

In the cut case the new burst reopens the side in the cycle of the drop, as
the specification's side claims require.

Surviving mutants
-----------------

``signoff run --only mutants`` at fb06980 left four survivors of 30 and three
of 20. At 7a196a5 (the same draw, since the RTL is unchanged) one of them is
caught. Each survivor was also run by hand on all 12 runs with sign-off's
mutated netlist and the bench of 7a196a5, and each passes every run but the
one named below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - all 8
     - ``product == 4'd2`` inverted in the smoother's ``row_last`` for the
       second multiplier slot
     - No test can tell it apart. Products 1, 4 and 7 then also end their
       rows, so rows 0 to 2 are finished once with two of their three
       products and again one cycle later with all three. The partial sum
       stands in ``forming`` for that cycle only, and ``forming`` is read only
       at the end of the step, 13 cycles into it. Had the first slot's copy
       been changed, row 0 would never get product 2 and every burst would
       fail.
   * - all 16
     - clock of context gate 2 inverted
     - Caught at 8badaf3 by the errors run. The context then loads half a
       cycle early, in the cycle of the open, and the detector, which is
       still judging the last sample of a burst cut by ``chn_sob`` with the
       same tag, reads the new burst's pilot length. New groups cut a burst on
       the sample after a whole pilot run with another PILOT_HALF for the
       cutting burst, once for each of the four tags: ``FAIL counters: end of
       case: BAD_PILOT_RUNS reads 3, expected 2``.
   * - all 17
     - ``chn_valid_q`` not reset
     - No test can tell it apart. The writer reads it only together with
       ``chn_sob_q``, ``chn_eob_q`` and ``chn_pilot_q``, which are reset, or
       with an open burst, which a reset ends. A held valid without marks in
       the idle writer is an unmarked sample outside a burst, which changes
       nothing and is not counted. The staging registers that it loads take
       their reset values.
   * - all 29
     - bit 3 of the forward filter's tail target stuck at 0
     - Timing only. When a burst's end entry arrives during the speculative
       tail of its last block, the filter runs words 354 to 361 instead of
       jumping to DONE at 362. They write word 10 (a smoother gain) of the
       burst's last block, which no unit reads, and registers that FIRST
       reloads. The first symbol comes 3 cycles later, in 7 of the 20 bursts
       of the edges case whose end mark moves across the last block (136
       against 133 cycles), with every beat the same. The specification
       bounds the latency and does not fix it to the cycle, so no test
       written from it can tell the two apart.
   * - control 90
     - ``arrive_valid[3]`` stuck at 1 in the trajectory generator's capture
     - No test can tell it apart. The next-block register then reloads
       ``d1_tau`` in every clocked cycle from the last word read on its side.
       That is the word it already holds, unless another unit reads the same
       side's state store between the fetch and the load. The forward filter
       only writes, and the smoother is held while a replay holds its side
       (case S1). The bench trace checks that no smoother read meets a replay
       on its side, and none does in the 12 runs.
   * - control 94
     - forward filter's ``read_alu_valid`` not reset
     - No test can tell it apart. A value held through a core reset gives one
       adder write into register 0 (TH), the destination that the reset gives
       the read stage, and FIRST writes TH before any read of it.
   * - control 99
     - replay ``done`` not reset
     - No test can tell it apart. ``done`` goes only to the burst controller.
       Held through a core reset, it frees tag 0, which the reset has freed,
       and clears the replay's busy flag, which the reset has cleared. The
       burst controller opens nothing in that cycle, since the core opens no
       side before a configuration copy has been committed.

At 5e95c1b, which repairs the reopened side, the drops and the stray marks,
``signoff run --only mutants`` caught 26 of 30 and 17 of 20. The survivors
are all 8, all 17, control 90, control 94 and control 99 above, the tail
target as all 30 (all 29 above), and one new one.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - all 28
     - bit 3 of the count of entries that a drop removes from the forward
       filter's queue stuck at 0
     - Not reached. The bit is set only when all eight entries belong to the
       dropped burst. A burst's entries come at most one per 128 cycles, and
       the filter falls behind only while an older burst's smoother holds the
       multipliers (477 cycles at 32 blocks) and in a FIRST (216 cycles), so
       by this count, which is reasoning and not a proof, the queue holds no
       more than six entries of one burst. The contention run peaks at 4
       entries. The mutant was not run by hand on the bench.

At b4f5fb1, whose RTL (1eba167) parks a burst's last row that meets the
replay and judges a run ended by a closing ``chn_sob`` with the closed
burst's run length, ``signoff run --only mutants`` caught 26 of 30 and 17 of
20. The survivors are the same changes as at 5e95c1b under new numbers: all
9 (all 8 above), all 17, all 28, all 31 (the tail target, all 29 above) and
control 90, 94 and 100 (control 99 above). The context gate's inverted clock
(all 16) is still caught by the errors run, where the early load reaches the
run length that the detector keeps for the close. With the bench of 1eba167
the new ``late_park`` condition with ``ends`` inverted (control 95) survived;
the short-reopen sequence of b4f5fb1 catches it. A first version of the
detector's repair copied P, n and the pattern at each open. Its mutant check
caught 25 of 30, because all 16's early load then reaches no reader.

Sign-off runs its mutants from random initial values, and the reset runs reset
the core in mid-burst, mid-smoothing, mid-replay and at each cycle of a
transfer. The three reset mutants pass all of them.

Not done or not checked
-----------------------

- The sustained stream fails and stays open. No RTL change was made.
- The port-level bounds of the side derivation rest on the specification's
  pipeline figures and on the trace. They were not checked on the netlist.
- Mutant 29's timing difference was measured only in the edges run.
