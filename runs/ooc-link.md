# Out-of-context timing of the link framer

The module `link_framer` was placed and routed alone with `flow/ooc.sh` at
160 MHz by `make beam-ooc`. It meets 160 MHz with 167.0 MHz on seed 1.

## Runs

The first run reached 147.3 MHz, and the pair buffer had been mapped to one
DP16KD, although the unit has no block RAM in its budget. The buffer is read
through a register, which yosys could place in the block RAM. The
attribute `ram_style = "distributed"` now keeps it in 64 TRELLIS_DPR16X4
cells.

The critical path of that run was the CRC update, seven LUT levels from the
registered word pair through the mux of the initial value into the CRC
register.

```
Info:   clk-to-q  0.40  0.40 Source out_pair_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  6.79 Source crc_TRELLIS_FF_Q_8.DI
Info: 1.65 ns logic, 5.13 ns routing
```

The CRC step is linear, so the term of the data word is now formed one
cycle ahead and registered, and the register is set to 0xFFFFFFFF between
frames instead of through a mux. The loop holds only the 32-bit shift of its
state. The gearbox follows two cycles later so that the CRC pair still finds
the final value. The critical path is now the data term itself.

```
Info: Max frequency for clock 'clk': 167.03 MHz (PASS at 160.00 MHz)
Info: 1.48 ns logic, 4.51 ns routing
```

| Run | Change | Fmax (MHz) | LUT4 | FF | EBR | DPR16X4 |
|---|---|---|---|---|---|---|
| 1 | first build | 147.3 | 576 | 456 | 1 | 0 |
| 2 | distributed buffer, CRC term ahead | 167.0 | 1,251 | 532 | 0 | 64 |

The LUT4 count rises in run 2 because the buffer moved from block RAM into
LUTs. The budget of the unit is 3,000 LUT and no RAM.

The margin is small, so the final design was also run on seeds 2 and 3,
which gave 165.9 MHz and 171.3 MHz.

## Not checked

The ODDRX2F lane outputs and the forwarded clock are outside this unit and
were not part of the run.
