Floorplan
=========

The placement is left to nextpnr-ecp5 except in one place. The I/O pins
(``constraints/tile.lpf``) and the three PLLs, which carry their sites as
``BEL`` attributes in ``io_clocks``, are fixed, and the dividers, edge clock
buffers and global buffers follow from them. The pre-place script
``flow/hyperram_capture_place.py`` binds the two HyperRAM read capture flops
of every DQ bit in the logic tiles directly above its pin (rows 93 and 92)
and keeps the word file, its pointer and ``primed`` in X 100 to 108, Y 92 to
93. The read capture budget depends on the route from each pin to its flops
(transient buffer chapter, Capture on RWDS), and the twelfth full run missed
it on one seed with the placer's own choice (``runs/io-timing.md``). No
other region is used.

The unit table below describes the committed seed 2 of the eighteenth full
run (``runs/pnr-full-18.md``, release 1.1), drawn in
``runs/pnr-full-18-placement.png`` by ``flow/placement_png.py``. The routed
design is a build output and is not committed. The table is produced from
it by

.. code-block:: sh

   python3 scripts/floorplan_report.py build/full/seed2/routed.json --primitives

Coordinates are nextpnr tile coordinates. X runs from 0 on the left edge to
126 on the right edge, and Y from 0 on the top edge to 95 on the bottom edge.

Device frame
------------

==============================  ===================  ==================================================
Resource                        Position             Use
==============================  ===================  ==================================================
bank 0 (top)                    Y 0, X 4 to 65       local oscillator (X 4), LEDs
bank 1 (top)                    Y 0, X 69 to 121     RGMII, MDC, MDIO, PHY reset (X 71 to 92)
bank 7 (left)                   X 0, Y 11 to 44      ADC serial port, spare pairs, straps (Y 14 to 26)
bank 6 (left)                   X 0, Y 47 to 92      ADC 0 and ADC 1 (Y 47 to 65)
bank 2 (right)                  X 126, Y 11 to 44    station clock and PPS (Y 11)
bank 3 (right)                  X 126, Y 47 to 92    ADC 2 and ADC 3 (Y 47 to 65), link (Y 68 to 86)
bank 4 (bottom)                 Y 95, X 96 to 121    HyperRAM (X 96 to 110)
EHXPLL_UL                       X 1, Y 4             local PLL, next to the oscillator pin
EHXPLL_UR                       X 125, Y 4           station PLL, next to the station clock pin
EHXPLL_LL                       X 2, Y 94            holdover PLL
edge clocks and dividers, left  X 0, Y 46 to 47      bank 6 ECLK0 and CLKDIV_L0, ``clk_cap_l``
edge clocks and dividers,       X 126, Y 46 to 47    bank 3 ECLK0 and CLKDIV_R0 (link, ``clk_dp``),
right                                                ECLK1 and CLKDIV_R1 (``clk_cap_r``)
global buffers                  X 3 Y 46, X 123 Y    ``clk_cap_l`` on the left, ``clk_dp`` and
                                46, X 67 Y 0         ``clk_cap_r`` on the right, ``clk_eth``, ``clk_hr``,
                                                     ``clk_hr_90`` and RXC at the top centre
EBR rows                        Y 22, 46, 70, 82     52 DP16KD sites each, across the width
multiplier rows                 Y 10, 34, 58         52 MULT18X18D sites each, across the width
==============================  ===================  ==================================================

On this device the block RAMs and multipliers lie in rows that cross the
whole die, not in columns. A unit therefore reaches its memories and
multipliers by moving vertically to the nearest row, and the placer
spreads a unit with many of them over several rows.

Units
-----

A unit is the set of cells whose hierarchical name starts with its instance
path. Logic counts TRELLIS_COMB and TRELLIS_FF cells. The core box holds the
middle 80 % of a unit's logic cells along each axis, because a few cells of
every unit are pulled far away by a port or a register slice. The centroid
is the mean position of the logic cells.

=========================  ======  ======  ========  ========  ========  ==============  =============
Unit                       COMB    FF      Core X    Core Y    Centroid  EBR rows        Multiplier
                                                                                         rows
