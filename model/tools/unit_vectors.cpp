#include <cmath>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "lumut/hexfile.hpp"
#include "lumut/link.hpp"
#include "lumut/scenario.hpp"
#include "lumut/tables.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

namespace {

struct Context {
    std::string dir;
    Scenario scenario;
    uint64_t first = 0;
    std::vector<std::unique_ptr<SpectrumResult>> chain;
    std::mt19937_64 rng{2027};
};

int64_t pick(std::mt19937_64& rng, int64_t lo, int64_t hi) {
    return std::uniform_int_distribution<int64_t>(lo, hi)(rng);
}

std::string unit_dir(const Context& c, const char* unit) {
    const std::string dir = c.dir + "/" + unit;
    mkdir(c.dir.c_str(), 0755);
    mkdir(dir.c_str(), 0755);
    return dir + "/";
}

void report(const std::string& dir, int spectra) { std::printf("%s: %d spectra\n", dir.c_str(), spectra); }

Scenario default_scenario() {
    Scenario s;
    s.stimulus.seed = 5;
    s.stimulus.period_log2 = 16;
    s.stimulus.noise_rms = 100;
    for (int i = 0; i < kInputs; ++i) s.stimulus.delay[i] = 7.3 * i + 0.37;
    for (int a = 0; a < kAntennas; ++a) s.stimulus.lo[a] = {0.1 * a, 0.8 - 0.2 * a, 0.01};
    s.beam_delay = {120.0, 128.5, 112.25, 131.0};
    s.registers.tile = 0x2a;
    s.registers.arm_second = 1;
    s.registers.calibration_beam = 1;
    s.registers.reference = 6;
    for (int i = 0; i < kInputs; ++i) s.registers.shifts[i] = 15 + i % 3;
    s.spectra = 4;
    return s;
}

void run_chain(Context& c) {
    Scenario& s = c.scenario;
    c.first = first_count(s.registers.arm_second);
    s.registers.bank = steering(s, c.first);
    s.registers.commit_count = c.first;
    s.registers.integration_start = c.first;
    s.registers.integration_spectra = s.spectra;
    for (int q = 0; q < kBeamPols; ++q)
        for (int k = 0; k < kBins; ++k) s.registers.gains[q][k] = uint16_t(1500 + 3 * k + 100 * q);
    s.registers.gains[3][40] = 65535;
    s.registers.gains[6][300] = 60000;

    const Stimulus stimulus(s.stimulus);
    Tile tile(s.registers);
    auto windows = std::make_unique<SampleWindows>();
    for (uint32_t n = 0; n < s.spectra; ++n) {
        sample_windows(stimulus, c.first + n, *windows);
        c.chain.push_back(std::make_unique<SpectrumResult>());
        tile.run(c.first + n, *windows, *c.chain.back());
    }
}

// coarse delay and filter

void write_filter(Context& c) {
    const std::string dir = unit_dir(c, "filter");
    StimulusConfig config = c.scenario.stimulus;
    config.noise_rms = 500;
    const Stimulus stimulus(config);
    const int spectra = 6;
    const uint64_t first = c.first;

    // delay steps and the ends of the range
    std::vector<std::array<int, kInputs>> delays(spectra);
    for (int i = 0; i < kInputs; ++i) {
        delays[0][i] = (37 * i + 3) % 256;
        delays[1][i] = std::min(255, delays[0][i] + 1);
        delays[2][i] = std::max(0, delays[1][i] - 1);
        delays[3][i] = (delays[2][i] + 100) % 256;
        delays[4][i] = i % 2 ? 255 : 0;
        delays[5][i] = i % 2 ? 0 : 255;
    }

    HexFile samples(dir + "samples.hex");
    const int64_t m0 = (int64_t(first) - 4) * kPoints;
    const int64_t m1 = (int64_t(first) + spectra) * kPoints;
    std::vector<std::vector<int16_t>> words(kInputs, std::vector<int16_t>(size_t(m1 - m0)));
    for (int i = 0; i < kInputs; ++i) stimulus.generate(i, m0, m1 - m0, words[i].data());
    for (int64_t m = 0; m < m1 - m0; ++m) {
        for (int i = 0; i < kInputs; ++i) samples.word(words[i][size_t(m)], 12);
        samples.end();
    }

    HexFile control(dir + "control.hex");
    HexFile expect(dir + "expect.hex");
    std::array<std::array<int32_t, kPoints>, kInputs> out;
    for (int s = 0; s < spectra; ++s) {
        const uint64_t n = first + uint64_t(s);
        control.word(int64_t(n), 48).word(int64_t(n % 4), 4);
        for (int i = 0; i < kInputs; ++i) control.word(delays[s][i], 8);
        control.end();

        const int64_t start = (int64_t(n) - 3) * kPoints - kMaxDelay - m0;
        for (int i = 0; i < kInputs; ++i) filter(&words[i][size_t(start)], delays[s][i], out[i].data());
        for (int j = 0; j < kPoints; ++j)
            for (int a = 0; a < 4; ++a) {
                expect.word(out[2 * a][j], 18).word(out[2 * a + 1][j], 18);
                expect.word(out[8 + 2 * a][j], 18).word(out[9 + 2 * a][j], 18);
                expect.end();
            }
    }
    report(dir, spectra);
}

// fft

std::array<Block, 4> fft_corner(std::mt19937_64& rng) {
    const int64_t peak = 37648;
    std::array<Block, 4> in{};
    for (int j = 0; j < kPoints; ++j) {
        const double phase = 2 * M_PI * 5.0 * j / kPoints;
        in[0][j] = {std::llround(peak * std::cos(phase)), std::llround(peak * std::sin(phase))};
        in[1][j] = {peak, -peak};
        in[2][j] = {pick(rng, -peak, peak), pick(rng, -peak, peak)};
    }
    in[3][0] = {peak, peak};
    in[3][512] = {-peak, peak};
    return in;
}

void write_fft(Context& c) {
    const std::string dir = unit_dir(c, "fft");
    HexFile in(dir + "in.hex");
    HexFile expect(dir + "expect.hex");
    std::vector<std::array<Block, 4>> blocks;
    for (const auto& r : c.chain) blocks.push_back({r->fft_in[0], r->fft_in[1], r->fft_in[2], r->fft_in[3]});
    blocks.push_back(fft_corner(c.rng));
    for (auto& block : blocks) {
        for (int j = 0; j < kPoints; ++j)
            for (int a = 0; a < 4; ++a) in.word(block[a][j].re, 18).word(block[a][j].im, 18), in.end();
        for (auto& b : block) fft(b);
        for (int r = 0; r < kPoints; ++r)
            for (int a = 0; a < 4; ++a) expect.word(block[a][r].re, 18).word(block[a][r].im, 18), expect.end();
    }
    report(dir, int(blocks.size()));
}

// channel memory split

void write_channels(HexFile& file, const Channels& ch) {
    for (int k = 0; k < kBins; ++k)
        for (int a = 0; a < kAntennas; ++a) {
            file.word(ch.x[a][k].re, 17).word(ch.x[a][k].im, 17).word(ch.y[a][k].re, 17).word(ch.y[a][k].im, 17);
            file.end();
        }
}

void write_split(Context& c) {
    const std::string dir = unit_dir(c, "split");
    HexFile in(dir + "in.hex");
    HexFile expect(dir + "expect.hex");
    std::vector<std::array<Block, kAntennas>> blocks;
    for (const auto& r : c.chain) blocks.push_back(r->fft_out);
    std::array<Block, kAntennas> corner{};
    for (auto& block : corner)
        for (auto& z : block) z = {pick(c.rng, -131072, 131071), pick(c.rng, -131072, 131071)};
    for (int r = 0; r < 8; ++r) corner[0][r] = corner[4][r] = {r & 1 ? 131071 : -131072, r & 2 ? 131071 : -131072};
    blocks.push_back(corner);

    auto channels = std::make_unique<Channels>();
    for (const auto& block : blocks) {
        for (int r = 0; r < kPoints; ++r)
            for (int a = 0; a < 4; ++a) {
                in.word(block[a][r].re, 18).word(block[a][r].im, 18);
                in.word(block[4 + a][r].re, 18).word(block[4 + a][r].im, 18);
                in.end();
            }
        split_all(block, *channels);
        write_channels(expect, *channels);
    }
    report(dir, int(blocks.size()));
}

// beam lanes and requantizer

void write_weights(HexFile& file, const Weights& w) {
    for (int k = 0; k < kBins; ++k)
        for (int a = 0; a < kAntennas; ++a) {
            for (int q = 0; q < kBeamPols; ++q) file.word(w.re[q][a][k], 16).word(w.im[q][a][k], 16);
            file.end();
        }
}

void write_beam_words(HexFile& file, const Beams& beams) {
    for (int k = 0; k < kBins; ++k)
        for (int q = 0; q < kBeamPols; ++q) file.word(beams.y[q][k].word(), 16).word(beams.y[q][k].sat, 4), file.end();
}

void write_beam(Context& c) {
    const std::string dir = unit_dir(c, "beam");
    const Gains& gains = c.scenario.registers.gains;
    HexFile gain_file(dir + "gains.hex");
    for (int k = 0; k < kBins; ++k)
        for (int q = 0; q < kBeamPols; ++q) gain_file.word(gains[q][k], 16), gain_file.end();

    HexFile channel_file(dir + "channels.hex");
    HexFile weight_file(dir + "weights.hex");
    HexFile expect(dir + "expect.hex");
    std::array<uint64_t, kBeamPols> saturations{};
    auto corner_channels = std::make_unique<Channels>();
    auto corner_weights = std::make_unique<Weights>();
    auto beams = std::make_unique<Beams>();
    for (int a = 0; a < kAntennas; ++a)
        for (int k = 0; k < kBins; ++k) {
            corner_channels->x[a][k] = {pick(c.rng, -65536, 65535), pick(c.rng, -65536, 65535)};
            corner_channels->y[a][k] = {k < 4 ? -65536 : pick(c.rng, -65536, 65535), k < 4 ? -65536 : pick(c.rng, -65536, 65535)};
        }
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a)
            for (int k = 0; k < kBins; ++k) {
                corner_weights->re[q][a][k] = int16_t(k < 4 ? -32768 : pick(c.rng, -32768, 32767));
                corner_weights->im[q][a][k] = int16_t(k < 4 ? -32768 : pick(c.rng, -32768, 32767));
            }

