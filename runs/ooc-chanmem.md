# Out-of-context timing of the channel memory

The module `chanmem` (eight banks, reader, split and tag queue) was placed
and routed alone with `flow/ooc.sh` at 160 MHz, seed 1, by `make beam-ooc`.
It meets 160 MHz with 192.1 MHz.

## Block RAM mapping

The first description gave every bank one write port and two read ports, Z[k]
and Z[-k] on the same cycle, with the write port of the buffer shared with one
of the reads. Synthesis did not merge the shared port and built each 1024 x 36
buffer twice, 8 DP16KD per antenna and 64 in all, against 32 in the unit
table. The reader was changed to read each bank on two successive cycles
through a single port, which is free because every bank is read on one cycle
in eight. A bank is now a simple dual-port memory of 2048 x 36 with the
buffer select as the top address bit, and it maps to four DP16KD in the
2048 x 9 configuration. The `no_rw_check` attribute removes the bypass logic
that yosys otherwise adds for a read and write of one address on one edge,
which the buffer scheme never does.

| Description | DP16KD per antenna | DP16KD in all |
|---|---|---|
| two read ports per bank | 8 | 64 |
| one read port, two reads per bin | 4 | 32 |

## Timing

```
Info: 	              DP16KD:      32/    208    15%
Info: 	          TRELLIS_FF:    1252/  83640     1%
Info: 	        TRELLIS_COMB:    1144/  83640     1%
Info: 	        TRELLIS_RAMW:      24/  10455     0%
Info: Max frequency for clock 'clk': 192.12 MHz (PASS at 160.00 MHz)
Info: 2.64 ns logic, 2.56 ns routing
```

The critical path is the rounding and clamp of the split, from `sum_xr` to
`ch_x_re`. An earlier build of the same structure, before two small fixes to the count
and reset logic, gave 180.8 MHz.

| Figure | Budget | Out of context |
|---|---|---|
| LUT4 | 2,500 | 1,144 |
| FF | | 1,252 |
| EBR | 32 | 32 |
| Multipliers | 0 | 0 |

The 24 TRELLIS_RAMW cells are the tag queue and the per-buffer counts in
distributed RAM.

## Not checked

Only seed 1 was run. Out of context the banks are placed without the FFTs
and beam lanes around them, so the routes from the FFT outputs and to the
fan-out tree are not represented.
