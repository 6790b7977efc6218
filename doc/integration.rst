Integration notes
=================

``bdm_channel`` is one channel of the gateway burst demodulator, hardened as a
flat block on IHP SG13G2. The chip carries four copies, one per wideband return
carrier, each in its own strip between its channelizer to the south and its
decoder to the north. Samples enter on the south edge, soft symbols leave on
the north edge, and the register ring and scan connect on the west edge.

Port meanings are in Interface, section Ports, and the timing budgets in
Specification, section Timing budgets. The figures below come from the
hand-off views of run P19b (RTL 1eba167, with the flow and constraints of
61f9af3 and the trunk reach stage of 404de21). Run P19b is run P19's layout
with two clock nets routed again, and the integration tables read the same
on the views of both runs but for the run's name. It passes sign-off and
every own check, and no release has been cut from it.
Release 1.2 is the layout of run P14. The full tables, with every pin, are in
Integration tables, which is generated from the same views.

Outline
-------

The outline was fixed at RTL freeze and does not change with later layouts.

.. list-table::
   :header-rows: 1

   * - item
     - size or place (um)
   * - block (LEF size), origin at the south-west corner
     - 4,956.00 x 1,009.26 (5.002 mm2)
   * - core, where cells and macros are placed
     - 4,932.96 x 986.58, from (11.52, 11.34)
   * - ``core_clk`` pin, middle of the south edge
     - x = 2,478.24
   * - south pins (channelizer, ``core_rst_n``, ``core_clk``)
     - x = 2,396.64 to 2,574.24
   * - north pins (decoder)
     - x = 2,830.08 to 2,940.48
   * - west pins (ring and scan)
     - y = 415.80 to 593.46
   * - east edge
     - no pins

The long axis runs east to west. The block is placed in R0, so that the
channelizer pins face south, the decoder pins face north and the ring and scan
pins face west. The ten SRAMs line the north and south edges inside the core,
and the logic fills the band between them.

Pins
----

Every signal pin is a 0.26 x 1.00 um rectangle that touches the block's edge.
The south and north pins are on Metal4 at a pitch of 4.80 um, and the west
pins on Metal3 at 4.62 to 5.04 um. Integration tables, section Pins, lists every
pin with its edge, layer and centre, written by
``scripts/integration_tables.py`` from the LEF of run P19b.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - south
     - Metal4
     - ``chn_valid``, ``chn_i[15:0]``, ``chn_q[15:0]``, ``chn_sob``,
       ``chn_eob``, ``chn_pilot``, ``core_rst_n``, ``core_clk``
     - 38
   * - north
     - Metal4
     - ``dec_valid``, ``dec_ready``, ``dec_data[19:0]``, ``dec_header``,
       ``dec_last``
     - 24
   * - west
     - Metal3
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 38

Every data input except ``dec_ready`` goes to a flop behind its port buffer,
and every output leaves from a flop. ``dec_ready`` drives internal enables
without a flop, and the decoder must deliver it within its budget.
``scan_en`` drives a buffer tree of four levels to the scan enable of every
scan flop and the test enable of every clock gate, and is timed in the shift
mode against its budget. ``scan_mode`` is a static test setting. The channelizer
sends at most one sample every two core cycles and gets no back-pressure.

Keep-outs
---------

- The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline. The
  chip routes over the block on TopMetal2 only.
- Each signal pin has a window in the obstruction of its own layer that
  reaches 0.8 um beside and beyond the pin. A chip wire of 0.2 um must come
  straight in from outside the outline on the pin's layer, because the window
  leaves no room beside the pin for another wire.
