Design review
=============

The plan was reviewed before design work by readers who had no part in it,
each working concrete cases through it. Every finding below changed the plan
or the specification. A finding is closed only when the test or run in its
last column exists and passes, and the column says so. "Open" means that the
test or run does not exist yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Five CLKDIVF were planned (one per ADC and one for clk_dp), but the
       device has four, two per side, and each right-side divider serves one
       edge clock index of banks 2 and 3. With both right dividers taken by
       ADC 2 and ADC 3 the link had none.
     - high
     - The two ADCs of a side share one capture clock from the first ADC's
       bit clock, every lane has a trained DELAYF, and the link takes bank 2
       ECLK1 with CLKDIV_R1.
     - Full place and route with every clock primitive placed
       (``make pnr-seeds``, record ``runs/pnr-full-1.md``). The I/O ring test
       (``make io-sim``) passes with the second ADC of a side 0, 0.5 and
       0.9 UI after the first, and the top-level scenarios ``short``,
       ``second-adc-0ui`` and ``second-adc-swapped`` pass bit for bit
       (``make tbtop-full``). Closed; the third full run meets every clock
       with every clock primitive placed (``runs/pnr-full-3.md``).
   * - DR-2
     - An 18-bit rotator with 3-multiplier products accumulated about 3.5 LSB
       of the 16-bit weight over seven steps, and at R = 8 the seed unit was
       booked for every cycle of the spectrum.
     - high
     - The state advances as s + s*e with e = exp(j delta) - 1, held with at
       least 20 fractional bits, the residual is limited to 16 samples, and R
       comes from a schedule that counts every seed.
     - Closed. ``make phasor-sweep`` gives a worst state error of 0.327 LSB
       against a bound of 0.616 LSB (``runs/phasor-sweep.md``). The seed-drop
       assertion fires on a planted lag (``make phasor-dev-drop``) and stays
       silent in every phasor test (``make unit-ctl``).
   * - DR-3
     - An 18+18-bit split output overflows the pre-add of a 3-multiplier
       complex product (a + b reaches 19 bits for a = b = -131,072).
     - medium
     - The split output is rounded to 17+17 bits in the model and the RTL.
     - The channel memory and beam lane unit tests pass bit for bit with a
       full-scale tone on antenna 0 (``make unit-dp``, tone set), and the
       top-level scenario ``full-scale-tone`` passes bit for bit
       (``make tbtop-full``). Closed.
   * - DR-4
     - A 2,731-cycle frame sent from a one-word-per-cycle source without a
       buffer runs dry at once.
     - medium
     - Eight frames of 64 bins per spectrum, each started when about a third
       is buffered, with a 256-word buffer.
     - The link unit test checks every frame, CRC and a frame every 512
       cycles, and the framer's buffer assertion fired at start offsets 164
       and 251 (``make unit-dp``, ``doc/link.rst``). Every top-level run
       decodes every frame and checks CRC, cadence and underrun
       (``make tbtop-short`` in CI, ``make tbtop-full``). Closed.
   * - DR-5
     - 30,000,000 mod 1024 = 896, so a tile that restarted one second later
       sat 128 samples off the other tiles at the same spectrum count.
     - high
     - Spectra lie on a 1024-sample grid from an epoch PPS, and the arm
       carries the PPS second number.
     - The timebase and filter together put the same sample index at the
       same count after arms on seconds 3 and 4 (``make front-dev``), and the
       timebase unit test checks the first count and offset of ten arm
       seconds (``make unit-ctl``). The top-level scenarios ``short`` (second 1)
       and ``arm-second-6`` both match the model at absolute sample indices,
       and ``station-stop`` restarts on seconds 2 and 3 (``make tbtop-full``).
       Closed.
   * - DR-6
     - Choosing the capture read point again at every alignment lets a
       divider phase flip or synchronizer jitter change latency by one
       sample.
     - high
     - ALIGNWD fixes the divider phase, and a crossing is absorbed by the
       side's coarse delay base. See also DR-12.
     - The I/O ring test keeps one latency through nine runs with
       realignments, ADC phase offsets, divider start phases and lone resets
       (``make io-sim``), and fails with a nominal write phase of 1
       (``make io-sim-break``). The top-level scenario ``realign`` holds one
       side in reset four times while its ADCs move by up to 0.9 UI, and the
       latency is 69,784.3 ns in every start of ten runs (``make tbtop-full``).
       Closed.
   * - DR-7
     - A glitch-free selector never leaves a stopped station clock, and a
       stop shorter than the detector lost samples without a flag.
     - medium
     - The selector switches at once, the supervisor reacts after 100 ns, and
       clk_dp checks one word per tick and every frame clock pattern.
     - The supervisor test selects clk_hold 128 ns after a stop
       (``make front-dev``), and the I/O ring test realigns after a 150 ns
       bit clock stop and 5 us of holdover (``make io-sim``). The top-level
       scenario ``station-stop`` stops the station clock for 150 ns and 1 ms,
       sees no valid frame after one spectrum, reads registers during the
       stop and resumes bit-exact on the next armed second
       (``make tbtop-full``). Closed.
   * - DR-8
     - A PHY link drop reset the supervisor and capture sequencer, and after
       a lone clk_dp reset a standing request toggle ran the last access
       again.
     - medium
     - The supervisor and sequencer reset only on power-on and local PLL
       lock, and a handshake target loads its seen-request flop at reset
       release.
     - Lone resets in mid-traffic with an access in the first cycle after
       them pass in the bridge test (clk_dp reset sweep, ``make host-dev``),
       the beam and link test (``make beam-dev-reset``), the Ethernet test
       and the I/O ring test, and in the independent bridge test
       (``make unit-host``). The top-level scenario ``datapath-reset`` resets
       clk_dp alone eight times in mid-traffic with no access run twice; from
       the host the earliest access reaches the bus 32 cycles after the reset
       ends (``make tbtop-full``). Closed.
   * - DR-9
     - A coarse delay taken from beam 0 left other beams up to 255 samples in
       the phase slope, losing 0.22 dB.
     - high
     - The coarse delay is the rounded mean of the four beam delays, and the
       residual is limited to 16 samples and flagged.
     - Closed. Worst loss 0.0150 dB over coarse delays 0 to 255 and
       residuals to 16 samples; a set beyond the limit is flagged
       (``make model-coherence``, ``runs/model-coherence.md``).
   * - DR-10
     - Negating the bin axis for an inverted band gave the conjugate weight
       and lost about 3 dB.
     - medium
     - Only the LO term changes sign for an inverted band.
     - The model coherence run with inversion loses 0.0066 dB, and 7.8 dB
       with the sign ignored (``runs/model-coherence.md``). The phasor unit
       test checks the inverted LO sign bit for bit, and the top-level
       scenario ``inverted-band`` passes bit for bit (``make tbtop-full``).
       Closed.
   * - DR-11
     - Unrotated correlator data decorrelated under a drifting LO phase, so
       the delay fit failed.
     - medium
     - The correlator takes the weighted products of a calibration beam.
     - Closed. The one-second run recovers every delay within 0.0046 sample
       (``make model-correlation``, ``runs/model-correlation.md``).

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - The crossing read point was measured afresh at the first alignment of
       each configuration. A write near the boundary of two clk_dp cycles is
       measured as 1 at one start and 2 at the next, so the read falls one
       tick later and that side is one sample late with no flag.
     - high
     - Each side has a fixed nominal write phase and read point against the
       sample tick, and the base correction is taken against that constant
       at every alignment, the first one included.
     - Closed at I/O ring level. The base is taken against the fixed nominal
       write phase at every alignment and the latency stays at 12 samples
       through nine runs, including a one-cycle shift of every ADC that moves
       the base (``make io-sim``); a nominal phase next to the boundary fails
       (``make io-sim-break``).
   * - DR-13
     - The sample tick phase was taken from a 30 MHz PLL output outside the
       feedback loop, whose divider starts in any of four phases, so the
       sample labelled as the PPS sample could differ by one between starts.
     - high
     - The tick is found by sampling the station clock input itself on the
       falling edge of clk_dp after lock.
     - Closed. The top-level ``start-phase-0`` to ``start-phase-3`` cases
       give bit-exact frames and one latency for each start phase
       (``make tbtop-full``), the capture unit test runs the four phases
       (``make unit-capture``), and ``make pnr-seeds`` reports the routed
       pad-to-flop, pad-to-PLL and feedback delays of every seed and checks
       the sample against its window (``runs/pnr-full-7.md``: 2.56 ns or
       more to its edges). The clk_dp global delay is taken as zero by
       nextpnr (README known issues).
   * - DR-14
     - A four-tap filter whose history was written at the old coarse delay
       combines taps at two delays for three spectra after a step, losing up
       to 2.5 dB of beam power at the top of the band with frames marked
       valid.
     - high
     - Every input has one 4096-word ring and the filter reads all four taps
       at the current delay, which changes at the spectrum boundary (48 EBR
       instead of 40).
     - Closed. The filter unit test steps every input's delay at every
       spectrum boundary and matches the model, which applies the new delay
       to all four taps (``make unit-dp``, tone set).
   * - DR-15
     - A replay check on the last sequence number alone returned a stale
       reply to a new host session that restarted at 1, and executed a
       delayed duplicate of an older request again.
     - high
     - Requests carry a session identifier opened by an explicit exchange,
       and within a session only the next sequence number is executed.
     - Closed. The message model passes and its last-number-only variant
       fails with a request run twice (``make model``,
       ``runs/model-murphi.md``); the counterexamples are bridge test cases
       in ``tests/cases/host`` (``make host-dev``).
   * - DR-16
     - With the link on bank 2 and the right capture side on bank 3, the
       place-and-route tool gave both edge clock 0 and the same divider, and
       packing failed.
     - medium
     - The link moved to bank 3, a right-side 2.5 V bank, where the two
       right dividers serve the capture side and the link.
     - Closed. Full place and route with both right dividers placed meets
       every clock (``runs/pnr-full-3.md``), pin check (``make io-pins``).
   * - DR-17
     - The packer ties the unused shift inputs of every MULT18X18D to ground,
       and on some multiplier sites those pins are reachable only from the
       neighbouring block, so the full design failed to route.
     - high
     - A pre-route script leaves the shift inputs of multipliers that never
       select them unconnected.
     - Closed. Full place and route completes routing on the seeds that
       finish (``runs/pnr-full-1.md`` to ``runs/pnr-full-3.md``).
   * - DR-18
     - The capture sequencers started training when the capture reset ended,
       but the supervisor's own reset of the capture domains, which follows
       the station PLL's lock, could come later and cut the first training
       short, so every spectrum after it was marked disturbed.
     - medium
     - The automatic capture start is given once, 1,024 clk_eth cycles after
       the supervisor first reaches STATION. After that a capture reset
       restarts only its own side, when that side's reset ends.
     - Closed. The top-level short case passes with the supervisor's lock
       settle as its chapter states it (``make tbtop-short``), the
       supervisor test checks that settle (``make unit-misc-spec``), and the
       I/O ring test resets each side alone and sees the other side run on
       (``make io-sim``).

