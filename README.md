# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

![Placed layout, run P3](runs/p3_placed.png)

Placed layout of run P3 (RTL from cf32380): macros grey, halos and the hold-cell reserve tan, the Kalman group red, other flops green, other cells blue.

The block is not signed off. The full design is synthesised with scan flops and clock gates and placed on the 5:1 strip, and the testbench passes all of its runs on the RTL. The clock tree, routing, GDS and a whole sign-off run are not built yet. Placed timing misses the period by 2.46 ns (run P4), and the synthesised netlist is 1.24 times the cell limit of the specification; both are open in `signoff/pending` and described in `runs/`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns | -2.46 ns worst slack, placed, ideal clocks | run P4, 6137462 |
| hold at slow and fast | no negative slack | -0.60 ns placed, before the tree (SRAM inputs) | run P3, cf32380 |
| input rate | at least 58.8 Msample/s | 58.8 Msample/s | bench workload, 8d91105 |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | 588 cycles | bench latency, 8d91105 |
| smoother step | at most 16 cycles | 10.6 cycles (14 by design, 32-block less 2-block latency over 30) | bench latency, 8d91105 |
| clock insertion | at most 3.0 ns | not measured yet (no tree) | |
| clock skew | at most 0.6 ns | not measured yet (no tree) | |
| transition, data and clock | at most 0.8 ns and 0.4 ns | not measured yet | |
| clock nets off the double-width rule | none | not measured yet | |
| static IR drop per rail | at most 3% | not measured yet | |
| cells | about 32,000 (estimate); at most 96,000 logic cells by the specification's limit | 118,910 logic cells, 13,175 registers | signoff size on run P2's netlist, b74c086 |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um | 5,122 x 1,024 um | run P3, cf32380 |
| scan chains | 8, ring domain on chain 7 | 7 x 1,747 core flops, 964 ring flops | run P3, cf32380 |
| no control output unknown after reset | none | passes (Icarus, four-state) | `scripts/xcheck.sh` on run P2's netlist, b74c086 |

The smoother-step figure reads lower than the 14 cycles that the smoother takes by construction. The 2-block burst is short enough that its second pilot measurement waits behind the forward filter's long first update (about 230 cycles), which adds to its latency and shrinks the difference. This reading comes from the units' cycle counts and has not been traced in simulation, so the bench figure is taken as a lower bound of the step, not a measurement of it.

## Build

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, scan chains, global and detailed placement under `build/bdm_channel/` |
| `make check-floorplan`, `make test-flow-checks` | the floorplan and scan targets, and the flow's own checks on a damaged copy |
| `make picture`, `make congestion` | the placed layout picture and a global route for congestion |
| `python3 model/check.py`, `python3 model/gen_cases.py` | the reference model's self-checks and the bench's case files |
| `scripts/xcheck.sh NETLIST` | the four-state reset check in Icarus |
| `signoff run signoff/bdm_channel.toml` | sign-off; open items are in `signoff/pending` |

The clock tree, routing, GDS and the hand-off views are not in the flow yet, and `make cts`, `make route` and `make finish` stop with a message.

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
