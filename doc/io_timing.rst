I/O timing
==========

Every external interface of the tile has a timing budget here. A budget
adds the figures of the board, the far device, the I/O cells of the
LFE5U-85F and the routed design, and ends in a setup and a hold margin or a
window. Figures have one of four sources:

========  ====================================================================
Source    Meaning
========  ====================================================================
Trellis   speed grade 8 cell timing of the Project Trellis database (minimum
          and maximum of its three corners)
routed    read from the routed design by ``flow/clock_paths.py`` on every seed
          and checked by ``flow/pnr_summary.py`` against a window
standard  the interface standard named in the row
assumed   neither of the above. The figure must be confirmed with the data
          sheet of the fitted part or at board bring-up
========  ====================================================================

A routed figure is a named variable (``r_...``). Its window is a row of
``constraints/io_windows.tsv``, which gives the ports, the expected number of
ports, the check (every port inside the window, or the spread between ports)
and the budget section. The run summary prints each figure per seed as an
``io`` line and fails when a figure is missing, has fewer ports than the row
expects, or leaves its window. The same script measures the figures on an
older routed design with ``make io-paths IO_RUN=folder``. Routed values in
the tables are those of seed 3 of the ninth full run, and the run record
of the I/O figures gives all four seeds. The run summaries of later runs,
the seventeenth among them, print the same figures per seed.

nextpnr-ecp5 0.11.1 gives the dedicated I/O paths fixed delays (0.05 ns from
a pad to its input register, 0.10 ns from an output register to its pad) and
models a global clock network only up to its buffer (0.15 ns from a PLL or
divider output, 0.25 ns from a clock pin). The insertion delay of the global
and edge clock networks is therefore not in any routed figure and is an
assumed figure below. The windows of the dedicated paths are narrow, so a
register that leaves its I/O cell, or a clock that reaches it through the
fabric, fails the run.

ADC lanes
---------

Each lane runs at 360 Mb/s, a unit interval (UI) of 2.778 ns. The bit clock
of the first ADC of a side clocks the IDDRX2F of all ten lanes of that side
through the edge clock, and every lane, the frame lanes included, passes a
DELAYF. Training sets one tap for the five lanes of an ADC from the frame
lane (capture chapter, Training and alignment).

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
unit interval                                                   2.778
data valid at the ADC pins, per lane                            UI - 0.40       assumed
lane-to-lane skew within one ADC, frame lane included           ±0.10           assumed
board skew between the lanes of one ADC                         ±0.05           assumed
delay of one tap                                                0.025           assumed
mismatch between lanes at one tap setting                       ±0.10           assumed
drift after training (temperature, supply)                      ±0.10           assumed
IDDRX2F setup / hold on ECLK                                    0.284 / 0.098   Trellis
pad to IDDRX2F, ``r_adc_pad``                                   0.05            routed
edge clock to IDDRX2F, ``r_adc_eclk``                           0.35            routed
==============================================================  ==============  ========

The passing width that training can see on the frame lane is the valid time
less setup, hold and one tap::

   W = 2.778 - 0.40 - 0.284 - 0.098 - 0.025 = 1.971 ns

The scan covers 128 taps, 3.2 ns, which is more than one UI but less than
UI + W = 4.75 ns, so it does not always hold a complete eye. Training
therefore never centres a run that touches an end of the range (capture
chapter, Eye choice). When the scan holds no whole eye, its two end runs are
parts of eyes one UI apart, and training joins them into one eye with the UI
taken as 111 taps. The centre then lies W / 2 from both edges if the tap is
25 ps. A tap of t ps moves it by::

   |UI - 111 t| / 2 = 0.14 ns for t = 22.5 or 27.5 (10 % off)

A data lane of the same ADC can sit off the frame lane by the lane skew, the
board skew, the tap mismatch and the spread of ``r_adc_pad``, and all of
them can move by the drift:

===========================================  ===================  ====================
Case                                         Scan holds the eye   Eye joined at the ends
===========================================  ===================  ====================
distance of the tap from the eye edge        0.986                0.986
tap delay 10 % off the assumed 25 ps         0                    -0.14
lane, board and tap offsets                  -0.25                -0.25
drift                                        -0.10                -0.10
spread of ``r_adc_pad`` (0 on seed 3)        0                    0
margin                                       0.636                0.496
===========================================  ===================  ====================

