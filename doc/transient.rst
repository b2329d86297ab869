Transient buffer
================

The transient buffer records four selected inputs, cut to 8 bits, into a
64 Mbit HyperRAM used as a ring. At 30 MS/s the four inputs make 120 MB/s,
so the ring holds the last 2,097,152 samples of each input, 69.9 ms. On a
host command the recording stops, the address and count of the last sample
are latched, and the host reads the frozen ring in blocks.

The unit has two halves. The writer runs in clk_dp next to the capture
output, and the HyperRAM controller runs in clk_hr (100 MHz from the local
PLL, with a copy at 90 degrees for the HyperRAM clock output). A crossing
FIFO joins them. The registers are in the clk_hr space, host addresses
0x0200_0000 to 0x02FF_FFFF.

Writer
------

On every sample tick the writer takes the 12-bit samples of the four
selected inputs from the sample stream (internal interfaces chapter, section
Sample stream), before the coarse delay. Slot s (0 to 3) takes input
SELECT.s and cuts it with its shift SHIFT.s (0 to 4)::

   t_s = sat(rnd(x, SHIFT.s), 8)

as the data formats chapter (section Transient buffer) defines it. The four
bytes form one 32-bit word per tick, slot s in bits ``8s+7 : 8s``, and the
word is written into the crossing FIFO. The writer also keeps the count of
the last ``blk_start`` from the timebase and the number of ticks since it,
for the time stamp below.

The writer writes only while the recording is enabled by the controller.
The enable crosses into clk_dp through a two-flop synchronizer. SELECT and
SHIFT are held stable in clk_hr while the recording runs, because writes to
them are refused in that state (see Registers), so the writer can use them
directly.

Crossing FIFO
-------------

The FIFO from clk_dp to clk_hr holds 512 words of 32 bits in one DP16KD
(512 x 36), with Gray-coded pointers passed through two flops. It receives
one word per tick, one clk_dp cycle in four. Either reset clears both
pointers asynchronously, so the FIFO is empty on both sides as soon as
either domain is in reset. A word that finds the FIFO full is dropped and
sets FLAGS bit 1. The budgets chapter shows that the level stays below 40
words in normal operation.

HyperRAM controller
-------------------

The controller writes the ring in linear bursts of 128 bytes, which is 32
FIFO words or 32 ticks. It starts a burst when at least 32 words are in the
FIFO, at the next 128-byte boundary of the ring. Every access uses the fixed
double initial latency of the device's power-up configuration, so the
controller never has to watch RWDS during the latency of a write and never
writes the configuration register. The burst timing and the chip select
time are derived in the budgets chapter. Chip select is low for 0.81 us per
burst, under the 4 us limit that lets the device refresh itself.

The ring address of tick word w after the start of a recording is byte
``4w mod 2^23``. The first word of a recording goes to byte 0, and the ring
wraps after 2,097,152 words, which sets STATUS bit 4 (wrapped). The word
order inside the device is the controller's choice, as long as a word reads
back at the byte address at which it was written.

Host reads are single 32-bit reads of the device, each one a transaction of
its own. They are allowed only while the buffer is frozen, so they never
compete with the ring writes.

States
------

======  ========  ===============================================================
Value   State     Meaning
======  ========  ===============================================================
0       INIT      device reset and wait after a clk_hr reset, 15,100 cycles
1       IDLE      not recording, nothing to read
2       RECORD    writer enabled, bursts written as words arrive
3       DRAIN     freeze requested, the FIFO is being emptied into the device
4       FROZEN    ring complete, readable
======  ========  ===============================================================

INIT drives ``hr_reset_n`` low for the first 100 cycles (1 us) and then
waits 15,000 cycles (150 us) before the first access, which covers the
device's power-up time as well as its time after a hardware reset. Both
figures are assumed device figures, to be confirmed with the data sheet of
the fitted part.

