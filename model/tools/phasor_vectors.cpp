#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "lumut/phasor.hpp"

using namespace lumut;

namespace {

constexpr uint64_t kFirst = 0x123456789abcull;
constexpr int kSpectra = 6;
constexpr int kEvals = kSpectra + 4;
constexpr long kEvalAt = 4000;
constexpr long kPeriod = 4096;

struct Command {
    long cycle;
    char op;
    uint64_t a, b;
};

PolyBank random_bank(std::mt19937_64& rng, bool beyond) {
    PolyBank bank;
    auto uniform = [&](int64_t lo, int64_t hi) { return lo + int64_t(rng() % uint64_t(hi - lo + 1)); };
    for (int i = 0; i < kInputs; ++i) {
        const double base = double(uniform(20, 230));
        for (int b = 0; b < kBeams; ++b) {
            PolyTerms& t = bank.poly[b][i];
            double tau = base + double(uniform(-14000000, 14000000)) / 1e6;
            if (beyond && i == 5 && b == 2) tau = base + 19.5;
            if (beyond && i == 9) tau = 258.0 + b;
            t.tau0 = int64_t(tau * 18014398509481984.0);
            t.tau1 = uniform(-(int64_t(1) << 44), int64_t(1) << 44);
            t.tau2 = uniform(-(int64_t(1) << 30), int64_t(1) << 30);
            t.phi0 = rng();
            t.phi1 = uint64_t(uniform(-(int64_t(1) << 60), int64_t(1) << 60));
            t.phi2 = uint64_t(uniform(-(int64_t(1) << 40), int64_t(1) << 40));
        }
    }
    return bank;
}

uint64_t term_value(const PolyTerms& t, int term) {
    switch (term) {
    case 0: return uint64_t(t.tau0);
    case 1: return uint64_t(t.tau1);
    case 2: return uint64_t(t.tau2);
    case 3: return t.phi0;
    case 4: return t.phi1;
    default: return t.phi2;
    }
}

// one word per cycle into the shadow window, 0x01_0000 + pair * 64 + term * 8 + half * 4
long write_bank(std::vector<Command>& commands, long cycle, const PolyBank& bank) {
    for (int b = 0; b < kBeams; ++b)
        for (int i = 0; i < kInputs; ++i)
            for (int term = 0; term < 6; ++term)
                for (int half = 0; half < 2; ++half) {
                    const uint64_t addr = 0x010000 + uint64_t(b * 16 + i) * 64 + term * 8 + half * 4;
                    const uint64_t value = term_value(bank.poly[b][i], term) >> (32 * half);
                    commands.push_back({cycle++, 'W', addr, value & 0xffffffffu});
                }
    return cycle;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: phasor_vectors OUTDIR [--break | --late]\n");
        return 2;
    }
    const std::string dir = argv[1];
    const bool broken = argc > 2 && std::strcmp(argv[2], "--break") == 0;

    // reads two spectra behind the evaluations, or three and a half, which overwrites the history
    // of a spectrum while it is read
    const bool lagging = argc > 2 && std::strcmp(argv[2], "--late") == 0;
    const long kReadLag = lagging ? 7 * kPeriod / 2 + 37 : 2 * kPeriod + 37;

    std::mt19937_64 rng(2026);
    const PolyBank first = random_bank(rng, false);
    const PolyBank second = random_bank(rng, true);

    PhasorGenerator model;
    std::vector<Command> commands;

