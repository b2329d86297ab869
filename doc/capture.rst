ADC capture
===========

Each side of the die captures two quad ADCs on one edge clock. The bit clock
of the first ADC of the side (ADC 0 on the left, ADC 2 on the right) drives
the bank edge clock through an ECLKSYNCB, and a CLKDIVF divides it by two
into the capture clock (``clk_cap_l``, ``clk_cap_r``, 90 MHz). Every lane,
the two frame clock lanes included, passes through a DELAYF into an IDDRX2F,
which delivers four bits per capture cycle. The word logic assembles 12-bit
samples, checks the frame clocks and writes one word of eight samples every
three capture cycles into a crossing FIFO. A reader in ``clk_dp`` takes one
word per sample tick on a fixed cycle and places it on a fixed ring address.
A sequencer in ``clk_eth`` trains the lane delays and aligns the words.

=====================  ===========  =================================================
Module                 Clock        Contents
=====================  ===========  =================================================
``io_capture_pins``    edge clock   ECLKSYNCB, CLKDIVF, 10 DELAYF, 10 IDDRX2F
``io_capture_words``   clk_cap      bit history, training commands, word assembly
``io_fifo``            both         8 words of 97 bits, Gray pointers, LUT RAM
``io_capture_reader``  clk_dp       anchor, write phase, base, checks
``io_capture_core``    both         words, FIFO and reader, the fabric part of a side
``io_capture_side``    both         pins and core
``io_capture_seq``     clk_eth      start-up, training and alignment of one side
``io_capture_start``   clk_eth      automatic start after power-on, host start
``io_ring``            all          clocks, tick, two sides, two sequencers, link
=====================  ===========  =================================================

``io_capture_start`` sits in ``tile_top`` beside the clock supervisor, because
it waits for the supervisor's STATION state.

ADC serial format
-----------------

========================  ===================================================
Property                  Value
========================  ===================================================
sample                    12 bits, two's complement, MSB first
lane rate                 360 Mb/s, 12 bits per 33.3 ns sample period
bit clock                 180 MHz DDR, one edge in the middle of every bit,
                          rising in the middle of the MSB
frame clock               high for the first six bits of a sample (bits 11 to
                          6), low for the last six
lane of input i           ``adc_d[i]``, channel ``i % 4`` of ADC ``i / 4``
========================  ===================================================

The behavioural model ``tb/common/adc_serializer.sv`` produces exactly this
format from a 48-bit word of four samples (channel c in bits ``12c+11:12c``),
taken on each rising edge of its sample clock and sent ``LATENCY`` sample
clocks later. ``delay_ps`` moves all outputs of the ADC and ``jitter_ps``
delays each data and frame transition by a random amount below it. The
ECP5 primitives are modelled in ``tb/common/ecp5_io_models.sv`` for
simulation only. Note that these models are not the vendor's and that the
DELAYF model uses 25 ps per tap, an assumed figure.

Gearing and word assembly
-------------------------

IDDRX2F output ``Q0`` is the oldest of the four bits. The word logic keeps a
24-bit history per lane, bit 0 oldest, and shifts in one nibble per capture
cycle. A sample of ADC a is the 12-bit window of the history starting at that
ADC's offset, reversed so that the oldest bit becomes the MSB. The frame lane
window must read six ones followed by six zeros (oldest first).

A word is written on one capture cycle in three. The word phase is set at
alignment so that the frame edge of the first ADC of the side sits at bit 8
or 9 of the history on that cycle. The second ADC is taken at its own offset
``p1``, found in the range ``p0 - 7`` to 12, so it may lead the first ADC by up
to seven bits. A lag (``p1`` above ``p0``) ends training with error code 7.

FIFO word (97 bits):

=========  ===============================================================
Bits       Contents
=========  ===============================================================
95:0       ``12c+11:12c`` for c = 0..7 is channel ``c % 4`` of the side's
           ADC ``c / 4``
96         both frame lanes matched their pattern on this word
=========  ===============================================================

Training and alignment
----------------------

