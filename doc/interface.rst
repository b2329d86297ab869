Ports and registers
===================

This chapter is the tile as the board and the host see it: every top-level
port with its pin, bank and I/O standard, every register with its address,
access, reset value and clock domain, the memory windows, and the outcome of
every pair of requests that can meet on one register or resource. Bit details
that take a long table stay in the unit chapters, which are named in each
section.

Top-level ports
---------------

The ports are those of ``rtl/io/tile_ports.svh``, and the pins and I/O
standards are those of ``constraints/tile.lpf``. Banks are from the device
database for the CABGA756 package. The pins chapter gives the reasons for
the choice. Every LVDS input has the 100 ohm on-chip termination
(``DIFFRESISTOR=100``). Outputs marked fast have ``SLEWRATE=FAST``.

ADC lanes
~~~~~~~~~

Lane ``adc_d[i]`` carries input i, that is channel ``i % 4`` of ADC ``i / 4``.
All ADC ports are LVDS inputs with termination.

=================  ===  ====================  ==========  ===========================================
Port               Dir  Pins (index 0 first)  Banks       Function
=================  ===  ====================  ==========  ===========================================
``adc_bclk[3:0]``  in   R7, P5, R26, P28      6, 6, 3, 3  bit clocks, 180 MHz DDR, bits 0 and 2 clock
                                                          capture, bits 1 and 3 are only watched
``adc_fclk[3:0]``  in   R6, P2, R27, P31      6, 6, 3, 3  frame clocks, one 12-bit word per period
``adc_d[3:0]``     in   U6, R4, T4, V6        6           ADC 0, channels 0 to 3
``adc_d[7:4]``     in   R3, N1, U2, R1        6           ADC 1
``adc_d[11:8]``    in   U27, R29, T29, V27    3           ADC 2
``adc_d[15:12]``   in   R30, N32, U31, R32    3           ADC 3
=================  ===  ====================  ==========  ===========================================

Beam link
~~~~~~~~~

==================  =====  ==================================  ====  ========  ===================================
Port                Dir    Pins (index 0 first)                Bank  Standard  Function
==================  =====  ==================================  ====  ========  ===================================
``link_d[5:0]``     out    T32, Y26, Y29, AD27, AB30, W31      3     LVDS      lanes, 480 Mb/s each, lane l
                                                                               carries link word bits 4l+3 to 4l
``link_clk``        out    AB28                                3     LVDS      forwarded clock, pattern 1010,
                                                                               edge-aligned with the data
==================  =====  ==================================  ====  ========  ===================================

Timing, oscillator, indicators and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================  ====  ===========  ====================================
Port                Dir    Pins                  Bank  Standard     Function
==================  =====  ====================  ====  ===========  ====================================
``station_clk``     in     C28 (URC_GPLL0T_IN)   2     LVCMOS25     station clock, 30 MHz
``pps``             in     C29                   2     LVCMOS25     station PPS
``osc_clk``         in     B3 (ULC_GPLL1T_IN)    0     LVCMOS25     local oscillator, 25 MHz (assumed)
``led[3:0]``        out    A2, A3, A4, A5        0     LVCMOS25     local lock, station lock, running,
                                                                    timing lost (timebase STATUS bit 2,
                                                                    cleared at the armed PPS edge)
``spare[1:0]``      in     B1, F3                7     LVDS         spare pairs, unused
==================  =====  ====================  ====  ===========  ====================================

