# Ethernet port, out of context at 167 MHz

The unit eth_core (the Ethernet port without its RGMII I/O primitives) was placed and routed out of context with `make eth-ooc`, which runs `OOC_FREQ=167 flow/ooc.sh eth_core eth_core build/eth/ooc` on yosys 0.69 and nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8. The target of 167 MHz is the 125 MHz of clk_eth and clk_eth_rx plus a third. Seeds 2 to 4 were run by calling flow/ooc.sh with `OOC_SEED` set.

## Result

| Run | clk (MHz) | rx_clk (MHz) | TRELLIS_COMB | TRELLIS_FF | Verdict |
|---|---|---|---|---|---|
| first version, seed 1 | 97.5 | 204.7 | 3439 | 1690 | missed |
| final, seed 1 (committed) | 173.3 | 184.1 | 2663 | 1582 | met |
| final, seed 2 | 170.5 | 207.9 | 2663 | 1582 | met |
| final, seed 3 | 180.1 | 192.3 | 2663 | 1582 | met |
| final, seed 4 | 189.3 | 192.5 | 2663 | 1582 | met |

Lines from the final seed 1 run:

```
Info: Max frequency for clock 'rx_clk': 184.09 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'clk': 173.31 MHz (PASS at 167.00 MHz)
```

The synthesized unit has 1755 LUT4, 268 CCU2C, 35 TRELLIS_DPR16X4 and 1582 flip-flops, and uses no EBR and no multiplier. The worst path between the two clocks is a Gray pointer bit at 1.1 ns.

## Cause and fix

The first version missed by 42%. Its transmit path computed the frame byte from one position counter and compared it with the header, payload, pad and FCS bounds on every cycle, so a subtractor and three comparators sat in front of the byte multiplexer. The transmit path was rebuilt as a sequence of segments (preamble, header, body, pad, FCS) with one down counter, and the header was taken from a small table of source and byte for each position. The ARP table went from four entries to two, and the parser range checks were replaced by windows that open and close on single byte positions. That brought the unit to 108.9 MHz and 2670 cells.

Each later run removed the path that the report named, mostly by registering a value one cycle earlier. The figures are for seed 1 unless marked.

| Step | clk (MHz) | Path removed |
|---|---|---|
| counter update split into pick, read and write | 113.0 | pending mask through RAM read and 32-bit add |
| header table registered one byte ahead | 148.8 | header index through table and multiplexers |
| UDP accept decided on the last header byte | 155.4 | index 42 decode into the accept condition |
| ARP match registered before the write | 158.8 | address compare into entry write enables |
| UDP checksum addend registered | 144.4 | addend multiplexer into the 28-bit sum |
| echo buffer read a byte ahead | 165.3 | distributed RAM read into the byte multiplexer |
| IP header word registered before the sum | 156.5 | word multiplexer into the header sum |
| end of datagram flagged one byte ahead | 161.3 | 17-bit equality into the window flag |
| counter increment only every other cycle | 168.5 | RAM read, add and RAM write in one cycle |
| parser window flags given a reset, a functional fix and not a timing step | 165.4 | |
| header byte registered, table read two bytes ahead | 168.1, seed 2 166.4 | picked field byte into the segment multiplexer |
| parser input registered, address bytes compared on the way in | 172.2, seed 2 152.4 | FIFO data through address compare and index decode |
| last byte of a segment and ARP wait end registered | 176.7, seed 2 167.4 | segment counter compare into the abort and event logic |
| echo checksum update split over two bytes | 173.3, seed 2 170.5 | three chained adders |

Runs on one seed scatter by about 10 MHz from placement alone, as the drops at the addend step and at seed 2 show, so the order of the steps says more than each figure. The remaining worst paths are the header byte multiplexer in clk_eth (into `header_held`) and, in clk_eth_rx, the frame length compare of the receive MAC into the FIFO write data.

## Not checked

The margin on seed 2 is 2%. The out-of-context run reports setup only, so hold was not checked here. The RGMII pins, their DDR registers and delay lines are not in this unit. Their timing is the paper budget in the specification chapter of the Ethernet port, which rests on assumed PHY and board figures. The full design with pins has not been placed in this run.