Findings on the correlator, transient buffer and holdover rules
---------------------------------------------------------------

These chapters were read before their RTL by a reader who had no part in
them, working cases through the requirements and the clocks, budgets,
interface and internal interfaces chapters. The write burst budget (0.81 us
of chip select against 4 us, 79.7% busy, a FIFO peak of 39 words) and the
36-bit accumulator bound were recomputed and found to hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-19
     - HyperRAM reads had no capture method and no timing budget. With
       assumed figures (clock output 3.0 to 4.5 ns, tCKD up to 5.5 ns,
       board 0.2 to 0.4 ns each way, input 0.8 to 1.6 ns) the data of a
       100 MHz read arrive over a spread of 7.2 ns against a 5 ns byte, so
       no fixed clk_hr edge captures every byte.
     - high
     - Reads ran ``hr_ck`` at 25 MHz and took each byte on a fixed clk_hr
       edge, with a budget of 4.78 ns less the pad-to-flop route on the
       setup side and 6.94 ns on the hold side. Writes stay at 100 MHz
       through ODDRX1F with the clock on clk_hr_90. This first attempt was
       replaced by the capture on RWDS at 100 MHz (DR-29 to DR-34,
       ``runs/hyperram-read-capture.md``).
     - The transient development check passes with the device read delay
       anywhere from 1 to 17.4 ns and fails at 17.6 ns
       (``make transient-dev``, ``make transient-dev-mutant``), and the
       sustained run reads back through the register port
       (``runs/transient-sustained.md``). Open: the routed pad-to-flop delay
       of DQ is not reported by the flow.
   * - DR-20
     - Each domain's reset cleared the other side's FIFO pointer while the
       controller was not told. A clk_dp reset in the middle of a burst left
       the read pointer ahead of the write pointer, so the controller saw
       1,016 words and wrote about 1,000 stale words into the ring.
     - high
     - One FIFO reset, the OR of both resets, clears both pointers together.
       The controller sees it as a level, cuts the burst at the last written
       word and ends the recording in FROZEN with the gap flag and no time
       stamp.
     - Closed at unit level: the transient unit test resets each domain
       alone in mid-traffic with an access in the first cycle after the
       reset (``make unit-transient``), and a FIFO read side that ignores
       rst_dp fails the development check (``make transient-dev-mutant``).
   * - DR-21
     - The block-read window of the host protocol covered 0x0104_0000 to
       0x0104_FFFF, half of the accumulators. Block 46 of a full dump
       crosses the window edge and blocks 47 to 91 (inputs 8 to 15) are
       refused with BAD_ADDRESS.
     - high
     - Window 0 covers 0x0104_0000 to 0x0105_FFFF.
     - Closed. The top-level ``correlator`` case dumps all 91 blocks,
       the last one included, equal to the model (``make tbtop-full``).
   * - DR-22
     - The freeze used a toggle stop request that a writer in reset took as
       already seen, so after a short clk_dp reset the writer kept filling
       the FIFO in FROZEN and the next recording began with up to 512 stale
       words. The held time stamp crossed as a wide bus that a reset could
       tear.
     - high
     - The writer enable is a level that falls on FREEZE and stays low in
       FROZEN. The writer sends its time stamp through the FIFO as tagged
       words after its last data word, and RECORD always starts with an
       empty FIFO. Every transient crossing is listed in the clocks chapter.
     - Closed at unit level: the transient unit test freezes at several
       phases of a burst and of the FIFO level and resets clk_dp in
       mid-recording (``make unit-transient``).
   * - DR-23
     - The return command had no register bit in the host protocol chapter,
       the outcome of one write that clears the forced holdover and commands
       the return was not stated, the host could not see the supervisor, and
       an arm written just before the supervisor's return reset was lost.
     - medium
     - SUPERVISOR_CONTROL bit 2 is the return command, judged against the
       bit 1 of the same write. The supervisor status has a clk_eth window.
       The host arms after the return has ended, as the interface chapter's
       table of requests that meet says.
     - Closed. The supervisor unit test covers every host control
       (``make unit-misc``), and the top-level ``supervisor-controls`` case
       runs forced holdover, automatic return and the return command through
       the register window (``make tbtop-full``).

