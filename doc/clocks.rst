Clocks and resets
=================

Three PLLs and two capture dividers make every clock of the tile. The station
PLL locks the datapath and the link to the 30 MHz station clock, the local
PLL runs the host port and the HyperRAM from the 25 MHz oscillator, and the
holdover PLL gives the station PLL a substitute reference when the station
clock is lost. Each capture side runs on the bit clock of its first ADC. The
modules are ``io_clocks`` (PLLs, selector, link edge clock) and ``io_tick``
(sample tick phase), both instantiated by ``io_ring``.

Clock table
-----------

==============  ===========  ====================================================  ==========================================
Clock           Frequency    Source                                                Drives
==============  ===========  ====================================================  ==========================================
``clk_dp``      120 MHz      station PLL CLKOP through the link ECLKSYNCB and a    datapath, link lanes, capture readers,
                             CLKDIVF /2, fed back to the PLL                       ``io_tick``
``eclk_link``   240 MHz      station PLL CLKOP through ECLKSYNCB                   ODDRX2F of the link
``clk_cap_l``   90 MHz       ADC 0 bit clock (180 MHz) through ECLKSYNCB and a     IDDRX2F of ADC 0 and 1, left word logic,
                             CLKDIVF /2                                            left FIFO write side
``clk_cap_r``   90 MHz       ADC 2 bit clock, the same on the right                the same for ADC 2 and 3
``clk_eth``     125 MHz      local PLL CLKOP                                       capture sequencers and the clk_eth units
``clk_eth_90``  125 MHz      local PLL CLKOS3, 90 degrees after ``clk_eth``        RGMII TXC output
``clk_hr``      100 MHz      local PLL CLKOS                                       HyperRAM controller
``clk_hr_90``   100 MHz      local PLL CLKOS2, 90 degrees after ``clk_hr``         HyperRAM clock output
``clk_hold``    30 MHz       holdover PLL CLKOP                                    station PLL reference during holdover
==============  ===========  ====================================================  ==========================================

PLL settings
------------

The settings keep every phase detector between 3.125 and 400 MHz and every
VCO between 400 and 800 MHz, the limits used by the Trellis ``ecppll``
calculator. A PLL compares ``CLKI / CLKI_DIV`` with ``CLKFB / CLKFB_DIV``, and
an output runs at ``VCO / DIV``.

========  ==========  ===================  ========  ======  =================  =========  =======  ===================================
PLL       Site        Reference            CLKI_DIV  PFD     Feedback           CLKFB_DIV  VCO      Outputs
========  ==========  ===================  ========  ======  =================  =========  =======  ===================================
station   EHXPLL_UR   selector, 30 MHz     1         30 MHz  ``clk_dp`` 120     4          480 MHz  CLKOP /2 = 240 MHz
local     EHXPLL_UL   ``osc_clk`` 25 MHz   1         25 MHz  CLKOP 125 MHz      5          500 MHz  CLKOP /4 = 125, CLKOS /5 = 100,
                                                                                                    CLKOS2 /5 = 100 MHz at 90 degrees,
                                                                                                    CLKOS3 /4 = 125 MHz at 90 degrees
holdover  EHXPLL_LL   ``osc_clk`` 25 MHz   5         5 MHz   CLKOP 30 MHz       6          600 MHz  CLKOP /20 = 30 MHz
========  ==========  ===================  ========  ======  =================  =========  =======  ===================================

The station PLL uses user-clock feedback from the ``clk_dp`` tree, so CLKOP
runs at twice the feedback clock (240 MHz) and the VCO at 480 MHz. Because
the feedback is taken after the CLKDIVF and the global buffer, the rising
edges of ``clk_dp`` at the flops line up with the reference at the PLL input.

Output phases are set with ``CPHASE`` and ``FPHASE`` in VCO cycles and eighths
of a cycle, counted from ``DIV - 1`` as the zero-phase setting. ``clk_hr_90``
has ``CPHASE = 5`` and ``FPHASE = 2`` against ``CPHASE = 4`` for ``clk_hr``,
which is 1.25 VCO cycles (2.5 ns, 90 degrees at 100 MHz). ``clk_eth_90`` has
``CPHASE = 4`` and ``FPHASE = 0`` against ``CPHASE = 3`` for ``clk_eth``, one
VCO cycle (2.0 ns, 90 degrees at 125 MHz). Only the difference between two
outputs of one PLL is used, so the budgets do not depend on the absolute
zero-phase value. Note that ``ecppll`` writes a different zero-phase value,
so its output must not be mixed with these settings inside one PLL. For the
same 90 degrees at 125 MHz it chooses a 625 MHz VCO and places CLKOS3 1.25
VCO cycles after CLKOP.

