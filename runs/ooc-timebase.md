# Timebase, out of context at 160 MHz

The timebase was placed and routed alone with `make front-ooc`, which runs
`flow/ooc.sh` on the LFE5U-85F, CABGA756, grade 8, seed 1, static placer. The
source was the uncommitted working tree on top of commit
32b7ea6e1937e3843300569394a2921605fab7c9.

## Result

| fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 | CCU2C | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 177.7 | 687 | 502 | 311 | 157 | 0 | 0 |

The first run met 160 MHz, so no change followed. The worst path runs from
the spectrum tick counter through the start decision into the 48-bit
increment of the next count.

```
Info:   clk-to-q  0.40  0.40 Source spectrum_tick_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.63 Source next_count_TRELLIS_FF_Q_41.DI
Info: 1.48 ns logic, 4.15 ns routing
Info: Max frequency for clock 'clk': 177.75 MHz (PASS at 160.00 MHz)
```

The first count is computed by shift and add with one 57-bit adder, one bit
of the arm second per cycle, so the arm arithmetic takes 33 cycles and is
not on the critical path.

## Not covered

Only seed 1 was run. The PPS input and the `clock_lost` input are
asynchronous and enter through two flops. Their crossing is not bounded in
this run, and the top-level constraints must cover it.
