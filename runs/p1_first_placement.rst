P1: first full placement
========================

The first synthesis of the whole block (RTL from ef3d633, KAL_MULTS = 2) was
placed on the designed strip with scan flops in and timed at the slow corner.

.. code-block:: text

   worst slack max -4.960
   worst slack min -0.607
   tns max -5390.768
   Design area 3067126 um^2 51% utilization.

Nearly all of the negative slack sat on one path group, from the multiplier
unit's last stage into the smoother's accumulator:

.. code-block:: text

   Startpoint: u_mulu/g_slot[0].stage3_smo
   Endpoint:   u_smoother/accumulator[48]
   12.83 data arrival time
    7.87 data required time
   -4.96 slack (VIOLATED)

The path is a chain of about forty nand2 and nand3 gates. With the area script
of ABC, a wide accumulation mapped to a ripple carry. The smoother now reduces
each row of gain products with 3:2 compressors ahead of a single carry-propagate
add (commit 1651e28 and 63ab0ad), and the multiplier unit reduces its Booth
rows to carry-save form before one 48-bit add (commit 9bda29a).

The size check of signoff on the next synthesis (P2, RTL from b74c086) reads:

.. code-block:: text

   fail cells: 1.1891e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   figures: synth_cells=1.6796e+05 logic_cells=1.1891e+05 registers=13175

The forward filter alone is 39,000 logic cells and 2,837 flops, from its
four-word issue window and the eight read ports of its 56-entry register
file. The size miss stays open in signoff/pending.

Cells by KAL_MULTS, buffers and ties aside. The count for 2 is P2's netlist,
and those for 1 and 3 come from synthesis of the RTL at 29eb8b7 with the
same settings:

.. list-table::
   :header-rows: 1

   * - KAL_MULTS
     - logic cells
     - smoother step (cycles)
   * - 1
     - 103,862
     - 18
   * - 2
     - 118,910
     - 14
   * - 3
     - 129,082
     - 14

None of the three comes near the 32,000-cell estimate. One multiplier misses
the 16-cycle smoother bound, so KAL_MULTS stays at 2.
