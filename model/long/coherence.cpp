#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <mutex>
#include <random>
#include <string>
#include <thread>
#include <vector>

#include "lumut/dft.hpp"
#include "lumut/scenario.hpp"
#include "lumut/tables.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

namespace {

constexpr double kLimit = 0.1;
constexpr uint32_t kSpectra = 32;
constexpr double kCentre = 300.0;

struct Case {
    std::string name;
    std::string group;
    Scenario scenario;
    bool expect_pass = true;
};

struct Outcome {
    double loss_b = 0;  // worst over beam-pols, dB
    double loss_y = 0;
    double phase = 0;   // worst phase of the projection, degrees
    int coarse_min = 999, coarse_max = -1;
    double residual = 0;
    double rate = 0;
    int limit_spectra = 0;
    uint32_t saturations = 0;
    std::string error;
    bool pass() const { return error.empty() && loss_b <= kLimit && loss_y <= kLimit; }
};

Scenario base(std::mt19937_64& rng, double rate) {
    Scenario s;
    s.stimulus.seed = rng();
    s.stimulus.noise_rms = 64;
    s.stimulus.common_db = -10;
    s.stimulus.period_log2 = 18;
    std::uniform_real_distribution<double> unit(-1, 1);
    for (auto& lo : s.stimulus.lo) lo = {0.5 + 0.5 * unit(rng), rate * unit(rng), 0.05 * unit(rng)};
    s.registers.arm_second = 1;
    for (auto& row : s.registers.gains) row.fill(540);
    s.spectra = kSpectra;
    return s;
}

void place(Scenario& s, const std::array<int, kInputs>& coarse, const std::array<double, kInputs>& fraction,
           const std::array<double, kBeams>& spread) {
    for (int i = 0; i < kInputs; ++i) s.stimulus.delay[i] = kCentre - coarse[i] - fraction[i];
    for (int b = 0; b < kBeams; ++b) s.beam_delay[b] = kCentre + spread[b];
}

std::vector<Case> cases() {
    std::vector<Case> list;
    std::mt19937_64 rng(31);
    std::uniform_real_distribution<double> fraction(-0.45, 0.45);

    // every coarse delay from 0 to 255, sixteen per case
    for (int c = 0; c < 16; ++c) {
        Case k{"coarse-" + std::to_string(c), "coarse", base(rng, 1.0)};
        std::array<int, kInputs> coarse;
        std::array<double, kInputs> frac;
        for (int i = 0; i < kInputs; ++i) coarse[i] = 16 * c + (5 * i + c) % 16, frac[i] = fraction(rng);
        place(k.scenario, coarse, frac, {-3, -1, 1, 3});
        list.push_back(k);
    }

    // residuals at the limit over the coarse range
    std::array<int, kInputs> spread_coarse;
    for (int i = 0; i < kInputs; ++i) spread_coarse[i] = 17 * i;
    const std::array<std::array<double, kBeams>, 4> spreads = {{
        {-15.9, -5.3, 5.3, 15.9}, {-16, -16, 16, 16}, {16, 16, -16, -16}, {-12, 4, 4, 4}}};
    for (size_t n = 0; n < spreads.size(); ++n) {
        Case k{"residual-" + std::to_string(n), "residual", base(rng, 1.0)};
        place(k.scenario, spread_coarse, {}, spreads[n]);
        list.push_back(k);
    }

    // fringe rates
    auto random_coarse = [&](Scenario& s, double spread) {
        std::array<int, kInputs> coarse;
        std::array<double, kInputs> frac;
        for (int i = 0; i < kInputs; ++i) coarse[i] = int(rng() % 256), frac[i] = fraction(rng);
        place(s, coarse, frac, {-spread, -spread / 3, spread / 3, spread});
    };
    {
        Case k{"fringe-alternate", "fringe", base(rng, 0)};
        for (int a = 0; a < kAntennas; ++a) k.scenario.stimulus.lo[a] = {0.1 * a, a % 2 ? -1.0 : 1.0, a % 2 ? 0.5 : -0.5};
        random_coarse(k.scenario, 8);
        list.push_back(k);
    }
    {
        Case k{"fringe-positive", "fringe", base(rng, 0)};
        for (int a = 0; a < kAntennas; ++a) k.scenario.stimulus.lo[a] = {0.3 * a, 1.0, 0};
        random_coarse(k.scenario, 8);
        list.push_back(k);
    }
    {
        Case k{"fringe-5hz", "fringe", base(rng, 5.0)};
        for (int a = 0; a < kAntennas; ++a) k.scenario.stimulus.lo[a].rate = a % 2 ? -5.0 : 5.0;
        random_coarse(k.scenario, 8);
        list.push_back(k);
    }
    {
        Case k{"fringe-none", "fringe", base(rng, 0)};
        random_coarse(k.scenario, 8);
        list.push_back(k);
    }

    // spectrally inverted band
    {
        Case k{"inverted", "inversion", base(rng, 1.0)};
        k.scenario.stimulus.inverted = k.scenario.registers.inverted = true;
        random_coarse(k.scenario, 8);
        list.push_back(k);
    }
    {
        Case k{"inverted-residual", "inversion", base(rng, 1.0)};
        k.scenario.stimulus.inverted = k.scenario.registers.inverted = true;
        place(k.scenario, spread_coarse, {}, spreads[0]);
        list.push_back(k);
    }

    // controls that must lose coherence
    {
        Case k{"control-inversion-unset", "control", base(rng, 1.0)};
        k.scenario.stimulus.inverted = true;
        random_coarse(k.scenario, 8);
        k.expect_pass = false;
        list.push_back(k);
    }
    {
        Case k{"control-beyond-limit", "control", base(rng, 1.0)};
        place(k.scenario, spread_coarse, {}, {-24, -24, 24, 24});
        k.expect_pass = false;
        list.push_back(k);
    }
    {
        Case k{"control-no-lo-terms", "control", base(rng, 1.0)};
        k.scenario.lo_terms = false;
        random_coarse(k.scenario, 8);
        k.expect_pass = false;
        list.push_back(k);
    }
    return list;
}

// ideal beam of the common component: exact delay, no LO phase, unit weights
void ideal_beam(const std::vector<double>& common, uint64_t count, double scale, std::vector<Complex>& out) {
    const auto& h = tables().coeffs;
    const int64_t period = int64_t(common.size());
    std::vector<Complex> v(kPoints);
    for (int j = 0; j < kPoints; ++j) {
        double acc = 0;
        for (int t = 0; t < kTaps; ++t) {
            const int64_t m = ((int64_t(count) - 3 + t) * kPoints + j) % period;
            acc += h[t * kPoints + j] * common[size_t(m)];
        }
        v[j] = scale * acc / 8192.0;
    }
    fft_double(v);
    out.resize(kBins);
    for (int k = 0; k < kBins; ++k) out[k] = 64.0 * v[k] / 1024.0;
}

Outcome run(Case& c) {
    Outcome o;
    try {
        Scenario& s = c.scenario;
        const Stimulus stimulus(s.stimulus);
        const uint64_t first = first_count(s.registers.arm_second);
        s.registers.bank = steering(s, first);
        s.registers.commit_count = first;
        Tile full(s.registers), noise(s.registers);

        std::array<std::vector<double>, kBeams> aligned;
        for (int b = 0; b < kBeams; ++b) aligned[b] = stimulus.aligned(s.beam_delay[b]);
        const double scale = s.stimulus.noise_rms * stimulus.common_gain();

        std::array<Complex, kBeamPols> cross_b{}, cross_y{};
        std::array<double, kBeamPols> power_b{}, power_y{};
        auto windows = std::make_unique<SampleWindows>();
        auto with = std::make_unique<SpectrumResult>();
        auto without = std::make_unique<SpectrumResult>();
        std::vector<Complex> ideal;
        for (uint32_t n = 0; n < s.spectra; ++n) {
            const uint64_t count = first + n;
            sample_windows(stimulus, count, *windows, Parts::All);
            full.run(count, *windows, *with);
            sample_windows(stimulus, count, *windows, Parts::Noise);
            noise.run(count, *windows, *without);

            for (int i = 0; i < kInputs; ++i) {
                o.coarse_min = std::min(o.coarse_min, int(with->phase.coarse[i]));
                o.coarse_max = std::max(o.coarse_max, int(with->phase.coarse[i]));
                for (int b = 0; b < kBeams; ++b)
                    o.residual = std::max(o.residual, std::abs(double(with->phase.delta[b][i])) / 4194304.0);
            }
            o.limit_spectra += with->phase.delay_limit;
            for (auto count_q : with->beams.saturations) o.saturations += count_q;

            for (int b = 0; b < kBeams; ++b) {
                ideal_beam(aligned[b], count, scale, ideal);
                for (int p = 0; p < 2; ++p) {
                    const int q = 2 * b + p;
                    for (int k = 0; k < kBins; ++k) {
                        const Cplx& bf = with->beams.b[q][k];
                        const Cplx& bn = without->beams.b[q][k];
                        const Complex diff_b(double(bf.re - bn.re), double(bf.im - bn.im));
                        const BeamWord& yf = with->beams.y[q][k];
                        const BeamWord& yn = without->beams.y[q][k];
                        const Complex diff_y(double(yf.re - yn.re), double(yf.im - yn.im));
                        const Complex ideal_y = ideal[k] * double(s.registers.gains[q][k]) / 16384.0;
                        cross_b[q] += diff_b * std::conj(ideal[k]);
                        power_b[q] += std::norm(ideal[k]);
                        cross_y[q] += diff_y * std::conj(ideal_y);
                        power_y[q] += std::norm(ideal_y);
                    }
                }
            }
        }
        for (int q = 0; q < kBeamPols; ++q) {
            const Complex rho_b = cross_b[q] / power_b[q];
            const Complex rho_y = cross_y[q] / power_y[q];
            o.loss_b = std::max(o.loss_b, -10 * std::log10(std::norm(rho_b)));
            o.loss_y = std::max(o.loss_y, -10 * std::log10(std::norm(rho_y)));
            o.phase = std::max(o.phase, std::abs(std::arg(rho_b)) * 180 / M_PI);
        }
        for (const auto& lo : s.stimulus.lo) o.rate = std::max(o.rate, std::abs(lo.rate));
    } catch (const std::exception& e) {
        o.error = e.what();
    }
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
    std::string record, phasor = "model/src/phasor.cpp", only;
    for (int n = 1; n < argc; ++n) {
        if (!std::strcmp(argv[n], "--jobs") && n + 1 < argc) jobs = std::max(1, std::atoi(argv[++n]));
        else if (!std::strcmp(argv[n], "--record") && n + 1 < argc) record = argv[++n];
        else if (!std::strcmp(argv[n], "--phasor") && n + 1 < argc) phasor = argv[++n];
        else if (!std::strcmp(argv[n], "--only") && n + 1 < argc) only = argv[++n];
        else {
            std::fprintf(stderr, "usage: coherence [--jobs N] [--record FILE] [--phasor SOURCE] [--only CASE]\n");
            return 2;
        }
    }

    std::vector<Case> list = cases();
    if (!only.empty()) {
        std::vector<Case> kept;
        for (auto& c : list)
            if (c.name == only) kept.push_back(c);
        list = kept;
        if (list.empty()) {
            std::fprintf(stderr, "coherence: no case %s\n", only.c_str());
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
                std::printf("%-24s coarse %3d..%3d residual %6.2f loss %.4f dB (beam) %.4f dB (8-bit) phase %.3f deg limit %d sat %u %s%s\n",
                            list[n].name.c_str(), o.coarse_min, o.coarse_max, o.residual, o.loss_b, o.loss_y, o.phase,
                            o.limit_spectra, o.saturations, o.pass() ? "pass" : "FAIL", o.error.empty() ? "" : (" " + o.error).c_str());
                std::fflush(stdout);
            }
        });
    for (auto& w : workers) w.join();