Ethernet PHY and ADC control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ========================  ====  ===============  ===========================
Port                Dir    Pins (index 0 first)      Bank  Standard         Function
==================  =====  ========================  ====  ===============  ===========================
``rgmii_rxc``       in     A18 (PCLKT1_0)            1     LVCMOS25         receive clock, clk_eth_rx
``rgmii_rx_ctl``    in     E19                       1     LVCMOS25         RX_DV and RX_ER
``rgmii_rxd[3:0]``  in     A19, B19, C19, D19        1     LVCMOS25         receive data
``rgmii_txc``       out    A20                       1     LVCMOS25 fast    transmit clock
``rgmii_tx_ctl``    out    C20                       1     LVCMOS25 fast    TX_EN and TX_ER
``rgmii_txd[3:0]``  out    D20, F20, A22, B22        1     LVCMOS25 fast    transmit data
``mdc``             out    C22                       1     LVCMOS25         MDIO clock
``mdio``            inout  D22                       1     LVCMOS25         MDIO data
``phy_reset_n``     out    E22                       1     LVCMOS25         PHY reset, low while the
                                                                            local PLL is not locked and
                                                                            10 ms after
``adc_sclk``        out    D4                        7     LVCMOS25         ADC serial clock
``adc_sdio``        inout  E4                        7     LVCMOS25         ADC serial data
``adc_cs_n[3:0]``   out    F4, F5, D3, D2            7     LVCMOS25         ADC chip selects
``strap[5:0]``      in     F2, E1, F1, H1, H2, H3    7     LVCMOS25 pull    tile number straps, a
                                                           up               fitted strap reads 0
==================  =====  ========================  ====  ===============  ===========================

HyperRAM
~~~~~~~~

All HyperRAM ports are LVCMOS18 with fast slew in bank 4, the only 1.8 V
bank.

==================  =====  ==============================================  ===============================
Port                Dir    Pins (index 0 first)                            Function
==================  =====  ==============================================  ===============================
``hr_ck``           out    AM28                                            clock from clk_hr at 90 degrees,
                                                                           100 MHz
``hr_ck_n``         out    AM29                                            inverted clock
``hr_cs_n``         out    AL28                                            chip select
``hr_rwds``         inout  AK28                                            read-write data strobe
``hr_dq[7:0]``      inout  AK32, AJ32, AM30, AL30, AK31, AJ31, AM31, AL32  data
``hr_reset_n``      out    AG28                                            device reset
==================  =====  ==============================================  ===============================

Register map
------------

The host reaches the registers with the register protocol of the host
protocol chapter. Addresses are byte addresses of 32-bit registers. The top
byte selects the clock domain, and each of clk_dp and clk_hr has its own
handshake from the bridge (internal interfaces chapter, section Register
bus). An address that is not a multiple of 4, or whose top byte is above
0x02, is answered with the status "bad address" and nothing is executed.

=========================  ========  =================================================
Host address               Domain    Contents
=========================  ========  =================================================
0x0000_0000..0x0000_0FFF   clk_eth   global registers inside the bridge
0x0000_1000..0x00FF_FFFF   clk_eth   Ethernet port, board control, supervisor, health
0x0100_0000..0x01FF_FFFF   clk_dp    datapath
0x0200_0000..0x02FF_FFFF   clk_hr    transient buffer
0x0300_0000..0xFFFF_FFFF   none      answered with the status "bad address"
=========================  ========  =================================================

The tables list every register that the RTL decodes, by host address.
Bits gives the implemented field from bit 0, and the bits above it read 0
and ignore writes. The access types are R (read only, writes ignored), W
(write only, reads 0), RW, W1C (a write of 1 clears that flag) and RC (any
write clears the count). Reset is the value read in the first access after
the domain's reset ends. "input" marks a status that follows its source
and has no reset of its own, "straps" the tile number ``nn`` latched from
the straps at power-on, and "none" a memory that no reset changes. Every
address of a domain that the tables do not name, and every reserved row,
reads 0 and ignores writes. ``scripts/check_interface.py`` (``make
interface-check``) compares these tables with the register decoders of the
RTL and with the register addresses of the testbenches.

Global registers
~~~~~~~~~~~~~~~~

The global registers sit inside the bridge in clk_eth and answer two cycles
after the strobe. Their behaviour is defined in the host protocol chapter
(Global registers). MAC_LO, MAC_HI and IP read back the value last written,
and the port takes it up once the reply to the request that wrote it has
left. The seven protocol counters wrap at 2^32.

