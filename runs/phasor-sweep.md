# Phasor recursion error sweep

Command: `phasor_sweep --full --jobs 2 --record runs/phasor-sweep.md`, 301 s on 2 threads.
Commit: 98bd21f1419a0dc688e2c34f987d456ba05e5a8c.

The seed unit was checked at every phase of the first quadrant and e at every phase step of the residual range. The recursion was run over whole spectra of random phasors, half of them with the phase step within 4096 of the limit, on every lane offset.

| Quantity | Result | Limit |
|---|---|---|
| Seed error, units of 2^-26 per part | 19.17 (1073741824 phases) | 32 |
| e error, units of 2^-20 per part | 0.778 (134217729 steps) | 1 |
| Largest \|e\| | 0.09814 | |
| Largest multiplier operand | 107828 | 131071 |
| State error, LSB of Q0.15, magnitude | 0.327 (204800000 states) | 1 |
| State error, LSB of Q0.15, per part | 0.323 | |
| Bound from the measured seed and e errors, R = 9 | 0.616 | 1 |

The worst state was at delta 67104991, theta0 0xd5485e84, bin 73, lane 1.

Result: 5 passed, 0 failed.
