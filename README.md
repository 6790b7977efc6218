# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Final layout, run P11](runs/p11_final.png)

Final layout of run P11, the layout of release 1.0 (RTL 8f0e640, ECO round of e2c5fe4; `make final-picture`): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue, pins dark red. Fill cells are left out.

## Release 1.0

Release 1.0 is run P11: the RTL of 8f0e640 on the frozen outline, placed, given its clock tree and routed by the flow of ce09c86, then taken through the ECO round of e2c5fe4, fill, GDS and `make signoff` in one clean checkout and build folder (`runs/p11_signoff.rst`). The release run, `make signoff` in a clean checkout of the release commit 12097fd on that build, reads `SIGNOFF OPEN` with 28 checks passed and slack open, and `signoff run --release` reads `SIGNOFF FAIL` on the same setup endpoint. The release notes are in `doc/release.rst`, and the integration notes for the chip team in `doc/integration.rst`.

The block is not signed off. Sign-off passes every check but one: setup at slow in `func` misses by 0.042 ns on one of 32,098 endpoints, the read-capture flop of one SRAM output that the placer put 330 um from its pin. Hold passes at every corner, and so do slew, capacitance, clock-pin slew, antenna, DRC (main rules), LVS, IR and the function checks. The project's own trunk report still finds 63 clock nets above the leaves with short pieces of wire on Metal2 or Metal3 beyond pin access. In simulation the forward filter of the release RTL does not keep up with back-to-back 1,024-symbol bursts at the 32-symbol pilot period. The release commit, 12097fd, lists these three items in `signoff/pending`. The third is fixed in the RTL since the release, which has no signed-off layout yet (see After release 1.0).

`make views` writes the hand-off views from the final database of a build (`make signoff` ends with them): GDS, LEF abstract, netlists, SPEF and functional Liberty at each corner, each mode's SDC, the derated timing reports, the clock report and the trunk report, under `build/bdm_channel/views`. They are built, not committed.

## After release 1.0

The release layout's RTL is 8f0e640, and `make signoff` rebuilds release 1.0 from a checkout of 12097fd. Main has moved on since then by one RTL change, which a failing test asked for. In the bench trace's sustained stream, back-to-back 1,024-symbol bursts at the 32-symbol pilot period overflowed the forward filter's queue at the 12th burst. At e9a0a32 the ROM generator orders each later block of the microprogram as one stretch across JLAST, which changes only the generated ROM and its register sets (`runs/ff_sustained.rst`). A valid block takes 101 cycles instead of 120, and 24 such bursts keep up with the queue at most 4 of 8 and no growth from burst to burst. Latency (594 cycles), smoother step (14.0), sample rate (58.8 Msample/s) and coverage (100% and 100%) are unchanged, the mutants score 26 of 30 and 17 of 20 (one new survivor that no test can tell apart, with its reason in the record), and synthesis gives 90,140 logic cells. No layout of this RTL has been signed off, so `make signoff` at main builds a new layout rather than the release's. Its first layout, P12, was started after the merge. It is placed (-0.016 ns) and has its tree (+0.086 ns setup, +0.050 ns hold after the tree's repair), and routed (+0.131 ns setup on the flow's scaled extraction, 0 detailed-route markers), and its ECO round was in its detailed route when this was written, so it has no sign-off run (`runs/ff_sustained.rst`). On its way the tree stage stopped once on its own leaf-driver check, and its pull-back now repeats until no leaf driver is out of reach (8af0a47).

## Targets and results