Centring the longest run instead would leave 0.248 ns in the worst start
phase, where the scan holds two cut eyes of ``(3.2 - (UI - W)) / 2 = 1.197``
ns each. Both cases rest on five assumed figures, and the joined eye also on
the tap delay. The scan holds a whole eye or a whole gap between two eyes
only while 126 taps span one UI, so the tap must be at least 22.1 ps, and
the 25 ps tap must be confirmed. The windows keep ``r_adc_pad`` at 0.3 ns
or less with a spread of at most 0.1 ns, and ``r_adc_eclk`` at 1.0 ns or less
with a spread of at most 0.05 ns on each side. The second ADC of a side needs
no clock budget of its own, because its lanes are trained against the first
ADC's bit clock.

Beam link outputs
-----------------

Six lanes and the forwarded clock leave through ODDRX2F on ``eclk_link``
(240 MHz) as LVDS at 480 Mb/s, a UI of 2.083 ns. The clock lane sends 1010,
so it is edge-aligned with the data, and the combiner centres it. The
combiner's receive window is assumed to be 0.6 ns of setup plus hold on each
lane, sampled on both clock edges without per-lane training.

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
unit interval                                                   2.083
ODDRX2F, ECLK to output                                         0.973..0.977    Trellis
LVDS output buffer                                              0.957..0.959    Trellis
output register to pad, ``r_link_pad``                          0.10            routed
edge clock to ODDRX2F, ``r_link_eclk``                          0.25            routed
edge clock skew across the seven output cells of bank 3         ±0.05           assumed
board skew between pairs                                        ±0.10           assumed
jitter of the transmitted data                                  0.20            assumed
duty-cycle distortion of the forwarded clock                    ±0.10           assumed
combiner setup plus hold                                        0.60            assumed
==============================================================  ==============  ========

The skew of a lane against the clock is at most 0.002 + 0.001 + 0.05 + 0.10
= 0.153 ns plus the spread of ``r_link_pad`` and ``r_link_eclk`` (0 on seed
3), so the margin on each side is::

   (2.083 - 0.20 - 2 x 0.153 - 0.60) / 2 - 0.10 = 0.389 ns

The windows keep both routed figures under 0.3 ns and 1.0 ns, each with a
spread of at most 0.05 ns.

RGMII receive
-------------

The PHY sends RXC edge-aligned with the data (its receive clock delay is
turned off over MDIO, see PHY delay mode below). The FPGA adds no delay on
the data (``RX_DELAY_TAPS`` = 0), and the insertion delay of RXC through
PCLKT1_0 and the global network places the IDDRX1F clock edge near the
middle of the bit. Times are from the RXC edge at the FPGA pin.

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
bit time at 125 MHz DDR                                         4.0
data to clock skew at the PHY pins (TskewT)                     ±0.5            standard
board skew between RXC and data                                 ±0.1            assumed
input buffer LVCMOS25, clock and data                           0.826..0.876    Trellis
pin to global buffer, ``r_rxc``                                 0.25            routed
global network to the bank 1 IOLOGIC, ``g_rx``                  1.75 ±0.40      assumed
pad to IDDRX1F, ``r_rxd``                                       0.05            routed
IDDRX1F setup / hold                                            0.305 / 0.197   Trellis
==============================================================  ==============  ========

The data are valid at the pins from 0.6 ns to 3.4 ns after the clock edge.
The clock reaches the IDDRX1F ``r_rxc + g_rx`` after its pin, the data
``r_rxd`` after theirs, and the two input buffers differ by at most 0.05 ns::

   setup margin = r_rxc + g_rx - r_rxd - 0.6 - 0.05 - 0.305
   hold margin  = 3.4 - 0.05 + r_rxd - r_rxc - g_rx - 0.197

==========================  ==============  ==============
``g_rx``                    Setup (ns)      Hold (ns)
==========================  ==============  ==============
1.35 (low limit)            0.595           1.603
1.75 (nominal)              0.995           1.203
2.15 (high limit)           1.395           0.803
==========================  ==============  ==============

The worst case leaves 0.595 ns, and both margins stay positive for any
``g_rx`` from 0.76 to 2.95 ns. The windows keep ``r_rxd`` at 0.3 ns or less,
``r_rxc`` at 0.6 ns or less and the delay setting of all five inputs at 0
taps.

The design before this change had the PHY delay RXC by about 2 ns and
delayed the data by 78 taps to follow the clock insertion. Its margin was
0.04 ns when the assumed insertion and the assumed tap delay sat at opposite
limits, so two assumed figures of ±0.4 ns each decided it. The edge-aligned
scheme depends on ``g_rx`` alone, with a tolerance of more than 0.8 ns either
side.

RGMII transmit
--------------

