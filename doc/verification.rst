Top-level verification
======================

The top-level testbench ``tb_top`` (``tb/top/tb_top.sv``) drives the board
ports of ``tile_top`` and nothing else. It sends the 16 ADC lanes serially,
runs the station clock, the PPS and the local oscillator, talks to the
register protocol over RGMII, models the ADC serial ports, the PHY
management port and the HyperRAM, and decodes the beam link from its six
lanes and forwarded clock. Every beam word, spectrum count, flag and CRC
that leaves the link is compared with the frames of the bit-exact model.
The bench reads three internal signals for reports that the ports cannot
give: the datapath reset for the start-phase runs, and the clk_hr reset and
the clk_hr register strobes for the cycle of the first host access after a
clk_hr reset. ``PORTS_ONLY`` leaves these reports out. The same
source therefore runs in Verilator (``--binary --timing``) and in Icarus
(``-g2012``) for the four-state run, and it can run on a synthesized
netlist.

Stimulus and expected results are exchanged through files. The case
generator ``top_case`` (``tb/top/top_case.cpp``, built against the model
library) writes the ADC words, the register settings and the expected
frames of a scenario, and for each recording of the transient buffer the
model's 8-bit cut of the four selected inputs at every sample index of the
ADC file. ``tb/top/tbtop.py`` turns the register settings into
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
station clock          ``tb/top/tb_top.sv``                        30 MHz, can start late by a fraction of its
                                                                   period, be stopped and change frequency
PPS                    ``tb/top/tb_top.sv``                        one edge per armed start and one on any station
                                                                   edge that a case names, each 8 ns before the
                                                                   station clock edge that takes sample 0 of its
                                                                   second
local oscillator       ``tb/top/tb_top.sv``                        25 MHz
PHY                    ``tb/common/rgmii_phy_sender.sv``,          datagrams from ``phy_in.hex`` at fixed times,
                       ``tb/common/rgmii_phy_receiver.sv``         replies into ``phy_out.hex``
link receiver          ``tb/top/link_receiver.sv``                 samples each lane 1 ns after every edge of
                                                                   ``link_clk``, finds the nibble boundary and the
                                                                   lane alignment from the idle pattern
frame checker          ``tb/top/link_checker.sv``                  decodes and compares every frame
ADC serial ports       ``tb/common/adc_spi_model.sv``              one per ADC on ``adc_sclk``, ``adc_sdio`` and its
                                                                   ``adc_cs_n``, counts timing and protocol errors
PHY management         ``tb/common/mdio_phy_model.sv``             PHY address 1 on ``mdc`` and ``mdio``, link
                                                                   status set by the case, latched low until read
HyperRAM               ``tb/common/hyperram_model.sv``             64 Mbit device on the ``hr_*`` ports, counts
                                                                   timing and protocol errors and measures the
                                                                   longest chip select, clock-to-data time and
                                                                   acceptance of cut transactions set by the case
straps                 ``tb/top/tb_top.sv``                        ``strap`` pins from ``+strap``, 0 unless a case
                                                                   names a tile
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
PPS - 600          configuration    7 requests: TILE, INVERTED, the 768 polynomial words, weight
                                    enables, commit count, ARM_SECOND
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
lasts 30,000,000 samples, except in the PPS cases below. In particular the
PHY stays in reset for its full 10 ms after lock, because ``tile_top`` has
no parameter for the reset or poll time of its management master, so the
link loss case runs for 15.4 ms.

The PPS cases run on a second build of the bench in which
``TICKS_PER_SECOND`` is 30,000, so a second lasts 1 ms. The host arms
second 1000P where the model is armed on second P. Both then start on sample
P x 30,000,000 with the same first count and offset, so the model and its
frames are unchanged. ``SUPERVISOR_GATE_CYCLES`` is never changed, and the
supervisor measures with its 1 ms gate in every case.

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
timing fault         a frame that starts more than one spectrum (34.13 us) after a station
                     clock stop, or after the PPS edge that a case names, is valid before the
                     datapath has been reset or the watch is closed
invalid payload      while a case compares invalid frames, a word of an invalid frame other
                     than the flags and the CRC differs from the model's frame of the same
                     count and first bin
invalid count        a case that needs invalid frames sees fewer than it names
start phases         the four ``start-phase`` runs do not release the datapath reset in four
                     different clk_dp cycles of a sample, or their latencies differ by more
                     than 1 ns
device models        the ADC serial port, MDIO or HyperRAM model counts an error
chip select          the HyperRAM model measured chip select low for longer than the
                     specification's 4 us, or a case that records saw fewer words written or
                     read than it needs
ring words           a word read from the frozen ring differs from the model's cut at the
                     sample index that the time stamp gives, or, for an untimed recording,
                     the words read are not one gap-free run of the cut
time stamp           STATUS, FLAGS, SAMPLES, LAST_ADDR, the stamp count and offset or
                     FIFO_PEAK (below 40) of a frozen recording is not as the transient
                     buffer chapter states, or SAMPLES is more than 12 words off the
                     recording time, so that the block around the last word would miss it
unknown outputs      an output port, tri-state ports included, is unknown after 20 us
replies              a request has no reply or more than one, a reply is a replay, a header
                     status is not OK, an operation status or a read value differs from the
                     case
