#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "lumut/dft.hpp"
#include "lumut/scenario.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

namespace {

constexpr double kLimit = 0.02;
constexpr double kSpread = 0.9;
constexpr uint32_t kOneSecond = 29297;

struct Variant {
    std::string name;
    Scenario scenario;
    bool expect_pass = true;
};

struct Outcome {
    std::array<double, kInputs> recovered{};
    std::array<double, kInputs> error{};
    std::array<double, kInputs> coherence{};
    std::array<double, kInputs> amplitude{};
    uint32_t spectra = 0;
    bool frozen = false;
    double seconds = 0;
    std::string failure;
    double worst() const {
        double w = 0;
        for (double e : error) w = std::max(w, std::abs(e));
        return w;
    }
    // fringe stopping leaves every input at the same correlation amplitude
    double spread() const {
        double lo = 1e300, hi = 0;
        for (int i = 1; i < kInputs; ++i) lo = std::min(lo, amplitude[i]), hi = std::max(hi, amplitude[i]);
        return hi > 0 ? lo / hi : 0;
    }
    bool pass() const { return failure.empty() && frozen && worst() <= kLimit && spread() >= kSpread; }
};

Scenario base(uint32_t spectra) {
    Scenario s;
    s.stimulus.seed = 77;
    s.stimulus.noise_rms = 64;
    s.stimulus.common_db = -10;
    s.stimulus.period_log2 = 20;
    const double delays[kInputs] = {10.0, 12.37, 3.61, 25.02, 41.5, 7.93, 58.25, 33.3,
                                    19.71, 2.08, 47.44, 29.99, 14.56, 36.8, 52.13, 21.0};
    for (int i = 0; i < kInputs; ++i) s.stimulus.delay[i] = delays[i];
    const double rates[kAntennas] = {1.0, -1.0, 0.7, -0.3, 0.5, -0.8, 0.2, -0.6};
    for (int a = 0; a < kAntennas; ++a) s.stimulus.lo[a] = {0.11 * a, rates[a], a % 2 ? 0.1 : -0.1};
    s.delay_terms = false;
    s.registers.arm_second = 1;
    s.registers.calibration_beam = 0;
    s.registers.reference = 0;
    s.registers.shifts.fill(15);
    s.registers.integration_spectra = spectra;
    s.spectra = spectra;
    return s;
}

// delay of the cross spectrum by a zero-padded transform, then a golden-section search
double fit_delay(const std::array<Cplx, kBins>& cross, double& coherence, double& amplitude) {
    auto power = [&](double delay) {
        Complex sum = 0;
        for (int k = 1; k < kBins; ++k)
            sum += Complex(double(cross[k].re), double(cross[k].im)) * std::polar(1.0, 2 * M_PI * k * delay / kPoints);
        return std::abs(sum);
    };
    const int pad = 16;
    std::vector<Complex> lags(size_t(kPoints * pad));
    for (int k = 1; k < kBins; ++k) lags[size_t(k)] = Complex(double(cross[k].re), double(cross[k].im));
    fft_double(lags, true);
    size_t peak = 0;
    for (size_t m = 0; m < lags.size(); ++m)
        if (std::abs(lags[m]) > std::abs(lags[peak])) peak = m;
    double centre = double(peak) / pad;
    if (centre >= kPoints / 2) centre -= kPoints;

    double lo = centre - 1.0 / pad, hi = centre + 1.0 / pad;
    const double golden = (std::sqrt(5.0) - 1) / 2;
    for (int step = 0; step < 60; ++step) {
        const double a = hi - golden * (hi - lo), b = lo + golden * (hi - lo);
        (power(a) > power(b) ? hi : lo) = (power(a) > power(b) ? b : a);
    }
    const double delay = (lo + hi) / 2;
    double total = 0;
    for (int k = 1; k < kBins; ++k) total += std::hypot(double(cross[k].re), double(cross[k].im));
    coherence = power(delay) / total;
    amplitude = power(delay) / (kBins - 1);
    return delay;
}

Outcome run(Variant& v) {
    Outcome o;
    const auto start = std::chrono::steady_clock::now();
    try {
        Scenario& s = v.scenario;
        const Stimulus stimulus(s.stimulus);
        const uint64_t first = first_count(s.registers.arm_second);
        s.registers.bank = steering(s, first);
        s.registers.commit_count = first;
        s.registers.integration_start = first;
        Tile tile(s.registers);

        // samples are generated once and slid along by a spectrum
        auto windows = std::make_unique<SampleWindows>();
        auto result = std::make_unique<SpectrumResult>();
        sample_windows(stimulus, first, *windows);
        for (uint32_t n = 0; n < s.spectra; ++n) {
            const uint64_t count = first + n;
            if (n > 0)
                for (int i = 0; i < kInputs; ++i) {
                    auto& w = (*windows)[i];
                    std::memmove(w.data(), w.data() + kPoints, sizeof(int16_t) * (kWindow - kPoints));
                    stimulus.generate(i, int64_t(count) * kPoints, kPoints, w.data() + kWindow - kPoints);
                }
            tile.run(count, *windows, *result);
        }

        const Correlator& c = tile.correlator();
        o.spectra = c.spectra();
        o.frozen = c.frozen();
        const int ref = c.reference();
        for (int i = 0; i < kInputs; ++i) {
            const double delta = fit_delay(c.sum[i], o.coherence[i], o.amplitude[i]);
            o.amplitude[i] /= std::max<uint32_t>(1, o.spectra);
            o.recovered[i] = s.stimulus.delay[ref] + (i == ref ? 0.0 : delta);
            o.error[i] = o.recovered[i] - s.stimulus.delay[i];
        }
    } catch (const std::exception& e) {
        o.failure = e.what();
    }
    o.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return o;
}

std::string command_output(const char* command) {
    std::string out;
    if (FILE* pipe = popen(command, "r")) {
        char buffer[256];
        while (std::fgets(buffer, sizeof buffer, pipe)) out += buffer;
        pclose(pipe);
    }
    while (!out.empty() && (out.back() == '\n' || out.back() == ' ')) out.pop_back();
    return out;
}

}  // namespace

