# Full device, eighteenth place and route (release 1.1)

RTL of commit `0e1d075` (release 1.1), from a clean clone with an empty
build folder. `make pnr-seeds`, four seeds side by side, 23.2 minutes on a
machine that also ran the release coverage, netlist and full-length runs.
Synthesis took 2.4 minutes and the seeds ended 15 to 21 minutes after it.

## Result

Seeds 1, 2 and 3 meet every clock and nextpnr exits 0 on each; the run
summary passes on each of them alone (every crossing row within its bound,
every routed I/O figure inside its window, the HyperRAM read capture inside
both conditions, the station clock sample inside its window, no hold
violation line). Seed 4 misses clk_dp, so the summary of the four seeds
fails on that line. The committed seed is 2 (`PNR_SEED` in `mk/flow.mk`).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | 133.35 | 137.48 | 125.28 | 115.41 FAIL |
| clk_eth | 125 | 154.27 | 142.80 | 138.20 | 143.12 |
| clk_cap_l | 90 | 135.65 | 126.98 | 132.86 | 118.09 |
| clk_cap_r | 90 | 144.26 | 128.30 | 141.96 | 151.88 |
| clk_hr | 100 | 145.29 | 138.60 | 149.88 | 137.04 |
| clk_rwds | 104.2 | 368.46 | 368.46 | 380.81 | 368.46 |
| rgmii_rxc | 125 | 196.19 | 211.64 | 207.21 | 225.58 |

On the committed seed clk_dp has +1.06 ns of slack and clk_eth +1.00 ns.
HyperRAM read capture on every seed: R 1.669 ns, r 0.666 to 0.799 ns, hold
margin 0.108 ns, setup margin 0.090 ns, 16 of 16 capture flops on the
DCCA's net. Station clock sample margins to hold and setup: 2.39 and
5.09 ns (seed 1), 2.89 and 4.59 ns (seed 2), 3.00 and 4.47 ns (seed 3),
4.34 and 3.14 ns (seed 4). All four seeds report the same 51 crossing
pairs, each within its row's bound. Utilization on seed 2: 42,285
TRELLIS_COMB, 44,084 TRELLIS_FF, 489 TRELLIS_RAMW, 147 DP16KD of 208, 106
MULT18X18D of 156. The placement picture is `pnr-full-18-placement.png`
(seed 2, colours as in the ninth run's record).

## Paths read

| Seed | Clock | Delay (ns) | Path | Cause |
|---|---|---|---|---|
| 4 | clk_dp | 8.66 (7.19 route) | `phasors.eval.step` through the `first_eval`, `arm_ready` and `copy_arm` decode to the D input of `delay_next` | the evaluator's decision at a spectrum start, with a 2.41 ns net from (88,52) to (65,69) |
| 2 | clk_dp | 7.27 (2.83 route) | a coarse-delay ring's DP16KD output to its read register | 4.26 ns of RAM clock-to-output and a 2.71 ns net from X 96 to X 39, 1.06 ns of slack |
| 3 | clk_dp | 7.98 (6.69 route) | the scheduler's spectrum timer to `sequence_error` | 0.35 ns of slack |
| 1 | clk_dp | 7.50 (5.74 route) | the phasor register slice's read strobe to the reset of `mean_q` | 0.83 ns of slack |
| 2 | clk_eth | 7.00 | `host.bridge.global_addr` to the clk_eth status word | register read multiplexer, 1.00 ns of slack |

```
Info:    routing  2.41  4.67 Net phasors.eval.first_eval_LUT4_B_1_D[2] (88,52) -> (65,69)
Info:    routing  1.42  6.26 Net phasors.eval.arm_ready_LUT4_C_Z[3] (65,69) -> (62,89)
Info:      setup  0.00  8.66 Source phasors.eval.delay_next[0]_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 7.19 ns routing
```

The seed 4 miss was not fixed. The commit decision at a spectrum start
reaches `delay_next` through the clear of an aborted evaluation and the
short pass's copy; registering that decision is the next step for margin,
and the repairs of this release allow no other change of the RTL.