    const int spectra = int(c.chain.size()) + 1;
    for (int s = 0; s < spectra; ++s) {
        const bool corner = s == spectra - 1;
        const Channels& ch = corner ? *corner_channels : c.chain[s]->channels;
        const Weights& w = corner ? *corner_weights : c.chain[s]->weights;
        beamform(ch, w, gains, *beams);
        write_channels(channel_file, ch);
        write_weights(weight_file, w);
        write_beam_words(expect, *beams);
        for (int q = 0; q < kBeamPols; ++q) saturations[q] += beams->saturations[q];
    }
    HexFile sat_file(dir + "saturations.hex");
    for (auto n : saturations) sat_file.word(int64_t(n), 32), sat_file.end();
    report(dir, spectra);
}

// framer and link words

void write_link(Context& c) {
    const std::string dir = unit_dir(c, "link");
    HexFile tile(dir + "tile.hex");
    tile.word(c.scenario.registers.tile, 16), tile.end();
    HexFile control(dir + "control.hex");
    HexFile in(dir + "in.hex");
    HexFile frames(dir + "frames.hex");
    HexFile words(dir + "words.hex");
    const uint16_t extra[4] = {0, kFlagTimingLost, 0, kFlagDelayLimit};
    bool saturated = false;
    for (size_t s = 0; s < c.chain.size(); ++s) {
        const SpectrumResult& r = *c.chain[s];
        const uint16_t flags = uint16_t(r.flags | extra[s % 4]);
        control.word(int64_t(r.count), 48).word(flags & 0x0f, 4), control.end();
        write_beam_words(in, r.beams);
        for (int f = 0; f < kFrames; ++f) {
            const Frame frame = build_frame(c.scenario.registers.tile, r.count, f, flags, saturated, r.beams);
            saturated = frame_saturated(r.beams, f);
            for (uint16_t w : frame) frames.word(w, 16), frames.end();
            for (uint32_t w : frame_link_words(frame)) words.word(w, 24), words.end();
        }
    }
    report(dir, int(c.chain.size()));
}