Every figure is from run P11 (RTL 8f0e640, flow e2c5fe4) unless the source names another run or commit.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | -0.042 ns on 1 of 32,098 endpoints (sample bank 4's `A_DOUT[14]` to its capture flop), next worst +0.086 ns (fails); shift mode +7.129 ns | signoff slack |
| hold at slow, typical and fast | no negative slack | +0.216, +0.118 and +0.049 ns (passes); 402 delay cells at SRAM inputs and 83 hold buffers after the tree, 260 delay cells at global route, 7 hold buffers in the ECO round | signoff slack; flow logs |
| slew, capacitance and fanout | 0.8 ns (less at SRAM inputs), Liberty's capacitance, fanout 8 | 0 pins over; worst slew 0.572 ns at bank 0's `A_ADDR[1]` against its 0.595 ns, worst SRAM output 61.06 fF against 64 (passes) | signoff electrical |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s in the workload (a 1,024-symbol burst, then 256-symbol bursts); back-to-back 1,024-symbol bursts at the 32-symbol pilot period overflow the forward filter's queue at the 12th burst (fails) | signoff bench; `scripts/bench_trace.py --sustained 24` at 16f006d |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | signoff bench and goals |
| smoother step | at most 16 cycles | 14.0 cycles (32-block less 16-block latency over 16; every step 14 cycles in the bench trace) | signoff bench and goals |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | 120.5 ps, 0 of 14,020 pins over; port-register skew 0.150 ns at slow (passes) | signoff clocks |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | `core_clk` insertion 2.166 ns, skew 0.500 ns, transition 0.205 ns at slow, skew 0.217 ns at fast; `ring_clk` insertion 1.545 ns, skew 0.278 ns, transition 0.340 ns at slow (pass) | own clock checks on sign-off's extraction |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,430 on the double rule; 63 with wire on Metal2 or Metal3 beyond pin access, 116 pieces, 97 within 8 um of a pin (fails) | own trunk report |
| static IR drop per rail | at most 3% | 0.099% on `VSS`, 0.085% on `VDD`, at 92.4 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir and power |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on the GDS |
| antenna | no violation | passes (two antenna rounds in the ECO round: 180 diodes) | signoff antenna |
| DRC | kit deck clean | main rules pass (590 rules); extra rules not run (on P6, 5 of 6 extra decks ended clean) | signoff drc |
| LVS, routing, parasitics | clean | pass: 0 opens, 0 shorts, 0 rule violations, every loaded net extracted (SRAMs as black boxes) | signoff lvs, routing and parasitics |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 89,878 logic cells (passes) | signoff size |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 4,932.96 x 986.58 um, frozen at a650069; die 4,956.00 x 1,009.26 um (5,001,893 um2 against the 5,002,000 goal) | `flow/floorplan.tcl`, signoff goals |
| scan chains | 8, ring domain on chain 7 | 7 x 1,865 core flops, 965 ring flops | flow report `scan_chains.txt` |
| scan flush | every chain returns its pattern | passes; its self-test fails the damaged copies | `make scan-flush` |
| no control output unknown after reset | none | passes (Icarus, four-state); its self-test fails the damaged netlist | `scripts/xcheck.sh` |
| gate-level simulation, equivalence | bench passes on both netlists; proved equal | pass | signoff gatesim, equiv and rtl |
| line and branch coverage | at least 90% | 100% and 100% (five listed exclusions) | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20; each survivor has a written reason (`runs/bench_review_cases.rst`) | signoff mutants |
| hand-off views | LEF against the DEF, timing views against the block's port timing | 0 view faults in 1,130 comparisons, widest arc gap 9.4 ps; the self-test fails a moved pin and a scaled arc (pass) | `make check-views`, `make test-check-views` |

The smoother-step figure comes from bursts of 16 and 32 blocks, whose forward filters start their last update as its measurement arrives, and the bench trace (`scripts/bench_trace.py`, the testbench with a probe bound into the block) shows every step at 14 cycles. The same trace puts the forward filter's queue at 7 of its 8 entries in the contention run at period 32, and shows that a sustained stream of 1,024-symbol bursts at that period does not keep up with this RTL.

The worst paths are in `runs/p11_worst_paths.txt`, the run's record in `runs/p11_signoff.rst`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote in run P11's whole run. Earlier runs and their records are listed in `runs/README.rst`.

## Design history

The RTL and the outline were frozen at a650069: a core of 4,932.96 x 986.58 um (53.0% utilisation) in a die of 4,956.00 x 1,009.26 um, set in `flow/floorplan.tcl`. A later RTL change needs a reason from a report, a review or a failing test. Run P9a, the frozen RTL's routed database through sign-off without an ECO round, gave one: the trajectory unit's gate enable was formed in its own cycle from the replay unit's issue logic and crossed the die to the unit's gate clones (-0.345 ns). At 8f0e640 the enable leaves a flop, loaded a cycle early from the next state of the trajectory unit, the burst controller and the replay unit. Only the output unit's `advance`, which follows `dec_ready` in the same cycle, is not known a cycle early, so the look-ahead takes it as high and a decoder stall can clock the trajectory unit without a transfer. Assertions compare the enable with the old expression in every cycle of every bench run.

Run P10 (the frozen RTL, with the ECO round as a stage of its own) passed setup and hold at sign-off and left slew on the unbuffered `scan_mode` net, one SRAM output load and clock-pin slew open (`runs/p10_p11_closure.rst`). P11 carries the fixes for those: `scan_mode` buffered by the ECO round's design-rule repair, no flop resized by the round, layer RC fitted to sign-off's extraction for the routing stage, and leaf drivers pulled back to their flops after each legalisation.

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global and detailed placement under `build/bdm_channel/` |
| `make cts` | the fishbone clock tree, gate clones, and design-rule, setup and hold repair with propagated clocks |
| `make route finish gds` | global routing with design-rule, setup and hold repair on layer RC fitted to sign-off's extraction, and detailed routing (`5_2_route.odb`); then the ECO round in a session of its own on that database's extraction (scaled to sign-off's slow and fast RC): repairs, a detailed route of the whole block from the guides, and up to three antenna rounds (`5_3_eco.odb`); then fill, the final database, netlist and DEF, and the GDS |
| `make layer-rc LAYER_RC_RUN=NAME` | `flow/layer_rc.tcl` fitted again to the typical extraction of a whole sign-off run (`scripts/fit_layer_rc.py`) |
| `make route-picture` | the routing-use map of the final DEF |
| `make signoff` | the whole build, `signoff run --record` (which writes `runs/signoff.csv`), then the project's own checks on the final design |
| `make views`, `make check-views`, `make test-check-views` | the hand-off views from the final database (GDS, LEF, netlists, SPEF, SDC, functional Liberty per corner, timing and clock reports) under `build/bdm_channel/views`, without running the flow again; the LEF against the DEF and the Liberty arcs against the block's port timing |
| `make check-floorplan`, `make test-flow-checks` | the floorplan and scan targets, and the flow's own checks on a damaged copy |
| `make clock-checks`, `make test-clock-checks` | clock slew, insertion and skew in both modes, and the trunk layers and rule |
| `make scan-flush`, `make check-topmetal2` | the shift flush of every chain, and no drawing on TopMetal2 |
| `make picture`, `make final-picture`, `make congestion` | the placed and the final layout picture, and a global route for congestion |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `scripts/unit_timing.sh MODULE` | one unit through the block's synthesis settings and its setup paths |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

Each own check has a `test-` target that shows it failing on a damaged input. `NUM_CORES` (default 8) is part of each placement and routing stage's key, so a run keeps one thread count from start to end. A detailed route of this block takes 54 to 79 minutes at 8 threads and up to 10.4 GB, the ECO round's route of the whole block with its antenna rounds 77 to 85 minutes, and a whole `signoff run` at 8 jobs 47 to 48 minutes (runs P10 and P11, beside other runs).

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

The last CI run passed at 879229a in about 13 minutes (12 steps, the bench trace and its self-test among them), beside P12's routing. At c1c1fdf, alone, it took 10 minutes.