The sequencer (``io_capture_seq``, one per side) runs this sequence on
``capture_start``, when the capture reset of its side ends and, when
``auto_realign`` is set, when its reader asks for a realignment. A start that
comes while the side is in reset waits in the first step until the reset
ends.

#. disable the reader, stop the edge clock, reset and release the divider,
   start the edge clock (32 clk_eth cycles per step). Only the ECLKSYNCB,
   CLKDIVF and IDDRX2F of the side are touched.
#. reset the word logic, which loads tap 0 into every lane delay,
#. for each ADC of the side, step the delay of all five of its lanes from
   tap 0 to 127, and at every tap measure the frame lane for 64 capture
   cycles after 8 cycles of settling (a tap passes when every nibble equals
   the one three cycles before and the frame lane is not constant), then set
   the centre of a whole eye (see Eye choice),
#. find the frame edge of the first ADC, and while it sits at bit 2 or 3 of
   a nibble pulse ALIGNWD, which makes CLKDIVF skip one edge clock cycle and
   moves the nibble boundary by two bits (at most three slips),
#. fix the word phase and the second ADC's offset, start writing words, and
   fail with error code 7 if ``p1`` is above ``p0``,
#. enable the reader and wait until it runs (4096 clk_eth cycles at most).

One edge clock cycle per ALIGNWD pulse is how the simulation model of CLKDIVF
behaves. The slip on the device has not been observed, and a divider that
slipped by two cycles per pulse would end the sequence with error code 4.

Eye choice
~~~~~~~~~~

The scan covers 128 taps, 3.2 ns with the assumed 25 ps tap, and one UI is
111 taps (``UI_TAPS``). The scan therefore holds one eye of the frame lane
and parts of its neighbours, and a run of passing taps that begins at tap 0
or is still passing at tap 127 may be cut by the end of the range. The
sequencer never centres such a run by itself. Two kinds of whole eye are
taken:

* an inner run, with a failing tap on either side of it,
* the run that ends the scan (start s) joined with the run that begins it
  (length n), which are parts of two eyes one UI apart. The joined eye is
  ``w = n + 111 - s`` taps wide, and its centre ``s + w / 2`` lies beyond
  tap 127 or in the upper run. Beyond tap 127 the centre is taken one UI
  earlier, in the lower run.

The wider of the two is used, and a scan with neither fails with error code
2. A scan on which every tap passes has no whole eye. With the models the
first ADC of a side always sees two cut runs (taps 0 to 54 and 57 to 127),
because its bit clock moves with its lanes, and the joined eye is 110 taps
wide with its centre at tap 111.

The eye repeats every UI, so a centre below tap 17 or above tap 110 has a
second copy in range. The first ADC takes the later copy and the second ADC
the earlier one. A second ADC that lags the first by L UI (0 < L < 1) has
its copies at ``(1 - L) x 111`` and ``(2 - L) x 111`` taps against the first
ADC's 111, so the earlier copy is always in range and gives ``p1 = p0``. One
in step with the first ADC or leading it by less than one UI takes the copy
at ``-L x 111`` taps and gives ``p1 = p0 - 1``. Moving lanes by a whole
UI after training is possible only for a centre within 16 taps (127 - 111) of
an end of the range, which the first ADC at tap 111 is not, and the earlier
copy of the second ADC is already taken, so nothing is left to move after the
align command. A side that still gives ``p1`` above ``p0`` (a second ADC
more than one UI behind the first, for example) ends with error code 7. Its
reader stays disabled, so ``capture_done``, ``side_running`` and
``capture_valid`` stay low and its samples are zero, and the host reads
``p0`` and ``p1`` in word 7 of the capture status.

The choice takes one clk_eth cycle more per ADC than centring the longest
run did, and no tap is scanned twice, so the sequence is as long as before.

The five lanes of one ADC share one delay setting, because the frame edge
that training sees is the only transition the ADC sends at a known bit
position. This keeps a data lane from settling on a different bit than its
frame lane. Lane-by-lane trimming would need an ADC test pattern through the
serial control port, which is not in this image yet.

The word logic executes these commands from the sequencer. A command is a
toggle of ``cmd_req`` with the fields held until ``cmd_ack`` toggles back, and
``cmd_result`` is held from that toggle until the next command.

