# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Placed layout, run P7](runs/p7_placed.png)

Placed layout of run P7 (RTL 0510154, flow 9f8d16f): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue.

![Routing use, run P7a](runs/p7_route_use.png)

Routed wire over track length on Metal2 to Metal5 per 20 um tile, run P7a (`make route-picture`): white under 40%, light yellow 40 to 55%, orange 55 to 70%; no tile reaches 70%. The forward filter's core is the only crowded region.

The block is not signed off. The full design goes from RTL to GDS with scan chains, the fishbone clock tree, repair after the tree and at global route, detailed routing with zero markers and antenna repair, fill and GDS (run P7, one build from an empty folder). `signoff run` has run on run P6's routed layout (stopped by the out-of-memory killer after 22 of its checks had reported) and with every check but drc on run P7a's; P7a fails setup by 1.09 ns at slow in the forward filter, hold by 0.030 ns on six scan inputs, the slew limit on 969 pins at slow, and the cell limit (117,930 against 96,000). The project's own clock checks on P7a fail on skew (0.643 ns at slow against 0.6), on transition at four spine-to-tap buffer inputs (0.455 ns against 0.4) and on 56 clock nets with wire below Metal4. The ECO stage that repairs the routed database on its own extraction was run on P7 (P7b): its repair reached +0.020 ns setup and +0.052 ns hold on nominal extraction, but a detailed route started from a database read from disk reroutes the whole block, and this one was stopped by the out-of-memory killer beside sign-off's drc decks, so no routed ECO result exists. No drc check has reported on any layout; on P6's GDS eight of its nine deck runs ended with no violation, and the ninth never started. Open items are in `signoff/pending` and described in `runs/`.

## RTL freeze

The RTL is frozen at 0510154, the RTL of runs P6 and P7, together with its outline: a core of 5,159.52 x 1,031.94 um (53.0% utilisation by the 1,884,541 um2 of cells, scan flops counted, and 937,964 um2 of macros), in a die of 5,182.56 x 1,054.62 um, 5.466 mm2. The outline is set in `flow/floorplan.tcl`. A later RTL change needs a reason from a report, a review or a failing test. Two reports already call for one: the cell count (117,930 against 96,000), and the routed setup misses of P6 and P7a, nearly all in the forward filter, whose register-file read paths cross a region 2 mm wide. A smaller forward filter would address both; the flow alone has not closed either.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | -1.091 ns routed, 181 endpoints, 39.4 ns in all (P6: -2.402 ns, 345 endpoints); +0.078 ns at global route after repair | signoff slack, run P7a (RTL 0510154, flow 9f8d16f) |
| hold at slow, typical and fast | no negative slack | -0.030 ns at fast on 6 scan inputs in the forward filter; SRAM inputs (416 delay cells after the tree, 201 at global route) and reset synchronisers pass | signoff slack, run P7a |
| slew, capacitance and fanout | 0.8 ns, Liberty's capacitance, fanout 8 | 969 pins over 0.8 ns at slow (worst 1.54 ns), 9 at typical; no capacitance or fanout miss | signoff electrical, run P7a |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s | bench workload, CI at e11b575 |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | bench latency, CI at e11b575 |
| smoother step | at most 16 cycles | 10.9 cycles (14 by design, 32-block less 2-block latency over 30) | bench latency, CI at e11b575 |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | pass, 136.8 ps worst (P6: 182 ps, 2,750 pins over, behind leaf drivers of eight flops); sign-off's clock skew figure 0.499 ns, latency 2.169 ns at slow | signoff clocks, run P7a |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | insertion 2.364 ns slow, 1.133 fast (passes); skew 0.643 ns slow (fails), 0.349 fast; transition 0.455 ns slow at 4 tap pad-buffer inputs (fails), 0.314 fast; ring_clk within all three | own clock checks on run P7a's final database with sign-off's extraction |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,544 on the double rule; 56 with wire on Metal2 or Metal3 beyond pin access (fails) | own trunk report on run P7a |
| static IR drop per rail | at most 3% | 0.074% worst rail at 95 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir, run P7a |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on run P7a's GDS |
| DRC | kit deck clean | no drc check reported: on P6, 8 of 9 deck runs ended clean and 1 never started; on P7a stopped early (1 deck clean) | signoff drc decks, runs P6 and P7a |
| LVS | clean | passes (SRAMs as black boxes) | signoff lvs, runs P6 and P7a |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 117,930 logic cells | signoff size, runs P6 and P7a |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 5,159.52 x 1,031.94 um, frozen | runs P6 and P7 |
| scan chains | 8, ring domain on chain 7 | 7 x 1,908 core flops, 965 ring flops | run P7 |
| scan flush | every chain returns its pattern | passes on run P7a's final netlist | `make scan-flush` |
| no control output unknown after reset | none | passes on run P7a's final netlist (Icarus, four-state) | `scripts/xcheck.sh` |
| line and branch coverage | at least 90% | 100% and 100% (five listed exclusions) | signoff coverage, run P7a and CI at e11b575 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, CI at e11b575 |

The smoother-step figure reads lower than the 14 cycles that the smoother takes by construction. The 2-block burst is short enough that its second pilot measurement waits behind the forward filter's long first update (222 cycles), which adds to its latency and shrinks the difference. This reading comes from the units' cycle counts and has not been traced in simulation, so the bench figure is taken as a lower bound of the step, not a measurement of it.

The worst routed paths at slow and fast are in `runs/p6_worst_paths.txt` and `runs/p7a_worst_paths.txt`, the causes of each miss in `runs/p6_signoff.rst` and `runs/p7_build_and_signoff.rst`; `runs/signoff.csv` holds the figures that `signoff run --record` wrote for run P7a, every check but drc.

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global and detailed placement under `build/bdm_channel/` |
| `make cts` | the fishbone clock tree, gate clones, and design-rule, setup and hold repair with propagated clocks |
| `make route eco finish gds` | global routing with design-rule, setup and hold repair, detailed routing with antenna repair, the ECO round on the routed database's extraction (`ECO_SPEF_DIR` for a sign-off run's), fill, the final database, netlist and DEF, and the GDS |
| `make route-picture` | the routing-use map of the final DEF |
| `make signoff` | the whole build, `signoff run --record` (which writes `runs/signoff.csv`), then the project's own checks on the final design |
| `make check-floorplan`, `make test-flow-checks` | the floorplan and scan targets, and the flow's own checks on a damaged copy |
| `make clock-checks`, `make test-clock-checks` | clock slew, insertion and skew in both modes, and the trunk layers and rule |
| `make scan-flush`, `make check-topmetal2` | the shift flush of every chain, and no drawing on TopMetal2 |
| `make picture`, `make congestion` | the placed layout picture and a global route for congestion |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `scripts/unit_timing.sh MODULE` | one unit through the block's synthesis settings and its setup paths |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

Each own check has a `test-` target that shows it failing on a damaged input. `NUM_CORES` (default 8) is part of each placement and routing stage's key, so a run keeps one thread count from start to end. A detailed route of this block takes about 11 GB and two to three hours at 8 threads, and sign-off's drc decks 3 to 5 GB each for over three hours; on a 48 GB machine the two must not run side by side.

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

The last CI run passed at c8d901d in 16 minutes (10 steps).
