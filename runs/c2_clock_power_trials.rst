Run C2: the clock tree sized to its loads, judged at the tree stage
===================================================================

Release 1.2 spends 53.4 mW of its 91.4 mW in the clock network and another
21.6 mW in the flops' clock pins (record "Run P14: power by role"). Of the
network, 34.5 mW is the tree builder's 1,412 buffers, every one a
``sg13g2_buf_16``, and 3.5 mW its 744 dummy loads. The leaf buffers drive 17
to 61 fF and the upper ones 17 to 172 fF, where a ``buf_16`` is rated for
4.8 pF. C2 rebuilds the tree below the taps on copies of P14's placed
database (``3_2_placed.odb``, main at cfbfa39), each trial in a folder of its
own at 4 threads, and runs the tree stage, its repair and these on each:

- the project's clock slew and skew checks in both modes on the repaired
  tree, with parasitics estimated from placement (``scripts/clock_slew.tcl``,
  ``scripts/clock_skew.tcl``);
- ``scripts/tree_figures.tcl``: the mean arrival of each tap's sinks at slow
  and fast, the difference between neighbouring taps, and the clock slew at
  the SRAM clock pins;
- ``scripts/clock_power.tcl``: the clock network's power at typical by role,
  with P14's workload activity matched by pin name (the flops, gates and
  clones keep their names from trial to trial), and the worst clock-pin slew
  at typical.

The same scripts on P14's own repaired tree (``4_cts.odb``) give the
baseline. There the power estimate reads 82.50 mW for the clock network with
the flops, against 81.98 mW in sign-off's final figures (53.37 + 28.61), and
each role within 0.3 mW of its group in the P14 power table, so the
estimate is close enough to rank trials.

Trials
------

All trials keep the spine, pair and tap drivers, the gate clones, the group
drivers and the tree builder's cluster size of 8 within 60 um.

- tA: buffer list ``buf_4 buf_8``, root and tree buffer ``buf_8``, sink
  buffer ``buf_4``, buffers every 100 um, dummy loads kept, delay pads of
  ``buf_4`` counted at the old 0.10 ns a pad.
- tB: tA without dummy loads.
- tC: tB with the pads counted in two rounds, the first at an assumed
  0.16 ns a pad and the second at the delay the first round's pads gave
  (0.136 ns).
- tD: tC with buffers every 200 um.
- tE: tD with a leaf driver (``buf_4``) for each group of up to eight clones
  and group drivers that the tree builder hung on upper nets, and the taps
  balanced by pads and by the size of each tap driver (``buf_16`` to
  ``buf_2``, each size measured on all taps at once). This is the tree stage
  of commit 61c3b62; a6edd21 later made each tap's first pad a ``buf_16``
  (below, "Global route and the trunk stage").

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement parasitics)
     - P14
     - tA
     - tB
     - tC
     - tD
     - tE
   * - clock network with flops, typical (mW)
     - 82.50
     - 62.30
     - 59.14
     - 59.11
     - 57.93
     - 59.07
   * - tree builder buffers (upper + leaf)
     - 517 + 895
     - 517 + 895
     - 517 + 895
     - 517 + 895
     - 399 + 895
     - 399 + 895, and 247 leaf drivers
   * - core_clk insertion at slow (ns)
     - 2.045
     - 2.303
     - 2.303
     - 2.208
     - 2.070
     - 2.111
   * - core_clk skew at slow / fast (ns)
     - 0.449 / 0.198
     - 0.656 / 0.278
     - 0.656 / 0.278
     - 0.560 / 0.235
     - 0.563 / 0.238
     - 0.478 / 0.213
   * - worst difference of neighbouring tap means, slow / fast (ns)
     - 0.069 / 0.032
     - 0.162 / 0.068
     - 0.162 / 0.067
     - 0.144 / 0.057
     - 0.141 / 0.056
     - 0.052 / 0.024
   * - SRAM clock-pin slew at slow / fast (ns)
     - 0.1125 / 0.0614
     - 0.1123 / 0.0534
     - 0.1126 / 0.0536
     - 0.1126 / 0.0536
     - 0.1042 / 0.0461
     - 0.1037 / 0.0458
   * - worst clock-pin slew at typical (ns)
     - 0.1176
     - 0.1126
     - 0.1126
     - 0.1126
     - 0.1126
     - 0.1125
   * - setup WNS after repair, slow (ns)
     - +0.086
     - +0.054
     - -0.005
     - +0.001
     - +0.017
     - +0.086
   * - hold WNS after repair, slow / fast (ns)
     - +0.123 / +0.050
     - +0.123 / +0.029
     - +0.121 / +0.032
     - +0.121 / +0.032
     - +0.118 / +0.034
     - +0.093 / +0.050
   * - SRAM input delay cells, hold buffers
     - 398, 95
     - 396, 126
     - 396, 133
     - 370, 117
     - 393, 91
     - 327, 53

