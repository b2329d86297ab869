# Full-length runs in Verilator

The four targets of `mk/longruns.mk` were each run once, and `long-beam` and `long-dump` a second time. Every target writes `summary.txt` in its folder under `build/long/` with the command, the run time, the commit checked out at the start, the files that differed from it and the figures below. A target fails when its run fails or a figure line is missing from the logs.

Commit: `6b8854a21d8ad4e647c7a233405f3f676bdee862`. The working tree held uncommitted changes of other work in `rtl/host/`, `rtl/supervisor/`, `rtl/top/tile_top.sv`, `rtl/board/mdio_master.sv`, `rtl/eth/`, `tb/top/tb_top.sv`, `tb/common/adc_serializer.sv` and `tb/common/hyperram_model.sv`, each summary lists them. The correlator RTL was that of the commit (`correlator.sv` MD5 `d2f8e61eb1433f93c55817b2fc547f68`). The HyperRAM read path was still the single-word one when the top-level testbench of `long-beam` and the first `long-dump` was built. `long-dump` and `long-beam` were run a second time with the testbench built by the target itself, and by then the working tree also held the burst read path of the transient buffer (`transient_reader.sv`, `transient_capture.sv` and changes to four more files of `rtl/transient/`), uncommitted.

| Target | What runs | Run time | Result |
|---|---|---|---|
| `long-beam` | top level, 300 spectra at 30 MS/s per input with a transient recording | 373 s, plus 72 s of Verilator build, then 576 s with the build | pass, twice |
| `long-correlator` | `correlator-second` into `build/long/correlator` | 425 s (build 102 s, model 19.7 s, simulation 301 s) | pass |
| `long-transient` | `transient-sustained` into `build/long/transient` | 106 s (build 38 s, simulation 68 s) | pass |
| `long-dump` | top level, full correlator dump and eight full transient blocks, two simulations in parallel | 415 s, plus 72 s of Verilator build, then 496 s with the build | pass, twice |

## Beam path

The case `long-beam` (`tb/top/cases_long.py`) runs the short scenario for 300 spectra. The ADCs drift by 15, -15, 0 and 25 ps per ms. A transient recording runs from 20 us after the PPS edge until six spectra before the end, and its stamp and two blocks are then read and compared with the model. With `+figures` the testbench reports the start time of every frame that the link checker decodes and the peak levels of the buffers, read from inside the tile by hierarchical reference. The transient FIFO peak is the design's own FIFO_PEAK register, read through the host port.

Every buffer level in the beam path repeats with a short period once frames flow, so the count of spectra is set by the measurement window and not by a slow fill.

| Buffer | Depth | In and out | Period of its level |
|---|---|---|---|
| capture FIFO, each side | 8 words | one word per 3 clk_cap cycles, one per 4 clk_dp cycles | one sample, 33.3 ns |
| link framer buffer | 256 words | one word per cycle, 1.5 words per cycle for 348 of 512 cycles | one frame, 512 cycles |
| clk_dp to clk_hr FIFO | 512 words | 30 words per us, bursts of 32 words | three bursts, 3.2 us |
| Ethernet receive FIFO | 16 bytes | one byte per cycle on each side | one request frame |

The slowest change in the testbench is the ADC drift, at most 0.33 ns over the run, which moves no level unless a write phase crosses its read point. Every level therefore reaches its steady state within the first spectrum of frames. The 300 spectra give 2,400 frames and a window of 10.24 ms, against a frame start resolution of one link word (8.3 ns). A trial of the case with 12 spectra gave the same four peaks.

```
long-beam: 2400 frames, 2400 compared, 0 invalid, 0 missing, 0 restarts, 0 cut, 300 latency checks, 0 relocks, 0 tolerated words
long-beam: errors idle 0 crc 0 sync 0 header 0 data 0 cadence 0 twice 0 extra 0, unknown outputs 0, adc lines 313344
long-beam: link frames 2400 timed, first start 2925.393 us, last start 13161.126 us
long-beam: capture FIFO levels left 1 to 2, right 1 to 2
long-beam: framer buffer peak 182 words, Ethernet receive FIFO peak 3 bytes
long-beam: transient: 300425 words, 9 in the last burst, FIFO peak 37, last word at count 29590 + 910 ticks, bases 1 and 1
long-beam: payload 1.920000 Gb/s from 2400 frames over 10235.733 us, 66.7% of the link's 2.88 Gb/s
```

| Figure | Run | Limit or budget |
|---|---|---|
| frames compared bit-exact | 2,400 of 2,400 | every frame |
| payload rate, 2,399 frame periods | 1.920000 Gb/s | 1.92 Gb/s, within 1e-5 |
| latency, all 300 spectra | 69,801.0 ns, identical | 200 us |
| capture FIFO peak, left and right | 2 and 2 words | 8 words (reader holds 1 to 3) |
| link framer buffer peak | 182 words | 256 words |
| clk_dp to clk_hr FIFO peak (FIFO_PEAK) | 37 words | 40 words budgeted, 512 deep |
| Ethernet receive FIFO peak | 3 bytes | 16 bytes |
| longest chip select low | 800 ns, 2,730 ns on the burst read path | 4 us |

The second run, on the burst read path, gave the same frames, rate, latency and peaks. Only the chip select time changed, because its block reads of the recording were bursts.

The framer peak of 182 words is START (176) plus the words that arrive while the header leaves. The budgets chapter gives 74 cycles of margin against overrun for START = 176, and the run leaves 74 words.

## Correlator and transient buffer units

