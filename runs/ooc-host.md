# Out-of-context timing of the host port

The unit top `host_port` (protocol engine, bridge, global registers and both
handshake targets) was synthesized and placed alone with `flow/ooc.sh` at
167 MHz, which is clk_eth (125 MHz) plus a third. clk_dp and clk_hr are
constrained at the same figure, so their margins here are larger than the
check needs.

```
make host-ooc
OOC_SEED=2 OOC_FREQ=167 flow/ooc.sh host_port host_port build/host/ooc_seed2 <the same files>
OOC_SEED=3 OOC_FREQ=167 flow/ooc.sh host_port host_port build/host/ooc_seed3 <the same files>
```

## Result

The final RTL meets 167 MHz on all three clocks with seeds 1, 2 and 3.
Seed 1 has 0.5% margin on clk_eth.

| Seed | clk_eth (MHz) | clk_dp (MHz) | clk_hr (MHz) |
|---|---|---|---|
| 1 (`make host-ooc`) | 167.8 | 306.9 | 304.6 |
| 2 | 179.4 | 298.8 | 294.7 |
| 3 | 178.2 | 290.4 | 263.6 |

```
Info: Max frequency for clock 'clk_eth': 167.76 MHz (PASS at 167.00 MHz)
Info: Max delay posedge clk_eth -> posedge clk_dp : 2.21 ns
Info: Max delay posedge clk_eth -> posedge clk_hr : 2.38 ns
Info: Max delay posedge clk_dp  -> posedge clk_eth: 1.44 ns
Info: Max delay posedge clk_hr  -> posedge clk_eth: 1.25 ns
```

The remaining critical path of seed 1 runs from the decision register
through the transmit fields to the operation fetch counter (5.96 ns).

## Cause and fix

The first run reached 124.1 MHz on clk_eth. The critical paths were, in
turn, logic put behind a memory or a wide compare in the same cycle as a
state change. Each was moved to a registered stage of its own.

* The block read window check (a 33-bit add and two magnitude compares)
  got its own cycle. It then became equality compares on the upper
  address bits, because the windows are aligned blocks.
* The opcode test on the receive buffer output now reads a second
  register stage, since the EBR output has a 4.26 ns clock-to-output
  without it. The reply buffer read for the transmitter got the same
  stage and a deeper output queue.
* The bridge registers its address decode before the handshake sources.
* The global register read decodes the address in the first read cycle
  and selects in the second.
* The executor compares the request with the session registers in one
  cycle and decides in the next. The action on the decision has its own
  state after the transmitter wait.
* Compares that ended a loop (operations left, words left, bytes to issue,
  access time-out) were replaced by flags computed a cycle earlier.
* The receive parser uses a stored flag for the end of the header and the
  stored opcode class. It adds a per-operation increment computed four
  bytes before the end of the operation.

Each step moves the access latency by at most one cycle, and the
development cases passed under Icarus and Verilator after each change.

While the reply length adder was reworked, it was found to drop bit 15 of
the block read word count. A block read of 32,768 words or more would have
passed the length check and overrun the reply buffer. The parser now marks
a block read of more than 361 words malformed, and the errors case sends
one with 32,768 words.

| Step | clk_eth (MHz) | Critical path after the step |
|---|---|---|
| first run | 124.1 | block read end address, add and compare |
| window check in its own cycle, sequence compare precomputed | 133.4 | receive buffer output to fetch length |
| second read stage on the receive buffer | 128.6 | address decode into the handshake source |
| bridge decode registered | 144.4 | reply buffer output into the transmit queue |
| second read stage on the reply buffer | 127.2 | global register read mux |
| global read split over two cycles | 143.8 | decision to transmit fields and fetch start |
| action on the decision in its own state | 156.7 | transmit issue compare |
| issue end flag | 154.5 | session compares in the decision |
| compare cycle before the decision | 157.3 | window compares |
| aligned window compares, registered | 160.6 | operation length from the incoming byte |
| stored opcode for the operation length | 167.3 | time-out compare and read data gating |
| time-out flag, read data not gated | 155.2 | operations-left compare |
| last-operation and last-word flags | 157.7 | header position compare on the receive side |
| stored past-header flag | 161.7 | opcode class into the reply length adder |
| end flags in the executor, op class and increment in the parser, seed 1 | 167.8 | decision to fetch counter |

The figures move by several MHz between runs with the same seed, because
each change also moves the placement. One step that met the target once
(167.3 MHz) fell to 155.2 MHz on the next change, so a single seed is not
taken as closure.

## Utilization

| Cell | Used |
|---|---|
| TRELLIS_COMB (LUT4 and carry) | 3,096 |
| TRELLIS_FF | 2,647 |
| DP16KD | 3 |
| TRELLIS_RAMW | 42 |

The three EBRs are the two receive slots and the reply buffer. The
requirements give 3,500 LUTs and 4 RAMs to the whole host port with the
Ethernet stack, and this unit alone takes 3,096 LUT4 cells, so the budget
is likely to be exceeded once the stack is added.

## Not checked

The unit was placed alone without the Ethernet stack or the rest of the
tile, and clock-crossing paths between clk_eth and the target domains are
reported by nextpnr but not bounded here. Their routed delays must be
checked at full-design closure (Architecture, Clock crossings).
