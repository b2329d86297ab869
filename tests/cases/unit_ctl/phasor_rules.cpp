#include <algorithm>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "lumut/phasor.hpp"

using namespace lumut;

namespace {

constexpr long kPeriod = 4096;
constexpr long kLag = 2 * kPeriod + 37;
constexpr int64_t kSample = int64_t(1) << 54;

// a new run may begin once the read of the last spectrum of the old one has ended
constexpr long kStop = 13000;

enum Op { kWrite = 1, kRead = 2, kEval = 3, kStart = 4, kResetOn = 5, kResetOff = 6, kEnd = 15 };

struct Command {
    long cycle;
    int op;
    uint64_t a, b;
};

class Vectors {
public:
    std::vector<Command> commands;
    std::unique_ptr<PhasorGenerator> model = std::make_unique<PhasorGenerator>();

    void write(long cycle, uint64_t address, uint64_t data) { commands.push_back({cycle, kWrite, address, data & 0xffffffffu}); }

    void arm_commit(long cycle, uint64_t count) {
        write(cycle, 0x004004, count & 0xffffffffu);
        write(cycle + 1, 0x004008, count >> 32);
    }

    // one word per cycle
    long write_bank(long cycle, const PolyBank& bank) {
        for (int b = 0; b < kBeams; ++b)
            for (int i = 0; i < kInputs; ++i) {
                const PolyTerms& t = bank.poly[b][i];
                const uint64_t terms[6] = {uint64_t(t.tau0), uint64_t(t.tau1), uint64_t(t.tau2), t.phi0, t.phi1, t.phi2};
                for (int index = 0; index < 6; ++index)
                    for (int half = 0; half < 2; ++half)
                        write(cycle++, 0x010000 + uint64_t(16 * b + i) * 64 + uint64_t(index) * 8 + uint64_t(half) * 4,
                              terms[index] >> (32 * half));
            }
        return cycle;
    }

    void evaluate(long cycle, uint64_t count) {
        commands.push_back({cycle, kEval, count, 0});
        evaluations_.push_back(model->evaluate(count));
    }

    void read(long cycle, uint64_t count) {
        commands.push_back({cycle, kStart, count, 0});
        reads_.push_back(count);
    }

    void reset(long cycle, long length) {
        commands.push_back({cycle, kResetOn, 0, 0});
        commands.push_back({cycle + length, kResetOff, 0, 0});
        model = std::make_unique<PhasorGenerator>();
    }

