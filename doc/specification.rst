Specification
=============

Brambling-BDM is one channel of the burst demodulator in the MF-TDMA gateway
ASIC for a LEO constellation. The chip carries four of these channels, one for
each wideband return carrier. A channel takes each burst of channelizer
samples, estimates its carrier phase, frequency and Doppler rate and its timing
offset and drift, and hands the burst to the LDPC decoder as soft symbols that
have been resampled onto the symbol instants and derotated.

The estimates come from a forward Kalman filter over the pilot blocks of the
burst and a fixed-interval smoother that runs backward over the whole burst.
Because the smoother can start only after the last pilot block, the channel
stores every burst whole and replays it once the smoothed trajectory is known.

We harden the channel as one flat block, ``bdm_channel``, on IHP SG13G2 at
117.6 MHz (8.50 ns) for the long-life grade of a 15-year ground-station
qualification. It holds about 32,000 standard cells, an estimate until
synthesis, and ten SRAM macros in a 5:1 strip between the channelizer to the
south and the decoder to the north. At this size a flat block closes faster
than a partitioned one, and it keeps timing, the IR budget and the hand-off
views in one place.

The ports, the registers, the reset rules and the outcome of requests that
meet are specified in Interface. The unit boundaries, the internal interfaces
and the number formats are in Microarchitecture. This document does not repeat
them.

Operation
---------

Normal operation
~~~~~~~~~~~~~~~~

A burst passes through five stages. Stages of different bursts overlap without
interfering, because every unit reads the configuration context of the burst
that it is working on.

#. Writing. At ``chn_sob`` the burst controller gives the burst the next of
   four tags, copies the core's shadow configuration into that tag's context
   and opens a side of the sample and state stores. The writer collects four
   samples into a row and writes the row to the four sample banks of the side
   in one cycle. It counts symbols and pilot blocks and closes the burst at
   ``chn_eob``.
#. Pilot measurement. The pilot error detector taps the written stream. For
   each pilot block it correlates the pilot symbols with the known pattern,
   which gives a phase error, and sums a Gardner timing error and the pilot
   power. It hands one measurement per block to the Kalman unit, which queues
   up to eight.
#. Forward filtering. The forward filter updates a 3-state phase, frequency and
   Doppler-rate filter and a 2-state timing offset and drift filter once per
   pilot block. It writes the estimate, the prediction and the smoother gain of
   each block to the side's state store. The states are scaled per pilot
   period. The transition matrices then hold only 1, 1 and 1/2, and a
   prediction needs adds and shifts but no multiplier. The update uses the shared
   multiplier unit and the reciprocal.
#. Smoothing. After the update of the last block, the smoother runs from the
   last block back to the first. Each step recomputes the prediction from the
   stored estimate, forms the smoothed state with the stored gain and writes it
   to the state store in trajectory form. The per-symbol slopes are scaled by
   the reciprocal of the period, which the ring computes and the context
   holds.
#. Replay. When every burst ahead of it has left, the burst replays. The
   trajectory generator gives the timing offset and the phase of each symbol by
   running sums from the smoothed states. The replay reads the four samples
   around each symbol instant in one cycle, the Farrow resampler interpolates
   them, the derotator removes the phase, and the output formatter rounds to
   10 bits. It sends a header beat, the first soft symbol 2n + 12 cycles
   later, and then one soft symbol per cycle.

A side is free again once the replay has read the last symbol of its burst.
Bursts leave in the order in which they were delivered.

Special cases
~~~~~~~~~~~~~

Reopened side
   Bursts of mixed length can find both sides taken, one replaying a long
   burst and the other holding a complete short burst that waits for it. The
   burst controller then reopens the replaying side, and the new burst is
   written from row 0 behind the replay. The replay reads about two samples a
   cycle and the writer writes half a sample a cycle, so the writer stays
   behind unless ``dec_ready`` holds the replay back. A row is written only
   below the lowest row that the replay still needs. A burst whose next row
   would reach that row is dropped, except at its last row, which waits in
   the writer until the replay has passed it. The replaying side is open to
   a new burst only from the cycle in which the replay takes its first
   trajectory point, 2n + 10 cycles after the replay starts, because until
   then the lowest row still needed is row 0.

Sharing a reopened side
   The two bursts on a reopened side share ports but never a word. A row write
   takes the side's sample banks for one cycle in eight, and the replay waits
   that cycle. The new burst's forward filter writes words 0 to 12 of its
   blocks while the old burst's trajectory generator reads words 13 to 15. The
   trajectory generator goes first and prefetches a block ahead. The new
   burst's smoother is held until the old burst's replay has ended, because its
   writes to words 13 to 15 would otherwise reach blocks that the old burst has
   yet to read whenever the old burst has the longer pilot period.