====  ===========  =============================================  =======================================
Op    Name         Action                                         Result
====  ===========  =============================================  =======================================
0     reset        load tap 0 into all delays, stop writing       0
1     tap          step the ADC's delays to ``cmd_tap``, settle   the tap reached
2     measure      settle, check the ADC's frame lane             count of failing cycles
3     slip         one ALIGNWD pulse, stop writing                0
4     edge         frame edge of the ADC in the history           bit 15 found, bits 3:0 position 0..11
5     align        fix the word phase, start writing              bit 15 done, bits 7:4 ``p1``,
                                                                  bits 3:0 ``p0``, or 0 after 16 cycles
====  ===========  =============================================  =======================================

==========  ============================================================
Error code  Cause
==========  ============================================================
1           no acknowledge within 4096 clk_eth cycles (no capture clock)
2           no whole eye on a frame lane
3           no frame edge found
4           frame edge still at bit 2 or 3 after three slips
5           align found no frame edge at bit 8 or 9
6           the reader did not reach run within 4096 clk_eth cycles
7           the second ADC's word offset ``p1`` is above ``p0``
==========  ============================================================

Starts
------

``capture_start`` starts both sequencers. It is given by the host (bit 0 of
the write to clk_eth offset 0x00_2000 in ``tile_eth_regs``) and once by
``io_capture_start`` after ``rst_eth``, 1,024 clk_eth cycles after the
supervisor has reached its STATION state. That automatic start is not given
again. Every later start of a side comes from its own sequencer when the
side's capture reset ends, so a reset of one side never retrains the other
(see Resets of one side).

Deterministic latency
---------------------

The reader works in the phase frame of ``io_tick`` (phase 0 follows a
station clock edge, see the clock chapter). Two constants fix the latency of
a side: the nominal write phase ``WRITE_PHASE = 2``, the phase in which a new
word is expected to become visible to the reader, and the read phase
``READ_PHASE = 0``, the phase in which the reader decides to take a word.
Both sides use the same read phase, so all 16 samples arrive together.

After every alignment, and after every ``clk_dp`` reset, the reader goes
through these states. It stays in hold while its side is disabled or the
tick phase is not locked.

=========  ====================================================================
State      Action
=========  ====================================================================
hold       asks the writer to clear and hold its pointer, clears its own
release    releases the writer and waits for it to confirm
acquire    drops every word that is already visible, then anchors on the next
           word that becomes visible in an empty FIFO and records its phase
wait       counts to the first read, ``d`` cycles after the anchor
run        reads one word at every read phase
=========  ====================================================================

The measured phase ``w`` gives the offset of this alignment's write from the
nominal, ``e = ((w - WRITE_PHASE + 2) mod 4) - 2`` in -2..1 cycles. The first
read is the first read phase at least two cycles after the anchor, so ``d``
is 2 to 5 cycles. The side base is the number of samples by which the read
is late against the nominal case, and the timebase subtracts it from the
ring address, so the total latency from ADC pin to ring address is the same
on every start.

===========  ==========  ===========  ========
Phase ``w``  Offset      First read   Base
===========  ==========  ===========  ========
0            -2          4 cycles     1
1            -1          3 cycles     1
2            0           2 cycles     1
3            +1          5 cycles     2
===========  ==========  ===========  ========

A write that moves across the read point (from phase 2 to 3) is absorbed by
the base. The one step that cannot be absorbed lies between phases 3 and 0,
one and a half cycles after the nominal write. A side whose anchor was at
phase 3 and which later sees a word in phase 0, or the reverse, sets
``step``, because its writes now straddle that boundary and the latency of
the next start is not determined. ``step`` keeps ``capture_valid`` low until
the next alignment. The nominal write phase must therefore be the one the
board shows, and the testbench's figure is 2.

Checks in ``clk_dp``:

* every increment of the visible write pointer is exactly one word and comes
  3 to 5 cycles after the previous one, and a gap of 6 cycles is an error,
* at every read at least one word and at most three are visible,
* every word read has its frame flag set.

