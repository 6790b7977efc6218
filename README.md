# Brambling-BDM

Brambling-BDM is one channel of the burst demodulator in an MF-TDMA gateway ASIC for a LEO constellation, hardened as the flat block `bdm_channel` on IHP SG13G2 at 117.6 MHz for a 15-year ground-station grade. It stores each burst from the channelizer, estimates phase, frequency, Doppler rate and timing with a forward Kalman filter and a backward smoother over the pilot blocks, and replays the burst through a cubic Farrow resampler and a derotator to the LDPC decoder as 10-bit soft symbols.

Layout picture: none yet, since no layout has been built.

The block is not signed off. Nothing has been synthesised, simulated or laid out yet.

## Targets and results

| target | limit | measured |
|---|---|---|
| core clock, setup at slow with 5% OCV and 4% aging | 8.50 ns (117.6 MHz) | not measured yet |
| hold at slow and fast | no negative slack | not measured yet |
| input rate | at least 58.8 Msample/s | not measured yet |
| last sample to first soft symbol, 2 multipliers | at most 640 cycles | not measured yet |
| smoother step | at most 16 cycles | not measured yet |
| clock insertion | at most 3.0 ns | not measured yet |
| clock skew | at most 0.6 ns | not measured yet |
| transition, data and clock | at most 0.8 ns and 0.4 ns | not measured yet |
| clock nets off the double-width rule | none | not measured yet |
| static IR drop per rail | at most 3% | not measured yet |
| cells | about 32,000 (estimate) | not measured yet |
| core, 5:1 at 53% utilisation | about 3,860 x 772 um | not measured yet |

## Tools

- `signoff`, the sign-off command
- OpenROAD-flow-scripts
- Yosys with `read_slang`
- Verilator
- Icarus Verilog
- KLayout
- Python 3

## Test

```
bash .ci/run
```
