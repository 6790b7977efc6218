Microarchitecture
=================

This note fixes the unit boundaries, the internal interfaces and the number
formats of ``bdm_channel``. The plan gives the units and the memories. Here we
settle what crosses between them, so that the reference model, the RTL units
and the testbench agree bit for bit.

Notation
--------

A fixed-point value written Qm.f has m integer bits, the sign included, and f
fraction bits. Every value is two's complement. "Round" means add half an LSB of
the result and shift right arithmetically, so ties go up:
``round(x, s) = (x + (1 << (s - 1))) >>> s`` for ``s > 0``. "Saturate to n bits"
clips to ``[-2^(n-1), 2^(n-1) - 1]``. A phase wraps and never saturates.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - width
     - format and unit
   * - sample, I and Q
     - x
     - 16
     - Q16.0
   * - phase
     - theta
     - 24
     - Q0.24 cycles, wraps
   * - frequency
     - omega
     - 24
     - Q0.24 cycles per pilot period
   * - Doppler rate
     - alpha
     - 24
     - Q(-4).28 cycles per pilot period squared
   * - timing offset
     - tau
     - 24
     - Q3.21 samples
   * - timing drift
     - delta
     - 24
     - Q(-2).26 samples per pilot period
   * - period reciprocal
     - recip_p
     - 24
     - round(2^27 / P), P in symbols
   * - squared period reciprocal
     - recip_p2
     - 24
     - round(2^32 / P^2)
   * - trajectory phase and its slopes
     - theta_s, d1_theta, d2_theta
     - 32
     - Q0.32 cycles, cycles per symbol, cycles per symbol squared
   * - trajectory timing and its slope
     - tau_s, d1_tau
     - 32
     - Q3.29 samples, samples per symbol
   * - Farrow fraction
     - mu
     - 12
     - unsigned Q0.12 samples
   * - sine and cosine
     - c, s
     - 14
     - Q1.13, round(8191 x cos)
   * - soft output
     - I, Q
     - 10
     - Q10.0, saturated

The covariance, gain and noise values of the Kalman unit use the 24-bit
register file described below. Their scaling is set by the microprogram, which
is the reference model's definition of the forward update.

Bursts, tags and contexts
-------------------------

Each burst in flight holds one of four tags (0 to 3). Tags are handed out in
order at ``chn_sob``, so the oldest burst always has the lowest tag modulo 4.
At most three bursts are in flight: one replaying, one complete and waiting,
and one being written. A tag holds a descriptor and a configuration context.

.. list-table:: Burst descriptor
   :header-rows: 1

   * - field
     - width
     - meaning
   * - state
     - 3
     - free, writing, filtering, smoothing wait, smoothing, ready, replaying
   * - side
     - 1
     - side of the sample and state stores
   * - symbols
     - 11
     - S, 1 to 1,024, known at close
   * - blocks
     - 6
     - K, pilot periods started in the burst, 1 to 32
   * - sequence
     - 4
     - burst number modulo 16, counted over delivered bursts

The context is a copy of the core's shadow configuration, taken in the cycle
of ``chn_sob``. It holds the pilot period P, the pilot half length n, the pilot
pattern, recip_p, recip_p2, the noise settings, the timing-detector gain and the
output shift. A ring write never reaches a burst in flight, whatever its stage.

Each side has two claims: the replaying burst and a newer burst. A side is
free when it holds neither. At ``chn_sob`` the burst controller opens a free
side (side 0 first). If no side is free, it reopens a side whose only claim is
its replaying burst, once that replay has taken its first trajectory point.
Otherwise the burst is dropped whole and counted. A drop releases only the
dropped burst's claim.

The replay takes its first point 2n + 10 cycles after it starts, and the
writer's first full row of the new burst comes at least seven cycles after
the open. By then the reads have passed symbol 4 and the lowest row still
needed has left row 0, so the writer stays behind unless ``dec_ready`` holds
the replay back. A side opened any earlier would drop its burst as an overrun
with the decoder ready.