===================  ===========================================================================

A case can open windows in which the checker accepts invalid frames,
counts that do not follow, a number of frames with a bad CRC (frames cut by
a reset or by the reference switch), and bad words between frames while the
receiver aligns again. An invalid frame is counted but not compared, unless
the case compares invalid frames. Outside its window each of these fails the
run. ``datapath-reset`` allows one cut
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
                                        ADC 3 0.9 UI after ADC 2, drifts of -60 to                          DR-5,
                                        100 ps/ms, and a 25 us transient recording                          DR-22
                                        from both sides read back in two blocks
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
``start-phase-N``         tbtop-full    the short case for three spectra, with the       all, start         DR-13
                                        station clock started N quarter periods late     phases
                                        (N = 0 to 3, and N = 2 also in tbtop-short)
``inverted-register``     tbtop-short   inverted band set in INVERTED alone, and zeros   all, reads of      DR-10
                                        written to both reserved addresses before the    the reserved
                                        arm                                              addresses
``capture-reset-left``    tbtop-full    only antennas 4 to 7 enabled, the host resets    all, invalid       DR-8
                                        the left side twice, 650 us apart, with 0 and    payload, invalid
                                        2 reads between the release and the status       count
                                        reads
``capture-reset-right``   tbtop-full    the same for the right side with only            the same           DR-8
                                        antennas 0 to 3 enabled
``pps-missing``           tbtop-full    1 ms second, the armed edge, a good edge, no     all, timing        \-
                                        edge at 2 ms, and a re-arm on second 2000        fault, replies
                                        without a reset
``pps-misplaced``         tbtop-full    the same with the third edge one tick early      the same           \-
``pps-missing-reset``     tbtop-full    ``pps-missing`` with a host clk_dp reset         the same           \-
                                        200 us after the missed edge
``station-frequency``     tbtop-full    a 10 us stop after which the station clock       timing fault,      DR-7
                                        returns at 30,450 kHz, with a 3 ms return time   replies
``correlator``            tbtop-full    three spectra from n0 on beam 1 against input    all, replies       DR-11
                                        3, a dump refused while they accumulate, and
                                        all 91 blocks dumped once frozen
``correlator-short``      tbtop-short   the same with blocks 0, 45 and 90 dumped         all, replies       DR-11
``correlator-restart``    tbtop-full    a START during an integration, to three          all, replies       \-
                                        spectra from n0 + 6 on beam 2 against input 9,
                                        dumped in full
``correlator-reset``      tbtop-full    a lone clk_dp reset during an integration of     replies            DR-8
                                        20 spectra, the access after the release in the
                                        same request
``supervisor-controls``   tbtop-full    SUPERVISOR_GAP of 2 us, an 8 us stop, forced     all, replies       DR-7
                                        holdover, return command, restart on second 2
``identity-tile-5``       tbtop-full    straps give tile 5, host traffic to its          all, replies       \-
                                        default MAC and IP addresses
``identity-tile-42``      tbtop-full    the same with tile 42                            all, replies       \-
``board-control``         tbtop-full    user patterns and test mode 8 written to and     all, replies,      \-
                                        read back from each ADC over the serial port,    device models
                                        the PHY reported in reset
``transient``             tbtop-full    eight recordings of about 19 us with eight       all, ring words,   DR-19,
                                        settings of SELECT and SHIFT, frozen at eight    time stamp,        DR-22
                                        phases of the burst cadence, reads at both ends  chip select,
                                        of the device's clock-to-data time               replies
``transient-hr-reset``    tbtop-full    three lone clk_hr resets in mid-recording, the   all, replies,      DR-20
                                        first access 0, 1 and 2 global reads after the   chip select
                                        release, then a recording read back
``transient-dp-reset``    tbtop-full    a lone clk_dp reset ends a recording, a FREEZE   ring words, time   DR-20,
                                        just after it, and a recording after the reset   stamp, replies     DR-22
``link-loss``             tbtop-full    the PHY link drops in mid-traffic for 1.75 ms,   all, replies       DR-8
                                        three copies of a request sent while the MAC
                                        is held in reset, the last copy after its
                                        return
``step-phase-N``          tbtop-gaps    one side moves 1 UI later while it runs, its     valid frames,      DR-6
                                        second ADC 2,650 ps behind its first (p1 one     first and last
                                        above p0), after anchoring in write phase N      two spectra
                                        (N = 0 to 3). Phases 0 and 1 run on the early    (phases 0 to 2),
                                        build, in which ADC_LATENCY is 7 and every ADC   step flag (phase
                                        delay is one sample longer. From phase 3 the     3), write phase
                                        step reaches phase 0
``switch-write``          tbtop-gaps    an 8 us station clock stop, then clk_dp writes   replies, reads     DR-7
                                        of TILE, ARM_SECOND and a correlator START       after the return
                                        while the supervisor waits for the station PLL
                                        to lock
``mac-reset``             tbtop-gaps    three lone resets of the MAC receive side        all, replies,      DR-8
                                        through DOMAIN_RESET bit 4 while frames flow, a  release cycle
                                        copy of the next request in flight at each, and
                                        that request starting 0, 1 and 2 receive cycles
                                        after each release. Small build, in which
                                        RING_BITS is 12 and PHY_RESET_CYCLES 12,500
                                        (100 us)