===========  ==================  ====  ======  ================  ==============================================
Address      Name                Bits  Access  Reset             Content
===========  ==================  ====  ======  ================  ==============================================
0x0000_0000  IDENTITY            31:0  R       0x4C42_0001       identity and version of the host port
0x0000_0004  SCRATCH             31:0  RW      0                 free for the host
0x0000_0008  BOARD_TILE          7:0   R       straps            tile number nn read from the straps at
                                                                 power-on
0x0000_0010  HEALTH              15:0  R       input             live health bits after two flops (board
                                                                 control chapter, Health)
0x0000_0014  HEALTH_STICKY       15:0  W1C     0                 health bits seen high since their last clear
0x0000_0020  DOMAIN_RESET        4:0   RW      0                 a set bit holds its domain in reset: 0 clk_dp,
                                                                 1 clk_hr, 2 clk_cap_l, 3 clk_cap_r, 4 MAC
0x0000_0024  DOMAIN_STATUS       10:0  R       input             bits 4:0 domains in reset, in the order of
                                                                 DOMAIN_RESET, bit 8 clk_dp and bit 9 clk_hr
                                                                 handshake waiting for an acknowledge, bit 10
                                                                 clk_dp accesses held
0x0000_0030  SUPERVISOR_CONTROL  1:0   RW      0x1               bit 0 automatic return, bit 1 forced holdover.
                                                                 A write with bit 2 set commands a return, and
                                                                 bit 2 reads 0
0x0000_0034  SUPERVISOR_GAP      15:0  RW      13                station clock gap before holdover in clk_eth
                                                                 cycles, values below 8 act as 8
0x0000_0038  SUPERVISOR_RETURN   31:0  RW      125,000,000       station clock presence before a return,
                                                                 clk_eth cycles
0x0000_0040  MAC_HI              15:0  RW      0x024C            tile MAC address bits 47:32
0x0000_0044  MAC_LO              31:0  RW      0x4200_00nn       tile MAC address bits 31:0
0x0000_0048  IP                  31:0  RW      0xC0A8_0A64 + nn  tile IPv4 address
0x0000_0050  SESSION_COUNT       31:0  R       0                 open count of the current session
0x0000_0054  SESSION_NONCE       31:0  R       0                 nonce of the current session
0x0000_0058  LAST_SEQUENCE       31:0  R       0                 last executed sequence number. Read inside a
                                                                 request, it does not yet count that request
0x0000_0060  DROPPED             31:0  R       0                 datagrams lost to full receive slots
0x0000_0064  MALFORMED           31:0  R       0                 malformed requests
0x0000_0068  STALE               31:0  R       0                 requests answered STALE
0x0000_006C  DISCARDED           31:0  R       0                 datagrams dropped without a reply
0x0000_0070  REPLAYED            31:0  R       0                 saved replies sent again
0x0000_0074  EXECUTED            31:0  R       0                 requests executed. Read inside a request, it
                                                                 does not yet count that request
0x0000_0078  TIMEOUTS            31:0  R       0                 accesses ended by TIMEOUT
===========  ==================  ====  ======  ================  ==============================================

Ethernet port and board control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are clk_eth targets behind the bridge and answer two cycles
after the strobe. The Ethernet port chapter (Registers) defines the port's
counters, and the board control chapter (Registers) the fields of the board
control window. The supervisor and health counters are 16 bits wide,
saturate at 65,535 and are cleared by bit 1 of BOARD_CONTROL. A write of
ADC_SPI_COMMAND, ADC_SPI_DATA or MDIO_COMMAND while the unit is busy is
ignored and sets the refused bit of its status register.

========================  ===============  ====  ======  =======  ==============================================
Address                   Name             Bits  Access  Reset    Content
========================  ===============  ====  ======  =======  ==============================================
0x0000_1000               ETH_STATUS       1:0   R       input    bit 0 MAC out of reset, bit 1 receive clock
                                                                  domain out of reset, which needs RXC
