# lumut-bf station tile beamformer

The tile image runs on an LFE5U-85F (speed grade 8, CABGA756). It captures
16 ADC inputs (eight dual-polarization antennas) at 30 MS/s over serial LVDS,
delays each input by whole samples, channelizes it with a 4-tap polyphase
filter and a 1024-point FFT into 512 bins every 34.13 us, weights every bin
with phasors that carry the fractional delay and the fringe, and forms four
beams per polarization. The beams leave as 8+8-bit words in CRC-32 frames on
six forwarded-clock LVDS lanes. A gigabit RGMII port carries a register
protocol with sessions and replay. The datapath runs at 120 MHz, locked to
the 30 MHz station clock.

The reference manual is in `doc/` (reStructuredText, start at
`doc/index.rst`). The bit-exact contract of every rounding is
`doc/formats.rst`, and the C++ model in `model/` implements it.

## Test command

`.ci/run` installs what it needs and runs:

    make -j4 ci

This lints the RTL, runs the model tests, every unit testbench in Verilator
and Icarus, the document check, the planted faults, Yosys synthesis of the
whole design and nextpnr packing. It took 9 min 43 s on a clean clone at
commit `a513002` with an empty HOME (that run of `.ci/run` ended with
"56 passed, 0 failed").

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr-seeds` | synthesis, place and route on seeds 1 to 4 side by side, summary of every clock |
| `make bitstream` | synthesis, place and route of the committed seed (3) and ecppack |
| `make model-long` | model coherence sweep and one-second correlation |
| `make phasor-sweep` | worst-case phasor state error over the full delay and fringe range |
| `make model` | the two Murphi models of the host protocol (needs the Debian package rumur) |
| `make *-ooc` | each unit placed and routed out of context at 160 MHz (167 MHz for clk_eth units) |
| `make tbtop-full` | every top-level scenario |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed. Every stage that takes long is redone only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, `rtl/top/tile_top.sv` at the top, generated tables in `rtl/tables/` |
| `constraints/` | `tile.lpf`, every port with its pin and I/O standard |
| `model/` | bit-exact C++ model, vector tools, model tests and long runs |
| `protocol/` | Murphi models of the host protocol |
| `tb/` | unit and top-level testbenches, shared I/O models in `tb/common/` |
| `tests/cases/` | test inputs written by the project, the fault table in `tests/faults.tsv` |
| `flow/` | out-of-context and full-device flows, report summary, placement picture |
| `scripts/` | pin check, table generators, host and frame libraries, planted faults |
| `doc/` | reference manual |
| `runs/` | short records of runs that decided something |

## Status

Figures below name the record in `runs/` or the test that holds them, and
the commit they come from.

### Met

- Bit-exact model of the beam path, correlator, link frame and transient
  cut, with 15 unit tests against double-precision references, each shown to
  fail on a corrupted reference (`make model-test`, `make model-test-break`).
- Coherence loss within 0.1 dB over coarse delays 0 to 255, residuals to the
  16-sample limit, fringe rates to 5 Hz and the inverted band: worst
  0.0150 dB (`runs/model-coherence.md`, commit `98bd21f`).
- One-second correlation (29,297 spectra) with drifting LO phase recovers
  every programmed delay within 0.0046 sample against 0.02
  (`runs/model-correlation.md`, commit `98bd21f`).
- Phasor state error below one LSB of the 16-bit weight over the full delay
  and fringe range: worst 0.327 LSB, bound 0.616 LSB at R = 9
  (`runs/phasor-sweep.md`, commit `98bd21f`).
- Host protocol model-checked in Murphi before the RTL; both models pass and
  every bad variant fails (`runs/model-murphi.md`).
- The top-level testbench drives the real ports (serial ADC lanes, station
  clock, PPS, RGMII register traffic) and decodes the link: every frame of
  every scenario matches the model bit for bit, with the second ADC of a side
  at 0, 0.5 and 0.9 UI, a full-scale tone, the inverted band, two arm
  seconds, four realignments, eight lone clk_dp resets and station clock
  stops of 150 ns and 1 ms (`make tbtop-full`: 14 passed, 0 failed on
  commit `2c01761`, `doc/verification.rst`).
- Latency from the last sample of a spectrum at the ADC pins to the end of
  its last frame: 69.78 us in the testbench, the same in all ten runs,
  against 200 us (`make tbtop-full`, commit `2c01761`); 70.4 us by the
  budget in `doc/budgets.rst`.
- Every unit meets 160 MHz out of context (167 MHz for clk_eth units) on
  seed 1, see the `runs/ooc-*.md` records.
- Every unit of the beam path, the capture I/O ring, the phasor generator,
  the timebase, the Ethernet port, the register bridge, the datapath decoder
  and the clock supervisor has a unit testbench written from the
  specification separately from the unit's RTL, passing in Verilator and
  Icarus.
- Every port has a pin and an I/O standard, checked against the package
  database (`make io-pins`, sixteen bad cases in `make io-pins-cases`).
- CI plants faults from `tests/faults.tsv` (one in the constraints, four in
  the RTL) and each is caught by its check.

- Full-device place and route meets every clock on the committed seed (3)
  and on seed 4: clk_dp 124.83 and 126.44 MHz against 120 MHz (slack +0.32
  and +0.42 ns), every other clock with margin; every crossing routes within
  the shorter period of its two clocks, and the bitstream packs
  (`runs/pnr-full-4.md`, RTL of commit `8938ded`). Seed 1 misses clk_dp at
  106.84 MHz, and seed 2 had not finished routing.

### Open

- Hold is not claimed (known issue 3). The timing figures above are for the
  RTL of commit `8938ded`; the later change to the automatic capture start
  in clk_eth (`2c01761`) has not been placed and routed.
- The calibration correlator, the transient buffer with its HyperRAM
  controller, and the ADC SPI and PHY MDIO masters are specified but not
  built.
- Release runs not made yet: gate-level smoke test, coverage, and all four
  seeds routed to the end.

## Known issues

Each entry says what is missed, skipped or weak, and why.

1. Full-device timing: the clk_dp slack is small (+0.32 ns on seed 3,
   +0.42 ns on seed 4), seed 1 misses at 106.84 MHz on the datapath
   decoder's window decode into the phasor generator's memory write
   (`runs/pnr-full-4.md`), and the first two runs missed on every seed
   (`runs/pnr-full-1.md`, `runs/pnr-full-2.md`). Each record gives the
   failing path and the fix for the next run; registering the decoder's unit
   strobes is the next one and was not made.
2. The router's last arcs: in each run one or two seeds stalled in the
   router's last few hundred arcs and were stopped, so all four seeds have
   not yet been reported routed. The flow now ends such a seed after 90
   minutes as a failed run.
3. nextpnr-ecp5 prints hold violations only when it finds some. Whether its
   ECP5 timing model checks hold on every path (I/O, clock crossings) was not
   established, so no routed log without such a line is taken as hold met.
4. The clock-crossing paths are listed in `doc/clocks.rst` but not yet
   bounded against the routed delays, and the station clock sampling that
   finds the sample tick relies on two routed delays that nextpnr does not
   report together.
5. LUT budgets: the phasor generator uses 7,064 LUTs against about 6,000
   (`runs/ooc-phasor.md`), and the Ethernet stack with the register bridge
   uses about 5,800 against 3,500 (`runs/ooc-eth.md`, `runs/ooc-host.md`).
6. EBR budget: the 4096-word coarse-delay rings that let the filter read all
   four taps at the current delay take 48 EBR plus 2 for the coefficients,
   against 44 for capture, coarse delay and filter. The device total stays
   below 208 (`doc/budgets.rst`).
7. The beam link sits in bank 3, not bank 2 as the plan had it, because
   nextpnr 0.11.1 gives a bank 2 link and the right capture side the same
   edge clock divider. Bank 3 is a right-side 2.5 V bank, so the board rule
   still holds (DR-16).
8. Supervisor settings SUPERVISOR_GAP and the automatic-return and forced
   holdover bits of the global registers have no effect yet, because the
   supervisor takes only the return time.
9. Two registers each for the tile number (datapath TILE, unused, and the
   link's LINK_TILE, sent in frames) and for the inverted band (datapath
   INVERTED for the frame flag, phasor INVERTED for the LO sign); the host
   must set both inverted bits. `tile_number` of the host port is tied to 0,
   so the default MAC address is the same on every tile until the host sets
   it.
10. A lone capture reset of one side also restarts the training of the other
    side, because the automatic start is common to both sequencers. The
    automatic start waits for the supervisor's STATION state, so capture is
    not trained while the station PLL runs on the holdover reference.
11. No PHY link-loss detection exists yet (no MDIO master), so the MAC
    receive reset comes only from the host bit and the local PLL.
12. The RGMII receive timing rests on assumed PHY and clock insertion
    figures with a 0.04 ns worst-case margin (`doc/ethernet.rst`).
13. `PPS_LAG` (10) is set from the testbench's ADC latency of 8 clocks and its
    PPS placement; the board's ADC latency and PPS timing budget are assumed
    figures still to be confirmed.
14. The multiplier and block RAM primitives have no simulation models here,
    so units that instantiate MULT18X18D simulate a behavioural model with
    the same latency; the synthesized netlist has not been simulated.
15. The DELAYF tap (25 ps), the CLKDIVF slip per ALIGNWD pulse and the
    nominal write phase of 2 come from the project's own primitive models,
    not from hardware. Under Verilator an instant 1 UI step of a whole side
    while running gives scattered bit errors that Icarus does not show,
    which points at the DELAYF model; this case is not in the test list.
16. The host protocol's reset rule assumes that the network delivers or
    drops every datagram within 1 s and that a host stops retrying an open
    after 1 s; the full two-host configuration with a reset did not finish
    in the model checker and is checked as two separate runs.
17. A one-cycle clk_dp reset can end a bridge access with TIMEOUT instead of
    IN_RESET (`make unit-host-short-reset`, outside CI, failing). The
    design's resets last longer, but the protocol chapter sets no minimum
    length.
18. Each register write through the host port takes about 40 clk_eth cycles
    against 12 to 15 in the protocol chapter, and there is no block write.
19. Fault table rows 2 and 3 are equivalent faults and stay listed.
20. The correlator and transient buffer specifications are new design that
    has not had an independent review.
21. The capture unit testbench reaches write phases 2 and 3 only; phases 0
    and 1, the step flag and one station clock start phase per run are not
    exercised, so DR-13 rests on the steady latency.
22. The four MULT18X18D wrapper modules of the filter, FFT, beam lanes and
    phasor generator are near copies of each other.
