# Full device, third place and route

Same flow and options as before (`make pnr-seeds`, static placer, no
allow-fail or allow-unconstrained option), seeds 1 to 3, on the RTL of
commit `fbdb745`: the filter's multiplier registers inside the blocks and the
datapath decoder with local status copies and a two-step read multiplexer.
The synthesis stamp matches that commit. The bitstream of seed 1 packs
(`make bitstream`, 1,212,486 bytes).

## Result

Seeds 1 and 3 meet every clock. Seed 2 was still in the router's last 134
arcs after 22 minutes of routing and was stopped.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| clk_dp | 120 | 122.13 | 124.50 |
| clk_eth | 125 | 137.42 | 153.99 |
| clk_cap_l | 90 | 121.68 | 131.41 |
| clk_cap_r | 90 | 150.49 | 152.67 |
| clk_hr | 100 | 412.03 | 435.16 |
| rgmii_rxc | 125 | 198.77 | 198.89 |

On both seeds nextpnr exits with 0 and its log has no hold violation line. Hold is still
not claimed, because whether the ECP5 timing model checks hold on every path
was not established. Every crossing between two clocks routes within the
shorter period on both seeds; on seed 1 the longest is clk_eth to clk_cap_l
at 4.20 ns against 8.00 ns, and clk_eth to clk_dp is 2.35 ns
(`flow/pnr_summary.py`).

Seed 1 used 35,912 TRELLIS_COMB, 37,972 TRELLIS_FF, 485 TRELLIS_RAMW, 113
DP16KD and 98 MULT18X18D.

| clk_dp, best seed | Run 1 | Run 2 | Run 3 |
|---|---|---|---|
| Fmax (MHz) | 110.79 | 110.78 | 122.13 |

## Worst path

The margin is 1.8% on seed 1 and 3.8% on seed 3. On both the worst path is the decoder's delay-word
multiplexer, a chain of seven LUTs from a compare on every word index:

```
Info:   clk-to-q  0.40  0.40 Source registers.bus_addr_TRELLIS_FF_Q_5.Q
Info:    routing  1.12  1.51 Net unit_addr[6] (90,54) -> (90,60)
Info:      setup  0.00  8.19 Source registers.delay_word_TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 6.53 ns routing
Info: Max frequency for clock '$glbnet$clk_dp': 122.13 MHz (PASS at 120.00 MHz)
```

The next run selects the capture and delay words by index (commit
`8938ded`). The committed placement picture is that of the latest run
(`pnr-full-4-placement.png`).
