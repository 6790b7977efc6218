Run P14: power by role
======================

Release 1.2 (run P14) reads 91.41 mW in sign-off's power check, at the
typical corner (``typ_1p20V_25C``) in ``func`` mode with the workload run's
activity. We put every one of the 335,190 instances of sign-off's
per-instance power table (115,912 cells, the ten SRAMs and 219,268 fill
cells) into exactly one group by role, and split each flop into its clock
pin and the rest. Sign-off's build and its files were read, not run again.

Method
------

``scripts/power_roles.tcl`` opens the final database with the inputs of
sign-off's own power session: the typical SPEF, the Liberty files that the
session lists (the kit's typical cells and sign-off's two macro models),
its port loads and the workload activity. It then does the following:

- Every instance's total is taken again and held against sign-off's table.
  All 335,190 agree, with a largest difference of 0 W (limit 1e-12 W).
- Both trees are walked from ``core_clk`` and ``ring_clk`` with the walk of
  the clock checks. Each instance on them gets its role by the tree stage's
  names, its driver, its depth below the port, its level below its tap driver
  (level 0 is driven by the tap driver) and the pin and wire capacitance of
  the net it drives at typical. No cell on the trees lacked a role, and
  exactly 15 unit gates were found.
- Every flop pin but ``CLK`` is then set to no transitions, at sign-off's
  duty cycle because the clock pin's internal power depends on the state of
  the other pins. The flop's internal power that remains is its clock-pin
  part. No other instance's power moved.

``scripts/power_groups.py`` reads sign-off's table, its figures and the role
table. Instances off the trees are grouped by cell and name: hold cells are
the repairs' ``holdN`` and ``route_hold_N`` delay cells, SRAM input delay
cells are ``sram_hold_N``, every other buffer is a repeater and every other
logic cell belongs to its unit. Both go by the first component of the
instance name, with generate copies merged (``g_sample_bank[*].u_bank``), and
``top`` holds the top-level cells. The script fails on a row it cannot read,
on an instance that no rule places, on a cell that belongs on a tree but is
not in the role table, on a role-table instance that sign-off does not list,
and on groups that miss sign-off's total by more than 0.001 mW.

The session took 47 s with 4 threads (19 s of it to read the database,
SPEF and activity), and the grouping under a second.

Groups
------

The table below is generated. The count of the two flop groups is the
same 14,020 flops, so the counts add up to 14,020 more than the instances.