TXC leaves a quarter period after the data. TXD and TX_CTL leave ODDRX1F
cells on clk_eth, TXC leaves its own ODDRX1F on ``clk_eth_90`` (CLKOS3 of the
local PLL, 2.0 ns after clk_eth), and all six outputs pass a zero-tap DELAYG.
The PHY takes the data on the TXC edges at its pins with its internal TX
delay turned off (PHY delay mode below). Times are from the rising edge of
clk_eth at the PLL output.

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
bit time at 125 MHz DDR                                         4.0
``clk_eth_90`` after clk_eth (one VCO cycle at 500 MHz)         2.0             PLL phase
receiver setup / hold at the PHY pins (TsetupR / TholdR)        1.0 / 1.0       standard
phase error between two outputs of the local PLL, with jitter   ±0.10           assumed
skew between the clk_eth and ``clk_eth_90`` networks in bank 1  ±0.15           assumed
duty-cycle distortion of each clock at the output cells         ±0.10 each      assumed
ODDRX1F, clock to output                                        0.739..0.743    Trellis
output buffer LVCMOS25, fast slew                               1.736..1.766    Trellis
output register to pad, ``r_tx_pad``                            0.10            routed
clk_eth and ``clk_eth_90`` to the ODDRX1F, ``r_tx_clock``       0.15            routed
board skew between TXC and data                                 ±0.1            assumed
==============================================================  ==============  ========

The setup and hold figures are those of the timing table of the RGMII
specification, version 2.0, for a receiver whose clock is delayed outside the
PHY, and they must be confirmed with the data sheet of the fitted PHY. The
whole spread of each Trellis figure is counted as skew between two pins. TXC
can then sit off its nominal place against the data by::

   s = 0.10 + 0.15 + 0.004 + 0.030 + 0.10 = 0.384 ns

plus the spreads of ``r_tx_pad`` and ``r_tx_clock``. Duty-cycle distortion
moves the falling edges of the two clocks (d_eth and d_90) and so enters the
second nibble. With the data changing at 0 and 4 + d_eth ns and TXC at 2 and
6 + d_90 ns:

=============  =============================  =============================
TXC edge       Setup (ns)                     Hold (ns)
=============  =============================  =============================
rising         2.0 - s - 1.0 = 0.616          2.0 - s - d_eth - 1.0 = 0.516
falling        2.0 - s - d_eth - d_90 - 1.0   2.0 - s - d_90 - 1.0 = 0.516
               = 0.416
=============  =============================  =============================

The worst case leaves 0.416 ns, at the falling TXC edge. Of the 0.584 ns
taken from the nominal 1.0 ns, 0.55 ns is assumed (PLL phase error, network skew,
duty-cycle distortion and board), so those four figures together may reach
0.966 ns before a margin is lost. Because TXC is sent by the FPGA rather
than delayed in the PHY, the budget no longer depends on the PHY's delay
line. The windows keep the spreads of ``r_tx_pad`` and ``r_tx_clock``
(which compares the ``clk_eth_90`` route of TXC with the clk_eth routes of
the data) at 0.05 ns or less, ``clk_eth_90`` alone under 1.0 ns
(``r_txc_clock``) and the delay setting of all six outputs at 0 taps.

The routed figures in the table are those of seed 3 of the ninth full run,
which still clocked TXC from clk_eth. The image with ``clk_eth_90`` has not
been placed and routed, and nextpnr stops both clock networks at their
buffers, so the skew between the two networks rests on the assumed figure
alone.

The design before this change sent TXC edge-aligned on clk_eth and had the
PHY delay it by 2.0 ns, which left 0.233 ns on each side of the ±0.5 ns of
TskewT, and before that the FPGA delayed TXC by 80 DELAYG taps (0.15 ns).
The quarter-period clock costs the fourth output of the local PLL and one
more global clock.

PHY delay mode
~~~~~~~~~~~~~~

``mdio_master`` with ``PHY_DELAY_SETUP`` set (as ``tile_top`` sets it) writes
the delay mode once after every PHY reset. The writes start when the first
read of register 1 after the reset has ended, by the poll, one interval
(1 ms) after the reset, or by the host, and they go ahead of any host access that
is queued meanwhile. They reach the poll address through the extended
register window of clause 22 registers 0x0D and 0x0E, as a DP83867 expects.
The PHY model of the testbenches reports the identity of that part.

====  ========  ========  ========================================================
Step  Register  Data      Purpose
====  ========  ========  ========================================================
0     0x0D      0x001F    address function, device 0x1F
1     0x0E      0x0032    RGMIICTL
2     0x0D      0x401F    data function, device 0x1F
3     0x0E      0x00D0    RGMII enabled, FIFO thresholds at reset value, TX and RX
                          clock delays off (``PHY_DELAY_CONTROL``)
