#include "lumut/stimulus.hpp"

#include <cmath>

#include "lumut/dft.hpp"

namespace lumut {

namespace {

uint64_t mix(uint64_t z) {
    z += 0x9e3779b97f4a7c15ull;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

double uniform(uint64_t bits) { return (double(bits >> 11) + 1.0) * (1.0 / 9007199254740992.0); }

// two independent unit normals from one counter value
void gaussian_pair(uint64_t key, double& first, double& second) {
    const double u1 = uniform(mix(key));
    const double u2 = uniform(mix(key ^ 0x5851f42d4c957f2dull));
    const double radius = std::sqrt(-2.0 * std::log(u1));
    first = radius * std::cos(2 * M_PI * u2);
    second = radius * std::sin(2 * M_PI * u2);
}

}  // namespace

Stimulus::Stimulus(const StimulusConfig& config) : config_(config) {
    require(config.period_log2 >= 12 && config.period_log2 <= 24, "stimulus period out of range");
    const int64_t size = period();

    // positive frequencies only, so the inverse transform is the analytic signal
    spectrum_.assign(size, 0.0);
    for (int64_t f = 1; f < size / 2; ++f) {
        double re, im;
        gaussian_pair(mix(config.seed ^ 0xc0ffee0000000000ull) + uint64_t(f), re, im);
        spectrum_[f] = {re, im};
    }

    const auto reference = delayed(0.0);
    double power = 0;
    for (const auto& v : reference) power += std::norm(v);
    scale_ = 1.0 / std::sqrt(power / double(size));

    analytic_.resize(kInputs);
    for (int i = 0; i < kInputs; ++i) analytic_[i] = delayed(config.delay[i]);
}

std::vector<std::complex<double>> Stimulus::delayed(double delay) const {
    const int64_t size = period();
    std::vector<Complex> data(spectrum_);
    for (int64_t f = 1; f < size / 2; ++f) {
        // reduce the phase in turns first to keep it exact for large delays
        const double turns = std::fmod(double(f) * delay / double(size), 1.0);
        data[f] *= std::polar(1.0, -2 * M_PI * turns);
    }
    fft_double(data, true);
    for (auto& v : data) v *= scale_ / double(size);
    return data;
}

double Stimulus::lo_phase(int antenna, double sample) const {
    const LoDrift& lo = config_.lo[antenna];
    const double t = sample / double(kSampleRate);
    return lo.phase + lo.rate * t + 0.5 * lo.accel * t * t;
}

double Stimulus::noise(int input, int64_t index) const {
    const uint64_t pair = uint64_t(index >> 1);
    double first, second;
    gaussian_pair(mix(config_.seed) ^ mix(uint64_t(input) << 56 ^ pair), first, second);
    return (index & 1) ? second : first;
}

double Stimulus::common(int input, int64_t index) const {
    const int64_t size = period();
    const int64_t m = ((index % size) + size) % size;
    const double sign = config_.inverted ? -1.0 : 1.0;
    const double turns = std::fmod(sign * lo_phase(input / 2, double(index)), 1.0);
    return std::sqrt(2.0) * std::real(analytic_[input][m] * std::polar(1.0, -2 * M_PI * turns));
}

double Stimulus::common_gain() const { return std::pow(10.0, config_.common_db / 20.0); }

void Stimulus::generate(int input, int64_t first, int64_t count, int16_t* out, Parts parts) const {
    const double gain = common_gain();
    double pair[2] = {0, 0};
    for (int64_t n = 0; n < count; ++n) {
        const int64_t index = first + n;
        double value = 0;
        if (parts != Parts::Common) {
            // both normals of a pair are kept, so the pair is drawn once
            if (n == 0 || (index & 1) == 0)
                gaussian_pair(mix(config_.seed) ^ mix(uint64_t(input) << 56 ^ uint64_t(index >> 1)), pair[0], pair[1]);
            value += pair[index & 1];
        }
        if (parts != Parts::Noise) value += gain * common(input, index);
        const long word = std::lround(config_.noise_rms * value);
        out[n] = int16_t(word > 2047 ? 2047 : (word < -2048 ? -2048 : word));
    }
}

std::vector<double> Stimulus::aligned(double delay) const {
    const auto data = delayed(delay);
    std::vector<double> out(data.size());
    for (size_t m = 0; m < data.size(); ++m) out[m] = std::sqrt(2.0) * data[m].real();
    return out;
}

}  // namespace lumut
