Sizes and margins
=================

Every main size of the design and its margin is derived here from the rates
and the unit chapters. The unit chapters hold the detailed arguments, and
this chapter gives the figure, the arithmetic that leads to it and the
chapter that it comes from.

Rates
-----

==========================  ========================  ==========================================
Quantity                    Value                     Arithmetic
==========================  ========================  ==========================================
datapath cycles per sample  4                         120 MHz / 30 MHz
spectrum                    4096 cycles, 34.133 us    1024 samples x 4
beam products               8 complex MACs per cycle  8 beam-pols x 8 antennas x 512 bins / 4096
correlator products         2 complex MACs per cycle  16 inputs x 512 bins / 4096
beam payload                1.92 Gb/s                 8 x 512 x 16 bits / 34.133 us
link capacity               2.88 Gb/s                 6 lanes x 480 Mb/s
transient stream            120 MB/s                  4 inputs x 1 byte x 30 MS/s
transient ring              69.9 ms                   2^23 bytes / 120 MB/s
==========================  ========================  ==========================================

Word widths and rounding
------------------------

The data formats chapter defines every operation. The widths follow from
the bound of each stage's input.

======================  ================  ============================  ========================================
Stage                   Input             Output                        Bound that sets the width
======================  ================  ============================  ========================================
ADC sample                                12 bits
filter accumulator      12 x 18 bits      30 bits                       2048 x 150,592 = 308,412,416 < 2^29
filter output           30 bits           18 bits, ``rnd`` 13           37,648, saturation never reached
FFT word                18 + 18           18 + 18, 1/512 overall        below 106,498 (FFT scaling)
FFT twiddle                               18 + 18, 65,536 is one        table rounded half away from zero
real-pair split         2 x 18 bits       17 + 17, ``rnd`` 2, ``sat``   pre-add of the beam product fits 18 bits
weight                                    16 + 16, Q0.15                recursion state of 24 bits (below)
beam product            17 x 16 complex   34 bits per part              2^16 x 2^15 x 2
beam sum A              8 products        37 bits                       8 x 2^32
B                       37 bits           18 bits, ``rnd`` 12, ``sat``  saturations counted per beam-pol
gain product            18 x 16 unsigned  34 bits                       2^17 x 2^16
beam word y             34 bits           8 + 8, ``rnd`` 14, ``sat``    saturations counted per beam-pol
correlator cut          34 bits           8 + 8, ``rnd`` s_i, ``sat``   s_i = 0 to 31
correlator product      8 x 8 complex     17 bits per part              2 x 128 x 128 = 32,768
correlator accumulator  17 bits           36 bits                       Correlator accumulator (below)
transient sample        12 bits           8 bits, ``rnd`` s, ``sat``    s = 0 to 4
======================  ================  ============================  ========================================

FFT scaling and overflow
------------------------

Stage 0 keeps the full sum and stages 1 to 9 round by one bit, so the
transform is scaled by 1/512. The FFT chapter (section Overflow bound)
bounds the magnitude of every word. An input part of at most B = 37,648
gives a word magnitude of at most ``2*sqrt(2)*B`` = 106,485 after stage 0,
and each later butterfly and twiddle adds at most ``sqrt(2)/2`` of rounding.
Every word stays below 106,498, against 131,071 for 18 bits, so the RTL
needs no saturation. The margin is 23%, and any coefficient set whose
largest four-tap magnitude sum is at most 185,340 (1.414 x 2^17) keeps it.
The committed coefficients have 150,592.

Phasor recursion and seed schedule
----------------------------------

The phasor generator chapter derives R and the widths and bounds the error
of the recursion state. The state is 24 bits per part (Q1.22), the step
e = exp(j delta) - 1 is held with 20 fractional bits (the most that fit the
18-bit multiplier port at the residual limit of 16 samples), and R is 9.

Lane q is reseeded at the bins ``k = q + 1 (mod 9)``, so in every cycle at
most one lane needs a seed. The bins ``k = 0 (mod 9)`` carry the 64 bin-0
seeds and the 64 values of e of the next spectrum::

   8 antennas x 455 bins + 64 + 64 = 3,768 cycles of 4,096

