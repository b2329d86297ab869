Ethernet port
=============

The host port reaches the network through a gigabit RGMII PHY. The port
contains a MAC, an ARP responder with a small ARP table, IPv4 with ICMP echo,
and UDP. Only datagrams for the tile address and the register protocol port
(0x4C42, 19522) are handed to the register protocol engine. Everything runs in
clk_eth (125 MHz from the local PLL) except the receive MAC, which runs in
clk_eth_rx, the PHY receive clock on PCLKT1_0. The port runs at 1000 Mb/s only.
10 and 100 Mb/s are not supported, so the PHY must be set to advertise
1000BASE-T full duplex alone.

Structure
---------

=================  ===========  ====================================================
Module             Clock        Function
=================  ===========  ====================================================
eth_port           both         top of the port, RGMII pins to engine and registers
eth_rgmii_io       both         IDDRX1F, ODDRX1F and DELAYG on the RGMII pins
eth_rx_mac         clk_eth_rx   preamble and SFD, FCS check, FCS removal, frame status
eth_rx_fifo        both         16-entry byte FIFO with Gray pointers into clk_eth
eth_rx_parse       clk_eth      Ethernet, ARP, IPv4, UDP and ICMP receive, delivery
eth_arp_table      clk_eth      two learned IPv4 to MAC entries
eth_tx             clk_eth      frame builder for ARP, echo and UDP, FCS, padding, gap
eth_registers      clk_eth      status, control and event counters
eth_core           both         everything except the I/O primitives
=================  ===========  ====================================================

eth_core is the unit that is timed out of context. The I/O primitives are
replaced by behavioural code when ``SYNTHESIS`` is not defined, so the same
sources run in Verilator and Icarus. The delay lines are left out of that
model.

Ports
-----

=================  =====  ===  ===============================================
Port               Width  Dir  Meaning
=================  =====  ===  ===============================================
clk_eth            1      in   125 MHz, transmit, parser, registers
clk_eth_90         1      in   clk_eth 90 degrees later, TXC output only
rst_eth            1      in   clk_eth domain reset, the whole port
mac_rst            1      in   MAC reset (PHY link loss or host), see below
rgmii_rxc          1      in   PHY receive clock, becomes clk_eth_rx
rgmii_rxd          4      in   receive data
rgmii_rx_ctl       1      in   RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_txc          1      out  transmit clock, a quarter period after the data
rgmii_txd          4      out  transmit data
rgmii_tx_ctl       1      out  TX_EN on the rising edge, TX_EN xor TX_ER on the falling
tile_mac           48     in   tile MAC address, from the bridge registers
tile_ip            32     in   tile IPv4 address, from the bridge registers
udp_rx_*           \-     out  receive datagram interface to the engine
udp_tx_*           \-     \-   transmit datagram interface from the engine
reg_*              \-     \-   clk_eth register target port
=================  =====  ===  ===============================================

The parameters are RX_DELAY_TAPS (0), derived in the
I/O timing chapter, ECHO_BYTES (128, the largest ICMP message answered, a power of
two) and ARP_WAIT (131,072 cycles, about 1.05 ms).

The low nibble of every byte is on the rising edge and the high nibble on the
falling edge, in both directions.

Receive
-------

The receive MAC skips any number of 0x55 bytes up to the SFD (0xD5), so a
shortened preamble is accepted. A frame that starts with any other byte is
ignored until RX_DV falls. Every byte after the SFD goes into the CRC-32, and
the frame is good when the CRC over data and FCS leaves the residue
0xDEBB20E3. Bytes are passed into the FIFO five bytes late, so that the FCS is
never passed on and the last data byte can carry the end marker and the frame
status. The status is one of:

=========  ==========================================================
Status     Cause
=========  ==========================================================
good       FCS correct, 64 to 1522 bytes, no RX_ER
FCS        FCS wrong
format     RX_ER during the frame, fewer than 64 or more than 1522 bytes
overflow   the FIFO was full, the rest of the frame was dropped
=========  ==========================================================

The FIFO is read whenever it holds a byte. Both clocks are 125 MHz, so it only
fills when clk_eth_rx runs faster than clk_eth, and then by less than one
byte in a frame of 1522 bytes at 100 ppm each. When a byte or a marker cannot be written, the frame is
ended with the overflow status as soon as there is room, and a frame that
starts before then is dropped as well.

