# Full device, ninth place and route

RTL of commit `9548a72` (synthesis digest `7cfb3b37e526dc84`): the complete
image with every timing fix of the fifth to eighth runs, the beam counter
clear decoded into a flop, and the window compares of the phasor generator
and correlator decoded in their register slices. Same flow and options as
every run (static placer, `--pre-route flow/mult_shift_inputs.py`,
`--post-route flow/clock_paths.py`, no allow-fail or allow-unconstrained
option), four seeds side by side, `make pnr-seeds`.

## Result

Every seed routed to the end (router 627, 1,031, 752 and 584 s). Seeds 2 and
3 meet every clock and nextpnr exits 0; the committed seed is 3
(`PNR_SEED` in `mk/flow.mk`), and its bitstream packs (`make bitstream`,
1,383,300 bytes). Seed 1 misses clk_dp by 0.01 ns and seed 4 by 1.50 ns. No
routed log has a hold violation.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | 119.92 | 128.83 | 128.16 | 101.66 |
| clk_eth | 125 | 129.05 | 131.87 | 133.46 | 138.22 |
| clk_cap_l | 90 | 135.06 | 141.32 | 140.04 | 115.87 |
| clk_cap_r | 90 | 138.66 | 121.98 | 138.24 | 143.51 |
| clk_hr | 100 | 161.68 | 167.03 | 157.36 | 159.13 |
| rgmii_rxc | 125 | 194.33 | 196.58 | 192.31 | 182.22 |

On the committed seed clk_dp has +0.53 ns of slack and clk_eth +0.51 ns.

| clk_dp, best seed | Run 4 | Run 5 | Run 7 | Run 8 | Run 9 |
|---|---|---|---|---|---|
| Fmax (MHz) | 126.44 | 117.48 | 119.72 | 122.90 | 128.83 |
| seeds meeting every clock | 2 | 0 | 0 | 2 | 2 |

Run 4 is the image without the correlator, transient buffer and board
control.

## Crossings, station clock and hold

Every crossing between two clocks routes within the shorter period; the
longest on seed 3 is clk_dp to clk_hr at 5.23 ns against 8.33 ns, and the
clk_hr to clk_hr_90 levels route in 1.71 ns against their 7.5 ns phase
bound. The station clock sample falls 3.20 to 3.82 ns after the edge on
seed 3 (pad to flop 3.40 ns, pad to PLL reference 4.87 ns plus the selector,
feedback route 2.29 ns), 2.96 ns from its hold side and 4.51 ns from its
setup side; over the four seeds the smallest margin is 2.96 ns. nextpnr
reports no hold violation on any seed, which covers what it checks
(`runs/hold-probe.md`).

## Utilization against the unit table

41,114 TRELLIS_COMB, 42,770 TRELLIS_FF, 485 TRELLIS_RAMW, 146 DP16KD of
208, 106 MULT18X18D of 156, 3 EHXPLLL, 3 CLKDIVF. The flattened netlist has
no per-unit count, so the split comes from the out-of-context records.

| Unit | Table LUT | Out of context (TRELLIS_COMB) | Table RAM | DP16KD | Table mult | MULT18X18D |
|---|---|---|---|---|---|---|
| capture, coarse delay, filter | 5,500 | 2,840 filter, 1,086 per capture side | 44 | 50 | 16 | 16 |
| FFT (2) | 9,500 | 8,486 | 20 | 20 | 32 | 32 |
| channel memory | 2,500 | 1,144 | 32 | 32 | 0 | 0 |
| phasor generator | 6,000 | 6,749 | 4 | 4 | 26 | 26 |
| beam lanes and requantizer | 7,000 | 5,238 | 8 | 4 | 24 | 24 |
| correlator | 4,500 | 1,884 | 32 | 32 | 8 | 8 |
| beam link | 3,000 | 1,251 | 0 | 0 | 0 | 0 |
| Ethernet port and bridge | 3,500 | about 5,760 | 4 | 3 | 0 | 0 |
| transient buffer, timing, health | 4,500 | 1,348 transient, 693 timebase, board control in `runs/ooc-board.md` | 4 | 1 | 0 | 0 |

## Misses on seeds 1 and 4

Both are the channel memory's bank handshake: the issue decision takes the
full flags of all eight banks, which sit next to the FFTs at the bottom and
top of the die, and feeds them back through the reader near the centre.

```
Info:   clk-to-q  0.40  0.40 Source channels.full[0]_TRELLIS_FF_Q_1.Q
Info:    routing  2.28  4.18 Net channels.full[0]_LUT4_D_Z_LUT4_D_Z[0] (76,26) -> (74,71)
Info:    routing  2.59  6.95 Net channels.issue (74,71) -> (75,25)
Info:      setup  0.00  9.84 Source channels.full[0]_TRELLIS_FF_Q_1.CE
```

Registering the issue decision at the reader and the full flags at each bank
is the next fix; it was not made, because seeds 2 and 3 meet every clock and
no run was left in this session to check a change.

The placement picture of this run (seed 3, no longer kept; `pnr-full-18-placement.png` is drawn the same way) had one colour per
unit: dark blue phasor generator, orange beam lanes, green FFTs, yellow
channel memory, light blue filter, amber capture, purple correlator, cyan
transient buffer, pink link framer, dark grey Ethernet port, grey register
bridge, brown timebase, supervisor, registers and board control; darker
squares are block RAMs and multipliers.
