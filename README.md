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
whole design and nextpnr packing. It took 9 min 34 s on a clean clone at
commit `e156fb2` (the figure comes from that run of `.ci/run`).

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr-seeds` | synthesis, place and route on seeds 1 to 4 side by side, summary of every clock |
| `make bitstream` | ecppack of the committed seed (1) |
| `make model-long` | model coherence sweep and one-second correlation |
| `make phasor-sweep` | worst-case phasor state error over the full delay and fringe range |
| `make model` | the two Murphi models of the host protocol (rumur) |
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

Figures below name the record in `runs/` that holds them and its commit.

### Met

- Bit-exact model of the beam path, correlator, link frame and transient
  cut, with 15 unit tests against double-precision references, each shown to
  fail on a corrupted reference (`make model-test`, `make model-test-break`).
- Coherence loss within 0.1 dB over coarse delays 0 to 255, residuals to the
  16-sample limit, fringe rates to 5 Hz and the inverted band: worst
  0.0150 dB (`runs/model-coherence.md`).
- One-second correlation (29,297 spectra) with drifting LO phase recovers
  every programmed delay within 0.0046 sample against 0.02
  (`runs/model-correlation.md`).
- Phasor state error below one LSB of the 16-bit weight over the full delay
  and fringe range: worst 0.327 LSB, bound 0.616 LSB at R = 9
  (`runs/phasor-sweep.md`).
- Host protocol model-checked in Murphi before the RTL, both models pass and
  every bad variant fails (`runs/model-murphi.md`).
- Every unit meets 160 MHz out of context (167 MHz for clk_eth units) on
  seed 1, see the `runs/ooc-*.md` records.
- Every unit has an independent testbench that passes bit for bit against the
  model or the specification, in Verilator and Icarus.

### Open

See the known issues below. The whole design has been placed and routed
once; see `runs/pnr-full-1.md`.

## Known issues

Each entry says what is missed, skipped or weak, and why.

1. Full-device timing is not met yet; see `runs/pnr-full-1.md` for the
   figures of the first run and what the next run changes.
2. The top-level testbench (`tb/top/`) is being brought up and is not in CI
   yet. DR-1, DR-3 (at top level), DR-4 (at top level), DR-5 (at top level),
   DR-6, DR-7 and DR-8 therefore stay open in `doc/design_review.rst`.
3. The calibration correlator, the transient buffer with its HyperRAM
   controller, the ADC SPI and PHY MDIO masters are specified but not built.
   Their pins exist and are held idle. The beam lanes' calibration port is
   left open.
4. LUT budgets: the phasor generator uses 7,064 LUTs against about 6,000
   (`runs/ooc-phasor.md`), and the Ethernet stack with the register bridge
   uses about 5,800 against 3,500 (`runs/ooc-eth.md`, `runs/ooc-host.md`).
5. EBR budget: the 4096-word coarse-delay rings that let the filter read all
   four taps at the current delay take 48 EBR plus 2 for the coefficients,
   against 44 for capture, coarse delay and filter. The device total stays
   below 208 (`doc/budgets.rst`).
6. The beam link sits in bank 3, not bank 2 as the plan had it, because
   nextpnr 0.11.1 gives a bank 2 link and the right capture side the same
   edge clock divider. Bank 3 is a right-side 2.5 V bank, so the board rule
   still holds.
7. nextpnr-ecp5 prints hold violations only when it finds some. Whether its
   ECP5 timing model checks hold on every path (I/O, clock crossings) was not
   established, so "no hold violation line" is not taken as hold met.
8. The clock-crossing paths are listed in `doc/clocks.rst` but not yet
   bounded against the routed delays, and the station clock sampling that
   finds the sample tick relies on two routed delays that nextpnr does not
   report together.
9. Supervisor settings SUPERVISOR_GAP, the automatic-return and forced
   holdover bits of the host's global registers have no effect yet, because
   the supervisor takes only the return time. The tile number of the
   datapath decoder (TILE at 0x00_0014) is unused; the link's own LINK_TILE
   register is the one sent in frames. The inverted-band flag is held twice
   (datapath INVERTED for the frame flag, phasor INVERTED for the LO sign),
   and the host must set both.
10. No PHY link-loss detection exists yet (no MDIO master), so the MAC
    receive reset comes only from the host bit and the local PLL.
11. The RGMII receive timing rests on assumed PHY and clock insertion
    figures with a 0.04 ns worst-case margin (`doc/ethernet.rst`).
12. The multiplier and block RAM primitives have no simulation models here,
    so units that instantiate MULT18X18D simulate a behavioural model with
    the same latency; the synthesized netlist has not been simulated.
13. The DELAYF tap (25 ps), the CLKDIVF slip per ALIGNWD pulse and the
    nominal write phase of 2 come from the project's own primitive models,
    not from hardware.
14. The host protocol's reset rule assumes that the network delivers or
    drops every datagram within 1 s and that a host stops retrying an open
    after 1 s; the full two-host configuration with a reset did not finish
    in the model checker and is checked as two separate runs.
15. Fault table rows 2 and 3 are equivalent faults and stay listed.
16. The correlator and transient buffer specifications are new design that
    has not had an independent review.
