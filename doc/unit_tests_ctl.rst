Unit tests of the phasor generator, timebase and Ethernet port
==============================================================

The phasor generator (``phasor_gen``), the timebase (``timebase``) and the
Ethernet port (``eth_port``) each have a unit testbench in ``tb/unit``. A
testbench is written in the subset of SystemVerilog that Verilator
(``--binary --timing``) and Icarus (``-g2012``) both accept. It reads its
stimulus and expected results from hex text files written by a generator in
``tests/cases/unit_ctl``, compares every output bit for bit, and ends with
the line ``N passed, M failed``. It calls ``$fatal`` when M is not zero, when
N is zero, or when a vector file is missing, short or left over.

The expected results of the phasor generator come from the bit-exact model
library. Those of the timebase and the Ethernet port come from the unit
chapters of this manual and from the ARP, IPv4 and UDP standards, worked out
in the generators without the RTL and without the port's own frame script.

Conventions
-----------

Inputs are driven on the rising edge with nonblocking assignments. The
outputs of a cycle are read on the edge that ends it, in the same process
that drives the inputs, so that both simulators see the same values. One
process reads the unit's outputs and also holds the cycle count and the
reset script, because a second process that shared them raced with the
first in Icarus.

From the first cycle after a reset is asserted, the valid and strobe outputs
must be low. In the cycle in which the reset is first high, they can still
carry the last output of the unit. After reset, every control output is
checked for unknown values with an XOR reduction on every cycle, which only
the Icarus run can show.

Phasor generator
----------------

``tests/cases/unit_ctl/phasor_cases.cpp`` links the model library and writes
a timed command list (register writes and reads, ``eval_start``,
``rd_start``, reset), the delays of every evaluation and the 4096 weights of
every spectrum read. Evaluations come every 4096 cycles and every spectrum
is read two spectra and 37 cycles after its evaluation in the first run, and
two spectra and 2,501 cycles after it in the second.

Three random banks are used. Every bank has coarse delays from 0 to 255
(input 0 at 0, input 15 at 255), residuals up to 16 samples, a common delay
drift of up to 0.7 samples per spectrum so that the coarse delays step, and
full-range 64-bit LO phase rates. Input 7 of the second bank sits exactly at
the residual limit. The third bank has a residual of 19.5 samples, an input
whose mean delay is above 255 and one whose mean is below 0, which set the
delay-limit flag. The first run counts across bit 32 of the count, and the
second run crosses a wrap of the 16-bit ``rd_count`` compare.

``PHASOR_LATENCY`` is read from the phasor generator chapter by the make
fragment and passed to the testbench, and the unit refuses to elaborate
with a different value.

The band inversion is an input of the phasor generator (``inverted``),
driven in the tile by the datapath register decoder. The command files
set it with a write of bit 0 to 0x00_4000, which is a reserved offset of
the phasor control window. A flop in the testbench takes that write on the
cycle of its strobe and drives ``inverted``.

==============================  ====================================================
Test                            Checks
==============================  ====================================================
weights                         15 spectra, all eight lanes on every cycle, against
                                the model
first weight                    ``w_first`` exactly ``PHASOR_LATENCY`` cycles after
                                ``rd_start``, ``w_valid`` on all 4096 cycles, neither
                                outside a spectrum
delay-limit flag                ``w_delay_limit`` on every cycle of a spectrum
coarse delays                   ``delay`` equals D_i(n) from the third cycle after
                                ``eval_start`` to the third cycle after the next one,
                                so it is in place on ``blk_start``, and zero after
                                reset until a commit is armed
commit at a named count         bank 1 named for the second count, bank 2 for the
                                sixth, both taking effect exactly there
late commit                     bank 3 armed after the pass before its named count
                                began, which takes effect one count later
write to an idle shadow         bank 2 written while bank 1 is active, with no effect
                                until its commit
refused write                   a shadow write while a commit is pending is refused,
                                STATUS reads 0x5, the W1C write leaves 0x1, and the
                                word keeps its value
inversion                       ``inverted`` set for three spectra in the first run
                                and from the third spectrum of the second
enable bits                     five bits clear in the first run, two others in the
                                second, zero weights where clear
registers                       reset values of ENABLE_LO and ENABLE_HI, COMMIT_LO,
                                COMMIT_HI, STATUS, terms 6 and 7 reading zero, and
                                the reserved offset 0x00_4000 reading zero
reset                           rst_dp for 20 cycles 1,500 cycles into a spectrum
                                and in the middle of a pass, a bank read on the first
                                cycle after it (the bank is kept), then the reset
                                values, a partial change of two pairs, and a commit
                                armed before the first evaluation (the short pass)
seed requests                   the run fails if the log contains
                                ``seed request dropped``
aborted short pass              ``rules/abort``: five re-arms, with commits armed
                                168, 40 and 330 cycles before ``eval_start`` (into
                                and out of a set that raises the delay-limit flag),
                                a commit named for n0 + 3 whose short pass ends
                                before n0, and an on-time commit. Delays, flag and
                                weights of every spectrum against the model