which leaves 328 cycles (8.0%) free. At R = 8 the reseeds alone would take
4,032 cycles and the next spectrum's 128 values would not fit, so R = 9 is
the smallest interval that does. No phasor goes more than R - 1 = 8 steps
from its last seed. The worst state error over the full delay and fringe
range is 0.327 LSB of the 16-bit weight, against a derived bound of
0.616 LSB (``runs/phasor-sweep.md``).

Correlator accumulator
----------------------

One product has parts in [-32,640, 32,768]. A 36-bit accumulator holds
[-2^35, 2^35 - 1], so N spectra never overflow while::

   N x 32,768 <= 2^35 - 1,   N <= 1,048,575

which is 35.8 s. INTEGRATION is therefore 20 bits wide, and a one-second
integration of 29,297 spectra uses 2.8% of the range. The architecture gives
2^18 spectra as the capacity, a conservative figure that the arithmetic
above replaces.

The accumulators are 16 inputs x 512 bins x 2 parts = 16,384 words of 36
bits, exactly 32 DP16KD of 512 x 36.

Register protocol sizes
-----------------------

A reply datagram is at most 1,472 bytes, of which 20 are the header and 8
the operation header. A block read therefore returns at most
``(1472 - 20 - 8) / 4`` = 361 words. A correlator dump of 32,768 words
takes 91 block reads, and a transient dump of 2,097,152 words takes 5,810.

A write operation takes 12 bytes of a request and 8 of its reply, so one
request carries at most ``(1472 - 20) / 12`` = 121 writes, and its reply is
``20 + 121 x 8`` = 988 bytes.

Register upload time
--------------------

A host has one request outstanding, so an upload is a series of exchanges.
Each is a request frame, the execution of its writes and a reply frame. On
the link a frame adds 54 bytes to its UDP payload (preamble and SFD 8,
Ethernet header 14, IPv4 header 20, UDP header 8, FCS 4), and a byte takes
8 ns. The stack hands the payload over as it arrives, so execution starts
about when the request frame ends. A write to clk_dp takes at most 10
clk_eth cycles and a request adds 19 (host register protocol chapter,
section Access time). Both the polynomial shadow bank and the gains are in
clk_dp.

=====================  ===========  ===========  ========================================
Exchange               121 writes   42 writes    Arithmetic for n writes
=====================  ===========  ===========  ========================================
request frame          12.21 us     4.62 us      (20 + 12 n + 54) x 8 ns
execution              9.83 us      3.51 us      (19 + 10 n) x 8 ns
reply frame            8.34 us      3.28 us      (20 + 8 n + 54) x 8 ns
exchange               30.38 us     11.42 us
=====================  ===========  ===========  ========================================

A polynomial set is 64 pairs of 6 terms of 2 words (phasor generator
chapter), and the gains are 4,096 words (beam lanes chapter).

============  ======  =========================  ===========
Upload        Words   Requests                   Time
============  ======  =========================  ===========
polynomials   768     6 of 121 and 1 of 42       193.7 us
gains         4,096   33 of 121 and 1 of 103     1,028.5 us
============  ======  =========================  ===========

The last gain request takes 26.06 us (request 10.48 us, execution 8.39 us,
reply 7.18 us). The two COMMIT words of a polynomial set fit in its last
request. The figures leave out the host's own time between a reply and its
next request, the PHY and cable delays and the few cycles that the stack
takes at each end of a frame. The frames take two thirds of an exchange, so
the link rather than the bridge sets the upload time.

Clock crossings and FIFO depths
-------------------------------

=======================  =======================  ================  =====================================================
Crossing                 Method                   Depth             Margin
=======================  =======================  ================  =====================================================
clk_cap_l, clk_cap_r     FIFO of 97-bit words,    8 words           one word per 3 clk_cap cycles in, one per 4 clk_dp
to clk_dp                Gray pointers                              cycles out, the reader keeps the level at 1 to 3 and
                                                                    flags any other level, 5 words spare
clk_eth_rx to clk_eth    FIFO of bytes, Gray      16 bytes          both 125 MHz at 100 ppm, less than one byte of
                         pointers                                   growth per 1,522-byte frame
clk_dp to clk_hr         FIFO of 32-bit words,    512 words         peak level 40 words (below), 472 words spare, or
                         Gray pointers                              15.7 us of controller stall
