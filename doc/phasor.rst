Phasor generator
================

The phasor generator turns the host's delay and LO phase polynomials into the
coarse delays of the sixteen inputs and the weights of the eight beam lanes.
It is the module ``phasor_gen`` in ``rtl/phasor``, clocked by clk_dp and
reset by rst_dp. The polynomial arithmetic is that of the data formats
chapter (section Phasor generator). This chapter defines the weights, which
the bit-exact model in ``model/src/phasor.cpp`` implements operation for
operation.

Structure
---------

The unit contains five parts:

* a polynomial memory of four DP16KD (1024 words of 64 bits), holding the
  shadow bank written by the host, the active bank that the evaluator
  updates in place, and the phase terms of the last four evaluated spectra;
* an evaluator, which runs once per spectrum over the 64 polynomial pairs and
  writes the coarse delays, the phase step ``delta`` and the bin-0 phase
  ``theta0`` of every beam-pol and antenna;
* a seed unit, which turns one 32-bit phase per cycle into a phasor;
* a scheduler, which feeds the seed unit with reseed phases of the spectrum
  being read and, in the spare slots, with the bin-0 phases and phase steps
  of the next one;
* eight recursion lanes, one per beam-pol q, each with the eight antennas
  interleaved in an eight-cycle loop.

A spectrum is read in 4096 cycles, cycle ``t = 8k + a`` carrying bin k and
antenna a of all eight lanes. Lane q advances the phasor of antenna a from
bin k to bin k + 1 as ``s + s*e``, with ``e = exp(2*pi*j*delta/2^32) - 1``,
and replaces it by an exact seed every nine bins.

Ports
-----

====================  ======  ======  ============================================
Port                  Dir     Width   Function
====================  ======  ======  ============================================
``clk``               in      1       clk_dp
``rst``               in      1       rst_dp, synchronous
``reg_wr``            in      1       register write strobe
``reg_rd``            in      1       register read strobe
``reg_addr``          in      24      clk_dp offset
``reg_wdata``         in      32      write data
``reg_rdata``         out     32      read data, two cycles after ``reg_rd``,
                                      zero outside the unit's windows
``inverted``          in      1       LO sign of an inverted band, from the
                                      datapath decoder
``eval_start``        in      1       evaluate spectrum ``eval_count``
``eval_count``        in      48      n
``delay``             out     16x8    D_i(n), input i in bits ``8i+7 : 8i``
``rd_start``          in      1       read spectrum ``rd_count``
``rd_count``          in      48      n, compared modulo 2^16
``w_valid``           out     1       weight stream
``w_first``           out     1       bin 0, antenna 0
``w_re``, ``w_im``    out     8x16    Q0.15 weight of lane q in bits
                                      ``16q+15 : 16q``
``w_delay_limit``     out     1       delay-limit flag of the spectrum, valid
                                      with ``w_first`` and held through it
====================  ======  ======  ============================================

The parameter ``PHASOR_LATENCY`` is 28, the number of cycles from
``rd_start`` to ``w_first``. Elaboration fails if it is set to any other
value.

Registers
---------

The control registers are at clk_dp offset 0x00_4000.

======  ==============  ======  ==========  ================================================
Offset  Name            Access  Reset       Content
======  ==============  ======  ==========  ================================================
0x000   reserved        R       0           reads zero, writes are ignored
0x004   COMMIT_LO       RW      0           commit count, bits 31:0
0x008   COMMIT_HI       RW      0           commit count, bits 47:32; a write arms the
                                            commit
0x00C   STATUS          R, W1C  0           bit 0 commit pending (read only), bit 1
                                            sequence error, bit 2 shadow write refused,
                                            bit 3 evaluation overrun
0x010   ENABLE_LO       RW      all ones    enable of beam-pol q and antenna a at bit
                                            8q + a, q = 0 to 3
0x014   ENABLE_HI       RW      all ones    the same for q = 4 to 7, at bit 8(q - 4) + a
======  ==============  ======  ==========  ================================================

The shadow bank is at clk_dp offset 0x01_0000. Pair ``16b + i`` starts at
``64*(16b + i)``, term t (tau0, tau1, tau2, phi0, phi1, phi2) at ``+8t``, the
low word at +0 and the high word at +4. Terms 6 and 7 read zero and ignore
writes. The bank keeps its contents over a datapath reset.

