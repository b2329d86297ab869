# lumut-bf station tile beamformer

The tile image runs on an LFE5U-85F (speed grade 8, CABGA756). It captures
16 ADC inputs (eight dual-polarization antennas) at 30 MS/s over serial LVDS,
delays each input by whole samples, channelizes it with a 4-tap polyphase
filter and a 1024-point FFT into 512 bins every 34.13 us, weights every bin
with phasors that carry the fractional delay and the fringe, and forms four
beams per polarization. The beams leave as 8+8-bit words in CRC-32 frames on
six forwarded-clock LVDS lanes. A calibration correlator integrates every
input against a reference per bin, a transient buffer records four inputs
into a HyperRAM ring, and a gigabit RGMII port carries a register protocol
with sessions and replay, correlator dumps and transient readout. A clock
supervisor keeps the host port up through station clock loss and holds the
datapath on a holdover reference. The datapath runs at 120 MHz, locked to
the 30 MHz station clock.

The reference manual is in `doc/` (reStructuredText, start at
`doc/index.rst`). The bit-exact contract of every rounding is
`doc/formats.rst`, and the C++ model in `model/` implements it.

## Test command

`.ci/run` installs what it needs and runs:

    make -j4 ci

This lints the RTL, runs the model tests, every unit testbench in Verilator
and Icarus, the development checks, the primitive model tests, the register
and I/O timing checks, the structural clock-crossing check, the document
check, the planted faults, the hold probe, the short top-level suite, Yosys
synthesis of the whole design and nextpnr packing. `.ci/run` took 15.9 min
on a clean clone of the release commit `0e1d075` with an empty HOME ("93
passed, 0 failed"), with the release place and route, coverage and netlist
runs beside it.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr-seeds` | synthesis, place and route on seeds 1 to 4 side by side, summary of every clock, crossing, routed I/O figure, HyperRAM capture window and the station clock sample |
| `make bitstream` | synthesis, place and route of the committed seed and ecppack |
| `make coverage` | every case of the full top-level suite with Verilator line coverage, merged, figure per unit, fails under 90% |
| `make netlist-smoke` | the short top-level case on the synthesized netlist with primitive models, and on a netlist with one planted fault |
| `make tbtop-full`, `make tbtop-icarus` | every top-level scenario, and the four-state run with its planted unknown outputs |
| `make tbtop-corner` | the phasor commit and reset cases and the block read cases alone |
| `make tbtop-gaps`, `make tbtop-gaps-planted` | the gap cases alone on their small-ring, early-ADC and short-second builds |
| `make long-beam`, `long-dump`, `long-correlator`, `long-transient` | the full-length runs: 300 spectra of the beam path, a full correlator dump and transient readout over the host port, the one-second integration, a full ring wrap at 120 MB/s |
| `make model-long` | model coherence sweep and one-second correlation |
| `make phasor-sweep` | worst-case phasor state error over the full delay and fringe range |
| `make model` | the Murphi models of the host protocol and the crossing handshake (needs the Debian package rumur) |
| `make *-ooc` | each unit placed and routed out of context at 160 MHz (167 MHz for clk_eth units) |
| `make io-paths IO_RUN=folder` | the routed I/O figures and crossing nets of an earlier run, again |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed. Every stage that takes long is redone only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, `rtl/top/tile_top.sv` at the top, generated tables in `rtl/tables/` |
| `constraints/` | `tile.lpf`, every port with its pin and I/O standard; the crossing bounds, I/O windows and crossing rules that the run summary and `make cdc-check` read |
| `model/` | bit-exact C++ model, vector tools, model tests and long runs |
| `protocol/` | Murphi models of the host protocol and the register crossing handshake |
| `tb/` | unit and top-level testbenches, shared primitive and far-side device models in `tb/common/` |
| `tests/cases/` | test inputs written by the project, the fault table in `tests/faults.tsv` |
| `flow/` | out-of-context and full-device flows, report summary, structural crossing check, placement picture |
| `scripts/` | pin check, table generators, host and frame libraries, planted faults |
| `doc/` | reference manual |
| `runs/` | short records of runs that decided something |

## Release 1.1

Release 1.1 repairs five RTL defects of release 1.0 (commit `25f16ae`) in
one change of the RTL, `48c292d`, and lays the image out anew: an aborted
short pass of the phasor evaluator gave spectrum n0 mixed coarse delays
(DR-39), a block read released before its end check returned data (DR-40),
an unaligned block read of an unfrozen window got NOT_FROZEN (DR-41), a
short clk_dp reset tripped the phasor seed assertion (DR-42), and the
capture and supervisor status crossed into clk_dp without a coherent scheme
(DR-43). Each repair has tests that fail on the release 1.0 RTL and pass on
the repaired RTL (`runs/repairs-1.1.md`), and `make cdc-check` checks the
structure of every clock crossing in CI. No ECO was made, so no ECO script
belongs to this release.

Release 1.1 is commit `0e1d075`. Its release runs were made on that commit
from clean clones with empty build folders and are recorded in
`runs/release-1.1.md`; commits after it change only `doc/`, `runs/` and
`README.md`. A first attempt on `3c3ac8c` was laid out and run in full, but
CI on it failed in the correlator unit testbench, and the correlator's
frozen flag was put back before the runs were repeated
(`runs/pnr-full-17.md`). The figures below come from the runs on
`0e1d075`.

| Sign-off bar | Status | Figure and record |
|---|---|---|
| CI: lint, self-checking top-level testbench, synthesis and pack | met | `.ci/run` on a clean clone of `0e1d075`, empty HOME: 93 passed, 0 failed in 15.9 min |
| nextpnr meets every clock, hold too, on the committed seed and one of three others, all four reported | met | committed seed 2: clk_dp 137.48, clk_eth 142.80, clk_hr 138.60, clk_cap_l 126.98, clk_cap_r 128.30, clk_rwds 368.46, RXC 211.64 MHz; seeds 1 and 3 meet every clock too (clk_dp 133.35 and 125.28, clk_eth 154.27 and 138.20 MHz); seed 4 misses clk_dp (115.41 MHz); no hold violation on any seed (`runs/pnr-full-18.md`) |
| every port has its pin and I/O standard | met | `make io-pins`, in CI |
| every clock crossing listed, synchronized and bounded in the routed delays | met | `make cdc-check` in CI finds a row of `constraints/cdc_rules.tsv` with its synchronizer for each of 937 crossing endpoint bits; every clock pair of every seed has a row of `constraints/crossings.tsv` within its bound; `doc/clocks.rst`, Clock crossings |
| each external interface has a timing budget, assumed figures marked | met, on assumed figures | `doc/io_timing.rst`; routed figures checked per seed from `constraints/io_windows.tsv` |
| top-level testbench covers 90% of the RTL's lines | met | 96.8% of 4,723 lines, every unit at 92.0% or above, 86 cases passed (`make coverage`, `doc/verification.rst`, `runs/coverage.md`) |
| smoke test passes on the synthesized netlist | met | `make netlist-smoke`: `short` bit-exact on the synthesized netlist (with the testbench quiet time) in 602 s, latency 69,809.3 ns as in RTL; the planted netlist fails it with 6 data errors (`runs/netlist-smoke.md`) |
| short four-state run shows no unknown control output after reset | met | `make tbtop-icarus`: four-state and six planted groups, 7 passed (`runs/four-state.md`) |
| bitstream packs | met | `make bitstream` on seed 2: 1,390,982 bytes |
| full-length runs in Verilator show the stated rates | met | 300 spectra at 30 MS/s per input, 2,400 frames bit-exact, payload 1.920000 Gb/s, FIFO peaks 2 of 8, 182 of 256, 37 of 40; correlator second (29,297 spectra, 65,553 checks); full ring wrap at 120 MB/s; full dumps over the host port (`runs/long-runs.md`, `runs/release-1.1.md`) |
| hand-off: pin and bank plan, clock and reset plan, floorplan | met | `doc/pins.rst`, `doc/clocks.rst` with `doc/resets.rst`, `doc/floorplan.rst` (seed 2 of the eighteenth run) |
| ports and registers specified in `doc/interface.rst`, with the outcome where requests meet | met | every register checked against the RTL and the benches in CI (`make interface-check`) |

### Met

- Beams match the bit-exact model bit for bit in every top-level case, with
  noise, a common component, programmed delays and drifting LO phase, stalls,
  errors, resets and drifting clocks (`doc/verification.rst`), including a
  commit that a spectrum start aborts and the shortest host reset of clk_dp.
- Coherence loss within 0.1 dB over the full delay and fringe-rate range:
  worst 0.0150 dB (`runs/model-coherence.md`); one-second correlation
  recovers every programmed delay within 0.0046 sample against 0.02
  (`runs/model-correlation.md`); phasor state error below one LSB of the
  16-bit weight: worst 0.327 LSB (`runs/phasor-sweep.md`).
- Latency from the last sample of a spectrum at the ADC pins to the end of
  its last frame: 69.81 us in every top-level run against 200 us, the same
  on every start (69,809.3 ns in all 300 spectra of `make long-beam` and in
  all 60 runs of `make coverage`).
- Frames are marked invalid within one spectrum when the station clock or
  PPS drops, the host port stays up, and the tile resumes bit-exact on the
  next armed PPS without a reload (top-level PPS and station clock cases).
- Every unit of the image is built into `tile_top`, each with a unit
  testbench written from its chapter apart from its RTL, passing in
  Verilator and Icarus.
- HyperRAM reads run at 100 MHz in whole bursts with the capture on RWDS;
  the whole frozen ring reads out in 0.308 s (`runs/hyperram-read-capture.md`).
- A block read that does not complete returns zeros, and an unaligned one is
  BAD_ADDRESS in every state (`block-read-*`, `make host-dev`).
- Host protocol and the crossing handshake model-checked in Murphi
  (`runs/model-murphi.md`).
- Utilization: 42,285 TRELLIS_COMB, 44,084 TRELLIS_FF, 147 DP16KD of 208
  and 106 MULT18X18D of 156 on the committed seed (`runs/pnr-full-18.md`),
  against about 46,000 LUTs, 148 RAMs and 106 multipliers in the unit
  table.
- CI plants the faults of `tests/faults.tsv` (one in the constraints, the
  others in the RTL) and each active one is caught by its check.

### Open

- Seed 4 of the release run misses clk_dp (known issue 1).
- The known issues below, which hold every missed target, weak figure and
  unchecked assumption.

## Known issues

Each entry says what is missed, skipped or weak, and why.

1. Timing margin: the release run meets every clock on the committed seed 2
   and on seeds 1 and 3, but seed 4 misses clk_dp at 115.41 MHz on the
   phasor evaluator's decision at a spectrum start into `delay_next`
   (8.66 ns, 7.19 ns of it route), so the run summary of the four seeds
   fails on that line (`runs/pnr-full-18.md`). In the first release attempt
   seed 4 missed on the correlator's spectrum decision and seed 1 did not
   leave the placer's legalisation (`runs/pnr-full-17.md`). Registering the
   evaluator's and the correlator's decisions and the decode of `dp_regs`
   into its words (0.98 ns of slack on one seed) are the next steps and
   were not made, because the repairs of release 1.1 allowed no other
   change of the RTL. nextpnr reports one path per clock, so a path behind
   the worst is seen only in a later run. The committed seed moved from 4
   to 2.
2. Hold is claimed only for what nextpnr-ecp5 0.11.1 checks: every clocked
   endpoint with minimum delays and the speed 8 hold times, global clock
   networks taken as ideal. Global clock skew is not reported or checked,
   nextpnr prints no hold slack without a violation, and for clocks derived
   through logic it adds the clock-to-clock delay with the wrong sign
   (`runs/hold-probe.md`). The tile has no clock derived through logic.
3. nextpnr 0.11.1 gives global and edge clock networks zero delay. Every
   I/O budget that depends on a clock insertion (station clock sampling,
   RGMII receive, the HyperRAM read capture's DCCA network G) uses an
   assumed figure, and the run summary checks only the routed parts.
4. The HyperRAM read capture at 100 MHz (second attempt, DR-29 to DR-34 and
   DR-38) closes on assumed figures only: the global network delay of
   `clk_rwds` (1.6 to 2.4 ns), a corner factor of 0.6 to 1.0 on every on-
   chip delay, the 25 ps DELAYG tap, RWDS-to-DQ skew of ±0.8 ns and tCKD of
   1.0 to 5.5 ns. On the release run the routed conditions leave 0.108 ns
   (hold) and 0.090 ns (setup) on every seed. The tap count must be
   confirmed by a sweep on a board at both temperature limits. The pull-down
   decay of RWDS after a reset is not simulated, and whether the fitted part
   pauses RWDS at a row boundary inside a linear burst is a data sheet
   question.
5. The whole frozen ring reads out in about 0.31 s over the host port
   (53.0 us per 361-word block in simulation, scaled to 5,811 blocks),
   against 0.076 s for the reply frames alone at one gigabit: the bridge's
   one access per word (about 36 MB/s) sets the rate, and a burst path in
   the bridge is not built. A full correlator dump takes 5.6 ms against
   1.2 ms at the gigabit rate for the same reason.
6. LUT budgets: the phasor generator uses 6,749 LUTs against about 6,000
   (`runs/ooc-phasor.md`), and the Ethernet stack with the register bridge
   about 5,800 against 3,500 (`doc/budgets.rst`, section Resources).
7. EBR budget: the coarse-delay rings take 48 EBR plus 2 for the
   coefficients against 44 for capture, coarse delay and filter; the device
   uses 147 of 208 EBR.
8. The beam link sits in bank 3, not bank 2 as the plan had it (DR-16).
9. RGMII receive (0.595 ns worst case) rests on an assumed RXC insertion of
   1.75 ±0.4 ns. RGMII transmit (0.416 ns) rests on assumed PLL output
   phase error (±0.1 ns), skew between two global trees (±0.15 ns), duty
   cycle (±0.1 ns) and the receiver's 1.0 ns setup and hold, taken from the
   RGMII standard as remembered, not read here. The PHY delay-mode words
   (DP83867 RGMIICTL 0x00D0) come from public driver code and must be
   confirmed with the fitted part; the PHY model ignores those registers,
   and frames in the first 1.3 ms after a PHY reset may fail their FCS.
10. `PPS_LAG` (10) is set from the testbench's ADC latency of 8 clocks and
    its PPS placement; the board's ADC latency and PPS timing (a lead of 3
    to 13 ns) are assumed.
11. Capture training: the rule that the second ADC never ends later in the
    word than the first (DR-35) depends on which eye copy the first ADC
    takes, which on a board depends on the edge-clock insertion against the
    DELAYF path, unmeasured; a real board could trip error code 7 without
    need, and a side that fails with code 7 stays failed until a new start
    or a capture reset. The joined-eye centre depends on the assumed 25 ps
    tap. The DELAYF tap, the CLKDIVF slip per ALIGNWD pulse and the nominal
    write phase come from the project's own primitive models.
12. The clk_dp access hold (DR-37) is sized for the simulation PLL: a real
    PLL that relocks in more than about 22 us turns held accesses into
    TIMEOUT, a held operation stalls the executor for up to 32.8 us, an
    access in flight at the switch (up to 92 ns) assumes clk_dp stays
    within its closed frequency, and accesses in the 104 to 136 ns before a
    stopped station clock is detected are not held.
13. DOMAIN_RESET bit 4 resets the whole MAC, transmit side included. A host
    that sets it without clearing it in the same request loses the port
    until power-on or a loss of local lock (stated in `doc/interface.rst`).
    A host write of ADC_SPI_DATA in the cycle a read transfer ends is
    overwritten by the read data.
14. The host protocol's reset rule assumes that the network delivers or
    drops every datagram within 1 s and that a host stops retrying an open
    after 1 s; the two-host configuration with a reset is checked as two
    separate model runs.
15. Fault table rows 2, 3, 9, 12, 13, 16 and 17 are equivalent faults and
    stay listed. Rows 12 to 18 were run before the table that holds them
    was committed.
16. ADC serial port, PHY and HyperRAM figures in the board and transient
    chapters are assumed (register map, chip identity, 10 ms PHY reset, PHY
    address 1, device timing), and the far-side models are the project's own
    reading of those devices. No output sets a drive strength, only the
    straps use a pull, and `phy_reset_n` and two LEDs come from LUTs or PLL
    lock outputs. With routed delays the ADC must drive SDIO within 35 ns of
    the falling SCLK edge, where the board control chapter says about 40 ns.
17. The supervisor judges a returning station clock on its last 1 ms
    measurement, and SUPERVISOR_RETURN must be at least two gates (supervisor
    chapter). The top-level bench writes SUPERVISOR_RETURN 0 so that the
    supervisor returns after its first gate, which that rule forbids for a
    host; its station clock cases pass, but they do not show the rule itself.
18. The re-arm cases at 100.7 us and 99.7 us both give exact frames, because
    the derived bound is 82.8 us; the edge of the 100 us rule itself cannot
    be seen from the ports.
19. The validity window uses the largest coarse delay (255), so some
    spectra at small delays are marked invalid although every sample they
    read was clean.
20. The top-level bench reads internal signals for its reports (removed by
    `PORTS_ONLY`), and `transient-overflow` and `transient-drain` force
    signals inside the transient buffer, because overflow and the drain
    time-out cannot be caused from the ports; those two cannot run on a
    netlist. The long runs read FIFO levels from inside the tile, and their
    clocks never drift against each other.
21. The netlist smoke test synthesizes with `QUIET_CYCLES` = 1,000 (the
    testbench's quiet time) instead of 2 s, so it is the flow's command with
    one parameter changed, and it runs only the `short` case. The DP16KD
    model reports same-edge reads of a row that the other port writes in the
    host receive and reply memories, the gain memory and the filter rings;
    the model returns old data as the RTL does, but the device result of
    such a read is not defined, and no memory has a written reason why it
    is safe.
22. Coverage: 96.8% of 4,723 lines on the release RTL. Verilator counts 22
    lines of elaboration-time functions as never run, the supervisor's
    lock-failure paths cannot be reached because the PLL model always locks,
    and the host engine's full receive slots are covered by neither bench.
23. The correlator's 36-bit accumulators wrap modulo 2^36 in the RTL, while
    the C++ model stops with an error; no integration can reach the limit
    (correlator chapter, Accumulator range), and the test preloads
    accumulators rather than integrating past 2^32.
24. The phasor evaluator's commit decision at a spectrum start (up to nine
    LUT levels) reached the enables of `delay_next` on seed 3 of the
    fifteenth run. The copy now waits a cycle, but the decision still drives
    the D inputs of the delays and the flag, and nextpnr reports one path per
    clock, so its margin on the release seeds is not known.
25. `doc/pins.rst` tables are not compared with the LPF in CI; they were
    generated from it and checked once.
26. CI took 15.9 min on a clean clone of the release commit with the
    release coverage, netlist and place and route runs beside it, and
    12.5 min on a clean clone of the release record (`e46a835`) with no
    other run on the machine.
27. `make cdc-check` checks the structure of each crossing, not its timing
    or its protocol: the Gray property of a pointer, the reconvergence of
    bits synchronized one by one and how long handshake data are held are
    not checked. Rows that allow logic before a synchronizer (the capture
    command decode, the register targets' `x_ack_ok`, the bridge's read
    data and status, `realign`, the correlator frozen flag and the reset
    chains) rest on their written reasons. The clock meter resets and the
    DELAYF controls are `static` rows.
28. The reset cases `dp-reset-short-0` to `-3` are timed against the host
    engine's write timing, and each fails by design when its reset reaches
    clk_dp more than 0.05 us from its planned time, so a change of that
    timing needs new offsets. An access that fails IN_RESET part-way
    through a block read cannot be caused from the ports and is shown only
    by the host bench; the COUNT_LO read and the PHASOR_STATUS pending bit
    of `commit-abort` were not seen to fail on a bad input.
29. The transient chapter still describes the first 25 MHz read path as
    history, which the reference manual should not, and it was left as it
    is.
