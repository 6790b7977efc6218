P12: the SRAM read paths and the trunk report after release 1.0
===============================================================

Run P12 is the first layout of the RTL merged at 072826b (the forward
filter's ROM schedule, e9a0a32), placed, given its tree and routed by the
flow of 8af0a47 (``ff_sustained.rst``). This record covers the two items
that release 1.0 left open, the setup miss at one SRAM read path and the
trunk report, and the ECO rounds run on P12's routed database for them.
The scripts of the scratch sessions quoted here are in ``probes/``; none
of them is part of the flow.

P11's setup miss, read again
----------------------------

Release 1.0 (run P11) missed setup at slow by 0.042 ns on one endpoint,
sample bank 4's ``A_DOUT[14]`` to its read-capture flop ``rdata[14]``.
The release's records put the path at +0.102 ns in the ECO round. Scratch
timing sessions on P11's databases show that this was the round's worst
path, not this one:

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - slack of the path
     - load behind the ``nand2_1``
   * - routed (``5_2_route``), the round's extraction scaled by 1.11
     - +0.202 ns
     - 29.2 fF
   * - final, the same extraction and scaling (``p11_read_path_extraction.tcl``)
     - -0.037 ns
     - 51.0 fF
   * - final, sign-off's slow parasitics
     - -0.042 ns
     - 51.5 fF

None of the path's cells was touched by the round. The round's detailed
route of the whole block drew the ``nand2_1``'s net again on the same
layers and lengths, 179.5 um of Metal3 and 24.6 um of Metal4 before and
178.3 and 23.7 um after, with the same guides (``p11_read_path_wires.tcl``),
but the tracks beside its Metal3 filled, and the coupling raised its load
by 22 fF. The path lost 0.244 ns. The other 19 SRAM read paths below
0.4 ns on both databases moved by at most 0.04 ns (``sram_read_paths.tcl``).
The round's extraction, scaled, reads the final wires within 5 ps of
sign-off, so the loss is in the new wires, not in the extraction.

A read path leaves its macro 7.07 ns into the 8.5 ns cycle at slow, so the
wire behind the pin is most of what decides it, and a weak gate on a long
wire there is exposed to any change of its neighbours. On P12's routed
database the block's worst path, +0.131 ns, is such a path (state store
0's ``rdata[56]``), and ten of the read paths are below 0.33 ns.

ECO rounds on P12
-----------------

Three ECO rounds ran on P12's routed database (``5_2_route.odb``: +0.131 ns
setup on the round's scaled extraction, 0 markers), each in a build folder
of its own with the same earlier stages, and each went through
``make signoff`` with 8 threads.

.. list-table::
   :header-rows: 1

   * - round
     - P12 (flow 8f1bde0)
     - P12b (flow f1a5512)
     - P12c (flow 168c65e)
   * - change in the round
     - setup margin 0.15 ns
     - setup margin 0.1 ns; the SRAMs' late derate 1.13 during the setup
       repair
     - as P12b, and a buffer at each SRAM output above 51.2 fF
   * - round's setup after its repairs
     - +0.190 ns
     - +0.254 ns (+0.002 ns with the SRAMs at 1.13)
     - +0.254 ns (+0.002 ns with the SRAMs at 1.13)
   * - hold buffers, nets touched
     - 3, 90
     - 3, 125
     - 3, 131
   * - detailed route, antenna rounds, markers
     - 76 minutes, 2, 0
     - 74 minutes, 2, 0
     - 68 minutes, 2, 0
   * - sign-off setup at slow
     - +0.193 ns (state store 0, ``rdata[61]``, a read path)
     - +0.259 ns (sample bank 5, ``rdata[23]``, a read path)
     - +0.227 ns (the replay unit's read pointer to the trajectory unit's ``out_theta[2]``)
   * - sign-off hold at slow, typical, fast
     - +0.232, +0.124, +0.046 ns
     - +0.229, +0.124, +0.047 ns
     - +0.227, +0.120, +0.048 ns
   * - worst SRAM output load (limit 64 fF)
     - 68.57 fF, bank 1 ``A_DOUT[16]`` (fails)
     - 68.59 fF, bank 1 ``A_DOUT[16]`` (fails)
     - 52.51 fF, bank 5 ``A_DOUT[19]``
   * - clock-pin slew at typical (limit 150 ps)
     - 115.4 ps
     - 122.0 ps
     - 117.8 ps
   * - sign-off verdict
     - FAIL, 27 passed: electrical, and slack on its stale setup row
     - FAIL, 27 passed: electrical, and slack on its stale setup row
     - ``SIGNOFF PASS``, 29 passed

In P12 and P12b every slack item passed; the slack check failed only
because ``signoff/pending`` still held the setup row, and sign-off fails a
row under which nothing fails. The row was taken out before P12c's
sign-off.

Both P12 and P12b missed one electrical item: bank 1's ``A_DOUT[16]`` drives
251 um of wire, 181 um of it on Metal5, to a ``nand2_1`` 230 um east of the
pin. The round's extraction of the routed database already read 67.1 fF
there, and sign-off 68.6 fF on the final one. A scratch session of the
round's first steps on that database showed the timer flagging the pin
(67.1 fF against 64) and ``repair_design`` with its 20% margin leaving the
net as it was, so the repair does not buffer a net that a macro drives.
P12c's round therefore buffers each SRAM output above 64 fF less 20% at its
pin before the setup repair (``flow/sram_outputs.tcl``); in the scratch
session that was bank 1's ``A_DOUT[16]``, ``[18]`` and ``[2]`` (67.1, 55.8
and 55.1 fF), and the long wire of ``A_DOUT[16]`` then hung on a ``buf_4``.

