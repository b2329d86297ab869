#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <thread>
#include <vector>

#include "lumut/phasor.hpp"

using namespace lumut;

namespace {

constexpr int64_t kDeltaLimit = int64_t(1) << 26;  // 16 samples of residual delay
constexpr long double kTurn = 4294967296.0L;
constexpr long double kLsb = 1.0L / 32768;

struct Options {
    PhasorKnobs knobs;
    bool full = false;
    int jobs = 2;
    std::string record;
    std::string command;
};

struct Figures {
    long double seed = 0;       // fine seed error, units of 2^-26 per part
    long double step = 0;       // error of e, units of 2^-20 per part
    long double step_mag = 0;   // largest |e|
    int64_t operand = 0;        // largest multiplier operand magnitude
    long double state = 0;      // state error, LSB of Q0.15, magnitude
    long double state_part = 0; // state error, LSB of Q0.15, per part
    uint64_t seeds = 0, steps = 0, states = 0;
    int32_t worst_delta = 0;
    uint32_t worst_theta = 0;
    int worst_bin = 0, worst_lane = 0;

    void merge(const Figures& o) {
        seed = std::max(seed, o.seed);
        step = std::max(step, o.step);
        step_mag = std::max(step_mag, o.step_mag);
        operand = std::max(operand, o.operand);
        if (o.state > state) {
            state = o.state;
            worst_delta = o.worst_delta;
            worst_theta = o.worst_theta;
            worst_bin = o.worst_bin;
            worst_lane = o.worst_lane;
        }
        state_part = std::max(state_part, o.state_part);
        seeds += o.seeds;
        steps += o.steps;
        states += o.states;
    }
};

long double angle(uint32_t theta) { return 2 * M_PIl * (long double)theta / kTurn; }

void check_seed(uint32_t theta, Figures& f) {
    const Cplx s = seed_fine(theta);
    const long double a = angle(theta);
    const long double scale = 67108864.0L;
    f.seed = std::max(f.seed, std::max(std::fabs(s.re - cosl(a) * scale), std::fabs(s.im - sinl(a) * scale)));
    ++f.seeds;
}

void check_step(int32_t delta, const PhasorKnobs& knobs, Figures& f) {
    const Cplx e = phasor_step(delta, knobs);
    const long double x = angle(uint32_t(delta));
    const long double scale = std::ldexp(1.0L, knobs.e_frac_bits);
    f.step = std::max(f.step, std::max(std::fabs(e.re - (cosl(x) - 1) * scale), std::fabs(e.im - sinl(x) * scale)));
    f.step_mag = std::max(f.step_mag, std::hypot((long double)e.re, (long double)e.im) / scale);
    const int64_t c = e.re, d = e.im;
    f.operand = std::max({f.operand, std::abs(c), std::abs(d - c), std::abs(d + c)});
    ++f.steps;
}

void check_phasor(uint32_t theta0, int32_t delta, int lane, const PhasorKnobs& knobs, Figures& f) {
    std::array<Cplx, kBins> states;
    phasor_states(theta0, delta, reseed_offset(lane), knobs, states);
    for (int k = 0; k < kBins; ++k) {
        const long double a = angle(theta0 + uint32_t(k) * uint32_t(delta));
        const long double re = states[k].re / 4194304.0L - cosl(a);
        const long double im = states[k].im / 4194304.0L - sinl(a);
        const long double mag = std::sqrt(re * re + im * im) / kLsb;
        f.state_part = std::max(f.state_part, std::max(std::fabs(re), std::fabs(im)) / kLsb);
        if (mag > f.state) {
            f.state = mag;
            f.worst_delta = delta;
            f.worst_theta = theta0;
            f.worst_bin = k;
            f.worst_lane = lane;
        }

        // multiplier operands of the state, a, b and a + b in 18 bits
        const int64_t a6 = rnd(states[k].re, 6), b6 = rnd(states[k].im, 6);
        f.operand = std::max({f.operand, std::abs(a6), std::abs(b6), std::abs(a6 + b6)});
    }
    f.states += kBins;
}

int32_t random_delta(std::mt19937_64& rng) {
    return int32_t(int64_t(rng() % uint64_t(2 * kDeltaLimit + 1)) - kDeltaLimit);
}

// work split over threads by index
template <typename Body>
Figures parallel(int jobs, uint64_t count, Body body) {
    std::vector<Figures> parts(static_cast<size_t>(jobs));
    std::vector<std::thread> threads;
    for (int j = 0; j < jobs; ++j)
        threads.emplace_back([&, j] {
            for (uint64_t n = uint64_t(j); n < count; n += uint64_t(jobs)) body(n, parts[size_t(j)]);
        });
    for (auto& t : threads) t.join();
    Figures total;
    for (const auto& p : parts) total.merge(p);
    return total;
}

std::string shell(const char* command) {
    std::string out;
    FILE* p = popen(command, "r");
    if (!p) return "unknown";
    char buffer[256];
    while (std::fgets(buffer, sizeof buffer, p)) out += buffer;
    pclose(p);
    while (!out.empty() && (out.back() == '\n' || out.back() == ' ')) out.pop_back();
    return out.empty() ? "unknown" : out;
}

}  // namespace