A write of CONTROL bit 0 (RECORD) in IDLE or FROZEN clears SAMPLES, the
wrapped bit and the time stamp, sets the ring address to 0 and enables the
writer. The first tick after the enable reaches clk_dp is the first word of
the ring. Its position relative to the station time is not fixed, which is
why the time stamp exists.

A write of CONTROL bit 1 (FREEZE) in RECORD enters DRAIN and sends a stop
request to the writer by toggle. The writer writes no word after the first
tick that follows the synchronized request. It then holds the time stamp
of its last word (the count of the last ``blk_start``, the ticks since it,
the side bases and whether the timebase was running with timing intact)
and toggles an acknowledge back. The controller waits for the acknowledge,
writes every word left in the FIFO, the last partial burst included, copies
the time stamp into its registers and enters FROZEN. The freeze completes
within 5 us of the write.

Time stamp of the last sample
-----------------------------

SAMPLES counts the words written into the ring since RECORD, in clk_hr, so
the last sample has count SAMPLES - 1 and byte address LAST_ADDR =
``4*(SAMPLES - 1) mod 2^23``. When STATUS bit 5 (timed) is set, the sample
of input i in that word has the sample index from the epoch::

   m = LAST_COUNT * 1024 + L0 + LAST_OFFSET - base

where L0 is the nominal lag of the timebase chapter and base is the side
base of input i (inputs 0 to 7 left, 8 to 15 right) reported in
LAST_OFFSET. The word written w words before the last one holds index
m - w, unless the record has a gap (FLAGS bits 2 and 4). When STATUS bit 5
is clear the timebase was not running or had lost timing at the freeze, and
only SAMPLES and LAST_ADDR are meaningful.

If the ring has wrapped, all 2,097,152 words are valid and the oldest is at
``LAST_ADDR + 4 mod 2^23``. Otherwise the words from byte 0 to LAST_ADDR
are valid.

Requests that meet
------------------

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
FREEZE while a burst is being written                  the burst completes, then the FIFO drains
FREEZE with words in the FIFO or in the synchronizer   every word written by the writer before it stops
                                                       reaches the ring before FROZEN
FREEZE in INIT, IDLE, DRAIN or FROZEN                  ignored
RECORD in RECORD or DRAIN                              ignored
RECORD in INIT                                         ignored, the host waits for IDLE
block read of the buffer outside FROZEN                refused by the host protocol ("not frozen")
single read of the buffer outside FROZEN               reads 0, FLAGS bit 0 set, no device access
write to the buffer window                             ignored
SELECT or SHIFT written in RECORD or DRAIN             ignored, FLAGS bit 3 set
clk_dp reset during RECORD                             words in the FIFO are lost, FLAGS bit 2 set, the
                                                       writer resumes after the reset at the next ring
                                                       address
side base change during RECORD                         recorded as it comes, FLAGS bit 4 set
no acknowledge from clk_dp within 1,024 cycles of      the controller drains what it has, sets FLAGS bit 2
FREEZE (clk_dp stopped or in reset)                    and enters FROZEN with STATUS bit 5 clear
clk_hr reset                                           see Reset
=====================================================  ==================================================

Registers
---------

Offsets in the clk_hr space. Every register is in clk_hr and is reset by
rst_hr. Unlisted addresses read as zero.

====================  =============  ======  =======  =====================================================
Offset                Name           Access  Reset    Content
====================  =============  ======  =======  =====================================================
0x00_0000             CONTROL        W       reads 0  bit 0 RECORD, bit 1 FREEZE
0x00_0004             STATUS         R       0        bits 2:0 state, bit 4 wrapped, bit 5 timed
0x00_0008             FLAGS          W1C     0        bit 0 read refused, bit 1 FIFO overflow, bit 2 gap,
                                                      bit 3 write refused, bit 4 base step
0x00_000C             SELECT         RW      0x3210   bits 4s+3 : 4s, input of slot s
0x00_0010             SHIFT          RW      0        bits 4s+2 : 4s, shift of slot s, values above 4
                                                      are stored as 4