0x0000_1004               ETH_CONTROL      0     RW      0x1      bit 0 answer echo requests
0x0000_1008               ETH_CLEAR        0     W       reads 0  a write of bit 0 as 1 clears every counter,
                                                                  which takes 16 cycles, and reads during the
                                                                  clear return 0
0x0000_1100..0x0000_113C  ETH_COUNTER (c)  31:0  R       0        event counter c = 0 to 15 in the order of the
                                                                  Ethernet port chapter (Registers), wraps
========================  ===============  ====  ======  =======  ==============================================

========================  =================  ====  ======  =======  ==============================================
Address                   Name               Bits  Access  Reset    Content
========================  =================  ====  ======  =======  ==============================================
0x0000_2000               BOARD_CONTROL      1:0   W       reads 0  bit 0 starts capture on both sides, bit 1
                                                                    clears every health counter
0x0000_2004               CAPTURE_CONTROL    0     RW      0x1      bit 0 automatic realignment
0x0000_2008               SUPERVISOR_STATUS  7:0   R       input    2:0 supervisor state, 3 station clock present,
                                                                    4 + c bit clock c present
0x0000_200C               STATION_KHZ        19:0  R       0        station clock of the last 1 ms gate, kHz
0x0000_2010..0x0000_201C  BIT_CLK_KHZ (c)    19:0  R       0        bit clock of ADC c of the last gate, kHz
0x0000_2020               SUPERVISOR_LOSSES  31:0  R       0        15:0 lock failures, 31:16 station clock losses
0x0000_2024               RESTART_COUNT      15:0  R       0        entries into the supervisor's RESET state
0x0000_2028               BIT_CLK_LOSSES_01  31:0  R       0        15:0 losses of bit clock 0, 31:16 of bit clock
                                                                    1
0x0000_202C               BIT_CLK_LOSSES_23  31:0  R       0        the same for bit clocks 2 and 3
0x0000_2030               LINK_LOSS_COUNT    15:0  R       0        link losses seen by the link poll
0x0000_2034               CAPTURE_ERRORS     31:0  R       0        rises of capture_error, 15:0 left side, 31:16
                                                                    right side
0x0000_2040               CAPTURE_STATUS     11:0  R       0        1:0 busy, 3:2 done, 5:4 error, 11:6 error
                                                                    codes, the left side in the lower bit or bits
0x0000_2044               TRAIN_TAP          27:0  R       0        delay taps of the training, 7 bits per ADC
0x0000_2048               TRAIN_EYE          31:0  R       0        eye widths, 8 bits per ADC
0x0000_204C               TRAIN_ALIGN        19:0  R       0        15:0 frame clock edges, 19:16 word slips
0x0000_2100               ADC_SPI_COMMAND    18:0  RW      0        12:0 address, 14:13 bytes less one, 15 read,
                                                                    17:16 ADC, 18 all four ADCs. A write starts a
                                                                    transfer
0x0000_2104               ADC_SPI_DATA       31:0  RW      0        first byte in bits 7:0. A read transfer loads
                                                                    its data here when it ends
0x0000_2108               ADC_SPI_STATUS     31:0  R       0        0 busy, 1 last command refused, 31:16
                                                                    completed transfers
0x0000_2180               MDIO_COMMAND       26:0  RW      0        15:0 write data, 20:16 register, 25:21 PHY
                                                                    address, 26 read. A write starts an access
0x0000_2184               MDIO_DATA          15:0  R       0        data of the last host read
0x0000_2188               MDIO_STATUS        31:0  R       0x8      0 busy, 1 last command refused, 2 link down, 3
                                                                    PHY in reset, 31:16 status register of the
                                                                    last poll
0x0000_218C               MDIO_CONTROL       4:0   RW      0x1      PHY address of the link poll
========================  =================  ====  ======  =======  ==============================================

