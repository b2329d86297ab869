# Netlist smoke test

Command: `make netlist-smoke`, run here step by step in a copy of commit 6b8854a (`git archive`) with the files of this change added (`tb/prims/`, `mk/netlist.mk`, `scripts/netlist_synth.py`, `scripts/netlist_fault.py`, `tb/top/cases_netlist.py`), so that the RTL did not change under the run.

`scripts/netlist_synth.py` takes the yosys command of the synth stage from `flow/full.sh` and runs it with one change, `-G QUIET_CYCLES=1000` on `read_slang`, which the testbench sets because the register protocol refuses opens for 2 s after power-on. It then renames the module to `tile_netlist` and writes it with `write_verilog -noattr`. A generated `tile_top` with the RTL's parameter list wraps the netlist and stops at elaboration if the testbench asks for any other parameter value. The testbench is `tb/top/tb_top.sv` with `PORTS_ONLY`, so it sees the tile at its ports only.

## Cells and their models

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 42,757 | Yosys `common_sim.vh`, read where it lies |
| LUT4 | 21,980 | Yosys `common_sim.vh` |
| CCU2C | 6,658 | Yosys `ccu2c_sim.vh` |
| TRELLIS_DPR16X4 | 485 | Yosys `common_sim.vh` |
| DP16KD | 146 | `tb/prims/dp16kd.sv` (x4, x9, x18, x36 and 9/18 mixed, read before write, asynchronous reset) |
| MULT18X18D | 106 | `tb/prims/mult18x18d.sv` (input, pipeline and output registers on CLK0) |
| EHXPLLL | 3 | `tb/common/ecp5_io_models.sv` |
| IDDRX2F, ODDRX2F, CLKDIVF, ECLKSYNCB, DELAYF | 20, 7, 3, 3, 20 | `tb/common/ecp5_io_models.sv` |
| ODDRX1F | 17 | `tb/common/ecp5_hr_models.sv` |
| IDDRX1F | 5 | `tb/prims/ecp5_gearing.sv` |
| DELAYG | 11 | `tb/prims/ecp5_gearing.sv` at this commit, `tb/common/ecp5_hr_models.sv` from 76e01e6 |
| $_TBUF_ | 11 | `tb/prims/ecp5_gearing.sv` |

`cells_sim_ecp5.v` itself is not read, because it also declares an empty DP16KD, and Verilator kept that one and dropped the model (warning MODDUP) in a first build. The Verilator command now has `-Werror-MODDUP`. The I/O primitives use the same models as the RTL runs of the top-level bench, so the netlist and the RTL see identical pins. Each model has its own test in `make netlist-prims` (76 s), which passed:

```
PASS tb_dp16kd 27 checks
PASS tb_mult18x18d 1197 checks
PASS tb_gearing 824 checks
PASS tb_pll 12 checks
```

The PLL test runs the three PLL settings of the netlist and checks 240, 120, 125, 100, 100 and 30 MHz, the 90 degree offset of `clk_hr_90` (2.5 ns) and edges on the reference edges. Each test was seen to fail once on a model with one planted change (write-through treated as normal, SIGNEDA ignored, FPHASE ignored, Q0 and Q1 of IDDRX1F swapped).

## Runs

The netlist at 6b8854a passes the short case bit-exact, 783 s on one thread after a build of 61 min:

```
short: 32 frames, 32 compared, 0 invalid, 0 missing, 0 restarts, 0 cut, 4 latency checks, 0 relocks, 0 tolerated words
short: errors idle 0 crc 0 sync 0 header 0 data 0 cadence 0 twice 0 extra 0, unknown outputs 0, adc lines 10240
short: hyperram 71 transactions, 1438 words written, 96 read, 0 cut, chip select low for at most 800.0 ns
short: latency 69801.0 ns
short: transient: words 703 to 718 compared
PASS short (783 s)
```

The latency is 16.7 ns longer than in the RTL run of the same case (69,784.3 ns), two clk_dp cycles, which has not been explained. The DP16KD model reported reads of a row that the other port wrote on the same edge, in the host receive and reply memories, the gain memory and the filter rings. The model returns the old contents there, as the RTL does, but the device result of such a read is not defined, so each of them needs a reason. The planted run was not made. The steps before the pass:

