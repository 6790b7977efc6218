# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Final layout, run P19](runs/p19_final.png)

Final layout of run P19 (RTL 1eba167; flow, constraints and ECO round of 61f9af3, unchanged at cf5dba4; `make final-picture`'s boxes drawn at 1,600 pixels; run P19b changes only the wires of two clock nets, so its cells and macros are these): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue, pins dark red. Fill cells are left out.

## Sign-off

Run P19b is the signed-off layout of main's RTL (1eba167): `SIGNOFF PASS bdm_channel: 29 passed`, and every own check of `make signoff` passes, the trunk report among them, so `signoff/pending` is empty. It is run P19 with the trunk reach stage of 404de21 added after its ECO round (`runs/p19_signoff.rst`).

Run P19 is the layout of 1eba167 with the flow and constraints of 61f9af3. It carries every repair made since run P17: the reopened side, the drops and the stray marks (5e95c1b), `scan_en` timed in the shift mode with its net rebuilt as a tree (61f9af3), and the writer's parked last row and the detector's judgement of a run ended by a closing `chn_sob` (1eba167). It was built by `make signoff NUM_CORES=8` in a clean clone whose build folder started empty, with nothing copied into it. A session's end stopped it in its ECO round, and the same command in a new clean clone of bdbb784, then cf5dba4 (neither changes a stage input), went on from the finished stages on the same build folder. It read `SIGNOFF PASS`, and every own check passed but the trunk report: 2 of 1,550 clock nets above the leaves kept a short piece of Metal3 5.04 and 6.50 um from their nearest own pin, beyond the report's 5 um reach, the trunk stage's own wires through the Metal2 and Metal3 window of another trunk net's pin, the cause found on run P17.

At 404de21 the flow gains a trunk reach stage after the ECO round (`flow/trunk_reach_eco.tcl`, `5_4_trunk_reach.odb`): a trunk net with Metal2 or Metal3 beyond the report's reach is routed again alone through windows over its own pins, with the wiring around it fixed, and the stage checks its markers, antenna ratios and spacing and that every other wire is unchanged. `make signoff NUM_CORES=8` at 404de21 on P19's build folder (run P19b) went on from P19's ECO database: the stage routed the two nets again in 4.0 minutes with 0 markers and 116,367 other wires unchanged, then fill, GDS and sign-off. A session's end stopped that command after six of its fourteen own checks; the other eight were run on the same folder with the loop's own commands, one `make` target each, without running sign-off again. All fourteen pass. A second `make signoff NUM_CORES=8` at 0119319 on the same folder then ran unbroken in two hours, rebuilt no stage, and ended without an error, with the same sign-off figures and every own check passing.

Sign-off reads 68.56 mW of power, under the goal of 73.0 mW in `signoff/bdm_channel.toml`. Setup at slow reads +0.170 ns in `func` and +6.990 ns in `shift`, and hold +0.210, +0.113 and +0.055 ns at slow, typical and fast in both modes; slew, capacitance, clock-pin slew, antenna, DRC (main rules), LVS, IR and every function check pass. These are P19's figures, and the worst paths are the same line for line. The own checks: the views, the chip read (three functional sessions with 96 ports each and three shift sessions with 97), the floorplan, TopMetal2, scan flush and reset X checks, the clock slew, insertion and skew (`core_clk` skew 0.571 ns of 0.6 at slow) and the trunk report (0 of 1,550), each with its self-test.

No release has been cut from P18, P19 or P19b, and release 1.2 remains the current release. The trunk stage itself still has the cause: a later layout may again leave nets beyond reach, for the trunk reach stage to route again. `eco/trunk_reach.patch`, a fix of the cause in the trunk stage, applies to 61f9af3 and is kept outside the build and CI. It has run only on trial t18's global route, and no full build has carried it.

## Releases

Run P17 (main at 29f5ffb, RTL e9a0a32) sized the clock tree to its loads and was the candidate for release 1.3: 68.22 mW against release 1.2's 91.41 mW, 22.6 mW of it in the clock tree below the taps, with `SIGNOFF PASS` and the release bars met (`runs/p17_signoff.rst`, `runs/c2_clock_power_trials.rst`, `runs/p14_power.rst`). Its trunk report found one net beyond its reach, so no release was cut from it. P18 and P19 keep its tree and trunk stages.

Release 1.2 (run P14, cfbfa39, release commit 888f7e0) signs off at 91.41 mW with every own check passing, the trunk report among them; its records are `runs/p14_release.rst` and `runs/p14_worst_paths.txt`. Release 1.1 (run P13, 5d5f3c3) signs off with the trunk report open (80 of 1,460). Since release 1.0 (run P11) the RTL has the forward filter's ROM schedule of e9a0a32, which keeps up with back-to-back 1,024-symbol bursts at the 32-symbol pilot period (`runs/ff_sustained.rst`), and the ECO round repairs the SRAM read paths with the macros derated 1.13 and buffers SRAM outputs above 51.2 fF at their pins (`runs/p12_closure.rst`). Release 1.0 (run P11, release commit 12097fd) is not signed off: setup at slow missed by 0.042 ns on a read path behind a macro pin, and its forward filter fell behind in the sustained stream.

`make views` writes the hand-off views from the final database of a build (`make signoff` builds them among its own checks): GDS, LEF abstract, netlists, SPEF at each corner, Liberty for each mode (functional and scan shift) at each corner, each mode's SDC, the derated timing reports, the clock report and the trunk report, under `build/bdm_channel/views`. They are built, not committed. `make chip-read` reads them as the chip does, with the block placed in an outline of its strip, and times its ports through each view against the port budgets. The integration notes for the chip team are in `doc/integration.rst`, written from P19's views.

## Targets and results

Every figure is from run P19b (RTL 1eba167; flow, constraints and ECO round of 61f9af3, which run P19 built; the trunk reach stage, sign-off and own checks at 404de21), unless the source names another run or commit.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | +0.170 ns (the forward filter's `product_slot[0]` to `product_result[14]`); shift mode +6.990 ns, with `scan_en` timed (passes) | signoff slack |
| hold at slow, typical and fast | no negative slack | +0.210, +0.113 and +0.055 ns in both modes (passes); 345 delay cells at SRAM inputs and 17 hold buffers after the tree, 246 delay cells and 44 hold buffers at global route, 3 hold buffers in the ECO round | signoff slack; flow logs |
| slew, capacitance and fanout | 0.8 ns (less at SRAM inputs), Liberty's capacitance, fanout 8 | 0 pins over; worst slew at slow 0.705 ns against 0.8 (`u_kalman/_21201_/A2`), worst SRAM output 51.71 fF against 64 (bank 5's `A_DOUT[20]`; four outputs buffered at their pins by the ECO round) (passes) | signoff electrical |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s in the workload (a 1,024-symbol burst, then 256-symbol bursts); 24 back-to-back 1,024-symbol bursts at the 32-symbol pilot period keep up, the forward filter's queue at most 4 of 8 (passes) | signoff bench; `scripts/bench_trace.py --sustained 24` at e9a0a32 |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | signoff bench and goals |
| smoother step | at most 16 cycles | 14.0 cycles (32-block less 16-block latency over 16; every step 14 cycles in the bench trace) | signoff bench and goals |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | 117.9 ps, 0 of 14,176 pins over; port-register skew 0.171 ns at slow (passes) | signoff clocks |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | `core_clk` insertion 2.260 ns, skew 0.571 ns, transition 0.216 ns at slow, skew 0.244 ns at fast; `ring_clk` insertion 1.497 ns, skew 0.371 ns, transition 0.285 ns at slow (pass) | own clock checks on sign-off's extraction |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,550 on the double rule; 0 of 1,550 with wire off Metal4 and Metal5 beyond 5 um of their pins (passes; 2 in run P19 before the trunk reach stage routed them again; run P18: 0 of 1,540, run P17: 1 of 1,591); 0 of 1,550 off the trunk stages' fixed wires; nearest other metal 0.435 um to rule-width wire | own trunk report |
| power, typical corner, `func` mode, the workload | at most 73.0 mW (goal) | 68.56 mW: clock network 29.95, flops 29.23, other logic 7.71, SRAMs 1.67 mW (passes; 91.41 mW in release 1.2) | signoff power and goals |
| static IR drop per rail | at most 3% | 0.062% on `VSS`, 0.058% on `VDD`, at 68.6 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir and power |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on the GDS |
| antenna | no violation | passes (8 trunk buffers resized in the trunk stage, two antenna rounds in the ECO round: 203 diodes) | signoff antenna |
| DRC | kit deck clean | main rules pass (590 rules); the kit's extra rules (its maximal deck) were not run on P19b's GDS; they find 0 errors on release 1.1's GDS (run P13) and on release 1.2's (run P14), both run after their release | signoff drc |
| LVS, routing, parasitics | clean | pass: 0 opens, 0 shorts, 0 rule violations, every loaded net extracted (SRAMs as black boxes) | signoff lvs, routing and parasitics |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 90,821 logic cells (passes) | signoff size |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 4,932.96 x 986.58 um, frozen at a650069; die 4,956.00 x 1,009.26 um (5,001,893 um2 against the 5,002,000 goal) | `flow/floorplan.tcl`, signoff goals |
| scan chains | 8, ring domain on chain 7 | 5 x 1,887 and 2 x 1,888 core flops, 965 ring flops | flow report `scan_chains.txt` |
| scan flush | every chain returns its pattern | passes; its self-test fails the damaged copies | `make scan-flush` |
| no control output unknown after reset | none | passes (Icarus, four-state); its self-test fails the damaged netlist | `scripts/xcheck.sh` |
| gate-level simulation, equivalence | bench passes on both netlists; proved equal | pass | signoff gatesim, equiv and rtl |
| line and branch coverage | at least 90% | 100% and 99.94%, 1,550 of 1,551 branches (five listed exclusions; the writer's end of a refused burst whose first sample is its last is not reached) | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; each survivor has a written reason (`runs/bench_review_cases.rst`, `runs/ff_sustained.rst`) | signoff mutants |
| hand-off views | LEF against the DEF, timing views of both modes against the block's port timing; the views read in the strip | 0 view faults in 1,604 comparisons over both modes, widest arc gap 9.5 ps (`dec_data[10]` clock to output at slow); the chip read passes in the three functional sessions with 96 ports each and in the three shift sessions with 97 ports each; the self-tests fail a moved pin, a scaled arc in each mode, crossed modes, a moved block, a flipped block and a broken budget in each mode (pass; P19b's own checks) | `make check-views`, `make test-check-views`, `make chip-read`, `make test-chip-read` |

The smoother-step figure comes from bursts of 16 and 32 blocks, whose forward filters start their last update as its measurement arrives, and the bench trace (`scripts/bench_trace.py`, the testbench with a probe bound into the block) shows every step at 14 cycles. With the ROM schedule of e9a0a32 the same trace puts the forward filter's queue at 4 of its 8 entries in the contention run at period 32 (7 with release 1.0's RTL), and a sustained stream of 24 such bursts keeps up with no growth from burst to burst (`runs/ff_sustained.rst`).