Datapath registers
~~~~~~~~~~~~~~~~~~

Every datapath register is in clk_dp and is reset by rst_dp. A read through
the bridge takes six clk_dp cycles (internal interfaces chapter, Register
bus). The timebase chapter (Control registers) gives the bits of STATUS,
FLAGS and UNIT_STATUS, the phasor generator chapter (Registers) the commit,
the beam lanes chapter (Registers) the gains and saturation counters, and
the calibration correlator chapter (Registers) the correlator.

========================  ==============  ====  ======  ===========  ==============================================
Address                   Name            Bits  Access  Reset        Content
========================  ==============  ====  ======  ===========  ==============================================
0x0100_0000               IDENT           31:0  R       0x4C42_4450  identity of the datapath
0x0100_0004               ARM_SECOND      31:0  RW      0            PPS second P of the next arm
0x0100_0008               ARM             0     W       reads 0      a write of bit 0 as 1 arms the timebase
0x0100_000C               STATUS          11:0  R       input        timebase and capture state (timebase chapter,
                                                                     Control registers)
0x0100_0010               FLAGS           4:0   W1C     0            timing events
0x0100_0014               TILE            15:0  RW      straps       tile number sent in every frame, loaded from
                                                                     the straps by every clk_dp reset
0x0100_0018               INVERTED        0     RW      0            inverted band, sets the LO sign and the frame
                                                                     flag
0x0100_001C               DOMAIN_STATUS   7:0   R       input        0 local PLL locked, 1 station PLL locked, 4:2
                                                                     supervisor state, 6 MAC in reset, 7 clk_hr in
                                                                     reset, after two flops. The state comes whole
                                                                     through the status copy (capture chapter,
                                                                     Capture status words)
0x0100_0020               COUNT_LO        31:0  R       0            spectrum count bits 31:0. A read latches
                                                                     COUNT_HI
0x0100_0024               COUNT_HI        15:0  R       0            spectrum count bits 47:32 as latched
0x0100_0028               FIRST_LO        31:0  R       0            first count n0 after the arm, bits 31:0
0x0100_002C               FIRST_HI        15:0  R       0            n0 bits 47:32
0x0100_0030               FIRST_OFFSET    9:0   R       0            offset of n0 after its PPS edge, samples
0x0100_0034               PPS_COUNT       31:0  R       0            accepted PPS edges since the arm
0x0100_0038               UNIT_STATUS     7:0   R       input        sticky error bits of the clk_dp units
0x0100_1000..0x0100_101C  CAP_STATUS (w)  31:0  R       input        capture status word w = 0 to 7, capture
                                                                     chapter
0x0100_2000..0x0100_203C  DELAY (i)       7:0   R       input        coarse delay D_i of input i in the spectrum
                                                                     being read
0x0100_4000               reserved        -     R       0            reads 0, writes ignored
0x0100_4004               COMMIT_LO       31:0  RW      0            commit count bits 31:0
0x0100_4008               COMMIT_HI       15:0  RW      0            commit count bits 47:32. A write arms the
                                                                     commit
0x0100_400C               PHASOR_STATUS   3:0   R, W1C  0            bit 0 commit pending (read only), 1 sequence
                                                                     error, 2 shadow write refused, 3 evaluation
                                                                     overrun
0x0100_4010               ENABLE_LO       31:0  RW      all ones     weight enable of beam-pol q and antenna a at
                                                                     bit 8q + a, q = 0 to 3
0x0100_4014               ENABLE_HI       31:0  RW      all ones     the same for q = 4 to 7 at bit 8(q - 4) + a
0x0101_0000..0x0101_0FFC  POLY (b, i, t)  31:0  RW      none         polynomial shadow bank, layout under Memory
                                                                     windows. Terms 6 and 7 read 0 and ignore
                                                                     writes
0x0102_0000..0x0102_3FFC  GAIN (k, q)     15:0  RW      16384        gain of bin k and beam-pol q at 4(8k + q),
                                                                     kept through a clk_dp reset
