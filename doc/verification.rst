Top-level verification
======================

The top-level testbench ``tb_top`` (``tb/top/tb_top.sv``) drives the board
ports of ``tile_top`` and nothing else. It sends the 16 ADC lanes serially,
runs the station clock, the PPS and the local oscillator, talks to the
register protocol over RGMII, and decodes the beam link from its six lanes
and forwarded clock. Every beam word, spectrum count, flag and CRC that
leaves the link is compared with the frames of the bit-exact model. Because
the bench reads no internal signal, the same source runs in Verilator
(``--binary --timing``) and in Icarus (``-g2012``) for the four-state run,
and it can run on a synthesized netlist.

Stimulus and expected results are exchanged through files. The case
generator ``top_case`` (``tb/top/top_case.cpp``, built against the model
library) writes the ADC words, the register settings and the expected
frames of a scenario. ``tb/top/tbtop.py`` turns the register settings into
datagrams with ``scripts/tilehost.py`` and ``scripts/ethframes.py``, writes
the timed events of a case, runs the simulator and checks the replies.

Testbench
---------

=====================  ==========================================  ================================================
Part                   File                                        Function
=====================  ==========================================  ================================================
ADC models             ``tb/common/adc_serializer.sv``             four quad ADCs, ``LATENCY`` 8, 40 ps jitter, a
                                                                   delay per ADC that a drift in ps per
                                                                   millisecond moves during the run
station clock, PPS     ``tb/top/tb_top.sv``                        30 MHz, can be stopped; one PPS edge per armed
                                                                   start, 8 ns before the station clock edge that
                                                                   takes sample 0 of its second
local oscillator       ``tb/top/tb_top.sv``                        25 MHz
PHY                    ``tb/common/rgmii_phy_sender.sv``,          datagrams from ``phy_in.hex`` at fixed times,
                       ``tb/common/rgmii_phy_receiver.sv``         replies into ``phy_out.hex``
link receiver          ``tb/top/link_receiver.sv``                 samples each lane 1 ns after every edge of
                                                                   ``link_clk``, finds the nibble boundary and the
                                                                   lane alignment from the idle pattern
frame checker          ``tb/top/link_checker.sv``                  decodes and compares every frame
board skew             ``tb/top/wire_delay.sv``                    transport delay of one wire
=====================  ==========================================  ================================================

ADC words
^^^^^^^^^

``adc.hex`` holds one line of 16 samples per sample index, from four
spectra before the first count to two after the last. Line L of a segment
is taken on station clock edge ``pps_edge + L - pps_line``, so the sample
with index ``P * 30,000,000`` is taken on the first station clock edge after
the PPS edge of second P. The ADC model sends a sample eight sample clocks
after it takes it, and the ``PPS_LAG`` parameter of the tile must include
that delay. Outside the file every ADC sends random words,
because lane training needs transitions. A scenario may replace inputs by
tones (``top_case ... tone INPUT AMPLITUDE CYCLES PHASE``), and the model then
runs on exactly the words that the bench sends.

Link receiver
^^^^^^^^^^^^^

Between frames every lane carries the bits 0011 1010 (nibbles 0xC and 0x5,
first bit first). A lane locks when its last 16 bits are that pattern twice,
which puts the next bit at the start of a 0xC nibble. Once all six lanes are
locked, each lane drops an even number of nibbles so that all lanes are
within one nibble of the latest, and from then on six nibbles form one link
word. Lanes may therefore be skewed by whole bits, but by less than one
nibble. After three consecutive bad words between frames the receiver
searches for the pattern again. Every alignment empties the shortest lane
queue, so the receiver adds the same delay after each one. The datapath clock settles only when the
clock supervisor has selected the station clock, so the link is checked
from 1,050 us on.

Case timeline
^^^^^^^^^^^^^

One second is 30,000,000 samples, so a run sees each PPS edge once. Every
armed start is a segment with its own PPS edge, arm second and model run.
A later segment starts on a new PPS edge that the bench places after a
restart, which the timebase, having been reset, takes as the armed second.

=================  ===============  ==============================================================
Time (us)          Step             Reason
=================  ===============  ==============================================================
0.2                local PLL lock   clk_eth and clk_dp start
20                 session open     the first open after power-on is given count 1
30                 identity read,   SUPERVISOR_RETURN is written 0 so that the supervisor returns
                   return time      to the station clock after its first gate
40 to 2,230        gains            35 requests of 120 writes, 60 us apart, none between 990 and
                                    1,030 us; the gains keep their values through the datapath
                                    reset
1,009              supervisor       the first 1 ms gate ends, the supervisor selects the station
                                    clock and resets the datapath and both capture sides
1,050              link watch       the checker starts on the idle words
PPS - 600          configuration    7 requests: TILE, LINK_TILE, both inverted-band bits, the 768
                                    polynomial words, weight enables, commit count, ARM_SECOND
PPS - 150          arm
PPS - 60           status read      STATUS must show armed, FIRST_LO, FIRST_HI and FIRST_OFFSET
                                    must hold n0 and its offset