    bool save(const std::string& dir, long end) {
        commands.push_back({end, kEnd, 0, 0});
        std::stable_sort(commands.begin(), commands.end(),
                         [](const Command& x, const Command& y) { return x.cycle < y.cycle; });
        for (size_t n = 1; n < commands.size(); ++n) {
            const Command& x = commands[n - 1];
            const Command& y = commands[n];
            const bool bus = (x.op == kWrite || x.op == kRead) && (y.op == kWrite || y.op == kRead);
            if (x.cycle == y.cycle && (bus || x.op == y.op)) {
                std::fprintf(stderr, "phasor_rules: %s: two commands of one kind on cycle %ld (%d, %d)\n", dir.c_str(),
                             x.cycle, x.op, y.op);
                return false;
            }
        }

        mkdir(dir.c_str(), 0755);
        FILE* file = std::fopen((dir + "/commands.hex").c_str(), "w");
        if (!file) {
            std::fprintf(stderr, "phasor_rules: cannot write into %s\n", dir.c_str());
            return false;
        }
        for (const Command& c : commands)
            std::fprintf(file, "%08lx %x %012llx %016llx\n", c.cycle, c.op, (unsigned long long)c.a,
                         (unsigned long long)c.b);
        std::fclose(file);

        file = std::fopen((dir + "/delay.hex").c_str(), "w");
        for (const SpectrumPhase& phase : evaluations_) {
            for (int i = kInputs - 1; i >= 0; --i) std::fprintf(file, "%02x", phase.coarse[i]);
            std::fprintf(file, "\n");
        }
        std::fclose(file);

        // every weight is enabled, so one generator gives the weights of every read
        FILE* weights = std::fopen((dir + "/weights.hex").c_str(), "w");
        FILE* flags = std::fopen((dir + "/flags.hex").c_str(), "w");
        auto result = std::make_unique<Weights>();
        const PhasorGenerator view;
        for (uint64_t count : reads_) {
            const SpectrumPhase* phase = nullptr;
            for (const SpectrumPhase& p : evaluations_)
                if (p.count == count) phase = &p;
            if (!phase) {
                std::fprintf(stderr, "phasor_rules: %s: count %llx is read but never evaluated\n", dir.c_str(),
                             (unsigned long long)count);
                return false;
            }
            view.weights(*phase, *result);
            std::fprintf(flags, "%x\n", phase->delay_limit ? 1 : 0);
            for (int k = 0; k < kBins; ++k)
                for (int a = 0; a < kAntennas; ++a) {
                    for (int q = kBeamPols - 1; q >= 0; --q) std::fprintf(weights, "%04x", uint16_t(result->re[q][a][k]));
                    for (int q = kBeamPols - 1; q >= 0; --q) std::fprintf(weights, "%04x", uint16_t(result->im[q][a][k]));
                    std::fprintf(weights, "\n");
                }
        }
        std::fclose(weights);
        std::fclose(flags);

        std::printf("%s: %zu commands, %zu evaluations, %zu spectra read\n", dir.c_str(), commands.size(),
                    evaluations_.size(), reads_.size());
        for (const SpectrumPhase& p : evaluations_) {
            std::printf("count %012llx delay", (unsigned long long)p.count);
            for (int i = 0; i < kInputs; ++i) std::printf(" %d", p.coarse[i]);
            std::printf(" limit %d\n", p.delay_limit ? 1 : 0);
        }
        return true;
    }

private:
    std::vector<SpectrumPhase> evaluations_;
    std::vector<uint64_t> reads_;
};

int64_t pick(std::mt19937_64& rng, int64_t lo, int64_t hi) {
    return std::uniform_int_distribution<int64_t>(lo, hi)(rng);
}

// beam delays within 6 samples of the coarse delay of each input, slow drift, random phases
PolyBank make_bank(std::mt19937_64& rng, int base, int slope) {
    PolyBank bank;
    for (int i = 0; i < kInputs; ++i)
        for (int b = 0; b < kBeams; ++b) {
            PolyTerms& t = bank.poly[b][i];
            t.tau0 = int64_t(base + slope * i) * kSample + pick(rng, -6 * kSample, 6 * kSample);
            t.tau1 = pick(rng, -(int64_t(1) << 40), int64_t(1) << 40);
            t.tau2 = pick(rng, -(int64_t(1) << 30), int64_t(1) << 30);
            t.phi0 = rng();
            t.phi1 = rng();
            t.phi2 = uint64_t(pick(rng, -(int64_t(1) << 58), int64_t(1) << 58));
        }
    return bank;
}

// mean below zero on input 0, so the set carries the delay-limit flag
PolyBank flagged(PolyBank bank) {
    for (int b = 0; b < kBeams; ++b) {
        bank.poly[b][0].tau0 = -3 * kSample + b * (kSample / 4);
        bank.poly[b][0].tau1 = 0;
        bank.poly[b][0].tau2 = 0;
    }
    return bank;
}

// Re-arms without a reset, each after a stop longer than the 4,224-cycle gap. A commit armed 40,
// 168 or 330 cycles before the first eval_start lands inside the short pass, which that eval_start
// aborts, so the first count keeps the running set and the commit takes effect one count late.
bool abort_vectors(const std::string& dir) {
    Vectors v;
    std::mt19937_64 rng(0x5eed0ab0);
    std::vector<PolyBank> sets = {make_bank(rng, 100, 3), make_bank(rng, 104, 3), flagged(make_bank(rng, 90, 2)),
                                  make_bank(rng, 60, 5), make_bank(rng, 30, 9), make_bank(rng, 120, -4)};

    struct Run {
        uint64_t first;
        int evaluations;
        long arm_ahead;  // 0 arms the commit before the gap is reached
        int commit_offset;
        bool late;
    };
    const std::vector<Run> runs = {{0x00001ffffffdull, 4, 0, 0, false},  {0x000020000ff0ull, 4, 168, 0, true},
                                   {0x000020002345ull, 4, 40, 0, true},   {0x00002000a000ull, 4, 330, 0, true},
                                   {0x0000200fa000ull, 5, 2000, 3, false}, {0x0000210fa000ull, 3, 0, 0, false}};

    v.write_bank(30, sets[0]);
    v.model->write_shadow(sets[0]);
    v.arm_commit(900, runs[0].first);
    v.model->commit_at(runs[0].first);

    long start = 2000;
    long last = 0;
    for (size_t r = 0; r < runs.size(); ++r) {
        const Run& run = runs[r];
        const uint64_t commit = run.first + uint64_t(run.commit_offset);
        if (r > 0 && run.arm_ahead > 0) v.arm_commit(start - run.arm_ahead - 1, commit);
        if (r > 0 && !run.late) v.model->commit_at(commit);
        for (int e = 0; e < run.evaluations; ++e) {
            last = start + e * kPeriod;
            v.evaluate(last, run.first + uint64_t(e));
            if (e == 0 && run.late) v.model->commit_at(commit);
            v.read(last + kLag, run.first + uint64_t(e));
        }

        // next set, after the last pass has copied every commit
        if (r + 1 < runs.size()) {
            v.write_bank(last + 3000, sets[r + 1]);
            v.model->write_shadow(sets[r + 1]);
            if (runs[r + 1].arm_ahead == 0) v.arm_commit(last + 3800, runs[r + 1].first);
        }
        start = last + kStop;
    }
    return v.save(dir, last + kLag + kPeriod + 200);
}

// Resets of 1 to 22 cycles while the scheduler pushes the seeds and steps of the next spectrum,
// each followed by a commit for a new count of the set kept in the bank.
bool reset_vectors(const std::string& dir) {
    Vectors v;
    std::mt19937_64 rng(0x5eed4e5e);
    const PolyBank set = make_bank(rng, 80, 6);
    v.write_bank(30, set);
    v.model->write_shadow(set);

    uint64_t first = 0x00003000fff0ull;
    v.arm_commit(900, first);
    v.model->commit_at(first);
    long start = 2000;
    for (int length = 1; length <= 22; ++length) {
        for (int e = 0; e < 3; ++e) v.evaluate(start + e * kPeriod, first + uint64_t(e));
        const long second_read = start + kPeriod + kLag;
        v.read(start + kLag, first);
        v.read(second_read, first + 1);

        // The pushes of bin 9g are decided 72g + 1 to 72g + 8 cycles after the rd_start command, and
        // the reset begins on the next cycle, so that some of them reach the lanes after it.
        const int group = 1 + (length - 1) % 16;
        const long reset_at = second_read + 9 + 72 * group;
        v.reset(reset_at, length);
        v.model->write_shadow(set);
        first += 0x1000 + uint64_t(length);
        v.arm_commit(reset_at + length + 20, first);
        v.model->commit_at(first);
        start = reset_at + length + 1000;
    }

    for (int e = 0; e < 3; ++e) {
        v.evaluate(start + e * kPeriod, first + uint64_t(e));
        v.read(start + e * kPeriod + kLag, first + uint64_t(e));
    }
    const long end = start + 3 * kPeriod + kLag + 200;
    return v.save(dir, end);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: phasor_rules OUTDIR\n");
        return 2;
    }
    const std::string dir = argv[1];
    return abort_vectors(dir + "/abort") && reset_vectors(dir + "/reset") ? 0 : 1;
}