0x0103_0000               reserved        -     R       0            reads 0, writes ignored
0x0103_0100..0x0103_011C  SAT_COUNT (q)   31:0  RC      0            saturated beam words of beam-pol q, stops at
                                                                     2^32 - 1
0x0104_0000..0x0105_FFFC  ACC (i, k)      31:0  R       none         correlator accumulators, layout under Memory
                                                                     windows
0x0106_0000               CONTROL         0     W       reads 0      bit 0 START
0x0106_0004               STATUS          7:0   R       0            1:0 state, 5:2 working REFERENCE, 7:6 working
                                                                     CAL_BEAM
0x0106_0008               FLAGS           1:0   W1C     0            bit 0 read refused, bit 1 restart during an
                                                                     integration
0x0106_000C               SPECTRA         19:0  R       0            spectra accumulated in this integration
0x0106_0010               INTEGRATION     19:0  RW      29,297       spectra per integration, 0 for none
0x0106_0014               CAL_BEAM        1:0   RW      0            calibration beam c
0x0106_0018               REFERENCE       3:0   RW      0            reference input r
0x0106_001C               START_LO        31:0  RW      0            START_COUNT bits 31:0
0x0106_0020               START_HI        15:0  RW      0            START_COUNT bits 47:32
0x0106_0024               FIRST_LO        31:0  R       0            count of the first spectrum, bits 31:0
0x0106_0028               FIRST_HI        15:0  R       0            bits 47:32
0x0106_002C               LAST_LO         31:0  R       0            count of the last spectrum, bits 31:0
0x0106_0030               LAST_HI         15:0  R       0            bits 47:32
0x0106_0034               INVALID         19:0  R       0            accumulated spectra with the valid flag clear
0x0106_0040..0x0106_007C  SHIFT (i)       4:0   RW      0            requantizer shift of input i = 0 to 15
========================  ==============  ====  ======  ===========  ==============================================

Transient buffer registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transient buffer register is in clk_hr and is reset by rst_hr. The
transient buffer chapter (Registers and Register timing) defines the fields
and the answer time of each access.

========================  =============  ====  ======  =======  ==============================================
Address                   Name           Bits  Access  Reset    Content
========================  =============  ====  ======  =======  ==============================================
0x0200_0000               CONTROL        1:0   W       reads 0  bit 0 RECORD, bit 1 FREEZE
0x0200_0004               STATUS         5:0   R       0        2:0 state, 4 wrapped, 5 timed
0x0200_0008               FLAGS          4:0   W1C     0        0 read refused, 1 FIFO overflow, 2 gap, 3
                                                                write refused, 4 base step
0x0200_000C               SELECT         15:0  RW      0x3210   input of slot s in bits 4s+3:4s
0x0200_0010               SHIFT          14:0  RW      0        shift of slot s in bits 4s+2:4s, values above
                                                                4 are stored as 4
0x0200_0014               SAMPLES_LO     31:0  R       0        words written since RECORD, bits 31:0
0x0200_0018               SAMPLES_HI     15:0  R       0        bits 47:32
0x0200_001C               LAST_ADDR      22:0  R       0        byte address of the last word
0x0200_0020               LAST_COUNT_LO  31:0  R       0        count of the last blk_start, bits 31:0
0x0200_0024               LAST_COUNT_HI  15:0  R       0        bits 47:32
0x0200_0028               LAST_OFFSET    19:0  R       0        15:0 ticks since that blk_start, 17:16 left
                                                                base, 19:18 right base
0x0200_002C               FIFO_PEAK      9:0   R       0        highest FIFO level since RECORD, words
0x0280_0000..0x02FF_FFFC  BUFFER         31:0  R       none     frozen ring, layout under Memory windows
========================  =============  ====  ======  =======  ==============================================


Memory windows
--------------

