# Full device, seventeenth place and route (repairs, first release attempt)

RTL of commit `3c3ac8c`, the first release attempt of the repairs, from a
clean clone with an empty build folder. `make pnr-seeds`, four seeds side by
side, on a machine that also ran the release coverage, netlist and
full-length runs. Synthesis took 2 minutes and seeds 2, 3 and 4 ended
12 to 13 minutes after it.

## Result

Seeds 2 and 3 meet every clock and nextpnr exits 0 on each; the run summary
passes on each of them alone (every crossing row within its bound, every
routed I/O figure inside its window, the HyperRAM read capture inside both
conditions, the station clock sample inside its window, no hold violation
line). Seed 4 misses clk_dp. Seed 1 did not end: nextpnr stayed in its
strict legalisation of 49,967 cells from the third minute until the flow's
limit of 90 minutes ended it (exit code 124), and the run summary reports it
as not routed with every Fmax line missing. Seed 2 became the committed seed
(`PNR_SEED` in `mk/flow.mk`) on this run.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | no result | 136.07 | 139.12 | 114.05 FAIL |
| clk_eth | 125 | - | 130.63 | 126.44 | 136.93 |
| clk_cap_l | 90 | - | 111.19 | 133.23 | 126.09 |
| clk_cap_r | 90 | - | 124.30 | 152.39 | 143.41 |
| clk_hr | 100 | - | 147.25 | 137.97 | 139.26 |
| clk_rwds | 104.2 | - | 368.46 | 368.46 | 368.46 |
| rgmii_rxc | 125 | - | 201.29 | 215.84 | 203.67 |

HyperRAM read capture on seeds 2, 3 and 4: R 1.669 ns, r 0.666 to
0.799 ns, hold margin 0.108 ns, setup margin 0.090 ns. Station clock sample
margins to hold and setup: 4.32 and 3.16 ns (seed 2), 5.13 and 2.35 ns
(seed 3), 3.84 and 3.63 ns (seed 4). Seeds 2, 3 and 4 report the same 51
crossing pairs, each within its row's bound. Utilization on seed 2: 42,353
TRELLIS_COMB, 44,084 TRELLIS_FF, 489 TRELLIS_RAMW, 147 DP16KD of 208, 106
MULT18X18D of 156. Its placement picture was replaced by the eighteenth
run's.

## Paths read

| Seed | Clock | Delay (ns) | Path | Cause |
|---|---|---|---|---|
| 4 | clk_dp | 8.77 (7.11 route) | `calibration.remaining` through `take` and `take_last` to the enables of `calibration.final_count` | correlator spectrum decision, unchanged since release 1.0 (0.69 ns of slack on seed 4 of run 14); its last net runs 2.56 ns from (88,87) to (74,52) |
| 2 | clk_dp | 7.35 (5.44 route) | `registers.bus_addr` to the reset of a CAP_STATUS word register | the datapath register decode of release 1.0's seed 3 miss, 0.98 ns of slack |
| 3 | clk_dp | 7.19 (6.33 route) | reset register of the first FFT stage | reset fan-out, 1.14 ns of slack |
| 3 | clk_eth | 7.91 | `host.engine.tx_total` to the transmitter's last-byte enable | UDP transmit length compare, 0.09 ns of slack |
| 2 | clk_eth | 7.66 | ADC serial port state to its bit counter enable | 0.34 ns of slack |

```
Info:    routing  1.54  6.03 Net calibration.take_LUT4_D_Z[1] (89,66) -> (88,87)
Info:    routing  2.56  8.77 Net calibration.take_last_LUT4_C_Z (88,87) -> (74,52)
Info:                          Sink calibration.final_count_TRELLIS_FF_Q_40.CE
Info: 1.65 ns logic, 7.11 ns routing
```

Neither miss was fixed. The repairs of this release allow no other change
of the RTL, and the committed seed and seed 3 meet every clock. Registering
the correlator's take decision and the decode of `dp_regs` into its words
are the next steps for margin.

## Why the release was laid out again

CI on the release commit of this attempt (`54c1670`) failed in the
correlator unit testbench: `frozen low in the first cycle of reset: got 1
expected 0 (check 558176)`. The attempt had made the correlator's frozen
flag a plain flop, which falls a cycle after the reset rises, while the
correlator chapter has it low from the first cycle of reset. The AND of the
flop and the reset flop was restored with a written reason in the crossing
rules (the two never change on one edge), and the eighteenth run lays out
that RTL.
