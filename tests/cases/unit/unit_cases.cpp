#include <array>
#include <cmath>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "lumut/hexfile.hpp"
#include "lumut/link.hpp"
#include "lumut/model.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

namespace {

constexpr int kSpectra = 4;
constexpr int kToneBin = 37;

std::string make_dir(const std::string& root, const char* name) {
    mkdir(root.c_str(), 0755);
    const std::string dir = root + "/" + name;
    mkdir(dir.c_str(), 0755);
    return dir + "/";
}

int64_t pick(std::mt19937_64& rng, int64_t lo, int64_t hi) {
    return std::uniform_int_distribution<int64_t>(lo, hi)(rng);
}

int16_t adc(double v) { return int16_t(std::max(-2048.0, std::min(2047.0, std::round(v)))); }

// antenna 0 carries a full-scale complex tone centred on a bin, input 9 a full-scale real
// tone between bins, every other input low noise
int16_t sample(std::mt19937_64& rng, int input, int64_t m) {
    const double turn = 2 * M_PI / kPoints;
    if (input == 0) return adc(2047.4 * std::cos(turn * kToneBin * double(m)));
    if (input == 1) return adc(2047.4 * std::sin(turn * kToneBin * double(m)));
    if (input == 9) return adc(2047.4 * std::cos(turn * 200.5 * double(m) + 0.3));
    return int16_t(pick(rng, -12, 12));
}

void write_channels(HexFile& file, const Channels& ch) {
    for (int k = 0; k < kBins; ++k)
        for (int a = 0; a < kAntennas; ++a) {
            file.word(ch.x[a][k].re, 17).word(ch.x[a][k].im, 17).word(ch.y[a][k].re, 17).word(ch.y[a][k].im, 17);
            file.end();
        }
}

void write_beam_words(HexFile& file, const Beams& beams) {
    for (int k = 0; k < kBins; ++k)
        for (int q = 0; q < kBeamPols; ++q) file.word(beams.y[q][k].word(), 16).word(beams.y[q][k].sat, 4), file.end();
}

void write_tone(const std::string& root) {
    std::mt19937_64 rng(3);
    const uint64_t first = first_count(1);
    const int64_t m0 = (int64_t(first) - 4) * kPoints;
    const int64_t lines = int64_t(kSpectra + 4) * kPoints;

    std::vector<std::vector<int16_t>> words(kInputs, std::vector<int16_t>(size_t(lines)));
    for (int64_t m = 0; m < lines; ++m)
        for (int i = 0; i < kInputs; ++i) words[i][size_t(m)] = sample(rng, i, m0 + m);

    // filter
    const std::string filter_dir = make_dir(root, "filter");
    {
        HexFile file(filter_dir + "samples.hex");
        for (int64_t m = 0; m < lines; ++m) {
            for (int i = 0; i < kInputs; ++i) file.word(words[i][size_t(m)], 12);
            file.end();
        }
    }
    HexFile control(filter_dir + "control.hex");
    HexFile filter_expect(filter_dir + "expect.hex");

    const std::string fft_dir = make_dir(root, "fft");
    HexFile fft_in(fft_dir + "in.hex");
    HexFile fft_expect(fft_dir + "expect.hex");

    const std::string split_dir = make_dir(root, "split");
    HexFile split_in(split_dir + "in.hex");
    HexFile split_expect(split_dir + "expect.hex");

    const std::string beam_dir = make_dir(root, "beam");
    HexFile channel_file(beam_dir + "channels.hex");
    HexFile weight_file(beam_dir + "weights.hex");
    HexFile beam_expect(beam_dir + "expect.hex");

    // per-bin gains over the whole range, and weights of full magnitude at random phases
    Gains gains{};
    for (int q = 0; q < kBeamPols; ++q)
        for (int k = 0; k < kBins; ++k) gains[q][k] = uint16_t(pick(rng, 0, 65535));
    gains[0][kToneBin] = 2048;
    gains[1][kToneBin] = 65535;
    {
        HexFile file(beam_dir + "gains.hex");
        for (int k = 0; k < kBins; ++k)
            for (int q = 0; q < kBeamPols; ++q) file.word(gains[q][k], 16), file.end();
    }

    const int calibration_beam = 2;
    const std::string cal_dir = make_dir(root, "correlator");
    {
        HexFile file(cal_dir + "control.hex");
        file.word(calibration_beam, 4).word(0, 4).word(kSpectra, 32), file.end();
    }
    HexFile cal_in(cal_dir + "in.hex");

    std::array<uint64_t, kBeamPols> saturations{};
    auto filtered = std::make_unique<std::array<std::array<int32_t, kPoints>, kInputs>>();
    auto spectra = std::make_unique<std::array<Block, kAntennas>>();
    auto channels = std::make_unique<Channels>();
    auto weights = std::make_unique<Weights>();
    auto beams = std::make_unique<Beams>();

    for (int s = 0; s < kSpectra; ++s) {
        const uint64_t n = first + uint64_t(s);
        std::array<int, kInputs> delay{};
        for (int i = 0; i < kInputs; ++i) delay[i] = (13 * i + 61 * s) % 256;
        control.word(int64_t(n), 48).word(int64_t(n % 4), 4);
        for (int i = 0; i < kInputs; ++i) control.word(delay[i], 8);
        control.end();

        const int64_t start = (int64_t(n) - 3) * kPoints - kMaxDelay - m0;
        for (int i = 0; i < kInputs; ++i) filter(&words[i][size_t(start)], delay[i], (*filtered)[i].data());
        for (int j = 0; j < kPoints; ++j)
            for (int a = 0; a < 4; ++a) {
                filter_expect.word((*filtered)[2 * a][j], 18).word((*filtered)[2 * a + 1][j], 18);
                filter_expect.word((*filtered)[8 + 2 * a][j], 18).word((*filtered)[9 + 2 * a][j], 18);
                filter_expect.end();
            }

        for (int a = 0; a < kAntennas; ++a)
            for (int j = 0; j < kPoints; ++j) (*spectra)[a][j] = {(*filtered)[2 * a][j], (*filtered)[2 * a + 1][j]};
        for (int j = 0; j < kPoints; ++j)
            for (int a = 0; a < 4; ++a) fft_in.word((*spectra)[a][j].re, 18).word((*spectra)[a][j].im, 18), fft_in.end();
        for (auto& block : *spectra) fft(block);
        for (int r = 0; r < kPoints; ++r)
            for (int a = 0; a < 4; ++a)
                fft_expect.word((*spectra)[a][r].re, 18).word((*spectra)[a][r].im, 18), fft_expect.end();

        for (int r = 0; r < kPoints; ++r)
            for (int a = 0; a < 4; ++a) {
                split_in.word((*spectra)[a][r].re, 18).word((*spectra)[a][r].im, 18);
                split_in.word((*spectra)[4 + a][r].re, 18).word((*spectra)[4 + a][r].im, 18);
                split_in.end();
            }
        split_all(*spectra, *channels);
        write_channels(split_expect, *channels);

        for (int q = 0; q < kBeamPols; ++q)
            for (int a = 0; a < kAntennas; ++a)
                for (int k = 0; k < kBins; ++k) {
                    const double phase = 2 * M_PI * double(pick(rng, 0, 1 << 20)) / double(1 << 20);
                    weights->re[q][a][k] = int16_t(std::lround(32767 * std::cos(phase)));
                    weights->im[q][a][k] = int16_t(std::lround(32767 * std::sin(phase)));
                }
        weights->re[0][0][kToneBin] = -32768;
        weights->im[0][0][kToneBin] = -32768;
        for (int k = 0; k < kBins; ++k) weights->re[5][3][k] = weights->im[5][3][k] = 0;

        beamform(*channels, *weights, gains, *beams);
        write_channels(channel_file, *channels);
        for (int k = 0; k < kBins; ++k)
            for (int a = 0; a < kAntennas; ++a) {
                for (int q = 0; q < kBeamPols; ++q) weight_file.word(weights->re[q][a][k], 16).word(weights->im[q][a][k], 16);
                weight_file.end();
            }
        write_beam_words(beam_expect, *beams);
        for (int q = 0; q < kBeamPols; ++q) saturations[q] += beams->saturations[q];

        for (int k = 0; k < kBins; ++k)
            for (int a = 0; a < kAntennas; ++a) {
                for (int p = 0; p < 2; ++p) {
                    const Cplx product = calibration_product(*channels, *weights, calibration_beam, 2 * a + p, k);
                    cal_in.word(product.re, 36).word(product.im, 36);
                }
                cal_in.end();
            }
    }

    HexFile sat_file(beam_dir + "saturations.hex");
    for (auto count : saturations) sat_file.word(int64_t(count), 32), sat_file.end();
    std::printf("%s: %d spectra\n", root.c_str(), kSpectra);
}

// framer stream with saturations in three frames only and one frame launched under timing_lost
void write_link(const std::string& root, int lost_frame) {
    std::mt19937_64 rng(11);
    const std::string dir = make_dir(root, "link");
    const uint16_t tile = 0x0d15;
    const uint64_t first = first_count(9);
    const uint16_t spectrum_flags[kSpectra] = {kFlagValid, kFlagValid | kFlagInverted, kFlagValid | kFlagDelayLimit, 0};

    HexFile tile_file(dir + "tile.hex");
    tile_file.word(tile, 16), tile_file.end();
    HexFile control(dir + "control.hex");
    HexFile in(dir + "in.hex");
    HexFile frames(dir + "frames.hex");
    HexFile words(dir + "words.hex");

    auto beams = std::make_unique<Beams>();
    bool saturated = false;
    for (int s = 0; s < kSpectra; ++s) {
        for (int q = 0; q < kBeamPols; ++q)
            for (int k = 0; k < kBins; ++k) beams->y[q][k] = {int(pick(rng, -128, 127)), int(pick(rng, -128, 127)), false};
        if (s == 0) beams->y[3][150].sat = beams->y[7][511].sat = true;
        if (s == 2) beams->y[0][256].sat = true;

        control.word(int64_t(first + uint64_t(s)), 48).word(spectrum_flags[s], 4), control.end();
        write_beam_words(in, *beams);
        for (int f = 0; f < kFrames; ++f) {
            uint16_t flags = spectrum_flags[s];
            if (s * kFrames + f == lost_frame) flags = uint16_t((flags & ~kFlagValid) | kFlagTimingLost);
            const Frame frame = build_frame(tile, first + uint64_t(s), f, flags, saturated, *beams);
            saturated = frame_saturated(*beams, f);
            for (uint16_t w : frame) frames.word(w, 16), frames.end();
            for (uint32_t w : frame_link_words(frame)) words.word(w, 24), words.end();
        }
    }
    std::printf("%s: %d spectra, frame %d under timing_lost\n", dir.c_str(), kSpectra, lost_frame);
}

}  // namespace

int main(int argc, char** argv) {
    const std::string set = argc > 1 ? argv[1] : "";
    if (!(argc == 3 && set == "tone") && !(argc == 4 && set == "link")) {
        std::fprintf(stderr, "usage: unit_cases tone OUTDIR | unit_cases link OUTDIR LOST_FRAME\n");
        return 2;
    }
    try {
        if (set == "tone")
            write_tone(argv[2]);
        else
            write_link(argv[2], std::stoi(argv[3]));
    } catch (const std::exception& e) {
        std::fprintf(stderr, "unit_cases: %s\n", e.what());
        return 1;
    }
    return 0;
}