=======================  ========================  ===================================================  ================
Window                   Host address              Layout                                               Access
=======================  ========================  ===================================================  ================
polynomial bank          0x0101_0000..0x0101_0FFF  pair ``16b + i`` at ``64*(16b + i)``, term t         RW unless locked
                                                   (tau0, tau1, tau2, phi0, phi1, phi2) at ``+8t``,
                                                   low word at +0, high word at +4
gains                    0x0102_0000..0x0102_3FFF  gain of bin k, beam-pol q at ``4*(8k + q)``,         RW always
                                                   bits 15:0
correlator accumulators  0x0104_0000..0x0105_FFFF  input i, bin k at ``16*(512i + k)``, four words      R in FROZEN only
                                                   RE_LO, RE_HI, IM_LO, IM_HI
transient buffer         0x0280_0000..0x02FF_FFFF  tick word w at ``4w``, slot s in bits ``8s+7 : 8s``  R in FROZEN only
=======================  ========================  ===================================================  ================

Block reads are allowed only in the correlator and transient windows, and
only while the unit is frozen. A block read carries at most 361 words. The
phasor generator chapter defines the polynomial formats, the shadow bank and
the lock that refuses writes while a commit is pending.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Requests
     - Outcome
     - Chapter
   * - polynomial upload against use
     - Uploads go to the shadow bank, which the evaluation does not read. A
       commit at a named count puts the bank into use at that spectrum on every
       tile. A shadow write while a commit is pending is refused and flagged.
     - phasor generator
   * - gain write against use
     - A beam word is formed with the old or the new gain of its entry, and the
       next read of the entry uses the new one. The order is free.
     - beam lanes
   * - INVERTED write against running spectra
     - The LO sign and the frame flag change together, from the first spectrum
       whose evaluation starts after the write. A write on the cycle of that
       start applies one spectrum later.
     - timebase
   * - ENABLE write against running spectra
     - The write applies from the next weight slot, so one spectrum, and one
       bin, can carry old and new enables.
     - phasor generator
   * - correlator dump against accumulation
     - Accumulators are readable in FROZEN only. START leaves FROZEN, and START
       during an integration abandons it and arms a new one.
     - calibration correlator
   * - transient freeze against writes in flight
     - Every word written before the writer stops reaches the ring before the
       buffer enters FROZEN.
     - transient buffer
   * - arm against a running timebase
     - The arm stops the issue of spectra at once, the spectrum in the filter
       ends and is recorded, and spectra resume on the armed PPS edge. An arm on
       the cycle of a strobe wins over the strobe. Timing lost stays set until
       the armed edge, so after a fault the spectrum in the filter is recorded
       invalid. The arm must be written at least 100 us before the edge.
     - timebase
   * - arm against a supervisor return
     - The return resets clk_dp after the station clock has been present for
       SUPERVISOR_RETURN cycles and the PLL has locked, which clears an arm
       written before it. The host arms after SUPERVISOR_STATUS shows STATION
       and RESTART_COUNT has advanced.
     - clock supervisor
   * - forced holdover against a return
     - While SUPERVISOR_CONTROL bit 1 is set the supervisor stays in HOLD and
       a return command is ignored. A write that clears bit 1 and sets bit 2
       is judged against the new bit 1.
     - clock supervisor
   * - ADC serial port or MDIO command while busy
     - The command is ignored and the refused bit of the unit is set. A
       host MDIO access and a link poll due together run poll first.
     - board control
   * - clk_dp access during a reference switch
     - From the switch until the station PLL has held lock for 1,024 clk_eth
       cycles (DOMAIN_STATUS bit 10), a clk_dp access waits in the bridge.
       It runs once after the hold ends and after the datapath reset of a
       return, with status OK and a late reply. Later operations wait behind
       it. A hold longer than 4,096 clk_eth cycles ends the access with
       status "timeout", and it is not executed.
     - host protocol
   * - access to a domain in reset
     - Status "in reset", nothing is executed.
     - host protocol
   * - access to a domain without clock
     - Status "timeout" after 256 clk_eth cycles. Later accesses to that domain
       are answered "timeout" at once until its acknowledge returns.
     - host protocol
   * - replayed request
     - The same sequence number in the same session returns the saved reply
       without executing the request again.
     - host protocol
   * - two host sessions
     - One session at a time. Opening a new session ends the old one, whose
       requests are then answered "stale".
     - host protocol
   * - two register accesses
     - Executed one at a time, in the order of the operations of a request.
     - host protocol
   * - host clear and hardware event on one register
     - A sticky flag raised on the cycle of its clear stays set. A saturation
       counted on the cycle of a counter clear leaves the counter at 1.
     - every unit chapter
   * - COUNT_LO and COUNT_HI against a running count
     - A read of COUNT_LO latches bits 47:32 of the same count into COUNT_HI,
       so COUNT_LO read before COUNT_HI gives one consistent count.
     - timebase
   * - ADC_SPI_DATA write against the end of a read transfer
     - A write is refused while the port is busy. A write on the cycle on
       which a read transfer ends is overwritten by the read data.
     - board control
   * - MAC or IP write against traffic
     - The read-back value changes at once. The reply to the writing request
       leaves with the old address, and later traffic uses the new one.
     - host protocol
   * - block read outside a window or across its end
     - Answered "bad address" and no word is read. A block must lie inside
       0x0104_0000..0x0105_FFFF or 0x0280_0000..0x02FF_FFFF.
     - host protocol
   * - block read against the release of its window
     - The frozen flag is checked before the first word and after the last.
       If either check finds the window released, the operation returns "not
       frozen" and its data must not be used.
     - host protocol
   * - reset of a domain during an access to it
     - The access ends with "in reset". A write cut in this way may or may
       not have reached its unit, and an access that was answered before the
       reset keeps its status and ran once.
     - host protocol
   * - DOMAIN_RESET write and a later access of the same request
     - The access sees the reset once the bit has passed its synchronizer.
       Operations of one request are executed in order.
     - host protocol

