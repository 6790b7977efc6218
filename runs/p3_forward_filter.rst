P3: the forward filter as the critical unit
===========================================

The third placement (RTL from cf32380) carries the smoother and multiplier
changes that P1 called for. The worst slack moved from -4.96 ns to -3.03 ns
and the total from -5,390.8 ns to -1,368.1 ns.

.. code-block:: text

   worst slack max -3.031
   worst slack min -0.603
   tns max -1368.144
   Design area 3059437 um^2 58% utilization.
   [INFO FLW-0101] cells 1834554 um2, macros 937964 um2, core 5122.08 x 1024.38 um

Failing setup endpoints by unit, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ns)
   * - ``u_kalman``
     - 1,440
     - -3.03
   * - ``u_mulu``
     - 96
     - -2.50
   * - ``u_derot``
     - 37
     - -2.22
   * - ``u_smoother``
     - 35
     - -0.74
   * - ``u_farrow``
     - 7
     - -0.43
   * - others
     - 4
     - -0.11

The worst path runs from the product shift amount of the forward filter's
second multiplier slot, through the rounding shifter and the bypass, into the
adder's operand register:

.. code-block:: text

   Startpoint: u_kalman/g_product[1].amount[4]
   Endpoint:   u_kalman/execute_a[1]
   -3.03 slack (VIOLATED)

The multiplier unit's failing endpoints are fed by the same operand muxes. The
forward filter's later commits (13be369 and b74c086 before this run, 63ab0ad
after it) split the rounding shifter and take the scoreboard from flops. The
derotator's 18 x 15 product needs a pipeline stage of its own.

The core that 53% utilisation gives for this netlist is 5,122 x 1,024 um,
against about 3,860 x 772 um in the plan, because the cells take 1.83 mm2
against the plan's 0.64 mm2. The outline is not frozen, and the cell count is
the next work.

Layout after detailed placement (``p3_placed.png``): macros grey, halos and the
hold-cell reserve tan, the Kalman group red, other flops green, other cells
blue.

Not run on this placement: clock tree, global routing, parasitics, the fast
corner after the tree, and DRC.