Side claims
   Each side carries at most two claims, the burst that replays from it and
   one newer burst. A side is reopened only while its one claim is a burst in
   the replaying state whose replay has taken its first trajectory point. A
   side that holds a complete burst waiting for its
   turn is never reopened, and neither is a side with two claims. A burst that
   finds no side is dropped whole and counted in DROP_NO_SIDE. A drop releases
   only the dropped burst's claim and tag. A malformed burst on a reopened
   side therefore leaves the replay beneath it untouched. A ``chn_sob`` that
   closes an open burst releases that burst's claim in the same cycle, and the
   new burst can take the side that the dropped burst held.

Dropped bursts
   A dropped burst leaves no work in the pilot error detector or the Kalman
   unit. In the cycle after its close its measurements are removed from both,
   and a forward update of it in progress stops issuing and ends once its
   issued operations are out. Malformed bursts can therefore come at any rate
   without filling the queue of eight or disturbing the bursts around them.

Closing without ``chn_eob``
   Besides ``chn_eob``, only a new ``chn_sob`` and the length limit close a
   burst (Interface, section Channelizer input). There is no close by pilot
   block count. The ring clamps the pilot period to at least 32 symbols and
   LEN_MAX to at most 1,024, so a burst never reaches a 33rd block, and a burst
   with exactly 32 blocks runs on to its ``chn_eob``.

Configuration changes
   A ring write reaches the core's shadow copy through the configuration
   crossing, and a burst takes its context from the shadow in the cycle of its
   ``chn_sob``. A write never reaches a burst in flight, whatever its stage.
   Each of the four tags has its own context. The replaying burst and the
   newer burst on a reopened side thus keep their own pilot periods.

After a core reset
   The core asks the ring for a full copy of the configuration and opens no
   side until a copy has been committed. A burst that starts in that time
   finds no side and is dropped and counted in DROP_NO_SIDE.

Burst edges
   The Farrow taps before the first sample of a burst and after its last read
   as zero (Microarchitecture, section Trajectory generator and replay). A
   short burst written over a longer one never sees the older samples.

Back-pressure
   ``dec_ready`` drives the load enables of the output register and of a
   one-beat skid register directly. A registered ready would learn of a
   one-cycle drop a cycle late and lose or repeat a beat. The replay pipeline
   stalls on the registered copy.

Stray marks and bad pilot runs are ignored and counted, as Interface gives
under Channelizer input.

Data flow and units
-------------------

Samples cross the strip from south to north, and configuration enters from
the west.

- The ``chn_`` ports are registered at the south gap and go to the writer,
  which writes a 128-bit row of four {Q, I} words to the open side's banks and
  passes every sample to the pilot error detector.
- The detector sends one entry per pilot block to the Kalman unit (tag, block,
  validity, phase, scaled Gardner sum and power).
- The forward filter reads and writes the state store of its burst's side
  (words 0 to 12) and uses the multiplier unit and the reciprocal.
- The smoother reads words 0 to 2 and 6 to 12, writes words 13 to 15 and uses
  the multiplier unit ahead of the forward filter.
- The trajectory generator reads words 13 to 15 and gives the replay a phase
  and a timing offset for every symbol.
- The replay reads four taps per symbol from the side's four banks and feeds
  the Farrow resampler, the derotator and the output formatter, which drives
  the ``dec_`` ports.
- The ring node takes the ``ring_`` ports. The configuration crossing copies
  its registers into the core's shadow, and the status counters cross back.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - modules
     - clock
     - region
   * - burst controller
     - ``bdm_burst_ctl``
     - ``core_clk``, each context behind its own gate
     - band, between the Kalman group and the gaps
   * - writer
     - ``bdm_writer``
     - gated ``core_clk``
     - south gap
   * - pilot error detector
     - ``bdm_ped``
     - gated ``core_clk``
     - south gap
   * - multiplier unit
     - ``bdm_mulu``
     - gated ``core_clk``
     - Kalman group
   * - reciprocal
     - ``bdm_recip``
     - gated ``core_clk``
     - Kalman group
   * - forward filter
     - ``bdm_kalman``, ``bdm_kalman_rom``
     - gated ``core_clk``
     - Kalman group
   * - smoother
     - ``bdm_smoother``
     - gated ``core_clk``
     - Kalman group
   * - state-store port
     - ``bdm_state_port``
     - none (arbitration only)
     - Kalman group, in front of the state stores
   * - trajectory generator
     - ``bdm_traj``
     - gated ``core_clk``
     - band, between the Kalman group and the replay
   * - replay
     - ``bdm_replay``, ``bdm_farrow``, ``bdm_derot``
     - gated ``core_clk``, one gate for the replay and one for the Farrow and
       derotator stages
     - north gap
   * - output formatter
     - ``bdm_outfmt``
     - gated ``core_clk``
     - north gap, by the ``dec_`` pins
   * - register ring
     - ``bdm_ring``, ``bdm_cfg_sync``
     - gated ``ring_clk``, and ``core_clk`` on the core side of the crossing
     - west end of the band, by the ``ring_`` pins
   * - SRAM wrappers
     - ``bdm_sram_512x32``, ``bdm_sram_512x64``
     - ``core_clk``, not gated
     - in front of each macro's pins

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
   * - sample store
     - 8 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - two sides of four banks, 2,048 samples (1,024 symbols) a side, row
       layout in Microarchitecture, section Input stream and writer
   * - state store
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - one per side, 16 words per pilot block for up to 32 blocks, word layout
       in Microarchitecture, section State store

