# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Placed layout, run P7](runs/p7_placed.png)

Placed layout of run P7 (RTL 0510154, flow 9f8d16f): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue.

![Routing use, run P8](runs/p8_route_use.png)

Routed wire over track length on Metal2 to Metal5 per 20 um tile, run P8 (`make route-picture`): white under 40%, light yellow 40 to 55%, orange 55 to 70%; no tile reaches 70%. The forward filter's core is the only crowded region.

The block is not signed off. Run P8 is one `make signoff` in a clean checkout of 754188f, run whole: the ECO round on the routed database, fill, GDS, `signoff run --record` with every check, and the project's own checks, on stages up to routing that the build folder already held from run P7 with the same content keys. Its sign-off fails. Setup misses by 1.02 ns at slow and slew on 208 pins, both in the forward filter, and the cell count is 117,930 against 96,000. The ECO round's detailed route, which starts from the database and rebuilds the whole block, left 347 clock nets with the double-width rule in pieces, so LVS, routing, parasitics and DRC (8 spacing markers) fail on those nets, and clock-pin slew fails behind them; P7a, the same routing without the round, passed LVS, routing and clock-pin slew. The project's own clock checks fail on slew, skew and trunk layers. The spine's pair buffers and a full global route after the routing stage's repairs, judged at global route in run C1, are in the flow for the next routed run. Sign-off runs the kit's main DRC rules only, as at a release of this size; the extra rules were left out because they took five hours on P6's GDS. Open items are in `signoff/pending`, and each run is described in `runs/`.

## RTL freeze

The RTL was frozen at 0510154, the RTL of runs P6 to P8, with a core of 5,159.52 x 1,031.94 um. Two reports called for a later change: the cell count (117,930 against 96,000) and the routed setup misses of P6 to P8, nearly all in the forward filter, whose register-file read paths crossed a region 2 mm wide. The forward filter now issues one product a cycle from a ROM that plans each word's issue, and its read ports see only the registers the program reads; farrow, derotator and the burst contexts load their stage registers under four new unit clock gates instead of holding them with multiplexers (`runs/ff_size.rst`). The bench's figures are unchanged, and block synthesis gives 89,999 logic cells, so sign-off's size check passes at a650069.