The parser reads the header fields at fixed byte positions. A frame is for the
tile when its destination is tile_mac or, for ARP, the broadcast address. IPv4
datagrams must have version 4, a 20-byte header (options are not supported),
a correct header checksum, a total length from 28 to 1500 bytes that fits in
the frame, and the tile address as destination. A datagram with MF set or a
non-zero fragment offset is dropped and counted as a fragment.

A UDP datagram is delivered when it is addressed to port 0x4C42, its UDP
length equals the IP payload length, and it has at least one payload byte. The
first payload byte is at frame byte 42. A non-zero UDP checksum is checked
over the pseudo header, header and payload. A zero checksum is accepted.

Payload bytes are delivered as they arrive, one byte held back, so the last
byte can be marked once the frame has ended. Header faults are known before
the first payload byte and such datagrams are never delivered. Faults found
at the end of the frame are reported on the last byte with ``udp_rx_error``:

* FCS error, RX_ER, a runt or an oversized frame, FIFO overflow,
* frame shorter than the IP total length,
* wrong UDP checksum.

``udp_rx_src_ip`` and ``udp_rx_src_port`` are loaded with the first byte and
held until the next first byte. There is no back-pressure. Bytes of one
datagram can have idle cycles between them, and the last byte comes four
cycles after the end of the frame leaves the FIFO, which is after any
padding.

ARP
---

An ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, operation
1) whose target address is tile_ip is answered with a unicast reply to the
sender hardware address. ARP replies addressed to the tile are accepted.
Requests for other addresses are ignored without counting.

The ARP table holds two entries. The sender of every good ARP request for the
tile, every ARP reply to the tile and every delivered datagram is learned. An
address that is already in the table has its MAC address updated, and a new
address replaces the entries in turn. The engine always answers the host that
sent the request it is serving, which was learned when that request was
delivered, so a reply normally finds its MAC address without an ARP exchange.

ICMP echo
---------

An echo request (type 8, code 0) with a correct ICMP checksum and at most
ECHO_BYTES bytes of ICMP message (120 bytes of data) is answered with an echo
reply that carries the same identifier, sequence number and data. The request
is copied into a 128-byte distributed RAM with its type already changed to 0,
and the reply checksum is updated incrementally from the request checksum
(RFC 1624). Longer requests are dropped and counted. Echo replies can be
turned off with the control register, for instance on a network where the
tile must not answer pings.

ARP replies and echo replies share one answer slot. A request that arrives
while the slot is full is dropped and counted, and the sender will retry.

Transmit
--------

A frame is built from a preamble of seven 0x55 bytes and the SFD, the header,
the body, zero padding up to 60 bytes and the FCS. At least 12 idle byte
times separate two frames. The sources are served in this order: the answer
slot, an ARP request of the transmit path, a datagram from the engine.

The IPv4 header of every frame carries version 4 with a 20-byte header, TOS 0,
an identification that counts every IPv4 frame sent, DF set, TTL 64 and a
header checksum computed during the preamble. The source port of every UDP
datagram is 0x4C42 and its checksum is sent as zero, which IPv4 allows. A
computed checksum would need the whole payload before the header is sent, and
the Ethernet FCS already covers the datagram on the link.

The engine presents a datagram with ``udp_tx_valid`` and ``udp_tx_first``,
and holds ``udp_tx_length``, ``udp_tx_dst_ip``, ``udp_tx_dst_port`` and the
first byte until the first byte is taken. The port looks up the destination in
the ARP table. When the address is not there it sends an ARP request and waits
up to ARP_WAIT cycles for the reply. ``udp_tx_ready`` stays low during the
lookup, the preamble and the header, and is then high for every payload byte.
The engine must present a byte on every cycle while ``udp_tx_ready`` is high.

The following cases are handled as shown and counted.

===================================================  ============================================  ===========
Case                                                 Action                                        Counter
===================================================  ============================================  ===========
length 0 or more than 1472                           bytes taken up to the last and dropped        tx_dropped
no ARP reply within ARP_WAIT                         bytes taken up to the last and dropped        tx_dropped
``udp_tx_valid`` low while ``udp_tx_ready`` high     frame sent with TX_ER and a bad FCS           tx_errors
``udp_tx_last`` not on byte ``udp_tx_length``        frame sent with TX_ER and a bad FCS, the      tx_errors
                                                     rest of the datagram taken and dropped
