# Full device, sixteenth place and route (repairs, second layout)

RTL of the repairs with the short pass's copy into `delay_next` a cycle
after `start_go`, but without the transient frozen flag flop of the final repair. `make
pnr-seeds`, four seeds side by side, 22 minutes.

## Result

Every seed meets every clock and the run summary passes on all four (every
crossing row within its bound, every routed I/O figure inside its window,
the HyperRAM read capture inside both conditions, the station clock sample
inside its window, no hold violation line).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 120 | 137.23 | 134.17 | 132.22 | 132.19 |
| clk_eth | 125 | 135.50 | 144.05 | 135.81 | 140.08 |
| clk_cap_l | 90 | 131.44 | 133.96 | 129.45 | 128.80 |
| clk_cap_r | 90 | 147.78 | 135.10 | 140.10 | 138.39 |
| clk_hr | 100 | 136.35 | 141.66 | 128.58 | 149.25 |
| clk_rwds | 104.2 | 368.46 | 368.46 | 388.80 | 364.70 |
| rgmii_rxc | 125 | 187.55 | 222.07 | 212.45 | 194.70 |

The transient frozen flag flop came after this run, so the release run of
the repairs is the one that counts.
