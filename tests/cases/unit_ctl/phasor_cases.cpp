#include <algorithm>
#include <cstdio>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "lumut/phasor.hpp"

using namespace lumut;

namespace {

constexpr long kPeriod = 4096;
constexpr int64_t kSample = int64_t(1) << 54;

enum Op { kWrite = 1, kRead = 2, kEval = 3, kStart = 4, kResetOn = 5, kResetOff = 6, kEnd = 15 };

struct Command {
    long cycle;
    int op;
    uint64_t a, b;
};

struct Output {
    std::vector<Command> commands;
    std::vector<SpectrumPhase> evaluations;
    std::vector<uint64_t> reads;
    std::vector<std::array<std::array<bool, kAntennas>, kBeamPols>> read_enables;
};

int64_t pick(std::mt19937_64& rng, int64_t lo, int64_t hi) {
    return std::uniform_int_distribution<int64_t>(lo, hi)(rng);
}

int64_t samples(double value) { return int64_t(value * double(kSample)); }

// coarse delays from 0 to 255 with residuals up to the limit, fringe rates over the whole turn
PolyBank random_bank(std::mt19937_64& rng, int kind) {
    PolyBank bank;
    for (int i = 0; i < kInputs; ++i) {
        int64_t coarse = pick(rng, 1, 254);
        if (i == 0) coarse = 0;
        if (i == 15) coarse = 255;
        std::array<int64_t, kBeams> offset{};
        int64_t mean = 0;
        for (int b = 0; b < kBeams; ++b) {
            offset[b] = pick(rng, -samples(8.0), samples(8.0));
            mean += offset[b];
        }
        mean /= kBeams;
        const bool fixed = i == 0 || i == 15 || i == 7;
        const int64_t drift = pick(rng, -samples(0.7), samples(0.7));
        for (int b = 0; b < kBeams; ++b) {
            PolyTerms& t = bank.poly[b][i];
            int64_t residual = offset[b] - mean;

            // residual at the limit and just inside it on alternate beams
            if (i == 7) residual = (b % 2 ? -1 : 1) * (kind == 1 ? samples(16.0) : samples(16.0) - 1);
            if (i == 3 && b == 1) residual = samples(15.999);
            t.tau0 = coarse * kSample + residual;
            t.tau1 = fixed ? 0 : drift + pick(rng, -(int64_t(1) << 44), int64_t(1) << 44);
            t.tau2 = fixed ? 0 : pick(rng, -(int64_t(1) << 36), int64_t(1) << 36);
            t.phi0 = rng();
            t.phi1 = rng();
            t.phi2 = uint64_t(pick(rng, -(int64_t(1) << 58), int64_t(1) << 58));
        }
    }

    // beyond the limits: residual 19.5 samples, mean above 255, mean below 0
    if (kind == 2) {
        bank.poly[2][5].tau0 = bank.poly[0][5].tau0 + samples(19.5);
        for (int b = 0; b < kBeams; ++b) {
            bank.poly[b][9].tau0 = samples(258.0 + b);
            bank.poly[b][9].tau1 = 0;
            bank.poly[b][9].tau2 = 0;
            bank.poly[b][12].tau0 = samples(-3.25 + b);
            bank.poly[b][12].tau1 = 0;
            bank.poly[b][12].tau2 = 0;
        }
    }
    return bank;
}

uint64_t term(const PolyTerms& t, int index) {
    switch (index) {
    case 0: return uint64_t(t.tau0);
    case 1: return uint64_t(t.tau1);
    case 2: return uint64_t(t.tau2);
    case 3: return t.phi0;
    case 4: return t.phi1;
    default: return t.phi2;
    }
}

void set_term(PolyTerms& t, int index, uint64_t value) {
    switch (index) {
    case 0: t.tau0 = int64_t(value); break;
    case 1: t.tau1 = int64_t(value); break;
    case 2: t.tau2 = int64_t(value); break;
    case 3: t.phi0 = value; break;
    case 4: t.phi1 = value; break;
    default: t.phi2 = value; break;
    }
}

uint64_t bank_address(int b, int i, int index, int half) {
    return 0x010000 + uint64_t(16 * b + i) * 64 + uint64_t(index) * 8 + uint64_t(half) * 4;
}

// one word per cycle, in a scrambled pair order
long write_bank(Output& out, long cycle, const PolyBank& bank) {
    for (int pair = 0; pair < kBeams * kInputs; ++pair) {
        const int scrambled = (pair * 37) % 64;
        const int b = scrambled / 16, i = scrambled % 16;
        for (int index = 0; index < 6; ++index)
            for (int half = 0; half < 2; ++half)
                out.commands.push_back({cycle++, kWrite, bank_address(b, i, index, half),
                                        (term(bank.poly[b][i], index) >> (32 * half)) & 0xffffffffu});
    }
    return cycle;
}

void write(Output& out, long cycle, uint64_t address, uint64_t data) {
    out.commands.push_back({cycle, kWrite, address, data & 0xffffffffu});
}

void read(Output& out, long cycle, uint64_t address, uint64_t expected) {
    out.commands.push_back({cycle, kRead, address, expected & 0xffffffffu});
}

void arm_commit(Output& out, long cycle, uint64_t count) {
    write(out, cycle, 0x004004, count & 0xffffffffu);
    write(out, cycle + 1, 0x004008, count >> 32);
}

std::array<std::array<bool, kAntennas>, kBeamPols> enables(uint64_t low, uint64_t high) {
    std::array<std::array<bool, kAntennas>, kBeamPols> on{};
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) {
            const uint64_t word = q < 4 ? low : high;
            on[q][a] = (word >> (8 * (q % 4) + a)) & 1;
        }
    return on;
}

