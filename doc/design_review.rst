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
     - Open: full place and route with every clock primitive placed, and the
       top-level test with the second ADC of a side at 0, 0.5 and 0.9 UI.
   * - DR-2
     - An 18-bit rotator with 3-multiplier products accumulated about 3.5 LSB
       of the 16-bit weight over seven steps, and at R = 8 the seed unit was
       booked for every cycle of the spectrum.
     - high
     - The state advances as s + s*e with e = exp(j delta) - 1, held with at
       least 20 fractional bits, the residual is limited to 16 samples, and R
       comes from a schedule that counts every seed.
     - Open: model sweep of the worst-case state error, and the seed-drop
       assertion in the phasor generator.
   * - DR-3
     - An 18+18-bit split output overflows the pre-add of a 3-multiplier
       complex product (a + b reaches 19 bits for a = b = -131,072).
     - medium
     - The split output is rounded to 17+17 bits in the model and the RTL.
     - Open: top-level test with a full-scale tone on one antenna.
   * - DR-4
     - A 2,731-cycle frame sent from a one-word-per-cycle source without a
       buffer runs dry at once.
     - medium
     - Eight frames of 64 bins per spectrum, each started when about a third
       is buffered, with a 256-word buffer.
     - Open: top-level test that decodes every frame and checks cadence, CRC
       and underrun.
   * - DR-5
     - 30,000,000 mod 1024 = 896, so a tile that restarted one second later
       sat 128 samples off the other tiles at the same spectrum count.
     - high
     - Spectra lie on a 1024-sample grid from an epoch PPS, and the arm
       carries the PPS second number.
     - Open: two top-level runs armed on different seconds that put the same
       sample at the same spectrum count.
   * - DR-6
     - Choosing the capture read point again at every alignment lets a
       divider phase flip or synchronizer jitter change latency by one
       sample.
     - high
     - ALIGNWD fixes the divider phase, and a crossing is absorbed by the
       side's coarse delay base. See also DR-12.
     - Open: repeated realignment under swept lane and divider phase with
       identical total latency.
   * - DR-7
     - A glitch-free selector never leaves a stopped station clock, and a
       stop shorter than the detector lost samples without a flag.
     - medium
     - The selector switches at once, the supervisor reacts after 100 ns, and
       clk_dp checks one word per tick and every frame clock pattern.
     - Open: station-clock stops of 150 ns and 1 ms with frames invalid
       within one spectrum and resume on the next armed PPS.
   * - DR-8
     - A PHY link drop reset the supervisor and capture sequencer, and after
       a lone clk_dp reset a standing request toggle ran the last access
       again.
     - medium
     - The supervisor and sequencer reset only on power-on and local PLL
       lock, and a handshake target loads its seen-request flop at reset
       release.
     - Open: each domain reset alone in mid-traffic, with an access in the
       first cycle after the reset and a check that no access runs twice.
   * - DR-9
     - A coarse delay taken from beam 0 left other beams up to 255 samples in
       the phase slope, losing 0.22 dB.
     - high
     - The coarse delay is the rounded mean of the four beam delays, and the
       residual is limited to 16 samples and flagged.
     - Open: model coherence sweep over the coarse range and residuals at the
       limit.
   * - DR-10
     - Negating the bin axis for an inverted band gave the conjugate weight
       and lost about 3 dB.
     - medium
     - Only the LO term changes sign for an inverted band.
     - Open: model coherence run and a top-level bit-exact test with the
       inversion flag set.
   * - DR-11
     - Unrotated correlator data decorrelated under a drifting LO phase, so
       the delay fit failed.
     - medium
     - The correlator takes the weighted products of a calibration beam.
     - Open: model one-second run recovering every delay within 0.02 sample.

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
     - Open: capture test with the write phase on either side of the
       boundary, equal total latency.
   * - DR-13
     - The sample tick phase was taken from a 30 MHz PLL output outside the
       feedback loop, whose divider starts in any of four phases, so the
       sample labelled as the PPS sample could differ by one between starts.
     - high
     - The tick is found by sampling the station clock input itself on the
       falling edge of clk_dp after lock.
     - Open: test with each divider start phase and identical PPS sample.
   * - DR-14
     - A four-tap filter whose history was written at the old coarse delay
       combines taps at two delays for three spectra after a step, losing up
       to 2.5 dB of beam power at the top of the band with frames marked
       valid.
     - high
     - Every input has one 4096-word ring and the filter reads all four taps
       at the current delay, which changes at the spectrum boundary (48 EBR
       instead of 40).
     - Open: filter test with a delay step against a reference that applies
       the new delay to all taps.
   * - DR-15
     - A replay check on the last sequence number alone returned a stale
       reply to a new host session that restarted at 1, and executed a
       delayed duplicate of an older request again.
     - high
     - Requests carry a session identifier opened by an explicit exchange,
       and within a session only the next sequence number is executed.
     - Open: Murphi message model with the counterexample as a bridge test.
