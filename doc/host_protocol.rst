Host register protocol
======================

The host reaches the registers of the tile through UDP datagrams sent to
the tile's IP address on port 0x4C42 (19522). A request carries a header
and a list of register operations, and the tile answers each executed
request with one reply that holds a status per operation. The protocol
engine and the register bridge run in clk_eth, so the port stays up while
the station clock is lost. Registers in clk_dp and clk_hr are reached
through request and acknowledge toggle handshakes.

A host first opens a session. The bridge keeps one session and the reply
to the last request executed in it. Within the session it executes only
the next sequence number, sends the saved reply again for the last one,
and drops other numbers. Session identities do not repeat while the
bridge runs, and a quiet time after a bridge reset keeps identities from
before the reset from being accepted again. A retried request is
therefore executed at most once, and a request of a closed session is not
executed.

Datagram format
---------------

All fields are big-endian. Requests and replies share a 20-byte header.

======  ======  ===================  ===============================================
Offset  Bytes   Field                Content
======  ======  ===================  ===============================================
0       2       magic                0x4C42
2       1       version              1
3       1       flags                bit 0 OPEN, bit 1 REPLY, bit 2 REPLAY
4       4       nonce                host's session nonce
8       4       open count           session number issued by the bridge
12      4       sequence             request number within the session
16      2       operation count      operations that follow
18      1       status               header status of a reply, 0 in a request
19      1       reserved             0
======  ======  ===================  ===============================================

A session is named by the pair of nonce and open count. An open request
has flags = OPEN, the host's nonce, open count 0, sequence 0 and no
operations. Other requests have flags = 0.

Each operation in a request starts with 8 bytes. A write adds 4 data
bytes.

======  ======  ============  ===============================================
Offset  Bytes   Field         Content
======  ======  ============  ===============================================
0       1       opcode        1 write, 2 read, 3 block read
1       1       reserved      0
2       2       words         1 for write and read, 1 to 361 for block read
4       4       address       byte address in the map of Internal
                              interfaces, Register bus, a multiple of 4
8       4       data          write only
======  ======  ============  ===============================================

A reply repeats the request header with REPLY set, the header status
filled in and, for an executed request, the same operation count. Each
operation of the reply repeats the 8 bytes of its request with byte 1
replaced by the operation status. A read is followed by one data word and
a block read by its words. A write carries no data in the reply. Data of
an operation that did not complete are 0.

Reply headers
^^^^^^^^^^^^^

=============================  ======  ==================  ==========  =========  =============
Reply                          Status  Flags               Open count  Sequence   Operations
=============================  ======  ==================  ==========  =========  =============
executed request               0       REPLY               request's   request's  request's
replayed request               0       REPLY, REPLAY       request's   request's  saved reply's
open accepted                  0       REPLY, OPEN         issued      0          0
open refused (BUSY)            2       REPLY, OPEN         0           0          0
stale session (STALE)          1       REPLY               request's   request's  0
malformed request (MALFORMED)  3       REPLY, OPEN if set  request's   request's  0
=============================  ======  ==================  ==========  =========  =============

A request is malformed when its version is not 1, a flag other than OPEN
is set, an opcode or word count is invalid, the operations do not fill the
datagram exactly, the operation count differs from the list, there are more
than 121 operations, its reply would exceed 1472 bytes, or an open request
carries operations. A malformed request changes no state. A datagram with a
wrong magic number, the REPLY flag or fewer than 20 bytes is dropped without
a reply.

Sessions
--------

The open exchange
^^^^^^^^^^^^^^^^^

The host draws a 32-bit nonce from a random source and sends an open
request. The bridge increments its open count, makes the pair of nonce and
count the current session with last sequence 0, forgets the saved reply,
and answers with the new count. The host sends its first request with
sequence 1.

A copy of the open that created the current session (same nonce, source IP
address and source port) is answered with the current count and changes
nothing. An open with any other nonce or source starts a new session. The
open count skips 0 when it wraps.

One session at a time
^^^^^^^^^^^^^^^^^^^^^

