Reference model
===============

The reference model in ``model/`` is the numeric definition of the channel.
It is plain Python 3.11 with integer arithmetic throughout, so every rounding,
saturation and wrap that the RTL must reproduce is written out in it. The
number formats, the micro-operation set and the state-store layout are those of
the microarchitecture note. This note gives what the model adds to them: the
pilot error detector, the microprogram of the forward filter with its register
scaling, the smoother's rounding and schedule, and the reset values of the
noise registers.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/fixed.py``
     - round, saturate, wrap
   * - ``model/cordic.py``
     - phase of the pilot correlation
   * - ``model/ped.py``
     - pilot error detector
   * - ``model/kalman_ucode.py``
     - the forward-filter microprogram, its registers, constants and ROM encoding
   * - ``model/kalman.py``
     - interpreter of the microprogram, reciprocal, issue-timing estimate
   * - ``model/smoother.py``
     - backward recursion and trajectory words
   * - ``model/traj.py``
     - per-symbol phase and timing by running sums
   * - ``model/replay.py``
     - Farrow interpolation with zero taps outside the burst, derotation, output rounding
   * - ``model/channel.py``
     - registers and contexts, burst framing and closing, pilot runs, counters, header and beats
   * - ``model/waveform.py``
     - test signal: pilots and QPSK data through a raised-cosine pulse with impairments and noise
   * - ``model/gen_cases.py``
     - writes every case under ``tests/cases``
   * - ``model/check.py``
     - self-checks of the model
   * - ``model/track.py``
     - tracking demonstration

The model is run from the project root:

.. code-block:: sh

    python3 model/gen_cases.py      # rewrites tests/cases, a few seconds
    python3 model/check.py          # self-checks, ends with MODEL CHECK PASS or FAIL
    python3 model/track.py          # tracking table below, about 70 s

Pilot error detector
--------------------

The sums are exact. For L = 2n + 1 pilot symbols (at most 15) and 16-bit
samples they need these widths:

.. list-table::
   :header-rows: 1

   * - sum
     - terms
     - width
   * - correlation, real and imaginary
     - ``(1 - 2 b_i)(I + Q)`` and ``(1 - 2 b_i)(Q - I)`` of 17 bits
     - 21 bits signed
   * - Gardner sum E
     - L - 1 terms of two 16 x 17-bit products
     - 38 bits signed
   * - power W
     - L terms ``I^2 + Q^2``, each at most 2^31
     - 35 bits unsigned

E and W are brought into 24 bits with one shared shift s, so that their ratio
is kept. s is the smallest value from 0 upwards for which ``W < 2^(22+s)`` and
``-2^(22+s) <= E < 2^(22+s)``, and then ``E24 = round(E, s)`` and
``W24 = round(W, s)``. Both fit in 24 bits after the rounding, and s is at
most 15.

The phase is the angle of the correlation by a vectoring CORDIC:

- pre-rotation: if the real part is negative, both parts are negated and z
  starts at 2^23 (half a cycle), else z starts at 0;
- both parts are shifted left by 3 guard bits into 26-bit registers;
- 16 iterations, i = 0 to 15: if ``y >= 0`` then
  ``x += y >>> i``, ``y -= x >>> i`` (both from the old x and y) and
  ``z += A_i``, else the opposite signs;
- the phase is z modulo 2^24, in Q0.24 cycles. The CORDIC gain is not removed
  because only the angle is used.

``A_i = round(atan(2^-i) / 2 pi x 2^24)``: 2097152, 1238021, 654136, 332050,
166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81. The
error against the exact angle is below 90 LSB (5 x 10^-6 cycles) for a
full-scale correlation.

Forward filter
--------------

State and measurements
~~~~~~~~~~~~~~~~~~~~~~

The phase filter has the state (theta, omega, alpha) and the timing filter
(tau, delta), both per pilot period. Prediction is

- ``theta += omega + round(alpha, 5)`` (wrap), ``omega += round(alpha, 4)``;
- ``tau += round(delta, 5)``.

The phase measurement is the detector's phase and the innovation is its
wrapped difference from the predicted theta. The timing measurement is
``round(round(E24 x TED_GAIN, 20) x r, 2 + b)`` in Q3.21 samples, with r and b
the reciprocal of W24, which is E24 / W24 x TED_GAIN. The product with
TED_GAIN is taken while the reciprocal is still running.
Both measurement noises are normalised to 1, so the covariances, the prior
and the process noise are all relative to the measurement noise of their
filter, and the gains do not depend on the signal level.

