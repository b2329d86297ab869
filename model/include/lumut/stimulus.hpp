#pragma once

#include <array>
#include <complex>
#include <cstdint>
#include <vector>

#include "lumut/model.hpp"

namespace lumut {

struct LoDrift {
    double phase = 0;  // turns at the epoch
    double rate = 0;   // Hz
    double accel = 0;  // Hz/s
};

struct StimulusConfig {
    uint64_t seed = 1;
    double noise_rms = 64.0;  // ADC LSB
    double common_db = -10.0;
    int period_log2 = 20;
    std::array<double, kInputs> delay{};  // samples
    std::array<LoDrift, kAntennas> lo{};
    bool inverted = false;
};

enum class Parts { All, Noise, Common };

class Stimulus {
public:
    explicit Stimulus(const StimulusConfig& config);

    const StimulusConfig& config() const { return config_; }
    int64_t period() const { return int64_t(1) << config_.period_log2; }

    double lo_phase(int antenna, double sample) const;
    double noise(int input, int64_t index) const;
    double common(int input, int64_t index) const;

    // 12-bit ADC words
    void generate(int input, int64_t first, int64_t count, int16_t* out, Parts parts = Parts::All) const;

    // one period of the common component delayed by delay samples, no LO phase, unit variance
    std::vector<double> aligned(double delay) const;

    double common_gain() const;

private:
    std::vector<std::complex<double>> delayed(double delay) const;

    StimulusConfig config_;
    std::vector<std::complex<double>> spectrum_;
    std::vector<std::vector<std::complex<double>>> analytic_;
    double scale_ = 1.0;
};

}  // namespace lumut