A burst of two or three samples writes its only row at its close, three or
five cycles after the open, while the replay may still need row 0. The
writer parks a last row that meets the replay, with its side and address,
and writes it in the first cycle without a row write of its own once the
replay's lowest row has passed it or the replay has left the side. The parked
burst's own replay starts only after that, so it always finds its row. Only a
row before a burst's last drops the burst as an overrun.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``bdm_channel``
     - top: port registers, units, wrappers, clock gates, reset synchronisers
   * - ``bdm_burst_ctl``
     - descriptors, contexts, side claims, scheduling of smoother and replay, status counters
   * - ``bdm_writer``
     - input framing, row assembly, sample-store writes, closing rules, pilot runs
   * - ``bdm_ped``
     - pilot correlation, CORDIC phase, Gardner sum, signal power, one measurement per block
   * - ``bdm_mulu``
     - ``KAL_MULTS`` 24 x 24 signed multipliers, three stages, smoother before forward filter
   * - ``bdm_recip``
     - normalised reciprocal, exact to the definition below
   * - ``bdm_kalman``
     - microprogrammed forward filter, measurement queue, state-store writes of words 0 to 12
   * - ``bdm_smoother``
     - hard-wired backward recursion, words 13 to 15
   * - ``bdm_traj``
     - per-symbol phase and timing by running sums, block prefetch
   * - ``bdm_replay``
     - sample-store read addressing, zero taps outside the burst, stalls, hand-off to Farrow
   * - ``bdm_farrow``
     - Catmull-Rom cubic in Farrow form, one sample a cycle
   * - ``bdm_derot``
     - quarter-wave sine table and complex multiply
   * - ``bdm_outfmt``
     - rounding to 10 bits, header beat, valid/ready with skid register
   * - ``bdm_ring``
     - ring node and ring-side registers (ring clock)
   * - ``bdm_cfg_sync``
     - four-phase crossings of configuration and status
   * - ``bdm_sram_512x32``, ``bdm_sram_512x64``
     - wrappers of the kit's SRAMs with their interface flops
   * - ``bdm_clk_gate``, ``bdm_sync``, ``bdm_rst_sync``
     - clock gate, two-flop synchroniser, reset synchroniser

Input stream and writer
-----------------------

The writer counts samples of the open burst from 0. Symbol i of a burst is
made of samples 2i and 2i + 1, and S is half the sample count, rounded down.
Four samples make a row. Row r is written to word r of the four banks of the
side in one cycle, bank j holding sample 4r + j. The last, partial row is
written at close with its missing lanes as zero.

A burst closes at the first of these:

- a sample with ``chn_eob``: delivered if LEN_MIN <= S <= LEN_MAX, else dropped;
- a new ``chn_sob``: dropped, and the new burst opens in the same cycle;
- sample index 2 x LEN_MAX - 1 without ``chn_eob``: dropped (LEN_MAX is at most 1,024);
- a row before the last that would reach the replay on a reopened side: dropped.

A dropped burst frees its claim and its tag, and no beat of it reaches ``dec_``.
A burst that finds no side, or that is dropped as an overrun, keeps its later
samples up to its ``chn_eob`` or the next ``chn_sob``. The writer discards
them, so their marks are not counted as stray and their pilot runs are not
judged. ``chn_eob`` or ``chn_pilot`` outside a burst is ignored and counted.

Pilot block k starts at symbol kP and holds L = 2n + 1 symbols (3 to 15). A
pilot run is a sequence of valid samples with ``chn_pilot`` high. It is
accepted as block k when it starts at sample 2kP and holds exactly 2L samples.
Any other run is ignored and counted, and that block has no measurement. The
blocks of a burst are K = ceil(S / P). The ring clamps make a 33rd block
impossible. The state of block k refers to symbol r_k = kP + n, the centre of
its pilot.

Pilot error detector
--------------------

For an accepted run with samples y(0) to y(2L - 1) and pattern bits b_i:

- correlation ``C = sum over i of (1 - 2 b_i) (1 - j) y(2i)``, exact;
- Gardner sum ``E = sum over i = 1 .. L-1 of Re{ y(2i-1) conj(y(2i-2) - y(2i)) }``, exact;
- power ``W = sum over i of |y(2i)|^2``, exact;
- phase ``arg(C)`` by an iterative CORDIC, in Q0.24 cycles.

The widths, the CORDIC and the scaling of E and W into 24 bits are given by the
reference model. The detector hands one entry a block to the Kalman unit, in
block order: ``{tag, k, valid, phase, E24, W24}``. An invalid entry is sent when
the next period starts, or the burst closes, without an accepted run for
block k. After block K - 1 of a delivered burst it sends ``{tag, end, ok}``.

The detector reads P, n and the pattern from the context slot of the burst's
tag. It judges a run ended by a close with the run length of the cycle before
(or with the current one where the open and the close share a cycle), because
a ``chn_sob`` that closes a burst hands its tag to the new burst, whose context
replaces the tag's slot at the end of that cycle.