``adc-pattern``           tbtop-gaps    user patterns and test mode 8 on every ADC       all, ring words,   \-
                                        through the serial port, the left side trained   replies
                                        again with the pattern on, a recording of
                                        inputs 0, 4, 8 and 12, then the pattern off and
                                        a start on P = 1
``transient-wrap``        tbtop-gaps    a 60 us recording into the 1,024-word ring of    all, ring words,   DR-22
                                        the small build, read on both sides of the last  time stamp
                                        word and from slot 0
``transient-overflow``    tbtop-gaps    the controller's FIFO level forced to 0 for      all, time stamp,   \-
                                        25 us of a recording (small build), so that the  ring words
                                        FIFO overflows. The force reaches into the
                                        design and is left out with PORTS_ONLY
``transient-dp-freeze``   tbtop-gaps    clk_dp held in reset by the host for 10 us of a  ring words, time   DR-20
                                        recording, and a FREEZE while it is held (small  stamp, replies
                                        build)
``transient-drain``       tbtop-gaps    the writer's tick forced low for 30 us of a      ring words, time   \-
                                        recording and a FREEZE 5 us later, so that no    stamp, replies
                                        time stamp reaches DRAIN (small build, a force
                                        as above)
``rearm-lead-inside``     tbtop-gaps    1 ms second, a re-arm without a reset for        all, arm lead      \-
                                        second 1001, written 100.5 us before its edge,
                                        with the running set moved on to its first
                                        count and committed there, checked against the
                                        same model run
``rearm-lead-outside``    tbtop-gaps    the same, written 99.5 us before the edge        the same           \-
``commit-abort``          tbtop-corner  set A runs 17 spectra, set B in the shadow       all, DELAY words   DR-39
                                        bank, a re-arm 200 us before its edge and a      and PHASOR_STATUS
                                        commit for n0 that arms 1.4 us before            during n0
                                        ``eval_start`` of n0, inside the short pass
``commit-abort-ahead``    tbtop-corner  the same with the commit named for n0 + 3, so    the same           DR-39
                                        that the short pass ends before n0
``dp-reset-short-0``      tbtop-corner  a set and a clear of DOMAIN_RESET bit 0 in one   all, no seed       DR-42
to ``-3``                               request, reaching clk_dp 3.39, 5.19, 6.99 and    assertion, the
                                        8.19 us after a ``blk_start`` while seeds are    landing time
                                        pushed, then TILE, INVERTED, ENABLE, a commit
                                        and an arm
``block-read-release``    tbtop-corner  correlator FROZEN, a 170-word block read, the    status and zeros   DR-40
                                        station clock stopped for 4 us 4 us into it,
                                        so the return resets clk_dp before the end
                                        check
``block-read-timeout``    tbtop-corner  the same read with five 1 us stops 8 us apart,   status and zeros   DR-40
                                        so the held access ends TIMEOUT part-way
``block-read-unaligned``  tbtop-corner  unaligned block reads in both windows, frozen    status, zeros,     DR-41
                                        and not, with aligned reads as controls          refused-read
                                                                                         flags
========================  ============  ===============================================  =================  ==========

The corner cases run in ``tbtop-full`` too. ``commit-abort``,
``commit-abort-ahead`` and ``dp-reset-short-*`` take their expected frames
from ``phasor_rules_case`` (``tests/cases/top/phasor_rules_case.cpp``), which
carries the model's phasor state from the run before a re-arm or a reset
into the next one, where ``top_case`` starts every segment afresh. A
``dp-reset-short`` case fails when its reset request reaches clk_dp more
than 0.05 us from its planned time, because the window in which a reset
leaves pushes in flight is about 0.2 us wide in every 0.6 us.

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

The ``start-phase`` runs move the station clock, the PPS and the ADCs
together against the local oscillator, which clocks the supervisor and the
reset synchronizers. A start one quarter period later moves every
station edge by exactly one clk_dp period, so the datapath reset is
released in another clk_dp cycle of the sample. The PLL model has no start
phase of its own, because it puts a rising edge of clk_dp on every reference
edge. The bench reports the cycle of the release from ``dut.rst_dp``, and
the four runs must cover all four cycles.

In ``inverted-register`` the host writes zero to the former phasor band flag
(0x00_4000) and link tile number (0x03_0000) of the datapath space 100 us
before the PPS edge. Both must read 0, INVERTED 1 and TILE 5, and every frame
must carry the inverted LO sign, the inverted flag and tile 5.

In the ``capture-reset`` cases the beam weights of the reset side's antennas
are disabled in every beam-pol, so every payload word depends on the other
side alone. From the first reset on, the checker compares invalid frames
with the model's frames except for the flags and the CRC, which shows that
the other side's words are unaffected while the reset side trains again.
The host holds the side in reset for 5 us. The request that releases it reads
SCRATCH 0 or 2 times and then DOMAIN_STATUS, CAP_STATUS word 1, STATUS and
IDENTITY, all of which must succeed. The capture domain has no register
target, so these clk_eth and clk_dp accesses are the earliest that the host
can make after the release. 20 us later DOMAIN_STATUS must show neither
capture side nor clk_dp in reset. At least 8 frames must be invalid, the 16
frames before the first reset and the last 16 must be valid and exact, and
the latency must not change.