The PLLs carry their sites as ``BEL`` attributes, so placement is fixed. The
25 MHz oscillator is an assumed board figure.

Reference selector
------------------

The station PLL reference is a fabric multiplexer between ``station_clk`` and
``clk_hold``, driven by ``select_hold`` from the clock supervisor (a clk_eth
flop). It switches at once, also when the station clock has stopped, and may
pass one runt pulse. The runt falls in frames that the supervisor has already
marked invalid, and the datapath reset comes from the supervisor rather than
from the PLL lock output, so a lock transient during the switch does not
stop the link.

After a switch the station PLL must lock again, and until it has, ``clk_dp``
is not bounded by the 120 MHz at which the design is closed. A runt or a
phase jump at the reference can push the VCO above its 480 MHz, and a
``clk_dp`` flop may then miss its setup time. The frames of that time are
already invalid, but a register write is not covered by that mark. A write
that lands in the window can store a wrong gain, polynomial term or
correlator setting that outlives the holdover.

The register bridge therefore holds every ``clk_dp`` access while the
supervisor output ``dp_clock_steady`` is low. Reads are held as well, because
the handshake target and the read multiplexers run on ``clk_dp`` and a read
of COUNT_LO latches COUNT_HI. ``dp_clock_steady`` is a clk_eth register of
the supervisor. It uses the lock rule of LOCK_WAIT (supervisor chapter,
States) after every switch, and it takes the lock from the supervisor's own
two-flop synchronizer of ``station_lock``. The supervisor and the bridge both
run on clk_eth, so the hold adds no clock crossing.

================================  ===============================================  ==========================================
Event                             ``dp_clock_steady`` low from                     High again
================================  ===============================================  ==========================================
switch to ``clk_hold``            the next clk_eth cycle                           once the synchronized lock has held for
(holdover, forced holdover)                                                        1,024 cycles, counted from 256 cycles
                                                                                   after the switch (10.24 us at the least)
return to the station clock       the next clk_eth cycle                           the cycle after the supervisor enters
(LOCK_WAIT)                                                                        STATION, after the clk_dp reset request
station PLL lock output falls     the third clk_eth edge after it                  the same rule, from the lock's return
supervisor reset                  the first clk_eth edge in reset                  the same rule, from the first lock
================================  ===============================================  ==========================================

A held access takes its fields into the handshake source but does not
toggle the request. It toggles once the hold has ended and the synchronized
``clk_dp`` reset is low, so a write made while the supervisor returns to the
station clock lands after the datapath reset of that return and is not
lost. The host sees the reply late, and the next operations of the request
wait behind the held one. An access still held after 4,096 clk_eth cycles
(32.8 us) ends unexecuted with TIMEOUT (host protocol chapter, Domains,
resets and time-outs). An access that finds the domain in reset when it
starts gets IN_RESET at once, as before.

An access whose request toggled before the hold began is not recalled. The
last such request toggles one clk_eth cycle after ``select_hold`` changes,
and a ``clk_dp`` access ends within 11 ``clk_dp`` cycles (92 ns, a read with
``DP_READ_LATENCY`` = 6). The design assumes that ``clk_dp`` stays within its
closed frequency for that time, because the runt reaches the VCO through the
loop filter. No data sheet figure supports this and it has not been
measured. Note also that a stopped station clock is seen by the supervisor
only 104 to 136 ns after its last edge, and accesses in that time run on a
PLL without a reference.

Edge clocks and dividers
------------------------

========================  ============  ===========  ============================
Use                       Edge clock    Divider      Start-up
========================  ============  ===========  ============================
left capture (ADC 0, 1)   bank 6 ECLK0  CLKDIV_L0    sequencer, stop and reset
right capture (ADC 2, 3)  bank 3 ECLK1  CLKDIV_R1    sequencer, stop and reset
link and ``clk_dp``       bank 3 ECLK0  CLKDIV_R0    runs from configuration
spare                     --            CLKDIV_L1    --
========================  ============  ===========  ============================

