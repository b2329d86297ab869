# Phasor generator checks and their failures on bad input

Each check of the phasor generator was run once on a bad input to show that
it fails. All runs were on an uncommitted working tree.

## Model sweep

`make phasor-model-test` runs the sweep on a sample (4.2 million seed
phases, 262,208 phase steps, 20,000 whole spectra) in 7 s. The full sweep
(`make phasor-sweep`) passed with a bound of 0.616 LSB and a largest state
error of 0.327 LSB.

With the reseed interval forced to 40, `phasor_sweep --reseed 40` fails:

```
FAIL state: 1.136 LSB (1.075 per part) over 10240000 states, worst at delta 66917639, bin 280, lane 0
FAIL bound: 2.846 LSB = 0.0184 + 39 x (0.0323 + 0.0347 + 0.0055)
3 passed, 2 failed
```

`make phasor-model-test-break` repeats this in CI. With e held to 16
fractional bits (`--e-bits 16`) the state error is 2.901 LSB and the bound
3.239 LSB. A truncated e (`--e-truncate`) fails the step check (1.224 units
of 2^-20) while the state stays within 0.486 LSB.

## Development check of the RTL

`make phasor-dev` compares 196,608 weights, 160 delays, 6 register reads and
6 spectrum starts with the model, with no unknown output after reset, under
Verilator (22 s) and `make phasor-dev-icarus` under Icarus (51 s). Both
pass. It was bit-exact from the first run of the complete unit. The faults
found on the way were all in pipeline alignment after retiming, and each
showed as a mismatch from the first weight.

| Bad input | Target | Result |
|---|---|---|
| one expected weight flipped (`phasor_vectors --break`) | `phasor-dev-break` | `weights 196607 passed, 1 failed`, FAIL |
| reads 3.5 spectra behind the evaluations (`--late`) | `phasor-dev-drop` | `phasor: seed request dropped, history of spectrum 39612 overwritten`, simulation stopped |
| one sine table entry changed by hand | `phasor-tables-check` | `cmp` reports a difference at line 12, exit 2 |
| an unused signal added to a copy of the lane | lint command of `phasor-lint` | `%Warning-UNUSEDSIGNAL`, exit 1 |

The first Icarus run also failed, on the lane assertion evaluated while the
controls were still unknown in reset, and on `w_delay_limit`, which was
unknown for 12,221 cycles because two per-spectrum flags had no reset. The
assertion now ignores unknown controls and the flags are reset.

## Not checked here

The development check does not reset the unit in mid-spectrum, does not
stall a pass with long register bursts beyond the 768 writes of one bank,
and always gives consecutive counts. The independent unit testbench is
meant to cover these.