A dropped burst leaves no work behind. In the cycle after its close the
detector removes its records, its held sums and the CORDIC's work on it, and
the Kalman unit removes its entries from the tail of the queue and stops
issuing its run. That run ends once the operations already issued are out,
so none of them writes a register under the next FIRST. Dropped bursts free
their tag and side at once and can follow each other every second cycle, so
without this their entries would outrun the queue. Every record or entry
with the dropped burst's tag belongs to it, because the tag is reused only by
the burst that a ``chn_sob`` opens in its place, whose first record comes
later, or once a delivered burst has left.

Kalman unit
-----------

The forward filter is a small microprogrammed datapath. A 24-bit register file
(64 numbers, the top eight read-only constants), one adder with wrap and
saturate modes, the multiplier unit and the reciprocal carry out a program of
micro-operations held in a ROM. The ROM is generated from the microprogram that
the reference model runs, so both use one list of operations.

.. list-table:: Micro-operations
   :header-rows: 1

   * - operation
     - result
   * - ``MUL d, a, b, sh, e``
     - d = saturate24(round(a x b, sh + E[e])), E[0] = 0
   * - ``ADD d, a, b`` / ``SUB d, a, b``
     - d = saturate24(a +/- b)
   * - ``ADDW d, a, b`` / ``SUBW d, a, b``
     - d = (a +/- b) mod 2^24
   * - ``RCP d, a, e``
     - d = r, E[e] = b, for the reciprocal of a (below)
   * - ``LDC d, field``
     - d = a field of the burst's context
   * - ``LDM d, field``
     - d = phase, E24 or W24 of the current measurement
   * - ``STS w, a, b``
     - state word w of the current block = {sext32(b), sext32(a)}
   * - ``JNV target`` / ``JMP target`` / ``END``
     - jump if the measurement is invalid, jump, end of update
   * - ``JLAST target``
     - jump if the next queued entry ends this burst

The encodings of SHR and SHL have no datapath. The program forms its rounding
shifts as MULs by UNIT, and the ROM generator rejects a SHR or SHL.

Issue is in order from a window of four consecutive ROM words. In every cycle
the window issues its longest prefix of ready words, with at most one adder
operation (ADD, SUB, ADDW, SUBW, LDC, LDM), one RCP or STS and one MUL. A MUL
goes to the lowest multiplier slot that the smoother leaves free. Jumps
resolve in the window, and a taken jump costs one refill cycle. The result of
a program does not depend on its timing.

Every ROM word carries a wait of 0 to 15 cycles, which must pass between the
issue of the word before it in execution order and its own. The ROM generator
plans the waits without contention from the window, the issue limits above and
the latencies below, over every path through the program, the start of a run
after END and a tail dropped at DONE included. The first word of the window is
ready when its wait has passed since the last issue, a later word only with a
wait of zero, and a MUL or STS also needs a free slot or room in the store
buffer. A slot taken by the smoother or a full store buffer only delays a word
and every word behind it, so no distance between a producer and its consumer
shrinks and the unit compares no register numbers.

Every operation is read from the register file in the cycle after its issue.
A MUL sends its operands to the multiplier unit from that read, and the
product returns three cycles later. It is rounded and saturated into a result
register, and the register file takes it a cycle later. The adder works in the
cycle after the read and also leaves its result in a result register for one
cycle. Reads take a value from a result register when the register numbers
match, and the adder and the store look at the result registers once more in
the cycle after their read. Every bypass source is therefore a flop, except
that the reciprocal takes an adder result straight from the adder. This keeps
the sum in front of each RCP off the critical recursion.

.. list-table:: Cycles from the issue of a producer to the issue of a consumer
   :header-rows: 1

   * - producer
     - MUL consumer
     - RCP consumer
     - adder or STS consumer
   * - adder operation
     - 2
     - 1
     - 1
   * - MUL
     - 4
     - 4
     - 3
   * - RCP
     - 15
     - 15
     - 15

The ROM generator orders the program in each straight stretch of code with the
reference model's scheduler, by critical path with the same latencies, for one
MUL and at most four words a cycle. The update of a later block is one stretch
from its entry to its END, JLAST included. JLAST follows the stores of words 0
to 5 and precedes the stores of words 6 to 12, and it and its predecessors are
ordered first. The covariance, information and gain work, which does not read
the measurement, then fills the cycles in which the measurement update waits
for its products and for the reciprocal of the power, and the chain of four
reciprocals behind it starts 23 cycles earlier than it would after JLAST. FIRST
runs on through JNV into the valid copy, and its last product can issue in the
cycle of JNV, so the scheduler leaves the valid copy's first product slot to
it. Names of the program that are never live at the same time then share a
register, and the operands of a MUL, ADD or ADDW are swapped where that narrows
a read port. The generator runs the resulting program on the reference model
and stops unless it gives exactly the model's results.

