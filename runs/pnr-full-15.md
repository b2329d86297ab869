# Full device, fifteenth place and route (repairs, first layout)

RTL of the repairs to release 1.0 before the last two changes (the short
pass result copied into `delay_next` at `start_go`, the frozen flags still
behind logic), from a work tree of the repair branch. `make pnr-seeds`,
four seeds side by side, 22 minutes on an otherwise idle machine.

## Result

Seeds 1 and 2 meet every clock; seeds 3 and 4 miss clk_dp, so the run
summary fails.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | 136.07 | 125.42 | 111.47 FAIL | 116.54 FAIL |
| clk_eth | 125 | 130.86 | 129.08 | 142.17 | 137.85 |
| clk_cap_l | 90 | 136.67 | 127.06 | 117.90 | 107.34 |
| clk_cap_r | 90 | 150.04 | 150.60 | 140.71 | 155.38 |
| clk_hr | 100 | 139.16 | 139.53 | 128.27 | 144.61 |
| clk_rwds | 104.2 | 368.46 | 368.46 | 368.46 | 368.46 |
| rgmii_rxc | 125 | 203.96 | 217.49 | 220.95 | 218.15 |

## Paths read

| Seed | Clock | Delay (ns) | Path | Cause |
|---|---|---|---|---|
| 3 | clk_dp | 8.97 (1.29 logic) | `phasors.eval.step` through the `first_eval` and `arm_ready` decode to the clock enable of `delay_next` | new with the repair: the commit decision at `start_go` chose whether `delay_next` loaded the short pass's delays, six LUT levels spread from (80,52) to (51,89) |
| 4 | clk_dp | 8.58 (1.65 logic) | `calibration.remaining` through `take_last` to the final count's enables | correlator spectrum decision, unchanged RTL, 2.12 ns on its last net |

```
Info:    routing  2.10  6.22 Net phasors.eval.first_eval_LUT4_B_Z[2] (55,57) -> (51,89)
Info:    routing  1.74  8.97 Net phasors.eval.shift_delay_LUT4_B_Z_LUT4_C_Z (49,89) -> (71,85)
Info:                          Sink phasors.eval.delay_next[1]_TRELLIS_FF_Q_59.CE
```

## Fix

`delay_next` takes the short pass's delays one cycle after `start_go`
(`copy_arm`), which the pass allows because it reads `delay_next` first many
cycles later. The commit decision then reaches only the D inputs of `delay`
and the flag. The sixteenth run has the change.