Findings during the work
------------------------

These faults were found while the design was built and tested, not by a
review reading, and are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-24
     - A capture reset in the middle of a training command reset the word
       logic's request synchronizer, so a standing request ran again, while
       the sequencer kept its old seen-acknowledge flop. The side ended one
       command behind and failed training with error code 3. This is the
       class of DR-8 inside the capture path.
     - high
     - The request synchronizer is never reset, the word logic stays in
       reset for four edges, and the sequencer reloads its seen-acknowledge
       flop while the edge clock restarts.
     - Closed at I/O ring and unit level: ``make io-sim`` resets a side in
       mid-command, and the capture unit test resets each side for one
       clk_eth cycle and for 125 cycles in mid-traffic
       (``make unit-capture``).
   * - DR-25
     - The bit clock meters counted in a four-bit synchronous counter
       clocked by the watched bit clock, which is routed in the fabric. In
       a routed run the skew of that routing between two counter flops was
       1.15 ns and broke hold by 0.40 ns (``runs/pnr-router-tail.md``).
     - medium
     - The meters divide with a ripple counter, each stage toggling on the
       fall of the one before, so no two of its flops share a data path.
     - Closed. No routed run since has a hold violation, and the supervisor
       unit test passes (``make unit-misc``).
   * - DR-26
     - The packer drove every constant input from one LUT for 0 and one for
       1, so the tied control pins of every multiplier were routed from one
       slice, and in the router's last passes the constant net fought the
       multiplier data nets in the same rows; one seed per run did not
       finish routing.
     - medium
     - Every multiplier block has its own pair of constant LUTs, and the
       pre-route script leaves unselected control pins unconnected.
     - Closed. Every seed that reached the router in the fifth to eighth
       runs routed to the end (``runs/pnr-router-tail.md``).
   * - DR-27
     - Synthesis merged the identical address flops of the three datapath
       register slices into one copy, so each unit's register decode started
       far from the unit, and the decode of a write into unit control logic
       was the longest clk_dp path of the complete image.
     - high
     - A slice loads only on its own unit's strobes and decodes the unit's
       window compares into flops on the way in; the beam lanes decode the
       counter clear into a flop.
     - Full runs seven to nine (``runs/pnr-full-7.md`` and later).
   * - DR-28
     - A timebase arm cleared timing-lost at once, and a spectrum marked
       valid could read samples older than the validity window, so frames
       after a PPS fault or a realignment left valid with wrong words; after
       a re-arm the phasor scheduler zeroed the first spectrum's weights.
     - high
     - The validity window covers 4,096 + 255 + L0 ticks, timing-lost
       clears on the armed edge, and a count that does not follow starts a
       new phasor run.
     - ``realign``, ``pps-missing`` and ``pps-misplaced`` in
       ``make tbtop-full``.
   * - DR-35
     - When the second ADC of a side trained one bit later in the word than
       the first (p1 > p0), a 1 UI step of the side dropped one bit and
       repeated another in one word of the second ADC. Neither the frame
       lane nor the first ADC's lanes show it, so the word stayed marked
       valid (top-level ``step-phase-0`` and ``-2`` failed with wrong data).
     - high
     - Training chooses the eye copy of each ADC so that it never ends with
       p1 > p0, and fails the side with error code 7 if it cannot. The tap
       scan centres only whole eyes.
     - ``make unit-capture`` cases 26 to 35, ``make io-sim`` without the
       glitch acceptance, top-level ``step-phase-0`` to ``-3``.
   * - DR-36
     - The correlator's ``frozen`` flag, which crosses to clk_eth through two
       flops, was a decode of the two state bits and of the reset, so it
       could glitch high on the step from ARMED to RUN.
     - medium
     - ``frozen`` comes from a flop set and cleared with the state, gated
       only by the reset.
     - ``make unit-correlator`` (the freeze cycle is asserted exactly).
   * - DR-37
     - A clk_dp register write can land while the station PLL relocks after
       a reference switch, when clk_dp is not bounded by its closed
       frequency.
     - high
     - The bridge holds clk_dp accesses from the switch until the PLL has
       held lock for 1,024 clk_eth cycles, and after a return's datapath
       reset.
     - ``make unit-host-hold-old`` (fails without the hold), top-level
       ``switch-write``.
   * - DR-38
     - With the capture flops placed anywhere in a region of 14 by 5 tiles,
       the longest DQ route reached 1.141 ns and the read capture's setup
       condition failed by 0.036 ns on seed 4 of the twelfth full run.
     - high
     - The pre-place script binds each DQ bit's two flops in the tiles above
       its own pin, and nine DQ taps balance the hold and setup conditions.
     - The run summary's HyperRAM check on every seed of the release run.