Polynomial evaluation
---------------------

Timing
^^^^^^

``delay`` holds D_i(n) from the third cycle after ``eval_start``, so the
coarse delay unit finds it on ``blk_start`` a cycle later. The first cycle
compares the count with the commit count and the second decides the commit.
D_i(n) was computed one spectrum earlier. The pass for count n reads every
pair of the active bank, writes the history word of each beam-pol and antenna, advances the
pair by its forward differences and accumulates the four beam delays of
each input into D_i(n + 1). A pass takes about 2,560 cycles, or 2,944 when
it looks ahead into the shadow bank, plus one cycle for every host access to
the bank. It must end before the next ``eval_start``. A new ``eval_start``
during a pass sets the overrun bit and clears the delays.

A memory word is addressed as ``{bank, t, 16b + i}``, bank 0 being the
active and bank 1 the shadow set, with terms t = 0 to 5. The words with
t = 6 and 7 hold the history. The history word of beam-pol q and antenna a
holds ``theta0`` in bits 31:0 and ``delta`` in bits 59:32. It is kept in
slot ``s = n mod 4`` at ``{s[1], 1, 1, s[0], q, a}``, so the history of
spectrum n lasts until the pass of n + 4 begins.

Commit
^^^^^^

A write of COMMIT_HI arms a commit on the next cycle. The set in the shadow bank takes effect
at the first evaluation with a count at or after the commit count, and that
evaluation uses the bank's terms as the values at its count. The pass of
that count copies all six terms of every pair into the active bank. The
shadow bank therefore still holds what the host wrote, and it can be changed
in part for the next set.

Because D_i is computed a spectrum ahead, the pass before the commit count
takes the delays of the next count from the shadow bank. A commit takes
effect only if that pass began after the commit was armed, so the host must
arm it before the evaluation of the count before the commit count begins. A
commit takes effect at the count after the first pass that begins after it
was armed, and never before the commit count.

Before the first evaluation after reset, and whenever no ``eval_start`` has
come for 4,224 cycles, an armed commit starts a short pass of about 520
cycles that computes the delays of the shadow bank instead. The gap is one
spectrum of 4,096 cycles plus a margin, so it is seen only when the timebase
has stopped the spectra for an arm. The short pass starts when the gap is
reached if the commit is already armed, or on the arm of the commit, and an
``eval_start`` aborts it. An ``eval_start`` that aborts a short pass leaves
the coarse delays and the delay-limit flag as they were, and the commit takes
effect as a late one. The short pass keeps its results apart, and they
become the delays only at an evaluation where its commit takes effect. The pass before ``n0`` never runs after a re-arm,
so this is the only way in which the delays of ``n0`` come from the shadow
bank. The host must commit a set for ``n0`` with every re-arm. Without a new
commit the active set goes on from the count at which the old run stopped,
and the coarse delays of ``n0`` are those computed for the count after it.

While a commit is pending and during the copy, writes to the shadow bank are
refused and set bit 2 of STATUS. Reads are always served.

After reset the active polynomials are zero, so D_i is zero and every
weight is ``exp(0)`` until the first commit. The ``inverted`` input is
sampled at the start of each pass, two cycles after ``eval_start``. It
carries the datapath INVERTED register, which the decoder moves to this
input only on ``eval_start``, so the LO sign of a spectrum and its frame flag
come from the same write (timebase chapter, section Control registers).

Weights
-------

Formats
^^^^^^^

=================  ============  =====================================================
Word               LSB           Note
=================  ============  =====================================================
state s            2^-22         Q1.22, 24 bits per part, stored plus 32 LSB so
                                 that truncation to 18 bits rounds
multiplier state   2^-16         ``rnd(s, 6)``, a and b, and a + b, each 18 bits
e                  2^-20         c = e.re in 14 bits, d - c and d + c in 18 bits
products           2^-36         exact
state increment    2^-22         ``rnd(k1 - k3, 14)`` and ``rnd(k1 + k2, 14)``
seed               2^-22         ``rnd(fine, 4)``
fine seed          2^-26         seed unit output before rounding, 28 bits
weight             2^-15         Q0.15, ``sat(rnd(s, 7), 16)``, zero when disabled
=================  ============  =====================================================

