# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Final layout, run P13](runs/p13_final.png)

Final layout of run P13, release 1.1 (RTL e9a0a32, flow and ECO round of main at 5d5f3c3; `make final-picture`'s boxes drawn at 1,600 pixels): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue, pins dark red. Fill cells are left out.

## Sign-off

Run P13 reads `SIGNOFF PASS bdm_channel: 29 passed` (`runs/p13_release.rst`). It is main at 5d5f3c3 built by `make signoff NUM_CORES=8` in a clean clone whose build folder started empty, with nothing copied into it. Setup at slow reads +0.227 ns and hold +0.227, +0.120 and +0.048 ns at slow, typical and fast; slew, capacitance, clock-pin slew, antenna, DRC (main rules), LVS, IR and every function check pass. Every figure equals that of run P12c, the first layout of this RTL and flow to sign off, and the final layout picture, the routing-use map and the worst paths are byte-identical to P12c's.

The project's own checks pass but one: the trunk report finds 80 of 1,460 clock nets above the leaves with short pieces of Metal2 or Metal3 beyond 5 um of their pins. Three attempts have missed that item (the double rule on every layer, on Metal4 and Metal5 only, and the trunk nets routed alone), and it is the one row of `signoff/pending`. A fourth attempt routes the trunk nets alone through windows in Metal2 and Metal3 over their pins and holds them as fixed wiring: in trials on P13's global route the trunk report reads 0 of 1,460 after the signal route (`runs/trunk_trials.rst`). In three trials of the ECO round on that layout, the first antenna repair changed the same two trunk nets, for a cause not yet found, so the scheme is not yet a stage of main's flow; its stages are on the branch `trunk-stage`. So `make signoff` itself exits with an error on that own check, and the block is not signed off by the project's own definition until the trunk report passes.

## Release 1.1

Release 1.1 is run P13 with the views and integration notes of the release commit. `signoff run --release` on P13's build reads `SIGNOFF PASS bdm_channel: 30 passed`, with the note that the kit's extra DRC rules were not run for a release of over 10,000 cells. The release notes are in `doc/release.rst`.

Since release 1.0 (run P11) the RTL has the forward filter's ROM schedule of e9a0a32, which keeps up with back-to-back 1,024-symbol bursts at the 32-symbol pilot period (`runs/ff_sustained.rst`), and the ECO round repairs the SRAM read paths with the macros derated 1.13 and buffers SRAM outputs above 51.2 fF at their pins (`runs/p12_closure.rst`). Release 1.0's one setup miss, on a read path behind a macro pin, is gone: on P13 the worst read path reads +0.262 ns, and no read path lost more than 0.081 ns between the ECO round's estimate and sign-off, against the 0.26 ns that the derate covers. Release 1.0 (run P11, release commit 12097fd) is not signed off: setup at slow missed by 0.042 ns on that read path, and its forward filter fell behind in the sustained stream.

`make views` writes the hand-off views from the final database of a build (`make signoff` builds them among its own checks): GDS, LEF abstract, netlists, SPEF at each corner, Liberty for each mode (functional and scan shift) at each corner, each mode's SDC, the derated timing reports, the clock report and the trunk report, under `build/bdm_channel/views`. They are built, not committed. `make chip-read` reads them as the chip does, with the block placed in an outline of its strip, and times its ports through each view against the port budgets. The integration notes for the chip team are in `doc/integration.rst`, written from P13's views.

## Targets and results

Every figure is from run P13 (RTL e9a0a32, flow, ECO round and sign-off of main at 5d5f3c3) unless the source names another run or commit.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | +0.227 ns (the replay unit's read pointer to the trajectory unit's `out_theta[2]`); shift mode +7.052 ns (passes) | signoff slack |
| hold at slow, typical and fast | no negative slack | +0.227, +0.120 and +0.048 ns (passes); 398 delay cells at SRAM inputs and 95 hold buffers after the tree, 277 delay cells and 3 hold buffers at global route, 3 hold buffers in the ECO round | signoff slack; flow logs |
| slew, capacitance and fanout | 0.8 ns (less at SRAM inputs), Liberty's capacitance, fanout 8 | 0 pins over; worst slew 0.762 ns at slow, worst SRAM output 52.51 fF against 64 (bank 5's `A_DOUT[19]`; three outputs buffered at their pins by the ECO round) (passes) | signoff electrical |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s in the workload (a 1,024-symbol burst, then 256-symbol bursts); 24 back-to-back 1,024-symbol bursts at the 32-symbol pilot period keep up, the forward filter's queue at most 4 of 8 (passes) | signoff bench; `scripts/bench_trace.py --sustained 24` at e9a0a32 |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | signoff bench and goals |
| smoother step | at most 16 cycles | 14.0 cycles (32-block less 16-block latency over 16; every step 14 cycles in the bench trace) | signoff bench and goals |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | 117.8 ps, 0 of 14,020 pins over; port-register skew 0.087 ns at slow (passes) | signoff clocks |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | `core_clk` insertion 2.170 ns, skew 0.510 ns, transition 0.247 ns at slow, skew 0.239 ns at fast; `ring_clk` insertion 1.534 ns, skew 0.381 ns, transition 0.319 ns at slow (pass) | own clock checks on sign-off's extraction |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,460 on the double rule; 80 of 1,460 with wire on Metal2 or Metal3 more than 5 um from their pins (fails; pending, three attempts) | own trunk report |
| static IR drop per rail | at most 3% | 0.087% on `VSS`, 0.074% on `VDD`, at 91.8 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir and power |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on the GDS |
| antenna | no violation | passes (two antenna rounds in the ECO round: 140 diodes) | signoff antenna |
| DRC | kit deck clean | main rules pass (590 rules); extra rules not run (a run on P13's GDS was stopped before it reached them, see the release notes) | signoff drc |
| LVS, routing, parasitics | clean | pass: 0 opens, 0 shorts, 0 rule violations, every loaded net extracted (SRAMs as black boxes) | signoff lvs, routing and parasitics |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 90,140 logic cells (passes) | signoff size |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 4,932.96 x 986.58 um, frozen at a650069; die 4,956.00 x 1,009.26 um (5,001,893 um2 against the 5,002,000 goal) | `flow/floorplan.tcl`, signoff goals |
| scan chains | 8, ring domain on chain 7 | 7 x 1,865 core flops, 965 ring flops | flow report `scan_chains.txt` |
| scan flush | every chain returns its pattern | passes; its self-test fails the damaged copies | `make scan-flush` |
| no control output unknown after reset | none | passes (Icarus, four-state); its self-test fails the damaged netlist | `scripts/xcheck.sh` |
| gate-level simulation, equivalence | bench passes on both netlists; proved equal | pass | signoff gatesim, equiv and rtl |
| line and branch coverage | at least 90% | 100% and 100% (five listed exclusions) | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; each survivor has a written reason (`runs/bench_review_cases.rst`, `runs/ff_sustained.rst`) | signoff mutants |
| hand-off views | LEF against the DEF, timing views of both modes against the block's port timing; the views read in the strip | 0 view faults in 1,592 comparisons over both modes, widest arc gap 9.4 ps; the chip read passes in all six sessions, 96 ports each; the self-tests fail a moved pin, a scaled arc in each mode, crossed modes, a moved block, a flipped block and a broken budget (pass; the release commit's scripts on P13's final database) | `make check-views`, `make test-check-views`, `make chip-read`, `make test-chip-read` |

The smoother-step figure comes from bursts of 16 and 32 blocks, whose forward filters start their last update as its measurement arrives, and the bench trace (`scripts/bench_trace.py`, the testbench with a probe bound into the block) shows every step at 14 cycles. With the ROM schedule of e9a0a32 the same trace puts the forward filter's queue at 4 of its 8 entries in the contention run at period 32 (7 with release 1.0's RTL), and a sustained stream of 24 such bursts keeps up with no growth from burst to burst (`runs/ff_sustained.rst`).