The bridge holds one session. A second host takes over by opening its own
session, and from then on the requests of the first host get STALE. There
is no lock and no session timeout, so two hosts that open in turn will keep
taking the port from each other. Station control is expected to have one
controlling host.

A STALE reply means that this datagram was not executed. An earlier copy
of the same request may have been executed before the session closed, so
a host that did not receive the reply to a write must read the register
back before it repeats the write in a new session.

Bridge reset and quiet time
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bridge is reset only by power-on and local PLL lock (Architecture,
Resets). The reset clears the session, the saved reply and the open count.
For 250,000,000 clk_eth cycles (2.0 s) after the reset ends, an open gets
BUSY and a request gets STALE.

The quiet time is needed because the open count restarts at 1. Without it
a delayed copy of an open from before the reset, or an open that a host
was still retrying across the reset, creates a session with the same
nonce and count as one that existed before. A delayed copy of a request
of that old session would then be executed a second time. The Murphi
model found both sequences. The quiet time rests on two rules:

* The network delivers or drops every datagram within 1 s of sending it.
  This holds on the station LAN, which has no routed path.
* A host stops retrying an open, and ignores its replies, 1 s after it
  first sent it.

All open copies from before the reset have then left the network before the
quiet time ends, so no session from before the reset can be opened again.
The nonce keeps requests of an old session from matching a new session
that was given the same count. With random nonces the chance of a match
is 2^-32 per session opened after a reset. Within one run of the bridge
the open count alone keeps sessions apart, and wrapping it needs 2^32
opens, which take far longer than 1 s.

Sequence rules and replay
-------------------------

A request is compared with the current session when it reaches the head of
the executor. A malformed request is answered MALFORMED before the session
and sequence rules are applied.

====================================================  ================================
Request                                               Outcome
====================================================  ================================
no session, or nonce or open count not current        STALE reply, nothing executed
sequence = last + 1                                   executed, reply saved, last set
sequence = last, last not 0                           saved reply sent again (REPLAY)
any other sequence                                    dropped without a reply
====================================================  ================================

A host has one request outstanding. It retries with the same sequence
number until it gets the reply, and sends the next number only after that.
A session carries at most 2^32 - 1 requests. The request after
0xFFFF_FFFF is dropped and the host must open a new session.

The replayed reply is the saved one, so its operation results are those of
the first execution, and a read is not repeated. It goes to the source of
the copy that asked for it.

Operations
----------

The operations of a request are executed one at a time in list order. Each
access completes, acknowledged or failed, before the next one starts. When
an operation fails, the remaining operations of the request are not
executed and get SKIPPED. The header status of an executed request is 0
even when an operation fails.

======  ===========  ==========================================================
Status  Name         Meaning
======  ===========  ==========================================================
0       OK           completed
1       TIMEOUT      no acknowledge within 256 clk_eth cycles, the
                     domain's handshake is still waiting for an earlier one,
                     or a clk_dp access held for 4,096 clk_eth cycles
2       IN_RESET     the domain was in reset when the access was made or
                     before it was acknowledged
3       NOT_FROZEN   block read of a window that was not frozen at the start
                     or at the end of the read
4       BAD_ADDRESS  address not a multiple of 4, outside the three domains,
                     or a block read not inside one window
5       SKIPPED      an earlier operation of the request failed
======  ===========  ==========================================================

Domains, resets and time-outs
-----------------------------

Addresses 0x0000_0000 to 0x00FF_FFFF are in clk_eth. The global registers
at offsets 0x000 to 0xFFF are inside the bridge. Other clk_eth offsets
go to the clk_eth register target port, which other clk_eth units decode.
The clk_dp and clk_hr spaces each have their own handshake.

Before it starts an access the bridge checks the synchronized reset of the
domain, and a domain in reset gets IN_RESET without a request. A reset that
arrives during the access ends it with IN_RESET, however short the reset is,
because the handshake target answers the access in flight as failed (see
Clock-crossing handshake). In that case the write may or may not have
reached the unit before the reset cleared it. An access that the target had
already answered keeps its status, and it ran once.

