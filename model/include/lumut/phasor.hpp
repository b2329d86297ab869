#pragma once

#include <array>
#include <cstdint>

#include "lumut/fixed.hpp"

namespace lumut {

constexpr int kBeams = 4;
constexpr int kInputs = 16;
constexpr int kAntennas = 8;
constexpr int kBeamPols = 8;
constexpr int kBins = 512;

// forward-difference terms of one polynomial pair, formats in the data formats chapter
struct PolyTerms {
    int64_t tau0 = 0, tau1 = 0, tau2 = 0;
    uint64_t phi0 = 0, phi1 = 0, phi2 = 0;
};

struct PolyBank {
    std::array<std::array<PolyTerms, kInputs>, kBeams> poly{};  // [b][i]
    uint64_t start = 0;                                         // n_s
};

// result of one spectrum's polynomial evaluation
struct SpectrumPhase {
    uint64_t count = 0;
    std::array<uint8_t, kInputs> coarse{};                              // D_i
    std::array<std::array<int32_t, kInputs>, kBeams> delta{};           // Q0.32 turns per bin
    std::array<std::array<uint32_t, kInputs>, kBeams> theta0{};         // Q0.32 turns
    bool delay_limit = false;
};

struct Weights {
    // [q][a][k]
    std::array<std::array<std::array<int16_t, kBins>, kAntennas>, kBeamPols> re{};
    std::array<std::array<std::array<int16_t, kBins>, kAntennas>, kBeamPols> im{};
};

// recursion settings, the defaults are the hardware; the others exist for the error sweep
struct PhasorKnobs {
    int reseed_interval = 9;  // R
    int e_frac_bits = 20;     // fractional bits of e, at most 20
    bool e_truncate = false;  // truncate e instead of rounding it
};

// state (Q1.22) of one phasor for bins 0..511, reseeded at bins k = offset (mod R), k > 0
void phasor_states(uint32_t theta0, int32_t delta, int offset, const PhasorKnobs& knobs,
                   std::array<Cplx, kBins>& states);

// e of one phase step, units of 2^-20 with the default knobs
Cplx phasor_step(int32_t delta, const PhasorKnobs& knobs = PhasorKnobs());

// seed unit output before its final rounding, 26 fractional bits
Cplx seed_fine(uint32_t theta);

// quarter-wave sine table, sin(pi/2 * (j + 0.5) / 64) with 24 fractional bits
uint32_t seed_table(int j);

// third-order correction of the seed angle, indexed by angle >> 12 (offset 32)
int seed_cubic(int j);

// reseed offset of lanes q, so that one lane is reseeded per cycle
inline int reseed_offset(int q) { return q + 1; }

// weight of a state, Q0.15
inline int16_t phasor_weight(int64_t state) { return int16_t(sat(rnd(state, 7), 16)); }

class PhasorGenerator {
public:
    // host writes the shadow bank, then names the count at which it takes effect
    void write_shadow(const PolyBank& bank);
    void commit_at(uint64_t count);
    void set_inverted(bool inverted);
    void set_enable(int q, int a, bool on);

    // must be called for consecutive counts once running
    SpectrumPhase evaluate(uint64_t count);

    // bit-exact weights of one evaluated spectrum
    void weights(const SpectrumPhase& phase, Weights& out) const;

    // exact phasor of a 32-bit phase as the seed unit produces it (state format)
    static Cplx seed(uint32_t theta);

private:
    PolyBank active_{}, shadow_{};
    bool have_active_ = false, commit_pending_ = false;
    uint64_t commit_count_ = 0;
    std::array<std::array<PolyTerms, kInputs>, kBeams> state_{};
    bool inverted_ = false;
    std::array<std::array<bool, kAntennas>, kBeamPols> enable_{};
    bool enable_init_ = false;
};

}  // namespace lumut