// phasor generator

void write_phasor(Context& c) {
    const std::string dir = unit_dir(c, "phasor");
    PolyBank bank = c.scenario.registers.bank;
    const uint64_t start = c.first + 2;
    bank.start = start;
    for (int b = 0; b < kBeams; ++b)
        for (int i = 0; i < kInputs; ++i) {
            PolyTerms& t = bank.poly[b][i];
            t.tau1 = pick(c.rng, -(int64_t(1) << 44), int64_t(1) << 44);
            t.tau2 = pick(c.rng, -(int64_t(1) << 30), int64_t(1) << 30);
            t.phi2 = uint64_t(pick(c.rng, -(int64_t(1) << 36), int64_t(1) << 36));
        }
    bank.poly[2][9].tau0 = to_q54(300.0);
    bank.poly[0][4].tau0 = to_q54(-40.0);

    HexFile bank_file(dir + "bank.hex");
    for (int b = 0; b < kBeams; ++b)
        for (int i = 0; i < kInputs; ++i) {
            const PolyTerms& t = bank.poly[b][i];
            bank_file.word(t.tau0, 64).word(t.tau1, 64).word(t.tau2, 64);
            bank_file.word(int64_t(t.phi0), 64).word(int64_t(t.phi1), 64).word(int64_t(t.phi2), 64);
            bank_file.end();
        }

    const bool inverted = true;
    std::array<std::array<bool, kAntennas>, kBeamPols> enable;
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) enable[q][a] = !(q == 5 && a == 1) && !(q == 0 && a == 7);

    HexFile control(dir + "control.hex");
    control.word(int64_t(start), 48).word(int64_t(start), 48).word(inverted, 4), control.end();
    for (int q = 0; q < kBeamPols; ++q) {
        int mask = 0;
        for (int a = 0; a < kAntennas; ++a) mask |= enable[q][a] << a;
        control.word(mask, 8), control.end();
    }

    PhasorGenerator phasor;
    phasor.set_inverted(inverted);
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) phasor.set_enable(q, a, enable[q][a]);
    phasor.write_shadow(bank);
    phasor.commit_at(start);

    HexFile delays(dir + "delays.hex");
    HexFile expect(dir + "expect.hex");
    auto weights = std::make_unique<Weights>();
    const int spectra = 4;
    for (int s = 0; s < spectra; ++s) {
        const SpectrumPhase phase = phasor.evaluate(start + uint64_t(s));
        phasor.weights(phase, *weights);
        delays.word(int64_t(phase.count), 48).word(phase.delay_limit, 4);
        for (int i = 0; i < kInputs; ++i) delays.word(phase.coarse[i], 8);
        delays.end();
        write_weights(expect, *weights);
    }
    report(dir, spectra);
}