Four consecutive samples always lie in four different banks. The replay can
therefore read the four Farrow taps of a symbol in one cycle, and the writer
writes a row in one cycle.

Each macro sits behind its wrapper, which holds the address, data and
read-capture flops. The BIST inputs are tied off, ``A_BM`` is tied high so that
every write is a whole word, and ``A_DLY`` is tied to 1 as the macro's
datasheet asks. The contents are not reset.

The sample banks of a side have two users, the writer and the replay. They
meet only on a reopened side, where the row write goes first. The state store
of a side has three users in the priority order trajectory generator,
smoother, forward filter. The smoother never shares its side with either of
the others, because a new burst's smoother waits for the replay on its side to
end and no burst can open a side whose burst is still smoothing.

Throughput and latency
----------------------

Rates
~~~~~

- Input is at most one sample every two cycles, 58.8 Msample/s or
  29.4 Msymbol/s. The writer therefore fills a row of four samples every eight
  cycles.
- The header beat comes first and the first symbol beat 2n + 12 cycles after
  it. The symbols then leave one a cycle, so a burst of S symbols takes
  S + 2n + 13 cycles with its header.
- A side is free again once the replay has read the last symbol of its
  burst, 17 cycles before the last beat, which is L + S - 18 cycles after the
  burst's last sample, where L is the latency below. Equal bursts at the full
  input rate arrive every 4S cycles, and the burst after next needs the same
  side. They keep up while L + S - 18 <= 4S. For 256-symbol bursts at the
  largest allowed latency this is 878 cycles against 1,024.

Latency
~~~~~~~

The latency L runs from the last sample of a burst to its first symbol beat.
The testbench's latency run measures it with no other burst in flight, for
bursts whose last pilot run ends with the burst. A burst of 32 pilot blocks at
period 32, n = 3 and two multipliers takes 594 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last sample to the end of the last forward update
     - 81
   * - to the smoother's start
     - 2
   * - smoother, 14 cycles a block and 28 more
     - 476
   * - to the replay's start
     - 2
   * - replay start to the first symbol beat, 2n + 27
     - 33
   * - total
     - 594

For K blocks and a smoother step of T cycles this is
L = 154 + 2n + (K - 1) T, 160 + (K - 1) T at n = 3. At one multiplier the
smoother has 52 cycles besides its steps, and L = 183 + 2n + (K - 1) T.
This holds once the forward filter has caught up with the pilots by the
burst's last block, at period 32 from six blocks on and at period 54 and above
from two blocks, for any n. In a shorter burst the last update waits for the
updates before it, because the first block's update takes 216 cycles against
4P cycles between pilots. With every pilot run valid such a burst takes
115 - (4P - 101)(K - 1) cycles more than the formula gives, so a burst of two
blocks at period 32 and n = 3 takes 262 cycles (296 at one multiplier). A
burst of 16 blocks takes 370 cycles (474 at one multiplier). A burst whose last
pilot ends earlier takes less: 1,024 symbols at period 32 take 525 cycles. The
640-cycle limit leaves 46 cycles at two multipliers.

Smoother step
~~~~~~~~~~~~~

The smoother is a recursion, and pipelining cannot shorten a step. A step
issues the state-store reads of the next block while it works on the current
one. It makes 10 reads (estimate and gain) and 3 writes, 13 port cycles within
the 16, because the prediction is recomputed from the estimate by adds instead
of being read.

The dependent chain of a step on two multipliers is the difference (1 cycle),
13 products issued two at a time (7), the multiplier latency (3), the
accumulation (2) and the final add (1), 14 cycles in all. The three slope
products of the block being written depend only on the state in hand. They
can take the two free slots of the difference cycle and the spare slot of the
last product cycle without lengthening the chain.

The testbench measures 14 cycles a step, as the latency difference between
bursts of 16 and 32 blocks over 16. Both bursts start their last forward
update as its measurement arrives, so the difference holds smoother steps
only.

Forward filter
~~~~~~~~~~~~~~

A forward update takes about 80 products and 5 reciprocals. The RTL issues
one product a cycle on any multiplier that the smoother leaves free, and it
takes 101 cycles for a block with a valid measurement, 94 for a missing one
and 216 for the first block, against 128 cycles between pilot blocks at the
shortest period of 32 symbols. The smoother of an older burst has priority on
the multipliers for its whole run (477 cycles for 32 blocks), and the forward
filter meanwhile issues only into the slots that the smoother leaves. The
queue of eight holds the measurements that arrive in that time, and the
filter catches up by 27 cycles a block.