In the PPS cases the armed edge is followed by a good edge one second
(30,000 ticks) later, which PPS_COUNT must show as 2. The edge of the next
second is missing, or comes one tick early. From that edge on no frame that
starts more than one spectrum later may be valid, and reads 10, 50 and
150 us after it must show timing lost in STATUS, bit 0 of FLAGS, a
PPS_COUNT of 2 and the identity. The host then configures and arms second
2000, whose edge the bench places 900 us after the faulty one. Its frames
must be valid and exact at the same latency, with PPS_COUNT 1 after it.
In ``pps-missing-reset`` the host also resets clk_dp 200 us after the
missed edge, before the configuration.

In ``station-frequency`` the host sets SUPERVISOR_RETURN to 375,000 cycles
(3 ms) before the stop. The last measurement before the stop is in range,
so the supervisor sees the returned clock as present at once and waits in
RETURN_WAIT. The first full gate after the return measures 30,450 kHz, which
is outside 29,700 to 30,300 kHz, and the supervisor must go back to HOLD
before the return time ends. Reads 1.2, 2.2 and 3.2 ms after the return must
show timing lost and the station clock lost in STATUS, and every frame after
the first spectrum of the stop must be invalid. A return time below two
gates would let the supervisor take the off-frequency clock for up to 2 ms.

The correlator cases take the expected accumulators from the model, which
``top_case`` runs with the calibration beam, reference, shift (15 or 14 for
every input), first spectrum and length of the case and writes in dump
order, four words per input and bin. Every block read is compared word for
word. Once the integration has frozen the host arms second 100, whose PPS
never comes, so the spectra stop and no frame leaves beyond the model's
counts while the dump runs. A block of 361 words takes about 62 us with its
reply, and the blocks go out 80 us apart. In ``correlator`` the block read
during the integration must get NOT_FROZEN, a single read of the
accumulators must return 0 and set bit 0 of the correlator FLAGS, and after
the freeze STATUS, SPECTRA, FIRST, LAST and INVALID must describe the three
spectra. In ``correlator-restart`` the START must set bit 1 of FLAGS and
the working reference and beam in STATUS. In ``correlator-reset`` the
request that releases clk_dp reads the correlator STATUS and a block next.
The read must either get IN_RESET with the block skipped, or find the
correlator IDLE with the block refused.

In ``supervisor-controls`` the supervisor status is read 0.5 us before an
8 us stop (still STATION with a 2 us missing-edge time) and 4 us into it
(HOLD, station clock absent). The automatic return then runs, which the
restart count (2) and the loss count (1) show 120 us later. A write of
SUPERVISOR_CONTROL bit 1 alone holds the supervisor in HOLD, and a write of
bit 2 alone returns it (restart count 3, no further loss). Frames of the
next armed second must be valid and exact. A stop longer than 10 us takes
the next 1 ms measurement below 29,700 kHz, so the supervisor would leave
STATION again at the end of that gate.

In the identity cases the host sends every request to 02:4C:42:00:00:nn and
192.168.10.(100 + nn), and reads BOARD_TILE, MAC_HI, MAC_LO, IP and the
datapath TILE before the configuration writes TILE. In ``board-control`` the
host stops the spectra with an arm for second 100 and then, for each ADC,
writes both user patterns in one four-byte transfer, test mode 8 and the
transfer bit, and reads the patterns and the test mode back. MDIO_STATUS
must show the PHY in reset, because ``phy_reset_n`` stays low for the first
10 ms after lock.

Transient buffer cases
^^^^^^^^^^^^^^^^^^^^^^

A recording clears FLAGS, writes SELECT and SHIFT, reads them back and
writes RECORD, and STATUS must then show RECORD. After the FREEZE the host
reads STATUS, FLAGS, SAMPLES, LAST_ADDR, the stamp and FIFO_PEAK, and then
block reads 32 words around the last word and 16 words from byte 0 of the
ring. A block address must be fixed before the run, so the case places the
first block from the recording time at 30 words per microsecond less 31
words, which the runs measured, and the stamp check fails when SAMPLES is
more than 12 words off. Every word up to the last one is compared with the
model's cut of its four slots at the sample index that the transient buffer
chapter (section Time stamp of the last sample) gives, with L0 = 4 and the
side base of each slot's input. When the words differ, the bench also
reports whether every word matches the cut a few samples away, which tells
an error of the stamp from an error of the data.

``short`` records 25 us with inputs 9, 5, 12 and 0 and shifts 1, 2, 4 and 0.
A single read of the ring in IDLE must read 0 and set FLAGS bit 0, and a
block read of the ring in IDLE and in RECORD must get NOT_FROZEN.

In ``transient`` the eight freeze writes come 133 ns later against the
RECORD write each time. A burst takes 820 ns of every 1,067 ns in RECORD,
so the eight phases meet chip select low and high. SAMPLES modulo 32, the
words of the last partial burst, shows the phase at which each freeze came.
The settings use every input and every shift, and 5, 6 and 7 written to
SHIFT must read back as 4. The first recording gets a SELECT write in
RECORD, which must be ignored with FLAGS bit 3 set, and a refused block
read. The second starts with RECORD and FREEZE in one write from FROZEN,
the third gets a second RECORD 5 us after the first, which must not restart
the count, and the last gets a FREEZE in FROZEN, after which the stamp must
read the same. From the fifth recording on the HyperRAM model answers reads
0.5 ns after each clock edge instead of 5.5 ns.