a byte without ``udp_tx_first`` between datagrams    bytes taken up to the last and dropped        tx_errors
===================================================  ============================================  ===========

Registers
---------

The register target answers at clk_eth offset 0x00_1000 of the host address
map and ignores other addresses, for which it returns zero. Read data is
valid two cycles after ``reg_rd``. Addresses below are offsets from
0x00_1000.

========  ======  =======================================================
Offset    Access  Contents
========  ======  =======================================================
0x000     R       bit 0: MAC running (mac_rst low), bit 1: receive clock
                  domain running (out of reset, which needs RXC)
0x004     RW      bit 0: answer echo requests (reset value 1)
0x008     W       bit 0 written as 1: clear every counter
0x100     R       rx_frames, frames with a good status
0x104     R       rx_fcs_errors
0x108     R       rx_format_errors (RX_ER, runt, oversized)
0x10C     R       rx_overflows
0x110     R       rx_dropped, good frames to the tile MAC, or ARP requests
                  for the tile, that were not used, including those also
                  counted in rx_ip_errors, rx_fragments and rx_udp_errors
0x114     R       rx_ip_errors, datagrams to the tile with a bad version,
                  header length, checksum or total length
0x118     R       rx_fragments
0x11C     R       rx_udp_errors, datagrams to the register port with a bad
                  UDP length or checksum
0x120     R       rx_datagrams, datagrams delivered without error
0x124     R       rx_arp_requests, ARP requests for the tile
0x128     R       tx_arp_replies
0x12C     R       tx_echo_replies
0x130     R       tx_datagrams, datagrams sent without error
0x134     R       tx_arp_requests
0x138     R       tx_dropped
0x13C     R       tx_errors
========  ======  =======================================================

The counters are 32 bits wide and wrap. They are kept in distributed RAM and
incremented from a mask of pending events, one every other cycle. An event
that occurs again before its first occurrence has been counted is lost, which
needs the same event twice within 34 cycles. In normal traffic the events of
one counter are at least one minimum frame (84 byte times) apart, but a line
that delivers a burst of runts can lose format error counts. A clear takes 16
cycles, and reads during it return zero.

Reset behaviour
---------------

rst_eth resets the whole port, counters and control register included.
mac_rst resets the MAC alone: the receive MAC and FIFO, the parser, the ARP
table, the answer slot and the transmit path. Counters, the control register
and the register port keep running, so the host can read what happened
around a link loss.

While mac_rst is high the port accepts no transfer. ``udp_rx_valid``,
``udp_tx_ready`` and TX_EN are low, and frames in flight in either direction
are dropped. A datagram that was being delivered ends without
``udp_rx_last``, so the engine must discard a partial datagram when it sees
mac_rst or a new ``udp_rx_first``. A datagram that the engine was sending is
lost, and the bytes of it that the engine still presents after the reset are
taken up to the last and counted in tx_errors. TXC keeps running.

The clk_eth_rx reset is taken from mac_rst, asserted asynchronously and
released after two RXC edges. The FIFO pointers on both sides are reset
asynchronously by their side's reset, so the FIFO is empty on both sides as
soon as either reset is asserted, even when RXC has stopped. When RXC is
absent the receive side stays in reset after mac_rst is released, which the
status register shows, and the transmit side works normally.

After rst_eth ends, the counters are cleared in 16 cycles and read as zero
meanwhile, so a read in the first cycle after reset returns zero and not
stale RAM contents.

RGMII timing budget
-------------------

The receive and transmit budgets are in the I/O timing chapter (sections
RGMII receive, RGMII transmit and PHY delay mode).

The two clocks are not related. The only paths between them are the FIFO
pointers, which cross as Gray codes through two flops, and the reset
synchronizers. The routed delay of every pointer bit must stay below one
period of the faster clock (7.9 ns), so that the capturing flop never sees two
bits of a Gray code change, and a FIFO entry is read two clk_eth cycles after
its pointer arrives at the earliest. The worst pointer path in the
out-of-context run is 1.1 ns.

Limits
------

* 1000 Mb/s full duplex only, no 10 or 100 Mb/s, no half duplex.
* No IPv4 options, no fragment reassembly, no multicast or IP broadcast, no
  VLAN tags, no jumbo frames.
* No gateway. The tile answers hosts on its own subnet, because every
  destination is resolved by ARP.
* UDP checksums are not generated.