A read port is built only for the registers that the program reads through
it, and a register only for a number that the program writes. The ROM
generator lists these sets in a package beside the ROM, since a set behind the
ROM's ports would not reach the multiplexers through the block's kept
hierarchy, and an assertion checks every read against them. With the present
program 48 registers are built, the adder ports reach 26 and 18 of them, the
reciprocal and store ports 16 and 7, and the multiplier ports 28 and 16. The
product, the adder and the reciprocal write 29, 41 and 7 of them.

The program holds the update of a later block twice, once for a valid and once
for a missing measurement, so that each copy is straight code and its issue
order can mix the measurement updates into the predictions. The ROM
has 363 words and a 9-bit address. Without contention a block takes the
cycles below, against 128 cycles between pilot blocks at a period of 32
symbols.

.. list-table:: Cycles per block, no contention
   :header-rows: 1

   * - entry
     - measurement
     - cycles
   * - FIRST
     - valid
     - 216
   * - NEXT
     - valid
     - 101
   * - NEXT
     - missing
     - 94
   * - NEXT, last block
     - valid
     - 35

JLAST never waits. When the next entry is not queued yet, the block runs on
into its smoother gains, and the unit drops that tail as soon as the next entry
turns out to be the end of the burst. The tail writes only words 6 to 12 of
the last block, which nothing reads, and registers that the next FIRST
reloads. The work that the issue order puts ahead of JLAST writes only such
registers, and the ROM generator stops if FIRST reads a register or an
exponent register before it writes it.

The reciprocal takes a positive 24-bit x with its leading one at bit b
(0 to 22) and returns ``r = min(floor(2^45 / (x << (22 - b))), 2^23 - 1)``, so
that ``1 / x = r x 2^-(23 + b)``. A zero or negative x returns r = 2^23 - 1 and
b = 0. ``bdm_recip`` computes it iteratively in about 14 cycles.

State store
-----------

Block k of a burst uses words 16k to 16k + 15 of its side's state store. A
64-bit word holds two 32-bit fields, {high, low}. The bit mask is tied high,
so a word is always written whole.

.. list-table::
   :header-rows: 1

   * - word
     - high field
     - low field
     - writer
   * - 0, 1, 2
     - omega, alpha, 0
     - theta, tau, delta
     - forward filter, estimate x(k|k)
   * - 3, 4, 5
     - omega, alpha, 0
     - theta, tau, delta
     - forward filter, prediction x(k+1|k)
   * - 6 to 12
     - G01, G10, G12, G21, H00, H10, 0
     - G00, G02, G11, G20, G22, H01, H11
     - forward filter, gains G (3 x 3, row major) and H (2 x 2)
   * - 13
     - d1_theta
     - theta_s
     - smoother
   * - 14
     - tau_s
     - d2_theta
     - smoother
   * - 15
     - 0
     - d1_tau
     - smoother

Word 0 is read as {omega, theta}, word 1 as {alpha, tau} and word 2 as
{0, delta}, with each 24-bit value sign-extended to its 32-bit field.

Each side's port has three users. The trajectory generator has priority, then
the smoother, then the forward filter. The smoother and the forward filter
never work on one side at the same time, because a new burst's smoother waits
until the older burst on that side has finished its replay.

Smoother
--------

The smoother starts at block K - 1 with ``x_s(K-1) = x(K-1|K-1)`` and runs to
block 0. Step k reads words 0 to 2 and 6 to 12, recomputes
``x(k+1|k) = F x(k|k)`` by adds, forms ``d = x_s(k+1) - x(k+1|k)`` and
``x_s(k) = x(k|k) + G d`` with 13 products. Every block's smoothed state is
written to words 13 to 15 in trajectory form. Block k+1's is written during
step k from the state in hand, and block 0's after the last step:

- ``theta_s = theta << 8``;
- ``d1_theta = round(omega x recip_p, 19) + round(alpha x recip_p2, 29)``;
- ``d2_theta = round(alpha x recip_p2, 28)``;
- ``tau_s = tau << 8``;
- ``d1_tau = round(delta x recip_p, 24)``.

The exact order of rounding inside G d is the reference model's. A step takes
at most 16 cycles at two multipliers, state-store reads included.

Trajectory generator and replay
-------------------------------

For output symbol m the trajectory gives theta(m) and tau(m) from the smoothed
state of the block whose reference symbol r_k is the last one at or before m
(block 0 before r_0, block K - 1 after r_(K-1)). At r_k it loads block k and
then steps ``theta += d1_theta; d1_theta += d2_theta; tau += d1_tau`` once a
symbol. Before r_0 it steps backward n times from block 0:
``d1_theta -= d2_theta; theta -= d1_theta; tau -= d1_tau``.