The worst paths are in `runs/p13_worst_paths.txt`, the run's record in `runs/p13_release.rst`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote in run P13's whole run (unchanged from P12c's). Earlier runs and their records are listed in `runs/README.rst`.

## Design history

The RTL and the outline were frozen at a650069: a core of 4,932.96 x 986.58 um (53.0% utilisation) in a die of 4,956.00 x 1,009.26 um, set in `flow/floorplan.tcl`. A later RTL change needs a reason from a report, a review or a failing test. Run P9a, the frozen RTL's routed database through sign-off without an ECO round, gave one: the trajectory unit's gate enable was formed in its own cycle from the replay unit's issue logic and crossed the die to the unit's gate clones (-0.345 ns). At 8f0e640 the enable leaves a flop, loaded a cycle early from the next state of the trajectory unit, the burst controller and the replay unit. Only the output unit's `advance`, which follows `dec_ready` in the same cycle, is not known a cycle early, so the look-ahead takes it as high and a decoder stall can clock the trajectory unit without a transfer. Assertions compare the enable with the old expression in every cycle of every bench run.

Run P10 (the frozen RTL, with the ECO round as a stage of its own) passed setup and hold at sign-off and left slew on the unbuffered `scan_mode` net, one SRAM output load and clock-pin slew open (`runs/p10_p11_closure.rst`). P11 carries the fixes for those: `scan_mode` buffered by the ECO round's design-rule repair, no flop resized by the round, layer RC fitted to sign-off's extraction for the routing stage, and leaf drivers pulled back to their flops after each legalisation.

After release 1.0 a failing test asked for one more RTL change: in the bench trace's sustained stream, back-to-back 1,024-symbol bursts at the 32-symbol pilot period overflowed the forward filter's queue at the 12th burst. At e9a0a32 the ROM generator orders each later block of the microprogram as one stretch across JLAST, which changes only the generated ROM and its register sets; a valid block takes 101 cycles instead of 120 (`runs/ff_sustained.rst`). Its first layout, P12, showed two more causes at the SRAMs (`runs/p12_closure.rst`). Release 1.0's one setup miss came from the ECO round's full detailed route, which gave the 180 um of Metal3 behind a read pin new neighbours (29 to 51 fF); the round now repairs the read paths with the macros derated 1.13. And the flow's design-rule repair leaves a macro-driven net unbuffered, which left one SRAM output at 68.6 fF in P12 and P12b; the round now buffers such outputs at their pins. P12c, with both, signs off, and P13 rebuilt it from a clean clone and an empty build folder as release 1.1.

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global and detailed placement under `build/bdm_channel/` |
| `make cts` | the fishbone clock tree, gate clones, and design-rule, setup and hold repair with propagated clocks |
| `make route finish gds` | global routing with design-rule, setup and hold repair on layer RC fitted to sign-off's extraction, and detailed routing (`5_2_route.odb`); then the ECO round in a session of its own on that database's extraction (scaled to sign-off's slow and fast RC): repairs, a detailed route of the whole block from the guides, and up to three antenna rounds (`5_3_eco.odb`); then fill, the final database, netlist and DEF, and the GDS |
| `make layer-rc LAYER_RC_RUN=NAME` | `flow/layer_rc.tcl` fitted again to the typical extraction of a whole sign-off run (`scripts/fit_layer_rc.py`) |
| `make route-picture` | the routing-use map of the final DEF |
| `make signoff` | the whole build, `signoff run --record` (which writes `runs/signoff.csv`), then the project's own checks on the final design |
| `make views`, `make check-views`, `make test-check-views` | the hand-off views from the final database (GDS, LEF, netlists, SPEF, SDC, Liberty per mode and corner, timing and clock reports) under `build/bdm_channel/views`, without running the flow again; the LEF against the DEF and the Liberty arcs against the block's port timing |
| `make chip-read`, `make test-chip-read` | the views read as the chip reads them: the block placed in an outline of its strip between placeholders of the channelizer and the decoder, its pins held to the edges that face them, and its ports timed through each Liberty against the port budgets, one session per mode and corner (`build/bdm_channel/chip_read/`) |
| `make check-floorplan`, `make test-flow-checks` | the floorplan and scan targets, and the flow's own checks on a damaged copy |
| `make clock-checks`, `make test-clock-checks` | clock slew, insertion and skew in both modes, and the trunk layers and rule |
| `make scan-flush`, `make check-topmetal2` | the shift flush of every chain, and no drawing on TopMetal2 |
| `make picture`, `make final-picture`, `make congestion` | the placed and the final layout picture, and a global route for congestion |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `scripts/unit_timing.sh MODULE` | one unit through the block's synthesis settings and its setup paths |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

Each own check has a `test-` target that shows it failing on a damaged input. `NUM_CORES` (default 8) is part of each placement and routing stage's key, so a run keeps one thread count from start to end. A detailed route of this block takes 49 to 79 minutes at 8 threads and up to 10.4 GB, the ECO round's route of the whole block with its antenna rounds 62 to 85 minutes, and a whole `signoff run` at 8 jobs 37 to 48 minutes (runs P10 to P13, mostly beside other runs). A whole `make signoff` from an empty build folder took about 3 hours 43 minutes, beside other runs in run P13.

## Tools

- `signoff`, the sign-off command
- OpenROAD-flow-scripts
- Yosys with `read_slang`
- Verilator
- Icarus Verilog
- KLayout
- Python 3 with NumPy
- jq (Debian package, installed by `.ci/run` when missing)

## Test

```
bash .ci/run
```

CI passed at 8a64e83 in about 8 minutes and at 8e80c27, the release 1.1 commit, in about 9 (12 steps, beside routing sessions).