TIMEOUT means that no acknowledge came within 256 clk_eth cycles (2.05 us),
which happens when the domain has no clock or a clk_hr unit never asserts
``reg_ready``. The access stays posted in the handshake. If the clock
returns, or the unit answers, without a reset of the domain, the posted
access then completes after its TIMEOUT was reported. Until the
acknowledge arrives, later accesses to that domain get TIMEOUT at once,
and bit 8 or 9 of DOMAIN_STATUS is set. A reset of the domain ends the
posted access, and a write that had not yet been strobed is never executed.

While the clock supervisor does not vouch for clk_dp (``dp_clock_steady``
low, clocks chapter, Reference selector) a clk_dp access is held in the
bridge before its request toggles. It is made once the hold has ended and
the synchronized clk_dp reset is low, so a write held while the supervisor
returns to the station clock lands after the datapath reset of that return.
The operation then completes as usual, and its time T grows by the time it
was held. An access still held after ``HOLD_LIMIT_CYCLES`` = 4,096 clk_eth
cycles (32.8 us) gets TIMEOUT and is never executed, and a read then returns
0. Bit 10 of DOMAIN_STATUS shows the hold. The hold lasts at least 10.24 us
after every reference switch, and on a return it lasts until the supervisor
reaches STATION. The executor waits on a held operation, so a second request
waits in the other receive slot and further datagrams are dropped (Limits).
clk_eth and clk_hr accesses are not held. An access that finds clk_dp in
reset when it starts gets IN_RESET at once, also during a hold.

Access time
-----------

The executor reads the next operation from the receive slot while the
current one waits for its access, so the operations of a request follow
each other without a gap. The time T of an operation runs from the cycle in
which the executor takes it to the cycle in which it takes the next one, in
clk_eth cycles.

A clk_eth register access takes T = 6. The executor takes the operation in
cycle 0, and the bridge registers the strobe, which is on the bus in cycle
2. The read data come two cycles later, the bridge registers them in cycle
4 and the executor takes them in cycle 5.

A handshake access takes T = 5 + ceil(d / 8 ns). Two cycles come before the
request toggle (the executor takes the operation, the source registers the
toggle) and three after the first synchronizer flop takes the acknowledge
(second flop, bridge register, executor). d is the time from the toggle of
``x_req`` to the toggle of ``x_ack``, and it lies between n and n + 1
target cycles:

* one or two cycles pass in the request synchronizer, and one more
  registers the strobe;
* a write toggles ``x_ack`` one cycle after the strobe (n = 3);
* a read, whose data come L cycles after the strobe (L =
  ``DP_READ_LATENCY`` on clk_dp), toggles ``x_ack`` L + 2 cycles after the
  strobe (n = L + 4);
* a clk_hr access answered by ``reg_ready`` r cycles after the strobe
  toggles ``x_ack`` r + 2 cycles after the strobe (n = r + 4).

=========================  ======  ========================================
Access                     n       T (clk_dp 120 MHz, clk_hr 100 MHz)
=========================  ======  ========================================
clk_eth register           \-      6
clk_dp write               3       9 to 10
clk_dp read, L = 3         7       13 to 14
clk_dp read, L = 4         8       14 to 15
clk_dp read, L = 5         9       15 to 16
clk_dp read, L = 6         10      16 to 17
clk_hr, r = 1              5       12 to 13
clk_hr, r = 32             36      51 to 52
clk_hr, r = 96             100     131 to 132
=========================  ======  ========================================

A write does not wait for the read latency, so its time does not depend on
``DP_READ_LATENCY``. The slowest answer that the transient buffer chapter
allows a clk_hr unit (section Register timing) takes 132 cycles, inside the
time-out of 256.

A request adds 19 cycles to its operations, counted from its last byte to
the first byte of its reply. Thirteen come before the first operation: two
to end the reception and mark the slot ready, five to pick, compare,
decide, wait for the transmitter and act, and six to start and complete the
first fetch. Six come after the last operation: its header word, the
commit, the start of the transmitter, two cycles of buffer read and the
write into the queue.

