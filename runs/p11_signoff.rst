Run P11: the ECO round and sign-off
===================================

P11 is RTL 8f0e640 (the registered trajectory enable) laid out by the flow
of ce09c86 to its routing stage, with the ECO round of e2c5fe4 on its routed
database, then ``make signoff`` in the same clean checkout and build folder,
8 threads throughout. The stages up to the routing stage are in
``p10_p11_closure.rst``.

The ECO round
-------------

The round's third start read P11's routed database in a session of its own,
with the routing stage's extraction scaled to sign-off's slow and fast RC.
It freed ``scan_mode`` for its design-rule repair only, and resized no flop.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS at slow (ns)
     - hold slow / fast (ns)
     - edits
   * - routed database
     - -0.010 / -0.01
     - +0.190 / +0.034
     -
   * - design-rule repair, 20% margin
     - -0.010 / -0.01
     - +0.190 / +0.034
     - 81 slew and 2 capacitance misses: 49 buffers in 52 nets, 32 cells resized
   * - setup repair, 0.1 ns margin
     - +0.102 / 0.00
     - +0.190 / +0.034
     - 1 buffer, 2 pin swaps
   * - hold repair, 0.05 ns margin
     - +0.102 / 0.00
     - +0.220 / +0.053
     - 7 hold buffers

The edits touched 194 nets. The new and resized cells were legalised with
every other cell locked, and none failed. The detailed route of the whole
block stood at 35,651 violations after its first iteration and at 0 after
its seventh. The first
antenna round put 172 diodes on 107 nets and the second 8 diodes on 8, after
which the antenna check was clean. The round took 77 minutes for its
detailed routes and left 0 markers::

  [INFO FLW-0603] ECO detailed route took 77 minutes and 2 antenna rounds
  [INFO FLW-0605] 0 detailed-route markers left after the round

Sign-off
--------