=========================  ======  ======  ========  ========  ========  ==============  =============
phasor generator           6,421   17,340  9-58      12-73     32,42     70 (4)          10, 34, 58 (26)
beam lanes                 4,948   4,069   61-103    33-91     77,57     70, 82 (4)      34, 58 (24)
FFT 0                      3,807   2,798   46-85     12-66     68,50     46, 70 (10)     10, 58 (16)
FFT 1                      3,807   2,798   33-67     4-37      47,17     22, 46 (10)     10, 34 (16)
host port                  3,282   2,698   96-120    19-47     108,31    22 (3)          --
coarse delay and filter    2,569   2,688   7-47      63-85     30,74     70, 82 (50)     58 (16)
Ethernet port              2,433   1,574   87-107    4-26      96,15     --              --
correlator                 1,800   2,204   72-100    48-77     85,63     46 to 82 (32)   58 (8)
transient buffer           1,705   1,429   47-115    76-88     96,82     82 (2)          --
channel memory             1,094   1,298   65-85     21-81     75,34     22 (32)         --
capture right              1,433   776     47-121    53-88     85,69     --              --
capture left               1,429   776     12-94     62-80     51,72     --              --
link framer                1,305   565     87-122    85-92     103,88    --              --
supervisor                 1,202   586     90-115    32-55     102,46    --              --
board control              1,095   596     85-113    36-53     101,44    --              --
datapath registers         480     946     39-104    62-78     85,72     --              --
timebase                   561     502     69-100    75-83     84,78     --              --
link lanes                 0       24      122-124   71-85     123,79    --              --
=========================  ======  ======  ========  ========  ========  ==============  =============

Numbers in parentheses are the blocks of the unit in those rows. The top
level holds a further 2,894 COMB cells, mostly LUTs that yosys named after
top-level nets, spread over the die.

Placement against the banks
---------------------------

The units that talk to pins sit next to their banks. The Ethernet port lies
along the top edge under bank 1, and the supervisor, board control and
register bridge below it on the right, near the RGMII and MDIO pins and the
station clock input of bank 2. The link framer sits in the bottom right
corner beside the link lanes of bank 3, and the transient buffer along the
bottom next to the HyperRAM pins of bank 4, with its FIFO in EBR row 82.
The capture word logic of each side stays at its bank, and the reader of
each side, which runs in ``clk_dp``, is pulled towards the datapath, which
is why the core box of the left side reaches X 94.

The datapath does not follow the split by side of the architecture. The
phasor generator fills the left half between Y 12 and Y 73, because it has
the most registers and no connection to a pin. The coarse delay and filter
take the lower left beside bank 6 and use EBR rows 70 and 82 for their
rings and coefficients. Both FFTs sit in the upper middle, with their
delay lines in EBR rows 22 to 70 and their multipliers in all three
multiplier rows, so neither FFT sits on the side of its ADCs. The channel
memory takes 32 sites of EBR row 22 near the centre, and the beam lanes and
the correlator lie to its right and below it, towards the link framer that
takes the beams.

Closure
-------

On this seed every clock is met (``runs/pnr-full-18.md``). The critical
path of ``clk_dp`` runs from the block RAM of one coarse-delay ring near
X 96 to its read register near X 39, with 7.27 ns against 8.33 ns, most of
it the 4.26 ns clock-to-output time of the DP16KD.

.. code-block:: text

   Info: Critical path report for clock '$glbnet$clk_dp' (posedge -> posedge):
   Info:   clk-to-q  4.26  4.26 Source filter.g_ring[2].u_ring.ring.0.0.DOB1
   Info:    routing  2.71  6.98 Net filter.g_ring[2].u_ring.ring.0.0_DOB1[0] (96,70) -> (39,71)
   Info:      setup  0.00  7.27 Source filter.g_ring[2].u_ring.rd_data_TRELLIS_FF_Q_1.DI
   Info: 4.44 ns logic, 2.83 ns routing

Seed 4 of the same run misses ``clk_dp`` on the phasor evaluator's commit
decision, from its step register through the short pass's decode to the
D input of ``delay_next``, 8.66 ns with 7.19 ns of routing. The run record
gives every seed.
If a later change loses closure, a region that keeps the
channel memory, the FFTs and the beam lanes together is the first step, and
it would be a pre-place script of the flow with its reason.
