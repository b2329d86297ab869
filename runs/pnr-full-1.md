# Full device, first place and route

The whole design was synthesized (`synth_ecp5 -nowidelut`), placed with the
static placer and routed by nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA756,
speed 8, with `constraints/tile.lpf`, no allow-fail or allow-unconstrained
option, four seeds side by side (`make pnr-seeds`). The synthesized RTL is
that of commit `b45647a` (the synthesis stamp, a hash of every RTL file and
table, matches that commit), run with `flow/full.sh` as committed in
`b3b1085`. The calibration correlator and the transient buffer are not built
yet, so their budgets are unused.

## Result

Seeds 2 and 3 routed completely and failed only clk_dp. Seeds 1 and 4 were
still in the router's last arcs after 37 minutes and were stopped, so they
have no routed figures.

| Clock | Target (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| clk_dp | 120 | 105.76, fails | 110.79, fails |
| clk_eth | 125 | 136.63 | 144.13 |
| clk_cap_l | 90 | 116.24 | 126.01 |
| clk_cap_r | 90 | 152.11 | 150.53 |
| clk_hr | 100 | 505.31 | 426.08 |
| rgmii_rxc | 125 | 207.81 | 222.37 |

Neither routed log has a hold violation line. nextpnr prints that line only
when it finds a violation, and whether its ECP5 model checks hold on every
path was not established, so hold is not claimed.

Utilization (seed 3) against the customer's unit table:

| Resource | Used | Device | Unit table |
|---|---|---|---|
| TRELLIS_COMB | 35,774 | 83,640 | 46,000 LUTs for all units |
| TRELLIS_FF | 38,447 | 83,640 | |
| DP16KD | 113 | 208 | 148 |
| MULT18X18D | 98 | 156 | 106 |
| TRELLIS_RAMW | 485 | 10,455 | |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 3, 3, 3 | 4, 4, 10 | |

The unit split of LUTs comes from the out-of-context records
(`runs/ooc-*.md`); the flattened full netlist has no per-unit count.

## Cause

Both seeds fail on the same kind of path, from the bridge's clk_dp target
across the die through the datapath decoder's window decode and its local
read multiplexer, nine LUT levels with three long routes:

```
Info:   clk-to-q  0.40  0.40 Source host.dp_target.reg_addr_TRELLIS_FF_Q_1.Q
Info:    routing  1.23  1.62 Net dp_reg_addr[4] (94,62) -> (92,71)
Info:    routing  2.39  8.73 Net ring.g_side[1].sequencer.error_LUT4_A_Z_LUT4_D_Z[3] (83,77) -> (102,56)
Info:      setup  0.00  9.03 Source registers.local_q1_TRELLIS_FF_Q_3.DI
Info: 1.29 ns logic, 7.23 ns routing
ERROR: Max frequency for clock '$glbnet$clk_dp': 110.79 MHz (FAIL at 120.00 MHz)
```

The placer's estimate for clk_dp was 90.16 MHz; routing gave 110.79 MHz.

## Fixes before this run and for the next

Before this run could route, two faults of the flow were found and fixed.
The packer ties the unused MULT18X18D shift inputs to ground, and some
multiplier sites reach those pins only from the neighbour, so routing failed
on the ground net; `flow/mult_shift_inputs.py` now leaves them open before
routing. nextpnr cannot derive the station PLL's output through the fabric
reference selector, so `tile.lpf` gives `clk_dp` its 120 MHz directly.

For the next run the decoder registers the bus before decoding it (commit
`de6a6e0`), which moves the first LUT of the path next to the register that
feeds it and adds one cycle to the clk_dp register bus.

## Not checked

Seeds 1 and 4 did not finish routing. The clock-crossing paths were not
compared against bounds. The placement of seed 3 spread the phasor
generator's 17,000 registers over the upper left of the die; the committed
picture is that of the latest run (`pnr-full-4-placement.png`).
