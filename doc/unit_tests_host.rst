Unit test of the host port
==========================

The host port (``host_port``) has a unit testbench in ``tb/unit/host``. It
drives the UDP receive interface as the Ethernet stack would, takes the
replies from the UDP transmit interface, and models the three register
targets behind the bridge. The testbench is written in the subset of
SystemVerilog that Verilator (``--binary --timing``) and Icarus (``-g2012``)
both accept, and it ends with the line ``N passed, M failed``. It calls
``$fatal`` when M is not zero or when a test file is missing or empty.

The stimulus and the expected replies are written by
``tests/cases/unit_host/host_cases.py`` from the Host register protocol
chapter. The generator builds every request and every reply byte from the
datagram tables of that chapter and keeps its own copy of the session state,
the global registers and the register targets. It does not use the RTL, the
development cases of the bridge or the project's request script.

Testbench
---------

The clocks run at 125 MHz (``clk_eth``), about 120 MHz (``clk_dp``) and
about 100 MHz (``clk_hr``), with periods chosen so that no two of them keep
a fixed phase. A datagram is given one byte per ``clk_eth`` cycle with its
source address on the first byte. Host h sends from 192.168.10.16 + h, port
41000 + h, and every reply must go back to the host that sent the request.
The stack accepts every reply byte, or one byte in four in the tests marked
below, and ``udp_tx_valid`` must stay high from the first to the last byte.

Each register target holds 256 words, indexed by address bits 9:2, and
counts every write and read strobe per word. A word is stored XOR-ed with
address bits 23:10 (moved to bits 21:8) and read back the same way, so an
address that is wrong above bit 9 gives wrong read data. Read data are valid
on one cycle only and are 0xDEAD_0000 plus the target number on every other
cycle.

=============  =======  ==========  ===========
Port           Clock    Read delay  Initial top
=============  =======  ==========  ===========
``eth_reg_*``  clk_eth  2 cycles    0xA0
``dp_reg_*``   clk_dp   3 cycles    0xA1
``hr_reg_*``   clk_hr   2 cycles    0xA2
=============  =======  ==========  ===========

Word i starts with the top byte of its target in bits 31:24, i in bits 23:16
and 0xFFFF - i in bits 15:0.

The quiet time is shortened with ``QUIET_CYCLES`` = 3,000 clk_eth cycles, so
that a bridge reset and the end of its quiet time fit the run. The access
time-out stays at 256 cycles. ``tile_number`` is 0x17, and ``health_in``,
``domain_in_reset`` and both frozen flags are held at 0.

Test files
----------

The generator writes three files into the build folder. ``stimulus.hex``
holds one 32-bit command per line, with the command in bits 31:24. A
datagram command is followed by its bytes, one per line.

=======  ==================================================================
Command  Action
=======  ==================================================================
0x01     datagram from host bits 23:16 with bits 15:0 bytes
0x02     the same with ``udp_rx_error`` on the last byte
0x10     wait bits 23:0 clk_eth cycles
0x11     wait until that many replies have arrived, then check the count
0x12     check that exactly that many replies have arrived
0x13     wait until that many clk_eth cycles have passed since the bridge
         reset ended
0x20     pulse ``rst_eth`` for four cycles
0x21     set ``rst_dp`` to bit 0 after a clk_dp edge
0x22     set ``rst_hr`` to bit 0 after a clk_hr edge
0x23     assert ``rst_dp`` now and release it after bits 7:0 clk_dp edges
0x30     check the count of a word: domain bits 23:20, reads if bit 18,
         mode bits 17:16 (0 exactly, 1 at most, 2 exactly when the last
         status taken by 0x32 was OK and at most otherwise), count bits
         15:8, word bits 7:0
0x31     check that some clk_dp strobe fell on the first cycle after a
         clk_dp reset
0x32     take the status byte at offset bits 7:0 of the last reply
0x33     when the byte at offset bits 15:8 of the last reply is OK, the
         word at offset bits 7:0 must equal the next line
0x34     clear the counts of domain bits 1:0
0x40     start the next test of ``names.txt``
0x50     stack accepts one byte in four (bit 0 set) or every byte
0xFF     end
=======  ==================================================================

``expected.hex`` holds the replies in order of arrival. A reply starts with
0x01hh_llll (host hh, length llll), followed by one word per byte. A byte
word is the byte itself, 0x8000 for a byte that is not compared, or 0x4000
plus a mask of the statuses that are accepted at that byte. The reply
length, ``udp_tx_length`` and the destination are checked with the bytes.
On a difference the testbench prints the field and decodes the received
reply operation by operation.

Tests
-----

=========================  ===================================================================
Test                       Checks
=========================  ===================================================================
quiet_after_power_on       an open during the quiet time after power-on gets BUSY (status 2,
                           open count 0)
session_open               an open gets count 1, and a copy of it from the same host gets
                           the same count and changes nothing. SESSION_COUNT, SESSION_NONCE
                           and LAST_SEQUENCE read back in request 1