4-6   as 0-2    0x0086    RGMIIDCTL
7     0x0E      0x0077    2.00 ns for both delays, unused while both are off
                          (``PHY_DELAY_VALUE``)
====  ========  ========  ========================================================

The eight frames take 266 us and end about 1.3 ms after ``phy_reset_n``
rises, before the second poll. Until then the PHY runs in the delay mode of
its straps, so frames exchanged in that time may fail their FCS. The register
numbers and values are those of the DP83867 and must be confirmed with the
data sheet of the fitted PHY. Another PHY needs other words, and a PHY left
at its strap defaults will not match this budget. In particular, a PHY that
still delays TXC by 2 ns takes the data near their transitions. The testbench
models of the RGMII PHY are functional. The sender leads RXC by 2 ns, which
stands for ``g_rx`` at the IDDRX1F. The receiver takes the data on the TXC
edges and stops the simulation when TXD or TX_CTL changes less than 1.0 ns
before or after an edge, so a TXC that loses its quarter-period offset fails
``make eth-dev`` and a top-level case as soon as the tile sends a frame.

ADC serial port
---------------

SCLK is clk_eth divided by 16 (64 ns high, 64 ns low). SCLK, SDIO and the
chip selects leave fabric flops clocked together, and SDIO changes with the
falling edge of SCLK (board control chapter, ADC serial port).

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
flop to pad of SCLK, SDIO and CS#, ``r_spi_out``                3.87..4.61      routed
flop to SDIO enable, through the packer's inverter              4.10            routed
SDIO pad to its first flop, ``r_spi_in``                        4.23            routed
output buffer LVCMOS25 / input buffer                           1.77 / 0.88     Trellis
board, each way                                                 1.0             assumed
ADC setup / hold on SDIO                                        5.0 / 5.0       assumed
ADC output delay after the falling SCLK edge                    at most 35      assumed
==============================================================  ==============  ========

A write bit is set up 64 ns less the spread of ``r_spi_out`` (0.75 ns on
seed 3) and the board before the rising edge, which leaves 57 ns beyond the
ADC's setup, and the same for hold. A read bit is sampled at the pin 48 ns
after the clk_eth edge that launches the falling SCLK edge. The SCLK route
and buffer (5.7 ns), the board both ways (2.0 ns) and the SDIO buffer and
route (5.1 ns) leave 35.2 ns for the ADC output delay, so the ADC must drive
SDIO within 35 ns of the falling edge at its pin. This is tighter than the
40 ns that the board control chapter gives without the routes. The windows
keep every route of the port under 10 ns.

MDIO
----

MDC is clk_eth divided by 64 (256 ns high, 256 ns low), and MDIO changes
with the falling edge of MDC.

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
flop to pad of MDC and MDIO, ``r_mdio_out``                     1.31..2.83      routed
flop to MDIO enable, through the packer's inverter              3.80            routed
MDIO pad to its first flop, ``r_mdio_in``                       2.64            routed
PHY setup / hold                                                10 / 10         standard
PHY output delay after the rising MDC edge                      300             standard
board, each way                                                 1.0             assumed
==============================================================  ==============  ========

A written bit has 256 ns less the spread of ``r_mdio_out`` (1.5 ns) and the
board at the PHY, 244 ns beyond its setup and hold. A read bit is taken
about 488 ns after the rising edge. Less the MDC route and buffer (4.6 ns),
300 ns of PHY output delay, the board both ways and the MDIO buffer and
route (3.5 ns), 178 ns remain. The windows keep every route under 10 ns.

Station clock and PPS
---------------------

The station clock is sampled on the falling edge of ``clk_dp`` to find the
sample tick (clocks chapter, Sample tick), and the run summary checks that
window per seed. PPS is sampled by a flop on the rising edge of ``clk_dp``.
The rising edges of ``clk_dp`` at the flops follow the station clock edge at
its pin by::

   R = r_selector + LUT + r_reference - r_feedback + e + r_tree

with the routed pad-to-selector, selector-to-PLL and feedback routes of the
station clock budget, the selector LUT (0.153..0.180 ns, Trellis), the
static phase error of the station PLL (e = ±0.3 ns, assumed) and the tree to
the flop. On seed 3, R is 2.45 to 3.05 ns.

The sample that decides a tick is taken on the ``clk_dp`` edge that opens
phase 0, 8.33 ns after the station clock edge at the PLL input (timebase
chapter). Sample 0 of a second is taken by the ADC on the station clock edge
that follows the PPS edge, so PPS must reach its flop after the deciding
edge of the tick before and before the deciding edge of that tick. With a
PPS lead L before the station clock edge at the pins and the routed PPS
route ``r_pps``::

   r_pps - R - 8.33 + setup  <  L  <  r_pps - R + 25.0 - hold