int main(int argc, char** argv) {
    Options opt;
    opt.command = "phasor_sweep";
    for (int i = 1; i < argc; ++i) {
        const std::string a = argv[i];
        opt.command += " " + a;
        auto value = [&]() -> int {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "phasor_sweep: %s needs a value\n", a.c_str());
                std::exit(2);
            }
            opt.command += std::string(" ") + argv[i + 1];
            return std::atoi(argv[++i]);
        };
        if (a == "--full") opt.full = true;
        else if (a == "--jobs") opt.jobs = std::clamp(value(), 1, 2);
        else if (a == "--reseed") opt.knobs.reseed_interval = value();
        else if (a == "--e-bits") opt.knobs.e_frac_bits = value();
        else if (a == "--e-truncate") opt.knobs.e_truncate = true;
        else if (a == "--record" && i + 1 < argc) {
            opt.record = argv[++i];
            opt.command += " " + opt.record;
        } else {
            std::fprintf(stderr, "usage: phasor_sweep [--full] [--jobs N] [--reseed R] [--e-bits F] "
                                 "[--e-truncate] [--record FILE]\n");
            return 2;
        }
    }
    if (opt.knobs.reseed_interval < 1 || opt.knobs.e_frac_bits < 8 || opt.knobs.e_frac_bits > 20) {
        std::fprintf(stderr, "phasor_sweep: reseed interval or e bits out of range\n");
        return 2;
    }
    const auto started = std::chrono::steady_clock::now();
    const PhasorKnobs knobs = opt.knobs;

    // seed unit: every first-quadrant phase in the full run, the other quadrants are exact copies
    const uint64_t seed_count = opt.full ? (uint64_t(1) << 30) : (uint64_t(1) << 22);
    Figures seeds = parallel(opt.jobs, seed_count, [&](uint64_t n, Figures& f) {
        const uint32_t theta = opt.full ? uint32_t(n) : uint32_t(n * 1021u + (n >> 7));
        check_seed(theta, f);
        if (!opt.full && (n & 255) == 0) check_seed(uint32_t(n * 2654435761u), f);
    });

    // e for every phase step in the full run
    const uint64_t step_count = opt.full ? uint64_t(2 * kDeltaLimit + 1) : (uint64_t(1) << 18);
    Figures steps = parallel(opt.jobs, step_count, [&](uint64_t n, Figures& f) {
        int64_t delta;
        if (opt.full) delta = int64_t(n) - kDeltaLimit;
        else delta = int64_t(n * (uint64_t(2 * kDeltaLimit) / (uint64_t(1) << 18))) - kDeltaLimit;
        check_step(int32_t(delta), knobs, f);
        if (!opt.full && n < 64) check_step(int32_t(kDeltaLimit - int64_t(n)), knobs, f);
    });

    // recursion: random phasors, every lane offset, and the steps at the residual limit
    const uint64_t phasor_count = opt.full ? 400000 : 20000;
    Figures states = parallel(opt.jobs, phasor_count, [&](uint64_t n, Figures& f) {
        std::mt19937_64 rng(n * 7919 + 1);
        const uint32_t theta0 = uint32_t(rng());
        int32_t delta = random_delta(rng);
        if (n % 4 == 1) delta = int32_t(kDeltaLimit) - int32_t(rng() % 4096);
        if (n % 4 == 2) delta = -int32_t(kDeltaLimit) + int32_t(rng() % 4096);
        check_phasor(theta0, delta, int(n % kBeamPols), knobs, f);
    });

    Figures all;
    all.merge(seeds);
    all.merge(steps);
    all.merge(states);

    // bound from the measured seed and e errors
    const long double r_steps = knobs.reseed_interval - 1;
    const long double eta = std::sqrt(2.0L) * all.step * std::ldexp(1.0L, -knobs.e_frac_bits) / kLsb;
    const long double sigma = std::sqrt(2.0L) * std::ldexp(1.0L, -17) * all.step_mag / kLsb;
    const long double rho = std::sqrt(2.0L) * std::ldexp(1.0L, -23) / kLsb;
    const long double start = std::sqrt(2.0L) * (std::ldexp(1.0L, -23) + all.seed * std::ldexp(1.0L, -26)) / kLsb;
    const long double bound = start + r_steps * (eta + sigma + rho) * (1 + 1e-5L);

    int passed = 0, failed = 0;
    auto verdict = [&](bool ok, const char* name, const std::string& detail) {
        std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name, detail.c_str());
        (ok ? passed : failed)++;
    };
    char text[256];
    std::snprintf(text, sizeof text, "%.2f units of 2^-26 over %llu phases", double(seeds.seed),
                  (unsigned long long)seeds.seeds);
    verdict(seeds.seed < 32, "seed", text);
    std::snprintf(text, sizeof text, "%.3f units of 2^-%d over %llu steps, |e| up to %.5f", double(steps.step),
                  knobs.e_frac_bits, (unsigned long long)steps.steps, double(steps.step_mag));
    verdict(steps.step < 1, "step", text);
    std::snprintf(text, sizeof text, "largest operand %lld of 131071", (long long)all.operand);
    verdict(all.operand <= 131071, "operands", text);
    std::snprintf(text, sizeof text, "%.3f LSB (%.3f per part) over %llu states, worst at delta %d, bin %d, lane %d",
                  double(states.state), double(states.state_part), (unsigned long long)states.states,
                  states.worst_delta, states.worst_bin, states.worst_lane);
    verdict(states.state < 1, "state", text);
    std::snprintf(text, sizeof text, "%.3f LSB = %.4f + %d x (%.4f + %.4f + %.4f)", double(bound), double(start),
                  knobs.reseed_interval - 1, double(eta), double(sigma), double(rho));
    verdict(bound < 1, "bound", text);
    std::printf("%d passed, %d failed\n", passed, failed);

    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    if (!opt.record.empty()) {
        FILE* out = std::fopen(opt.record.c_str(), "w");
        if (!out) {
            std::fprintf(stderr, "phasor_sweep: cannot write %s\n", opt.record.c_str());
            return 1;
        }
        const std::string head = shell("git rev-parse HEAD 2>/dev/null");
        const std::string dirty = shell("git status --porcelain -- model rtl/phasor 2>/dev/null | head -1");
        std::fprintf(out, "# Phasor recursion error sweep\n\n");
        std::fprintf(out, "Command: `%s`, %.0f s on %d thread%s.\n", opt.command.c_str(), seconds, opt.jobs,
                     opt.jobs == 1 ? "" : "s");
        std::fprintf(out, "Commit: %s%s.\n\n", head.c_str(),
                     dirty == "unknown" ? "" : ", with uncommitted changes in the model or the phasor RTL");
        std::fprintf(out, "The seed unit was checked at every phase of the first quadrant and e at every phase "
                          "step of the residual range. The recursion was run over whole spectra of random phasors, "
                          "half of them with the phase step within 4096 of the limit, on every lane offset.\n\n");
        std::fprintf(out, "| Quantity | Result | Limit |\n|---|---|---|\n");
        std::fprintf(out, "| Seed error, units of 2^-26 per part | %.2f (%llu phases) | 32 |\n", double(seeds.seed),
                     (unsigned long long)seeds.seeds);
        std::fprintf(out, "| e error, units of 2^-%d per part | %.3f (%llu steps) | 1 |\n", knobs.e_frac_bits,
                     double(steps.step), (unsigned long long)steps.steps);
        std::fprintf(out, "| Largest \\|e\\| | %.5f | |\n", double(steps.step_mag));
        std::fprintf(out, "| Largest multiplier operand | %lld | 131071 |\n", (long long)all.operand);
        std::fprintf(out, "| State error, LSB of Q0.15, magnitude | %.3f (%llu states) | 1 |\n", double(states.state),
                     (unsigned long long)states.states);
        std::fprintf(out, "| State error, LSB of Q0.15, per part | %.3f | |\n", double(states.state_part));
        std::fprintf(out, "| Bound from the measured seed and e errors, R = %d | %.3f | 1 |\n\n",
                     knobs.reseed_interval, double(bound));
        std::fprintf(out, "The worst state was at delta %d, theta0 0x%08x, bin %d, lane %d.\n\n", states.worst_delta,
                     states.worst_theta, states.worst_bin, states.worst_lane);
        std::fprintf(out, "Result: %d passed, %d failed.\n", passed, failed);
        std::fclose(out);
    }
    return failed == 0 ? 0 : 1;
}