The residual limit keeps ``|delta|`` at or below 2^26, one sixty-fourth of a
turn, so ``|e| <= 2 sin(pi/64) = 0.09813``. With ``c = cos x - 1`` in
[-0.00482, 0] and ``|d| <= 0.09802``, both ``|d - c|`` and ``|d + c|`` stay
below 0.1029, or 107,870 in units of 2^-20, which fits 18 bits. Twenty
fractional bits are the most that do.

Recursion
^^^^^^^^^

Each lane uses three multipliers::

   a = rnd(s.re, 6),  b = rnd(s.im, 6)
   k1 = c * (a + b),  k2 = a * (d - c),  k3 = b * (d + c)
   s.re += rnd(k1 - k3, 14),  s.im += rnd(k1 + k2, 14)

The loop has eight registers, one per antenna in flight: the state, the
truncated operands, the pre-add, the input, pipeline and output registers of
the MULT18X18D, the two sums, and the state update. The rounding of the
update uses the carry input of the adder (bit 13 of the sum). At a reseed or
at bin 0 the state register takes the seed instead of the update.

Seed unit
^^^^^^^^^

For a phase ``theta`` (32 bits, turns) the quadrant is ``theta[31:30]`` and
the phase within it selects one of 64 table points, with a signed offset
``f = theta[23:0] - 2^23``::

   S = T[theta[29:24]],  C = T[63 - theta[29:24]]
   T[j] = round(sin(pi/2 * (j + 0.5) / 64) * 2^24)

   A0 = rnd(f * 3217, 18)                  angle, 2^-23 rad, 3217 = round(pi/2 * 2^11)
   A  = A0 - K[(A0 >> 12) + 32]            sine of the angle
   K[j] = round(c^3 * 2^-46 / 6)           2^-23 rad, c = (j - 32) * 4096 + 2048 in 2^-23 rad,
                                           rounded half away from zero, 0 outside j = 6 to 57
   h  = rnd(A0, 7)
   Cop = sat(rnd(8 C - (S >> 14) * h, 10), 18)
   Sop = sat(rnd(8 S + (C >> 14) * h, 10), 18)
   sin = rnd(2^16 S + A * Cop, 14),  cos = rnd(2^16 C - A * Sop, 14)

This is ``S cos A + C sin A`` to third order in the offset, with the
second-order term ``S*A/2`` carried inside the multiplier operand. The two
18 x 18 products use the unit's two MULT18X18D, and the two 10 x 11 products
are fabric adder rows. The quadrant then swaps and negates: (cos, sin),
(-sin, cos), (-cos, -sin), (sin, -cos) for quadrants 0 to 3. The tables T
and K are generated from the model into ``rtl/phasor/phasor_tables.svh`` by
``model/tools/phasor_tables.cpp``. K is nonzero only for the 52 buckets the
angle reaches.

e is formed in the same unit from the phase ``delta``, in one slot, as
``c = rnd(fine.re - 2^26, 6)`` and ``d = rnd(fine.im, 6)``. The seed
arithmetic is itself a short series about the table point, so no separate
series is needed.

Reseed schedule
^^^^^^^^^^^^^^^

Lane q is reseeded at the bins ``k = q + 1 (mod 9)``, k from 1 to 511, with
the phase ``theta0 + k*delta``. In bin k antenna a, at most one lane is due,
so one seed per cycle serves all 64 phasors. No phasor goes more than eight
steps, R - 1 with R = 9, from its last seed. The bins ``k = 0 (mod 9)`` are
spare. From bin 9 on they carry the 64 bin-0 seeds and the 64 values of e of
the next spectrum, lane by lane in antenna order, into two eight-stage chains
per lane that are shifted out during bin 0.

======================================  ======
Use of the seed unit per spectrum       Cycles
======================================  ======
reseeds, 8 antennas x 455 bins          3,640
bin-0 seeds of the next spectrum        64
values of e of the next spectrum        64
idle                                    328
total                                   4,096
======================================  ======

R = 8 would need 63 reseeds per phasor, 4,032 cycles, and with the 128 of
the next spectrum more than 4,096, so R = 9 is the smallest interval that
fits.