In ``transient-hr-reset`` each step starts a recording and, 10 us later,
sets and clears DOMAIN_RESET bit 1 in one request, followed by 0, 1 or 2
SCRATCH reads and reads of STATUS, SELECT, SHIFT, SAMPLES_LO, FLAGS and
LAST_ADDR. The first of these must either get IN_RESET with the rest skipped
or find INIT and the reset values. 20 us later STATUS must show INIT,
DOMAIN_STATUS no clk_hr reset and a block read NOT_FROZEN, and 160 us later
STATUS must show IDLE. A recording after the third reset must read back
exactly. The HyperRAM model accepts cut transactions from 1 us before each
reset to 5 us after it. From the host the earliest access reaches the
clk_hr bus 6 cycles after the reset ends, and each SCRATCH read adds 5
cycles. The frames are compared throughout with no window open.

In ``transient-dp-reset`` the host resets clk_dp 30 us into a recording and
writes FREEZE in the same request. The recording must end in FROZEN with
the gap flag and without the timed bit, and a recording started after the
reset must end in FROZEN untimed, because the timebase waits for an armed
PPS. Neither has a stamp, so the bench finds the sample index of word 0 by
searching the cut for the first block and requires every other word read to
follow it without a gap. Both recordings take all four slots from one side.
The FIFO reset drops the words that are still in the FIFO, so the block
around the last word of the cut recording is 64 words wide.

Link loss case
^^^^^^^^^^^^^^

The PHY leaves reset about 10 ms after lock, and the link poll reads its
status register every 1 ms from 11.03 ms on. The first read only clears the
latch of the PHY reset. The MDIO model keeps a dropped link latched low
until the next read, so the first poll after the return still reads 0 and
the MAC leaves reset on the second one.

======================  ==========  =============================================
Step                    Time (ms)   Reason
======================  ==========  =============================================
PPS                     12.0        frames from 12.0 to the end
counters                12.1        EXECUTED and REPLAYED, no link loss, MDIO
                                    status with the link up and the PHY out of
                                    reset
link drop               12.2
poll reads 0            13.03       MAC receive reset
copies of one request   13.3,       no reply, because the MAC drops them
                        13.6, 13.9
link return             13.95
poll reads 0            14.03       the latched low bit
poll reads 1            15.03       MAC out of reset
the request again       15.3        one reply, not a replay
counters                15.32       two requests executed and none replayed
                                    since 12.1, one link loss, the link up, PHY
                                    link down in HEALTH_STICKY, the MAC running
======================  ==========  =============================================

The request writes and reads SCRATCH and reads IDENTITY. Every frame from
the PPS to the end is compared.

Fail-once runs
--------------

Each checker has been seen to fail on a bad input.

============================  ==========================================================  ==================
Run                           Bad input                                                   Reported as
============================  ==========================================================  ==================
``link-planted-crc``          one bit of the CRC word of frame 4 flipped on the link      CRC, data
``link-planted-payload``      one payload bit of frame 9 flipped on the link              CRC, data
``link-planted-expected``     one bit of an expected payload word                         data
``link-planted-count``        one bit of the expected spectrum count of frame 20          data
``link-planted-cadence``      frames from the sixth on two words early                    cadence
``link-planted-drop``         frame 3 not sent                                            missing, cadence
``link-planted-idle``         one idle word corrupted                                     idle
``link-planted-slot``         a frame head in place of a 0x555555 word                    idle, sync, CRC
``replies-planted-value``     one bit of a read reply flipped                             replies
``replies-planted-drop``      one reply missing                                           replies
``replies-planted-twice``     one reply sent twice                                        replies
``planted-frame``             one bit of an expected payload word of the short case       data
``planted-reply``             a read of IDENTITY expected to give 0x4C42_0002             replies
``planted-latency``           the reference latency moved by 8.4 ns after two spectra     latency
``planted-unknown``           ``led[0]`` forced unknown for 1 us (Icarus only)            unknown outputs
``planted-invalid``           one payload bit of an expected frame that leaves after      data
                              the missed edge of ``pps-missing-reset``
``planted-watch``             a timing watch opened 10 us after the PPS edge of the       timing fault
                              short case
``planted-invalid-count``     eight invalid frames required of the short case             invalid count
``planted-frequency``         the station clock returns at 30,100 kHz, inside the         replies
                              window, in ``station-frequency``
``planted-start-phase``       the fourth start-phase run repeats the quarter-period       start phases
                              start (suite ``start-phases-planted``)
``planted-accumulator``       one bit of an expected accumulator word in block 45 of      replies
                              ``correlator-short``
``planted-device``            a serial port write to ADC 2 beyond its register map in     device models
                              ``board-control``
``planted-transient-stamp``   the short case read with L0 = 5                             ring words
``planted-chip-select``       a chip select limit of 700 ns in the short case             chip select
``planted-link``              ``link-loss`` with the link never dropped                   replies
``planted-step``              one payload bit of an expected frame after the step of      data
                              ``step-phase-1``