short resets                    ``rules/reset``: clk_dp resets of 1 to 22 cycles,
                                each on the cycle after a group of eight pushes,
                                across groups 1 to 16, each followed by a new run
==============================  ====================================================

``tests/cases/unit_ctl/phasor_rules.cpp`` writes the two sets in the format
of the main set, and they run in Verilator only (about 480,000 cycles). The
planted run of ``unit-ctl-planted`` also forces the 200th step push to zero
(``+drop_step=200``), which must trip the seed assertion.

The model applies inversion to the LO term alone, so the inversion test is a
bit-exact check of DR-10 at unit level. The seed-drop assertion of the
scheduler is watched over 15 spectra at two read lags, which covers the
assertion part of DR-2. The error bound of DR-2 is the model sweep and is
not repeated here.

Not covered: counts that do not follow on (the sequence error), an
``eval_start`` during a pass (the overrun bit), host accesses that stall a
pass, an enable change while a spectrum is read, and a ``rd_start`` more
than three spectra behind its evaluation. Each change of ``inverted`` comes
50 cycles before an ``eval_start``, so the cycle from which the generator
samples it is not checked. The decoder's copy of INVERTED on
``eval_start`` is not part of this test.

Timebase
--------

The testbench runs the timebase with a short second,
``TICKS_PER_SECOND`` = 5000, ``PPS_LAG`` = 7 and ``L0`` = 4. A second
instance at the default 30,000,000 ticks per second is used only for the
first count and offset of ten arm seconds, among them 0, 1, 2^31 and
2^32 - 1.

``tests/cases/unit_ctl/timebase_cases.py`` writes one stimulus word and one
expected word with its mask per tick, 69,800 ticks in all. The testbench
makes a tick every four cycles, or five for a late tick, and applies the
word in the cycles up to the tick. The expected word holds every output of
the unit on the tick cycle and the number of ``tick_error`` cycles since the
last tick. ``blk_start``, ``eval_start``, ``spectrum_done`` and
``pps_error`` must be low on every other cycle.

PPS edges come every 5000 ticks and are numbered as PPS seconds from 41 on.
The generator checks that every spectrum start it expects falls on the tick
that writes epoch sample ``n*1024 + L0``, so the sample index is the same at
a given count whichever second was armed.

==============================  ====================================================
Test                            Checks
==============================  ====================================================
first count and offset          seconds 42, 46, 48, 50, 51 and 54 on the short second
                                (offsets 944, 400, 640, 880, 1000 and 336), and ten
                                seconds at the station rate
spectrum grid (DR-5)            six arms on different seconds, every ``blk_start``,
                                ``blk_addr``, ``eval_start`` and count on the tick of
                                its sample index
PPS check                       good edges counted in ``pps_count``, an extra edge and
                                a missing edge each pulse ``pps_error`` and set
                                ``timing_lost`` until the armed edge
spectrum record                 37 records, count, valid and timing-lost flags, four
                                spectra invalid after a capture error, a side base
                                step and a late tick, and after the station clock
                                was lost
requests that meet              an arm on the cycle of ``blk_start`` (neither strobe),
                                an arm on the cycle of a PPS edge while waiting (the
                                edge is not taken), a second arm while computing, an
                                extra PPS edge on a record tick (that record is not
                                marked)
arm during a run                the spectrum in the filter ends and is recorded, no
                                strobe follows until the armed edge
reset alone                     ten ticks of rst_dp in a run, the reset values, the
                                ring address from zero, an arm on the first cycle
                                after the reset, records invalid for 4,355 ticks
==============================  ====================================================

The chapter says that no record is valid for 4,355 ticks (4,096 + 255 + L0)
after a reset or a disturbance, the span of samples that one spectrum reads.
Read word for word, a record would then need twice that span after the
reset, while the window rule (a reset acting as a disturbance on its
release) gives one span, so the generator masks ``spectrum_valid`` for
records between 4,355 and 8,714 ticks after a reset and checks the records
before and after that span. The stimulus has no record between
4,096 and 4,355 ticks after a disturbance, so the window's extension beyond
4,096 ticks is not tested here; the top-level ``realign`` case covers it.

In the CI set the reset ends four cycles before the next tick. The target
``unit-ctl-timebase-release`` ends it three cycles before the tick. On that
tick ``wr_addr_l`` and ``wr_addr_r`` read 0 instead of ``0 - side_base``, so
the two sides stored that sample at different addresses. The timebase now
follows the bases with its write addresses from reset until the first tick,
and the target passes and runs in CI.

Not covered: a full second of 30,000,000 ticks between PPS edges, a missing
tick, a PPS edge during the arm computation or on the tick that ends a
drain, ``phase_error`` or ``clock_lost`` on a record tick, and the datapath
register decoder.

Ethernet port
-------------