===================================  ======  =============  ==============  ============  ==========  =========
group                                count   internal (mW)  switching (mW)  leakage (mW)  total (mW)  share (%)
===================================  ======  =============  ==============  ============  ==========  =========
spine                                1       0.018          0.051           0.0000        0.069       0.08
spine halves                         2       0.035          0.057           0.0000        0.091       0.10
pair drivers                         4       0.071          0.140           0.0000        0.211       0.23
tap drivers                          16      0.272          0.060           0.0000        0.333       0.36
delay pads                           31      0.525          0.103           0.0000        0.628       0.69
ring root and tap                    2       0.008          0.009           0.0000        0.017       0.02
tree builder level 0                 17      0.278          0.117           0.0000        0.395       0.43
tree builder level 1                 34      0.557          0.292           0.0000        0.849       0.93
tree builder level 2                 70      1.173          0.562           0.0001        1.735       1.90
tree builder level 3                 132     2.221          1.429           0.0002        3.650       3.99
tree builder level 4                 200     3.352          2.606           0.0003        5.958       6.52
tree builder level 5                 64      1.112          0.965           0.0001        2.077       2.27
tree builder leaf                    895     14.558         5.247           0.0012        19.807      21.67
dummy loads                          744     3.545          0.000           0.0004        3.545       3.88
unit gates                           15      0.036          0.012           0.0000        0.047       0.05
gate clones                          3576    8.676          2.784           0.0015        11.461      12.54
group drivers                        672     0.865          1.634           0.0001        2.499       2.73
flop clock pins                      14020   21.575         0.000           0.0000        21.575      23.60
flops (rest)                         14020   6.097          0.926           0.0111        7.034       7.70
SRAM 512x32 (sample banks)           8       1.493          0.012           0.0016        1.507       1.65
SRAM 512x64 (state stores)           2       0.157          0.002           0.0008        0.159       0.17
hold cells                           379     0.078          0.025           0.0002        0.103       0.11
SRAM input delay cells               398     0.078          0.018           0.0002        0.096       0.11
repeaters, g_sample_bank[*].u_bank   339     0.031          0.102           0.0001        0.133       0.15
repeaters, g_state_store[*].u_store  64      0.002          0.004           0.0000        0.005       0.01
repeaters, top                       6940    0.135          0.593           0.0009        0.729       0.80
repeaters, u_burst_ctl               84      0.000          0.001           0.0000        0.001       0.00
repeaters, u_cfg_sync                243     0.003          0.012           0.0000        0.015       0.02
repeaters, u_derot                   583     0.019          0.090           0.0001        0.109       0.12
repeaters, u_farrow                  496     0.018          0.085           0.0001        0.103       0.11
repeaters, u_kalman                  3522    0.159          0.832           0.0005        0.991       1.08
repeaters, u_mulu                    505     0.032          0.155           0.0001        0.187       0.20
repeaters, u_outfmt                  63      0.000          0.000           0.0000        0.000       0.00
repeaters, u_ped                     536     0.015          0.070           0.0001        0.086       0.09
repeaters, u_recip                   87      0.004          0.019           0.0000        0.024       0.03
repeaters, u_replay                  1268    0.060          0.275           0.0002        0.335       0.37
repeaters, u_ring                    385     0.000          0.000           0.0001        0.000       0.00
repeaters, u_smoother                1518    0.011          0.057           0.0002        0.069       0.08
repeaters, u_state_port              209     0.006          0.029           0.0000        0.035       0.04
repeaters, u_traj                    236     0.002          0.007           0.0000        0.009       0.01
repeaters, u_writer                  249     0.084          0.401           0.0000        0.485       0.53
logic, g_sample_bank[*].u_bank       800     0.009          0.014           0.0001        0.023       0.02
logic, g_state_store[*].u_store      392     0.001          0.002           0.0000        0.003       0.00
logic, u_burst_ctl                   808     0.000          0.001           0.0001        0.001       0.00
logic, u_cfg_sync                    2011    0.001          0.001           0.0002        0.002       0.00
logic, u_core_rst_sync               4       0.000          0.000           0.0000        0.000       0.00
logic, u_derot                       6490    0.235          0.333           0.0008        0.568       0.62
logic, u_farrow                      9271    0.409          0.571           0.0011        0.981       1.07
logic, u_kalman                      18679   0.296          0.643           0.0021        0.942       1.03
logic, u_mulu                        6110    0.255          0.423           0.0008        0.679       0.74
logic, u_outfmt                      662     0.020          0.035           0.0001        0.055       0.06
logic, u_ped                         7624    0.103          0.201           0.0008        0.305       0.33
logic, u_recip                       1429    0.038          0.073           0.0002        0.112       0.12
logic, u_replay                      5164    0.072          0.125           0.0006        0.197       0.22
logic, u_ring                        2577    0.000          0.000           0.0003        0.001       0.00
logic, u_ring_rst_sync               4       0.000          0.000           0.0000        0.000       0.00
logic, u_smoother                    9516    0.022          0.043           0.0011        0.066       0.07
logic, u_state_port                  417     0.004          0.009           0.0000        0.012       0.01
logic, u_traj                        2591    0.032          0.058           0.0003        0.090       0.10
logic, u_writer                      1227    0.047          0.159           0.0001        0.206       0.23
antenna diodes                       153     0.000          0.000           0.0000        0.000       0.00
ties                                 1384    0.000          0.000           0.0001        0.000       0.00
fill and decap                       219268  0.000          0.000           0.0000        0.000       0.00
sum                                  335190  68.900         22.477          0.0289        91.406      100.00
===================================  ======  =============  ==============  ============  ==========  =========

The groups reproduce sign-off's own figures to the last digit shown. Its
clock figure is exactly our groups from the spine to the group drivers,
dummy loads included, its sequential figure the two flop groups and its
macro figure the two SRAM groups. This table is generated too.

=============  =============  ===========
figure         sign-off (mW)  groups (mW)
=============  =============  ===========
total          91.406         91.406
internal       68.900         68.900
switching      22.477         22.477
leakage        0.029          0.029
clock          53.372         53.372
sequential     28.609         28.609
combinational  7.758          7.758
macro          1.666          1.666
=============  =============  ===========

Where the power goes
--------------------

- The clock network without the flops takes 53.37 mW (58.4%), and the
  flops' clock pins another 21.58 mW (23.6%). Together the clock draws
  75.0 mW of 91.4.
- The tree builder's 895 leaf buffers take 19.81 mW and its 517 upper
  buffers 14.66 mW. The trunk from the spine to the taps, with the delay
  pads and the ring root and tap, takes 1.35 mW. All 1,468 of these drivers
  are ``sg13g2_buf_16``. Their internal power is 24.18 mW and their total,
  with the switching of the nets they drive, 35.82 mW. A leaf buffer draws
  about 0.138 pJ of internal energy a cycle.
- The 3,576 gate clones take 11.46 mW, about 0.021 pJ a cycle each in
  internal energy. The 15 unit gates take 0.05 mW and the 672 group
  drivers 2.50 mW.
- The tree builder's 744 dummy loads (``clkload*``, from ``inv_1`` to
  ``buf_16``) drive nothing and still take 3.55 mW of internal power at
  their inputs, 1.87 mW of it in the 116 ``buf_16``.