Covariance and information scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variances shrink over a burst roughly as 1/k, 1/k^3 and 1/k^5 for theta,
omega and alpha. Each entry therefore has its own format, with 3 more
fraction bits per state index: entry (i, j) of the phase covariance P has
12 + 3(i + j) fraction bits and entry (i, j) of the timing covariance T
likewise. The information matrices Y (phase) and V (timing), used only for the
smoother gain, grow as the covariances shrink and have 12 - 3(i + j) fraction
bits.

.. list-table::
   :header-rows: 1

   * - registers
     - fraction bits
   * - theta, omega, alpha, tau, delta
     - 24, 24, 28, 21, 26 (the state formats)
   * - gains K0, K1, K2, KT0, KT1
     - 21
   * - P00, P01, P02, P11, P12, P22
     - 12, 15, 18, 18, 21, 24
   * - T00, T01, T11
     - 12, 15, 18
   * - Y00, Y01, Y02, Y11, Y12, Y22
     - 12, 9, 6, 6, 3, 0
   * - V00, V01, V11
     - 12, 9, 6
   * - TED_GAIN
     - 20
   * - P0_THETA, P0_OMEGA, P0_ALPHA, Q_ALPHA
     - 12, 18, 24, 24
   * - P0_TAU, P0_DELTA, Q_DELTA
     - 12, 18, 18

The prior formats bound the registers: P0_THETA and P0_TAU below 2,048,
P0_OMEGA and P0_DELTA at most 16 and P0_ALPHA at most 0.25, which leave a factor
of two for the growth in prediction. The process noise has no such bound. A
value with bit 23 set is read as negative. With the default priors and every
pilot valid the covariances stay in their formats for Q_ALPHA below 0x1D0D88
(about 0.113) and Q_DELTA below 0x0111AB (about 0.267 at 32 blocks, more for
fewer blocks). Above that the registers saturate, in the RTL exactly as in the
model, which a scratch case at 0x7FFFFF, 0x800000 and 0xFFFFFF confirmed bit for
bit at one, two and three multipliers.

Smoother gain
~~~~~~~~~~~~~

The process noise enters only the last state of each filter
(``Q = q e_last e_last^T``). With ``N = F P F^T + Q`` the smoother gain is

``G = P F^T N^-1 = F^-1 - F^-1 Q N^-1 = F^-1 - v u^T``

with ``v = F^-1 e_last``, which is (1/2, -1, 1) for the phase filter and
(-1, 1) for the timing filter, and ``u^T = q x (last row of N^-1)``. The
filter carries the predicted information matrix ``Y = N^-1`` beside P. With
``Z = F^-T (Y + e_0 e_0^T) F^-1`` (the measurement adds 1 to Y00) and z the
last column of Z:

- ``u = q z / (1 + q Z_last)``, one reciprocal of a value of at least 1;
- ``Y(k+1) = Z - u z^T``.

So each filter needs one reciprocal for its gain ``K = N[:, 0] / (N00 + 1)``
and one for the smoother gain, and the head of a block needs the reciprocal of
the power: five in all. The information matrices start as the inverse of the
diagonal prior at block 0.

Smoother gain words
~~~~~~~~~~~~~~~~~~~

Words 6 to 12 hold the 13 gain entries row by row, G first, each a 24-bit
value sign-extended into its 32-bit field. The fraction bits of each entry
are chosen so that every product of a row has the same binary point, 18 bits
below that of the row's state, so a row's products add without shifts.

.. list-table::
   :header-rows: 1

   * - word
     - high field
     - low field
   * - 6
     - G01 (18)
     - G00 (18)
   * - 7
     - G10 (18)
     - G02 (14)
   * - 8
     - G12 (14)
     - G11 (18)
   * - 9
     - G21 (22)
     - G20 (22)
   * - 10
     - H00 (18)
     - G22 (18)
   * - 11
     - H10 (23)
     - H01 (13)
   * - 12
     - 0
     - H11 (18)

Microprogram
~~~~~~~~~~~~