The next spectrum is the one after the last ``rd_count``, or the first count
of a new run of evaluations, whichever came last. A run begins with the
first evaluation after reset and with every evaluation whose count does not
follow on from the last one, as after a re-arm of the timebase. A new run
restarts a preparation that is under way. The lanes shift the new values
through their chains, so the values of the old count are pushed out. The
read of the last spectrum of the old run must end before the first
evaluation of the new run ends (timebase chapter, section Arming and the
first spectrum). Its history must be present, and its 128 values
are ready within about 1,300 cycles of the start of the previous spectrum.
A ``rd_start`` whose count is not the prepared one, or that comes before the
previous spectrum has ended, sets the sequence error bit, and that spectrum's
weights are zero. A reset clears every slot of the scheduler's pipeline, so
no seed or step requested before a reset reaches a lane after it, however
short the reset. The simulation assertion ``seed request dropped`` fires
when a reseed needs a history slot that an evaluation has begun to overwrite,
or when a lane starts a spectrum without its eight bin-0 seeds and eight
values of e.

Error bound
^^^^^^^^^^^

Write ``S_k`` for the exact phasor ``exp(2*pi*j*theta_k/2^32)`` and
``eps_k = s_k - S_k``. One step gives::

   eps_k+1 = eps_k (1 + e') + S_k (e' - e) + sigma_k e' + rho_k

where ``e'`` is the held e, ``sigma_k`` the rounding of the state to the
multiplier operands and ``rho_k`` the rounding of the increment. With
``|S_k| = 1`` and ``|1 + e'|`` within 10^-6 of one, the error m steps after
a seed is bounded by ``|eps_0| + m (|e' - e| + |sigma| |e'| + |rho|)``. In
LSB of the 16-bit weight (2^-15):

=================================  =====================================  =========
Term                               Value                                  LSB
=================================  =====================================  =========
seed, ``eps_0``                    sqrt 2 x (2^-23 + 19.2 x 2^-26)        0.019
step, ``e' - e``                   sqrt 2 x 0.778 x 2^-20                 0.034
operand rounding, sigma e'         sqrt 2 x 2^-17 x 0.0982                0.035
increment rounding, rho            sqrt 2 x 2^-23                         0.0055
bound, m = 8                       0.019 + 8 x 0.0746                     0.62
=================================  =====================================  =========

The seed error (19.2 units of 2^-26 per part) and the step error (0.778
units of 2^-20 per part) are maxima over every first-quadrant phase and
every phase step within the residual limit, taken by the full model sweep.
The other quadrants are exact swaps and negations. The largest state error
measured over 400,000 whole spectra is 0.33 LSB, about half the bound. The
weight adds its own rounding of half an LSB per part, and a part at +1 is
saturated to 32,767, one LSB short.

The model checks are the make targets ``phasor-model-test`` (a sample, in
CI) and ``phasor-sweep`` (every phase, recorded in the run records).

Resources
---------

=====================  ===========  ======  ==========================================
Resource               Budget       Used    Use
=====================  ===========  ======  ==========================================
DP16KD                 4            4       1024 x 64: active and shadow banks of
                                            384 words each, history of 256
MULT18X18D             26           26      3 per lane, 2 in the seed unit
LUT (TRELLIS_COMB)     about 6,000  6,749   lanes 2,880, seed unit 1,431, scheduler
                                            790, evaluator 848 (Yosys shares of
                                            the 6,684 before the re-arm restart)
=====================  ===========  ======  ==========================================

The LUT count is 12% over the unit's budget. The registers number about
17,100, mostly in the lanes, where the state, the values of e and the chains
of the next spectrum take 1,667 per lane. Placed alone at a 160 MHz target,
the unit reaches 166 MHz on seed 1 and at least 170 MHz on seeds 2 and 3
(out-of-context run record).

Verification
------------

``tb/phasor_dev`` is a development check, not the unit testbench. A tool,
``model/tools/phasor_vectors.cpp``, writes register accesses, evaluation and
read starts, and the expected delays and weights of six spectra with two
commits, an inverted band, disabled weights, delay-limit flags and a refused
shadow write. The testbench compares every weight, every delay, the register
reads and the start of every spectrum, under Verilator and Icarus. It does
not cover resets in mid-spectrum, back-pressure from the register bus on a
long pass, or counts that do not follow on.