0x00_0014             SAMPLES_LO     R       0        words written since RECORD, bits 31:0
0x00_0018             SAMPLES_HI     R       0        bits 47:32
0x00_001C             LAST_ADDR      R       0        byte address of the last word
0x00_0020             LAST_COUNT_LO  R       0        count of the last ``blk_start``, bits 31:0
0x00_0024             LAST_COUNT_HI  R       0        bits 47:32
0x00_0028             LAST_OFFSET    R       0        bits 15:0 ticks since that ``blk_start``, saturating,
                                                      bits 17:16 left base, bits 19:18 right base
0x00_002C             FIFO_PEAK      R       0        highest FIFO level since RECORD, words
0x80_0000..0xFF_FFFF  BUFFER         R       none     ring word at byte offset 4w, FROZEN only
====================  =============  ======  =======  =====================================================

A flag raised on the cycle of its clear stays set. The time stamp registers
change only on the entry into FROZEN and on RECORD.

Register timing
~~~~~~~~~~~~~~~

A BUFFER read needs a device transaction of about 19 clk_hr cycles, so the
clk_hr register target cannot answer in the two cycles of the internal
interfaces chapter (section Register bus). Every clk_hr target answers with
a ready strobe instead, ``reg_ready`` with ``reg_rdata``, within 32 cycles
of ``reg_rd`` or ``reg_wr``. The ordinary registers answer on the second
cycle as elsewhere. The bridge's timeout of 256 clk_eth cycles (2.05 us)
covers the longest answer with a wide margin.

Ports
-----

Writer, in clk_dp:

====================  ======  ======  ================================================
Port                  Dir     Width   Function
====================  ======  ======  ================================================
``clk``               in      1       clk_dp
``rst``               in      1       rst_dp
``tick``              in      1       sample tick
``sample``            in      16x12   samples of the tick
``side_base_l``       in      2       left side base
``side_base_r``       in      2       right side base
``blk_start``         in      1       from the timebase
``count``             in      48      count of the last started spectrum
``running``           in      1       timebase running
``timing_lost``       in      1       timebase timing lost
====================  ======  ======  ================================================

Controller, in clk_hr:

====================  ======  ======  ================================================
Port                  Dir     Width   Function
====================  ======  ======  ================================================
``clk``               in      1       clk_hr, 100 MHz
``clk_90``            in      1       clk_hr at 90 degrees, for ``hr_ck``
``rst``               in      1       rst_hr
``hr_ck``             out     1       HyperRAM clock, and ``hr_ck_n``
``hr_cs_n``           out     1       chip select
``hr_rwds``           inout   1       read-write data strobe
``hr_dq``             inout   8       data
``hr_reset_n``        out     1       device reset
``reg_*``             in/out          clk_hr register target port, with ``reg_ready``
``frozen``            out     1       state FROZEN, to the host protocol engine
====================  ======  ======  ================================================

Reset
-----

A clk_hr reset alone drives ``hr_cs_n`` high from the first cycle, cutting a
burst in flight, and returns the controller to INIT. The FIFO is emptied,
the synchronized enable falls, and the writer stops at the next tick. Every
register returns to its reset value. The ring contents are not readable
until a new recording has frozen, so the ring restarts empty. A clk_dp
reset or a host port reset does not reach the controller, and a clk_hr reset
does not reach the datapath.

Resources
---------

=============  ======  ==============================================
Resource       Budget  Design
=============  ======  ==============================================
EBR            4       1 (crossing FIFO), shared line with timebase
                       and health, which use none
Multipliers    0       0
LUT4           4,500   no run record yet (shared line)
=============  ======  ==============================================

Checks for the RTL
------------------

A testbench with a HyperRAM model must record a known ramp pattern past the
wrap of a ring shortened by a parameter, freeze at several phases of a
burst and of the FIFO level, and compare every word read back and the time
stamp with the pattern. It must cover each row of the table of requests that
meet, each reset alone in mid-traffic, and a read in the first cycle after
each reset ends, and it must check that chip select is never low for more
than 4 us.