``model/kalman_ucode.py`` holds the program. ``python3 model/kalman_ucode.py``
prints the entry addresses and the ROM, one 32-bit word a line with its
address and operation, and ``python3 model/kalman_ucode.py --sv`` prints it as
a ROM module. The unit's own ROM, ``bdm_kalman_rom`` (9-bit address, 36-bit
data), comes from ``scripts/gen_kalman_rom.py``, which orders the program for
one product a cycle, lets names share registers and swaps operands of products
and sums (microarchitecture note, section Kalman unit). Its four bits above
the operation word are the issue wait. The program is written out twice after
the prior, once for a valid and once for a missing measurement, so that each
copy is straight code for the scheduler. SHR and SHL stay in the encoding, but
the program uses MUL by UNIT instead and the ROM generator rejects them.

.. list-table:: Encoding
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - operation: MUL 0, ADD 1, SUB 2, ADDW 3, SUBW 4, SHR 5, SHL 6, RCP 7, LDC 8, LDM 9, STS 10, JNV 11, JMP 12, JLAST 13, END 14
   * - 27:22
     - d, destination register; word number for STS
   * - 21:16
     - a, first source; field number for LDC and LDM
   * - 15:10
     - b, second source
   * - 8:3
     - sh, shift of MUL, SHR and SHL
   * - 2:0
     - e, exponent register of MUL and RCP
   * - 9:0
     - target address of JNV, JMP and JLAST

Unused fields are zero. ``JLAST target`` jumps if the entry after the current
one is already in the measurement queue and is the end entry of the same
burst. It does not wait for a later entry. A block that is not the last then
goes on to its tail at once, and the last block skips the covariance,
information and gain work whenever its end entry is queued by the time its
head is done, which is the case when the burst ends with its last pilot run.
If the end entry comes later, the last block runs its tail as well. That
writes only words 6 to 12 of block K - 1, which nobody reads, and registers
that the next ``FIRST`` reloads, so the outputs do not depend on which way
JLAST goes. Waiting would instead hold the tail of block K - 2 until the last
measurement arrives and put it into the latency. The model takes the jump at
block K - 1. The program starts at label ``FIRST`` for block 0, which
loads the prior, zeroes the state and computes the first gains, and at
``NEXT`` for every later block. The head of ``NEXT`` does only what the last
block needs: the phase update, the reciprocal of the power, the timing update
and the stores of words 0 to 5. Everything after ``JLAST`` prepares the next
block: covariance update, prediction, the next gains and the smoother gain of
this block.

LDC fields are TED_GAIN 0, P0_THETA 1, P0_OMEGA 2, P0_ALPHA 3, Q_ALPHA 4,
P0_TAU 5, P0_DELTA 6 and Q_DELTA 7. LDM fields are phase 0, E24 1 and W24 2.
Exponent register 0 reads as 0. RCP writes exponent registers 1 to 6 (power,
phase gain, timing gain, phase smoother gain, timing smoother gain, prior),
and a MUL reads the value written by the last RCP before it in program order.
The shift of a MUL, sh + E[e], is at most 45. Registers 0 to 55 are general
and keep their values from block to block of a burst.

.. list-table:: Read-only registers
   :header-rows: 1

   * - register
     - name
     - value
   * - 56
     - ZERO
     - 0
   * - 57
     - ONE12
     - 2^12
   * - 58
     - ONE16
     - 2^16
   * - 59
     - ONE18
     - 2^18
   * - 60
     - NEG18
     - -2^18
   * - 61
     - HALF14
     - 2^13
   * - 62
     - NEG14
     - -2^14
   * - 63
     - UNIT
     - 1

A MUL by UNIT is a rounding shift like SHR, and the program uses it for most
shifts because two of them issue in one cycle while the adder is busy.

Operations take effect in program order. An implementation may issue them out
of order only where no register, exponent register or state word is shared.

Program length
~~~~~~~~~~~~~~

The program is written in a readable order, and ``kalman_ucode.build`` then
reorders the operations inside each block between labels and jumps by
critical path, keeping every read and write of a register, an exponent
register and a state word in its written order. ``model/check.py`` confirms
on random measurement sequences that the issue order gives exactly the results
of the written order. The ROM holds the order that the same scheduler gives
for one multiplier, and there each later block is ordered as one stretch with
JLAST inside it. JLAST then still follows the stores of words 0 to 5 and
precedes those of words 6 to 12, but work from behind it may issue ahead of
it. The last block does that work as well, which changes only registers that
the next ``FIRST`` reloads.

``kalman.schedule`` estimates the cycles of one program run with a 14-cycle
reciprocal and a 3-cycle multiplier. Single issue is the rule of the
microarchitecture note: one operation a cycle, except that independent MULs
issue together up to the multiplier count. Paired issue lets one adder
operation, one MUL group and one other operation (RCP, LDC, LDM, STS, jump)
share a cycle, still in program order.