A failure of the first two sets ``word_error``, of the third ``frame_error``.
Either one is sticky until the reader is disabled, drops ``running`` and
raises ``realign`` towards the sequencer. Samples are zero while ``running``
is low.

Resets of one side
------------------

A capture reset (``cap_reset_l`` or ``cap_reset_r``, a clk_eth level) acts on
its own side alone. While it is asserted the word logic is in reset, the
reader of the side is held in hold by its own reset synchronizer in
``clk_dp``, and the sequencer keeps the side's edge clock stopped. When it ends
the sequencer runs the whole start-up of that side. The other side keeps its
edge clock, taps, word phase, anchor and base, and its words go on without a
word error or a step. A request of one clk_eth cycle is enough.

=====================================  ==================================================
Signal of the reset side               Low or zero from
=====================================  ==================================================
``capture_done``                       the first clk_eth edge after the request rises
``side_running``, ``capture_valid``,   the first ``clk_dp`` edge after the request rises
samples of the side
=====================================  ==================================================

Both hold in the first cycle of their domain after a request of one clk_eth
cycle ends.

The datapath marks frames invalid while ``capture_valid`` is low. When the side
runs again its reader anchors afresh, and the base is taken against the
constant nominal write phase, so the total latency from pin to ring address
is the one before the reset. A base different from the one before marks one
spectrum disturbed (timebase chapter).

The command handshake is kept in step across a reset, also one that comes in
the middle of a command. The word logic stays in reset for four capture
clock edges and its request synchronizer is never reset, so its seen-request
flop takes the standing request and a toggle from before the reset is not
executed. The sequencer loads its seen-acknowledge flop again while the edge
clock restarts, after the word logic has cleared its acknowledge. Without
these two rules a reset during training left the sequencer one command
behind, the tap scan read tap results as measurements, and the side failed
with error code 3.

Steps of a running side
-----------------------

A whole side that moves one bit (2.78 ns) later while it runs keeps running.
Each ADC of the side moves at its own next word boundary, bit clock, frame
clock and data together. The bit clock carries the step, so the trained taps
and the word phase stay valid, no flag is raised and no realignment follows.
The write moves a third of a ``clk_dp`` cycle later. From the nominal phase 2
it stays in phase 2 or reaches phase 3, which the reader takes without a flag,
so the latency does not change. A side anchored in phase 3 whose writes reach
phase 0 sets ``step`` (see Deterministic latency).

One word of the second ADC of the side can be wrong when ``p1`` exceeds
``p0``. The bit clock moves at the word boundary of the first ADC, and the
data of the second ADC move at their own boundary, later. The clock edges
between the two take the next bit of the second ADC instead of the current
one, so in that word bits 1 to k take the values of bits 0 to k - 1, with
k = ``p1 - p0`` (1 to 4, because ``p0`` is 8 or 9 and ``p1`` at most 12).

Capture cannot see that word once the side runs. The skipped bit is bit k
and the repeated bit is bit 0 of the same word, and the frame lane is low in
bits 0 to 5, so the frame lane keeps its pattern. The first ADC's lanes move
with the clock and show nothing, and the data lanes carry samples that
capture cannot predict. In ``clk_dp`` the write moves by 2.78 ns, a third of
a cycle, and the reader sees a new write phase only when the write crosses a
``clk_dp`` edge, which holds for one third of the possible write positions.
Such a side is therefore never allowed to run. Training ends with error code
7 instead.

Every word is correct when ``p1`` is not above ``p0``, and training gives
no other outcome (see Eye choice). The unit testbench steps sides by 1 UI
from write phases 0 to 3 with second ADCs from 0.9 UI ahead (``p1 = p0 -
1``) to 0.96 UI behind (``p1 = p0``), and every word is equal to the
expected sample. A scan that centred the longest run trained a second ADC
0.96 UI behind one UI later, with ``p1 = p0 + 1``, and one of three steps
then set bit 1 of the four samples of one word of that ADC to the value of
bit 0 (0x37 for 0x35).