The worst paths are in `runs/p19_worst_paths.txt` (written by `scripts/worst_paths.sh` from P19's sign-off reports; P19b's give the same lines), the record of P19 and P19b in `runs/p19_signoff.rst`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote in run P19b at 404de21. Earlier runs and their records are listed in `runs/README.rst`.

## Design history

The RTL and the outline were frozen at a650069: a core of 4,932.96 x 986.58 um (53.0% utilisation) in a die of 4,956.00 x 1,009.26 um, set in `flow/floorplan.tcl`. A later RTL change needs a reason from a report, a review or a failing test. Run P9a, the frozen RTL's routed database through sign-off without an ECO round, gave one: the trajectory unit's gate enable was formed in its own cycle from the replay unit's issue logic and crossed the die to the unit's gate clones (-0.345 ns). At 8f0e640 the enable leaves a flop, loaded a cycle early from the next state of the trajectory unit, the burst controller and the replay unit. Only the output unit's `advance`, which follows `dec_ready` in the same cycle, is not known a cycle early, so the look-ahead takes it as high and a decoder stall can clock the trajectory unit without a transfer. Assertions compare the enable with the old expression in every cycle of every bench run.

Run P10 (the frozen RTL, with the ECO round as a stage of its own) passed setup and hold at sign-off and left slew on the unbuffered `scan_mode` net, one SRAM output load and clock-pin slew open (`runs/p10_p11_closure.rst`). P11 carries the fixes for those: `scan_mode` buffered by the ECO round's design-rule repair, no flop resized by the round, layer RC fitted to sign-off's extraction for the routing stage, and leaf drivers pulled back to their flops after each legalisation.

