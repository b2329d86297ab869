#include "lumut/phasor.hpp"

#include <cmath>

namespace lumut {

namespace {

constexpr int kTableBits = 6;
constexpr int kTableSize = 1 << kTableBits;
constexpr int64_t kHalfPi = 3217;  // round(pi/2 * 2^11)
constexpr int kResidualLimit = 16;

struct SeedTables {
    std::array<uint32_t, kTableSize> sine{};
    std::array<int8_t, 64> cubic{};
    SeedTables() {
        for (int j = 0; j < kTableSize; ++j)
            sine[j] = uint32_t(std::llround(std::sin(M_PI / 2 * (j + 0.5) / kTableSize) * 16777216.0));
        // the angle reaches D >> 12 = -26..25 only, the rest stays zero
        for (int j = 6; j < 58; ++j) {
            const double mid = double((j - 32) * 4096 + 2048);
            cubic[j] = int8_t(std::llround(mid * mid * mid * std::ldexp(1.0, -46) / 6));
        }
    }
};

const SeedTables& tables() {
    static const SeedTables t;
    return t;
}

}  // namespace

uint32_t seed_table(int j) { return tables().sine[j]; }

int seed_cubic(int j) { return tables().cubic[j]; }

Cplx seed_fine(uint32_t theta) {
    const int quadrant = int(theta >> 30);
    const int index = int((theta >> 24) & (kTableSize - 1));
    const int64_t offset = int64_t(theta & 0xffffff) - 0x800000;

    // table point, units of 2^-24
    const int64_t s = tables().sine[index];
    const int64_t c = tables().sine[kTableSize - 1 - index];

    // angle from the table point, units of 2^-23 rad, and its sine
    const int64_t angle = rnd(offset * kHalfPi, 18);
    const int64_t sine_angle = angle - tables().cubic[((angle >> 12) + 32) & 63];

    // second-order terms on narrow fabric products
    const int64_t angle_short = rnd(angle, 7);
    const int64_t c_operand = sat(rnd((c << 3) - (s >> 14) * angle_short, 10), 18);
    const int64_t s_operand = sat(rnd((s << 3) + (c >> 14) * angle_short, 10), 18);

    // two multipliers, units of 2^-40
    const int64_t sine = (s << 16) + sine_angle * c_operand;
    const int64_t cosine = (c << 16) - sine_angle * s_operand;
    const int64_t sf = rnd(sine, 14), cf = rnd(cosine, 14);

    switch (quadrant) {
    case 0: return {cf, sf};
    case 1: return {-sf, cf};
    case 2: return {-cf, -sf};
    default: return {sf, -cf};
    }
}

Cplx PhasorGenerator::seed(uint32_t theta) {
    const Cplx fine = seed_fine(theta);
    return {rnd(fine.re, 4), rnd(fine.im, 4)};
}

Cplx phasor_step(int32_t delta, const PhasorKnobs& knobs) {
    const Cplx fine = seed_fine(uint32_t(delta));
    const int drop = 26 - knobs.e_frac_bits;
    const int64_t re = fine.re - (int64_t(1) << 26), im = fine.im;
    if (knobs.e_truncate) return {re >> drop, im >> drop};
    return {rnd(re, drop), rnd(im, drop)};
}

void phasor_states(uint32_t theta0, int32_t delta, int offset, const PhasorKnobs& knobs,
                   std::array<Cplx, kBins>& states) {
    const Cplx e = phasor_step(delta, knobs);
    const int scale = 16 + knobs.e_frac_bits - 22;
    const int64_t c = e.re, d_minus_c = e.im - e.re, d_plus_c = e.im + e.re;
    const int interval = knobs.reseed_interval;

    Cplx s = PhasorGenerator::seed(theta0);
    for (int k = 0; k < kBins; ++k) {
        if (k > 0 && k % interval == offset % interval)
            s = PhasorGenerator::seed(theta0 + uint32_t(k) * uint32_t(delta));
        states[k] = s;

        // s + s*e on three products
        const int64_t a = rnd(s.re, 6), b = rnd(s.im, 6);
        const int64_t k1 = c * (a + b), k2 = a * d_minus_c, k3 = b * d_plus_c;
        s.re += rnd(k1 - k3, scale);
        s.im += rnd(k1 + k2, scale);
    }
}

void PhasorGenerator::write_shadow(const PolyBank& bank) { shadow_ = bank; }

void PhasorGenerator::commit_at(uint64_t count) {
    commit_pending_ = true;
    commit_count_ = count;
}

void PhasorGenerator::set_inverted(bool inverted) { inverted_ = inverted; }

void PhasorGenerator::set_enable(int q, int a, bool on) {
    if (!enable_init_) {
        for (auto& row : enable_) row.fill(true);
        enable_init_ = true;
    }
    enable_[q][a] = on;
}

SpectrumPhase PhasorGenerator::evaluate(uint64_t count) {
    // a commit missed by the count takes effect at the next evaluation
    if (commit_pending_ && count >= commit_count_) {
        active_ = shadow_;
        state_ = shadow_.poly;
        have_active_ = true;
        commit_pending_ = false;
    }

    SpectrumPhase out;
    out.count = count;
    const __int128 unit = __int128(1) << 54;
    const __int128 limit = kResidualLimit * unit;
    for (int i = 0; i < kInputs; ++i) {
        __int128 sum = 0;
        for (int b = 0; b < kBeams; ++b) sum += state_[b][i].tau0;
        const __int128 mean = rnd128(sum, 56);
        const int64_t coarse = mean < 0 ? 0 : (mean > 255 ? 255 : int64_t(mean));
        if (mean != coarse) out.delay_limit = true;
        out.coarse[i] = uint8_t(coarse);

        for (int b = 0; b < kBeams; ++b) {
            __int128 residual = __int128(state_[b][i].tau0) - coarse * unit;
            if (residual > limit || residual < -limit) {
                out.delay_limit = true;
                residual = residual > limit ? limit : -limit;
            }
            out.delta[b][i] = int32_t(-rnd128(residual, 32));
            const uint32_t phase = uint32_t(rnd128(__int128(state_[b][i].phi0), 32));
            out.theta0[b][i] = inverted_ ? 0u - phase : phase;
        }
    }

    // forward differences, modulo 2^64
    for (auto& row : state_)
        for (auto& t : row) {
            t.tau0 = int64_t(uint64_t(t.tau0) + uint64_t(t.tau1));
            t.tau1 = int64_t(uint64_t(t.tau1) + uint64_t(t.tau2));
            t.phi0 += t.phi1;
            t.phi1 += t.phi2;
        }
    return out;
}

void PhasorGenerator::weights(const SpectrumPhase& phase, Weights& out) const {
    const PhasorKnobs knobs;
    std::array<Cplx, kBins> states;
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) {
            const int b = q / 2, i = 2 * a + q % 2;
            const bool on = !enable_init_ || enable_[q][a];
            phasor_states(phase.theta0[b][i], phase.delta[b][i], reseed_offset(q), knobs, states);
            for (int k = 0; k < kBins; ++k) {
                out.re[q][a][k] = on ? phasor_weight(states[k].re) : 0;
                out.im[q][a][k] = on ? phasor_weight(states[k].im) : 0;
            }
        }
}

}  // namespace lumut
