Runs
====

Each row is one run of the flow from synthesis to detailed placement on the
full design, at the slow corner with the 1.09 late cell derate, 0.25 ns setup
uncertainty and ideal clocks. The flow reads the RTL from the working tree, so
the commit named is the last one before the run's synthesis began, and unit
edits that were still uncommitted at that time are in it too.

.. list-table::
   :header-rows: 1

   * - run
     - RTL from
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - core (um)
   * - P1
     - ef3d633
     - detailed placement
     - -4.96
     - -5,390.8
     - -0.61
     - not routed
     - not routed
     - 1,587,000 before buffering
     - 3,068,000 um2 at 51%
   * - P2
     - b74c086
     - detailed placement
     - -3.40
     - -2,118.8
     - -0.61
     - not routed
     - not routed
     - see synth_stat
     - 59% utilisation
   * - P3
     - cf32380
     - detailed placement
     - -3.03
     - -1,368.1
     - -0.60
     - not routed
     - not routed
     - 1,834,554 cells, 937,964 macros
     - 5,122.08 x 1,024.38

   * - P4
     - 6137462
     - detailed placement, then global route
     - -2.46
     - -377.6
     - -0.61
     - 9,301 (Metal5 5,369, Metal3 3,155)
     - not routed
     - 1,829,040 cells, 937,964 macros
     - 5,102.88 x 1,020.60

In P4 the worst setup paths are in the derotator (-2.46 ns, a multiply in one
stage), the multiplier unit (-1.15 ns) and the forward filter (-1.01 ns, 641
endpoints). Global-route overflow sits in one column at x = 2,500 to 3,000 um,
where traffic between the Kalman group and the replay crosses the strip.

Hold is reported before the clock tree, so its worst figure is the SRAM input
hold of review finding R7, which the tree and the delay cells of the plan are
to close. No run has reached the clock tree, global routing or DRC.

Records
-------

- ``p1_first_placement.rst``: the first full placement, the smoother's ripple
  accumulator and the size of the synthesised netlist.
- ``p3_forward_filter.rst``: the forward filter as the remaining critical
  unit.
