Interface
=========

``bdm_channel`` takes channelizer samples on its south edge, holds each burst,
and sends soft symbols of delivered bursts to the LDPC decoder on its north
edge. The register ring on the west edge configures it and reads its status.
This document gives what is seen at the ports and in the registers. The number
formats and the arithmetic are in the microarchitecture note and the reference
model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.6 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to the core
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``chn_valid``
     - in
     - 1
     - core
     - sample valid, at most every second cycle
   * - ``chn_i``, ``chn_q``
     - in
     - 16 each
     - core
     - sample, two's complement
   * - ``chn_sob``, ``chn_eob``, ``chn_pilot``
     - in
     - 1 each
     - core
     - burst start, burst end, pilot sample; qualified by ``chn_valid``
   * - ``dec_valid``
     - out
     - 1
     - core
     - beat valid
   * - ``dec_ready``
     - in
     - 1
     - core
     - decoder ready
   * - ``dec_data``
     - out
     - 20
     - core
     - {Q, I} of a symbol, or a header word
   * - ``dec_header``, ``dec_last``
     - out
     - 1 each
     - core
     - header beat, last symbol beat of the burst
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronisers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains; chain 7 holds the ring domain

``scan_en`` and ``scan_mode`` are low in functional operation. ``scan_out`` is
low in the RTL and carries the chains after scan insertion.

Channelizer input
-----------------

A sample is taken in each cycle with ``chn_valid`` high. Valid samples are at
least two cycles apart. ``chn_sob`` marks the first sample of a burst and
``chn_eob`` its last; both may mark one sample. ``chn_pilot`` marks the samples
of pilot runs. There is no back-pressure: a sample that the block cannot take
is lost, and the burst that it belongs to is dropped and counted.

Symbol i of a burst is made of samples 2i and 2i + 1, with sample 2i on the
nominal symbol instant. A burst of N samples has S = floor(N / 2) symbols.
Pilot block k starts at symbol kP, for every k with kP < S, and holds
L = 2n + 1 symbols of the known pattern. Pattern bit i selects the pilot symbol
(1 + j) for 0 and -(1 + j) for 1, scaled to the burst's amplitude.

A burst closes at the first of the following:

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - sample with ``chn_eob``, LEN_MIN <= S <= LEN_MAX
     - delivered
   * - sample with ``chn_eob``, S outside the limits
     - dropped, counted as malformed
   * - sample number 2 x LEN_MAX of the burst (index 2 x LEN_MAX - 1) without ``chn_eob``
     - dropped, counted as malformed; later samples are outside a burst
   * - ``chn_sob`` inside a burst
     - dropped, counted as malformed; the new burst opens with this sample
   * - a row write, other than the burst's last row, that would reach the
       replay on a reopened side
     - dropped, counted as overrun

A burst that finds no side to open is dropped and counted. A side can be
opened when it is free, or when its replaying burst is its only claim and that
replay has taken its first trajectory point. With ``dec_ready`` high the
replaying side opens 18 cycles before its burst's first symbol beat is valid,
which is 2n - 6 cycles after its header beat is first valid, and a
``chn_sob`` before that finds no side. A burst's last row, written at its
close, waits in the block until the replay has passed it, so a burst that
ends within its first four samples on a reopened side is delivered. With
``dec_ready`` high no burst is dropped as an overrun. A dropped burst sends no beat. A burst
dropped for no side, and one dropped as an overrun after the drop, keeps its
samples up to its ``chn_eob`` or the next ``chn_sob``: their marks are not
counted as stray, and its pilot runs are not judged. Sample 2 x LEN_MAX does
not end such a burst. ``chn_eob`` or ``chn_pilot`` outside a burst is ignored
and counted as a stray mark. A pilot run that does not start on its block's first
sample or does not hold exactly 2L samples is ignored and counted. Its block
then has no measurement and the filter predicts across it.

Decoder output
--------------

A delivered burst leaves as a header beat and S symbol beats, and bursts leave
in the order in which they were delivered. A beat is transferred in a cycle
in which ``dec_valid`` and ``dec_ready`` are both high. Once ``dec_valid`` is
high it stays high, with ``dec_data``, ``dec_header`` and ``dec_last``
unchanged, until the beat is transferred. ``dec_ready`` may change in any
cycle.