// calibration correlator

void write_correlator(Context& c) {
    const std::string dir = unit_dir(c, "correlator");
    const TileRegisters& reg = c.scenario.registers;
    HexFile control(dir + "control.hex");
    control.word(reg.calibration_beam, 4).word(reg.reference, 4).word(reg.integration_spectra, 32), control.end();
    for (int i = 0; i < kInputs; ++i) control.word(reg.shifts[i], 8), control.end();

    HexFile in(dir + "in.hex");
    Correlator correlator;
    correlator.configure(reg.calibration_beam, reg.reference, reg.shifts);
    correlator.start(uint32_t(c.chain.size()));
    for (const auto& r : c.chain) {
        for (int k = 0; k < kBins; ++k)
            for (int a = 0; a < kAntennas; ++a) {
                for (int p = 0; p < 2; ++p) {
                    const Cplx product = calibration_product(r->channels, r->weights, reg.calibration_beam, 2 * a + p, k);
                    in.word(product.re, 36).word(product.im, 36);
                }
                in.end();
            }
        correlator.add(r->channels, r->weights);
    }
    HexFile expect(dir + "expect.hex");
    for (int i = 0; i < kInputs; ++i)
        for (int k = 0; k < kBins; ++k) expect.word(correlator.sum[i][k].re, 36).word(correlator.sum[i][k].im, 36), expect.end();
    report(dir, int(c.chain.size()));
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: unit_vectors UNIT|all OUTDIR [SCENARIO]\n"
                             "units: filter fft split beam link phasor correlator\n");
        return 2;
    }
    const std::string unit = argv[1];
    try {
        Context c;
        c.dir = argv[2];
        c.scenario = argc > 3 ? read_scenario(argv[3]) : default_scenario();
        run_chain(c);
        const bool all = unit == "all";
        bool known = all;
        if (all || unit == "filter") write_filter(c), known = true;
        if (all || unit == "fft") write_fft(c), known = true;
        if (all || unit == "split") write_split(c), known = true;
        if (all || unit == "beam") write_beam(c), known = true;
        if (all || unit == "link") write_link(c), known = true;
        if (all || unit == "phasor") write_phasor(c), known = true;
        if (all || unit == "correlator") write_correlator(c), known = true;
        if (!known) {
            std::fprintf(stderr, "unit_vectors: unknown unit %s\n", unit.c_str());
            return 2;
        }
    } catch (const std::exception& e) {
        std::fprintf(stderr, "unit_vectors: %s\n", e.what());
        return 1;
    }
    return 0;
}