- A ``core_clk`` flop's clock pin takes 1.63 uW (0.014 pJ a cycle), and a
  ``ring_clk`` flop's 0.25 uW. The rest of the flops takes 7.03 mW.
- The SRAMs take 1.67 mW, repeaters 3.32 mW, other logic 4.24 mW, and the
  hold and SRAM input delay cells 0.20 mW. Ties, diodes and fill draw
  leakage only (the diodes' internal power is slightly negative in the
  Liberty, -1.3e-10 W in all).

Note that the tree builder's leaf names do not mark its last level. Its
upper buffers drive 453 gates, group drivers and SRAM clock pins directly,
and all ten SRAM clock pins hang on upper buffers. No leaf buffer drives
another buffer.

The way to 73 mW
----------------

The goal takes 18.4 mW off. The items below are ranked by their estimated
saving, each from the table above and the kit's typical Liberty as the
basis column gives it. The list was written down after the first tree
trials (record "Run C2") had run, so it is not a prediction made ahead of
them.

.. list-table::
   :header-rows: 1

   * - item
     - now (mW)
     - estimate (mW)
     - basis
   * - tree builder leaf buffers to ``buf_4``
     - 19.81
     - 12
     - a ``buf_4`` takes about 0.04 pJ a cycle against 0.138 pJ, and its
       input is 3.7 fF against 17 fF, which also lowers the switching of
       the level above; the loads (17 to 61 fF) stay far under a
       ``buf_4``'s rating
   * - upper tree builder buffers to ``buf_8``, fewer of them
     - 14.66
     - 7
     - same basis, with buffers every 200 um instead of 100 um on the
       loads of 17 to 172 fF
   * - dummy loads dropped
     - 3.55
     - 3.5
     - they drive nothing and only take internal power at their inputs
   * - delay pads to ``buf_4``
     - 0.63
     - 0.4
     - same basis; the tap drivers (0.33 mW) change little
   * - clock gates for registers behind wide enables
     - part of 21.58 and 14.46
     - up to 14.5
     - a scratch analysis of P14's netlist and activity found 120 enable
       groups (5,359 flops) whose own gate, a sibling of the unit gates,
       would be closed most of the cycles that the unit gate is open; it is
       an RTL change with new gates in the tree stage and the mutant check
       ahead of it
   * - SRAM reads whose data is not used
     - 1.67
     - 0
     - every one of the 17,098 reads is used (record "SRAM reads in the
       workload"); skipping reads of the word already read saves about
       0.63 mW in sign-off's figure, for an RTL change
   * - power recovery on cells with positive slack
     - 7.56 (repeaters and other logic)
     - under 1
     - downsizing only touches cells off the clock, a tenth of the total
   * - gate clones
     - 11.46
     - 0
     - one clone per four flops holds the clock-pin slew, and a closed
       clone still takes about 0.021 pJ a cycle

The clock tree items alone come to about 23 mW, more than the 18.4 mW
needed, so they go first and alone. The clock gates are the next item if the
tree misses, and they stay open beside the SRAM and recovery items.

Clock drivers
-------------

By role, level and cell, with the load at typical (pin and wire) and the
total power. Dummy loads drive nothing and are listed by cell alone. The
table is generated.

============  =====  ==============  =====  =============  ==============  =============  ==========
role          level  cell            count  load min (fF)  load mean (fF)  load max (fF)  total (mW)
============  =====  ==============  =====  =============  ==============  =============  ==========
spine         -      sg13g2_buf_16   1      301.8          301.8           301.8          0.069
spine_half    -      sg13g2_buf_16   2      156.6          166.8           177.0          0.091
pair_driver   -      sg13g2_buf_16   4      185.7          206.8           227.4          0.211
delay_pad     -      sg13g2_buf_16   31     18.3           19.6            22.1           0.628
tap_driver    -      sg13g2_buf_16   16     19.0           22.3            30.2           0.333
ring_root     -      sg13g2_buf_16   1      234.1          234.1           234.1          0.012
ring_tap      -      sg13g2_buf_16   1      22.8           22.8            22.8           0.005
tree_buffer   0      sg13g2_buf_16   17     40.6           42.8            44.3           0.395
tree_buffer   1      sg13g2_buf_16   34     35.6           52.4            88.3           0.849
tree_buffer   2      sg13g2_buf_16   70     23.2           48.4            85.3           1.735
tree_buffer   3      sg13g2_buf_16   132    20.7           65.2            163.2          3.650
tree_buffer   4      sg13g2_buf_16   200    16.9           81.9            172.4          5.958
tree_buffer   5      sg13g2_buf_16   64     69.3           89.0            113.6          2.077
tree_leaf     4      sg13g2_buf_16   132    27.4           44.7            61.1           3.247
tree_leaf     5      sg13g2_buf_16   522    16.5           34.7            61.1           10.936
tree_leaf     6      sg13g2_buf_16   241    18.7           37.1            60.9           5.623
unit_gate     4      sg13g2_slgcp_1  1      16.4           16.4            16.4           0.002
unit_gate     5      sg13g2_slgcp_1  7      8.3            14.6            22.7           0.017
unit_gate     6      sg13g2_slgcp_1  6      16.0           18.2            21.9           0.021
unit_gate     7      sg13g2_slgcp_1  1      17.0           17.0            17.0           0.008
gate_clone    3      sg13g2_slgcp_1  13     4.3            17.5            21.2           0.039
gate_clone    4      sg13g2_slgcp_1  31     9.4            17.8            22.9           0.082
gate_clone    5      sg13g2_slgcp_1  794    3.3            16.6            27.2           1.997
gate_clone    6      sg13g2_slgcp_1  1765   3.4            16.4            26.3           5.474
gate_clone    7      sg13g2_slgcp_1  973    3.4            14.3            26.1           3.869
group_driver  3      sg13g2_buf_1    16     4.7            17.5            22.4           0.070
group_driver  4      sg13g2_buf_1    82     4.4            16.2            25.0           0.339
group_driver  5      sg13g2_buf_1    136    3.5            15.6            27.6           0.539
group_driver  6      sg13g2_buf_1    276    3.9            15.3            24.5           0.896
group_driver  7      sg13g2_buf_1    162    4.5            15.6            26.6           0.654
dummy_load    -      sg13g2_buf_16   116    0.0            0.0             0.0            1.866
dummy_load    -      sg13g2_buf_4    7      0.0            0.0             0.0            0.029
dummy_load    -      sg13g2_buf_8    146    0.0            0.0             0.0            1.222
dummy_load    -      sg13g2_inv_1    43     0.0            0.0             0.0            0.015
dummy_load    -      sg13g2_inv_2    220    0.0            0.0             0.0            0.127
dummy_load    -      sg13g2_inv_4    140    0.0            0.0             0.0            0.152
dummy_load    -      sg13g2_inv_8    72     0.0            0.0             0.0            0.134
============  =====  ==============  =====  =============  ==============  =============  ==========

Commands
--------

The tables above come from this command, on P14's build folder with its
sign-off folder::

  make -f Makefile -f flow/stages/power.mk power-groups \
    POWER_DIR=/var/cache/bdm/p14/build/signoff/bdm_channel \
    POWER_DB=/var/cache/bdm/p14/build/bdm_channel/final/6_final.odb \
    POWER_REPORTS=<scratch folder>

It writes ``clock_roles.tsv``, ``power_roles.log``, ``power_groups.txt`` and
``power_groups``, ``clock_drivers`` and ``signoff_power`` as TSV and RST
into ``POWER_REPORTS``. Its log reads::

  [INFO FLW-0904] 335190 instances, largest difference from sign-off 0 W
  [INFO FLW-0912] 20505 instances on the clock trees written to .../clock_roles.tsv in 45 s
  PASS  power groups  total 91.4055 mW, sign-off 91.4055 mW, difference -0.000000 mW (limit 0.001)

``make -f Makefile -f flow/stages/power.mk test-power-groups`` runs the
grouping on eleven real rows of P14's table and on damaged copies of them.
It passed, with the script failing on each copy for its own reason::

  FAIL  power groups  tests/cases/power_groups/garbled_row.tsv:6: 5 fields, expected 6
  FAIL  power groups  no group for instance u_ped/place41371 (cell sg13g2_dlhq_1)
  FAIL  power groups  u_ped/held_gardner_q[0]$_DFFE_PN0P_ (sg13g2_sdfrbp_1) belongs on a clock tree but is not in the role table
  FAIL  power groups  clkbuf_leaf_36_clock_tap_2_north is in the role table but not in sign-off's instances
  FAIL  power groups  total 0.3511 mW, sign-off 0.3611 mW, difference -0.010000 mW (limit 0.001)

The session's own comparison was seen to fail once, outside the target, on
a copy of sign-off's table with one total raised by 2e-12 W::

  [INFO FLW-0904] 335190 instances, largest difference from sign-off 2.92e-12 W at clock_group_7_buffer
  [ERROR FLW-0905] 1 instances differ from sign-off by more than 1e-12 W, 0 are not in its table and 0 of its table are not in the design

Not checked
-----------

- The split of a flop rests on the Liberty's internal power tables. With
  every other pin held still, what remains is taken to be the clock pin's
  own part.
- The SRAM figures rest on the macros' typical models, so they are
  estimates.
- The role table was made on P14 only. The tree stage of another run can
  name its cells otherwise, and the session then stops on the first one
  without a role.