globals                    reset values of IDENTITY, SCRATCH, TILE_NUMBER, the supervisor
                           settings, TILE_MAC and TILE_IP, SCRATCH write and read twice in
                           one request, a reserved offset that reads 0 and ignores writes,
                           and EXECUTED
eth_port                   writes and reads through ``eth_reg_*``, each word written once
dp_bus                     writes and reads through the clk_dp handshake with the three-cycle
                           read, one at offset 0x4_03FC, each strobe once
hr_bus                     the same on clk_hr, two addresses that share bits 9:2
mixed_domains              one request over all four targets with the slow stack
replay_last                the last request sent again twice (once to the slow stack) gets
                           the saved reply with REPLAY, and no access runs again
sequence_drops             sequence last - 1, last + 2 and 0 are dropped without a reply and
                           without an access. LAST_SEQUENCE, DISCARDED, REPLAYED, EXECUTED
takeover                   a second host opens, the first host's next request gets STALE,
                           and the second host's request 1 runs
restart_at_one             the second host opens a new session after its request 1 ran.
                           Its new request 1 must run with its own reply, and a request of
                           its old session gets STALE
delayed_duplicate          a copy of request 1 arriving after requests 2 and 3 ran is
                           dropped and not executed
malformed                  version 2 and 0, REPLAY flag set, opcode 4, read with two words,
                           one byte too many or too few, operation count 2 with one
                           operation, block reads of 362 and 0 words, 122 operations, an
                           open with an operation. Each gets MALFORMED and none runs
silent_drops               fewer than 20 bytes, wrong magic, REPLY flag set and a datagram
                           flagged with ``udp_rx_error`` give no reply, and the next request
                           still runs (MALFORMED and LAST_SEQUENCE read back)
in_reset                   with ``rst_dp`` held, a clk_dp access gets IN_RESET with no strobe,
                           later operations get SKIPPED. After the release, the words of
                           those requests are written only by new requests
hr_in_reset                the same with ``rst_hr``
dp_reset_sweep             256 requests of a write and a read of one clk_dp word, each with a
                           ``rst_dp`` pulse of 2 to 5 cycles at 0 to 63 clk_eth cycles after
                           the request ends. See below
lone_dp_reset              a lone ``rst_dp`` pulse after a write does not run the write again
                           (Design review, DR-8), and the next reads return the data
bridge_reset_quiet         after a bridge reset with the slow stack: an open gets BUSY and a
                           request STALE, an open 60 cycles before the quiet time ends still
                           gets BUSY, an open after it gets count 1, SCRATCH and the counters
                           are back at their reset values, and a request of the session
                           that had count 1 before the reset gets STALE
=========================  ===================================================================

In every point of ``dp_reset_sweep`` the write must end with OK or
IN_RESET, and the read with OK, IN_RESET or SKIPPED. The word may be
written at most once, and exactly once when the write ended with OK. When
the read ended with OK, it must return the data of that write. At least one
point must have a strobe on the first clk_dp cycle after the reset is
released, which is the case of Design review, DR-8. The run gives 5 such
points, and of the 256 writes 196 end with OK and 60 with IN_RESET. The
testbench also fails on any clk_dp strobe issued while ``rst_dp`` is high.

Make targets
------------

=========================  ===========================================================
Target                     Content
=========================  ===========================================================
``unit-host``              cases, both simulators, about 20 s with the Verilator build
``unit-host-planted``      flips one read data byte in ``expected.hex`` and one word
                           index of a write count in ``stimulus.hex``, and the run must
                           report exactly that failure
``unit-host-short-reset``  the reset sweep with one-cycle ``rst_dp`` pulses, not in CI
=========================  ===========================================================

Short clk_dp reset
------------------

With a reset that lasts one clk_dp cycle, three of the 64 points of
``unit-host-short-reset`` end the write with TIMEOUT, and the read is
SKIPPED. The chapter expects IN_RESET for a reset that arrives during an
access. The target sets ``x_ack`` only in the reset cycles after the one
that clears ``x_ack_ok``, so a single reset cycle that meets an access leaves
that access without an acknowledge. Such a pulse can also fall between two
clk_eth edges and be missed by the bridge's synchronizer, so the source
waits for the time-out. The chapter gives no minimum reset length. The CI
sweep therefore uses pulses of two cycles and more.

Not covered
-----------

The testbench does not cover block reads of the frozen windows, NOT_FROZEN,
BAD_ADDRESS, TIMEOUT with a stopped clock and the posted access after it,
``DOMAIN_STATUS``, ``HEALTH`` and ``HEALTH_STICKY``, ``DOMAIN_RESET`` and
``host_reset``, the supervisor and address outputs, DROPPED with both
receive slots full, a request arriving while another one executes, the
open count wrap and the request after sequence 0xFFFF_FFFF. The full quiet
time of 250,000,000 cycles is not run.