``signoff run`` passed 26 checks and failed three::

  FAIL  electrical   19 of 20 items passed, 636 s
          fail pending/*: nothing fails under the pending row bdm_channel:electrical: remove the row
  FAIL  slack        41 of 42 items passed, 646 s
          fail setup/func/slow_1p08V_125C: -0.042032 ns (at least 0), g_sample_bank[4].u_bank/u_sram/A_DOUT[14] to g_sample_bank[4].u_bank/rdata[14]$_DFFE_PN0P_/D; 1 of 32098 endpoints miss, by 0.04203 ns in all
  FAIL  clocks       16 of 17 items passed, 1043 s
          fail pending/*: nothing fails under the pending row bdm_channel:clocks: remove the row
  SIGNOFF FAIL bdm_channel (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical and clocks failed only on their pending rows from P10, which are
now removed. The one real miss is a single setup endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - setup at slow, ``func``
     - +0.020 ns
     - -0.042 ns on 1 of 32,098 endpoints (next +0.086 ns)
   * - hold at slow, typical and fast
     - +0.051 ns at fast
     - +0.216, +0.118 and +0.049 ns
   * - setup at slow, ``shift``
     - passes
     - +7.129 ns
   * - slew at slow (limit 0.8 ns, SRAM inputs less)
     - 20 pins over on ``scan_mode`` (1.043 ns)
     - 0 over; worst bank 0 ``A_ADDR[1]``, 0.572 of 0.595 ns
   * - SRAM output load (limit 64 fF)
     - 64.52 fF at bank 1 ``A_DOUT[13]``
     - 61.06 fF at bank 1 ``A_DOUT[3]``
   * - clock-pin slew at typical (limit 150 ps)
     - 213 ps on 32 pins
     - 120.5 ps, 0 over
   * - antenna
     - 0 nets
     - 0 nets
   * - IR drop, worst rail
     - 0.094% at 92.0 mW
     - 0.099% (``VSS``) at 92.4 mW
   * - DRC main rules, LVS, routing, parasitics
     - pass
     - pass
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The failing path starts at sample bank 4's ``A_DOUT[14]``, 7.07 ns after
the macro's clock at slow, and ends at the bank's read-capture flop
``rdata[14]``. The placer put that flop and its output gate 330 um east of
the macro's pin, next to its loads in the replay unit. A ``nand2_1`` beside
the pin drives 51 fF across 180 um to a ``buf_1``, and the ``buf_1`` another
155 um to the gate at the flop (``p11_worst_paths.txt``). None of these cells
was touched by the ECO round. The round's worst setup was +0.102 ns, on
another path; on this path the routing stage's wires, extracted and scaled
by 1.11 as in the round, read +0.202 ns with 29.2 fF behind the
``nand2_1``. The round then routed the whole block again. The new route
kept the same wire, 179.5 um of Metal3 and 24.6 um of Metal4, but the
tracks beside it filled, and the load rose to 51.5 fF; the path lost
0.244 ns, where the other 19 SRAM read paths below 0.4 ns moved by at
most 0.04 ns. The
round's own scaled extraction of the final wires reads -0.037 ns on the
path, 5 ps from sign-off's -0.042 ns, so the loss is in the new wires and
not in the extraction. These figures are from scratch timing sessions on
P11's routed and final databases, run after the release.
The cause is the capture flop's place. The
plan puts each bank's read-capture flops in front of its pins, and the
trials that held them there saturated the rows in front of the west banks
(``p10_p11_closure.rst``). The miss is listed in ``signoff/pending``.

Own checks
----------

``make signoff``'s own checks on P11's final database::

  PASS  check-floorplan
  PASS  test-check-floorplan
  PASS  check-topmetal2
  PASS  test-check-topmetal2
  PASS  scan-flush
  PASS  test-scan-flush
  PASS  xcheck
  PASS  views
  PASS  check-views
  PASS  test-check-views
  FAIL  clock-checks (see build/bdm_channel/logs/own_clock-checks.log)
  PASS  test-clock-checks

The clock checks pass on slew, insertion and skew in both modes and fail on
the trunk report alone::

  PASS  insertion  func  core_clk slow  16430 sinks  2.166 ns at u_traj/next\[31\]$_DFFE_PN0P_/CLK (limit 3.0)
  PASS  skew       func  core_clk slow  16430 sinks  0.500 ns, 1.666 at u_pipe_cg/u_cell_242/CLK to 2.166 at u_traj/next\[31\]$_DFFE_PN0P_/CLK (limit 0.6)
  FAIL  trunks  1430 clock nets above the leaf level, 0 off the clock_double rule, 63 off Metal4 and Metal5 (limit 0)

The worst clock slew is 0.205 ns at slow on ``core_clk`` and 0.340 ns on
``ring_clk`` (limit 0.4), and ``core_clk``'s skew at fast is 0.217 ns (P10:
skew 0.592 ns at slow, behind the flop that its ECO round had moved). The
views' own checks found 0 faults in 1,130 comparisons, with the widest gap
between a timing view and the block's port timing 9.4 ps (clock to output at
``dec_data[3]``, slow).

The trunk report was also read on the routing stage's database (62 nets)
and on the ECO round's (63 nets). An own script listed each piece of wire
that counts against a net, with its distance from the nearest pin of the
net:

.. list-table::
   :header-rows: 1

   * - database
     - nets
     - pieces
     - wire (um)
     - within 8 um of a pin
     - shorter than 2 um
     - farther than 15 um
   * - routing stage
     - 62
     - 115
     - 313
     - 103
     - 78
     - 8
   * - ECO round
     - 63
     - 116
     - 299
     - 97
     - 78
     - 15

47 of the 63 nets are the last level above the leaves (``clknet_leaf_*``),
which feed gate clones and leaf buffers. Nearly every piece lies just beyond
the report's 5 um reach from a ``Metal1`` pin, where the router's pin access
climbs through ``Metal2`` and ``Metal3`` to the trunk, and most are shorter
than 2 um. The rest are short ``Metal3`` jogs far from pins, off the global
router's guides. The rule on ``Metal4`` and ``Metal5`` only did not change
the count (P10: 44 nets with the rule on every layer, P9a: 32). Routing
these nets before the signal nets, which has not been tried, is the
remaining fix at the cause.

Release run
-----------

The release run was ``make signoff`` in a clean checkout of the release
commit, 12097fd, on P11's build folder. Make found every stage up to date and
ran ``signoff run`` and the own checks again. With the pending rows of the
release, sign-off reads::

  OPEN  slack        41 of 42 items passed, 1269 s
          fail setup/func/slow_1p08V_125C: -0.042032 ns (at least 0), g_sample_bank[4].u_bank/u_sram/A_DOUT[14] to g_sample_bank[4].u_bank/rdata[14]$_DFFE_PN0P_/D; 1 of 32098 endpoints miss, by 0.04203 ns in all [open: ...]
  SIGNOFF OPEN bdm_channel (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every figure is the same as in the first run, and so is ``runs/signoff.csv``.
The own checks gave the same results, with the views built again from the
release run's extraction: every check and self-test passes except the clock
checks, which fail on the trunk report alone (63 nets).

``signoff run --release`` on the same build, beside it at 4 jobs, reads::

  FAIL  slack        41 of 42 items passed, 1283 s
          fail setup/func/slow_1p08V_125C: -0.042032 ns (at least 0), g_sample_bank[4].u_bank/u_sram/A_DOUT[14] to g_sample_bank[4].u_bank/rdata[14]$_DFFE_PN0P_/D; 1 of 32098 endpoints miss, by 0.04203 ns in all [open: ...]
  SIGNOFF FAIL bdm_channel (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The release bars leave nothing open, so the one setup endpoint fails the
release, as it must while it is open.

Not done
--------

- No second ECO round was run for the one setup endpoint. A fix at its
  cause needs the capture flops placed in front of the bank's pins, which
  needs a new placement.
- The trunk nets were not routed ahead of the signal nets.
- The kit's extra DRC rules were not run (decks.extra_rules is false in a
  design of this size).