2,850              PPS              station clock edge 85,500; the ADC file starts 3,968 samples
                                    (132 us) earlier for P = 1
=================  ===============  ==============================================================

A request of 120 writes takes 12 us to arrive, about 38 us to execute and
8 us for its reply, so every request goes out after the reply to the one
before, as the protocol requires of a host. A request goes out at its time whatever happened before, so a slow
start-up makes the status read fail rather than shift the run. The
sequence numbers follow the order of sending.

The register protocol refuses every open for 2 s after power-on, so
``tb_top`` sets the ``QUIET_CYCLES`` parameter of ``tile_top`` to 1,000
clk_eth cycles. No other parameter of the design is changed, and a second
lasts 30,000,000 samples.

Checks
------

A run passes when the bench prints ``PASS`` with its name, the simulator
exits with status 0 within the time-out, and every reply is as expected.
Each check below fails the run on its own.

===================  ===========================================================================
Check                Fails when
===================  ===========================================================================
idle words           a word between frames is neither 0xCCCCCC nor 0x555555, an idle word
                     appears three times in a row, or a frame starts where 0x555555 was due
frame                the sync words, the CRC-32/BZIP2, the first bin or a reserved flag bit
                     is wrong, or any of the 522 words differs from the model's frame of the
                     same count and first bin
invalid frame        a frame has the valid flag clear outside the windows where a case allows it
duplicate            a frame of one count and first bin arrives twice
cadence              a frame that follows its predecessor in stream order does not start
                     exactly 512 link words after it, or a frame does not follow its
                     predecessor (allowed only across a restart)
completeness         a required frame never arrived, or fewer frames than required were compared
latency              the time from the station clock edge that took the last sample of a
                     spectrum to the last link word of its frame 7 differs from the first
                     value by more than 1 ns, or exceeds 200 us
station clock stop   a frame that starts more than one spectrum (34.13 us) after a stop is
                     valid before the datapath has been reset
unknown outputs      an output port, tri-state ports included, is unknown after 20 us
replies              a request has no reply or more than one, a header status is not OK, an
                     operation status or a read value differs from the case
===================  ===========================================================================

A case can open windows in which the checker accepts invalid frames,
counts that do not follow, a number of frames with a bad CRC (frames cut by
a reset or by the reference switch), and bad words between frames while the
receiver aligns again. An invalid frame is counted but not compared. Outside
its window each of these fails the run. ``datapath-reset`` allows one cut
frame, and ``station-stop`` allows eight in each stop, from the stop to 50 us
before the next PPS edge.

The framer cannot pause a frame, so an underrun of its buffer sends payload
words of an older pair. The comparison with the model catches such a word,
and together with the 512-word cadence and the idle check after each frame
of 348 link words this covers DR-4.

The latency is measured at the testbench's receiver and includes its
sampling delay. The ADC pipeline (eight sample clocks and one word, 300 ns)
lies between the sampling edge and the pins and is included as well.

Tests
-----

========================  ============  ===============================================  =================  ==========
Test                      Target        Stimulus                                         Checks             Covers
========================  ============  ===============================================  =================  ==========
``link``                  tbtop-link    model link words of four spectra through         every frame, idle  DR-4
                                        ``io_link_phy``, lane skews of 0.3 to 4.7 ns     words, cadence
``replies``               tbtop-link    replies of the reference bridge of               reply check        \-
                                        ``scripts/tilehost.py``
``short``                 tbtop-short   noise with a common component 10 dB below it,    all                DR-1,
                                        four spectra, P = 1, ADC 1 0.5 UI after ADC 0,                      DR-4,
                                        ADC 3 0.9 UI after ADC 2, drifts of -60 to                          DR-5
                                        100 ps/ms
``four-state``            tbtop-icarus  two spectra at unity gain and low noise, so      all, unknown       four-state
                                        that no gain is written                          outputs            run
``second-adc-0ui``        tbtop-full    both second ADCs at 0 UI, opposite drifts        all                DR-1
``second-adc-swapped``    tbtop-full    0.9 UI on the left, 0.5 UI on the right          all                DR-1
``full-scale-tone``       tbtop-full    inputs 0 and 1 at 2047 in bin 100, in            all                DR-3
                                        quadrature, which saturates the beams of bin
                                        100
``inverted-band``         tbtop-full    inverted band in the stimulus and both           all                DR-10
                                        inverted-band registers
``arm-second-6``          tbtop-full    arm on second 6, the first sample 768 samples    all                DR-5
                                        after the PPS edge, compared with absolute
                                        sample indices
``realign``               tbtop-full    76 spectra; the host holds one capture side in   latency on every   DR-6
                                        reset four times, 600 us apart, while its ADCs   start, frames
                                        move by up to 0.9 UI, and the side trains again  valid and exact
                                        at the new phase                                 again
``datapath-reset``        tbtop-full    a lone clk_dp reset through DOMAIN_RESET while   replies, frames    DR-8
                                        frames flow, eight times, with the next access   before the reset
                                        0 to 7 global reads after the release
