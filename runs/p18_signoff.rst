Run P18: the channel repairs and the timed scan enable, in a clean build
========================================================================

P18 carries four repairs into one new layout: the reopened side, the drops
and the stray marks in the RTL (5e95c1b), and ``scan_en`` timed in the shift
mode with its net rebuilt as a tree (4e24e5d, 61f9af3). It was built as P17
was: a clean clone of main at 79b6f4f, a ``build/`` link to an empty folder
under ``/var/cache``, and ``make signoff NUM_CORES=8`` with nothing copied
into the build folder. While it was in global placement the clone was moved
to 61f9af3, which changes only the shift SDC and a run record. No layout
stage reads the shift SDC, so every stage ran on the same inputs as a clean
build of 61f9af3, and sign-off and the own checks read 61f9af3's files.

.. list-table::
   :header-rows: 1

   * - stage
     - finished after (min)
   * - synthesis, floorplan, scan flops, grid
     - 4
   * - global placement
     - 29
   * - detailed placement with the scan enable tree
     - 34
   * - clock tree and its repair
     - 48
   * - routing stage, ending at its global route (``5_1_global.odb``)
     - 61
   * - trunk stage, two passes (``5_1_trunks.odb``)
     - 78
   * - detailed route of the other nets (69 minutes, 0 markers)
     - 148
   * - ECO round: edits done after 156, its detailed route under way at the
       end of the session
     - not finished
   * - fill, final database, GDS; ``signoff run``; own checks
     - not reached

The stages ran beside the trials of the trunk stage, the measurement
simulations and two CI runs of the same session, which slowed them against
P17. The session ended with P18 in its ECO round, so P18 has no sign-off
figure yet.

Scan enable
-----------

The shift mode now times ``scan_en`` as a port. On the CTS database of
trial t18 (a0d3c4b, P17's flow) that showed the net as the global
placement's timing-driven repair had left it: buffered along its Steiner
tree, with up to 98 ``buf_1`` in series and arrivals of 57 to 99 ns at slow
against a 40 ns period. The detailed placement stage now replaces those
buffers with a tree built by halving the loads along the longer side of
their box until eight are left::

  [INFO FLW-0880] scan_en: 2157 buffers replaced by 2340 in 4 levels over 14045 loads

On t18's placement the same tree gave a worst arrival of 24.0 ns at slow
against 39.3 ns required and a hold slack of +0.83 ns at fast, with the
stage's setup and hold figures unchanged.

The first version of the shift SDC set the paths from ``scan_en`` to the
other clock's flops false. CI's early sign-off at 79b6f4f failed on it::

  fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_cfg_sync/cfg_req_q$_DFFE_PN0P_/SCE, ...

Those paths are now bounded at the 40 ns period (61f9af3), and the early
run passes.

Placement to trunk stage
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS slow / fast (ns)
   * - detailed placement (ideal clocks)
     - -0.416
     - -0.608 (before repair)
   * - tree repair: design rules, setup, SRAM delay cells, hold
     - -0.005
     - +0.111 / +0.050
   * - global route with repair (``reroute``)
     - +0.057
     - +0.197 / +0.049

The tree repair put 304 delay cells in front of SRAM inputs and added 51
hold buffers (P17: 327 and 52). 1,540 clock nets are above the leaves
(1,591 in P17). The trunk stage passed in its second pass, after the first
resized four trunk buffers::

  [ERROR FLW-0867] 3 trunk gates over 0.9 of an antenna ratio get 0 diodes and 4 larger sizes: route the trunks again
  [INFO FLW-0870] 4 trunk gates resized from earlier passes
  [INFO FLW-0866] worst antenna ratio on the trunk nets: 0.659 of the limit

The trunk report on ``5_1_trunks.odb``, run by hand before the detailed
route, passed with every net within its pins' reach::

  PASS  trunks  1540 clock nets above the leaf level, 0 off the clock_double rule, 0 off Metal4 and Metal5 (limit 0)

Detailed route and ECO round
----------------------------

The detailed route of the other nets set 34,025 keep-outs over the trunk
wires and took 69 minutes (P17: 23, beside fewer other runs), ending with 0
markers. The ECO round's extraction of that database reads setup below zero
for the first time since P12c::

  [INFO FLW-0510] routed   setup wns  -0.056 tns     -0.06   hold wns slow   0.196 fast   0.037
  [INFO FLW-0611] 1540 trunk nets and 5748 trunk cells held through the edits

The round's edits then brought setup back above zero and added five hold
buffers, with no trunk cell changed::

  [INFO FLW-0510] eco_setup setup wns   0.242 tns      0.00   hold wns slow   0.196 fast   0.037
  [INFO FLW-0606] 5 hold buffers in the ECO round
  [INFO FLW-0510] eco_hold setup wns   0.242 tns      0.00   hold wns slow   0.209 fast   0.052
  [INFO FLW-0609] 1540 nets keep their fixed wires
  [INFO FLW-0613] 0 trunk cells changed by the edits

The round's detailed route of the whole block had finished two iterations
(35,534 and then 3,308 markers, as in the route before it) when the session
ended, 83 minutes after the round began. These figures are the flow's own estimates on the round's extraction,
not sign-off's.

Not run or not checked
----------------------

- The ECO round's route and antenna rounds, fill, the GDS, ``signoff run``,
  the own checks, the hand-off views and the power figure were not reached.
  Nothing in this record is a sign-off figure.
- The build folder keeps every finished stage. A clean clone of a later
  commit whose stage inputs equal 61f9af3's, with its ``build/`` link to the
  same folder, goes on from the ECO round, because the stages are keyed by
  the content of their inputs.
- ``scan_en`` in the shift mode was timed only on trial t18's placement
  with ideal clocks, not on P18's routed database.
- The trunk report ran at the trunk stage only. The report that counts runs
  on the final database among the own checks.
- The trunk stage's reach fix (``eco/trunk_reach.patch``) is not in P18's
  flow and has run only on trial t18's global route.