Findings on release 1.0
-----------------------

These were found in the placed and routed release 1.0 by working cases
through its RTL, and were repaired in one change with a new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-39
     - A commit armed after a re-arm, 1.4 us before ``eval_start`` of n0,
       started the short pass, and the ``eval_start`` aborted it after some
       inputs. The half-shifted delays became D_i(n0), so inputs took the
       delays of other inputs and of the new set with the weights of the old
       one. A commit named after n0 and armed in the stop gave n0 the new
       set's delays the same way.
     - high
     - The short pass computes into delays and a flag of its own, which
       become the running delays only at the evaluation where its commit
       takes effect.
     - ``make unit-ctl`` (``rules/abort``), top-level ``commit-abort`` and
       ``commit-abort-ahead``.
   * - DR-40
     - A block read whose window was released before its end check (a
       station clock stop and return during a correlator dump) returned
       NOT_FROZEN with the words read before the release.
     - medium
     - A block read that fails part-way or at its end check writes every
       data word again as 0.
     - ``make host-dev`` (``block_release``, ``block_failure``), top-level
       ``block-read-release`` and ``block-read-timeout``.
   * - DR-41
     - An unaligned block read inside a window that was not frozen got
       NOT_FROZEN instead of BAD_ADDRESS.
     - low
     - The alignment is judged with the window, before the frozen flag.
     - ``make host-dev`` (``block_unaligned``), top-level
       ``block-read-unaligned``.
   * - DR-42
     - A host reset of clk_dp (a set and a clear of DOMAIN_RESET bit 0 in
       one request) landing while the phasor scheduler pushed seeds left
       pushes in its 23-cycle slot pipeline, which reached the lanes after
       the reset and tripped the seed assertion.
     - medium
     - Every kind of the slot pipeline is cleared by reset.
     - ``make unit-ctl`` (``rules/reset``), top-level ``dp-reset-short-0``
       to ``-3``.
   * - DR-43
     - The capture sequencer fields of CAP_STATUS and the supervisor state
       of DOMAIN_STATUS crossed from clk_eth into clk_dp through plain
       flops with the word multiplexer between them, so a read could return
       bits of two values. The transient frozen flag crossed behind a decode
       of the state.
     - medium
     - The fields and the state cross as one word through a request and
       acknowledge handshake (``status_cross``), and the transient frozen
       flag is a flop of its own. The correlator's flag stays the AND of
       its flop and its reset flop, which cannot glitch because the two
       never change on one edge.
     - ``make cdc-check`` (failed on 20 endpoints of release 1.0).