.. list-table:: Cycles per block, two multipliers
   :header-rows: 1

   * - entry
     - measurement
     - last block, single / paired
     - other blocks, single / paired
   * - NEXT
     - valid
     - 36 / 32
     - 163 / 113
   * - NEXT
     - missing
     - 16 / 12
     - 132 / 87
   * - FIRST
     - valid
     - 149 / 131
     - 276 / 212

A block of ``NEXT`` holds 70 adder operations, 83 MULs (about 30 of them
rounding shifts and copies) and 26 others, so single issue cannot come below
about 140 cycles. With single issue every block but the last takes more than
the 128 cycles between pilot blocks at a period of 32 symbols, and the filter
falls behind by about 35 cycles a block. With paired issue a block takes 113
cycles. The long first block then leaves a backlog of about 84 cycles at a
period of 32, which the following blocks clear at 15 cycles each. With one
multiplier and paired issue a block takes 132 cycles, and the filter keeps up
from a period of 34 symbols.

These estimates compare issue rules for the model's own program order. The
RTL issues up to four words and one product a cycle from a window over the
ROM's issue order, in which each block's work after JLAST is mixed into the
measurement update, and takes 101 cycles for a valid block, 94 for a missing
one and 216 for the first block (specification, section Forward filter).

The last block is short in every case. From its last pilot sample to the
store of word 5 it needs the detector's 16 CORDIC iterations and the head of
``NEXT`` (36 cycles at single issue, including the reciprocal of the power),
about 55 cycles. In the RTL the last forward update ends 81 cycles after the
burst's last sample, and the latency of a 32-block burst at period 32 is 594
of the 640 cycles (specification, section Latency).

Smoother
--------

A step recomputes ``x(k+1|k)`` from words 0 to 2 with the prediction above,
forms ``d`` with a wrapped difference for theta and saturated 24-bit
differences for the other states, and then for each row i

``x_s(k)_i = x(k|k)_i + round(sum over j of G_ij d_j, 18)``

where the sum of the two or three 48-bit products is exact. Theta wraps to 24
bits, and the other states saturate to 24 bits after the addition. Because the
sum is exact, the products may be issued and accumulated in any order.

.. list-table:: Reference step schedule, two multipliers
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - d from x_s(k+1) and the prediction, which was added up while the reads came in
   * - 1 to 7
     - the 13 G d products, two a cycle, theta and alpha rows first
   * - 7, 8
     - the 3 slope products of x_s(k+1) in the free slots
   * - 10, 11
     - row sums as the last products return
   * - 12
     - rounding and the final addition, x_s(k) ready
   * - 0 to 15
     - 10 reads of block k - 1 and 3 writes of block k + 1 on the state-store port

All 16 products of a step depend only on x_s(k+1), words 0 to 12 of block k
and the context, and not on each other, so the order above is one of many.

Trajectory, replay and output
-----------------------------

The trajectory generator follows the microarchitecture note with 32-bit
wrapping sums. Symbols before the centre of block 0 take the values of the
backward steps from it, symbol r_0 - j after j steps. A burst shorter than n
symbols uses only the first of them.

The replay takes ``base = 2m + (tau >>> 29)`` and ``mu = tau[28:17]``, reads
samples base - 1 to base + 2 with zeros outside 0 to 2S - 1 (so the odd last
sample of a burst with an odd sample count also reads as zero), and runs the
Farrow in exact integers. Its output fits 18 bits without saturation, since a
Catmull-Rom interpolant overshoots its taps by at most a quarter.

The derotation index is ``q = round(theta, 22) mod 1024``. With ``o = q mod
256``, ``near = T[o]`` and ``far = T[256 - o]`` (0 for o = 0), where
``T[i] = round(8191 cos(2 pi i / 1024))`` for i = 0 to 255, the cosine and sine
are (near, far), (-far, near), (-near, -far) and (far, -near) in quadrants 0 to
3 of q.

Burst framing and counters
--------------------------

The model applies the closing rules of the interface note sample by sample.
Where the note leaves a choice, the model takes the following:

- a sample outside a burst with ``chn_eob``, ``chn_pilot`` or both counts one
  stray mark, and the samples after a close by length are outside a burst;