The sampling instant of symbol m is ``t = 2m + tau(m)`` samples. Its integer
part is ``base = 2m + (tau_s >>> 29)`` and mu is bits 28 to 17 of tau_s. The
replay reads samples base - 1 to base + 2 in one cycle, one from each bank, and
any sample outside 0 to 2S - 1 reads as zero.

Farrow, derotation and output
-----------------------------

With taps p0 to p3 (samples base - 1 to base + 2), for I and Q alike:

- ``c0 = p1``;
- ``c1 = (p2 - p0) >>> 1``;
- ``c2 = p0 - ((5 p1) >>> 1) + 2 p2 - (p3 >>> 1)``;
- ``c3 = ((p3 - p0) >>> 1) + ((3 (p1 - p2)) >>> 1)``;
- ``t3 = round(c3 mu, 12) + c2``, ``t2 = round(t3 mu, 12) + c1``, ``y = round(t2 mu, 12) + c0``.

The shifts here are plain arithmetic shifts. The derotator takes the phase
index ``q = round(theta(m), 22) mod 1024``, a quarter-wave table of 256
cosine values, and forms ``I' = I c + Q s`` and ``Q' = Q c - I s``. The output
is ``saturate10(round(v, 13 + OUT_SHIFT))`` for each of I' and Q'.

The Farrow unit has eight stages: two for the coefficients, then two for each
Horner step, a Booth carry-save tree that also takes the coefficient and the
rounding constant, and the final add. The derotator has three: the table
lookup, the carry-save sums of products and the final add. It turns the sample
by the quadrant's multiple of 90 degrees before the products, so both table
values enter unsigned. All of this is exact integer arithmetic, so the results
are the formulas above bit for bit. The output unit shifts by 12 + OUT_SHIFT
before it rounds, which gives the same value.

The Farrow and derotator stages have their own clock gate. It is enabled while
the pipeline advances (``advance`` from the output unit) and one of the eleven
stages between the replay and the output unit, or the replay's output
register, holds a beat. In every clock of that gate each stage register takes
the stage before it, whether or not that stage holds a beat, and only the last
stage of each unit keeps its beat under its valid flag. The values that leave
the Farrow and the derotator are therefore the same in every cycle as with
held stages, and the stages need no hold multiplexer for the stall.

Output framing
--------------

A delivered burst leaves as one header beat and then S symbol beats, in burst
order. ``dec_data`` is {Q, I} on a symbol beat, and on the header beat it is
{sequence[3:0], K - 1 [4:0], S [10:0]}. ``dec_header`` marks the header beat and
``dec_last`` the last symbol beat. A beat is transferred in a cycle with
``dec_valid`` and ``dec_ready`` both high. ``dec_valid`` never falls and
``dec_data`` never changes before the transfer.

Clocks, resets and gating
-------------------------

Each unit has its own clock gate, enabled while the unit has work and driven
on to its flops. The Farrow and derotator share one gate (see Farrow,
derotation and output), and each of the four burst contexts has its own, which
opens only in the cycle of an open that takes its tag. That makes 15 gates.
A context and the Farrow and derotator stages load in every clock of their
gate. The kit has no flop with an enable, and a held flop would cost a
multiplexer. The flow clones a gate into local copies near its flops,
so that no gate drives more than one buffer level. ``scan_en`` is every gate's
test enable. Resets assert asynchronously and release through
``bdm_rst_sync``, which ``scan_mode`` bypasses.

The trajectory generator's enable leaves a flop on the free-running clock. The
generator is placed at the west end of the die and the replay unit, whose ready
decides each transfer, at the east end. An enable formed in its own cycle
therefore crossed the die from the replay unit's issue logic and then fanned
out to the gate clones, and it missed setup at the clones by 0.345 ns in run
P9a. The flop is loaded with the enable of the next cycle, which the generator
forms from the next values of its phase, fetch counter and arrival flags, the
burst controller's next start and the replay unit's next ready. The replay unit
computes that ready from the next state of its read stage and queues and the
writer's next row write.

Only the output unit's ``advance`` is not known a cycle early, because it
follows ``dec_ready`` in the same cycle, and ``dec_ready`` must stay within the
output unit to meet its port budget. The look-ahead takes the pipeline as
moving. A decoder stall can then clock the generator in a cycle without a
transfer, which leaves its state unchanged. Every other cycle is gated exactly
as before. Assertions check in every cycle after reset that the enable covers
the generator's need and that it differs from the need only where a stall
withheld the promised ready.