- Each TopMetal1 supply strap has a window of 1.64 um (the layer's spacing) on
  either side, so that the chip's TopVia2 pads (1.9 um) can land on it.
- The chip places no cell inside the outline. The margin of about 11.5 um
  between the core and the edge belongs to the block.

Timing
------

The timing views model each mode, functional and scan shift, at each corner.
They are written from the extracted layout with the derates of the SDC: 0.95
early on cells and nets, 1.05 late on nets, and 1.09 late on cells (5% OCV
and 4% aging). They count from the block's own pins, without the
``sg13g2_buf_4`` that the SDC puts in front of each input, so the chip times
its own drivers. Input arcs are setup and hold against the rising edge of the
clock at its pin. Output arcs are clock to output with a table over the output
load.

The port budgets of the specification count from the mean clock arrival at
the block's registers. The boundary slack below is the worst slack of each
port group against its budget with the sign-off SDC, run P19b.

.. list-table:: Boundary slack of run P19b (ns, ``func``)
   :header-rows: 1

   * - ports
     - budget
     - setup, slow
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``chn_*``
     - in 3.8 of 8.50
     - 2.645
     - 0.236
     - 0.122
     - 0.055
   * - ``dec_ready``
     - in 3.4 of 8.50
     - 1.700
     - 0.592
     - 0.334
     - 0.180
   * - ``dec_*`` outputs
     - out 3.4 of 8.50
     - 3.635
     - 0.579
     - 0.323
     - 0.188
   * - ``ring_in_*``
     - in 20 of 40
     - 15.947
     - 0.917
     - 0.549
     - 0.339
   * - ``ring_out_*``
     - out 20 of 40
     - 17.644
     - 1.340
     - 0.803
     - 0.506
   * - ``core_rst_n``, ``scan_in[6:0]``
     - in 3.8 of 8.50
     - 2.815
     - 0.571
     - 0.339
     - 0.202

The same ports seen from the chip, as the timing views of run P19b give them
at the block's pins (worst of each group):

.. list-table:: Port arcs of run P19b (ns, ``func``)
   :header-rows: 1

   * - ports
     - arc
     - slow
     - typical
     - fast
   * - ``chn_*``
     - setup / hold
     - -0.341 / 1.553
     - -0.275 / 1.014
     - -0.225 / 0.711
   * - ``dec_ready``
     - setup / hold
     - 1.007 / 1.201
     - 0.542 / 0.803
     - 0.264 / 0.588
   * - ``dec_*`` outputs
     - clock to output, 20 fF
     - 3.309
     - 2.077
     - 1.371
   * - ``ring_in_*``
     - setup / hold
     - 2.259 / 0.336
     - 1.284 / 0.254
     - 0.745 / 0.205
   * - ``ring_out_*``
     - clock to output, 20 fF
     - 3.561
     - 2.240
     - 1.473

The setup arcs of the registered inputs are negative because the block's clock
tree delays the capturing flop by about 2 ns at slow. The hold arcs are
large for the same reason, so a chip driver must hold ``chn_*`` for 1.55 ns
after the edge at the block's ``core_clk`` pin at slow. Note that the views
carry only the latest clock to output. The earliest change of an output
follows from the hold slack above, which counts from a minimum output delay
of 0 ns after the mean clock arrival.

Clocks
------

``core_clk`` enters at the middle of the south edge and runs at 117.6 MHz
(8.50 ns) in functional operation. A fishbone tree carries it to 16,600 sinks
(flops, clock-gate clones and SRAM clock pins). ``ring_clk`` enters on the west
edge, runs at 25 MHz and is asynchronous to the core. Its tree has 1,167
sinks. In scan shift both clocks run at 25 MHz.

.. list-table:: Clock insertion of run P19b (ns)
   :header-rows: 1

   * - clock
     - corner
     - latest sink
     - skew
     - worst slew
     - timing views, earliest to latest
   * - ``core_clk``
     - slow
     - 2.260
     - 0.571
     - 0.216
     - 1.428 to 2.275
   * - ``core_clk``
     - typical
     - 1.442
     - 0.364
     - 0.166
     - 0.935 to 1.462
   * - ``core_clk``
     - fast
     - 0.976
     - 0.244
     - 0.135
     - 0.648 to 1.003
   * - ``ring_clk``
     - slow
     - 1.497
     - 0.371
     - 0.285
     - 1.125 to 1.567
   * - ``ring_clk``
     - typical
     - 0.978
     - 0.235
     - 0.241
     - 0.751 to 1.025
   * - ``ring_clk``
     - fast
     - 0.675
     - 0.151
     - 0.208
     - 0.527 to 0.710

The first three columns are taken without derates from a clock port driven by
``sg13g2_buf_4``, as the block's clock checks take them. That driver adds
0.114 ns at slow in the functional timing report, with the late derates. The
last column is the clock tree path of the timing views, from the pin itself
and with the derates. The chip balances its clock to each copy's pin with
that insertion in mind.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.20 V. The SRAM array
supply joins ``VDD`` inside the block.

- The supply pins are the block's TopMetal1 straps, 2.20 um wide, which run
  north to south from y = 10.7 to 998.6 um. There are 65 ``VDD`` straps from
  x = 62.92 to 4,901.32 um and 66 ``VSS`` straps from x = 25.12 to
  4,939.12 um, each net at a pitch of 75.60 um, so a strap of either net
  comes every 37.80 um.
- The chip feeds them from its own TopMetal2 straps, which run east to west
  across the block. Each crossing of a strap with a pin of its own net is a
  feed point, and the chip places the via stack there.
- The IR figure of the block assumes one ``VDD`` and one ``VSS`` strap every
  100 um on TopMetal2, ``VDD`` at y = 36.34 um and ``VSS`` at y = 86.34 um
  plus each multiple of 100 um, ten of each over the block. That gives 650
  feed points on ``VDD`` and 660 on ``VSS``. A chip grid with fewer or other
  crossings needs a new IR run of the block.
- The specification gives the block 3% of 1.20 V (36 mV) on each rail,
  measured from the feed points. The chip's drop from its bumps to the feed
  points adds to it and must be budgeted by the chip. Run P19b measured
  0.062% (0.74 mV) on ``VSS``, the worse rail, at 68.6 mW (sign-off, typical
  corner, workload activity).
- The block draws nothing on TopMetal2. The chip's straps over the block run
  side by side for its whole length of 4,956 um, so the kit's rule TM2.bR
  applies to them: TopMetal2 lines must keep 5 um apart where one of them is
  wider than 5 um and they run side by side for over 50 um. With the pair
  centres 50 um apart, straps up to 45 um wide meet it, and any chip wire
  that runs along a wide strap over the block must keep the same 5 um.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
asserts at once and releases through two flops of its own clock. The two may
be driven separately, and what each clears and keeps is in Interface, section
Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clock that must run
     - timed as
   * - ``core_rst_n``
     - 8 cycles
     - ``core_clk``
     - a ``core_clk`` input, 3.8 ns budget
   * - ``ring_rst_n``
     - 4 cycles
     - ``ring_clk``
     - a ``ring_clk`` input, 20 ns budget

After a core reset the core takes a copy of the configuration from the ring
before it opens a side. The ring clock must therefore run, and the ring node
must be out of reset, for bursts to be delivered. In ``scan_mode`` both reset
ports reach the flops directly, and the test controller drives them.

Register ring
-------------

The ring nodes of the four copies are chained, ``ring_out_valid`` and
``ring_out_data`` of one copy to ``ring_in_valid`` and ``ring_in_data`` of the
next. Packets follow Interface, section Register ring. A request with hop
count h is served by the h-th node after the sender, counting from 0, and
each node adds two ring cycles.

- Each budget is 20 ns of the 40 ns ring period on either side of the link.
  In run P19b a ring output changes at most 3.56 ns after the edge at the
  block's ``ring_clk`` pin at slow, and a ring input needs at most 2.26 ns of
  setup before it. The link between two copies therefore has about 34 ns for
  wire and for the skew between the copies' ``ring_clk`` pins.
- While a node's ring reset is asserted, its ``ring_out_valid`` is low, so
  packets for the nodes beyond it are lost and must be sent again.

Scan
----

The block has full scan with mux-D flops in eight chains, stitched by
location. ``scan_en`` selects shift and opens every clock gate, and
``scan_mode`` passes the reset ports straight to the flops. Both are held low
in functional operation. For shift both are high and both clocks run at
25 MHz (40 ns).

.. list-table:: Chains of run P19b
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``core_clk``
     - 1,887 (chains 0, 1, 2, 4 and 5) or 1,888 (chains 3 and 6)
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - 965

In shift every port has 20 ns of the 40 ns period. Run P19b has at least
12.057 ns of setup slack at slow (at ``scan_en``) and 0.055 ns of hold slack
at fast on the ports, and 0.202 ns of hold slack at fast on the scan inputs.
The chains are independent, and how the chip joins or selects them is the
chip's choice.

The chip times shift through the shift views (``bdm_channel_shift_CORNER.lib``),
which are written from the shift SDC with ``scan_mode`` held high and
``scan_en`` timed as a port. ``scan_en`` has setup and hold arcs in the shift
views against both clocks, which cover its net to every scan enable and
clock-gate test enable, and the chip budgets it at 20 ns like the other shift
ports. In run P19b its setup arcs are 4.666 ns (``core_clk``) and 3.348 ns
(``ring_clk``) at slow, and its hold arcs 0.713 ns and -0.107 ns at slow and
0.385 ns and 0.037 ns at fast. Its boundary slack is 12.057 ns for setup at
slow and 0.394 ns for hold at fast. ``scan_mode`` has no arcs, and the chip
must hold it high in its own shift constraints. In shift ``core_rst_n`` and
``ring_rst_n`` reach the flops' reset pins directly, so
their arcs in the shift views are the recovery and removal checks of those
flops, written as setup and hold.

Antenna protection
------------------

The LEF carries no antenna figures, and the chip's antenna check cannot see
the nets that cross the block's edge. An ``sg13g2_antennanp`` is needed beside
each input pin of the block and beside each chip gate that a block output
drives, and the chip's GDS needs an antenna check of its own.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/bdm_channel/views`` without running the flow again, and ``make
signoff`` writes them at its end. ``make check-views`` holds the LEF to the
final DEF and each timing view to the block's own timing at its ports, and
``make test-check-views`` shows that check failing on a moved pin, on a
scaled arc in a view of each mode, and on a functional view held to the shift
session's port timing. The views are built, not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``bdm_channel.gds``
     - the final GDS of the flow, as sign-off reads it
   * - LEF abstract
     - ``bdm_channel.lef``
     - outline, every signal pin on its edge, the TopMetal1 supply pins, and
       obstructions on Metal1 to Metal5 and TopMetal1 with the pin windows
   * - netlists
     - ``bdm_channel.v``, ``bdm_channel_physical.v``
     - the final netlist without physical-only cells (fill, taps, decaps,
       antenna diodes), and with them and the supply pins for LVS
   * - timing views
     - ``bdm_channel_MODE_CORNER.lib``
     - one view per mode and corner, each written in a session with that
       corner alone loaded
   * - parasitics
     - ``bdm_channel_CORNER.spef``
     - sign-off's extraction when sign-off ran on this database, otherwise the
       flow's own (``parasitics.txt`` says which)
   * - constraints
     - ``bdm_channel_MODE.sdc``, ``bdm_channel_MODE_effective.sdc``
     - each mode's SDC as sign-off reads it, and as the timer holds it once
       read on this layout, with every reference pin resolved
   * - reports
     - ``reports/timing_MODE.txt``, ``reports/boundary_MODE.tsv``,
       ``reports/clock_MODE.txt``, ``reports/clock_trunks.txt``
     - setup at slow and hold at every corner with the derates, the slack at
       every port, the clock trees at every corner, and the trunk report
   * - port timing
     - ``reports/ports_MODE_CORNER.tsv``, ``reports/reference_MODE_CORNER.tsv``
     - the port timing that each timing view must match, and the early and
       late clock arrival at the register that the mode's port budgets count
       from, after the edge at the block's clock pin

CORNER is ``slow_1p08V_125C`` (maximum RC), ``typ_1p20V_25C`` or
``fast_1p32V_m40C`` (minimum RC), and MODE is ``func`` or ``shift``.

``write_timing_model`` sets the SDC's derates aside while it builds a model.
The session therefore writes the derated delays of the layout as SDF and
annotates them before the model is built, so that each arc carries the same
derates as sign-off. Each mode's SDC is read without its port drivers,
since the model would count the driver of the clock port into every arc.
The views of run P19b agree with the block's own port timing within 9.5 ps
at slow, 5.9 ps at typical and 3.9 ps at fast on every arc, in 1,604
comparisons of ``make check-views`` without a fault. The widest gap in each
view is the clock-to-output arc of ``dec_data[10]`` at 20 fF, or of
``dec_data[18]`` at typical.

Reading the views in the strip
------------------------------

``make chip-read`` reads the views as the chip does, in one OpenROAD session
for each mode and corner. The session loads the kit's technology and cell LEF,
the block's LEF and the block's timing view of that mode and corner, and
builds a small top, ``bdm_strip``, in which every port of the block is a port
of the strip.

- The strip is as wide as the block. The chip's floorplan is not part of the
  specification, so the channelizer and the decoder are taken as placeholder
  blocks 1,000 um high over the whole width, each 20 um from the block.
- The block is placed in R0. ``check_placement`` must pass, the block must lie
  inside the strip and clear of both placeholders, and every signal pin must
  lie on the edge that faces its neighbour, with the neighbour straight
  across the channel: ``chn_*``, ``core_clk`` and ``core_rst_n`` south,
  ``dec_*`` north, ``ring_*`` and ``scan_*`` west.
- Every port except the clocks and the ports that the mode holds is timed
  through the timing view against its budget in the sign-off limits of the
  mode. Its clock and the held ports are taken from the mode's SDC as the
  timer read it. Inputs are driven by ``sg13g2_buf_4`` and outputs load
  20 fF.
- The clocks are propagated, so that the edge reaches the block's pin at
  once. A budget counts from the mean clock arrival at the registers, so it
  is placed after that edge by the arrival at the SDC's reference register
  (``reports/reference_MODE_CORNER.tsv``). The late arrival is taken for the
  latest input and for an output's hold, the early arrival for the earliest
  input and for an output's setup.

Each session writes ``build/bdm_channel/chip_read/MODE_CORNER.txt``, with the
margin of each port group and the block's own slack from its boundary report
beside it, and a table of every port. It fails on a placement fault, on a
port without a budget and on a margin below zero. ``make test-chip-read``
shows it failing on a block moved 50 um south into the channelizer, on a
block flipped to MX, on a slow functional view whose ``dec_ready`` setup
arc reads 8 ns and on a slow shift view whose ``scan_en`` setup arcs read
30 ns. An input that the mode's SDC times against both clocks (``scan_en``
in shift) gets its budget against each, and each is judged at that clock's
registers.