- a pilot run is a maximal run of samples of one burst with ``chn_pilot``
  high. It ends at the first sample without the mark or at the burst's last
  sample, so a run cut by the end of the burst is judged on the samples it has;
- every run of every burst that was opened is judged, delivered or not;
- a delivered burst has K = ceil(S / P) blocks, each valid only with an
  accepted run, and the filter runs ``FIRST`` for block 0 and ``NEXT`` for the
  rest, with JLAST taken at block K - 1.

The model has no timing, so it predicts no DROP_NO_SIDE or DROP_OVERRUN. Sent
at its own gaps with ``dec_ready`` high, no case meets either. A burst that the
testbench times itself can find no side with ``dec_ready`` high. This happens
to the third burst of the reopen case and to the short bursts of the
reopen_short case at the early offsets of their sweeps, and to a burst sent
after a core reset before the core holds a configuration.


The noise registers are relative to the measurement noise of their filter per
pilot period, at the default period of 64 symbols and an Es/N0 of about
10 dB, where the phase measurement has a standard deviation of about
0.013 cycles and the timing measurement about 0.07 samples.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - value
     - meaning
   * - TED_GAIN
     - 0x0D6400
     - 0.837
     - inverse slope of E24 / W24 at zero offset, raised-cosine roll-off 0.35, default pattern
   * - P0_THETA
     - 0x3E8000
     - 1000
     - carrier phase unknown
   * - P0_OMEGA
     - 0x400000
     - 16
     - frequency, about 0.05 cycles per period
   * - P0_ALPHA
     - 0x080000
     - 1/32
     - Doppler rate, about 0.0024 cycles per period squared
   * - Q_ALPHA
     - 0x000100
     - 2^-16
     - random walk of the Doppler rate
   * - P0_TAU
     - 0x040000
     - 64
     - timing, about 0.55 samples
   * - P0_DELTA
     - 0x004000
     - 1/16
     - drift, about 0.018 samples per period
   * - Q_DELTA
     - 0x000040
     - 2^-12
     - random walk of the drift

Test signal
-----------