The hardest case is a sustained stream of 1,024-symbol bursts at period 32.
Such bursts arrive 3,996 cycles apart. Their 32 updates take 3,281 cycles,
and 3,472 when the smoother of the burst before runs beside them, so the
filter is idle for about 520 cycles of every burst and the queue holds at
most 4 entries. In the testbench's contention run at period 32 the queue also
held at most 4 entries, and a measurement waited at most 389 cycles for the
end of its update.

Mixed burst lengths
~~~~~~~~~~~~~~~~~~~

Equal bursts keep up with one side each. Mixed lengths need the reopened side,
as a 1,024-symbol burst A followed by bursts B, C, D, ... of S symbols shows,
all at the full input rate.

#. A ends at cycle 0 on side 0 and replays from L_A - 2n - 27.
#. B fills side 1 for 4S cycles and then waits for A.
#. C starts 4S cycles after B. Side 0 is replaying and side 1 holds B, so C reopens
   side 0 behind A's replay. Each of C's row writes holds A's reads for a
   cycle.
#. B's replay starts as A's replay reads its last symbol, at cycle R.
#. D starts at 8S + 2, each burst's ``chn_sob`` coming two cycles after the
   last sample before it. Side 0 holds C and side 1 is replaying B, so D
   reopens side 1 once B's replay has taken its first trajectory point, at
   R + 2n + 12.

A sustained run of a 1,024-symbol burst followed by 256-symbol bursts is
therefore part of the workload. The sequence also sets the shortest burst that
can follow the longest one: 8S >= R + 2n + 10. R is A's replay start plus its
1,024 reads and the reads that C's rows hold back, one per row, about
L_A + 1,000 + S / 2. At period 32, n = 3 and two multipliers a simulation of
the RTL with eight bursts after A gives R = 1,632 at S = 206 (L_A = 525), and
206 symbols is the shortest burst that keeps up. At S = 205 D starts 8 cycles
too early and is dropped for no side.

Multiplier count
~~~~~~~~~~~~~~~~

``KAL_MULTS`` sets the number of multipliers, 1 to 3, planned 2. The smoother
step and the shortest burst behind a 1,024-symbol burst scale with it. The
640-cycle and 16-cycle limits hold at two multipliers. The figures below come
from simulations of the RTL at each count, the latency from the testbench's
latency run and the shortest burst from the sequence above at period 32
(176, 176 and 190 symbols at period 64, for two, three and one multipliers).

.. list-table::
   :header-rows: 1

   * - ``KAL_MULTS``
     - smoother step
     - latency, 32 blocks
     - shortest burst after a 1,024-symbol burst
   * - 1
     - 19 cycles (20 allowed)
     - 778 cycles
     - 231 symbols
   * - 2
     - 14 cycles (limit 16)
     - 594 cycles (limit 640)
     - 206 symbols
   * - 3
     - 14 cycles in the RTL, whose accumulation chain is the same as at two
       multipliers (the state-store port alone would allow 13)
     - 594 cycles
     - 206 symbols