clk_eth to clk_dp,       request and acknowledge  one access        timeout of 256 clk_eth cycles (2.05 us)
clk_hr                   toggles, data held
status bits              two flops                                  one bit or Gray code only
=======================  =======================  ================  =====================================================

HyperRAM burst budget
---------------------

The controller writes 128 bytes per burst at 100 MHz, two bytes per clock.
Device figures marked assumed are typical of 64 Mbit HyperRAM parts and must
be confirmed with the data sheet of the fitted device.

=================================================  ======  ==========
Item                                               Clocks  Source
=================================================  ======  ==========
chip select low to the first clock edge            1       assumed
command and address, 6 bytes                       3
initial latency, fixed double at 6 clocks          12      assumed
data, 128 bytes                                    64
chip select hold after the last edge               1       assumed
chip select high between bursts                    2       assumed
controller decision between bursts                 2
total per burst                                    85
=================================================  ======  ==========

A burst takes 850 ns and moves 128 bytes, 150.6 MB/s. The stream brings 128
bytes every 1,066.7 ns (32 ticks), so the controller is busy 79.7% of the
time, a margin of 25%. Chip select is low for 81 clocks, 0.81 us, against
the device's 4 us limit. The controller as built (transient buffer chapter,
section HyperRAM controller) needs 82 cycles per burst with chip select low
for 80, inside this budget.

The FIFO level peaks at the start of a burst's data phase. A burst starts
when the controller sees at least 32 words, and behind the two-flop pointer
synchronizer the real level can then be 33. The 16 clocks (160 ns) of
select, command and latency bring at most 5 more words, and one more can be
in flight in the write pointer, so the peak is 39 words, taken as 40.
During the 64 data clocks the FIFO gives 32 words and receives at most 20,
so the level after a burst is at most 27 and the next burst starts from
below the peak. The FIFO of 512 words leaves 472 words spare, which would
absorb a stall of the controller of 472 x 33.3 ns = 15.7 us. FIFO_PEAK
(transient buffer chapter) shows the level reached in a run.

HyperRAM read capture
---------------------

Reads run at 100 MHz and are captured on the device's RWDS strobe by slice
flops on ``clk_rwds`` (transient buffer chapter, section Capture on RWDS).
Device and board figures marked assumed must be confirmed with the data
sheet of the fitted part and the board layout. Delays inside the FPGA are
the speed 8 figures of the Trellis database and nextpnr, scaled by one
corner factor k for the whole die, with a further on-chip variation between
two paths.

===================================================  ===========  ===========  ===============================
Item                                                 Min (ns)     Max (ns)     Source
===================================================  ===========  ===========  ===============================
half period of CK and RWDS at the device, T_h        4.8          5.2          assumed duty-cycle distortion
device, CK edge to RWDS and DQ (tCKD)                1.0          5.5          assumed, any value per burst
device, RWDS edge to DQ valid (tDSS)                 \-           0.8          assumed
device, DQ held before the next RWDS edge (tDSH)     0.8          \-           assumed
board, RWDS trace against each DQ trace              -0.1         0.1          assumed
input buffer LVCMOS18, PAD to PADDI                  1.145        1.237        Trellis
DELAYG tap, 0 to 127 taps                            0.020        0.030        assumed 25 ps, 20 percent
capture flop setup and hold, slice M input           0, 0.232                  Trellis
R, RWDS INDD to the DCCA input                       routed                    nextpnr
G, DCCA to the capture flops, global network         1.6          2.4          assumed, nextpnr takes 0
r_i, INDD of DQ bit i to its capture flops           routed                    nextpnr
corner factor k of every delay inside the FPGA       0.6          1.0          assumed
on-chip variation of a path                          -5%          +5%          assumed
===================================================  ===========  ===========  ===============================

Let T_s be the time from an RWDS edge at the pins to the moment at which the
capture flops sample DQ, measured at the pins. RWDS and DQ pass the same
input buffer type and a DELAYG each, so only their difference counts, and
tCKD, which shifts RWDS and DQ alike, does not appear::

   T_s = k ((R + G)(1 +- 0.05) - r_i (1 -+ 0.05)) - n tap +- 0.1