The worst clock slew on the trees stays 0.177 ns at slow on ``core_clk`` and
0.358 ns on ``ring_clk`` (at the ring tap's input, as in P14 at this stage)
in every trial and both modes.

What the trials showed
----------------------

- Smaller buffers alone (tA) take 20 mW off, and dropping the dummy loads
  (tB) another 3 mW, but the skew at slow went to 0.656 ns. At 0.10 ns a pad
  the ``buf_4`` pads overshot: tap 7 north ended 0.23 ns after the taps
  with no pads.
- Counting the pads from a measured delay (tC) brought skew to 0.560 ns, and
  buffers every 200 um (tD) saved 118 upper buffers and 0.14 ns of
  insertion. The pads still left the tap means 0.14 ns apart, since one pad
  is 0.136 ns.
- In tD the earliest sinks were clones and group drivers hanging on upper
  nets of the tree builder, next to the SRAM clock pins, at 1.51 to 1.56 ns
  against a median of 1.71 ns at slow. The worst scan hold at fast
  (+0.03 ns, ``g_sample_bank[1].u_bank/wdata_q[12]`` to
  ``u_replay/sb_rdata_q[12]`` by ``SCD``) was launched by such a group
  driver at 0.76 ns and captured through a leaf buffer and a clone at
  0.98 ns. tE gives those sinks leaf drivers of their own and tunes each tap
  with its driver's size. The tap means then meet within 0.063 ns at slow,
  skew is 0.478 ns at slow, and the repair leaves hold at +0.050 ns at fast
  with 53 hold buffers instead of 95.
- The 247 added leaf drivers cost 1.5 mW against tD. tE is still 23.4 mW
  under P14's tree stage, which puts the block at about 68 mW.

Bars of the power plan
----------------------

- Transition, insertion and skew: within 0.4, 3.0 and 0.6 ns in both modes
  at this stage. The routed tree of P14 read 0.053 ns more skew at slow than
  its tree stage, so tE's 0.478 ns is expected near 0.53 ns once extracted.
- Clock-pin slew at typical: 0.1125 ns, under P14's 0.1176 ns, since a
  clone's output barely follows its input.
- SRAM clock-pin slew (P2): 0.1037 ns at slow against P14's 0.1125 ns at the
  same stage, so the SRAM input delay cells need no new derivation. The
  repair placed 327 of them (398 in P14).
- Neighbouring taps at fast (P3): 0.024 ns at worst (P14 0.032). Taps 3 and
  4, whose scan links set P14's worst hold, differ by 0.005 ns on the north
  side and 0.003 ns on the south (0.002 for both in P14).
- Gate clones (P4): unchanged, at most four flops each with no buffer below.
  No clock gate was added, so the tree stage's count of 15 stands.

Hold in both modes
------------------

A scratch session with the slow, typical and fast libraries read P14's and
tE's repaired trees with placement parasitics in each mode (the mode's own
SDC, so ``func`` holds ``scan_en`` low):

.. list-table::
   :header-rows: 1

   * - hold WNS (ns)
     - P14 func
     - tE func
     - P14 shift
     - tE shift
   * - slow
     - +0.123
     - +0.093
     - +0.123
     - +0.093
   * - typical
     - +0.081
     - +0.078
     - +0.081
     - +0.078
   * - fast
     - +0.039
     - +0.050
     - +0.039
     - +0.050

The worst at slow is an SRAM input in both trees
(``g_state_store[1].u_store/u_sram/A_DIN``). These are tree-stage figures;
the routing stage repairs hold again on its own estimate.

Global route and the trunk stage
--------------------------------

tE's tree went through the routing stage's global route and repair
(``flow/route.tcl``, 4 threads). After its reroute setup reads +0.127 ns and
hold +0.200 and +0.049 ns at slow and fast, against +0.075, +0.226 and
+0.055 ns in P14's log of the same stage.

The trunk stage then selected 1,591 trunk nets (1,460 in P14) and did not
converge. The smaller gates take less metal before they break the antenna
ratio: the ribs, up to 350 um of Metal4, now drove ``buf_4`` pads, and some
upper nets of the tree builder ``buf_4`` leaf drivers 200 um away. The
stage's passes found 16, 2 and 2 gates over 0.9 of a ratio (worst 1.506,
then 1.064 and 0.998), with a diode added beside each every pass. Run P15, a
clean build of 61c3b62, was stopped before its trunk stage for this reason.

Two changes followed, each tried on copies of the same global route:

- tF (a6edd21): every tap's first pad, which the rib drives, is a
  ``buf_16``, and a tap without pads keeps its ``buf_16`` driver. The tap
  means then meet within 0.063 ns at slow, skew is 0.467 and 0.205 ns at
  slow and fast, and the network estimate 59.31 mW. After global route
  setup reads +0.072 ns and hold +0.203 and +0.054 ns. The trunk stage
  found 3 gates (worst 1.178), then 1 at 0.907, and then the same gate at
  0.907 after a third diode: a diode beside a ``buf_4`` input stopped
  helping. Run P16, a clean build of a6edd21, was stopped in its trunk
  stage for this reason.
- 29f5ffb: a buffer gate over 0.9 takes the next size instead of a diode,
  and with it every trunk buffer over 0.7, so that gates that the next pass
  routes anew start with room. On tF's global route the stage resized 8
  buffers after its first pass (3 over 0.9, worst 1.178), 1 more after its
  second (clkbuf_leaf_34_clock_tap_5_north at 1.095, under 0.7 in the first
  pass), and passed in its third with the worst gate at 0.710, without a
  diode. The resizing alone, before the 0.7 rule, had also passed in a third
  pass.

Not run here
------------

- Detailed routing and anything later on the trial trees. Those come from
  the clean build of 29f5ffb (run P17).
- Trials with ``buf_2`` leaf drivers, or with fewer leaf drivers below the
  upper nets (a wider group span), were not made, since tE's estimate is
  already under the goal.