Block reads of frozen windows
-----------------------------

A block read reads consecutive registers inside one window. The correlator
accumulators and the transient buffer may be block read only while their
owner reports them frozen.

========  ===========================  ======================  ========
Window    Host addresses               Frozen flag             Domain
========  ===========================  ======================  ========
0         0x0104_0000 to 0x0105_FFFF   ``corr_frozen``         clk_dp
1         0x0280_0000 to 0x02FF_FFFF   ``transient_frozen``    clk_hr
========  ===========================  ======================  ========

The bridge samples the synchronized flag before the first word and after
the acknowledge of the last word, each time four cycles after the
preceding acknowledge so that the flag has passed its synchronizer. If
either sample is low, the operation returns NOT_FROZEN and every data word
is 0. An address that is not a multiple of 4 is answered BAD_ADDRESS
before the window is judged, and nothing is read. The owner of a window must drop its flag no later than the
cycle after the write that releases the window. It must then keep the
window contents unchanged for 16 of its own cycles.

Where requests meet
-------------------

======================================================  =====================================================
Case                                                    Outcome
======================================================  =====================================================
two operations of one request on one address            executed in list order, a read after a write returns
                                                        the written value of a plain register
two requests of one session                             executed in sequence order, one execution per number
a request and a copy of it                              the first to reach the executor runs, the later one
                                                        gets the replay if it is still the last, else nothing
requests of two hosts                                   only the current session executes. Requests do not
                                                        interleave inside a request
an open while a request executes                        takes effect after that request has replied
a datagram while both receive slots are full            dropped and counted in DROPPED
a host write and a unit's own update of one register    defined by the unit. The bridge gives one strobe
a block read and the release of its window              NOT_FROZEN unless the release comes after the last
                                                        word and its check
a write to a domain's reset bit and an access to it     the access sees the reset once the bit has passed the
                                                        synchronizer. Accesses of the same request are
                                                        ordered
a write of TILE_MAC or TILE_IP                          the read-back value changes at once. The stack uses
                                                        it after the reply to that request has left
a clk_dp access and a change of the PLL reference       the access runs first if its request toggled by the
                                                        cycle after the change, otherwise it waits for the
                                                        hold to end (Domains, resets and time-outs)
a health bit that rises while HEALTH_STICKY is cleared  the bit stays set
======================================================  =====================================================

Limits
------

==========================  =================================================
Limit                       Value
==========================  =================================================
datagram                    1472 bytes (request and reply)
operations per request      121, from 20 + 121 x 12 = 1472
words per block read        361, from 20 + 8 + 361 x 4 = 1472
requests held               2 receive slots, one of them executing
sessions                    1
requests per session        2^32 - 1
quiet time after reset      250,000,000 clk_eth cycles (2.0 s)
access time-out             256 clk_eth cycles (2.05 us)
clk_dp hold                 4,096 clk_eth cycles (32.8 us)
==========================  =================================================

Engine structure
----------------

The receive side takes one byte per cycle, checks the form of the datagram
on the fly and writes it into one of two receive slots (one EBR of 512
words of 32 bits each), a word for every four bytes. The source address is
latched with the first byte. One cycle after the last byte the slot is
marked ready, or freed if the stack flagged an error.

The executor takes the oldest ready slot, compares the header with the
session registers in one cycle and decides in the next. A decision that
sends a reply waits until the transmitter is idle. An executed request then
reads its operations from the slot, performs the accesses and writes the
reply body into the reply buffer (one EBR of 512 words of 32 bits). Every
operation and every field of a reply starts on a word boundary. A fetch
unit reads the next operation (two or three words, five cycles) while the
current one waits for its access. The reply entry of an operation is
written as its address word on the cycle after the executor takes it, its
data words as they arrive and its first word, which holds the status, on
the cycle that takes the next operation. The session registers, the
saved reply length and the last sequence are written in the commit cycle,
which also starts the transmitter. The slot is released one cycle later,
and only then does the executor take the next slot.