where n is ``DQ_DELAY_TAPS`` and 0.1 ns is the largest difference between
two input buffers. A byte is valid at the pins from tDSS plus the board
skew (0.9 ns) after its RWDS edge until 0.9 ns before the next edge, so the
capture needs::

   0.9 + 0 <= T_s <= 4.8 - 0.9 - 0.232,   that is 0.900 <= T_s <= 3.668

T_s is largest at k = 1 with G = 2.4, the shortest r_i and the shortest taps,
and smallest at k = 0.6 with G = 1.6, the longest r_i and the longest taps::

   D_max = 1.05 (R + 2.4) - 0.95 r_min - 0.8 x 0.025 n + 0.1
   D_min = 0.6 (0.95 (R + 1.6) - 1.05 r_max) - 1.2 x 0.025 n - 0.1

Setting D_max <= 3.668 and D_min >= 0.900 turns the two limits into
conditions on the routed figures, in which only the right side depends on
the tap count::

   hold:   1.05 R - 0.95 r_min <= 1.048 + 0.02 n
   setup:  0.57 R - 0.63 r_max >= 0.088 + 0.03 n

Each DQ tap adds 0.02 ns to the hold margin and takes 0.03 ns from the
setup margin, so the two margins together lose 0.01 ns per tap, which is
the uncertainty of the tap itself. Taps on RWDS would move the sample the
other way at the same cost. They stay at zero, because without DQ taps the
hold side is the short one for the placement below.

The pre-place script of the flow binds the two capture flops of every DQ
bit in the logic tiles straight above its own pin. The rising-edge flop is
placed in the first row of tiles (Y93) and the falling-edge flop in the
row above it, because nextpnr allows flops of only one clock edge in a
tile. The word file, the pointer and ``primed`` are kept in those two rows
over the DQ columns. A probe with the bank 4 pins and the tile's PLLs (run
record of the HyperRAM read capture) then routed R = 1.669 ns and r_i from
0.666 to 0.799 ns, the same on seeds 1 to 4. The A pin of each pin pair
routes in 0.666 to 0.668 ns and the B pin in 0.782 to 0.799 ns, so the
remaining spread is set by the pins and not by the placer. With these
figures the margins are:

===  =================  ==================  ===============
n    Hold margin (ns)   Setup margin (ns)   Smaller (ns)
===  =================  ==================  ===============
6    0.048              0.180               0.048
7    0.068              0.150               0.068
8    0.088              0.120               0.088
9    0.108              0.090               0.090
10   0.128              0.060               0.060
===  =================  ==================  ===============

Nine taps give the largest smaller margin, and ``DQ_DELAY_TAPS`` is 9. The
run summary must check these conditions on every seed, with r_min and r_max
over the 16 capture flops:

=========  ==========================================  ============================
Side       Condition on the routed figures (ns)        Margin in T_s
=========  ==========================================  ============================
hold       1.05 R - 0.95 r_min <= 1.228                1.228 less the left side
setup      0.57 R - 0.63 r_max >= 0.358                the left side less 0.358
=========  ==========================================  ============================

On the probe's routing T_s lies from 0.990 to 3.560 ns at the corners. For
R = 1.669 the conditions hold for every r_i from 0.553 to 0.941 ns. Over the
whole window of R (1.4 to 1.9 ns) an r_i outside 0.255 to 1.150 ns misses
one of them whatever R is, which gives the r_i window of the run summary.
The margins rest on the assumed global network delay G and the assumed
corner factor, which nextpnr cannot report, so ``DQ_DELAY_TAPS`` must be
confirmed on the board by a sweep of the taps against read errors at both
temperature limits, as the RGMII receive delay is. The same sweep measures
the real width of the window.

The same figures give the arrival of an RWDS edge at the capture flops,
counted from the clk_hr edge 2.5 ns before the clk_hr_90 edge that launches
the CK edge. With R between 1.4 and 1.9 ns it is at least
2.5 + 0.57 x (0.739 + 1.441 + 1.145 + 1.4 + 1.6) + 1.4 = 7.5 ns and at most
2.5 + 0.743 + 1.734 + 6.3 + 1.237 + 1.05 x (1.9 + 2.4) = 17.0 ns, that is
0.75 to 1.70 cycles. The transient buffer chapter places ``read_gate`` from
these figures. The run summary must therefore also check that R lies from
1.4 to 1.9 ns, that the capture flops take ``clk_rwds`` from the global
network of its DCCA, that the routed delay from ``read_gate`` to the flops
that it enables stays under 5 ns, and that the word file data and pointer
bits reach clk_hr in under 10 ns.