void apply_enables(PhasorGenerator& model, const std::array<std::array<bool, kAntennas>, kBeamPols>& on) {
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) model.set_enable(q, a, on[q][a]);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: phasor_cases OUTDIR\n");
        return 2;
    }
    const std::string dir = argv[1];
    std::mt19937_64 rng(0x1acffc1d);
    Output out;

    // first run: counts cross bit 32 and the 16-bit compare wraps
    const uint64_t first = 0x0001fffffffdull;
    const long first_eval = 3000;
    const long lag = 2 * kPeriod + 37;
    const int evals = 12, reads = 10;
    auto eval_at = [&](int e) { return first_eval + e * kPeriod; };

    const PolyBank bank1 = random_bank(rng, 0);
    const PolyBank bank2 = random_bank(rng, 1);
    const PolyBank bank3 = random_bank(rng, 2);
    auto model = std::make_unique<PhasorGenerator>();

    const uint64_t enable_lo = 0xffffffffull & ~(1ull << 3) & ~(1ull << (8 * 2 + 0)) & ~(1ull << (8 * 3 + 7));
    const uint64_t enable_hi = 0xffffffffull & ~(1ull << (8 * 1 + 5)) & ~(0xffull << 16);
    const auto on_first = enables(enable_lo, enable_hi);
    apply_enables(*model, on_first);

    // enables, bank 1 and a commit one count after the first evaluation
    long cycle = 30;
    read(out, cycle, 0x004010, 0xffffffff);
    read(out, cycle + 3, 0x004014, 0xffffffff);
    write(out, cycle + 6, 0x004010, enable_lo);
    write(out, cycle + 7, 0x004014, enable_hi);
    cycle = write_bank(out, cycle + 10, bank1);
    arm_commit(out, cycle + 2, first + 1);
    read(out, cycle + 6, 0x004004, (first + 1) & 0xffffffffu);
    read(out, cycle + 9, 0x004008, (first + 1) >> 32);
    read(out, cycle + 12, 0x00400c, 0x1);
    read(out, cycle + 15, bank_address(3, 14, 5, 1), term(bank1.poly[3][14], 5) >> 32);
    read(out, cycle + 18, bank_address(0, 0, 6, 0), 0);
    model->write_shadow(bank1);
    model->commit_at(first + 1);
    if (cycle + 20 >= first_eval) {
        std::fprintf(stderr, "phasor_cases: first bank written too late\n");
        return 1;
    }

    for (int e = 0; e < evals; ++e) {
        const uint64_t count = first + uint64_t(e);
        const long at = eval_at(e);

        // inverted band for counts first+3 to first+5
        if (e == 3) {
            write(out, at - 50, 0x004000, 1);
            model->set_inverted(true);
        }
        if (e == 6) {
            write(out, at - 50, 0x004000, 0);
            model->set_inverted(false);
        }

        // bank 2 written into the shadow while bank 1 is active, no effect without a commit
        if (e == 2) {
            write_bank(out, at - kPeriod + 3200, bank2);
            model->write_shadow(bank2);
        }

        // commit of bank 2 named for first+5, armed ahead of the pass of first+4
        if (e == 4) {
            const long arm = at - 800;
            arm_commit(out, arm, first + 5);
            model->commit_at(first + 5);
            write(out, arm + 4, bank_address(1, 1, 0, 0), 0x5a5a5a5a);
            read(out, arm + 6, 0x00400c, 0x5);
            write(out, arm + 10, 0x00400c, 0x4);
            read(out, arm + 12, 0x00400c, 0x1);
            read(out, arm + 15, bank_address(1, 1, 0, 0), term(bank2.poly[1][1], 0) & 0xffffffffu);
        }
        if (e == 6) read(out, at - 100, 0x00400c, 0x0);

        // bank 3 after that copy, and a commit named for first+8 but armed after the pass of
        // first+7 began, which takes effect one count late
        if (e == 7) {
            write_bank(out, at - kPeriod + 3200, bank3);
            model->write_shadow(bank3);
        }

        out.commands.push_back({at, kEval, count, 0});
        out.evaluations.push_back(model->evaluate(count));

        if (e == 7) arm_commit(out, at + 200, first + 8);
        if (e == 8) model->commit_at(first + 8);

        if (e < reads) {
            out.commands.push_back({at + lag, kStart, count, 0});
            out.reads.push_back(count);
            out.read_enables.push_back(on_first);
        }
    }

    // datapath reset in the middle of the last spectrum read and of the last pass
    const long reset_at = eval_at(reads - 1) + lag + 1500;
    out.commands.push_back({reset_at, kResetOn, 0, 0});
    out.commands.push_back({reset_at + 20, kResetOff, 0, 0});

    // register access on the first cycle after the reset, the bank keeps its contents
    cycle = reset_at + 20;
    read(out, cycle, bank_address(2, 5, 0, 1), term(bank3.poly[2][5], 0) >> 32);
    read(out, cycle + 1, 0x004010, 0xffffffff);
    read(out, cycle + 4, 0x004000, 0);
    read(out, cycle + 7, 0x00400c, 0);
    read(out, cycle + 10, 0x004008, 0);

    // second run, a new count far away, two pairs changed in part, other enables
    model = std::make_unique<PhasorGenerator>();
    PolyBank bank4 = bank3;
    cycle += 20;
    set_term(bank4.poly[1][7], 0, uint64_t(samples(100.5)));
    set_term(bank4.poly[1][7], 4, 0x0123456789abcdefull);
    set_term(bank4.poly[3][2], 3, 0xfedcba9876543210ull);
    for (int index : {0, 4})
        for (int half = 0; half < 2; ++half, ++cycle)
            write(out, cycle, bank_address(1, 7, index, half), term(bank4.poly[1][7], index) >> (32 * half));
    for (int half = 0; half < 2; ++half, ++cycle)
        write(out, cycle, bank_address(3, 2, 3, half), term(bank4.poly[3][2], 3) >> (32 * half));
    model->write_shadow(bank4);

    const uint64_t second = 0x00005555fffeull;
    const long second_eval = cycle + 1000;
    const long second_lag = 2 * kPeriod + 2501;
    const int second_evals = 7, second_reads = 5;
    const uint64_t enable2_lo = 0x7ffffffe;
    const uint64_t enable2_hi = 0xfffeffff;
    const auto on_second = enables(enable2_lo, enable2_hi);
    apply_enables(*model, on_second);
    write(out, cycle + 10, 0x004010, enable2_lo);
    write(out, cycle + 11, 0x004014, enable2_hi);
    arm_commit(out, cycle + 20, second);
    model->commit_at(second);

    long last = 0;
    for (int e = 0; e < second_evals; ++e) {
        const uint64_t count = second + uint64_t(e);
        const long at = second_eval + e * kPeriod;
        if (e == 2) {
            write(out, at - 50, 0x004000, 1);
            model->set_inverted(true);
        }
        out.commands.push_back({at, kEval, count, 0});
        out.evaluations.push_back(model->evaluate(count));
        if (e < second_reads) {
            out.commands.push_back({at + second_lag, kStart, count, 0});
            out.reads.push_back(count);
            out.read_enables.push_back(on_second);
            last = at + second_lag;
        }
    }
    out.commands.push_back({last + kPeriod + 200, kEnd, 0, 0});

    std::stable_sort(out.commands.begin(), out.commands.end(),
                     [](const Command& x, const Command& y) { return x.cycle < y.cycle; });
    for (size_t n = 1; n < out.commands.size(); ++n) {
        const Command& x = out.commands[n - 1];
        const Command& y = out.commands[n];
        const bool bus = (x.op == kWrite || x.op == kRead) && (y.op == kWrite || y.op == kRead);
        if (x.cycle == y.cycle && (bus || x.op == y.op)) {
            std::fprintf(stderr, "phasor_cases: two commands of one kind on cycle %ld\n", x.cycle);
            return 1;
        }
    }

    FILE* file = std::fopen((dir + "/commands.hex").c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "phasor_cases: cannot write into %s\n", dir.c_str());
        return 1;
    }
    for (const Command& c : out.commands)
        std::fprintf(file, "%08lx %x %012llx %016llx\n", c.cycle, c.op, (unsigned long long)c.a,
                     (unsigned long long)c.b);
    std::fclose(file);

    // delays of every evaluation, input i in bits 8i+7:8i
    file = std::fopen((dir + "/delay.hex").c_str(), "w");
    for (const SpectrumPhase& phase : out.evaluations) {
        for (int i = kInputs - 1; i >= 0; --i) std::fprintf(file, "%02x", phase.coarse[i]);
        std::fprintf(file, "\n");
    }
    std::fclose(file);

    // weights of every read, one line per cycle: w_re then w_im, lane q in bits 16q+15:16q
    FILE* weights = std::fopen((dir + "/weights.hex").c_str(), "w");
    FILE* flags = std::fopen((dir + "/flags.hex").c_str(), "w");
    auto result = std::make_unique<Weights>();
    int limited = 0;
    for (size_t r = 0; r < out.reads.size(); ++r) {
        const SpectrumPhase* phase = nullptr;
        for (const SpectrumPhase& p : out.evaluations)
            if (p.count == out.reads[r]) phase = &p;
        PhasorGenerator view;
        apply_enables(view, out.read_enables[r]);
        view.weights(*phase, *result);
        std::fprintf(flags, "%x\n", phase->delay_limit ? 1 : 0);
        limited += phase->delay_limit;
        for (int k = 0; k < kBins; ++k)
            for (int a = 0; a < kAntennas; ++a) {
                for (int q = kBeamPols - 1; q >= 0; --q) std::fprintf(weights, "%04x", uint16_t(result->re[q][a][k]));
                for (int q = kBeamPols - 1; q >= 0; --q) std::fprintf(weights, "%04x", uint16_t(result->im[q][a][k]));
                std::fprintf(weights, "\n");
            }
    }
    std::fclose(weights);
    std::fclose(flags);

    std::printf("phasor_cases: %zu commands, %zu evaluations, %zu spectra read, %d with the delay-limit flag\n",
                out.commands.size(), out.evaluations.size(), out.reads.size(), limited);
    for (const SpectrumPhase& p : out.evaluations) {
        std::printf("count %012llx delay", (unsigned long long)p.count);
        for (int i = 0; i < kInputs; ++i) std::printf(" %d", p.coarse[i]);
        std::printf(" limit %d\n", p.delay_limit ? 1 : 0);
    }
    return 0;
}
