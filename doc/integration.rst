Integration notes
=================

``bdm_channel`` is one channel of the gateway burst demodulator, hardened as a
flat block on IHP SG13G2. The chip carries four copies, one per wideband return
carrier, each in its own strip between its channelizer to the south and its
decoder to the north. Samples enter on the south edge, soft symbols leave on
the north edge, and the register ring and scan connect on the west edge.

Port meanings are in Interface, section Ports, and the timing budgets in
Specification, section Timing budgets.

Outline
-------

The core is planned at about 3,860 x 772 um, a 5:1 strip with its long axis
east to west. The outline is fixed at RTL freeze from the synthesised area,
which is not known yet. The LEF of the hand-off gives the final outline and
pin positions.

Inside the block, signals use Metal1 to Metal5 and the power grid uses Metal5
and TopMetal1. The LEF obstructs every layer up to TopMetal1 over the whole
block. The chip may route over it on TopMetal2 only.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south, in the gap near the middle
     - ``chn_valid``, ``chn_i[15:0]``, ``chn_q[15:0]``, ``chn_sob``,
       ``chn_eob``, ``chn_pilot``, ``core_rst_n``, ``core_clk``
     - 38
   * - north, in the gap near the middle
     - ``dec_valid``, ``dec_ready``, ``dec_data[19:0]``, ``dec_header``,
       ``dec_last``
     - 24
   * - west, between the two state stores
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 38
   * - east
     - none
     - 0

Every input except ``dec_ready`` goes to a flop behind its port buffer, and
every output leaves from a flop. ``dec_ready`` drives internal enables without
a flop, and the decoder must deliver it within its budget.

Clocks
------

``core_clk`` enters at the middle of the south edge, at about x = 1,930 um in
the planned outline. Inside the block a fishbone tree carries it with at most
3.0 ns of insertion and 0.6 ns of skew. The Liberty views carry the block's
own insertion, and the port budgets count from the mean clock arrival at the
block's registers. The chip balances its clock to the pin with that insertion
in mind.

``ring_clk`` enters on the west edge and is asynchronous to the core.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.20 V. The SRAM array
supply joins ``VDD`` inside the block.

- The supply pins are the block's TopMetal1 straps, which run north to south
  over the full height of the block.
- The chip feeds them from its own TopMetal2 straps, which run east to west
  across them. Each crossing of a strap with a pin of its own net is a feed
  point, and the chip places the via stack there.
- The chip's TopMetal2 straps must cross the block with a ``VDD`` and ``VSS``
  pair every 100 um. This figure is a placeholder, to be set by the power-grid
  run.
- The block draws nothing on TopMetal2. The kit's TopMetal2 spacing rule
  (5 um between lines wider than 5 um that run side by side for over 50 um) is
  met by the chip's own straps.

The block's static drop is at most 3% of 1.20 V on each rail, measured from
those feed points. The chip's own drop to the feed points adds to it and is
the chip's to budget.

What the block needs from the chip
----------------------------------

Clocks
   ``core_clk`` runs at 117.6 MHz in functional operation, and ``ring_clk`` at
   25 MHz whenever the ring is used. In scan shift both run at 25 MHz.

Resets
   ``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
   held low for at least the minimum length in Interface, section Resets, with
   its own clock running, because the length counts cycles of that clock. The
   two may be driven separately. After a core reset the core takes a copy of
   the configuration from the ring before it opens a side. The ring clock
   must therefore run, and the ring node must be out of reset, for bursts to
   be delivered.

Ring
   Packets follow Interface, section Register ring. While a node's ring reset
   is asserted, its ``ring_out_valid`` is low, so packets for the nodes beyond
   it are lost and must be sent again.

Scan control
   ``scan_en`` and ``scan_mode`` are held low in functional operation. For
   shift both are high and both clocks run at 25 MHz. ``scan_mode`` passes the
   reset ports straight to the flops, and the test controller drives the
   resets directly in test mode. There are eight chains, chain 7 in the ring domain
   and chains 0 to 6 in the core. Their lengths come with the scan netlist.

Channelizer
   The channelizer sends at most one sample every two core cycles and gets no
   back-pressure.

Antenna protection
   The LEF carries no antenna figures, and the chip's antenna check cannot see
   the nets that cross the block's edge. An ``sg13g2_antennanp`` is needed
   beside each input pin of the block and beside each chip gate that a block
   output drives, and the chip's GDS needs an antenna check of its own.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - GDS
     - ``make gds``
     - ``build/bdm_channel/final/6_final.gds``
   * - LEF abstract
     - ``make views``
     - ``build/bdm_channel/views/bdm_channel.lef``
   * - Liberty, one per mode and corner
     - ``make views``
     - ``build/bdm_channel/views/bdm_channel_MODE_CORNER.lib``
   * - netlist, final with scan
     - ``make views``
     - ``build/bdm_channel/views/bdm_channel.v``
   * - SPEF, one per corner
     - ``make views``
     - ``build/bdm_channel/views/bdm_channel_CORNER.spef``
   * - SDC, one per mode
     - committed
     - ``constraints/func/bdm_channel.sdc``, ``constraints/shift/bdm_channel.sdc``

MODE is ``func`` or ``shift``. CORNER is ``slow_1p08V_125C`` (maximum RC),
``typ_1p20V_25C`` or ``fast_1p32V_m40C`` (minimum RC).

Each Liberty view is written in a session of its own with one corner loaded.
With several corners loaded, every view would get the slow corner's
clock-to-output and hide hold misses at the chip. The views are written from
the mode's SDC without the port driving cells, since the abstract would
otherwise count the driver into every arc.

None of these views has been built yet.

Four channels
-------------

- The chip places four copies of the same views, unchanged and in R0, so that
  the ring and scan pins of each copy face west.
- The copies share no signal except the register ring. Each gets its own
  ``core_clk`` at its own pin, and their core clocks need no phase relation.
- The ring nodes are chained, ``ring_out_*`` of one copy to ``ring_in_*`` of
  the next. A request with hop count h is served by the h-th node after the
  sender, counting from 0, and each node adds two ring cycles.
- A ring output is valid at its pin within 20 ns of the ring clock edge, and a
  ring input may arrive up to 20 ns after it. The wire between two chained
  copies gets the difference between 20 ns and the output's actual arrival,
  which the Liberty views give. The chip times that link with the views.
- The copies' scan chains are independent. How the chip joins or selects them
  is the chip's choice.
- Each copy is fed at its own crossings and holds its own 3% drop.
- Burst sequence numbers and status counters are per copy.