The rule rests on the first ADC's own lanes taking, on its later copy of the
eye, the bit sent one UI before the clock edge that samples them, as the
models do at tap 111. In a run outside the case table the first ADC was
placed on its earlier copy (tap 0) and the second ADC 0.96 UI behind came
out at ``p1 = p0 + 1``. Six 1 UI steps of both sides then changed no
word. In these runs a step changed no word while the sampled data of each
ADC lagged the capture clock edge by 0 or 1 bit, and ``p1 - p0`` stands for
that lag only with the first ADC at 1. On the device the lag of the first
ADC follows from the insertion delay of the edge clock against the DELAYF
path, which has not been measured, so the rule must be confirmed there.

A step earlier cuts the word in flight on every lane of the side. It is not
simulated, because the ADC model cannot cut a word short, and what it does to
the side is not stated here.

Outputs
-------

``tick`` is high for one ``clk_dp`` cycle in four, in phase 2, and on that
cycle ``sample[12*i+11:12*i]`` holds the new sample of input i. The left side
fills inputs 0 to 7 and the right side inputs 8 to 15. ``side_base_l`` and
``side_base_r`` follow the base table and are valid while the side runs.

=========================  =====  ======================================================
Port of ``io_ring``        Width  Meaning
=========================  =====  ======================================================
``adc_bclk``               4      bit clocks, 0 and 2 drive capture, 1 and 3 are
                                  passed on as ``bclk_monitor``
``adc_fclk``, ``adc_d``    4, 16  frame clock and data lanes
``station_clk``            1      station clock pin
``osc_clk``                1      local oscillator pin
``link_d``, ``link_clk``   6, 1   link lanes
``clk_dp``, ``clk_eth``,   1      generated clocks
``clk_hr``, ``clk_hr_90``
``clk_cap_l``,             1      capture clocks, for presence counting
``clk_cap_r``
``bclk_monitor``           2      bit clocks of ADC 1 and ADC 3
``station_lock``,          1      PLL lock outputs
``local_lock``,
``hold_lock``
``rst_eth``                1      sequencer reset, clk_eth, power-on and local lock only
``select_hold``            1      clk_eth, reference from ``clk_hold`` when high
``capture_start``          1      clk_eth pulse, align both sides
``auto_realign``           1      clk_eth level, realign a side when its reader asks
``cap_reset_l``,           1      clk_eth levels, capture domain reset requests
``cap_reset_r``
``capture_busy``,          2      clk_eth, per side (bit 0 left): running the sequence,
``capture_done``,                 aligned and reading, failed
``capture_error``
``capture_error_code``     6      clk_eth, 3 bits per side, table above
``train_tap``              28     clk_eth, 7 bits per ADC (ADC 0 in bits 6:0)
``train_eye``              32     clk_eth, width of the chosen eye in taps, 8 bits per ADC
``train_edge``             16     clk_eth, word offset ``p0`` or ``p1``, 4 bits per ADC
``train_slips``            4      clk_eth, ALIGNWD pulses, 2 bits per side
``rst_dp``                 1      datapath reset, synchronous to ``clk_dp``
``tick``                   1      sample tick, phase 2
``sample``                 192    16 samples, valid on ``tick``
``side_base_l``,           2      side bases
``side_base_r``
``capture_valid``          1      both sides run, no ``step``, tick locked, no ``slip``
``side_running``           2      reader of the side in run without error
``side_word_error``        2      sticky word count or spacing error
``side_frame_error``       2      sticky frame pattern error
``side_step``              2      sticky unabsorbable write phase step
``write_phase``            4      measured write phase, 2 bits per side
``tick_locked``,           1      see the clock chapter
``tick_missing``,
``tick_slip``
``link_word``              24     clk_dp, lane l sends bits ``4l+3:4l``, bit ``4l`` first
=========================  =====  ======================================================

The status signals reach the host in the capture status words below. The
``clk_eth`` ones are also in the board control window of the clk_eth space
(board control chapter, Registers), where they are read in their own domain.

Capture status words
--------------------

The datapath registers show eight capture status words, CAP_STATUS word w at
host address ``0x0100_1000 + 4w``. The register unit takes the words into one
``clk_dp`` register every cycle and returns them like any other ``clk_dp``
register. Bits that the table does not name read 0.