The replay state is read in the compare cycle and written at commit. No
other request is compared in between, so no bypass exists. The
transmitter reads the reply buffer while it sends, and the executor
overwrites that buffer only after the transmitter is idle. These are the
two stalls of the pipeline. The Murphi pipeline model fails without either
of them.

The transmitter sends the 20 header bytes from registers and the body from
the reply buffer through an eight-byte queue, and keeps ``udp_tx_valid``
asserted from the first to the last byte. A replay sends the saved body
with the header of the copy that asked for it.

Clock-crossing handshake
------------------------

The handshake of each domain has a source in clk_eth (``cdc_reg_source``)
and a target in the domain (``cdc_reg_target``).

==============  =========  ========  ================================================
Signal          From       Width     Meaning
==============  =========  ========  ================================================
``x_req``       source     1         toggles once per access
``x_write``     source     1         held from the toggle until the acknowledge
``x_addr``      source     24        held
``x_wdata``     source     32        held
``x_ack``       target     1         set equal to the request when the access ends
``x_ack_ok``    target     1         1 when the access was executed, set one cycle
                                     before ``x_ack`` changes
``x_rdata``     target     32        read data, set one cycle before ``x_ack``
==============  =========  ========  ================================================

The target synchronizes ``x_req`` with two flops that have no reset. When
it sees a change it issues one ``reg_wr`` or ``reg_rd`` strobe. A write
sets ``x_ack_ok`` together with the strobe and toggles ``x_ack`` one cycle
after it. A read takes the read data ``READ_LATENCY`` cycles after the strobe
(two, and on the clk_dp bus ``DP_READ_LATENCY`` of ``host_port``), sets
``x_ack_ok`` with them and toggles ``x_ack`` one cycle later. The clk_hr
target is built with ``WAIT_READY`` set. It waits for ``reg_ready`` after a
read or a write (Internal interfaces, Register bus), takes the read data
and sets ``x_ack_ok`` on the ready cycle, and toggles ``x_ack`` one cycle
later. It has no time limit of its own, so a unit that never answers leaves
the access posted and the source ends it with TIMEOUT.

A reset of the target loads the seen-request flop from the synchronized
request, so a toggle left standing by an earlier access is not executed
again. While the synchronized request differs from ``x_ack`` the reset
clears ``x_ack_ok``. From the next cycle, in reset or after it, the target
sets ``x_ack`` to the request. A reset of a single cycle therefore still
answers the access in flight, with ``x_ack_ok`` = 0, which gives IN_RESET.
An access that was already acknowledged keeps its ``x_ack_ok``, so the
source never samples the flag while it changes.

The source checks the synchronized reset of the domain only before it
toggles a request. From then on it waits for the acknowledge or the
time-out, because a reset shorter than a clk_eth cycle can be missed by its
synchronizer, and an access ended on the reset would leave the failed
acknowledge to arrive during a later access. The source issues no new
request until ``x_ack`` equals ``x_req``. The clk_dp source checks its hold
input (``target_hold``, the inverse of ``dp_clock_steady``) at the same
point. A held access changes ``x_write``, ``x_addr`` and ``x_wdata`` only
while ``x_ack`` equals ``x_req``, when the target does not look at them, so
the hold never cuts an access in flight and the handshake model needs no
change for it.

Global registers
----------------

Offsets are in clk_eth space. Reserved offsets read 0 and ignore writes.

======  ==================  ======  ==================================  ============================
Offset  Name                Access  Content                             Reset value
======  ==================  ======  ==================================  ============================
0x000   IDENTITY            R       design identity and version         0x4C42_0001
0x004   SCRATCH             RW      free for host use                   0
0x008   TILE_NUMBER         R       ``tile_number`` input, bits 7:0     input
0x010   HEALTH              R       synchronized ``health_in``          inputs
0x014   HEALTH_STICKY       R/W1C   health bits seen high               0
0x020   DOMAIN_RESET        RW      host reset bits: 0 clk_dp, 1        0
                                    clk_hr, 2 clk_cap_l, 3 clk_cap_r,
                                    4 MAC receive