``model/waveform.py`` builds each burst from its symbols: the pilot pattern at
every block position and random QPSK data elsewhere, each of components +-1.
The samples are the matched-filter output at two samples a symbol, that is a
raised-cosine pulse of roll-off 0.35 truncated at 12 symbols, with the symbol
m pulse centred at sample ``2m + tau(m)``. The carrier phase
``theta0 + f t + r t^2 / 2`` is applied at each sample time t, then complex
white noise, then rounding and saturation to 16 bits. The SNR is the symbol
power over the noise power of one complex sample. Timing is in samples,
frequency in cycles a symbol and the rate in cycles a symbol squared, so one
pilot period P carries ``omega = f P`` and ``alpha = r P^2``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - samples
     - content
   * - workload
     - 8,192
     - a 1,024-symbol burst and 12 bursts of 256 symbols back to back, typical impairments
   * - latency
     - 6,250
     - P = 32, bursts of 2, 32, 2, 32, 2, 16 and 16 blocks (39, 999 and 487 symbols) whose last pilot ends on the last sample, separated by idle samples of 255-cycle gaps
   * - ready
     - 8,723
     - seven bursts of 64 to 1,024 symbols, separated by idle samples for random back-pressure. In the
       last, of 1,011 symbols, one forward-filter product has 13 ones from its rounding bit up and a zero
       above them, so its rounding carry runs through all 13
   * - stall
     - 12,274
     - three groups: a 1,024-symbol burst and 8 bursts of 256 symbols back to back; bursts of 1,024, 256, 32 and 64 symbols back to back; a 1,024-symbol and a 256-symbol burst, then a write of PILOT_PERIOD 32 and a 400-symbol burst
   * - ringcfg
     - 11,526
     - 17 bursts of 256 symbols, with writes to PILOT_PERIOD (32 and 64), PILOT_HALF, PILOT_PATTERN, OUT_SHIFT, Q_ALPHA, P0_OMEGA, Q_DELTA and P0_TAU in the middle of each burst, 256 samples from both starts; then a 1,024-symbol burst at P = 32, a 128-symbol burst at P = 64 and, after two idle samples of 200-cycle gaps, a 256-symbol burst at P = 64
   * - resets
     - 1,816
     - six short bursts at P = 48 and OUT_SHIFT 5
   * - edges
     - 5,072
     - smoothed timing near -0.9 and +0.9 sample at the first and last symbols, long bursts before short ones
   * - errors
     - 11,153
     - LEN_MIN 40 and LEN_MAX 400; a missing ``chn_eob``, an overlong and a short burst, a pilot run too long and one moved by a sample, and three stray samples, each followed by a good burst. Twice a 400-symbol and a 40-symbol burst, two idle samples of 80-cycle gaps, a malformed burst (30 symbols, or 40 without ``chn_eob``) and a 128-symbol burst. Four bursts without ``chn_eob`` that end on the sample after the whole pilot run of block 3, each followed by a 128-symbol burst after a write of PILOT_HALF (1, 3, 1, 3)
   * - reopen
     - 2,304
     - a 1,024-symbol burst without pilot runs and two bursts of 64 symbols, the first two back to back. The testbench sends the third at a sweep of cycles around the first one's header
   * - drops
     - 15,335
     - malformed bursts close together: six of 8 symbols under LEN_MIN before a 100-symbol burst; at P = 32, ten bursts of 8 to 15 symbols, each with a whole pilot run and cut by the next ``chn_sob``, before a 200-symbol burst, then six random rounds of such bursts before two of 200 to 500 symbols; at n = 1, bursts of 1 to 7 samples, 40 one-sample bursts back to back and bursts cut or under LEN_MIN around good bursts whose last pilot run ends on their last sample
   * - strays
     - 5,720
     - a 40-symbol burst; bursts of 1,024, 64, 64 and 64 symbols; bursts of 1,024, 64 and 512 symbols. Stray marks follow each group. The model delivers every burst, and the testbench makes the first and fifth find no side and the eighth overrun a held replay
   * - reopen_short
     - 7,362
     - LEN_MIN 1 and, at n = 1, 3 and 7 in turn, a 1,024-symbol burst without pilot runs, a 64-symbol burst right behind it and bursts of 2, 3, 4, 5 and 8 samples without pilot runs. The testbench sends one short burst at a sweep of cycles around the first one's header
   * - close_context
     - 3,448
     - P = 32 and LEN_MIN 8; eight pairs of a burst without ``chn_eob``, whose only pilot run starts on block 1 and ends on its last sample, and a 48-symbol burst that cuts it. The run holds 2L samples for the cut burst's n or for the cutting burst's, and the pairs take n = (3, 1), (1, 3), (7, 2) and (2, 7). The ring writes sit before each pair, and the testbench sends the second of them while the cut burst is written

Idle samples are valid samples outside any burst with no marks, which the
writer ignores, and each carries the largest gap of 255 cycles. Impairments
are drawn per burst: phase uniform, frequency within +-0.03 cycles a period,
rate within +-0.0005 cycles a period squared, timing offset within +-0.25
sample, drift within +-0.01 sample a period and SNR from 10 to 16 dB.

The detector cannot measure a timing of 0.9 sample (see below). The edges case
keeps the true timing within +-0.36 sample at the pilots and raises TED_GAIN
to 2.25 and P0_DELTA to 1, so the smoothed track reaches about +-0.9 at the
burst edges and the Farrow reads the zero taps there with mu near 0.1 and 0.9.
A swing from -0.9 to +0.9 across one burst needs at least 15 periods, because
delta saturates at 1/8 sample a period, so the swinging bursts have 1,000 and
1,024 symbols and the short ones hold a constant timing.

Self-checks
-----------

``model/check.py`` runs each check once on the model and once on a corrupted
copy, and a check passes only if the first finds nothing and the second is
caught. It checks the CORDIC against ``atan2`` (at most 100 LSB), the
reciprocal definition, that E24 / W24 keeps the ratio of the exact sums, the
forward filter and both smoother gains against a floating-point Kalman filter
and RTS smoother over 32 blocks, the microprogram's labels, ranges and
read-only registers, the Farrow on linear taps and the derotation table, the
stream rules on a short stream with known counters, and the format and
internal consistency of every case folder.

Tracking
--------

``python3 model/track.py`` printed the table below. Each row is 24 bursts of
1,024 symbols with default registers, random carrier phase and data. The
errors are those of the smoothed per-symbol phase and timing against the true
values at each symbol instant, and the symbol error rate counts data symbols
after a hard decision on the soft output. The genie column is the error rate
of the same replay arithmetic given the true phase and timing, so the
difference between the two columns is the loss of the estimation alone.
Frequency is in cycles a period, rate in cycles a period squared and drift in
samples a period. The nominal rows use 0.02 cycles a period, 0.0002 cycles a
period squared, 0.2 sample and 0.005 sample a period, scaled with the period.