Words 0, 3 and 4 (except the slip counts) come from ``clk_dp`` and are
zero after ``rst_dp``. The reader fields of a side (base, running, flags,
write phase) are also zero while its capture reset is asserted, while its
sequencer has the reader disabled and while the tick is not locked. The
other fields come from the sequencers in ``clk_eth`` and are zero only after
``rst_eth`` (power-on and local PLL lock). They reach ``clk_dp`` as one word
through a request and acknowledge handshake (``status_cross``): the
``clk_eth`` side holds a copy of every field until the ``clk_dp`` side has
taken it, so a read returns values that the sequencers held together, at
most about 100 ns old.

====  =====  ======================  =====  =====================================  ==========================================
Word  Bits   Name                    Reset  Meaning                                Set and cleared
====  =====  ======================  =====  =====================================  ==========================================
0     0      ``tick_slip``           0      a station clock edge came in a phase   set by that edge, sticky until ``rst_dp``
                                            other than 0
0     1      ``tick_missing``        0      no station clock edge for 5 cycles     set after 5 quiet cycles while locked,
                                            while locked                           cleared by the next edge
1     1:0    ``capture_busy``        0      sequence of the side running (bit 0    set when a sequence starts (start,
                                            left)                                  automatic realignment, capture reset
                                                                                   after the first start), cleared at done
                                                                                   or failure
1     3:2    ``capture_done``        0      side aligned and its reader running    set at the end of the sequence, cleared
                                                                                   by a start or a capture reset of the side
1     5:4    ``capture_error``       0      sequence of the side failed            set on failure, cleared when the next
                                                                                   sequence starts
2     2:0    error code, left        0      error code table under Training and    written on failure, cleared when the
                                            alignment                              next sequence starts
2     5:3    error code, right       0      the same for the right side            the same
3     0      ``tick_locked``         0      a station clock edge has set the tick  set by the first edge after ``rst_dp``
                                            phase
3     1      ``capture_valid``       0      both sides run, no ``step``, tick      follows its terms
                                            locked, no ``slip``
3     3:2    ``side_base_l``         0      base of the left side, 1 or 2 while    set at the anchor
                                            it runs
3     5:4    ``side_base_r``         0      base of the right side                 set at the anchor
3     7:6    ``side_running``        0      reader of the side in run without      set at the first read, cleared by an
                                            error (bit 6 left)                     error flag or the reader's reset
3     9:8    ``side_word_error``     0      word count or spacing error            set by the check, sticky until the
                                                                                   reader's reset
4     1:0    ``side_frame_error``    0      a word read without its frame flag     set by the check, sticky until the
                                                                                   reader's reset
4     3:2    ``side_step``           0      write phase step that cannot be        set by a write across the boundary of
                                            absorbed                               phases 3 and 0, sticky until the
                                                                                   reader's reset
4     5:4    write phase, left       0      phase ``w`` of the anchor              set at the anchor
4     7:6    write phase, right      0      the same for the right side            set at the anchor
4     9:8    slips, left             0      ALIGNWD pulses of the last sequence    cleared by a start, counts in the
                                                                                   sequence
4     11:10  slips, right            0      the same for the right side            the same
5     27:0   taps                    0      tap of ADC a in bits 7a+6:7a           set when the scan of that ADC ends
6     31:0   eyes                    0      width in taps of the chosen eye of     set with the tap
                                            ADC a in bits 8a+7:8a
7     15:0   frame edge offsets      0      ``p0`` and ``p1`` of each side, ADC a  set at align
                                            in bits 4a+3:4a
====  =====  ======================  =====  =====================================  ==========================================

The reader's reset in this table is any of ``rst_dp``, the capture reset of
the side, a disabled reader (during the sequence of the side) and a tick
that is not locked.

Link lanes
----------

``io_link_phy`` registers ``link_word`` once in ``clk_dp`` and feeds six
ODDRX2F on ``eclk_link`` with ``clk_dp`` as their slow clock. Lane l sends
``link_word[4l]`` first and ``link_word[4l+3]`` last, so each lane carries
480 Mb/s. A seventh ODDRX2F sends the constant 1010 as the forwarded clock,
which is therefore edge-aligned with the data at 240 MHz, and the combiner
centres it. Idle words are the framer's job.