Sampling on several clk_hr phases was worked with the same figures and does
not close. Eight samples per cycle (four PLL outputs, both edges) are
1.25 ns apart, and the sample chosen after the detected RWDS edge lands in
the byte only while the spread of the phase clocks and of the 72 routed
input paths stays under 0.12 ns. The 72 paths of the probe spread over 0.74
to 1.00 ns on seeds 1 to 3, and the phase and global skew alone are assumed
at 0.35 ns. The run record gives the arithmetic.

Writes
^^^^^^

The write budget is in the I/O timing chapter (section HyperRAM write).

Readout time
^^^^^^^^^^^^

A frozen ring of 2,097,152 words takes 5,810 block reads, 5,809 of 361
words and one of 103. A wrapped ring read oldest first, from LAST_ADDR + 4,
is split where the reads cross the last ring word, which costs one block
read more, 5,811. The difference is left out of the times below. Every word after the first of a run is found in the
read buffer, so the clk_hr target answers it 2 cycles after the strobe
(r = 2), and the host register protocol chapter (section Access time) gives
T = 13 to 14 clk_eth cycles, 104 to 112 ns, per word. Before and after the
words the engine spends 19 cycles on the request and about 12 on the frozen
checks.

=====================================  ============  ============  ==========================================
Part of one exchange of 361 words      T = 13        T = 14        Arithmetic
=====================================  ============  ============  ==========================================
request frame                          0.66 us       0.66 us       (20 + 8 + 54) x 8 ns
execution                              37.79 us      40.68 us      (31 + 361 T) x 8 ns
reply frame                            12.21 us      12.21 us      (20 + 8 + 4 x 361 + 54) x 8 ns
exchange                               50.66 us      53.54 us
whole ring, 5,810 exchanges            0.294 s       0.311 s
=====================================  ============  ============  ==========================================

The host's own time between a reply and its next request is left out, as in
the upload times above. The reply frames alone would take 70.9 ms at one
gigabit, so the bridge's one access per word, at about 36 MB/s, now sets the
readout rate. The reader needs one burst of 128 ring words (279 cycles with
the gap) per 13.3 to 14.3 us of host reads, so the HyperRAM is busy about a
fifth of the time. The first attempt answered every word after 71
cycles, T = 99 to 100, and took 1.75 s for the ring.

Link cadence and buffer
-----------------------

A frame is 522 words of 16 bits, 8,352 bits, which is exactly 348 link words
of 24 bits. Eight frames per spectrum give one frame every 512 cycles. A
frame occupies 348 cycles and the idle pattern the other 164, 32% of the
link. The beam lanes deliver a frame's 512 words in 512 cycles, while the
link sends them in 348, so the framer waits START = 176 cycles after the
first beam word. The beam link chapter derives the window 165 to 250 for
START from the buffer of 128 pairs (256 words). START = 176 leaves 11 cycles
against underrun and 74 against overrun.

Latency
-------

The specification's limit is 200 us from the last sample of a spectrum at
the ADC pins to the end of its last frame on the link, identical on every
start. The reference sample is the grid sample ``n*1024 + 1023`` of spectrum
n, counted from the station clock edge on which the ADC takes that sample.
Every term after capture is a fixed number of clk_dp cycles.

==========================================================  ===========  ========  ===========================
Interval                                                    Cycles       us        Chapter
==========================================================  ===========  ========  ===========================
ADC pins to the ring write of the sample                    at most 120  1.0       capture (budget figure)
ring write to the last filter word (4 L0 + 16, L0 = 4)      32           0.27      coarse delay and filter
last filter word to the last FFT word                       4,125        34.38     FFT
FFT outputs to the channel memory, two registers            2            0.02      top level
last FFT word to the last channel word (4,100 + 28)         4,128        34.40     channel memory
last channel word to the last beam word                     24           0.20      beam lanes
last beam word to the last link word of frame 7             19           0.16      beam link
link word register and ODDRX2F                              3            0.03      ports
total                                                       8,453        70.44
==========================================================  ===========  ========  ===========================