The RTL is frozen again at a650069, together with its outline: a core of 4,932.96 x 986.58 um (53.0% utilisation by the 1,641,499 um2 of cells, scan flops counted, and 937,964 um2 of macros), in a die of 4,956.00 x 1,009.26 um, 5.002 mm2. The outline is set in `flow/floorplan.tcl`. Its first layout, run P9, has been placed (setup -0.133 ns at slow) and given its tree (+0.042 ns setup and +0.044 ns hold after repair, 15 unit clock gates cloned into 3,523); it has not been routed or signed off. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | -1.023 ns routed after the ECO round, 98 endpoints, 12.09 ns in all (P7a without the round: -1.091 ns, 181 endpoints); +0.078 ns at global route after repair | signoff slack, run P8 (RTL 0510154, flow 754188f) |
| hold at slow, typical and fast | no negative slack | -0.064 ns at fast on 16 scan inputs in the forward filter (P7a: -0.030 ns, 6); SRAM inputs (416 delay cells after the tree, 201 at global route) and reset synchronisers pass | signoff slack, run P8 |
| slew, capacitance and fanout | 0.8 ns, Liberty's capacitance, fanout 8 | 208 pins over 0.8 ns at slow (worst 2.10 ns), 41 at typical, one pin at 330 fF against 300 (P7a: 969 and 9, no capacitance miss) | signoff electrical, run P8 |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s | bench workload, CI at c1c1fdf (and run P8) |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 594 cycles | bench latency, CI at c1c1fdf (and run P8) |
| smoother step | at most 16 cycles | 10.4 cycles at c1c1fdf, 10.9 in run P8 (14 by design, 32-block less 2-block latency over 30) | bench latency, CI at c1c1fdf and run P8 |
| clocks: clock-pin slew at typical, port-register arrivals | 150 ps; sign-off's port rule | fails, 258 ps on 36 pins behind the clock nets that the ECO round left open (P7a: passes at 136.8 ps); port-register arrivals pass | signoff clocks, run P8 |
| clock insertion, skew and transition at slow and fast, both modes | 3.0 ns, 0.6 ns, 0.4 ns | P7a: insertion 2.364 ns slow (passes); skew 0.643 ns slow (fails); transition 0.455 ns slow at 4 tap pad-buffer inputs (fails); ring_clk within all three. P8, on open clock nets: skew 0.968 ns, transition 0.724 ns | own clock checks with sign-off's extraction, runs P7a and P8 (P8 after 25f253a) |
| clock nets above the leaves on Metal4 and Metal5 with the double rule | no exception | all 1,544 on the double rule; 56 with wire on Metal2 or Metal3 beyond pin access in P7a, 244 in P8 after the ECO round (fails) | own trunk report, runs P7a and P8 |
| static IR drop per rail | at most 3% | 0.074% worst rail at 94.0 mW, with feed points where the chip's TopMetal2 straps cross | signoff ir and power, run P8 |
| nothing drawn on TopMetal2 | none | passes | `scripts/check_topmetal2.py` on run P8's GDS |
| DRC | kit deck clean | main rules: 8 spacing markers (M2.b 5, M3.b 1, M4.b 2) on the clock nets rebuilt by the ECO round; extra rules not run (on P6, 5 of 6 extra decks ended clean) | signoff drc, run P8 |
| LVS | clean | 347 opens on clock nets after the ECO round (P6 and P7a pass, SRAMs as black boxes) | signoff lvs, run P8 |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 89,999 logic cells at a650069 (passes); 117,930 in runs P6 to P8 | signoff size at a650069; runs P6 to P8 |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um in the plan | 4,932.96 x 986.58 um, frozen at a650069 (runs P6 to P8: 5,159.52 x 1,031.94 um) | `flow/floorplan.tcl` |
| scan chains | 8, ring domain on chain 7 | 7 x 1,908 core flops, 965 ring flops | run P7 |
| scan flush | every chain returns its pattern | passes on run P8's final netlist | `make scan-flush` |
| no control output unknown after reset | none | passes on run P8's final netlist (Icarus, four-state); its self-test fails the damaged netlist after 25f253a | `scripts/xcheck.sh` |
| line and branch coverage | at least 90% | 100% and 100% (five listed exclusions) | signoff coverage, CI at c1c1fdf and run P8 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 at c1c1fdf; 27 of 30, 16 of 20 in run P8 | signoff mutants, CI at c1c1fdf and run P8 |

The smoother-step figure reads lower than the 14 cycles that the smoother takes by construction. The 2-block burst is short enough that its second pilot measurement waits behind the forward filter's long first update (222 cycles), which adds to its latency and shrinks the difference. This reading comes from the units' cycle counts and has not been traced in simulation, so the bench figure is taken as a lower bound of the step, not a measurement of it.

The worst routed paths at slow and fast are in `runs/p8_worst_paths.txt` (and P6's and P7a's), the causes of each miss in `runs/p8_signoff.rst` and the earlier records; `runs/signoff.csv` holds the figures that `signoff run --record` wrote for run P8.

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global and detailed placement under `build/bdm_channel/` |
| `make cts` | the fishbone clock tree, gate clones, and design-rule, setup and hold repair with propagated clocks |
| `make route finish gds` | in one session: global routing with design-rule, setup and hold repair, detailed routing, then the ECO round on the routed database's extraction (scaled to sign-off's slow and fast RC) and the antenna rounds; then fill, the final database, netlist and DEF, and the GDS |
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

The last CI run passed at c1c1fdf in 10 minutes (10 steps).