0x024   DOMAIN_STATUS       R       bits 4:0 domains in reset, bit 8    inputs
                                    clk_dp and bit 9 clk_hr handshake
                                    waiting, bit 10 clk_dp accesses
                                    held
0x030   SUPERVISOR_CONTROL  RW      bit 0 automatic return, bit 1       0x1
                                    forced holdover, bit 2 return
                                    command (W, reads 0)
0x034   SUPERVISOR_GAP      RW      station clock gap before holdover,  13 (104 ns)
                                    clk_eth cycles
0x038   SUPERVISOR_RETURN   RW      station clock presence before       125,000,000 (1 s)
                                    return, clk_eth cycles
0x040   TILE_MAC_HIGH       RW      MAC address bits 47:32              0x024C
0x044   TILE_MAC_LOW        RW      MAC address bits 31:0               0x4200_0000 + tile number
0x048   TILE_IP             RW      IPv4 address                        0xC0A8_0A64 + tile number
0x050   SESSION_COUNT       R       open count of the session           0
0x054   SESSION_NONCE       R       nonce of the session                0
0x058   LAST_SEQUENCE       R       last executed sequence              0
0x060   DROPPED             R       datagrams lost to full slots        0
0x064   MALFORMED           R       malformed requests                  0
0x068   STALE               R       STALE replies                       0
0x06C   DISCARDED           R       datagrams dropped without a reply   0
0x070   REPLAYED            R       replays sent                        0
0x074   EXECUTED            R       requests executed                   0
0x078   TIMEOUTS            R       accesses ended by TIMEOUT           0
======  ==================  ======  ==================================  ============================

The counters wrap at 2^32. All global registers return to their reset
values on a bridge reset.

Ports
-----

The unit top is ``host_port``. The UDP ports follow the interface of the
Ethernet chapter. Register ports follow Internal interfaces, Register bus.

===========================  =====  =========  ==============================================
Port                         Width  Clock      Use
===========================  =====  =========  ==============================================
``clk_eth``, ``rst_eth``     1      clk_eth    engine, bridge, global registers
``clk_dp``, ``rst_dp``       1      clk_dp     clk_dp handshake target
``clk_hr``, ``rst_hr``       1      clk_hr     clk_hr handshake target
``udp_rx_*``                 \-     clk_eth    datagrams from the stack
``udp_tx_*``                 \-     clk_eth    replies to the stack
``eth_reg_*``                \-     clk_eth    clk_eth register target port
``dp_reg_*``                 \-     clk_dp     clk_dp register bus
``hr_reg_*``                 \-     clk_hr     clk_hr register bus, ``hr_reg_ready`` included
``corr_frozen``              1      clk_dp     window 0 frozen
``transient_frozen``         1      clk_hr     window 1 frozen
``tile_number``              8      static     board tile number
``health_in``                16     any        health levels, one bit each
``domain_in_reset``          5      any        reset state of the domains of DOMAIN_RESET
``dp_clock_steady``          1      clk_eth    clk_dp accesses allowed, 1 when unconnected
``host_reset``               5      clk_eth    DOMAIN_RESET bits
``supervisor_*``             \-     clk_eth    supervisor settings
``tile_mac``, ``tile_ip``    48/32  clk_eth    addresses for the stack
===========================  =====  =========  ==============================================

Parameters ``QUIET_CYCLES`` (250,000,000) and ``TIMEOUT_CYCLES`` (256) set
the quiet time and the access time-out, and ``HOLD_LIMIT_CYCLES`` (4,096) of
``cdc_reg_source`` the longest clk_dp hold. Testbenches may shorten the
quiet time.

Verification
------------