Note that ``check_placement`` does not report two blocks that overlap, so the
session compares the outlines itself. The timing views carry only the latest
clock to output, which the timer also takes for an output's hold. An output's
hold through the model is therefore optimistic, and the session holds an
output's hold to the block's own slack instead. The report gives the widest
gap between each kind of margin and the block's own slack.

On the views of run P19b all six sessions pass. The three functional
sessions time 96 ports each. An input's margin through the model is within
0.097 ns of the block's own slack, and an output's setup margin within
0.259 ns, both at slow. The three shift sessions time 97 ports each
(``scan_en`` against both clocks). At slow, ``scan_en`` has 12.945 ns of
setup margin against ``core_clk`` and 14.262 ns against ``ring_clk``, up to
2.205 ns more than the block's own boundary slack of 12.057 ns, the widest
gap of any port, whose cause was not traced.

Four channels
-------------

- The chip places four copies of the same views, unchanged and in R0, so that
  the ring and scan pins of each copy face west.
- The copies share no signal except the register ring. Each gets its own
  ``core_clk`` at its own pin, and their core clocks need no phase relation.
- The copies' scan chains are independent.
- Each copy is fed at its own crossings and holds its own 3% drop.
- Burst sequence numbers and status counters are per copy.

Open items
----------

Release 1.2 is the layout of run P14. Run P19b passes ``signoff`` with 29
checks, at 0.170 ns of setup slack at slow and 0.055 ns of hold slack at
fast, and every one of the project's own checks on its build, but no
release has been cut from it.

- ``scan_en``'s setup margin through the model is up to 2.2 ns wider than
  the block's own slack at slow. Both are over 12.0 ns against a 20 ns
  budget, and the cause of the gap was not traced.
- Two clock nets above the leaves (``clknet_leaf_98_clock_tap_4_south``
  and ``clock_leaf_0``) were routed again after the ECO round, which left
  them a short piece of Metal3 beyond 5 um of their own pins. Their new
  wires were checked in that stage's own route of the wiring within 20 um
  of them, and by sign-off's DRC and LVS on the whole GDS.

Release 1.0's setup miss stays closed on this layout. The forward filter was
shown to keep up with back-to-back 1,024-symbol bursts at the 32-symbol pilot
period on RTL e9a0a32 (Releases, section Changes since 1.0). That run was not
repeated on the RTL of run P19b.

The outline, the pins and the supply straps are not expected to move. A
later layout will change the timing arcs, insertion and IR figures, and the
views must then be taken again.
