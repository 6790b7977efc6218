Forward filter on a sustained stream
====================================

``scripts/bench_trace.py --sustained 24`` sends back-to-back 1,024-symbol
bursts at the 32-symbol pilot period, 32 blocks each, 3,996 cycles apart. At
da97abf the forward filter fell behind and the queue overflowed::

    sustained: burst 1 from edge 268440, queue peak 2, last block updated 35 cycles after its measurement
    sustained: burst 2 from edge 272442, queue peak 4, last block updated 96 cycles after its measurement
    ...
    sustained: burst 11 from edge 308406, queue peak 8, last block updated 645 cycles after its measurement
    FIGURE forward_sustained_growth_cycles 61.0
    %Error: bdm_kalman.sv:1074: Assertion failed in bdm_channel_tb.dut.u_kalman.queue_overflow

Cause
-----

The probe gives 235 cycles for block 0 and 120 for every later block (from
the start of an update to the cycle after its end). The 32 updates of a burst
take 3,870 cycles alone and 4,055 beside the smoother of the burst before,
which takes both multipliers in 8 cycles of each 14-cycle step. The ROM's own plan gives the same 120 cycles, 117 of issue
and 3 to restart after END, and shows where they go.

The generator ordered each block in two stretches, split at JLAST. The head
(measurement update and the stores of words 0 to 5) took 30 cycles. It issued
only 10 of the block's 83 products, and the reciprocal unit sat idle after the
power's reciprocal, from cycle 16 to cycle 46. The tail then took 87 cycles. Its
first reciprocal waited 16 cycles for the timing information prediction, and
its four reciprocals ran back to back for 60 cycles (15 each, on the one
reciprocal unit). The three gain products after the last one came 9 cycles
later still, behind the products that the earlier reciprocals had released at
one a cycle. Block 0 adds FIRST, 116 cycles of which 105 are its seven
reciprocals in series.

So the loss was not the multiplier count. With two products a cycle the plan
still gives 116 cycles a block, because the reciprocal chain bounds the tail.
The block wasted about 30 cycles of reciprocal time in its head, since none of
the tail could move into it.

Fix
---

At 11bd586 the ROM generator orders each copy of a later block (valid and
missing) as one stretch from its entry to its END. The model's scheduler keeps
JLAST after the stores of words 0 to 5 and ahead of the stores of words 6 to
12, and orders JLAST and its predecessors first. The covariance, information
and gain work does not read the measurement, so it now fills the head, and the
first tail reciprocal starts 23 cycles into the block instead of 46. The work
that issues ahead of JLAST writes only registers that the next FIRST reloads.
The generator now stops if FIRST reads a register or an exponent register
before writing it, which it was seen to do with FIRST's load of QA removed and
with FIRST's first product reading E[4]. The model's program, and therefore
every result, is unchanged, and the generator still checks the ROM's program
against it.

That step gave 102 cycles a block but a latency of 595. The first product of
the valid copy had been put in the cycle of JNV, where FIRST's last product can
also issue, and the ROM's wait for it is shared by the paths from FIRST and
from END. At e9a0a32 the scheduler leaves that product slot to FIRST, which
gives 101 cycles a block and the old latency.

We did not change the arbitration. The smoother's step is 14 of its 16
cycles, so giving the filter a slot inside it would lengthen the step or the
latency. Two products a cycle would add a read-port pair, a rounding stage and
a write source for 4 cycles a block, and a shorter FIRST could save at most its
116 cycles once a burst.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - da97abf
     - e9a0a32
   * - valid block, missing block, block 0 (cycles, probe)
     - 120, 97, 235
     - 101, 94, 216
   * - last block of a burst (cycles, probe)
     - 35
     - 35
   * - burst of 32 blocks alone, with the older smoother (cycles)
     - 3,870, 4,055
     - 3,281, 3,472
   * - sustained growth a burst, queue peak, full at burst
     - 61 cycles, 8, 10
     - 0 cycles, 4, none
   * - contention run at period 32: queue peak, longest wait
     - 7, 783 cycles
     - 4, 389 cycles
   * - latency (last sample to first soft symbol)
     - 594
     - 594
   * - smoother step, sample rate
     - 14.0, 58.8 Msample/s
     - 14.0, 58.8 Msample/s
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - logic cells (block synthesis, signoff size)
     - 89,878
     - 90,140
   * - worst setup arrival of ``bdm_kalman`` alone, ideal wires
     - 5.61 ns
     - 5.73 ns

The figures at e9a0a32 come from ``scripts/bench_trace.py`` (all runs, its
self-test and ``--sustained 24``), from ``signoff run --only
design,bench,coverage``, ``--only mutants`` and ``--only size`` after ``make
synth``, all at -j 4, and from ``scripts/unit_timing.sh bdm_kalman`` on both
commits. The other figures at da97abf are those that the specification, the
README and the pending row give for it. The unit's worst path is the product rounding into
``product_result``, as before.

Surviving mutants
-----------------

Mutant all 33, a stuck bit 0 of the multiplier b port's register number in
its comparison with register 36, survives at e9a0a32. It makes a read of
register 37 through that port return register 36, and the program never reads
register 37 through that port (``port_in_set`` asserts it). The operands that
the port sends without a request are never multiplied into a result, so no
test can tell it apart. It was caught at da97abf, when the port reached a
different set of registers. The other survivors are those of the bench review.
Mutant all 29 now sends a dropped tail to words 354 to 361, which write no
state word, only registers that FIRST reloads.

Not run
-------

No layout or block timing was made from this RTL by the time of its merge.
Runs P10 and P11 hold the older ROM. Gate-level simulation, equivalence and
the other sign-off checks were not run.

A layout of this RTL (P12, flow of 072826b, 8 threads) was then started. Its
placement reads -0.016 ns of setup at slow (P11: +0.092 ns). Its tree stage
stopped on its own leaf-driver check::

  [INFO FLW-0514] 3 leaf drivers farther than 60.0 um from a flop held at their flops' middle and legalised again
  [ERROR FLW-0408] 1 of 4263 leaf drivers farther than 60 um from a flop, worst 60.7 um (clock_group_140_buffer)

The driver feeds two flops of sample bank 5, 37 um apart, in front of the
bank's pins. Scratch runs of the tree stage on the same placement showed the
cause. Pulling back to the point nearest the farthest flop instead of the
flops' mean gave the same 60.7 um, and so did leaving the hold-cell reserve
free for the pull-back. With the pull-back repeated, the second round held
one driver and the third two, and none was left over 60 um (worst 58.9 um):
each round's legalisation had pushed another driver out of reach. At 8af0a47
the tree stage repeats the pull-back until none is left or four rounds have
passed, and P12's tree stage was started again with it. The stage then
passed its check after four rounds (worst 58.9 um), with 15 unit clock gates
cloned into 3,591. After the tree's repair (398 delay cells at SRAM inputs,
95 hold buffers) P12 reads +0.086 ns of setup and +0.050 ns of hold
(P11: +0.026 and +0.051 ns), with 2 leaf drivers over 60 um (worst 65.9 um),
which that stage reports as a warning. Its routing stage read +0.075 ns
after the global-route repairs (P11: -0.112 ns), and its detailed route took
49 minutes and left 0 markers. On the flow's extraction scaled to slow the
routed database reads +0.131 ns of setup and +0.026 ns of hold at fast (P11:
-0.010 and +0.034 ns). Its ECO round had made its repairs (+0.131 ns, hold
+0.053 ns at fast) and was in its detailed route when this was written, so
P12 had no sign-off run then. Its ECO rounds and sign-off runs are in
``p12_closure.rst``.