Two Murphi models in ``protocol/`` were checked before the RTL was written
(``make model``). The session model has hosts, a network that loses,
duplicates and reorders datagrams, and the bridge with its replay state. It
checks that no request runs twice, that the requests of a host run in
order, that an acknowledged request has run, that each reply belongs to its
request and that a read returns the host's last acknowledged write. The
pipeline model steps the engine cycle by cycle with its receive slots,
executor, replay registers, reply buffer and transmitter. ``make
model-bad`` shows that the last-number rule, a session without the nonce,
no quiet time, a decision taken at the end of reception and an executor
that does not wait for the transmitter each fail.

A third model steps the clock-crossing handshake on both clocks in every
order, with domain resets from one target cycle long, in the fixed-latency
and the ready mode of the target. It checks that no access runs twice,
that OK is reported only for an access that ran, that no access is refused
as blocked while the target clock runs, that ``x_ack_ok`` is stable while
the source may sample it and that every access ends. The sizes, run times
and what the models leave out are in the Murphi model run record.

The timing testbench (``make host-timing``) sends requests of one and of
121 reads or writes to each domain and checks that the mean time of an
operation lies within the range of the table in Access time. It uses the
``DP_READ_LATENCY`` of ``host_port`` and the one that the top level sets,
with a clk_hr unit that answers one cycle after the strobe, and again with
the slowest answer that the transient buffer chapter allows.

Testbench cases are in ``tests/cases/host/`` and are generated by
``scripts/tilehost.py cases``. Each case is a stimulus file ``NAME.in.hex``
and an expected reply file ``NAME.out.hex`` with one 16-bit hex word per
line.

================  ==============================================================
Word              Meaning
================  ==============================================================
0x00bb            payload byte bb
0x01bb            first byte of a datagram (+0x100)
0x02bb            last byte of a datagram (+0x200), 0x03bb for both
0x100h            next datagram from host h (192.168.10.1 + h, port 50000 + h),
                  and in the expected file, next reply to host h
bit 15 set        in the expected file, a byte that is not compared
0x2001            pulse the bridge reset
0x2002            wait for the quiet time to end
0x2003, 0x2004    stack accepts one byte in four, or every byte
0x2010, 0x2011    assert or release the clk_dp reset
0x2012, 0x2013    stop or restart clk_dp
0x2020, 0x2021    raise ``corr_frozen`` or ``transient_frozen``
0x2030, 0x2031    lower them
0x3nnn            wait nnn clk_eth cycles
0x4nnn            wait until nnn replies have arrived
0x5kii            clk_dp register word ii has been written exactly k times
0x6nnn            pulse the clk_dp reset for 20 clk_eth cycles, nnn cycles later
0x7kii            clk_dp register word ii has been written at most k times
0x8snn            exactly nn engine accesses (s = 0), clk_dp strobes (1) or
                  clk_hr strobes (2) since count s was last checked, 0x8F00
                  restarts every count
================  ==============================================================

=========================  ===============================================================
Case                       Content
=========================  ===============================================================
restart_same_sequence      a restarted script reuses sequence 1 in a new session
delayed_copy               a copy of request 1 arrives after request 2 ran
reset_open_copy            copies of an open and a write from before a bridge reset
takeover                   a second host opens while the first is active
back_to_back_copy          a copy of a request arrives while the request runs
replay_backpressure        a new request arrives while a replay waits on the stack
domain_reset               clk_dp reset before, during and after accesses
errors                     operation errors, frozen windows, malformed requests, stopped
                           clock
=========================  ===============================================================

The first six come from the counterexamples of the models.
``tests/cases/host_rules/host_rules.py`` writes three more into the build
folder of ``make host-dev``, with their expected replies built from the
rules of this chapter.

=========================  ===============================================================
Case                       Content
=========================  ===============================================================
block_release              the frozen flag of either window dropped 10 or 25 words into a
                           40-word block read, NOT_FROZEN and every word 0
block_failure              a clk_dp reset (IN_RESET) and a clk_dp stop (TIMEOUT) part-way
                           through a block read, every word 0
block_unaligned            six unaligned block reads in both windows, frozen and not,
                           BAD_ADDRESS with no engine access or strobe
=========================  ===============================================================
