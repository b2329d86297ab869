#include "lumut/scenario.hpp"

#include <cmath>
#include <fstream>
#include <sstream>

namespace lumut {

namespace {

std::string context(const std::string& file, int line) { return file + ":" + std::to_string(line) + ": "; }

}  // namespace

int64_t to_q54(long double samples) { return int64_t(std::llround(samples * std::ldexp(1.0L, 54))); }

uint64_t to_q64(long double turns) {
    long double fraction = turns - std::floor(turns);
    const long double scaled = std::floor(fraction * std::ldexp(1.0L, 64) + 0.5L);
    return scaled >= std::ldexp(1.0L, 64) ? 0 : uint64_t(scaled);
}

double window_centre(uint64_t count, int delay) { return (double(count) - 1.0) * kPoints - 0.5 - delay; }

Scenario read_scenario(const std::string& file) {
    std::ifstream in(file);
    require(bool(in), "cannot open " + file);
    Scenario s;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        const auto hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        std::istringstream fields(text);
        std::string key;
        if (!(fields >> key)) continue;

        auto value = [&]() {
            double v;
            require(bool(fields >> v), context(file, line) + "missing value for " + key);
            return v;
        };
        auto index = [&](int limit) {
            const double v = value();
            require(v >= 0 && v < limit && v == std::floor(v), context(file, line) + "index out of range");
            return int(v);
        };

        if (key == "seed") s.stimulus.seed = uint64_t(value());
        else if (key == "noise_rms") s.stimulus.noise_rms = value();
        else if (key == "common_db") s.stimulus.common_db = value();
        else if (key == "period_log2") s.stimulus.period_log2 = int(value());
        else if (key == "inverted") s.stimulus.inverted = s.registers.inverted = value() != 0;
        else if (key == "register_inverted") s.registers.inverted = value() != 0;
        else if (key == "tile") s.registers.tile = uint16_t(value());
        else if (key == "arm_second") s.registers.arm_second = uint64_t(value());
        else if (key == "spectra") s.spectra = uint32_t(value());
        else if (key == "lo_terms") s.lo_terms = value() != 0;
        else if (key == "delay_terms") s.delay_terms = value() != 0;
        else if (key == "delay") {
            const int i = index(kInputs);
            s.stimulus.delay[i] = value();
        } else if (key == "lo") {
            const int a = index(kAntennas);
            s.stimulus.lo[a].phase = value();
            s.stimulus.lo[a].rate = value();
            s.stimulus.lo[a].accel = value();
        } else if (key == "beam") {
            const int b = index(kBeams);
            s.beam_delay[b] = value();
        } else if (key == "gain") {
            const double g = value();
            require(g >= 0 && g < 65536, context(file, line) + "gain out of range");
            for (auto& row : s.registers.gains) row.fill(uint16_t(g));
        } else if (key == "disable") {
            const int q = index(kBeamPols);
            const int a = index(kAntennas);
            s.registers.enable[q][a] = false;
        } else if (key == "calibration") {
            s.registers.calibration_beam = index(kBeams);
            s.registers.reference = index(kInputs);
            const double shift = value();
            require(shift >= 0 && shift <= 31, context(file, line) + "shift out of range");
            s.registers.shifts.fill(int(shift));
            s.registers.integration_spectra = uint32_t(value());
        } else {
            throw ModelError(context(file, line) + "unknown key " + key);
        }
        std::string extra;
        require(!(fields >> extra), context(file, line) + "unexpected field " + extra);
    }
    return s;
}

PolyBank steering(const Scenario& scenario, uint64_t start) {
    PolyBank bank;
    bank.start = start;
    const long double period = (long double)kPoints / kSampleRate;
    for (int i = 0; i < kInputs; ++i) {
        long double mean = 0;
        for (int b = 0; b < kBeams; ++b) mean += scenario.beam_delay[b] - scenario.stimulus.delay[i];
        mean /= kBeams;
        const int coarse = int(std::min(255.0L, std::max(0.0L, std::floor(mean + 0.5L))));
        const int a = i / 2;
        const LoDrift& lo = scenario.stimulus.lo[a];

        // phase at the window centre, as forward differences in spectrum count
        const long double t0 = window_centre(start, scenario.delay_terms ? coarse : 0) / (long double)kSampleRate;
        const long double phase = lo.phase + lo.rate * t0 + 0.5L * lo.accel * t0 * t0;
        const long double first = lo.rate * period + lo.accel * (t0 * period + 0.5L * period * period);
        const long double second = lo.accel * period * period;

        for (int b = 0; b < kBeams; ++b) {
            PolyTerms& t = bank.poly[b][i];
            if (scenario.delay_terms) t.tau0 = to_q54(scenario.beam_delay[b] - scenario.stimulus.delay[i]);
            if (scenario.lo_terms) {
                t.phi0 = to_q64(phase);
                t.phi1 = to_q64(first);
                t.phi2 = to_q64(second);
            }
        }
    }
    return bank;
}

void sample_windows(const Stimulus& stimulus, uint64_t count, SampleWindows& out, Parts parts) {
    const int64_t first = (int64_t(count) - 3) * kPoints - kMaxDelay;
    for (int i = 0; i < kInputs; ++i) stimulus.generate(i, first, kWindow, out[i].data(), parts);
}

}  // namespace lumut
