Data formats and arithmetic
===========================

This chapter fixes every word format and rounding of the beam path, the
calibration correlator and the transient buffer. The bit-exact model and the
RTL both implement exactly these operations, and a difference between them is
a defect in one of the two.

Conventions
-----------

All words are two's complement unless marked unsigned. A format Qm.f has m
integer bits (sign excluded) and f fractional bits.

``rnd(v, k)`` is rounding half up by k bits, ``(v + 2^(k-1)) >>> k`` for k > 0
and ``v`` for k = 0, where ``>>>`` is an arithmetic shift. ``sat(v, b)``
clamps v to the b-bit range ``[-2^(b-1), 2^(b-1)-1]``. ``sats(v, b)`` clamps
to the symmetric range ``[-(2^(b-1)-1), 2^(b-1)-1]``. No other rounding is
used anywhere in the beam path.

Indices
-------

=============  =======================================================
Name           Meaning
=============  =======================================================
i = 0..15      input; ADC ``i / 4``, channel ``i % 4``
a = 0..7       antenna, ``a = i / 2``
p = 0, 1       polarization, ``p = i % 2`` (0 is X, 1 is Y)
b = 0..3       beam
q = 0..7       beam-pol, ``q = 2b + p``
n              spectrum count, 48 bits, counted from the station epoch
j = 0..1023    sample within a spectrum
k = 0..511     bin
=============  =======================================================

Inputs 0 to 7 (ADC 0 and ADC 1) are on the left side and feed FFT 0 with
antennas 0 to 3. Inputs 8 to 15 are on the right side and feed FFT 1 with
antennas 4 to 7.

Samples and the spectrum grid
-----------------------------

A captured sample is 12 bits, two's complement (the ADCs are programmed for
two's complement output). ``x_i[m]`` is the sample of input i with sample
index m, counted from the epoch PPS edge at 30,000,000 samples per second.
Sample m of PPS second P is the sample taken on the m-th station clock tick
after that PPS edge, the first tick being m = 0.

Spectrum n covers the delayed samples ``n*1024`` to ``n*1024 + 1023``. The
timebase is armed with a PPS second number P and starts at spectrum
``n0 = ceil(P * 30000000 / 1024)``, whose first sample is
``n0*1024 - P*30000000`` samples after that PPS edge.

Coarse delay
------------

``D_i(n)``, 0 to 255, is the coarse delay of input i for spectrum n. It
changes only at a spectrum boundary and applies to all four filter taps of the
spectrum together.

Polyphase filter
----------------

The filter has 4096 coefficients ``h[m]``, 18 bits signed, symmetric
(``h[m] = h[4095-m]``), from the committed coefficient file and its
generator. For input i and spectrum n::

   acc    = sum over t = 0..3 of h[t*1024 + j] * x_i[(n-3+t)*1024 + j - D_i(n)]
   v_i[n,j] = sat(rnd(acc, 13), 18)

``v`` has four fractional bits against the ADC LSB. The saturation cannot be
reached with the committed coefficients.

FFT
---

Each FFT takes ``z_a[j] = v_{2a}[n,j] + j*v_{2a+1}[n,j]`` for its four
antennas, 18+18 bits, and computes the 1024-point DFT
``Z_a[k] = sum z_a[j] exp(-2*pi*i*j*k/1024)`` scaled by 1/512 with the
decimation-in-frequency radix-2^2 flow graph below. Every intermediate word
is 18+18 bits.

Stages s = 0..9. Stage s is a radix-2 butterfly with span ``L = 512 >> s``
on every group of ``2L`` words::

   u = a + b,  w = a - b
   a' = rnd(u, sh_s),  b' = rnd(w, sh_s)     (real and imaginary alike)

with ``sh_0 = 0`` and ``sh_s = 1`` for s = 1..9.

Before each odd stage s (the BF2II stage of a pair), within every group of
``4L`` words, the words of the fourth quarter are multiplied by -j, that is
``(re, im) -> (im, -re)``.

After each odd stage s = 1, 3, 5, 7, word ``r`` of every group of
``M = 4L`` words (``r = 0..M-1``, quarter ``qr = r / L``, ``m = r % L``) is
multiplied by the twiddle ``W = exp(-2*pi*i * m * e / M)`` with
``e = bitrev2(qr)`` (0, 2, 1, 3 for qr = 0, 1, 2, 3)::

   Wr = round(65536 * cos(2*pi*m*e/M)),  Wi = round(-65536 * sin(2*pi*m*e/M))
   re' = rnd(re*Wr - im*Wi, 16),  im' = rnd(re*Wi + im*Wr, 16)

The twiddle values are rounded half away from zero when the table is made,
and are committed with their generator. The output word at position r of the
last stage holds bin ``bitrev10(r)``. The bound in the manual shows that no
word overflows for any input, so the RTL needs no saturation.

Real-pair split
---------------

For bin k = 0..511 with ``Z = Z_a[k]`` and ``Zm = Z_a[(1024-k) % 1024]``::

   Xr = sat(rnd(Z.re + Zm.re, 2), 17)    Xi = sat(rnd(Z.im - Zm.im, 2), 17)
   Yr = sat(rnd(Z.im + Zm.im, 2), 17)    Yi = sat(rnd(Zm.re - Z.re, 2), 17)