Domain resets
-------------

The resets chapter gives the sources, lengths and synchronizers of every
reset and the effect of each one on every unit. The table below is what the
board and the host see.

=================  ==================================================  ============================================
Domain             Reset by                                            Seen at the ports and registers
=================  ==================================================  ============================================
clk_eth            local PLL lock, held until the straps are latched   host port silent, every register at reset,
                                                                       ``phy_reset_n`` low until 10 ms after
clk_eth_rx, MAC    DOMAIN_RESET bit 4, link down from the link poll,   frames in flight in both directions
                   local PLL lock                                      dropped, no replies, counters, registers and
                                                                       datapath run on
clk_dp             supervisor after a station clock return,            link sends idle words, spectra stop, clk_dp
                   DOMAIN_RESET bit 0, local PLL lock                  registers at reset, accesses answered
                                                                       "in reset", waits for an armed PPS
clk_hr             DOMAIN_RESET bit 1, local PLL lock                  ``hr_cs_n`` high, ``hr_reset_n`` low,
                                                                       transient buffer in INIT, accesses answered
                                                                       "in reset"
clk_cap_l, _r      supervisor (bit clock of ADC 0 or ADC 2 absent),    that side alone realigns, the other side
                   DOMAIN_RESET bit 2 (left) or 3 (right),             runs on with no word error and unchanged
                   supervisor after a station clock return (both)      latency, frames invalid until both sides
                                                                       run, then the same total latency
=================  ==================================================  ============================================

The gains and the polynomial shadow bank keep their contents through a
clk_dp reset, and the Ethernet counters and ETH_CONTROL keep theirs through
a MAC reset. Every other register of a domain returns to the reset value of
the tables above. An access in the first cycle after a reset ends is
executed normally, because a register target takes a request toggle left
standing from before the reset as already seen. A request that sets
DOMAIN_RESET bit 4 must clear it again in the same request, because the
reply and every later request pass through the MAC.