``planted-switch-write``      TILE expected to read 0x2B after the switch in              replies
                              ``switch-write``
``planted-mac-reset``         each copy in ``mac-reset`` sent after its reset has ended   replies
``planted-pattern``           the test pattern left on through the armed start of         data
                              ``adc-pattern``
``planted-wrap``              ``transient-wrap`` read with L0 = 5                         ring words
``planted-overflow``          ``transient-overflow`` without the forced level             time stamp
``planted-dp-freeze``         ``transient-dp-freeze`` without the clk_dp reset            replies
``planted-drain``             ``transient-drain`` without the forced tick                 replies
``planted-rearm-lead``        ``rearm-lead-inside`` without the set committed for the     data
                              new first count
============================  ==========================================================  ==================

The ``link`` and ``replies`` runs are part of ``tbtop-link``, ``planted-unknown``
of ``tbtop-icarus``, ``planted-start-phase`` of no target (``tbtop.py
start-phases-planted``, which must end in ``FAIL start-phases``) and the other
planted runs of ``tbtop-full``. A planted run passes only when it fails and
reports its own fault.

Results
-------

The last run of the whole suite is the release run of ``make coverage`` on
commit ``18e8f7f`` (section Coverage results): every case of ``full`` on
the normal, shortened-second, small-ring and early-ADC builds, 77 passed
and 0 failed in 84.8 min. The latency was 69,809.3 ns in every run that
compares it. On the release RTL (``9d2aa0a``) ``make tbtop-short`` passed in
CI, and ``step-phase-0`` to ``-3``, ``capture-reset-left`` and ``realign``
passed in 18.7 min. ``make tbtop-icarus`` passed on ``18e8f7f`` in 23.2 min
(``runs/four-state.md``). An earlier run of ``make tbtop-full`` on commit
``78dfd7b`` gave 46 passed and 0 failed in 57.2 min.

The table below is from the earlier runs of the transient buffer and link
loss cases, made before the HyperRAM read path changed.

=============================  ======  =====================================================
Run                            Time    Result
=============================  ======  =====================================================
``short``                      95 s    719 words recorded, 32 words compared, all exact
``transient``                  88 s    every freeze phase, last bursts of 25, 29, 1, 5, 9,
                                       13, 17 and 21 words, FIFO peak 37
``transient-hr-reset``         86 s    each reset met a burst, the first access found INIT
                                       6, 11 and 16 cycles after the reset
``transient-dp-reset``         77 s    both untimed recordings gap-free, the cut one 34
                                       words shorter than a freeze at the reset gives
``link-loss``                  529 s   no reply to the three copies, one reply after the
                                       return, 770 frames exact
``planted-transient-stamp``    74 s    every word matches the cut one sample away
``planted-chip-select``        90 s    chip select low for 800.0 ns against 700 ns
``planted-link``               536 s   four replies to the request, three replays
=============================  ======  =====================================================

The earlier failures and their causes, all fixed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Failing case
     - What the bench reports
     - Cause
   * - ``realign``
     - Frames 29366/192 and 29366/384 are valid, and four payload words of
       each are 1 LSB off.
     - A spectrum is valid when no disturbance fell in the 4,096 ticks up
       to its record, but its oldest sample is 4,096 ticks plus its coarse
       delay plus L0 older than the record. Spectrum 29366 was recorded
       valid 4,132 ticks after the last capture error, with coarse delays
       up to 198.
   * - ``pps-missing``, ``pps-misplaced``
     - Spectrum 29377 leaves valid 806 us after the faulty edge and before
       the armed PPS. After that PPS every word of spectrum 58594 differs
       from the model, and a few words of each of the next two.
     - The arm clears timing lost, so the spectrum still in the filter is
       recorded as valid. The phasor generator computes the coarse delays
       one spectrum ahead, and after a re-arm without a reset the pass
       before the commit count never runs, which probably explains the
       first spectrum. The errors of the next two are not explained yet.
       ``pps-missing-reset``, which resets clk_dp before the re-arm,
       passes.

Make targets
------------

=======================  ==================================================  ===  ================
Target                   Runs                                                CI   Time
=======================  ==================================================  ===  ================
``tbtop-link``           receiver and checker in Verilator and Icarus with   yes  1.5 min
                         every link plant, the reply check with its plants
``tbtop-short``          ``short``, ``inverted-register``,                   yes  6.6 min
                         ``correlator-short`` and ``start-phase-2`` in
                         Verilator
``tbtop-full``           every case of the full suite and the planted runs   no   about 90 min
                         on the normal, shortened-second, small-ring and
                         early-ADC builds, ``TBTOP_JOBS`` at a time
``tbtop-gaps``           the gap cases alone                                 no   18 min
``tbtop-corner``         the phasor commit and reset cases and the block     no   4 min
                         read cases alone
``tbtop-gaps-planted``   the planted gap cases                               no   11 min
``tbtop-transient``      the transient cases and their planted runs          no   5 min
``tbtop-link-loss``      ``link-loss`` and ``planted-link``                  no   9 min
``tbtop-icarus``         ``four-state`` and the six planted unknown-output   no   23 min
                         groups in Icarus
``coverage``             the full suite on coverage builds, merged line      no   see Coverage
                         coverage of ``rtl/``