The edge clock indices are the ones nextpnr-ecp5 0.11.1 assigns in the ring
build (``Promoted 'ring.eclk_link' to bank 3 ECLK0``, ``Promoted
'ring.g_side[1].capture.pins.eclk' to bank 3 ECLK1``), and the tool places
each CLKDIVF on the divider with the index of its edge clock. It picks the
index in order of use within a bank, so the two right-side indices may swap
in another build, which is harmless because each index has its own divider.

A capture side starts with its ECLKSYNCB stopped. The sequencer holds the
stop for 32 clk_eth cycles, asserts the CLKDIVF and IDDRX2F reset for 32
cycles, releases it, waits 32 cycles and starts the edge clock. The divider
then starts in an arbitrary phase against the frame clock, and word alignment
fixes it with ALIGNWD (see the capture chapter). Each side has its own
``eclk_stop`` and ``div_reset``, which reach only the ECLKSYNCB, CLKDIVF and
IDDRX2F of that side, so the start-up of one side leaves the other side and
the link running.

The link divider is never reset or stopped, because ``clk_dp`` is the
feedback clock of the station PLL.

Sample tick
-----------

``io_tick`` finds which ``clk_dp`` cycle of four follows a station clock
edge by sampling ``station_clk`` itself, not a PLL output outside the
feedback loop.

The station clock is sampled on the falling edge of ``clk_dp`` and then
registered twice on the rising edge. A rising edge of the sampled clock
marks phase 0. At the first such edge after reset the phase counter is
loaded, and from then on it runs freely. ``phase`` is 0 in the cycle that
begins 8.33 ns after the station clock edge at the PLL input (one falling and
one rising edge of ``clk_dp``), and the tick that ``io_ring`` drives to the
datapath is high in phase 2, which begins 25 ns after that edge.

The margin follows from the PLL lock. The rising edges of ``clk_dp`` coincide
with the reference edges, and the falling edges fall 4.17 ns after them, so
every sample is taken 4.17 ns from the nearest station clock edge on either
side (the station clock has edges every 16.67 ns and samples come every
8.33 ns). The sampling is correct as long as the difference between two
routed delays stays within 4.17 ns less the flop setup and hold: the delay
from the ``station_clk`` pad to the sampling flop, and the delay from the pad
through the selector to the PLL input. In the ring build nextpnr reports
2.62 ns for the first (``station_clk$TRELLIS_IO_IN`` to
``ring.tick_finder.sampled``), and 2.38 ns in an earlier placement, because
the sampling flop is not held near the pad. The second is a clock path that nextpnr does
not report, so this bound is not yet checked from the routed design.

=============  ====================================================================
Flag           Meaning
=============  ====================================================================
``locked``     a station clock edge has set the phase since reset
``missing``    no station clock edge for 5 cycles while locked, the phase runs on
``slip``       an edge arrived in a phase other than 0, sticky until ``rst_dp``
=============  ====================================================================

In holdover the phase counter runs on without station clock edges, so the
tick continues at 30 MHz from ``clk_hold``. When the station clock returns the
first edges may arrive in another phase and set ``slip``. The supervisor
resets the datapath after it has selected the station clock again and the
PLL has locked, and the phase is then found afresh.

Resets
------

Each domain of the I/O units has its own reset, asserted asynchronously and
released on its own clock. No port of the I/O units accepts a transfer while
the logic behind it is in reset.

================  ============================  =================================================================
Domain            Reset input                   Effect of that reset alone
================  ============================  =================================================================
``clk_cap_l``,    ``cap_reset_l``,              The word logic returns to idle, the lane delays load tap 0, the
``clk_cap_r``     ``cap_reset_r``               FIFO writer stops and holds its pointer at 0, and commands are
                  (clk_eth level, released      ignored. The reader of the side returns to hold, and the side's
                  through ``io_reset_sync``     sequencer stops the edge clock while the request is asserted and
                  in clk_cap and clk_dp)        runs the whole start-up (training, word alignment, write phase)
                                                when it ends. The other side runs on with unchanged latency and
                                                no word error, and the reset side returns to the same latency.
                                                One clk_eth cycle of request is enough.
``clk_dp``        ``rst_dp``                    The tick stops and the phase is found again. Both readers return
                                                to hold, which empties each FIFO on both sides, then anchor on
                                                the next word, measure the write phase and set the base again.
                                                No realignment is needed and the latency is unchanged.