The flop has a setup of 0 and a hold of 0.231 ns (Trellis). On seed 3
(``r_pps`` = 3.37 ns) PPS is taken on the expected tick for a lead from
-7.40 to 25.08 ns. The board is assumed to deliver PPS 3 to 13 ns ahead of
the station clock edge, and the run summary fails when that range leaves the
window of a seed. The ``r_pps`` window is 0 to 10 ns.

Sample 0 is written at the ring address of tick ``T + PPS_LAG``. The ADC
sends a sample eight sample clocks after it takes it (the ADC model's
``LATENCY``, an assumed figure for the fitted ADC). ``PPS_LAG`` is 10 in
``tile_top``, so capture and detection account for the other two ticks. The
top-level testbench runs with a lead of 8 ns and compares every beam word
with the model, which holds only with that alignment. A fitted ADC with another latency needs
``PPS_LAG`` changed by the same number of samples.

HyperRAM write
--------------

Writes run at 100 MHz. DQ and RWDS change on both edges of clk_hr through
ODDRX1F, and ``hr_ck`` and ``hr_ck_n`` change 2.5 ns later through ODDRX1F
on clk_hr_90, so each clock edge sits in the middle of a 5 ns byte.

==============================================================  ==============  ========
Item                                                            Value (ns)      Source
==============================================================  ==============  ========
clk_hr_90 after clk_hr                                          2.5             PLL phase
phase error between two outputs of the local PLL                ±0.1            assumed
ODDRX1F, clock to output                                        0.739..0.743    Trellis
output buffer LVCMOS18, fast slew                               1.441..1.734    Trellis
output register to pad, ``r_hr_pad``                            0.10            routed
clk_hr and clk_hr_90 to the ODDRX1F, ``r_hr_clock``             0.15, 0.15      routed
skew between the clk_hr and clk_hr_90 networks in bank 4        ±0.15           assumed
board skew between CK and DQ                                    ±0.1            assumed
device setup / hold                                             0.8 / 0.8       assumed
chip select flop to pad, ``r_hr_cs``                            1.38            routed
==============================================================  ==============  ========

Counting the whole spread of the output buffer as skew between pins, the
skew is 0.1 + 0.002 + 0.147 + 0.15 + 0.1 = 0.5 ns, so each clock edge keeps
2.5 - 0.5 - 0.8 = 1.2 ns of margin on both sides. The windows keep the
spread of ``r_hr_pad`` at 0.05 ns or less and each ``r_hr_clock`` under
1.0 ns. Chip select leaves a fabric flop one clk_hr cycle before the first
clock edge. With the window of 5 ns on ``r_hr_cs``, the slowest flop and
buffer and the fastest clock output, it falls at least 7.3 ns ahead of that
edge at the pins.

The device figures are typical of 64 Mbit HyperRAM parts. The burst budget
is in the sizes and margins chapter.

HyperRAM read
-------------

The read budget follows the read capture design in the transient buffer
chapter. Its item list and the two conditions on the routed figures are
derived in the sizes and margins chapter (section HyperRAM read capture).
The run summary reads these routed figures on every seed:

====================================  =====================================  ===================
Figure (row of the window table)      Route                                  Window (ns)
====================================  =====================================  ===================
R, ``r_hr_rwds`` (hr_rwds_to_dcca)    RWDS INDD to the CLKI pin of its DCCA  1.4 to 1.9
r_i, ``r_hr_dq`` (hr_dq_to_capture)   DQ INDD to each of the 16 capture      0.255 to 1.150
                                      flops
``r_hr_gate`` (hr_read_gate)          ``read_gate`` flop, through its LUT,   0 to 5
                                      to ``primed`` (routes only)
====================================  =====================================  ===================

With r_min and r_max the shortest and longest r_i, the summary then checks
1.05 R - 0.95 r_min <= 1.228 ns (hold) and 0.57 R - 0.63 r_max >= 0.358 ns
(setup), and prints both margins. An r_i outside its window misses one of
the conditions whatever R is, so the window is only a coarse check. It also fails unless every capture flop is clocked from the output
net of the DCCA that the RWDS input drives, and the delay settings must be
9 taps on DQ and 0 on RWDS. nextpnr takes a wrong net name in a FREQUENCY NET
line with a warning and times that clock at 12 MHz, so the summary fails
when a FREQUENCY NET clock of the constraint file has no Fmax line or
another target.