    // enables, bank, commit at the first count, all before the timebase starts
    long cycle = 40;
    const uint64_t enable_lo = 0xffffffffu & ~(1u << (8 * 1 + 3));
    const uint64_t enable_hi = 0xffffffffu & ~(1u << (8 * 2 + 6));
    commands.push_back({cycle++, 'W', 0x004010, enable_lo});
    commands.push_back({cycle++, 'W', 0x004014, enable_hi});
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a)
            model.set_enable(q, a, !((q == 1 && a == 3) || (q == 6 && a == 6)));
    cycle = write_bank(commands, cycle + 5, first);
    commands.push_back({cycle++, 'W', 0x004004, kFirst & 0xffffffffu});
    commands.push_back({cycle++, 'W', 0x004008, kFirst >> 32});
    model.write_shadow(first);
    model.commit_at(kFirst);

    // readback of a shadow word and the control registers
    cycle += 4;
    commands.push_back({cycle, 'R', 0x010000 + 37 * 64 + 4 * 8 + 4, term_value(first.poly[2][5], 4) >> 32});
    cycle += 3;
    commands.push_back({cycle, 'R', 0x004008, kFirst >> 32});
    cycle += 3;
    commands.push_back({cycle, 'R', 0x004014, enable_hi});
    cycle += 3;
    commands.push_back({cycle, 'R', 0x00400c, 1});

    // evaluations, and reads two spectra behind
    std::map<uint64_t, SpectrumPhase> phases;
    std::vector<std::vector<uint8_t>> delays;
    for (int e = 0; e < kEvals; ++e) {
        const uint64_t count = kFirst + uint64_t(e);
        const long at = kEvalAt + e * kPeriod;
        commands.push_back({at, 'E', count, 0});
        if (e < kSpectra) commands.push_back({at + kReadLag, 'S', count, 0});

        // a second set, inverted band, armed before the pass ahead of its count
        if (e == 2) model.set_inverted(true);
        if (e == 3) {
            model.write_shadow(second);
            model.commit_at(kFirst + 3);
        }
        phases[count] = model.evaluate(count);
        delays.emplace_back(phases[count].coarse.begin(), phases[count].coarse.end());
    }
    long late = kEvalAt + kPeriod + 2800;
    late = write_bank(commands, late, second);
    commands.push_back({late++, 'W', 0x004000, 1});
    commands.push_back({late++, 'W', 0x004004, (kFirst + 3) & 0xffffffffu});
    commands.push_back({late++, 'W', 0x004008, (kFirst + 3) >> 32});
    if (late >= kEvalAt + 2 * kPeriod) {
        std::fprintf(stderr, "phasor_vectors: second bank written too late (cycle %ld)\n", late);
        return 1;
    }

    // a shadow write while the commit is pending is refused and flagged
    late += 2;
    commands.push_back({late, 'W', 0x010000, 0x5a5a5a5a});
    late += 2;
    commands.push_back({late, 'R', 0x00400c, 0x5});
    late += 3;
    commands.push_back({late, 'W', 0x00400c, 0x4});
    late += 2;
    commands.push_back({late, 'R', 0x00400c, 0x1});
    commands.push_back({kEvalAt + kEvals * kPeriod + kReadLag, 'X', 0, 0});

    std::stable_sort(commands.begin(), commands.end(),
                     [](const Command& x, const Command& y) { return x.cycle < y.cycle; });

    FILE* out = std::fopen((dir + "/commands.txt").c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "phasor_vectors: cannot write into %s\n", dir.c_str());
        return 1;
    }
    for (const Command& c : commands)
        std::fprintf(out, "%ld %c %llx %llx\n", c.cycle, c.op, (unsigned long long)c.a, (unsigned long long)c.b);
    std::fclose(out);

    out = std::fopen((dir + "/delay.hex").c_str(), "w");
    for (const auto& d : delays)
        for (uint8_t v : d) std::fprintf(out, "%02x\n", v);
    std::fclose(out);

    auto weights = std::make_unique<Weights>();
    FILE* wout = std::fopen((dir + "/weights.hex").c_str(), "w");
    FILE* fout = std::fopen((dir + "/flags.hex").c_str(), "w");
    int limits = 0;
    for (int s = 0; s < kSpectra; ++s) {
        const SpectrumPhase& phase = phases[kFirst + uint64_t(s)];
        model.weights(phase, *weights);
        if (broken && s == 3) weights->im[4][5][300] ^= 1;
        std::fprintf(fout, "%d\n", phase.delay_limit ? 1 : 0);
        limits += phase.delay_limit;
        for (int k = 0; k < kBins; ++k)
            for (int a = 0; a < kAntennas; ++a)
                for (int q = 0; q < kBeamPols; ++q)
                    std::fprintf(wout, "%04x%04x\n", uint16_t(weights->re[q][a][k]), uint16_t(weights->im[q][a][k]));
    }
    std::fclose(wout);
    std::fclose(fout);
    std::printf("phasor_vectors: %zu commands, %d evaluations, %d spectra (%d with the delay-limit flag)\n",
                commands.size(), kEvals, kSpectra, limits);
    return 0;
}
