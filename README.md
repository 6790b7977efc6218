# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Placed layout, run P11](runs/p11_placed.png)

Placed layout of run P11 (RTL 8f0e640, flow ce09c86; `make picture`): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue.

![Routing use, run P10](runs/p10_route_use.png)

Routed wire over track length on Metal2 to Metal5 per 20 um tile, run P10 after its ECO round (`make route-picture` on its final DEF): white under 40%, light yellow 40 to 55%, orange 55 to 70%; no tile reaches 70%. The forward filter's core is the only crowded region; grey boxes are the SRAM macros.

The block is not signed off. The latest whole sign-off run is P10: the frozen RTL (a650069) on P9's placement and tree, routed by the routing stage of f8dfa94, then taken through the ECO round in a session of its own (the round of ce09c86, run on a copy of the routed database), fill, GDS and `signoff run` with every check (`runs/p10_p11_closure.rst`). Setup and hold pass at every corner and in both modes, and so do antenna, routing, parasitics, size, power and the function checks. DRC (main rules), LVS, IR (0.094%) and the gate-level simulations pass too. `SIGNOFF FAIL` names slack and antenna only because their rows in `signoff/pending` had nothing left to cover. Open in P10: slew on the `scan_mode` port net at slow (20 pins, 1.04 ns against 0.8: the flow holds `scan_mode` by case analysis and never buffers its 2.3 mm net, and the ECO round's antenna diodes loaded it further), one SRAM output at 64.5 fF against 64, and clock-pin slew at typical (213 ps against 150 on 32 pins: the round resized flops and legalised them up to 140 um from their gate clones). The project's clock slew, insertion and skew checks pass on P10 (skew 0.592 ns at slow against 0.6), and so do the scan flush, the four-state reset check, the floorplan and TopMetal2 checks; the trunk report finds 44 clock nets with wire on Metal2 or Metal3. Since e9a0a32 the forward filter keeps up with back-to-back 1,024-symbol bursts at the 32-symbol pilot period in simulation; that ROM change is not in P10 or P11. Run P11, the first layout of the current RTL (8f0e640, the registered trajectory enable) with the closing changes to placement, tree and routing, is routed: +0.092 ns placed, +0.026 ns after the tree, -0.010 ns routed on the flow's extraction scaled to sign-off's slow corner, 0 detailed-route markers; its first ECO round stopped on `DPL-0036`, with no place for a flop that the round had upsized, and the round, which now resizes no flop and frees `scan_mode` for its design-rule repair, was started again on the same routed database and had not ended when this was written. Sign-off runs the kit's main DRC rules only, as at a release of this size; the extra rules were left out because they took five hours on P6's GDS. Open items are in `signoff/pending`, and each run is described in `runs/`.

## RTL freeze

The RTL was frozen at 0510154, the RTL of runs P6 to P8, with a core of 5,159.52 x 1,031.94 um. Two reports called for a later change: the cell count (117,930 against 96,000) and the routed setup misses of P6 to P8, nearly all in the forward filter, whose register-file read paths crossed a region 2 mm wide. The forward filter now issues one product a cycle from a ROM that plans each word's issue, and its read ports see only the registers the program reads; farrow, derotator and the burst contexts load their stage registers under four new unit clock gates instead of holding them with multiplexers (`runs/ff_size.rst`). The bench's figures are unchanged, and block synthesis gives 89,999 logic cells, so sign-off's size check passes at a650069.

The RTL is frozen again at a650069, together with its outline: a core of 4,932.96 x 986.58 um (53.0% utilisation by the 1,641,499 um2 of cells, scan flops counted, and 937,964 um2 of macros), in a die of 4,956.00 x 1,009.26 um, 5.002 mm2. The outline is set in `flow/floorplan.tcl`. Its first layout, run P9, was placed (setup -0.133 ns at slow), given its tree (+0.042 ns setup and +0.044 ns hold after repair, 15 unit clock gates cloned into 3,523) and routed; P9a is its routed database through sign-off without the ECO round. A later RTL change needs a reason from a report, a review or a failing test.

P9a's setup misses were such a report: the trajectory unit's gate enable was formed in its own cycle from the replay unit's issue logic and crossed the die to the unit's gate clones. At 8f0e640 the enable leaves a flop on the free clock, loaded with the next cycle's value, which the trajectory unit forms from the next state of its own registers, the burst controller's next start and the replay unit's next ready. Only the output unit's `advance` is not known a cycle early, since it follows `dec_ready` in the same cycle, so the look-ahead takes it as high and a decoder stall can clock the trajectory unit without a transfer. Assertions compare the enable with the old expression in every cycle of every bench run. The bench's figures are unchanged, and synthesis gives 89,878 logic cells. The outline stays as frozen. Run P11 is the first layout of this RTL (`runs/p10_p11_closure.rst`).