The total is 70.4 us against the limit of 200 us, a margin of 129.6 us.
The two registers between the FFTs and the channel memory sit in the top
level, because the FFTs are placed at the sides of the die and the channel
memory in the middle.
The channel memory term uses CHAN_LATENCY = PHASOR_LATENCY = 28, which the
beam lanes need for weight alignment. The beam link term is the first link
word of frame 7 at 183 cycles after its first beam word, plus 347 cycles to
its last link word, less the 511 cycles from the first to the last beam
word of frame 7.

The capture term is the architecture's budget of 1 us. It stays the same
on every start, because the read point of each side is fixed against the
sample tick and a change of the write phase is absorbed by the side base
(coarse delay and filter chapter, and the capture chapter). The timebase
puts spectrum n on the grid from the epoch, so a sample with a given index
leaves on the link at the same cycle after every start.

A programmed coarse delay D makes the filter use samples D older than the
grid. Counted from the oldest sample of the spectrum that reaches the link,
the latency grows by D samples, at most 255 x 33.3 ns = 8.5 us, and stays
below 79 us.

Resources
---------

The customer's unit table against the design. LUT4 is the TRELLIS_COMB count
of nextpnr from the out-of-context run records, and the run is named. Units
without a run record have no LUT figure.

======================================  =========  =========  ==========  ==========  ===========  ====================================
Unit                                    Table LUT  Table RAM  Table mult  Design EBR  Design mult  Design LUT4 (run record)
======================================  =========  =========  ==========  ==========  ===========  ====================================
LVDS capture, coarse delay, filter      5,500      44         16          50          16           2,840, filter only (coarse delay and
                                                                                                   filter, run 6)
FFT with real-pair split (2)            9,500      20         32          20          32           8,486 (FFT, seed 1, 2 x 4,243)
banked channel memory                   2,500      32         0           32          0            1,144 (channel memory)
delay and fringe phasor generator       6,000      4          26          4           26           6,684 (seed 1, run 7)
matrix beamformer and requantizer       7,000      8          24          4           24           5,238 (beam lanes, run 4)
calibration correlator                  4,500      32         8           32          8            no run
beam output link                        3,000      0          0           0           0            1,251 (link framer, run 2)
Ethernet host port and register bridge  3,500      4          0           3           0            2,669, Ethernet port only (seed 1)
transient buffer, timing, health        4,500      4          0           1           0            687 timebase, 1,348 transient buffer
total                                   46,000     148        106         146         106
======================================  =========  =========  ==========  ==========  ===========  ====================================

The device has 208 DP16KD and 156 MULT18X18D, so the design uses 70% and
68% of them.

Three lines depart from the table.

The capture, coarse delay and filter line needs 50 EBR against 44. The table
assumed 512-word delay rings (8 EBR) and a separate filter history (36 EBR).
The filter instead reads all four taps from one ring of 4096 words per input
at the delay of the current spectrum, so that a delay step applies to every
tap at once (review finding DR-14). Sixteen rings of 4096 x 12 bits take 3
DP16KD each in the 4096 x 4 configuration, 48 blocks, and the coefficient
ROM takes 2. The line is 6 EBR over its target and is listed as not met.

The beamformer needs 4 EBR against 8. The gain memory of 4096 x 16 bits fits
four DP16KD, and nothing else in the unit uses block RAM.

The host port uses 3 EBR against 4 (two for the receive buffers of 4096
bytes and one for the reply buffer of 2048 bytes), and the transient line 1
against 4, the crossing FIFO. These figures come from the RTL, not from a
run.

The device total of 146 EBR stays within the table's 148, although the
capture line alone exceeds its share. The multiplier count equals the
table, 106, with 24 in the beam lanes because the gain product is an adder
tree. The architecture's 108 counted 26 there.