| Step | Result |
|---|---|
| Synthesis at 6b8854a with `QUIET_CYCLES` 1000 | 72,234 cells, 4 min 10 s |
| First Verilator build (working tree of 16:46) | built in 32 min, not usable: the DP16KD model of the time mapped x4 and x9 words outside the array, and cells_sim_ecp5.v replaced the model by its empty DP16KD |
| Second build at 6b8854a | stopped, the bench files were missing from the source list because the fragment is read before `mk/tbtop.mk` |
| Third build at 6b8854a, started 17:53 | built in 61 min, short case passed |
| Planted netlist | written, not built and not run |

The planted netlist flips one LUT entry in the multiply-accumulate of beam lane 0:

```
netlist_fault: \beams.lane[0].mac.sum_im_CCU2C_S1_S0_LUT4_D INIT cfc0 -> 8fc0
```

The target requires the planted run to fail with a nonzero data count in the frame checker's summary, not only with some failure.

From 76e01e6 the RTL instantiates a DCCA, and `tb/common/ecp5_hr_models.sv` holds DCCA and DELAYG models used by the RTL runs. The fragment was changed to use those, and `tb/prims/ecp5_gearing.sv` no longer defines DELAYG. That version of the target has not been run.

## Times

| Step | Time |
|---|---|
| Synthesis and `write_verilog` | 4 min 10 s |
| Verilator build of the netlist bench, `-O1`, C++ at `-Os`, 2 jobs | 32 min, and 61 min on a loaded machine |
| Short case on the netlist | 783 s |

The build is dominated by one C++ file of the merged classes, compiled by one process. The target is far beyond the five minutes of a CI stage and sits in `FULL_TARGETS`. Both netlists are compiled at `-O1`, with `NETLIST_JOBS` compile jobs (2 unless set); the planted one was first compiled at `-O0`, and its run at that level did not end within the release 1.0 session.

## Release run

`make netlist-smoke` from a clean clone of `18e8f7f` with an empty build
folder synthesized the netlist (4 min) and built the clean and the planted
netlist benches (76 min together, on a machine running the other release
runs), then stopped on a prerequisite named `/bin/top_case`: the fragment
named the case generator through `TBTOP`, which the top-level fragment sets
only after this one is read. The path is fixed in `25f16ae`. The two cases
were then run by hand on the two built netlists with the same command as
the target:

| Netlist | Result |
|---|---|
| clean | `PASS short (757 s)`: 32 frames compared, 0 errors of any kind, transient words compared, latency 69,809.3 ns, the same as the RTL |
| planted (`\beams.lane[0].mac.sum_im_CCU2C_S1_5_S0_LUT4_D` INIT cfc0 to 8fc0) | still running at -O0 when this record was written; the planted fault has not yet been seen to fail on the release netlist |

The latency difference of two cycles noted above came from comparing a
netlist and an RTL run of different snapshots; on the release run both give
69,809.3 ns. The DP16KD model reports same-edge reads of a row written by
the other port in the filter rings, among others, as listed in the README.

## Release 1.1

`make netlist-smoke NETLIST_JOBS=5` from a clean clone of `0e1d075` with an
empty build folder ran to its end in 62.9 min beside the other release
runs: synthesis 2.5 min (74,442 cells), the clean and the planted netlist
benches 21.8 and 18.7 min, then the two runs.

| Netlist | Result |
|---|---|
| clean | `PASS short (602 s)`: 32 frames compared, 0 errors of any kind, transient words compared, latency 69,809.3 ns, the same as the RTL |
| planted (`\beams.lane[0].mac.sum_im_CCU2C_S1_4_S0_LUT4_D` INIT cfc0 to 8fc0) | `FAIL short (592 s)` with `errors ... data 6`, as the target requires |

```
    short: errors idle 0 crc 0 sync 0 header 0 data 6 cadence 0 twice 0 extra 0, unknown outputs 0, adc lines 10240
FAIL short (592 s)
netlist-smoke: the netlist passes the short case and the planted netlist fails it
```

The first release attempt of the repairs (`3c3ac8c`) gave the same result
in 58.8 min, with the planted LUT named `sum_im_CCU2C_S1_3_S0_LUT4_D` in
that synthesis.
