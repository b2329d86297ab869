Unit tests of the capture I/O ring
==================================

The unit testbench ``tb/unit/capture/tb_unit_capture.sv`` drives ``io_ring``
with four ADC serializer models (``tb/common/adc_serializer.sv``, ADC latency
8, 30 ps jitter) and the primitive models of ``tb/common/ecp5_io_models.sv``.
The station clock runs at 30 MHz and the oscillator at 25 MHz, and the ring
keeps its default parameters (nominal write phase 2 on both sides, read
phase 0, 128 taps, 64 measure cycles). Each ADC takes its samples on the
rising edge of the station clock. The expected values come from the ADC
capture chapter, the clocks and resets chapter, the internal interfaces
chapter and findings DR-1, DR-6, DR-12 and DR-13 of the design review, not
from the RTL.

Stimulus
--------

Every sample carries its input number in bits 11:8 and a sample index in bits
7:0. The index advances on the falling edge of the station clock, so each
rising edge takes a new index. The testbench counts rising station clock
edges, and on every tick it forms the latency of a side as that count less
the side base less the index of its samples (modulo 256).

The cases are read from ``tests/cases/unit_capture/cases.hex`` (``+cases=``
selects another file). A case is one line of eight hex words: the kind, the
delays of ADC 0 to 3 in ps, the expected write phases of the left and right
side (``f`` is not checked) and the expected latency.

====  ===================================================================================
Kind  Stimulus
====  ===================================================================================
0     new ADC delays, ``auto_realign`` low, one ``capture_start`` pulse in ``clk_eth``
1     ``auto_realign`` high, the frame lane of ADC 0 held low for 300 ns
2     ``auto_realign`` high, the bit clock of ADC 2 stopped for 150 ns
3     ``rst_dp`` asserted for 20 ``clk_dp`` cycles in mid-traffic
====  ===================================================================================

After the stimulus of a case the testbench waits for the sequencers (kinds 0
to 2) or the readers (kind 3), then checks 400 ticks of traffic on both
sides.

====  ====  ======================  ==========  =====  ======================================
Case  Kind  Delays (ps)             UI          Phase  Purpose
====  ====  ======================  ==========  =====  ======================================
0     0     0, 0, 500, 500          0, 0        2, 2   first alignment, ADCs in step
1     0     200, 1589, 700, 3212    0.5, 0.9    2, 2   realign, second ADC late (DR-1)
2     0     1000, 3500, 1500, 2889  0.9, 0.5    2, 2   realign, other offsets
3     0     8521, 10981, 9017,      0.89, 0     3, 3   realign one ``clk_dp`` cycle later,
            9017                                       base moves to 2 (DR-12)
4     3     as case 3               0.89, 0     3, 3   lone datapath reset
5     1     as case 3               0.89, 0     3, 3   frame error, automatic realignment
6     2     as case 3               0.89, 0     3, 3   word error, automatic realignment
====  ====  ======================  ==========  =====  ======================================

The UI column gives the delay of the second ADC of each side against the
first, in units of the 2.78 ns bit period. The expected latency is 12 samples
in every case, the figure of the capture chapter for ADC latency 8.

The testbench drives ``link_word`` with a counter in ``clk_dp``, lane l
carrying the low four bits of the count plus 5l.

Checks
------

Every comparison is one numbered check. A failing check prints a line
starting with ``FAIL``, the run ends with ``N passed, M failed`` and calls
``$fatal`` when M is not zero. No case table, a sequencer that does not
finish within 200,000 ``clk_eth`` cycles or a simulation past 3 ms also
ends the run with a failure.

=============================  ===========================================================================
Check                          Condition
=============================  ===========================================================================
alignment done                 ``capture_done`` is 11 and ``capture_error`` 00 after the sequence
ticks checked                  at least 400 ticks per side in the traffic window
lane                           every sample ``sample[12i+11:12i]`` carries input i in bits 11:8
shared index                   the eight samples of a side carry one index
latency steady                 the latency of a side does not change within the window
latency less base              the latency of a side equals the case figure (12)
tick spacing                   ``tick`` comes every fourth ``clk_dp`` cycle
write phase                    ``write_phase`` of each side equals the case figure
base from phase                ``side_base_l`` and ``side_base_r`` follow the base table (phase 3 gives 2,
                               every other phase 1)
no flags in traffic            no ``side_word_error``, ``side_frame_error`` or ``side_step`` in the window
``capture_valid``              high at the end of the window
frame error (case 5)           ``side_frame_error`` seen on the left side only
word error (case 6)            ``side_word_error`` seen on the right side and not on the left
datapath reset (case 4)        both readers run again and no sequencer is busy
link lanes found               the decoder finds a nibble boundary on lane 0
link words checked             at least 10,000 nibbles per lane decoded
link lane and bit order        lane 0 counts up by one per ``clk_dp`` cycle and lane l carries lane 0 plus
                               5l, with the first bit of a lane as bit ``4l``
link bit ``4l`` on the rise    the first bit of every nibble follows a rising edge of ``link_clk``
=============================  ===========================================================================

The link decoder samples the six lanes 1 ns after every edge of
``link_clk``, which is in the middle of the 2.08 ns bit because the forwarded
clock is edge-aligned with the data.

Make targets
------------

=========================  ===  ==========================================================  =========
Target                     CI   Runs                                                        Time
=========================  ===  ==========================================================  =========
``unit-capture``           yes  the testbench in Verilator                                  45 s
``unit-capture-planted``   yes  the testbench with two corrupted expectations               25 s
``unit-capture-icarus``    no   the testbench in Icarus (full set)                          7.5 min
=========================  ===  ==========================================================  =========

The Verilator time includes its build of about 20 s, and the run must end
within 180 s. The run simulates about 2.2 ms. Icarus runs the same source
and case table and passes, but it takes 7.5 minutes, so the CI target runs
Verilator alone. The serializer jitter is random, so the trained taps differ
between the two simulators while the phases, bases and latencies agree.

``unit-capture-planted`` runs the Verilator build on a copy of the case table
whose case 3 expects a latency of 13, with ``+link_step=6`` so that the link
decoder expects lanes six counts apart. The run must fail with exactly three
failures: the latency of case 3 on both sides and the link lane order.

Not covered
-----------

* Write phases 0 and 1 are not reached. A phase of 1 needs the ADCs about
  8.3 ns earlier than case 0, and a delay of 25 ns instead makes the samples
  physically one sample later, so the latency would change by design.
* The ``step`` flag is never set, and the unabsorbable boundary between
  phases 3 and 0 is not exercised.
* ``cap_reset_l``, ``cap_reset_r``, ``rst_eth`` after start-up, holdover
  (``select_hold``) and the tick flags ``missing`` and ``slip`` are not
  driven or checked.
* The tick phase is checked only through the latency, with one station clock
  start phase against the oscillator.
* The training results (``train_tap``, ``train_eye``, ``train_edge``,
  ``train_slips``) are printed, not checked, and the sequencer error codes
  are not provoked.
* The DELAYF model uses an assumed 25 ps per tap and the CLKDIVF model slips
  one edge clock cycle per ALIGNWD pulse, so the tests say nothing about the
  device behaviour of either primitive.