``netlist-smoke``        ``short`` on the synthesized netlist, and a         no   over an hour
                         netlist with one planted fault
``long-beam``            300 spectra of the beam path                        no   11 min
``long-dump``            full correlator dump and transient block reads      no   10 min
``long-correlator``      the correlator's one-second integration             no   6 min
``long-transient``       a full ring wrap at 120 MB/s                        no   3 min
=======================  ==================================================  ===  ================

The times are from runs on a machine shared with other runs. The Verilator
build of the design takes one to two minutes per build. Icarus simulates
about 2 us of the tile per second. A case takes 1 to 4 minutes in
Verilator, the correlator dumps the longest.

Each target prints one line per run and ends with ``N passed, N failed``,
and it exits with a non-zero status when a run fails. Outputs go to
``build/tbtop/`` and the target's own folder.

Not covered
-----------

* A PPS check over a full second of 30,000,000 ticks. The PPS cases use the
  shortened second, and the unit testbench of the timebase covers the rest.
* A side base step during a recording.
* The board and pad delays of the HyperRAM read. The bench models DELAYG
  and the DCCA with fixed delays, so the device's clock-to-data time runs
  over its range but the routed window is checked only by the run summary.
* An access in the first clk_hr cycle after a reset ends. The host reaches
  the bus 6 cycles after the end at the earliest.
* A link that is down when the PHY leaves reset, and host MDIO accesses
  with the PHY model out of reset.
* An access in the first clk_dp cycle after a reset ends. The host reaches
  the bus 32 cycles after the end at the earliest, which the unit
  testbenches of the timebase registers and the host protocol cover. The
  capture domains have no register target at all.
* The bits of the capture status words. The capture reset cases check only
  that the reads succeed.
* A station clock that drifts off frequency while the supervisor is in
  STATION. Only a clock that returns off frequency after a stop is tested.
* A step of one ADC's phase alone while its side runs, and the stop of a
  single bit clock.
* FIFO overflow and the drain time-out from the ports. ``transient-overflow``
  and ``transient-drain`` force signals inside the transient buffer, so they
  do not run on a netlist.

Coverage
--------

Line coverage of the RTL is measured on the top-level testbench alone.
``make coverage`` makes a coverage build of every testbench build that the
``full`` suite runs on, runs every case of that suite on these builds three
at a time, merges the coverage files of the runs with ``verilator_coverage``
and counts the lines of the files under ``rtl/``. The testbench, the device
models and the primitive models are not counted. The builds are made by the
bench targets' own recipes, with ``--coverage-line`` added to
``TBTOP_VERILATOR`` and ``BUILD`` moved to ``build/coverage/build``. The
cases come from the suite in ``tbtop.py``, and the build that each case needs
comes from a dry run of the bench targets in ``FULL_TARGETS``, so a case
group that brings its own build is measured on it without a change to
``mk/coverage.mk``.

Verilator places a coverage point on every statement block and every branch
of procedural code, in every instance. ``verilator_coverage --write-info``
turns the merged points into a count per source line, and a line is covered
when its count is not zero, that is when some case reached it in some
instance. A line that holds a branch taken one way only counts as covered,
and the report gives the number of such lines per unit as partly covered.
Declarations, continuous assignments and instances carry no point. The
packages and the files that only connect instances (``eth_core``,
``eth_port``, ``host_port``, ``io_capture_core``, ``io_capture_pins``,
``io_capture_side``, ``transient_buffer`` and ``transient_core``) therefore
count no lines, and neither do generate branches for parameter values that
the top level does not use. No line is excluded. The RTL holds no
``coverage_off`` pragma and the flow adds none.

The target fails when a case fails or cannot run, when a case leaves no
coverage file, when a case needs a build that no bench target makes, when a
file under ``rtl/`` has changed between the build and the report, or when
the overall figure is below ``COVERAGE_MINIMUM`` (90 %). ``COVERAGE_SUITE``
selects another suite or a single case, and ``make coverage-report``
repeats the report on the runs already made. The report, with every
uncovered line, goes to ``build/coverage/full.txt`` and the annotated
sources to ``build/coverage/full.annotated/``. The coverage of the unit
testbenches has not been measured and is never counted in this figure.

Coverage results
^^^^^^^^^^^^^^^^

The release run was made with ``make coverage COVERAGE_JOBS=6`` from a
clean clone of commit ``0e1d075`` (release 1.1) with an empty build folder.
It ran every case of the ``full`` suite on the coverage builds of the
normal, shortened-second, small-ring and early-ADC benches, and ended with
86 passed and 0 failed in 27.0 min, on a machine that also ran the other
release runs.

============  =====  =======  ======  =======
Unit          Lines  Covered  Partly  Percent
============  =====  =======  ======  =======
beam            144      140       2   97.2 %
board           204      201      13   98.5 %
chanmem         153      150       5   98.0 %
common            5        5       0  100.0 %
correlator      209      204       6   97.6 %
dpregs          119      119       0  100.0 %
eth             776      736      13   94.8 %
fft             114      109       4   95.6 %
host            698      665      17   95.3 %
io              498      473      18   95.0 %
link            162      162       0  100.0 %
pfb             112      112       2  100.0 %
phasor          618      604      13   97.7 %
supervisor      174      160       5   92.0 %
timebase        129      129       6  100.0 %
top             107      105       2   98.1 %
transient       501      498      13   99.4 %
overall        4723     4572     119   96.8 %
============  =====  =======  ======  =======

