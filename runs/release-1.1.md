# Release 1.1 runs

Release commit `0e1d075`. Every run below started from a clean clone of
`main` with an empty build folder on the development machine, several side
by side, so the times are those of a loaded machine. The script that ran
them is not part of the project; each line is one make target. Commits
after the release commit change only `doc/`, `runs/` and `README.md`.

| Command | Commit | Run time | Figure | Result |
|---|---|---|---|---|
| `.ci/run` (empty HOME) | `0e1d075` | 15.9 min | 93 passed, 0 failed | passed |
| `.ci/run` (empty HOME), no other run on the machine | `e46a835` (this record) | 12.5 min | 93 passed, 0 failed | passed |
| `make pnr-seeds` | `0e1d075` | 23.2 min | seeds 1, 2 and 3 meet every clock (clk_dp 133.35, 137.48 and 125.28 MHz, clk_eth 154.27, 142.80 and 138.20 MHz), seed 4 misses clk_dp at 115.41 MHz; no hold violation; HyperRAM capture margins 0.108 and 0.090 ns (`runs/pnr-full-18.md`) | met on the committed seed 2 and on seeds 1 and 3 |
| `make bitstream` (committed seed 2) | `0e1d075` | 3 s (place and route of seed 2 up to date from `make pnr-seeds` in the same build folder) | 1,390,982 bytes | packs |
| `make coverage COVERAGE_JOBS=6` | `0e1d075` | 27.0 min | 86 passed, 0 failed; 96.8% of 4,723 lines of `rtl/`, lowest unit supervisor 92.0% | passed |
| `make netlist-smoke NETLIST_JOBS=5` | `0e1d075` | 62.9 min (synthesis 2.5 min, builds 21.8 and 18.7 min, runs 602 and 592 s) | `short` on the clean netlist bit-exact, latency 69,809.3 ns; on the netlist with one LUT entry of beam lane 0's multiply-accumulate flipped it fails with 6 data errors | passed |
| `make tbtop-icarus` | `0e1d075` | 10.2 min | four-state with no unknown control output after each reset, six planted groups caught, 7 passed | passed |
| `make long-beam` | `0e1d075` | 5.9 min | 300 spectra, 2,400 frames bit-exact, payload 1.920000 Gb/s over 10,235.7 us, capture FIFO peaks 2 of 8, framer 182 of 256 words, transient FIFO 37 of 40, latency 69,809.3 ns on all 300 | passed |
| `make long-dump` | `0e1d075` | 6.6 min | correlator dump of 91 blocks 5.577 ms (gigabit limit 1.185 ms); transient block of 361 words 53.01 us, whole ring 0.308 s scaled from 8 blocks (gigabit limit 0.076 s) | passed |
| `make long-correlator` | `0e1d075` | 2.7 min | 29,297 spectra, 65,553 checks, frozen 19 cycles after the last product | passed |
| `make long-transient` | `0e1d075` | 1.3 min | 2,162,688 samples into the 2,097,152-word ring, every ring word checked, FIFO peak 37 | passed |

## First attempt

The same set ran first on `3c3ac8c` (RTL of the repairs with the
correlator's frozen flag as a plain flop), and CI on its release commit
`54c1670` failed in the correlator unit testbench, whose check that the
flag is low in the first cycle of reset the change had broken
(`runs/pnr-full-17.md`). Its other runs passed with the figures above:
coverage 96.8% of 4,723 lines with 86 cases passed (24.3 min), netlist
smoke passed on the clean netlist (`short` bit-exact in 587 s) and failed
on the planted netlist with 6 data errors (58.8 min for the target),
four-state 7 passed, the four full-length runs with the same figures, and
`make bitstream` packed seed 2 in 15.3 min (1,396,622 bytes). Place and
route met every clock on seeds 2 and 3, missed clk_dp on seed 4, and
seed 1 did not leave the placer's legalisation within the flow's limit of
90 minutes.

| Command | Commit | Run time | Figure | Result |
|---|---|---|---|---|
| `.ci/run` (empty HOME) | `54c1670` | 12.8 min, stopped | `unit-correlator-verilator`: 690,460 passed, 1 failed | failed, repaired in `0e1d075` |

## Not run

`make tbtop-full` was not run as its own target: `make coverage` runs every
case of the same suite on coverage builds and fails on any failing case.
`make tbtop-corner` ran on the working tree of `3c3ac8c` (10 passed) and its
cases are part of the coverage run. `make model-long`, `make
phasor-sweep`, `make model` (Murphi) and the out-of-context runs were not
repeated for this release; their records name their commits, and the model
and protocol files have not changed since. The host engine changed in its
block read path, which the Murphi message model does not describe.