``station-stop``          tbtop-full    stops of 150 ns and 1 ms, each followed by a     invalid frames,    DR-7,
                                        restart on a new arm (P = 2, then P = 3)         host access        DR-5
                                                                                         during the stop,
                                                                                         frames after each
                                                                                         restart
========================  ============  ===============================================  =================  ==========

In every run with more than one start, and across the runs of a suite, the
latency must not change. ``tbtop-full`` compares the latencies of all its
passing runs and reports the result as ``latency-across-runs``.

In ``datapath-reset`` each request writes ARM_SECOND and ARM, sets and clears
the clk_dp bit of DOMAIN_RESET, reads SCRATCH 0 to 7 times, then writes TILE
and reads TILE and STATUS. The TILE write must either get IN_RESET, with the
rest of the request skipped, or complete, with TILE read back and STATUS
showing the timebase neither armed nor running. A standing request toggle
executed again after the reset would arm the timebase a second time. From
the host the earliest access reaches the clk_dp bus 32 cycles after the
reset ends, and every SCRATCH read adds about 30 cycles.

In ``realign`` the side that is not held in reset must run on, and the
spectra around each realignment may be invalid. Every valid frame must
match the model, which holds only if the total latency is the same after
every start.

In ``station-stop`` the host reads STATUS and IDENTITY 2, 20, 300 and 900 us
into the long stop. Both must complete, and STATUS must show timing lost
and the station clock lost. After each stop the host configures and arms
the next second, and the bench places its PPS edge 1,150 us after the short
stop and 2,750 us after the end of the long one.

Fail-once runs
--------------

Each checker has been seen to fail on a bad input.

==========================  ==========================================================  ==================
Run                         Bad input                                                   Reported as
==========================  ==========================================================  ==================
``link-planted-crc``        one bit of the CRC word of frame 4 flipped on the link      CRC, data
``link-planted-payload``    one payload bit of frame 9 flipped on the link              CRC, data
``link-planted-expected``   one bit of an expected payload word                         data
``link-planted-count``      one bit of the expected spectrum count of frame 20          data
``link-planted-cadence``    frames from the sixth on two words early                    cadence
``link-planted-drop``       frame 3 not sent                                            missing, cadence
``link-planted-idle``       one idle word corrupted                                     idle
``link-planted-slot``       a frame head in place of a 0x555555 word                    idle, sync, CRC
``replies-planted-value``   one bit of a read reply flipped                             replies
``replies-planted-drop``    one reply missing                                           replies
``replies-planted-twice``   one reply sent twice                                        replies
``planted-frame``           one bit of an expected payload word of the short case       data
``planted-reply``           a read of IDENTITY expected to give 0x4C42_0002             replies
``planted-latency``         the reference latency moved by 8.4 ns after two spectra     latency
``planted-unknown``         ``led[0]`` forced unknown for 1 us (Icarus only)            unknown outputs
==========================  ==========================================================  ==================

The ``link`` and ``replies`` runs are part of ``tbtop-link``, ``planted-unknown``
of ``tbtop-icarus`` and the other planted runs of ``tbtop-full``. A planted
run passes only when it fails and reports its own fault.

Results
-------

On commit ``2c01761`` ``make tbtop-full`` ended with 14 passed, 0 failed:
every scenario of the table above, the three planted runs, and a latency of
69,784.3 ns in each of the ten runs that compare it. ``make tbtop-short``
passes in CI. ``make tbtop-icarus`` caught its planted unknown output.

Make targets
------------

================  ====================================================  ===  ==============
Target            Runs                                                  CI   Time
================  ====================================================  ===  ==============
``tbtop-link``    receiver and checker in Verilator and Icarus with     yes  1.5 min
                  every link plant, the reply check with its plants
``tbtop-short``   the short case in Verilator                           yes  3 min
``tbtop-full``    every Verilator case and the planted runs             no   about 25 min
``tbtop-icarus``  ``planted-unknown`` and ``four-state`` in Icarus      no   about 16 min
================  ====================================================  ===  ==============

The times are for one job and are estimated from single runs of each
case. The Verilator build of the design takes about one minute of the short
target, and Icarus simulates about 2 us of the tile per second.

Each target prints one line per run and ends with ``N passed, N failed``,
and it exits with a non-zero status when a run fails. Outputs go to
``build/tbtop/``.

Not covered
-----------

* A second PPS edge one second after the first. Every PPS check of the
  timebase against 30,000,000 ticks is left to its unit testbench.
* The calibration correlator, the transient buffer with a HyperRAM model,
  MDIO and the ADC serial port. The HyperRAM and ADC control pins are only
  checked for unknown values.
* An access in the first clk_dp cycle after a reset ends. The host reaches
  the bus 32 cycles after the end at the earliest, which the unit
  testbenches of the timebase registers and the host protocol cover.
* Resets of clk_hr and of the MAC receive side alone.
* A step of an ADC's phase while its side runs, and the stop of a single
  bit clock.
* Ethernet errors, ARP and replays, which the unit testbenches of the
  Ethernet port and the host protocol cover.
* The synthesized netlist. The bench reads only ports, but no netlist run
  has been made.