After release 1.0 a failing test asked for one more RTL change: in the bench trace's sustained stream, back-to-back 1,024-symbol bursts at the 32-symbol pilot period overflowed the forward filter's queue at the 12th burst. At e9a0a32 the ROM generator orders each later block of the microprogram as one stretch across JLAST, which changes only the generated ROM and its register sets; a valid block takes 101 cycles instead of 120 (`runs/ff_sustained.rst`). Its first layout, P12, showed two more causes at the SRAMs (`runs/p12_closure.rst`). Release 1.0's one setup miss came from the ECO round's full detailed route, which gave the 180 um of Metal3 behind a read pin new neighbours (29 to 51 fF); the round now repairs the read paths with the macros derated 1.13. And the flow's design-rule repair leaves a macro-driven net unbuffered, which left one SRAM output at 68.6 fF in P12 and P12b; the round now buffers such outputs at their pins. P12c, with both, signs off, and P13 rebuilt it from a clean clone and an empty build folder as release 1.1.

The clock plan wants the clock nets above the leaves on Metal4 and Metal5 with the double rule. Three attempts left 32 to 80 of them with pieces of Metal2 or Metal3 wire away from their pins, the detailed router's own pin access. The fourth routes those nets alone through windows in Metal2 and Metal3 over their pins, holds them as fixed wiring through the detailed route of the other nets (with keep-outs at the double spacing) and through the ECO round, and writes back a trunk wire that the ECO round's antenna repair drops (`runs/trunk_trials.rst`). P14, the first clean build with it, is release 1.2.

