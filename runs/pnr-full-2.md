# Full device, second place and route

Same flow and options as the first run (`make pnr-seeds`, seeds 1 to 3,
static placer, no allow-fail option), on the RTL of commit `de6a6e0`, in
which the datapath decoder registers the clk_dp bus before decoding it. The
synthesis stamp matches that commit.

## Result

All three seeds routed completely and failed only clk_dp.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_dp | 120 | 110.78, fails | 105.41, fails | 109.06, fails |
| clk_eth | 125 | 129.32 | 135.35 | 136.18 |
| clk_cap_l | 90 | 123.49 | 118.02 | 117.36 |
| clk_cap_r | 90 | 153.05 | 155.45 | 154.80 |
| clk_hr | 100 | 499.25 | 464.90 | 405.51 |
| rgmii_rxc | 125 | 208.99 | 213.49 | 193.12 |

Seed 3 used 36,367 TRELLIS_COMB, 38,507 TRELLIS_FF, 113 DP16KD and 98
MULT18X18D. No routed log has a hold violation line (hold is not claimed,
see the first run's record).

| clk_dp | Run 1 (best seed) | Run 2 (best seed) |
|---|---|---|
| Fmax (MHz) | 110.79 | 110.78 |

## Cause

The registered bus moved the decoder's first LUT next to its source, but
seeds 1 and 2 still failed in the local read multiplexer, whose LUTs were
placed between the units that drive its status inputs:

```
Info:   clk-to-q  0.40  0.40 Source registers.bus_addr_TRELLIS_FF_Q_4.Q
Info:    routing  1.77  2.16 Net unit_addr[6] (88,43) -> (88,69)
Info:      setup  0.00  9.03 Source registers.local_q1_TRELLIS_FF_Q_7.DI
```

Seed 3 failed in the filter, from a fabric operand register through a
distant MULT18X18D to a fabric product register:

```
Info:   clk-to-q  0.40  0.40 Source filter.g_tap[15].x_copy_TRELLIS_FF_Q_11.Q
Info:    routing  2.99  3.38 Net filter.g_tap[15].x_copy[11] (86,72) -> (69,34)
Info:      logic  3.07  6.45 Source filter.g_tap[15].x_copy_MULT18X18D_B9.P23
Info:    routing  2.72  9.17 Net filter.g_tap[15].x_copy_MULT18X18D_B9_P9[23] (69,34) -> (69,75)
```

## Fixes for the next run

The filter's operand and product registers now sit inside the multiplier
blocks (commit `9e79cb3`), with the same latency. The decoder keeps
one-cycle-old copies of its status inputs and selects the word within each
window before the window (commit `fbdb745`). Both are in the third run.