    int wrong = 0;
    double worst_b = 0, worst_y = 0;
    std::array<int, 256> covered{};
    for (size_t n = 0; n < list.size(); ++n) {
        const bool pass = outcomes[n].pass();
        if (pass != list[n].expect_pass) ++wrong;
        if (list[n].expect_pass) {
            worst_b = std::max(worst_b, outcomes[n].loss_b);
            worst_y = std::max(worst_y, outcomes[n].loss_y);
            for (int i = 0; i < kInputs; ++i)
                if (list[n].group == "coarse") covered[size_t(std::lround(kCentre - list[n].scenario.stimulus.delay[i]))] = 1;
        }
    }
    int coverage = 0;
    for (int v : covered) coverage += v;
    const bool full_coverage = only.empty() ? coverage == 256 : true;
    std::printf("worst loss %.4f dB at the beam, %.4f dB at the 8-bit output, %d coarse values, %d unexpected outcomes\n",
                worst_b, worst_y, coverage, wrong);

    if (!record.empty()) {
        FILE* f = std::fopen(record.c_str(), "w");
        if (!f) {
            std::fprintf(stderr, "coherence: cannot write %s\n", record.c_str());
            return 1;
        }
        std::fprintf(f, "# Model coherence sweep\n\n");
        std::fprintf(f, "The bit-exact model ran from ADC words to beams for every case below, %u spectra each, "
                        "once with noise plus the common component 10 dB below it and once with the same noise alone. "
                        "The difference of the two runs is projected on the ideal beam of the common component "
                        "(exact delay, no LO phase, unit weights), and the loss is the power of that projection "
                        "against the ideal. The method and the cases are defined in the model manual, "
                        "section Long runs.\n\n", kSpectra);
        const std::string head = command_output("git rev-parse HEAD 2>/dev/null");
        const bool dirty = !command_output("git status --porcelain -- model rtl/tables scripts/gen_pfb_coeffs.py scripts/gen_fft_twiddles.py 2>/dev/null | head -1").empty();
        std::fprintf(f, "Command: `make model-coherence`\n\n");
        std::fprintf(f, "Commit: `%s`%s\n\n", head.empty() ? "unknown" : head.c_str(),
                     dirty ? ", working tree with uncommitted model changes" : "");
        std::fprintf(f, "Phasor generator source: `%s`\n\n", phasor.c_str());
        std::fprintf(f, "| Case | Coarse delays | Max residual (samples) | Max fringe rate (Hz) | Inverted | Loss, beam (dB) | Loss, 8-bit (dB) | Phase (deg) | Limit flag | Saturated words | Expected | Result |\n");
        std::fprintf(f, "|---|---|---|---|---|---|---|---|---|---|---|---|\n");
        for (size_t n = 0; n < list.size(); ++n) {
            const Outcome& o = outcomes[n];
            const Scenario& s = list[n].scenario;
            std::fprintf(f, "| %s | %d to %d | %.2f | %.2f | %s | %.4f | %.4f | %.3f | %d | %u | %s | %s |\n",
                         list[n].name.c_str(), o.coarse_min, o.coarse_max, o.residual, o.rate,
                         s.stimulus.inverted ? (s.registers.inverted ? "yes" : "stimulus only") : "no", o.loss_b, o.loss_y,
                         o.phase, o.limit_spectra, o.saturations, list[n].expect_pass ? "within 0.1 dB" : "loss",
                         o.error.empty() ? (o.pass() == list[n].expect_pass ? "as expected" : "UNEXPECTED")
                                         : ("error: " + o.error).c_str());
        }
        std::fprintf(f, "\nWorst loss of the cases that must pass: %.4f dB at the beam (before the gain) and %.4f dB "
                        "at the 8-bit output, against the specification's limit of 0.1 dB. The coarse cases covered "
                        "%d of the 256 coarse delays. %s\n",
                     worst_b, worst_y, coverage,
                     wrong == 0 && full_coverage ? "Every case ended as expected." : "Some cases did not end as expected.");
        std::fprintf(f, "\nThe three control cases are expected to lose coherence and show that the measurement "
                        "detects a wrong LO sign, a residual beyond the limit and missing LO terms. Not covered by "
                        "this run: delay rates (tau1 and tau2 are zero, so no coarse delay changes within a case), "
                        "gains other than 540, and saturation in the requantizer.\n");
        std::fclose(f);
    }
    return wrong == 0 && full_coverage ? 0 : 1;
}