Two lines are over their LUT figure, the phasor generator by 11% and the
Ethernet port with the register bridge by about 65%. The tables below split
them by submodule. They come from Yosys with the hierarchy kept
(``synth_ecp5 -nowidelut -noflatten``). A CCU2C counts as two LUTs and a
TRELLIS_DPR16X4 as four, and nextpnr places a few hundred more TRELLIS_COMB
than this sum (the run records give its totals). Carry chains are
attributed to their source lines by Yosys. The LUT4 split inside a
submodule is estimated from the word-level netlist, because the LUT mapper
keeps no source lines.

Phasor generator
^^^^^^^^^^^^^^^^

==============  =========  =====  =====  =====  ==================================================
Submodule       Instances  LUT4   CCU2C  LUTs   Largest items
==============  =========  =====  =====  =====  ==================================================
phasor_lane     8          1,424  728    2,880  per lane: update adders 62 CCU2C, weight rounding
                                                20 CCU2C, operand pre-add 9 CCU2C, seed or reseed
                                                select of the 48-bit state about 96 LUT4, step
                                                loop select 50 LUT4
phasor_seed     1          753    339    1,431  two quarter-wave table reads about 390 LUT4, two
                                                10 x 11 fabric products 128 CCU2C and their row
                                                gating, angle times 3217 57 CCU2C
phasor_eval     1          548    150    848    64-bit forward differences in halves 69 CCU2C,
                                                commit count compare 25 CCU2C, state machine and
                                                port A select
phasor_sched    1          444    173    790    k x delta as nine gated rows of 32 bits, 127
                                                CCU2C and 288 LUT4
phasor_gen      1          306    0      306    register decode, read multiplexer, port A select
total                      3,475  1,390  6,255
==============  =========  =====  =====  =====  ==================================================

The weight saturation of each lane compared the rounded state with two
constants on four 17-bit carry chains. It now tests the two top bits of the
rounded value, which saves 144 CCU2C and 32 LUT4 over the eight lanes and
gives the same word in every case (run record of the phasor generator,
runs 6 and 7). No other logic was found unused, duplicated or wider than
its range. The fabric products of the seed unit and the scheduler stand in for
multipliers that the unit's 26 do not cover, and the three-way state select
needs two LUT levels because the flow maps without wide multiplexers.

Ethernet port and register bridge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =========  =====  =====  =======  =====  ============================================
Submodule       Instances  LUT4   CCU2C  DPR16X4  LUTs   Largest items
==============  =========  =====  =====  =======  =====  ============================================
eth_tx          1          930    94     16       1,182  header and segment byte multiplexers, CRC-32
                                                         byte update, IP header sum, 128-byte echo
                                                         buffer in LUT RAM
eth_rx_parse    1          394    134    0        662    byte position decode, IP and UDP checksum
                                                         sums and folds, address compares
eth_registers   1          138    16     16       234    16 counters of 32 bits in LUT RAM, stored
                                                         twice for the second read port
eth_arp_table   1          216    0      0        216    four 32-bit address compares, MAC select
eth_rx_mac      1          100    18     0        136    receive CRC-32 and length
others          4          38     6      3        62
host_engine     1          1,349  212    42       1,941  slot descriptors of 2 x 194 bits in LUT RAM,
                                                         transmit header multiplexer, reply queue,
                                                         receive parser, session compares
host_globals    1          472    112    0        696    read multiplexer of 24 registers of 32 bits
                                                         about 368 LUT4, seven 32-bit event counters
                                                         112 CCU2C
host_bridge     1          135    0      0        135
cdc_reg_*       4          83     10     0        103
total                      3,855  602    77       5,367
==============  =========  =====  =====  =======  =====  ============================================

The Ethernet rows are eth_core, whose out-of-context run has 2,663
TRELLIS_COMB, and the host rows host_port, with 3,096. No logic was removed
from either. Three items are larger than their function needs, but each
change moves a read or an update by a cycle on a clock that the run records
close with 2% margin or less:

* the echo buffer fits the spare block RAM of the line if it is read one
  byte earlier, to cover the 4.26 ns clock-to-output of the block,
* the counter memory of eth_registers could serve the register read
  through its increment port and drop its second copy,
* the seven host event counters could share one adder in LUT RAM, as the
  Ethernet counters do.

Together they would save about 300 LUTs, which leaves the line well above
its 3,500.