X is the spectrum of input 2a and Y of input 2a+1. The Nyquist bin is not
kept.

Phasor generator
----------------

The host loads per beam b and input i a delay polynomial and an LO phase
polynomial as forward differences against a start count ``n_s``:

=========  ==================  ==============================================
Term       Format              Meaning
=========  ==================  ==============================================
tau0       signed 64, Q9.54    delay at n_s, samples
tau1       signed 64, Q9.54    first difference at n_s
tau2       signed 64, Q9.54    second difference
phi0       unsigned 64, Q0.64  LO phase at n_s, turns
phi1       unsigned 64, Q0.64  first difference, turns, modulo 1
phi2       unsigned 64, Q0.64  second difference, turns, modulo 1
=========  ==================  ==============================================

Evaluation at each spectrum is exact and wraps modulo 2^64::

   tau(n+1) = tau(n) + tau1(n),  tau1(n+1) = tau1(n) + tau2
   phi(n+1) = phi(n) + phi1(n),  phi1(n+1) = phi1(n) + phi2

The coarse delay of input i is the rounded mean of its four beam delays,
clamped to the coarse range::

   D_i = clamp(rnd(sum over b of tau_{b,i}, 56), 0, 255)

The residual ``r = tau_{b,i} - D_i * 2^54`` is clamped to the
specification's limit of 16 samples either way. A clamp of either kind sets
the delay-limit flag of the spectrum. The phase of bin k, in turns with 32
fractional bits, is::

   delta = -rnd(r, 32)                        phase step per bin, Q0.32
   theta0 = sign * rnd(phi, 32) mod 2^32      sign = -1 for an inverted band
   theta_k = theta0 + k * delta  mod 2^32

The weight ``w_{q,a}[k]`` (16+16 bits, Q0.15) approximates
``exp(2*pi*i*theta_k / 2^32)`` of beam b, input ``i = 2a + p``, and is zero
when its enable bit is clear. The seed unit, the recursion, R and the widths
are defined in the phasor generator chapter, and the model implements them
bit for bit.

Beam lanes and requantizer
--------------------------

Lane q takes ``d = X`` for p = 0 or ``d = Y`` for p = 1 of every antenna and
keeps the exact sum::

   A_q[k] = sum over a = 0..7 of d_a[k] * w_{q,a}[k]        (complex, exact)
   B = sat(rnd(A, 12), 18)                                (each part)
   y_q[k] = sat(rnd(B * g_q[k], 14), 8)                     (each part)

``g_q[k]`` is the unsigned 16-bit gain of beam-pol q at bin k (16384 is
unity). A saturation in either step counts in the saturation counter of the
beam-pol and sets the overflow flag of the next frame in stream order, because
a header leaves before its own payload has been requantized.

Beam link frame
---------------

A spectrum leaves as eight frames. Frame f (0..7) carries bins 64f to 64f+63.
A frame is 522 words of 16 bits:

=========  ===================================================================
Word       Content
=========  ===================================================================
0, 1       sync, 0x1ACF then 0xFC1D
2          tile number
3, 4, 5    spectrum count, bits 47:32, 31:16, 15:0
6          first bin (64f)
7          flags: bit 0 valid, 1 inverted band, 2 timing lost, 3 delay limit,
           4 overflow in the previous frame, others zero
8..519     payload, bin-major, beam-pol 0 to 7 within a bin,
           ``{y.re[7:0], y.im[7:0]}``
520, 521   CRC-32 of words 0 to 519, bits 31:16 then 15:0
=========  ===================================================================

The CRC is CRC-32/BZIP2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
no reflection, final complement) over the words sent most significant byte
first. Its check value for the ASCII bytes "123456789" is 0xFC891918.

The link carries one 24-bit link word per clk_dp cycle. Two link words carry
three frame words, the first frame word in bits 23:8 of the first link word.
Lane l (0..5) carries bits ``4l+3 : 4l`` of each link word, bit 4l first.
Between frames every lane carries the idle nibbles 0xC and 0x5 on
alternate cycles (bit stream 0011 1010, LSB first), and a frame starts
only on the cycle that would carry 0xC. Frames start every 512 cycles.

Calibration correlator
----------------------

The correlator uses the calibration beam c. For input i = 2a + p the lane
``q = 2c + p`` product ``P_i[k] = d_a[k] * w_{q,a}[k]`` (exact) is cut to
8+8 bits with the per-input shift ``s_i`` (0 to 31)::

   C_i[k] = sat(rnd(P_i[k], s_i), 8)       (each part)
   S_i[k] += C_i[k] * conj(C_ref[k])        36-bit signed, each part

The first spectrum of an integration writes instead of adding, and the
integration freezes after its programmed number of spectra.

Transient buffer
----------------

Each of the four selected inputs is cut from 12 to 8 bits with its own shift
``s`` (0 to 4) before the coarse delay: ``t = sat(rnd(x, s), 8)``.