A failing test gave the next change. In the bench trace's sustained stream, back-to-back 1,024-symbol bursts at the 32-symbol pilot period overflowed the forward filter's queue at the 12th burst. At e9a0a32 the ROM generator orders each later block of the microprogram as one stretch across JLAST, which changes only the generated ROM and its register sets (`runs/ff_sustained.rst`). A valid block takes 101 cycles instead of 120, the bench's figures are unchanged, and synthesis gives 90,140 logic cells. No layout has been made from this RTL.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | passes: +0.020 ns (P9a without the ECO round: -0.345 ns on 37 endpoints); P11 on the current RTL: -0.010 ns routed on the flow's scaled extraction, before its ECO round | signoff slack, run P10 (RTL a650069, ECO round of ce09c86); P11 routing stage (RTL 8f0e640, flow ce09c86) |
| hold at slow, typical and fast | no negative slack | passes: +0.051 ns at fast; 392 delay cells at SRAM inputs after the tree, 167 at global route, 13 hold buffers in the ECO round | signoff slack, run P10 |
| slew, capacitance and fanout | 0.8 ns, Liberty's capacitance, fanout 8 | 20 pins over 0.8 ns at slow (worst 1.043 ns), all on the unbuffered `scan_mode` net (fails); one SRAM output at 64.52 fF against 64 (fails); fanout passes; the forward filter's 170 slew misses of P9a are repaired | signoff electrical, run P10 |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s in the workload (256-symbol bursts); 24 back-to-back 1,024-symbol bursts at the 32-symbol pilot period keep up, with the forward filter's queue at most 4 of 8 and no growth from burst to burst (at 16f006d the queue overflowed at the 12th burst) | bench workload, run P10, CI at ce09c86 and signoff bench at e9a0a32; `scripts/bench_trace.py --sustained 24` at e9a0a32 |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | bench latency, run P10, CI at ce09c86 and signoff bench at e9a0a32 |
| smoother step | at most 16 cycles | 14.0 cycles (32-block less 16-block latency over 16; every step 14 cycles in the bench trace) | bench latency in CI at ce09c86 (run P10's checkout, with the older bench, read 10.4) |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | 213 ps on 32 of 14,020 pins, behind flops that the ECO round upsized and moved (fails); port-register arrivals pass | signoff clocks, run P10 |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | insertion 2.274 ns, skew 0.592 ns, transition 0.356 ns at slow; skew 0.243 ns at fast; ring_clk within all three (pass, skew 8 ps under its limit behind the flop that the ECO round moved) | own clock checks with sign-off's extraction, run P10 |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,448 on the double rule; 44 with wire on Metal2 or Metal3 beyond pin access after the ECO round routed the block again (fails; P9a: 32) | own trunk report, run P10 |
| static IR drop per rail | at most 3% | 0.094% worst rail at 92.0 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir and power, run P10 |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on run P10's GDS |
| antenna | no violation | passes (one antenna round in the ECO round: 130 nets, 219 diodes) | signoff antenna, run P10 |
| DRC | kit deck clean | main rules pass; extra rules not run (on P6, 5 of 6 extra decks ended clean) | signoff drc, run P10 |
| LVS, routing, parasitics | clean | pass: 0 opens, 0 rule violations, every loaded net extracted (SRAMs as black boxes) | signoff lvs, routing and parasitics, run P10 |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 89,999 logic cells at a650069 (passes); 89,878 at 8f0e640; 90,140 at e9a0a32 | signoff size, run P10; synthesis of P11; signoff size after `make synth` at e9a0a32 |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 4,932.96 x 986.58 um, frozen at a650069; die 4,956.00 x 1,009.26 um (5,001,893 um2 against the 5,002,000 goal) | `flow/floorplan.tcl`, signoff placement and goals of run P10 |
| scan chains | 8, ring domain on chain 7 | 7 x 1,865 core flops, 965 ring flops | run P9 |
| scan flush | every chain returns its pattern | passes on run P10's final netlist; its self-test fails the damaged copies | `make scan-flush` |
| no control output unknown after reset | none | passes on run P10's final netlist (Icarus, four-state); its self-test fails the damaged netlist | `scripts/xcheck.sh` |
| gate-level simulation, equivalence | bench passes on both netlists; proved equal | pass | signoff gatesim, equiv and rtl, run P10 |
| line and branch coverage | at least 90% | 100% and 100% (five listed exclusions) | signoff coverage, run P10, CI at ce09c86 and at e9a0a32 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 at e9a0a32 (27 of 30 at ce09c86); each survivor has a written reason | signoff mutants at e9a0a32 (`runs/ff_sustained.rst`) and in CI at ce09c86 (`runs/bench_review_cases.rst`) |

The smoother-step figure comes from bursts of 16 and 32 blocks, whose forward filters start their last update as its measurement arrives, and the bench trace (`scripts/bench_trace.py`, the testbench with a probe bound into the block) shows every step at 14 cycles. The same trace puts the forward filter's queue at 4 of its 8 entries in the contention run at period 32, and `--sustained 24` shows that a stream of 1,024-symbol bursts at that period keeps up: every burst's last block is updated 35 cycles after its measurement, and the queue holds at most 4 entries (`runs/ff_sustained.rst`). The sustained stream is not part of the sign-off runs.

The worst routed paths at slow and fast are in `runs/p10_worst_paths.txt` (and P6's, P7a's, P8's and P9a's), the causes of each miss in `runs/p10_p11_closure.rst` and the earlier records; `runs/signoff.csv` holds the figures that `signoff run --record` wrote in run P10's whole run.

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
| `make picture`, `make congestion` | the placed layout picture and a global route for congestion |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `scripts/unit_timing.sh MODULE` | one unit through the block's synthesis settings and its setup paths |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

Each own check has a `test-` target that shows it failing on a damaged input. `NUM_CORES` (default 8) is part of each placement and routing stage's key, so a run keeps one thread count from start to end. A detailed route of this block takes 54 to 79 minutes at 8 threads and up to 10.4 GB, the ECO round's route of the whole block with its antenna round 85 minutes, and a whole `signoff run` at 8 jobs 48 minutes (runs P10 and P11, beside other runs).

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

The last CI run passed at aaac37e in 12 minutes (12 steps, the bench trace and its self-test among them), beside an ECO round; later commits change only the ECO round's script, which CI does not run, and records. At c1c1fdf, alone, it took 10 minutes.
