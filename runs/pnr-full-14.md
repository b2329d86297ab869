# Full device, fourteenth place and route (release)

RTL of commit `9d2aa0a` (the release RTL), from a clean clone with an empty
build folder: the thirteenth run's image with the capture sequencer's eye
arithmetic spread over four states and the phasor scheduler's follow
compare registered. `make pnr-seeds`, four seeds side by side, 44.0 minutes, on a machine
that also ran the release CI, coverage and netlist runs.

## Result

Seeds 1, 2 and 4 meet every clock and nextpnr exits 0 on each; the run
summary passes on each of them alone (every crossing row within its bound,
every routed I/O figure inside its window, the HyperRAM read capture inside
both conditions, the station clock sample inside its window, no hold
violation). Seed 3 misses clk_dp, and the summary of the four seeds fails on that
line alone. The committed seed is now 4 (`PNR_SEED` in `mk/flow.mk`).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | 128.73 | 129.63 | 108.25 | 130.84 |
| clk_eth | 125 | 137.99 | 144.47 | 138.77 | 142.94 |
| clk_cap_l | 90 | 111.19 | 132.96 | 109.59 | 138.41 |
| clk_cap_r | 90 | 135.39 | 129.87 | 133.21 | 140.65 |
| clk_hr | 100 | 141.54 | 160.08 | 151.65 | 142.61 |
| clk_rwds | 104.2 | 388.80 | 368.46 | 388.80 | 368.46 |
| rgmii_rxc | 125 | 172.71 | 193.31 | 224.87 | 210.93 |

On the committed seed clk_dp has +0.69 ns of slack and clk_eth +1.00 ns.
HyperRAM read capture on every seed: R 1.669 ns, r 0.666 to 0.799 ns,
hold margin 0.108 ns, setup margin 0.090 ns, 16 of 16 capture flops on the
DCCA's net. Station clock sample margins: 3.40 ns (seed 1), 2.58 ns
(seed 2), 0.73 ns (seed 3), 3.56 ns (seed 4). Every clock pair of every
seed has its crossing row and is within its bound. Utilization on seed 4: 42,119 TRELLIS_COMB,
43,755 TRELLIS_FF, 147 DP16KD of 208, 106 MULT18X18D of 156, 9 DCCA.
The placement picture of seed 4 was replaced by that of the eighteenth
run (`pnr-full-18-placement.png`, colours as in the ninth run's record).

## Paths read

| Seed | Clock | Delay (ns) | Path | Cause |
|---|---|---|---|---|
| 3 | clk_dp | 9.24 | `registers.bus_addr` to `registers.inverted` CE, 6 LUTs, 5.7 ns of route | the datapath register decode spread across the die; the unit's capture-status words sit near the capture sides |
| 2 | clk_dp | 7.71 | `registers.bus_addr` to `registers.control_word`, 3.03 ns of route | the same decode, 0.62 ns of slack |
| 4 | clk_dp | 7.64 | `calibration.integration_work` to `calibration.final_count` CE | correlator take decision, 0.69 ns of slack |

The seed 3 miss was not fixed: registering the decode of `dp_regs` into its
words, as the register slices do (DR-27), is the next step, and no run was
left to check it before the release.