`long-correlator` and `long-transient` build and run the existing unit targets in their own folders by overriding `UNIT_CORR` and `UNIT_TRANSIENT`. Both pass with the figures of their earlier records (the run records of the one-second integration and of the sustained transient run).

```
corr_stream: seed 1, 29297 spectra, beam 1, reference 5, accumulators -952504064 to 960004096, 19.7 s
stream: frozen 19 cycles after the last product, cycle 120000564
65553 passed, 0 failed
sustained: 2162688 samples, 2097152 ring words checked, 0 wrong, FIFO peak 37 words
sustained: 67601 device transactions, latency 12 clocks, longest CS# low 800 ns
```

The sustained run records 65,536 ticks more than the ring holds, so the full ring of 2,097,152 words wraps once before the freeze, and `long-transient` fails unless more than 2,097,152 samples are reported. No ring wrap had to be added.

## Dumps through the host port

`long-dump` runs two cases. `long-dump-correlator` integrates three spectra, freezes them and reads all 91 blocks of the accumulators (32,768 words), each compared with the model. `long-dump-transient` records 150 us, freezes, stops the spectra with an arm for a second that never comes and reads eight blocks of 361 words from ring word 0, each compared with the model's cut. Requests are 100 us apart for the correlator and 600 us apart for the transient buffer, and the check fails if a reply ends after the next request starts, so every block is timed alone. A block is timed from the start of its request frame, taken from the case's schedule, to the end of its reply frame, taken from the PHY receiver stream anchored at the first reply frame. The gigabit limit is the time of the request frame, the reply frame and two gaps of 12 bytes at 1 Gb/s, which is the shortest exchange when the host keeps one request outstanding.

```
long-dump-correlator: block of 361 words: 61.44 us from request to reply end (61.44 to 61.44 over 90 blocks), 13.06 us on a gigabit link with the request, reply and gaps
long-dump-correlator: dump of 32768 words in 91 blocks: 5.577 ms, 188.0 Mb/s of payload, gigabit limit 1.185 ms (884.5 Mb/s)
long-dump-transient: block of 361 words: 302.11 us from request to reply end (302.11 to 302.11 over 8 blocks), 13.06 us on a gigabit link with the request, reply and gaps
long-dump-transient: dump of the full ring, 2097152 words in 5810 blocks scaled from 8 measured: 1.755 s, 38.2 Mb/s of payload, gigabit limit 0.076 s (884.8 Mb/s)
```

The second run, on the burst read path:

```
long-dump-transient: hyperram 166 transactions, 8938 words written, 6682 read, 0 cut, chip select low for at most 2730.0 ns
long-dump-transient: block of 361 words: 53.01 us from request to reply end (53.01 to 53.01 over 8 blocks), 13.06 us on a gigabit link with the request, reply and gaps
long-dump-transient: dump of the full ring, 2097152 words in 5810 blocks scaled from 8 measured: 0.308 s, 217.9 Mb/s of payload, gigabit limit 0.076 s (884.8 Mb/s)
```

| Dump | Blocks | Read path | Time per full block | Whole dump | Gigabit limit |
|---|---|---|---|---|---|
| correlator, 32,768 words | 91, all run | register bridge | 61.44 us | 5.577 ms, 188.0 Mb/s | 1.185 ms, 884.5 Mb/s |
| transient ring, 2,097,152 words | 5,810, scaled from 8 | one word per transaction | 302.11 us | 1.755 s, 38.2 Mb/s | 0.076 s, 884.8 Mb/s |
| transient ring, 2,097,152 words | 5,810, scaled from 8 | bursts, working tree | 53.01 us | 0.308 s, 217.9 Mb/s | 0.076 s, 884.8 Mb/s |

On the single-word path a transient block takes 0.84 us per word, one HyperRAM transaction each, and the full readout is 23 times the gigabit limit. The burst path brings it to 4.1 times the limit, close to the ratio of the correlator dump (4.7 times). The correlator figures did not change between the two runs. The burst figure must be taken again with `make long-dump` on the committed burst read path. The case needs no change for it as long as a block stays below the 600 us spacing, and the check fails if it does not.

A trial of `long-dump-transient` with two blocks failed with 256 extra frames, because the spectra ran on past the eight that the model had written while the blocks were read. The case now stops the spectra with an arm for a second that never comes, as the correlator cases do, and passed.

## Not covered

* The testbench clocks are exact, so clk_dp, clk_hr and clk_eth keep fixed phases against each other (a common period of 200 ns). A board with a frequency offset between the station clock and the local oscillator sweeps those phases, which no run here does.
* The capture FIFO level is the binary write pointer less the read pointer, sampled on clk_dp, not the synchronized level that the reader regulates.
* The rates were run in Verilator only, on the RTL, and not on the netlist or in Icarus.
* The transient readout was scaled from eight blocks. Reading all 5,810 blocks would take about 16 hours of simulation at the measured 30 us per second.
* The dump times leave out the host's own time between a reply and its next request.
* `long-correlator` and `long-transient` are unit runs. At the top level the correlator integrates three spectra and the transient ring holds 300,425 words, less than one wrap.

## Release 1.1

The four targets ran once more from a clean clone of `0e1d075`, each
passing with the figures above (`runs/release-1.1.md`): 2,400 frames
bit-exact at 1.920000 Gb/s, the correlator dump in 5.577 ms, the transient
ring in 0.308 s scaled from 8 blocks, 65,553 checks of the one-second
integration, and the full ring wrap with every word checked.