.. list-table:: Header beat
   :header-rows: 1

   * - bits of ``dec_data``
     - field
   * - 19:16
     - sequence number of the delivered burst, modulo 16, from 0 after core reset
   * - 15:11
     - K - 1, pilot blocks of the burst less one
   * - 10:0
     - S, symbols of the burst

On a symbol beat ``dec_data[9:0]`` is I and ``dec_data[19:10]`` is Q, each a
saturated two's complement value. ``dec_last`` is high on the last symbol beat
only.

A stalled decoder holds the replay. The writer keeps filling the other side,
and a burst that would overtake the replay on a reopened side is dropped. No
beat is lost or repeated by back-pressure.

Register ring
-------------

The ring carries packets of six bytes, sent on consecutive cycles with
``ring_in_valid`` high. A cycle with valid low between packets is not
required. A packet that is cut short by a low valid is forwarded as far as it
came, with the same changes to its bytes as a whole packet, and has no effect.
After a ring reset the node serves no packet until ``ring_in_valid`` has been
low in a cycle from the last cycle of the reset on. A
packet that starts in the first cycle after the reset ends is therefore
served, while a packet that was under way when the reset ended is passed on
unchanged and not served.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - field
   * - 0
     - command: 0x01 write request, 0x02 read request; bit 7 is set by the node that served it
   * - 1
     - hop count
   * - 2
     - register address
   * - 3, 4, 5
     - data[23:16], data[15:8], data[7:0]

Every node forwards every byte with a latency of two ring cycles: a byte
presented on ``ring_in_valid`` and ``ring_in_data`` in ring cycle n is
presented on ``ring_out_valid`` and ``ring_out_data`` in cycle n + 2. A request
whose hop count is zero on arrival is served by this node, which sets bit 7 of
the command. A request with a non-zero hop count is forwarded with the count
less one. A served packet, or a byte with any other command, passes unchanged.
A write takes effect when its last byte arrives. A read response carries the
register's value in bytes 3 to 5. A write to a read-only or unused address has
no effect, and a read of an unused address returns zero.

Registers
---------

Fields not shown read as zero and ignore writes. Writes to configuration
registers are clamped as shown, and a read returns the clamped value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - 23:0
     - RO
     - 0x42444D
     - block identifier
   * - 0x01
     - VERSION
     - 23:0
     - RO
     - 0x000100
     - register map version
   * - 0x02
     - PILOT_PERIOD
     - 10:0
     - RW
     - 64
     - pilot period P in symbols, clamped to 32 .. 1,024
   * - 0x03
     - PILOT_HALF
     - 2:0
     - RW
     - 3
     - n, pilot length L = 2n + 1, clamped to 1 .. 7
   * - 0x04
     - PILOT_PATTERN
     - 14:0
     - RW
     - 0x4B3A
     - pilot pattern, bit i for pilot symbol i
   * - 0x05
     - LEN_MIN
     - 10:0
     - RW
     - 32
     - shortest burst in symbols, clamped to 1 .. 1,024
   * - 0x06
     - LEN_MAX
     - 10:0
     - RW
     - 1,024
     - longest burst in symbols, clamped to 1 .. 1,024
   * - 0x07
     - OUT_SHIFT
     - 3:0
     - RW
     - 6
     - output scaling, a right shift before rounding to 10 bits
   * - 0x08
     - TED_GAIN
     - 23:0
     - RW
     - 0x0D6400
     - timing-detector gain
   * - 0x09 .. 0x0F
     - P0_THETA, P0_OMEGA, P0_ALPHA, Q_ALPHA, P0_TAU, P0_DELTA, Q_DELTA
     - 23:0
     - RW
     - 0x3E8000, 0x400000, 0x080000, 0x000100, 0x040000, 0x004000, 0x000040
     - initial variances and process noise, relative to the measurement noise
   * - 0x10
     - RECIP_PERIOD
     - 23:0
     - RO
     -
     - round(2^27 / P), computed after a write of PILOT_PERIOD; a read returns the new value if its address byte comes 25 ring cycles or more after the write's last byte, and the old value before
   * - 0x11
     - RECIP_PERIOD_SQ
     - 23:0
     - RO
     -
     - round(2^32 / P^2), the same with 59 ring cycles
   * - 0x12
     - CONFIG_STATE
     - 1:0
     - RO
     - 0
     - bit 0: a copy to the core is pending or in flight; bit 1: the core has asked for a copy (from the start of a core reset until a copy has been committed)
   * - 0x20
     - DELIVERED
     - 15:0
     - RO
     - 0
     - bursts delivered
   * - 0x21
     - DROP_NO_SIDE
     - 15:0
     - RO
     - 0
     - bursts dropped because no side could be opened
   * - 0x22
     - DROP_MALFORMED
     - 15:0
     - RO
     - 0
     - bursts dropped by a closing rule
   * - 0x23
     - DROP_OVERRUN
     - 15:0
     - RO
     - 0
     - bursts dropped because they would overtake the replay
   * - 0x24
     - STRAY_MARKS
     - 15:0
     - RO
     - 0
     - ``chn_eob`` or ``chn_pilot`` outside a burst
   * - 0x25
     - BAD_PILOT_RUNS
     - 15:0
     - RO
     - 0
     - pilot runs ignored for position or length