int main(int argc, char** argv) {
    int jobs = 1;
    uint32_t spectra = kOneSecond;
    std::string record, phasor = "model/src/phasor.cpp", only;
    for (int n = 1; n < argc; ++n) {
        if (!std::strcmp(argv[n], "--jobs") && n + 1 < argc) jobs = std::max(1, std::atoi(argv[++n]));
        else if (!std::strcmp(argv[n], "--record") && n + 1 < argc) record = argv[++n];
        else if (!std::strcmp(argv[n], "--phasor") && n + 1 < argc) phasor = argv[++n];
        else if (!std::strcmp(argv[n], "--spectra") && n + 1 < argc) spectra = uint32_t(std::atol(argv[++n]));
        else if (!std::strcmp(argv[n], "--only") && n + 1 < argc) only = argv[++n];
        else {
            std::fprintf(stderr, "usage: correlation [--jobs N] [--record FILE] [--phasor SOURCE] [--spectra N] [--only VARIANT]\n");
            return 2;
        }
    }

    std::vector<Variant> list;
    list.push_back({"drifting-lo", base(spectra)});
    list.push_back({"drifting-lo-inverted", base(spectra)});
    list.back().scenario.stimulus.inverted = list.back().scenario.registers.inverted = true;
    list.push_back({"control-no-lo-terms", base(spectra), false});
    list.back().scenario.lo_terms = false;

    if (!only.empty()) {
        std::vector<Variant> kept;
        for (auto& v : list)
            if (v.name == only) kept.push_back(v);
        list = kept;
        if (list.empty()) {
            std::fprintf(stderr, "correlation: no variant %s\n", only.c_str());
            return 2;
        }
    }

    std::vector<Outcome> outcomes(list.size());
    std::atomic<size_t> next{0};
    std::mutex print;
    std::vector<std::thread> workers;
    for (int w = 0; w < jobs; ++w)
        workers.emplace_back([&]() {
            for (size_t n; (n = next++) < list.size();) {
                outcomes[n] = run(list[n]);
                std::lock_guard<std::mutex> lock(print);
                const Outcome& o = outcomes[n];
                std::printf("%-22s %u spectra, worst error %.4f samples, amplitude spread %.3f, %.0f s, %s%s\n",
                            list[n].name.c_str(), o.spectra, o.worst(), o.spread(), o.seconds, o.pass() ? "pass" : "FAIL", o.failure.empty() ? "" : (" " + o.failure).c_str());
                for (int i = 0; i < kInputs; ++i)
                    std::printf("    input %2d programmed %8.4f recovered %9.4f error %+.4f coherence %.3f amplitude %.1f\n", i,
                                list[n].scenario.stimulus.delay[i], o.recovered[i], o.error[i], o.coherence[i], o.amplitude[i]);
                std::fflush(stdout);
            }
        });
    for (auto& w : workers) w.join();

    int wrong = 0;
    for (size_t n = 0; n < list.size(); ++n) wrong += outcomes[n].pass() != list[n].expect_pass;
    const bool full_length = spectra == kOneSecond;
    std::printf("%d unexpected outcomes%s\n", wrong, full_length ? "" : ", shortened run");

    if (!record.empty()) {
        FILE* f = std::fopen(record.c_str(), "w");
        if (!f) {
            std::fprintf(stderr, "correlation: cannot write %s\n", record.c_str());
            return 1;
        }
        const std::string head = command_output("git rev-parse HEAD 2>/dev/null");
        const bool dirty = !command_output("git status --porcelain -- model rtl/tables scripts/gen_pfb_coeffs.py scripts/gen_fft_twiddles.py 2>/dev/null | head -1").empty();
        std::fprintf(f, "# Model one-second correlation\n\n");
        std::fprintf(f, "The bit-exact model ran %u spectra from ADC words through the calibration correlator for each "
                        "variant below. Every input carries noise and the common component 10 dB below it at its "
                        "programmed delay, and every antenna has its own drifting LO phase. The calibration beam "
                        "(beam %d) carries the LO phase polynomials alone, so the programmed delays stay in the "
                        "correlation against reference input %d. The delay of each input is fitted to the phase "
                        "slope of its accumulated cross spectrum (bins 1 to 511) and added to the reference input's "
                        "programmed delay.\n\n",
                     spectra, list[0].scenario.registers.calibration_beam, list[0].scenario.registers.reference);
        std::fprintf(f, "Command: `make model-correlation`\n\n");
        std::fprintf(f, "Commit: `%s`%s\n\n", head.empty() ? "unknown" : head.c_str(),
                     dirty ? ", working tree with uncommitted model changes" : "");
        std::fprintf(f, "Phasor generator source: `%s`\n\n", phasor.c_str());
        std::fprintf(f, "| Variant | Spectra | Frozen | Worst error (samples) | Amplitude spread | Run time (s) | Expected | Result |\n");
        std::fprintf(f, "|---|---|---|---|---|---|---|---|\n");
        for (size_t n = 0; n < list.size(); ++n) {
            const Outcome& o = outcomes[n];
            std::fprintf(f, "| %s | %u | %s | %.4f | %.3f | %.0f | %s | %s |\n", list[n].name.c_str(), o.spectra,
                         o.frozen ? "yes" : "no", o.worst(), o.spread(), o.seconds,
                         list[n].expect_pass ? "within 0.02, spread 0.9" : "fails a criterion",
                         !o.failure.empty() ? ("error: " + o.failure).c_str()
                                            : (o.pass() == list[n].expect_pass ? "as expected" : "UNEXPECTED"));
        }
        for (size_t n = 0; n < list.size(); ++n) {
            std::fprintf(f, "\n## %s\n\n", list[n].name.c_str());
            std::fprintf(f, "| Input | Programmed (samples) | Recovered (samples) | Error (samples) | Coherence | Amplitude (LSB^2) |\n");
            std::fprintf(f, "|---|---|---|---|---|---|\n");
            for (int i = 0; i < kInputs; ++i)
                std::fprintf(f, "| %d | %.4f | %.4f | %+.4f | %.3f | %.1f |\n", i, list[n].scenario.stimulus.delay[i],
                             outcomes[n].recovered[i], outcomes[n].error[i], outcomes[n].coherence[i], outcomes[n].amplitude[i]);
        }
        std::fprintf(f, "\nThe reference input's delay is taken as known, so its own row is exact by construction. "
                        "Coherence is the magnitude of the fitted sum against the sum of magnitudes, and amplitude is "
                        "the fitted sum per spectrum and bin in units of the 8-bit cut. The amplitude spread is the "
                        "smallest amplitude of inputs 1 to 15 against the largest, and a variant passes when every "
                        "error is within 0.02 sample and the spread is at least 0.9. Without LO terms the "
                        "amplitude of inputs on other antennas than the reference falls with the LO rate difference, "
                        "and the delay fit loses precision but does not always fail, because a constant phase "
                        "does not move the fitted slope. Not covered by this run: delay polynomials in the "
                        "calibration beam, shifts other than 15, and integrations longer than one second.%s\n",
                     full_length ? "" : " This was a shortened run and does not stand for the one-second requirement.");
        std::fclose(f);
    }
    return wrong == 0 && full_length ? 0 : 1;
}