P12's and P12b's own checks ran to ``xcheck`` and passed; P12's views and
clock checks were stopped to free cores for P12c, and P12b's ran to the end:
all passed but the clock checks, which failed on the trunk report alone
(80 of 1,460 nets); insertion, skew and slew passed in both modes, and the
views, their checks and every self-test passed.

P12c
----

P12c's round buffered bank 1's ``A_DOUT[16]``, ``[18]`` and ``[2]`` (67.1,
55.8 and 55.1 fF on its extraction), as in the scratch session, and then
made the same setup and hold repairs as P12b's. Its ``make signoff`` ran at
168c65e, in a clean checkout whose build folder held copies of P12's stages
up to the routed database, with the same stage keys, so only the ECO round,
fill, GDS and sign-off ran in it::

  SIGNOFF PASS bdm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst SRAM output is now 52.51 fF (bank 5's ``A_DOUT[19]``), the worst
slew 0.762 ns of 0.8 at slow, and the worst setup path runs from the replay
unit's read pointer to the trajectory unit (``p12c_worst_paths.txt``); the
worst SRAM read path reads +0.262 ns (sample bank 5's ``rdata[23]``). The own checks all passed but the clock checks, which failed on the trunk
report alone: 80 of 1,460 nets, as in P12b. Insertion, skew and slew passed
in both modes (``core_clk`` 2.170 ns and 0.510 ns at slow), and the views,
their checks (0 faults in 1,130 comparisons, widest gap 9.4 ps) and every
self-test passed.

Trunk report: routing the trunk nets first
------------------------------------------

The trunk report counts clock nets above the leaves with wire on Metal2 or
Metal3 more than 5 um from their pins. It read 32 nets on run P9a (double
rule on every layer), 44 on P10 and 63 on P11 (double rule on Metal4 and
Metal5 only), 84 on P12's routed database, and 80 on the final databases of
P12b and P12c. Most of the pieces are
short and close to a pin, and most lie just outside their guides. The
open question from release 1.0 was whether routing the trunk nets before
the signal nets would keep them on Metal4 and Metal5.

Two scratch sessions answered it on a copy of P12's global-routed database
from which every signal net but the 1,441 trunk nets was removed, so that
the trunk nets were detail-routed alone (``trunk_only_route.tcl`` and
``trunk_only_route_all_layers.tcl``), and the project's trunk report was
then run on each result. Both routes ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - route
     - nets over
     - pieces
     - length
     - within 8 um of a pin
     - shorter than 2 um
     - outside their guides
   * - P12, all nets, rule on Metal4 and Metal5
     - 84
     - 141
     - 349 um
     - 119
     - 87
     - 134
   * - trunk nets alone, rule on Metal4 and Metal5
     - 68
     - 112
     - 325 um
     - 109
     - 70
     - 109
   * - trunk nets alone, rule on Metal2 to Metal5
     - 47
     - 80
     - 283 um
     - 77
     - 42
     - 78

Routing the trunk nets with nothing else on the block still leaves 47 to
68 nets over, so the order of routing is not the cause, and this attempt
was not carried into the flow. The pieces are the detailed router's own
way into and between pins inside the pin's global-route cell (7.2 um): in
one net read in full, the router joined a buffer's input to the Metal4
riser of the next branch by 7 um of Metal2 and 6 um of Metal3 inside that
cell, beside a stack of vias from the same pin up to Metal5
(``clknet_4_1_0_clock_tap_5_north``). The guides give every layer down to
Metal1 in a pin's cell, and the detailed router has no layer limit of its
own for a net; with the rule on every layer, short Metal2 and Metal3 hops
cost it more, and 21 fewer nets had them, but not none. The three attempts, the
double rule on every layer (P9a), on Metal4 and Metal5 only (P10, P11)
and the trunk nets routed alone, all missed, and the item stays in
``signoff/pending``.