``clk_eth``       ``rst_eth`` (power-on and     Both sequencers return to idle, stop the edge clocks, hold the
                  local PLL lock only)          dividers in reset and disable the readers. Capture resumes on
                                                the next ``capture_start``.
none              --                            The PLLs and the link divider run from configuration.
================  ============================  =================================================================

The command handshake from a sequencer to its word logic follows the rule
for every handshake target. The target loads its seen-request flop from the
synchronized request while in reset, so a request toggle left standing is not
executed again, and the sequencer gives up with error code 1 after 4096
clk_eth cycles without acknowledge. For this the request synchronizer of the
word logic is never reset and the word logic stays in reset for four edges of
its clock. The sequencer loads its seen-acknowledge flop in reset and again
while it restarts the edge clock of its side, after the word logic has
cleared its acknowledge.

The automatic capture start after power-on is given once. A capture reset of
one side restarts only that side's sequencer, when the reset ends (capture
chapter, Starts).

Clock crossings
---------------

Every pair of clocks that nextpnr reports in the routed design has a row of
``constraints/crossings.tsv`` with its bound and the name of its group
below, and the run summary fails on a reported pair without a row or beyond
its bound. The bound is the shorter period of the two clocks, so that a
synchronizer never sees two changes of a Gray code in one cycle and a held
field is stable a full cycle before its toggle is taken. The exceptions are
named in the table. nextpnr reports only the longest path of a pair, so the
routed delay of each signal is taken from ``flow/clock_paths.py``, which
lists every net from a flop on one clock into flops on another. A signal
that passes a LUT or a RAM before its first flop is not in that list, and
its group gives the pair's longest reported path instead (marked p). That
figure includes the 0.40 ns clock-to-output time of the launching flop,
which the figures of single nets leave out.

Figures are routed delays on seed 2 of the eighteenth full run in ns, with
the bound of the group.

======================  ==================================  ======================================  =====  ======
Group                   Signals                             Synchronizer                            Bound  Seed 2
======================  ==================================  ======================================  =====  ======
clk_cap to clk_dp       FIFO write pointer (Gray)           two flops                               8.33   0.71
\                       ``held``                            two flops                                      0.54
\                       FIFO words (LUT RAM)                read at least two cycles after the             1.11 p
                                                            pointer shows them
clk_dp to clk_cap       FIFO read pointer (Gray), ``hold``  two flops                               8.33   1.09
clk_cap to clk_eth      acknowledge toggle, result          toggle through two flops, result held   8.0    0.74
                                                            until the next command
clk_cap to CLKDIVF      ``alignwd``                         one pulse per slip, the divider is      11.1   4.75 p
                                                            otherwise idle
clk_cap to DELAYF       LOADN, MOVE, DIRECTION              none, the delay cell has no clock.      \-     \-
                                                            MOVE is two cycles high and two low
clk_eth to clk_cap      command toggle and fields           toggle through two flops, fields held   8.0    1.35
                                                            until the acknowledge, decoded only in
                                                            the cycle the request is seen
\                       ``cap_reset``                       ``io_reset_sync``, asserted at once,           1.48
                                                            released on the domain's clock
clk_eth to clk_dp       ``reader_enable``, health levels    two flops                               8.0    1.76
\                       supervisor state, capture           ``status_cross``: request toggle               1.23
                        sequencer fields (95 bits)          through two flops, word held until the
                                                            acknowledge
\                       ``board_tile`` (8 bits)             two flops, no Gray code. Static once           1.25
                                                            the straps are read, and TILE takes it
                                                            only in a clk_dp reset of three or
                                                            more cycles
\                       register bus request toggle,        toggle through two flops, data held            1.25
                        address and data                    until the acknowledge
\                       ``cap_reset``, ``rst_mac``          ``io_reset_sync`` and two flops                1.91
clk_dp to clk_eth       ``running``, capture status,        levels, two flops, one bit per event    8.0    1.66
                        health bits 10 to 14
\                       ``realign``                         two flops behind the OR of the word            2.34 p
                                                            and frame error flags, which only rise
                                                            until the reset that clears both
\                       register bus and ``status_cross``   toggle through two flops                       0.81
                        acknowledge toggles
\                       ``rst_dp`` as domain status         two flops                                      0.75
\                       correlator frozen flag              two flops, behind the AND of its flop                 2.34 p
                                                            and the reset flop, which never change
                                                            on one edge
