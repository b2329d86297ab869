#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>

#include "lumut/fixed.hpp"
#include "lumut/phasor.hpp"

namespace lumut {

constexpr int kPoints = 1024;
constexpr int kTaps = 4;
constexpr int kMaxDelay = 255;
constexpr int kWindow = kTaps * kPoints + kMaxDelay;
constexpr int kFrames = 8;
constexpr int64_t kSampleRate = 30000000;

struct ModelError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

inline void require(bool ok, const std::string& what) {
    if (!ok) throw ModelError(what);
}

using Block = std::array<Cplx, kPoints>;

// timebase
uint64_t first_count(uint64_t pps_second);
int64_t first_offset(uint64_t pps_second);

int transient_cut(int sample, int shift);

// window[0] is sample (n-3)*1024 - 255 of the input, kWindow samples in all
void filter(const int16_t* window, int delay, int32_t* out);

// in place; position r of the result holds bin bitrev10(r)
void fft(Block& words);

// natural-order bin k of a bit-reversed FFT result
inline const Cplx& fft_bin(const Block& words, int k) { return words[bitrev(unsigned(k), 10)]; }

struct SplitPair {
    Cplx x, y;
};
SplitPair split(const Cplx& z, const Cplx& zm);

// split data of both polarizations for all antennas, [a][k]
struct Channels {
    std::array<std::array<Cplx, kBins>, kAntennas> x{}, y{};
    const Cplx& data(int a, int p, int k) const { return p ? y[a][k] : x[a][k]; }
};
void split_all(const std::array<Block, kAntennas>& spectra, Channels& out);

struct BeamWord {
    int re = 0;
    int im = 0;
    bool sat = false;
    uint16_t word() const { return uint16_t(((re & 0xff) << 8) | (im & 0xff)); }
};

using Gains = std::array<std::array<uint16_t, kBins>, kBeamPols>;  // [q][k]

struct Beams {
    std::array<std::array<BeamWord, kBins>, kBeamPols> y{};  // [q][k]
    std::array<std::array<Cplx, kBins>, kBeamPols> b{};      // before the gain, for analysis
    std::array<uint32_t, kBeamPols> saturations{};           // words with any saturation
};

Cplx lane_sum(const Channels& channels, const Weights& weights, int q, int k);
BeamWord requantize(const Cplx& sum, uint16_t gain, Cplx* before_gain = nullptr);
void beamform(const Channels& channels, const Weights& weights, const Gains& gains, Beams& out);

// weighted product of one input in the calibration beam
Cplx calibration_product(const Channels& channels, const Weights& weights, int beam, int input, int k);

class Correlator {
public:
    void configure(int beam, int reference, const std::array<int, kInputs>& shifts);
    void start(uint32_t spectra);
    void add(const Channels& channels, const Weights& weights);

    bool frozen() const { return done_ == target_; }
    uint32_t spectra() const { return done_; }
    int beam() const { return beam_; }
    int reference() const { return reference_; }

    // 36-bit accumulators, [i][k]
    std::array<std::array<Cplx, kBins>, kInputs> sum{};

    static Cplx cut(const Cplx& product, int shift);

private:
    int beam_ = 0;
    int reference_ = 0;
    std::array<int, kInputs> shifts_{};
    uint32_t target_ = 0;
    uint32_t done_ = 0;
};

}  // namespace lumut