Figures measured by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench prints three figures, each as a line ``FIGURE name value``, and
sign-off holds them to the limits of this specification.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - run
     - limit
   * - ``sample_rate_msps``
     - 117.6 x (samples of the bursts delivered whole) / (cycles from the first
       input sample to the last, counting the last sample's two-cycle slot)
     - workload
     - at least 58.8
   * - ``latency_cycles``
     - the largest number of cycles from the cycle in which a burst's last
       sample is at the ports to the first cycle in which its first symbol
       beat, not the header, is valid
     - latency
     - at most 640
   * - ``smoother_step_cycles``
     - (latency of the 32-block burst - latency of the 16-block burst) / 16
     - latency
     - at most 16

No other run prints these figures.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - uncertainty, setup and hold
     - entry
   * - ``core_clk``
     - 117.6 MHz, twice the carrier sample rate
     - 8.50 ns
     - 0.25 ns, 0.05 ns
     - middle of the south edge
   * - ``ring_clk``
     - 25 MHz, asynchronous to the core
     - 40 ns
     - 0.25 ns, 0.05 ns
     - west edge

The SDC clocks carry the names of their ports in both modes.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``core_clk`` 8.50 ns, ``ring_clk`` 40 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``scan_mode`` = 1

Every unit has its own clock gate (``sg13g2_slgcp_1`` behind ``bdm_clk_gate``),
enabled while the unit has work. The Farrow and derotator stages have one gate
between them and each of the four burst contexts has one, 15 gates in all
(Microarchitecture, section Clocks, resets and gating). ``scan_en`` is the test
enable of every gate, so every gated clock runs during shift. ``scan_mode`` makes the reset
synchronisers pass the reset ports through. The shift mode times ``scan_en``
as a port, so its net to every scan enable and gate test enable is checked for
setup and hold at slow and fast, and the functional and shift paths of each
scan flop are both timed at 40 ns.

Full scan replaces every flop with the mux-D ``sg13g2_sdfrbp_1``. Eight chains
are stitched by location after global placement. Chain 7 holds the ring domain
and chains 0 to 6 the core, and no chain crosses between the clocks. The core
chains are balanced. No chain ends on the first stage of a synchroniser. The
RTL declares the scan ports and ties ``scan_out`` low until the chains are
stitched.

Resets and crossings
--------------------

The port rules of the resets, their minimum lengths and what each clears and
keeps are in Interface, section Resets. The minimum lengths count cycles of the
domain's own clock, which must run during the reset.

Each domain has one ``bdm_rst_sync``. Its reset asserts asynchronously and
releases through two flops of the domain's clock. In ``scan_mode`` it passes
the port through. Every other flop of the domain takes the synchronised reset,
and the SRAM contents are not reset.

Two things cross between the clocks, the configuration from ring to core and
the status counters from core to ring. Each crosses as held data behind a
four-phase request and acknowledge, with the request and the acknowledge each
passing through a two-flop ``bdm_sync``. No other signal crosses.

- The ring sets the data, then raises the request, and holds the data until
  the acknowledge has risen.
- The core acts only on a rising request. It captures the data and commits the
  capture only if the request is still high three core cycles later. That is
  one cycle more than the synchroniser's depth, so a ring reset before the
  capture, which may have changed the held data, always shows as a low request
  by then and the capture is discarded.
- A ring reset after the capture can still let the commit happen. The core
  then holds a complete copy of the values from before the reset, never a mix.
- The core's copy request is a level. It stays high from the start of a core
  reset until a copy has been committed, and the ring serves a request that is
  pending when its own reset ends (CONFIG_STATE in Interface, section
  Registers).
- The core copies its counters to the ring after each change by the same
  handshake. A change in the core reaches the ring's copy by the 15th ring
  edge after it (Interface, section Registers).

Sign-off checks the structure of the crossings, but not the stability of the
held data or a reset in mid-transfer. The reset runs of the testbench cover
those.

Timing budgets
--------------

Corners and derates
~~~~~~~~~~~~~~~~~~~

Setup is closed at the slow corner (1.08 V, 125 C, maximum RC). Hold is closed
at slow and at fast (1.32 V, -40 C, minimum RC). Power and IR drop are taken at
typical (1.20 V, 25 C). The SRAMs' fast view is characterised at 1.32 V and
-55 C and is used at the cells' fast corner.

.. list-table::
   :header-rows: 1

   * - derate
     - cells
     - nets
   * - early
     - 0.95
     - 0.95
   * - late
     - 1.09
     - 1.05

The late cell derate is the 5% OCV term plus the 4% aging term of the
long-life grade, added. The committed SDC of each mode sets it, and every
timing run reads that SDC, in the flow and at sign-off alike. The sign-off
setup check therefore includes the aging term. The same SDC serves the hold
check, where the 1.09 makes capture clock paths slightly pessimistic.

Transition is at most 0.8 ns on data nets and 0.4 ns on clock nets, and
fanout is at most 8, clock nets included. The limits on clock insertion and
skew are given under Clock tree.

SRAM read path
~~~~~~~~~~~~~~

Clock to ``A_DOUT`` is 6.52 ns at slow with the largest load, 7.11 ns after the
1.09 derate, against 8.25 ns after the setup uncertainty. Each bank's read data
is therefore caught by flops within about 50 um of its pins, with no logic
between, and the bank's clock must not arrive later than the clock of those
flops. The captured word reaches the resampler a cycle later across up to
1.9 mm of buffered wire. The floorplan below keeps the longest such route to
about 1.7 mm.

SRAM inputs
~~~~~~~~~~~

The SRAM inputs need up to 0.85 ns of setup (``A_MEN``, ``A_WEN``). Their hold
requirement is worst at slow, 0.85 to 1.04 ns on ``A_ADDR`` and ``A_DIN`` at
sharp slews, and 0.35 to 0.47 ns at fast. A flop in front of the bank launches
in about 0.39 ns, so each input needs about 0.6 ns more.

- There are 504 timed inputs, 44 on each 512x32 bank (``A_MEN``, ``A_WEN``,
  ``A_REN``, 9 address and 32 data bits) and 76 on each 512x64 bank.
- Each bank's clock is tapped up to 0.3 ns ahead of its interface flops. This
  counts inside the 0.6 ns skew.
- One ``sg13g2_dlygate4sd3_1`` (16.33 um2) per input covers the rest. The 504
  cells take about 8,200 um2, about 4,100 um2 in front of each macro row, and
  that room is kept free of other logic.
- The tree stage places those cells with placement parasitics and 0.05 ns of
  margin. Routed wiring took up to 0.21 ns of that margin at the far banks
  (run P6), so the routing stage, on global-route parasitics, adds a second
  delay cell wherever an SRAM input is still under 0.15 ns (201 in run P7,
  together with the reset synchronisers' inputs).

Multipliers and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 24 x 24 signed multiplier has three pipeline stages, and each stage and
each iteration of the reciprocal must meet 8.25 ns at slow with the 1.09
derate. The smoother budget above already counts the three stages.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. Every input
except ``dec_ready`` is registered in the first flop after its port buffer,
and every output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max
     - output delay, max
   * - ``chn_*``
     - ``func``
     - 3.8 ns of 8.50 ns
     -
   * - ``dec_*``
     - ``func``
     - 3.4 ns of 8.50 ns
     - 3.4 ns of 8.50 ns
   * - ``ring_*``
     - ``func``
     - 20 ns of 40 ns
     - 20 ns of 40 ns
   * - resets and scan ports
     - ``func``
     - 3.8 ns
     - 3.4 ns
   * - every port except the clocks
     - ``shift``
     - 20 ns of 40 ns
     - 20 ns of 40 ns

The minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_4`` and outputs
load 20 fF. ``dec_ready`` reaches the output and skid register enables without
a flop, and after its 3.4 ns budget and the 0.25 ns uncertainty it has about
4.85 ns inside the block.

Crossings
~~~~~~~~~

Every path of a crossing, held data and request alike, is bounded at one core
period (8.50 ns) with no clock latency counted, and has no hold check. The
data then settles well before the two core cycles that the request takes
through its synchroniser.

Floorplan
---------

Size
~~~~

- The cells take about 0.64 mm2, about 5,000 scan flops at 69 um2 and
  27,000 other cells at about 11 um2.
- The macros take 0.94 mm2, eight of 416.64 x 191.34 um and two of
  784.48 x 191.34 um.
- At the starting utilisation of 53%, counted as cells and macros over the
  core, the core is 2.98 mm2. At 5:1 that is about 3,860 x 772 um.

These are estimates. The outline is fixed at RTL freeze from the synthesised
area, which is not known yet.

Rows
~~~~

The macros line the two long edges, with their pin edges towards the logic
between them. Each row holds 2,451 um of macros, which leaves 1,409 um of the
row for the pin gap and the channels.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - west to east
   * - north, on the top edge
     - R0, pins face south
     - state store side 1, sample banks 0 and 1 of side 1, gap for the
       ``dec_`` pins, banks 2 and 3
   * - south, on the bottom edge
     - MX, pins face north
     - state store side 0, sample banks 0 and 1 of side 0, gap for the
       ``chn_`` pins, ``core_clk`` and ``core_rst_n``, banks 2 and 3

.. list-table:: Starting positions along a row
   :header-rows: 1

   * - item
     - x, um
   * - state store
     - 0 to 784
   * - bank 0
     - 814 to 1,231
   * - bank 1
     - 1,261 to 1,678
   * - gap
     - 1,678 to 2,182, centred on the middle of the edge at 1,930
   * - bank 2
     - 2,182 to 2,599
   * - channel
     - 2,599 to 3,021
   * - bank 3
     - 3,021 to 3,438
   * - channel
     - 3,438 to 3,860

The gap is centred on the middle of the edge because ``core_clk`` enters there.
Banks 2 and 3 are spread over the east part of the row to leave channels for
the clock ribs and the power straps. The floorplan script places the macros by
query, and these positions are its starting point.

Band and halos
~~~~~~~~~~~~~~

- The logic band between the rows is 772 - 2 x 191.34 = 389 um high.
- Halos are 40 um on a macro's pin edge and 15 um on its other edges. The band
  thus has 309 um for cells between the halos, and neighbouring macros in a row
  stand 30 um apart.
- The macros block Metal1 to Metal4. North-south signals cross the rows only at
  the gaps and the channels, and nothing routes over a macro below Metal5.
  Signals use Metal1 to Metal5.

Regions
~~~~~~~

- The Kalman unit, the multipliers, the reciprocal, the smoother and the
  state-store port take the band from the west edge to about x = 1,300 um,
  about 0.40 mm2 between the halos at about 65% density. The part between the
  state stores alone (0.24 mm2) is smaller than their estimated 0.26 mm2 of
  cells.
- The ring node sits at the west end of the band by the ``ring_`` and
  ``scan_`` pins.
- The writer and the pilot error detector sit at the south gap, the replay and
  the output formatter at the north gap, and the trajectory generator between
  the Kalman group and the replay.
- Each bank's address, data and read-capture flops sit in front of its pins,
  with the room for its hold delay cells.
- The farthest bank of side 0 (bank 3, south row) is about 1.3 mm east of the
  replay and one band away, about 1.7 mm of route.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south, in the gap
     - ``chn_*`` (36), ``core_rst_n``, and ``core_clk`` at the middle of the edge
   * - north, in the gap
     - ``dec_*`` (24)
   * - west, within the band
     - ``ring_*`` (20, with ``ring_clk`` and ``ring_rst_n``), ``scan_*`` (18)
   * - east
     - none

The west pins stay between the halos of the two state stores, where the band
meets the west edge.

Clock tree
----------

The ``core_clk`` tree is a fishbone.

- A trunk runs north from the pin on Metal4 through the south gap to the middle
  of the band, at about y = 386 um.
- A spine runs east and west along the middle of the band on Metal5.
- Ribs on Metal4 drop north and south from the spine to about eight taps in the
  band and the channels.
- Below the taps the tree builder makes the leaves with a fanout of at most 8.

Every net above the leaf-driving level (trunk, spine, ribs and the nets between
tap buffers) is routed on Metal4 and Metal5 with a rule of double width and
double spacing on those layers. Where such a net reaches down to its pins on
Metal2 and Metal3, it takes the default width and spacing. The leaf nets keep
the default rule. We estimate the insertion
at 2.3 to 2.7 ns at slow.

The tree must meet 3.0 ns of insertion and 0.6 ns of skew at every corner.
It is built to meet the 0.4 ns clock transition limit at slow, and the
transition is checked at every pin of the tree at every corner. Skew is taken
over every sink, flops, clock-gate pins and macro clock pins alike. Each
bank's clock is tapped up to 0.3 ns ahead of its interface flops (see SRAM
inputs).

A single gate per unit cannot meet the skew limit. A unit of about 400 flops
needs two buffer levels below its gate at a fanout of 8, a larger one three.
The gate's own clock pin counts as a sink and would lead its flops by the
gate delay and two or three buffer stages. Balancing cannot remove that
difference. The flow therefore clones each unit's gate into copies near the
flops that they drive, so that no gate drives more than one buffer level.

- The flops of each unit are spread along the strip, and the gate cell
  (sg13g2_slgcp_1) is weak, so a clone drives at most 4 flops within 60 um
  and no buffer follows it. Clock-pin slew at the typical corner must stay
  under 150 ps: with 8 flops it reached 154 to 182 ps on run P6's routed layout,
  with 4 at most 111 ps. About 13,000 flops need about 3,500 clones.
- Flops that no unit gate drives get a buf_1 per group of 4 in the same way,
  whose delay matches the gate's at that load, so gated and free flops stay
  level.
- A clone or group buffer stays within 60 um of each of its flops. The tree
  stage fails if one is farther after its legalisation, and the later stages
  bring back any that their legalisations move away.
- Each clone takes its unit's enable and test enable. Design-rule repair
  buffers the enable nets, and the enable must meet the gating check at every
  clone.
- The tree builder works below the 16 taps (8 ribs, one tap north and one
  south of the spine on each) and balances only within a tap. Buffers in
  front of the taps level the taps against each other.

``ring_clk`` enters on the west edge, where a root buffer drives one tap at
the middle of the ring flops, with the same limits and the same rule
above the leaf-driving level. In ``shift`` the same trees carry both clocks at
25 MHz.

Power grid
----------

- Metal1 rails run along the standard-cell rows.
- Metal5 straps run east to west over the whole core and cross each macro's
  Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro grid.
  ``VDDARRAY!`` joins ``VDD``. The strap pitch leaves Metal5 tracks along the
  middle of the band for the clock spine.
- TopMetal1 straps run north to south and are the block's supply pins.
- Nothing of the block is drawn on TopMetal2, which belongs to the chip.

Static drop is at most 3% of 1.20 V, 36 mV, on each rail at the workload's
power. The drop is taken with feed points only where the chip's TopMetal2
straps cross the TopMetal1 pins, at the pitch that Integration notes give
under Supplies, and not along whole straps. The block is one level, and the
3% is its own.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A bit-exact Python model covers the whole channel: the burst rules, the
detector, the microprogrammed forward filter, the smoother, the trajectory
generator, the Farrow resampler, the derotator and the output. It writes the
stimulus and the expected beats of every case to ``tests/cases``. The
forward filter's microcode ROM is generated from the model's program, and
both run one list of operations. A tracking run of the model shows that the filter
follows the stated offsets, drift, Doppler rate and noise. ``make model`` runs
its self-checks and writes the cases again.

Testbench runs
~~~~~~~~~~~~~~

The self-checking top-level testbench is written from Interface and this
specification, not from the RTL. Every beat that leaves ``dec_`` is checked
against the model's expected beats, the port rules are watched in every cycle,
and the status counters are read over the ring at the end of each run.

The side that a burst takes is not seen at the ports, so the testbench derives
it from the side claims above and the port events, with these bounds:

- 8 cycles from a sample at the port to the open decision
- 32 cycles from the start of a replay to its header at an idle output
- 64 beats left in the output pipeline after a replay's last read
- 2,000 cycles for a closed burst's filtering and smoothing, with a smoothing
  of another burst ahead of it

A run that claims a sequence of the second review fails when the sequence is
not reached.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - a 1,024-symbol burst and then back-to-back 256-symbol bursts at the full
       input rate with ``dec_ready`` high, every burst delivered. It prints
       ``sample_rate_msps`` and gives the activity for power.
   * - ``+test=latency``
     - bursts of 2, 16 and 32 pilot blocks at period 32 with nothing else in
       flight, among them 999-symbol bursts whose ``chn_eob`` comes after
       their 32nd block. It prints ``latency_cycles`` and
       ``smoother_step_cycles``, the latter from the bursts of 16 and 32
       blocks.
   * - ``+test=ready +seed=11``
     - ``dec_ready`` random in every cycle with one-cycle drops, every beat
       once and in order
   * - ``+test=stall``
     - a long ``dec_ready`` low that forces exactly one counted drop with every
       other burst whole. Bursts of 1,024, 256, 32 and 64 symbols back to
       back, in which the third reopens the first one's side and the fourth is
       dropped as DROP_NO_SIDE. A burst at period 32 that reopens the side of
       a 1,024-symbol burst at period 64 while ``dec_ready`` holds that replay,
       so its smoother must wait for the replay. Both sequences must be
       reached.
   * - ``+test=ringcfg``
     - ring writes to the pilot period (32 and 64), the noise settings and
       OUT_SHIFT while bursts are written, smoothed and replayed, and a burst
       at period 64 that reopens the side of a 1,024-symbol burst at period 32,
       which must be reached
   * - ``+test=reset_core +seed=3``
     - a core reset alone at its minimum length in mid-burst and mid-replay,
       with a ``chn_sob`` in the first cycle after it
   * - ``+test=reset_ring +seed=5``
     - a ring reset alone in mid-packet and mid-transfer, with a ring packet
       in the first cycle after it. The core's copy is kept.
   * - ``+test=reset_both +seed=7``
     - both resets together from a random start state
   * - ``+test=reset_sweep``
     - a reset of either domain in each cycle of a configuration transfer,
       including the copy that follows a core reset
   * - ``+test=edges``
     - first and last symbols at timing offsets of +0.9 and -0.9 sample, and
       shorter bursts after longer ones
   * - ``+test=errors``
     - missing and extra end marks, an overlong burst, a short burst, pilot
       runs of the wrong length or position and marks outside a burst, each
       followed by a good burst, with exact counters. Two malformed bursts on
       a side reopened under a replay, one too short and one cut by
       ``chn_sob``, after each of which the next burst reopens the side; both
       must be reached. Bursts cut by ``chn_sob`` on the sample after a whole
       pilot run, where the cutting burst takes the same tag with another
       pilot length, once for each tag. Short bursts of 2 to 8 samples at
       LEN_MIN 1 sent around the opening cycle of a replaying side,
       h + 2n - 6 after its header h, at n = 1, 3 and 7, which must find no
       side before that cycle and be delivered from it on, never dropped as an
       overrun. Bursts cut by ``chn_sob`` right after a pilot run on their last
       sample, once a write of another PILOT_HALF has reached the core's copy,
       whose run must be judged with their own pilot length.
   * - ``+test=contention``
     - bursts of 2 and 32 blocks at period 32, each sent once the burst two
       ahead has started to leave, so that forward filters queue behind the
       smoother and meet the trajectory generator on a reopened side; then
       the bursts of the ready and resets cases. With ``+sustained=N``, which
       no sign-off run gives, it adds N back-to-back 32-block bursts at
       period 32.

Sign-off
~~~~~~~~

``signoff`` is the sign-off command. CI runs its lock, design and bench
checks, the mutants once the testbench passes and coverage from RTL freeze on,
and the flow through global placement with the command's early run on the
placed block. ``make signoff`` rebuilds the block from a clean checkout to GDS,
runs the command in full and runs our own scripts.

Own scripts
~~~~~~~~~~~

These cover what the sign-off command does not measure:

- a scan shift simulation through every chain of the final netlist
- a short four-state simulation (Icarus) in which no control output is unknown
  after reset
- the clock transition at every pin of both trees (buffers, gates, muxes and
  clock pins) at every corner and mode, failing above 0.4 ns
- clock insertion and skew over every sink at every corner
- the layers and rule of every clock net above the leaf-driving level, with no
  exception allowed
- the floorplan check in CI, which holds the placed block and the flow
  settings to the utilisation, halos, pin sides, macro orientation and rows,
  routing layers and scan chains above
- the absence of any TopMetal2 shape in the GDS
- the bench trace: every testbench run again with a probe bound into the
  block, which checks the smoother-step figure against the traced steps and
  each side sequence that the testbench reports against the burst
  controller, prints the forward filter's queue peak in the contention run,
  and fails where the smoother reads a side's state store under a replay

Each script is seen to fail once on a bad input, and CI runs that case. Flat
timing across a hierarchy does not arise, because the block is one level and
sign-off times it flat.