The groups below were counted on the earlier run of commit ``64f8fce``
(96.1 % of 4,479 lines); the release run leaves 151 lines uncovered, and
its list is in ``build/coverage/full.txt``.


.. list-table::
   :header-rows: 1
   :widths: 24 7 34 35

   * - Group
     - Lines
     - Where
     - Reason
   * - unreachable defaults
     - 15
     - ``default`` arms of fully decoded state machines and selects in the
       serial port, Ethernet transmitter, capture, phasor table, transient
       controller and supervisor
     - Every value of the state or select has its own arm.
   * - functions folded by Verilator
     - 22
     - ``pick_mac`` and ``pick_ip`` in ``eth_tx``, ``term_slot`` in
       ``phasor_eval``, ``rotate_offset`` and ``fetch_phase`` in ``fft_r22``
     - The first three are run on every frame and every polynomial term,
       but Verilator folds their bodies into the calling expression and
       never counts the lines. The last two are evaluated only for
       parameters during elaboration.
   * - consistency errors
     - 4
     - ``err_align`` in ``beam``, ``err_tag`` and ``err_overrun`` in
       ``chanmem``, ``err_stream`` in ``correlator``
     - These flags are raised only when two units fall out of step, which a
       correct design never does.
   * - capture failures
     - 20
     - training and alignment failures of ``io_capture_seq``, word errors
       of ``io_capture_reader`` and ``io_capture_words``
     - The bench has no broken lane, no lane without an eye and no missing
       bit clock at training.
   * - supervisor lock failures
     - 15
     - station loss and lock time-out in the lock and return states of
       ``clock_supervisor``
     - The PLL model always locks, and no case stops the station clock
       while the supervisor waits for lock.
   * - Ethernet transmit guards
     - 19
     - engine datagrams without a first byte, of length 0 or above 1,472,
       cut short or whose address left the table after the lookup, and the
       time-out of an unanswered ARP request
     - The register engine never sends such a datagram. The ARP time-out
       is reachable, but it holds the host port for 1.05 ms.
   * - Ethernet receive corners
     - 6
     - receive FIFO overflow, a frame that starts with neither 0x55 nor 0xD5,
       a preamble that ends without data
     - Both receive clocks run at exactly 125 MHz in the bench, so the FIFO
       never fills. The two preamble cases are reachable and not run.
   * - register protocol corners
     - 33
     - full receive slots, two malformed operation shapes, BUSY and a
       repeated open, a request of no operations, the skip arm of an
       operation after a failed one, a block outside both windows, a block
       whose window leaves FROZEN during the read, a bad address from the
       bridge
     - Not run at the top level. The host protocol unit testbench runs BUSY
       and the malformed shapes, but its chapter lists full slots and
       BAD_ADDRESS as not covered there either. A repeated open would break
       the single-reply check of the bench.
   * - races of resets and mode changes
     - 10
     - a register target reset with a request toggle standing
       (``cdc_reg_target``), an evaluation restarted before its look-ahead
       (``phasor_eval``), a new run during a preparation
       (``phasor_sched``)
     - No case times a reset or a re-arm into these windows.
   * - settings and registers not used
     - 20
     - ADC serial port broadcast and transfers of 2 and 3 bytes, a command
       while busy, the training word, MAC and IP writes, HEALTH and
       DOMAIN_RESET reads, the count high word, correlator cut codes 2 and
       3, a saturation counter clear
     - Not written or read by any case.
   * - saturation
     - 2
     - the requantizer limit in ``beam``, the split limit in ``chanmem``
     - No stimulus drives these values past their limit.
   * - transient buffer corners
     - 9
     - a burst that ends before its first data word, the ring wrap, a base
       step during a recording, a FIFO overflow
     - Left to the transient unit testbench, as listed under Not covered.

Cases added for coverage
^^^^^^^^^^^^^^^^^^^^^^^^

The cases in ``tb/top/cases_coverage.py`` were written for the Ethernet
port and the register paths that no other case used. They run in ``full``.

=====================  ====================================================  ===========================
Case                   Stimulus                                              Checks
=====================  ====================================================  ===========================
``ethernet-frames``    ARP and echo requests, frames with a bad FCS, a       ARP and echo replies, reply
                       symbol error, a runt, a bad IP checksum, a fragment,  statuses, every error and
                       a bad UDP checksum, a bad preamble, an unknown type,  ARP counter, the protocol
                       register datagrams that are malformed, stale or out   counters, the counter clear
                       of order, an echo with answers disabled, and a reply
                       whose host was pushed out of the ARP table by two
                       other hosts, so that the tile must ask for it
``planted-echo``       ``ethernet-frames`` with answers disabled before the  planted, echo replies
                       first echo request
``register-readback``  reads while spectra run of the commit count,          read values, clock meters,
                       enables, shadow bank, gains, saturation counters,     MDIO busy and refused bits
                       correlator settings, coarse delays and clock meters,
                       and a host MDIO read with a second command refused
=====================  ====================================================  ===========================

The MDIO read runs while the PHY is still held in its 10 ms reset, so its
data are not compared.
