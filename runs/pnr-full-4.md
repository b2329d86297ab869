# Full device, fourth place and route

Same flow and options as before (static placer, no allow-fail or
allow-unconstrained option), all four seeds side by side, on the RTL of
commit `8938ded`, in which the datapath decoder selects its capture and
delay words by index. The synthesis stamp matches that commit. Later commits
up to this record changed only the automatic capture start in clk_eth
(`2c01761`) and the flow scripts; that RTL has not been placed and routed.

## Result

Seeds 3 and 4 meet every clock, seed 1 misses clk_dp, and seed 2 was still
routing when this record was written. The committed seed is now 3
(`PNR_SEED` in `mk/flow.mk`), and the bitstream of seed 3 packs
(`flow/full.sh bit 3`, 1,214,329 bytes).

| Clock | Target (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_dp | 120 | 106.84 (-1.03 ns) | 124.83 (+0.32 ns) | 126.44 (+0.42 ns) |
| clk_eth | 125 | 139.49 (+0.83 ns) | 138.33 (+0.77 ns) | 141.92 (+0.95 ns) |
| clk_cap_l | 90 | 114.42 (+2.37 ns) | 111.77 (+2.16 ns) | 112.04 (+2.18 ns) |
| clk_cap_r | 90 | 152.74 (+4.56 ns) | 151.88 (+4.53 ns) | 161.71 (+4.93 ns) |
| clk_hr | 100 | 440.14 (+7.73 ns) | 409.67 (+7.56 ns) | 389.56 (+7.43 ns) |
| rgmii_rxc | 125 | 202.10 (+3.05 ns) | 211.15 (+3.26 ns) | 198.85 (+2.97 ns) |

The slack in parentheses is the clock period less the worst path. On seeds
3 and 4 nextpnr exits with 0, and no routed log has a hold violation line;
hold is not claimed, because whether the ECP5 timing model checks hold on
every path was not established. Every crossing between two clocks routes
within the shorter period; on seed 3 the longest is clk_eth to clk_cap_l at
4.74 ns against 8.00 ns.

## Utilization against the unit table

Full device, seed 3: 35,915 TRELLIS_COMB, 37,983 TRELLIS_FF, 485
TRELLIS_RAMW, 113 DP16KD, 98 MULT18X18D, 3 EHXPLLL, 3 CLKDIVF. The unit split
comes from the out-of-context records, because the flattened netlist has no
per-unit count.

| Unit | Table LUT | Out of context (TRELLIS_COMB) | Table RAM | DP16KD | Table mult | MULT18X18D |
|---|---|---|---|---|---|---|
| capture, coarse delay, filter | 5,500 | 2,837 filter, 1,086 per capture side | 44 | 50 | 16 | 16 |
| FFT (2) | 9,500 | 8,486 | 20 | 20 | 32 | 32 |
| channel memory | 2,500 | 1,144 | 32 | 32 | 0 | 0 |
| phasor generator | 6,000 | 7,064 | 4 | 4 | 26 | 26 |
| beam lanes and requantizer | 7,000 | 5,238 | 8 | 4 | 24 | 24 |
| correlator | 4,500 | not built | 32 | 0 | 8 | 0 |
| beam link | 3,000 | 1,251 | 0 | 0 | 0 | 0 |
| Ethernet port and bridge | 3,500 | 2,663 port, 3,096 bridge | 4 | 3 | 0 | 0 |
| transient buffer, timing, health | 4,500 | 687 timebase, transient not built | 4 | 0 | 0 | 0 |

| clk_dp, best seed | Run 1 | Run 2 | Run 3 | Run 4 |
|---|---|---|---|---|
| Fmax (MHz) | 110.79 | 110.78 | 124.50 | 126.44 |

## Cause of the miss on seed 1

Seed 1 fails on the decoder's window decode, whose range compare became a
carry chain, feeding the unit strobes combinationally into the phasor
generator's polynomial memory write across the die:

```
Info:   clk-to-q  0.40  0.40 Source registers.bus_addr_TRELLIS_FF_Q_15.Q
Info:    routing  1.41  9.16 Net phasors.a_we[2] (86,45) -> (64,46)
Info:      setup  0.20  9.36 Source phasors.poly_ram.slice[3].mem.0.0.ADA0
Info: 2.35 ns logic, 7.01 ns routing
ERROR: Max frequency for clock '$glbnet$clk_dp': 106.84 MHz (FAIL at 120.00 MHz)
```

The fix for the next run is to register the decoder's unit strobes and
address (one more cycle on the clk_dp register bus) and to decode the
windows by equality instead of a range compare. It was not made in this
session, and the margin on the passing seeds stays small (0.32 and
0.42 ns).

The placement picture of this run was replaced by the ninth run's, and
that one by the release runs' (`pnr-full-18-placement.png` now).