Run P17 sized the clock tree to its loads (68.2 mW against release 1.2's 91.4 mW) but left one trunk net with 2.6 um of Metal3 just beyond the trunk report's reach, so no release was cut from it. Three faults of the RTL were then shown at the ports and repaired at 5e95c1b. A burst that reopened a side at the start of its replay was dropped as an overrun with `dec_ready` high, because the side was open before the replay held any row; a replaying side now opens from its replay's first trajectory point. Short malformed bursts close together overran the forward filter's queue of eight and disturbed the good bursts after them; a dropped burst's measurements now leave the detector and the queue in the cycle after its close, and its forward update stops. Marks after the end of a burst dropped for no side or as an overrun were not counted as stray; the writer now ends such a burst at its `chn_eob`. The errors run of the bench goes on, after its own checks, with a sequence for each fault, which fails on the old RTL. And `scan_en`, held by case analysis in both modes, was timed nowhere: the shift mode now times it as a port (4e24e5d, 61f9af3), which showed that the global placement had buffered it along its Steiner tree with up to 98 `buf_1` in series, so the detailed placement stage rebuilds it as a tree of four levels. Run P18, the clean build with all four, signs off at 68.02 mW with the trunk report passing; the chip read's budget step now gives `scan_en` a budget against each clock (bda0077) (`runs/p18_signoff.rst`).

Two more faults were then shown at the ports and repaired at 1eba167. A one-symbol burst that reopened a replaying side in its first two open cycles wrote its only row at its close, before the replay's reads had left row 0, and was dropped as an overrun with `dec_ready` high; the writer now parks a burst's last row that meets the replay until the replay has passed it, so only an earlier row can overrun. A pilot run ended by the `chn_sob` that closed its burst was judged with the new burst's pilot length, because the new burst takes the freed tag and loads its context in that cycle; the detector now judges it with the run length of the cycle before. The errors run checks both with a sequence that fails on the old RTL (b4f5fb1). Run P19, the clean build with all six repairs, signs off at 68.56 mW with every own check passing but the trunk report, on which two nets of the trunk stage miss by 0.04 and 1.5 um. A trunk reach stage after the ECO round (404de21) routes such nets again alone; run P19b, P19 with that stage, passes sign-off and every own check (`runs/p19_signoff.rst`).

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global placement, the scan enable tree and detailed placement under `build/bdm_channel/` |
| `make cts` | the fishbone clock tree, gate clones, and design-rule, setup and hold repair with propagated clocks |
| `make route finish gds` | global routing with design-rule, setup and hold repair on layer RC fitted to sign-off's extraction (`5_1_global.odb`); the trunk stage, which routes the clock nets above the leaves alone through pin windows and writes them as fixed wiring (`5_1_trunks.odb`, up to five passes for diodes); the detailed route of the other nets with keep-outs over the trunks (`5_2_route.odb`); then the ECO round in a session of its own on that database's extraction (scaled to sign-off's slow and fast RC): repairs, a detailed route of the whole block from the guides, and up to three antenna rounds (`5_3_eco.odb`); then any trunk net with Metal2 or Metal3 beyond the trunk report's reach of its own pins routed again alone and written as fixed wiring (`5_4_trunk_reach.odb`); then fill, the final database, netlist and DEF, and the GDS |
| `make layer-rc LAYER_RC_RUN=NAME` | `flow/layer_rc.tcl` fitted again to the typical extraction of a whole sign-off run (`scripts/fit_layer_rc.py`) |
| `make route-picture` | the routing-use map of the final DEF |
| `make signoff` | the whole build, `signoff run --record` (which writes `runs/signoff.csv`), then the project's own checks on the final design |
| `make views`, `make check-views`, `make test-check-views` | the hand-off views from the final database (GDS, LEF, netlists, SPEF, SDC, Liberty per mode and corner, timing and clock reports) under `build/bdm_channel/views`, without running the flow again; the LEF against the DEF and the Liberty arcs against the block's port timing |
| `make chip-read`, `make test-chip-read` | the views read as the chip reads them: the block placed in an outline of its strip between placeholders of the channelizer and the decoder, its pins held to the edges that face them, and its ports timed through each Liberty against the port budgets, one session per mode and corner (`build/bdm_channel/chip_read/`) |
| `make check-floorplan`, `make test-flow-checks` | the floorplan and scan targets, and the flow's own checks on a damaged copy |
| `make clock-checks`, `make test-clock-checks` | clock slew, insertion and skew in both modes, and the trunk layers and rule |
| `make scan-flush`, `make check-topmetal2` | the shift flush of every chain, and no drawing on TopMetal2 |
| `make picture`, `make final-picture`, `make congestion` | the placed and the final layout picture, and a global route for congestion |
| `make power-groups`, `make test-power-groups` | sign-off's per-instance power of a finished run grouped by role (`POWER_DIR`, `POWER_DB`, `POWER_REPORTS` point it at another build), and the grouping's own test on damaged copies |
| `python3 scripts/sram_reads.py` | the SRAM reads of the workload by macro, from a probe bound into the block |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `scripts/unit_timing.sh MODULE` | one unit through the block's synthesis settings and its setup paths |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

Each own check has a `test-` target that shows it failing on a damaged input. `NUM_CORES` (default 8) is part of each placement and routing stage's key, so a run keeps one thread count from start to end. A detailed route of this block takes 26 to 79 minutes at 8 threads and up to 10.4 GB, the trunk stage 3 to 7 minutes a pass, the ECO round's route of the whole block with its antenna rounds 48 to 111 minutes, and a whole `signoff run` at 8 jobs 21 to 61 minutes (runs P10 to P19, mostly beside other runs). A whole `make signoff` from an empty build folder took 2 hours 45 minutes in run P17, 2 hours 34 minutes in run P14 and 3 hours 43 minutes in run P13, all beside other runs.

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

CI passed at 8e80c27, the release 1.1 commit, in about 9 minutes, at 888f7e0, the release 1.2 commit, in about 7 (12 steps), at 6ff7fec, the records of run P17, in about 7 (14 steps, with the SRAM read count and the power grouping's self-test), at 590f079, with the channel repairs and the scan enable tree, in about 21 (14 steps, beside run P18's ECO round), at bda0077, the chip read's fix, in about 17 (14 steps, beside P18's sign-off), at 41ec6e4, the records of run P19, in about 19 (14 steps, beside two scratch sessions), at 404de21, with the trunk reach stage, in about 17 (14 steps, beside P19b), and at 0119319, the records of run P19b, in about 19 (14 steps, beside a second make signoff on P19b's build folder), each beside other runs.