The counters wrap at 2^16 and are cleared by a core reset. They are kept in
the core and copied to the ring after each change. The status crossing sends
its copies back to back, so a change is in the ring's copy by the 15th ring
edge after it, and a read whose address byte comes on or after that edge
returns it. While the core is held in reset a read returns the counts from
before the reset. Once the core has left reset it sends zeros, which the ring
holds about 6 ring cycles after ``core_rst_n`` rises.

Configuration transfer
----------------------

The core works from a shadow copy of the configuration registers 0x02 to 0x11.
Each burst takes a copy of the shadow at its ``chn_sob`` and uses it to the
end, whatever the ring writes later. The ring sends the whole configuration to
the core after any write to 0x02 .. 0x0F, and whenever the core asks for a
copy. A write during a transfer is sent by the next transfer. A write to
0x03 .. 0x0F reaches the core's copy within 4.3 ring cycles of its last byte
when no transfer is under way, and within 11.3 when one is. After a write of
PILOT_PERIOD the transfer waits until both reciprocals are computed, and the
copy is committed about 62 ring cycles after the write's last byte. A further
PILOT_PERIOD write in that time starts the wait again. CONFIG_STATE bit 0
stays set until the transfer's handshake has ended, about 9 ring cycles after
a plain write and 67 after a PILOT_PERIOD write. The core commits
a transfer only if the ring still holds it three core cycles after capture,
so a transfer that a ring reset cuts short is either committed whole, with
the values from before the reset, or has no effect. It is never taken in
part.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - bursts in flight, output, counters, shadow configuration, core side of both crossings
     - ring registers and the ring node
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring registers to their reset values, ring node, ring side of both crossings
     - core shadow configuration and everything in the core

Both resets assert asynchronously and release through two flops of their own
clock. A domain leaves reset at the second rising edge of its clock after its
reset pin rises, and takes its first input at the next edge. While a domain is
in reset, its ports accept nothing: samples are not
taken, ``dec_valid`` is low, ring bytes are not taken and ``ring_out_valid`` is
low. After a core reset the core asks the ring for a copy and keeps asking
until a copy has been committed. Until then it opens no side, and bursts are
dropped and counted. A ring reset alone leaves the core's copy as it is. A
request from the core that is pending when a ring reset ends is served after
it.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - smoother and forward filter on the multiplier unit
     - the smoother takes every slot that it asks for; the forward filter takes the rest
   * - trajectory generator and forward filter on a state-store port
     - the trajectory generator first; the forward filter waits
   * - row write and replay read on the sample banks of a reopened side
     - the row write first; the replay waits one cycle
   * - ring write during a configuration transfer
     - the transfer carries the values from its start; the write goes in the next transfer
   * - ``chn_sob`` while no side can be opened
     - the burst is dropped whole and counted as DROP_NO_SIDE
   * - ``chn_sob`` and a committed transfer in one cycle
     - the burst takes the shadow as it was before the commit