clk_eth to clk_hr       register bus request toggle,        toggle through two flops, data held     8.0    1.01
                        address and data                    until the acknowledge
clk_hr to clk_eth       acknowledge toggle, ``rst_hr``      two flops                               8.0    0.97
\                       transient frozen flag               two flops, from a flop of its own              0.81
clk_dp to clk_hr        transient FIFO write pointer        Gray code, two flops                    8.33   1.18
\                       transient FIFO overflow             sticky level, two flops                        1.26
\                       transient FIFO words (DP16KD)       read after the pointer shows them              6.11 p
clk_hr to clk_dp        transient FIFO read pointer         Gray code, two flops                    8.33   1.10
\                       writer enable                       level, two flops                               0.57
\                       SELECT and SHIFT                    held stable while the enable is high,          3.73 p
                                                            writes refused in RECORD and DRAIN
\                       ``rst_hr``, transient FIFO reset    asserted asynchronously, released by a         2.27
                        (OR of rst_dp and rst_hr)           synchronizer in each domain
clk_eth to clk_eth_rx   receive FIFO read pointer (Gray)    two flops                               8.0    0.88
clk_eth_rx to clk_eth   receive FIFO write pointer (Gray),  two flops                               8.0    0.73
                        ``rx_rst``
clk_hr falling to       HyperRAM clock output levels        same PLL, fixed phase. The bound is     7.5    2.04 p
clk_hr_90                                                   the 7.5 ns from a falling clk_hr edge
                                                            to the next clk_hr_90 edge
clk_eth to clock        divider reset of each meter         none, an asynchronous reset of every    8.0    0.90
meters                                                      ripple stage from a clk_eth flop that
                                                            changes only at a supervisor reset,
                                                            bound 5.55 for the 180 MHz bit clocks
clock meters to         top divider bit of each meter       toggle through two flops                8.0    0.55
clk_eth
station_clk to clk_dp   sampled station clock               falling-edge sample, window checked     8.33   5.22 p
                                                            per seed (Sample tick)
pads to clk_dp          ``pps``                             two flops, window checked per seed      10.0   3.38 p
                                                            (I/O timing chapter)
pads to clk_eth         straps, ``mdio``, ``adc_sdio``      two flops (I/O timing chapter)          8.0    4.67 p
clk_hr to clk_rwds      ``read_gate`` into ``primed``       none, RWDS is quiet whenever the gate   5.0    1.64 p
                        through a LUT, DQ inputs (timed     changes (transient buffer chapter)
                        from the clk_hr of their IOLOGIC)
clk_rwds to clk_hr      word file pointer (Gray)            two flops                               10.0   0.58
\                       word file words (LUT RAM)           read after the pointer shows them              0.97 p
clk_rwds falling to     lower byte into the word file       same clock, half period of the          4.8    1.36 p
rising                                                      9.6 ns constraint
clk_eth to primitives   ``eclk_stop``, ``div_reset``, SDIO  static during capture, ECLKSYNCB        8.0    6.49 p
and pads                and MDIO output enables             synchronizes STOP (I/O timing chapter)
clk_dp to pads          indicator LEDs                      none, no timing at the pin              16.67  7.39 p
clk_hr to pads          DQ and RWDS output enable           one clk_hr cycle (I/O timing chapter)   10.0   2.50 p
======================  ==================================  ======================================  =====  ======

The FIFO pointers of both FIFOs also appear in the net list under the name
of their binary pointer, because the top bit of a Gray code equals the top
bit of the binary count and synthesis merges the two flops.

The structure of every crossing is checked on the design as synthesis
reads it by ``make cdc-check`` (``flow/cdc_check.py``, in CI). It traces
each flop's clock to its PLL output, divider, buffer or pad, and lists
every flop, memory port and primitive input that takes a signal from
another clock. Each of them needs a row of ``constraints/cdc_rules.tsv``
that names its kind (sync, levels, gray, handshake, static, reset, memory,
io or phase) and its source, and the check fails on logic between a source
flop and its first synchronizer flop or between the two flops unless the
row allows it with its reason, on a multi-bit sync that is not Gray coded
or static, on a handshake register that loads in every cycle, and on a
row that matches nothing. It does not check the Gray property of a
pointer, the reconvergence of separately synchronized bits or how long
handshake data are held.

On the eighteenth run the reports of all four seeds name the same 51
crossing pairs, and each has a row.