Findings on the HyperRAM read design
------------------------------------

The 100 MHz read design of the transient buffer chapter (capture on RWDS,
read buffer, bursts) was read by a reader who had no part in it, before its
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-29
     - A BUFFER read of a word due within 16 ring words of a burst still in
       its latency is answered near cycle 54, not within the 40 cycles that
       the read buffer table gave.
     - medium
     - A ring word is due only if its second device word is clocked within 32 device clocks of the read, latency included, and every other word is a miss. The 40-cycle bound is worked from the pipeline.
     - Closed. The slowest BUFFER answer is 45 cycles in the unit test (a miss, limit 60) and 35 cycles at the top level (``hyperram-blocks``), against the ready limit of 96.
   * - DR-30
     - A burst cut by a miss can end between the two device words of one
       ring word, and up to four of its words are still in the word file
       when the miss is decided. The chapter did not drop them or restart
       the pairing of device words, so a reader built from it could return
       bytes of the cut burst.
     - high
     - A burst with D device words clocked writes exactly D - 1, the reader takes exactly those, drops the late words of a cut burst and restarts the pairing with every burst.
     - Closed. ``make unit-transient`` (miss in a prefetch burst) and ``hyperram-blocks``; the unit test fails with the pairing left free-running.
   * - DR-31
     - "In the buffer" was not defined against overwriting. After a block of
       361 words from word 0, prefetch has replaced words 0 to 255 with 512
       to 767, and a repeated block (after a lost reply) would be answered
       with the newer words.
     - high
     - Word w is in the buffer only when max(S, F - 512) <= w < W, with S the run start, W the written end and F the end of the burst in flight.
     - Closed. ``hyperram-blocks`` reads block 0 again after the buffer has moved past it.
   * - DR-32
     - At the last ring word the prefetch rule asked for a burst beyond the
       ring, and it was open whether the reader stops, wraps or starts empty
       bursts without end. An oldest-first dump of a wrapped ring crosses
       that end.
     - low
     - Prefetch stops at the last ring word, and a read of word 0 after it is a miss. An oldest-first read of a wrapped ring takes 5,811 block reads.
     - Open at the top level. The last ring word is read in ``hyperram-blocks``, but a read across the ring end needs the small-ring build, which the case does not use.
   * - DR-33
     - The chapter relied on a ``clk_rwds`` period constraint and a pull-down
       on ``hr_rwds`` that the constraint file did not have, so the
       half-cycle path from the falling-edge capture flop to the word file
       was not timed (its half period is 4.8 ns with duty-cycle distortion).
     - low
     - ``hr_rwds`` has a pull-down, and ``clk_rwds`` has a frequency constraint of 104.2 MHz, so the half-cycle capture path is timed against 4.8 ns.
     - The next full run (the run summary reports the ``clk_rwds`` clock and the capture windows).
   * - DR-34
     - D stood for two different things in the two chapters, and the
       existing top-level transient case drove the device with a tCKD of
       0.5 ns, below the assumed minimum of 1.0 ns.
     - low
     - The chapters name the device words of a burst D and the capture
       delay by its own symbol; the device model draws tCKD only inside
       1.0 to 5.5 ns.
     - Closed. ``hyperram-tckd-min``, ``hyperram-tckd-max`` and
       ``hyperram-tckd-alternate``.