Development testbench
---------------------

``tb/io_dev/io_ring_tb.sv`` drives ``io_ring`` with four serializer models
(ADC latency 8, 40 ps jitter) and the primitive models, with the station
clock at 30 MHz and the oscillator at 25 MHz. ``io_capture_start`` gives the
starts, with a supervisor stand-in that is in STATION from the first station
PLL lock until holdover. Each sample carries its input number in bits 11:8
and its sample index in bits 7:0. On every tick the testbench checks that
each lane carries its own input, that the eight samples of a side share one
index, and that the station clock count at the tick less the side base less
the index (modulo 256) equals its first value. It also decodes the six link
lanes and checks a counting pattern.

A side under watch must run on every tick, raise no flag and never start its
sequencer. The other side is watched during a lone capture reset, and both
sides during a step. After a capture reset the word logic of the side must
not acknowledge a command before its sequencer has sent a new one. Every
lane edge at the DELAYF inputs must come half a bit less 0 to 40 ps before
the next bit clock edge of its ADC, except for 100 ns after the testbench
sets new delays.

===  ===============================================  ======================  =====  =====
Run  Stimulus                                         ADC delays (ps)         Phase  Base
===  ===============================================  ======================  =====  =====
0    first alignment from the automatic start         0, 0, 300, 1689         2      1
1    realign, second ADC 0.5 and 0.9 UI late          0, 1389, 300, 2800      2      1
2    realign, other offsets                           700, 3200, 1100, 1100   2      1
3    lone ``clk_dp`` reset in mid-traffic             unchanged               2      1
4    left capture reset for one clk_eth cycle         unchanged               2      1
5    right capture reset for 500 ns, then twice for   unchanged               2      1
     200 ns during its training with a command in
     flight (request high, then acknowledge high)
6    realign (second ADC 0.93 UI late on the left,    1638, 4235, 1100, 1100  2      1
     ``p1 = p0``), then the left side one bit later   then 4416, 7013
7    the right side one bit later                     then 3878, 3878         2      1
8    realign, all ADCs one ``clk_dp`` cycle later     8333 and up             3      2
9    left frame lane held low for 300 ns              unchanged               3      2
10   right bit clock stopped for 150 ns               unchanged               3      2
11   station clock stopped 5 us in holdover,          as run 8                3      2
     datapath reset, realign
===  ===============================================  ======================  =====  =====

The latency stays at 12 samples (modulo 256) through all twelve runs under
Verilator and under Icarus. After runs 4 and 5 the reset side is closed in
the first cycle of each domain, as the table in Resets of one side gives, and
it retrains on its own. The steps of runs 6 and 7 keep both sides running
without a flag, and every word after them must be exact. After every run
the testbench also fails a side that was trained with ``p1`` above ``p0``.
Runs 9 and 10 must raise ``frame_error`` and ``word_error`` and realign
without help. A run that gives more than one capture start beyond the host's
fails.

``make io-sim-break`` builds the same testbench with a nominal write phase of
1, which puts the simulated phase next to the unabsorbable boundary, and it
must fail. The step of run 6 then sets ``step`` on the left side (``side 0
raised a flag while watched``).

The ADC model and the primitive models wait on no zero delay. Under
Verilator 5.046 a change made after ``#0`` reached an edge-triggered process
only at the next time step with other activity, so the ADC model, which
waited ``#0`` whenever its jitter draw was zero, moved single lane edges
later by up to half a bit. With that model the edge check counts 16,143 late
edges in a Verilator run, and 4,188 in runs 0 to 2 against none under Icarus.
The two simulators draw different jitter from ``$random`` with the same seed,
so the trained taps and the slip counts can differ between them by a tap or a
slip. Phases, bases and latencies agree.

=========================  ===================================================  ============
Target                     Runs                                                 Time
=========================  ===================================================  ============
``io-sim``                 the testbench in Verilator                           50 s
``io-sim-icarus``          the testbench in Icarus                              7 min
``io-sim-break``           Verilator build with a nominal write phase of 1      55 s
=========================  ===================================================  ============

The Verilator times include the build of about 25 s.