``tests/cases/unit_ctl/eth_cases.py`` builds the receive stream with the
frame functions of ``scripts/ethframes.py``, and the testbench plays it
through ``tb/common/rgmii_phy_sender.sv`` with a receive clock period of
7.9992 ns. The expected delivered bytes, the sent frames and the counters
are built in the generator from the Ethernet chapter. An engine stand-in in
the testbench sends the datagrams of ``udp_tx.hex`` once a given number of
datagrams have been delivered without error, with a payload byte
``seed + 3j``. The testbench reads the transmit pins itself. ``ARP_WAIT`` is
3000 cycles.

Every sent frame is compared byte for byte with the expected frame,
preamble and FCS included. The IPv4 identification and header checksum are
masked, because the chapter does not give the first identification. The
testbench instead checks that the header sums to 0xFFFF, that the
identification of each IPv4 frame is one more than the last (restarting
after a MAC reset), that every frame leaves the CRC-32 residue 0xDEBB20E3,
that TX_ER stays low and that at least 12 idle byte times separate frames.

==============================  ====================================================
Test                            Checks
==============================  ====================================================
ARP                             a request for the tile answered with a unicast reply,
                                a request for another address ignored, a request
                                sent for an unknown host and the datagram sent after
                                its reply, a host that never answers (datagram
                                dropped)
UDP receive                     datagrams of 37, 1 (zero checksum) and 12 bytes
                                delivered with first, last, source address and port
                                on every byte
UDP send                        replies of 10 (padded), 64, 48 and 33 bytes with the
                                IPv4 header, UDP header with zero checksum, padding
                                and FCS
errors                          bad FCS and bad UDP checksum delivered with
                                ``udp_rx_error`` on the last byte, bad IPv4 header
                                checksum, wrong port, wrong address and wrong MAC not
                                delivered
MAC reset                       ``mac_rst`` for 40 cycles after 100 bytes of a
                                300-byte datagram, no transfer while it is high,
                                no ``udp_rx_last`` for the cut datagram, the rest of
                                the frame ignored, STATUS 0x1 on the first cycle
                                after it, then a datagram and its reply
port reset                      a counter reads zero on the first cycle after rst_eth
counters                        STATUS, the echo control and all 16 counters at the
                                end, and all zero after a clear
==============================  ====================================================

``rx_dropped`` counts every good frame to the tile MAC that is not used,
which includes the frames also counted in ``rx_ip_errors`` and
``rx_udp_errors``, so the expected count is 4.

Not covered: ICMP echo, fragments, RX_ER, runts and oversized frames, FIFO
overflow, a full answer slot, a MAC reset during a transmitted frame, the
transmit error cases of the chapter, a reset of the whole port in traffic
and the RGMII timing.

Review findings
---------------

============  ========================================================
Finding       Unit-level evidence
============  ========================================================
DR-2          no ``seed request dropped`` over 15 spectra at two lags
DR-5          every spectrum start on the tick of its sample index after
              six arms on different seconds
DR-10         bit-exact weights against the model with ``inverted`` set
============  ========================================================

These unit tests do not replace the model sweeps and top-level tests that
the design review table names for the same findings.

Make targets
------------

=============================  ==================================================
Target                         Work
=============================  ==================================================
``unit-ctl``                   the three units below, in CI
``unit-ctl-phasor``            phasor generator in Verilator and Icarus
``unit-ctl-timebase``          timebase in Verilator and Icarus
``unit-ctl-eth``               Ethernet port in Verilator and Icarus
``unit-ctl-planted``           each testbench on a copy of its set with one
                               expected bit flipped, which must fail, in CI
``unit-ctl-timebase-release``  the timebase with the reset ending three cycles
                               before a tick, in CI
=============================  ==================================================

A run passes only with a zero exit status, its own count line with N above
zero and no failure, and no error line in its log, because Icarus prints the
units' ``$error`` checks and carries on. A Verilator build fails on an
elaboration ``$error``. The vector sets, binaries and logs are kept in
``build/unit_ctl``. The planted bits are a weight of the eighth spectrum
(bin 166, lane 0), the ring address of tick 30,000 and a source address
byte of the first UDP reply.

Results
-------

=================  ==========  =============
Unit               Simulator   Checks passed
=================  ==========  =============
phasor generator   Verilator   690,194
phasor generator   Icarus      690,194
phasor, abort      Verilator   1,190,155
phasor, reset      Verilator   1,651,875
timebase           Verilator   69,810
timebase           Icarus      69,810
Ethernet port      Verilator   298
Ethernet port      Icarus      298
=================  ==========  =============

Every run above passes on the current checkout. ``make unit-ctl`` took
2 min 46 s from an empty build folder, most of it the Verilator build of
the phasor testbench (about 20 s) and its Icarus run (about 95 s).
``make unit-ctl-planted`` took 3 s and ``make unit-ctl-timebase-release``
4 s after it, and the release run passes with 69,810 checks. Every planted
run fails at the changed word.