.. list-table::
   :header-rows: 1

   * - condition
     - phase rms (deg)
     - timing rms (sample)
     - timing bias (sample)
     - SER
     - genie SER
   * - P = 64, SNR 6 dB
     - 3.56
     - 0.072
     - -0.036
     - 3.64e-2
     - 2.84e-2
   * - P = 64, SNR 8 dB
     - 2.82
     - 0.060
     - -0.038
     - 9.41e-3
     - 7.26e-3
   * - P = 64, SNR 10 dB
     - 2.04
     - 0.051
     - -0.025
     - 1.14e-3
     - 6.40e-4
   * - P = 32, SNR 6 dB
     - 2.62
     - 0.068
     - -0.050
     - 3.72e-2
     - 3.15e-2
   * - P = 32, SNR 8 dB
     - 2.06
     - 0.050
     - -0.023
     - 8.07e-3
     - 6.30e-3
   * - P = 32, SNR 10 dB
     - 1.66
     - 0.037
     - -0.024
     - 8.33e-4
     - 3.13e-4
   * - P = 64, 10 dB, frequency 0.1, rate 0.002
     - 2.45
     - 0.046
     - -0.019
     - 1.32e-3
     - 9.14e-4
   * - P = 64, 10 dB, offset 0.0
     - 2.19
     - 0.040
     - 0.003
     - 2.10e-3
     - 1.92e-3
   * - P = 64, 10 dB, offset 0.2
     - 2.25
     - 0.052
     - -0.013
     - 1.32e-3
     - 1.05e-3
   * - P = 64, 10 dB, offset 0.3
     - 1.94
     - 0.061
     - -0.038
     - 5.03e-4
     - 2.74e-4
   * - P = 64, 10 dB, offset 0.4
     - 2.51
     - 0.094
     - -0.079
     - 1.14e-3
     - 1.37e-4
   * - P = 64, 10 dB, offset 0.5
     - 3.23
     - 0.131
     - -0.121
     - 8.68e-4
     - 9.14e-5
   * - P = 64, 10 dB, offset 0.6
     - 3.82
     - 0.222
     - -0.217
     - 2.92e-3
     - 2.74e-4
   * - P = 64, 10 dB, offset 0.8
     - 4.04
     - 0.504
     - -0.501
     - 5.15e-2
     - 7.31e-4
   * - P = 64, 10 dB, offset -0.3, drift 0.02
     - 2.18
     - 0.043
     - 0.029
     - 1.37e-3
     - 8.22e-4
   * - P = 64, 10 dB, offset -0.3, drift 0.06
     - 2.57
     - 0.101
     - -0.035
     - 1.69e-3
     - 6.85e-4
   * - P = 64, 10 dB, offset -0.3, drift 0.10
     - 5.62
     - 0.540
     - -0.373
     - 1.15e-1
     - 8.22e-4

What the table shows:

- With the default registers the filter tracks phase, frequency, rate, timing
  offset and drift at every SNR tried. At 10 dB the smoothed phase is within
  about 2 degrees rms, the timing within about 0.05 sample, and the symbol
  error rate is within a factor of 2 to 3 of the genie, a few tenths of a dB
  at these error rates.
- The timing detector is a Gardner detector on the pilots, measured on the
  fixed sample grid, and its S-curve is linear only to about +-0.3 sample,
  flattens at about +-0.5 and falls back beyond. The filter tracks with a bias
  that grows from 0.04 sample at 0.3 to 0.12 at 0.5, and it loses the timing
  beyond about 0.6 sample (0.8 gives 0.5 sample of error). The usable range of
  the timing at the pilot blocks is therefore about +-0.5 sample, and the
  drift across a burst must keep the timing near it. A drift of 0.06 sample a
  period from -0.3, which ends near +0.66, still tracks with 0.1 sample rms,
  and 0.10, which passes 0.5 after 8 blocks, does not.
- The rate state follows an exaggerated rate of 0.002 cycles a period squared
  with no loss. A real Doppler rate of 10 kHz/s at 29.4 Msymbol/s is about
  5 x 10^-8 cycles a period squared at P = 64, 13 LSB of alpha, and moves the
  phase by less than 10^-5 cycles over a 1,024-symbol burst, so for such rates
  the third state costs nothing and gains nothing.
