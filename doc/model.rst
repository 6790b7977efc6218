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
``(E24 / W24) x TED_GAIN`` in Q3.21 samples, formed by the reciprocal of W24.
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
P0_OMEGA and P0_DELTA below 16 and P0_ALPHA below 0.25, which leave a factor
of two for the growth in prediction.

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
prints the ROM, one 32-bit word a line with its address and operation.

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
one in the measurement queue is the end entry of the same burst, and waits
until that entry is queued. It skips the covariance, information and gain work
of the last block. The program starts at label ``FIRST`` for block 0, which
loads the prior, zeroes the state and computes the first gains, and at
``NEXT`` for every later block. The head of ``NEXT`` does only what the last
block needs: the phase update, the reciprocal of the power, the timing update
and the stores of words 0 to 5. Everything after ``JLAST`` prepares the next
block: covariance update, prediction, the next gains and the smoother gain of
this block.

LDC fields are TED_GAIN 0, P0_THETA 1, P0_OMEGA 2, P0_ALPHA 3, Q_ALPHA 4,
P0_TAU 5, P0_DELTA 6 and Q_DELTA 7. LDM fields are phase 0, E24 1 and W24 2.
Exponent register 0 reads as 0. Registers 0 to 55 are general and keep their
values from block to block of a burst.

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

``kalman.schedule`` estimates the cycles of one program run with a 14-cycle
reciprocal, a 3-cycle multiplier and in-order issue of one operation a cycle,
except that independent MULs issue together up to the multiplier count.

.. list-table:: Cycles per block, two multipliers
   :header-rows: 1

   * - entry
     - measurement
     - last block
     - other blocks
   * - NEXT
     - valid
     - 39
     - 186
   * - NEXT
     - missing
     - 19
     - 150
   * - FIRST
     - valid
     - 156
     - 303

The program is bound by the adder, which carries about 90 of its operations.
The last block meets the latency budget with room to spare. Every other block
takes more than the 128 cycles between pilot blocks at a period of 32 symbols,
so at that period the forward filter falls behind by about 58 cycles a block
and cannot catch up. From a period of 64 symbols (256 cycles) it keeps up and
gains about 70 cycles a block, which absorbs the long first block and a
496-cycle smoother stall within a few blocks. If the adder, a MUL group and
one other operation may issue in the same cycle, a block takes 161 cycles,
which still misses 128.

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

Reset values
------------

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
