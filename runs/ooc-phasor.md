# Out-of-context timing of the phasor generator

The module `phasor_gen` (polynomial memory, evaluator, seed unit, scheduler
and eight recursion lanes) was placed and routed alone with `flow/ooc.sh` at
160 MHz, seed 1, by `make phasor-ooc`. The final run meets 160 MHz with
176.2 MHz. All runs were made on an uncommitted working tree (HEAD
393adad19d771d882b8c53d988f3e81723a5d663 for the last one).

## Runs

The first run reached 91.3 MHz. The two 10 x 11 fabric products of the seed
unit summed five masked rows in one cycle, four carry chains in series.
They became a tree of two-input sums with a register after each level, which
added two cycles to the seed unit.

```
Info:   clk-to-q  0.40  0.40 Source sched.seed_unit.angle_short_TRELLIS_FF_Q_4.Q
Info: 4.09 ns logic, 6.87 ns routing
Warning: Max frequency for clock 'clk': 91.27 MHz (FAIL at 160.00 MHz)
```

The same change split the history read of the scheduler, the phase product
k * delta, the operand adders of the seed unit and the evaluation start into
shorter stages, and gave every lane its own copy of the lane controls. The
second run reached 162.1 MHz. Its path began at the block RAM output, whose
clock-to-output time without the output register is 4.1 ns, and went through
two LUTs of the register read multiplexer.

```
Info:   clk-to-q  4.10  4.10 Source poly_ram.slice[3].mem.0.0.DOA0
Info: 4.46 ns logic, 1.71 ns routing
Info: Max frequency for clock 'clk': 162.10 MHz (PASS at 160.00 MHz)
```

The register read now passes one LUT before its register. The third run fell
to 155.8 MHz on the port A address of the evaluator, decoded from its state
through an adder and the host multiplexer in six LUTs. The address is now
registered a step ahead, and the memory layout was changed so that no
address needs an adder (bank, term and pair as bit fields, the history in
the unused terms 6 and 7).

```
Info:   clk-to-q  0.40  0.40 Source eval.step_TRELLIS_FF_Q_1.Q
Info: 1.68 ns logic, 4.74 ns routing
Warning: Max frequency for clock 'clk': 155.84 MHz (FAIL at 160.00 MHz)
```

The fourth run reached 164.8 MHz. Yosys had moved the sine table of the seed
unit in front of its input register, so the last adder of the phase and the
table lookup shared one cycle. A register between the scheduler and the seed
unit stops this, at one more cycle of latency (PHASOR_LATENCY 28).

```
Info:   clk-to-q  0.40  0.40 Source sched.sum_ab_TRELLIS_FF_Q_3.Q
Info: 2.18 ns logic, 3.89 ns routing
Info: Max frequency for clock 'clk': 164.83 MHz (PASS at 160.00 MHz)
```

The fifth run meets the target. The worst path is now in the evaluator, from
the coarse delay through the residual clamp into the history word, which is
used once per pair.

```
Info:   clk-to-q  0.40  0.40 Source eval.delay_next[0]_TRELLIS_FF_Q_52.Q
Info: 2.22 ns logic, 3.46 ns routing
Info: Max frequency for clock 'clk': 176.23 MHz (PASS at 160.00 MHz)
```

| Run | fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 91.3 | 6,663 | 16,136 | 4 | 26 |
| 2 | 162.1 | 7,274 | 16,943 | 4 | 26 |
| 3 | 155.8 | 7,273 | 16,975 | 4 | 26 |
| 4 | 164.8 | 7,276 | 17,019 | 4 | 26 |
| 5 | 176.2 | 7,064 | 17,068 | 4 | 26 |

## Against the unit budget

The unit table allows 4 block RAMs, 26 multipliers and about 6,000 LUTs. The
RAMs and multipliers are at the budget. The LUT count of 7,064 is 18% over.
Yosys counts 3,450 LUT4 and 1,534 CCU2C for the whole unit. The eight lanes
take about 3,200 LUT equivalents, the seed unit 1,430 (of which the two
quarter-wave table reads take about 390 and the two fabric products about
500), the scheduler 800 (the k * delta product about 540) and the evaluator
850. The registers number 17,068, 20% of the device, most of them in the
lanes (1,667 each).

## Not checked

Only seed 1 was run. Input and output ports are not timed out of context,
so the register bus decode, which reaches the block RAM address from
`reg_addr` in two LUTs, is timed only in the full design.
