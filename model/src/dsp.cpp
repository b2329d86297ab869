#include <cstdlib>

#include "lumut/model.hpp"
#include "lumut/tables.hpp"

namespace lumut {

uint64_t first_count(uint64_t pps_second) {
    return (pps_second * kSampleRate + kPoints - 1) / kPoints;
}

int64_t first_offset(uint64_t pps_second) {
    return int64_t(first_count(pps_second) * kPoints - pps_second * kSampleRate);
}

int transient_cut(int sample, int shift) {
    require(shift >= 0 && shift <= 4, "transient shift out of range");
    return int(sat(rnd(sample, shift), 8));
}

void filter(const int16_t* window, int delay, int32_t* out) {
    require(delay >= 0 && delay <= kMaxDelay, "coarse delay out of range");
    const auto& h = tables().coeffs;
    const int16_t* base = window + kMaxDelay - delay;
    for (int j = 0; j < kPoints; ++j) {
        int64_t acc = 0;
        for (int t = 0; t < kTaps; ++t) acc += int64_t(h[t * kPoints + j]) * base[t * kPoints + j];
        out[j] = int32_t(sat(rnd(acc, 13), 18));
    }
}

namespace {

void check18(const Cplx& z, int stage) {
    if (saturates(z.re, 18) || saturates(z.im, 18))
        throw ModelError("fft word exceeds 18 bits at stage " + std::to_string(stage));
}

}  // namespace

void fft(Block& w) {
    const auto& twiddles = tables().twiddles;
    for (int s = 0; s < 10; ++s) {
        const int span = 512 >> s;
        const int shift = s == 0 ? 0 : 1;

        // -j on the fourth quarter
        if (s & 1) {
            for (int g = 0; g < kPoints; g += 4 * span)
                for (int m = 3 * span; m < 4 * span; ++m) {
                    Cplx& z = w[g + m];
                    const int64_t re = z.re;
                    z.re = z.im;
                    z.im = -re;
                    check18(z, s);
                }
        }

        // butterflies
        for (int g = 0; g < kPoints; g += 2 * span)
            for (int m = 0; m < span; ++m) {
                Cplx& a = w[g + m];
                Cplx& b = w[g + m + span];
                const Cplx u{a.re + b.re, a.im + b.im};
                const Cplx v{a.re - b.re, a.im - b.im};
                a = {rnd(u.re, shift), rnd(u.im, shift)};
                b = {rnd(v.re, shift), rnd(v.im, shift)};
                check18(a, s);
                check18(b, s);
            }

        // twiddles
        if ((s & 1) && s < 9) {
            const auto& table = twiddles[(s - 1) / 2];
            const int size = 4 * span;
            for (int r = 0; r < kPoints; ++r) {
                const Twiddle& t = table[r % size];
                Cplx& z = w[r];
                const int64_t re = z.re * t.re - z.im * t.im;
                const int64_t im = z.re * t.im + z.im * t.re;
                z = {rnd(re, 16), rnd(im, 16)};
                check18(z, s);
            }
        }
    }
}

SplitPair split(const Cplx& z, const Cplx& zm) {
    SplitPair out;
    out.x = {sat(rnd(z.re + zm.re, 2), 17), sat(rnd(z.im - zm.im, 2), 17)};
    out.y = {sat(rnd(z.im + zm.im, 2), 17), sat(rnd(zm.re - z.re, 2), 17)};
    return out;
}

void split_all(const std::array<Block, kAntennas>& spectra, Channels& out) {
    for (int a = 0; a < kAntennas; ++a)
        for (int k = 0; k < kBins; ++k) {
            const SplitPair pair = split(fft_bin(spectra[a], k), fft_bin(spectra[a], (kPoints - k) % kPoints));
            out.x[a][k] = pair.x;
            out.y[a][k] = pair.y;
        }
}

Cplx lane_sum(const Channels& channels, const Weights& weights, int q, int k) {
    const int p = q & 1;
    Cplx sum;
    for (int a = 0; a < kAntennas; ++a) {
        const Cplx& d = channels.data(a, p, k);
        const int64_t wr = weights.re[q][a][k];
        const int64_t wi = weights.im[q][a][k];
        sum.re += d.re * wr - d.im * wi;
        sum.im += d.re * wi + d.im * wr;
    }
    return sum;
}

BeamWord requantize(const Cplx& sum, uint16_t gain, Cplx* before_gain) {
    BeamWord out;
    const int64_t br = rnd(sum.re, 12);
    const int64_t bi = rnd(sum.im, 12);
    const Cplx b{sat(br, 18), sat(bi, 18)};
    out.sat = b.re != br || b.im != bi;
    if (before_gain) *before_gain = b;

    const int64_t yr = rnd(b.re * int64_t(gain), 14);
    const int64_t yi = rnd(b.im * int64_t(gain), 14);
    out.re = int(sat(yr, 8));
    out.im = int(sat(yi, 8));
    out.sat = out.sat || out.re != yr || out.im != yi;
    return out;
}

void beamform(const Channels& channels, const Weights& weights, const Gains& gains, Beams& out) {
    out.saturations.fill(0);
    for (int k = 0; k < kBins; ++k)
        for (int q = 0; q < kBeamPols; ++q) {
            const BeamWord word = requantize(lane_sum(channels, weights, q, k), gains[q][k], &out.b[q][k]);
            out.y[q][k] = word;
            out.saturations[q] += word.sat;
        }
}

Cplx calibration_product(const Channels& channels, const Weights& weights, int beam, int input, int k) {
    const int a = input / 2;
    const int p = input % 2;
    const int q = 2 * beam + p;
    const Cplx& d = channels.data(a, p, k);
    const int64_t wr = weights.re[q][a][k];
    const int64_t wi = weights.im[q][a][k];
    return {d.re * wr - d.im * wi, d.re * wi + d.im * wr};
}

void Correlator::configure(int beam, int reference, const std::array<int, kInputs>& shifts) {
    require(beam >= 0 && beam < kBeams, "calibration beam out of range");
    require(reference >= 0 && reference < kInputs, "reference input out of range");
    for (int s : shifts) require(s >= 0 && s <= 31, "correlator shift out of range");
    beam_ = beam;
    reference_ = reference;
    shifts_ = shifts;
}

void Correlator::start(uint32_t spectra) {
    target_ = spectra;
    done_ = 0;
}

Cplx Correlator::cut(const Cplx& product, int shift) {
    return {sat(rnd(product.re, shift), 8), sat(rnd(product.im, shift), 8)};
}

void Correlator::add(const Channels& channels, const Weights& weights) {
    if (frozen()) return;
    const int64_t limit = int64_t(1) << 35;
    for (int k = 0; k < kBins; ++k) {
        const Cplx ref = cut(calibration_product(channels, weights, beam_, reference_, k), shifts_[reference_]);
        for (int i = 0; i < kInputs; ++i) {
            const Cplx c = cut(calibration_product(channels, weights, beam_, i, k), shifts_[i]);
            const int64_t re = c.re * ref.re + c.im * ref.im;
            const int64_t im = c.im * ref.re - c.re * ref.im;
            Cplx& s = sum[i][k];
            s = done_ == 0 ? Cplx{re, im} : Cplx{s.re + re, s.im + im};
            require(s.re >= -limit && s.re < limit && s.im >= -limit && s.im < limit,
                    "correlator accumulator exceeds 36 bits");
        }
    }
    ++done_;
}

}  // namespace lumut
