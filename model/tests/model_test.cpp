#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "lumut/dft.hpp"
#include "lumut/link.hpp"
#include "lumut/model.hpp"
#include "lumut/stimulus.hpp"
#include "lumut/tables.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

namespace {

std::string broken_test;
std::string current_test;

// a test corrupts its own reference when named by --break
bool broken() { return current_test == broken_test; }

struct Result {
    bool ok = true;
    std::string detail;
    void fail(const std::string& what) {
        if (ok) detail = what;
        ok = false;
    }
};

std::string fmt(const char* format, double a = 0, double b = 0, double c = 0) {
    char text[256];
    std::snprintf(text, sizeof text, format, a, b, c);
    return text;
}

int64_t uniform_int(std::mt19937_64& rng, int64_t lo, int64_t hi) {
    return std::uniform_int_distribution<int64_t>(lo, hi)(rng);
}

// crc

Result test_crc() {
    Result r;
    const char* text = "123456789";
    uint32_t expected = 0xfc891918u;
    if (broken()) expected ^= 1;
    const uint32_t crc = ~crc32_bzip2(reinterpret_cast<const uint8_t*>(text), 9);
    if (crc != expected) {
        char text[64];
        std::snprintf(text, sizeof text, "check value 0x%08x", unsigned(crc));
        r.fail(text);
    }
    r.detail = r.ok ? "check value 0xfc891918" : r.detail;
    return r;
}

// tables

Result test_tables() {
    Result r;
    const auto& h = tables().coeffs;
    int peak = 0;
    for (int m = 0; m < 4096; ++m) {
        if (h[m] != h[4095 - m]) r.fail(fmt("h[%g] not symmetric", m));
        peak = std::max(peak, std::abs(h[m]));
    }
    if (peak != (broken() ? 131070 : 131071)) r.fail(fmt("peak coefficient %g", peak));

    // twiddles against cos and sin, within the half LSB of the table rounding
    double worst = 0;
    for (int stage = 0; stage < 4; ++stage) {
        const int span = 512 >> (2 * stage + 1);
        const int size = 4 * span;
        for (int row = 0; row < size; ++row) {
            const int e = ((row / span & 1) << 1) | (row / span >> 1);
            const double angle = 2 * M_PI * double((row % span) * e) / size;
            const Twiddle& t = tables().twiddles[stage][row];
            worst = std::max(worst, std::abs(t.re - 65536 * std::cos(angle)));
            worst = std::max(worst, std::abs(t.im + 65536 * std::sin(angle)) + (broken() && row == 7 ? 1 : 0));
        }
    }
    if (worst > 0.5) r.fail(fmt("twiddle error %.3f LSB", worst));
    if (r.ok) r.detail = fmt("symmetric, peak 131071, twiddle error %.3f LSB", worst);
    return r;
}

// timebase

Result test_timebase() {
    Result r;
    for (uint64_t p : {0ull, 1ull, 2ull, 7ull, 8ull, 9ull, 1000ull, 86400ull, 1ull << 32}) {
        const unsigned __int128 samples = (unsigned __int128)p * 30000000u;
        unsigned __int128 n0 = samples / 1024;
        if (n0 * 1024 < samples) ++n0;
        const int64_t offset = int64_t(n0 * 1024 - samples) + (broken() && p == 9 ? 1 : 0);
        if (first_count(p) != uint64_t(n0) || first_offset(p) != offset)
            r.fail(fmt("P = %g gives n0 %g", double(p), double(first_count(p))));
        if (offset < 0 || offset >= 1024) r.fail("offset outside a spectrum");
    }
    if (first_count(1) != 29297 || first_offset(1) != 128) r.fail("P = 1 must give n0 29297, offset 128");
    if (first_offset(8) != 0) r.fail("P = 8 must fall on the grid");
    if (r.ok) r.detail = "n0 and offset for 9 seconds, P = 1 gives 29297 and 128";
    return r;
}

// transient cut

Result test_transient() {
    Result r;
    for (int shift = 0; shift <= 4; ++shift)
        for (int x = -2048; x < 2048; ++x) {
            double ref = std::floor(x / std::pow(2.0, shift) + 0.5);
            ref = std::min(127.0, std::max(-128.0, ref));
            if (broken() && x == 1000 && shift == 3) ref += 1;
            if (transient_cut(x, shift) != int(ref)) r.fail(fmt("x %g shift %g", x, shift));
        }
    if (r.ok) r.detail = "all 12-bit words, shifts 0 to 4";
    return r;
}

// polyphase filter against a float FIR

Result test_filter() {
    Result r;
    std::mt19937_64 rng(11);
    const auto& h = tables().coeffs;
    std::vector<int16_t> window(kWindow);
    std::vector<int32_t> out(kPoints);
    double worst = 0;
    for (int trial = 0; trial < 24; ++trial) {
        const int delay = trial < 2 ? trial * 255 : int(uniform_int(rng, 0, 255));
        const int amplitude = trial % 3 == 0 ? 2047 : 300;
        for (auto& x : window) x = int16_t(uniform_int(rng, trial % 3 == 0 ? -2048 : -amplitude, amplitude));

        // x(m) with m counted from the first sample of tap 0 at zero delay
        auto sample = [&](int64_t m) { return double(window[m + 255]); };
        filter(window.data(), delay, out.data());
        for (int j = 0; j < kPoints; ++j) {
            double fir = 0;
            for (int t = 0; t < kTaps; ++t) fir += h[t * kPoints + j] * sample(int64_t(t) * kPoints + j - delay);
            fir /= 8192.0;
            if (broken() && trial == 5 && j == 100) fir += 1.0;
            const double error = out[j] - fir;
            worst = std::max(worst, std::abs(error));
            if (error > 0.5 || error <= -0.5) r.fail(fmt("delay %g sample %g error %.3f", delay, j, error));
        }
    }
    if (r.ok) r.detail = fmt("24 blocks, worst error %.3f LSB (bound 0.5)", worst);
    return r;
}

// fft against a double DFT, worst case 17.2 LSB and rms 1 LSB per part from the rounding steps

Result test_fft() {
    Result r;
    std::mt19937_64 rng(12);
    double worst = 0, sum_square = 0;
    int64_t count = 0;
    for (int trial = 0; trial < 40; ++trial) {
        Block words;
        std::vector<Complex> exact(kPoints);
        const int64_t limit = 37648;
        for (int j = 0; j < kPoints; ++j) {
            if (trial < 8) {
                // full-scale tones
                const double phase = 2 * M_PI * double(j) * (trial * 61 + 3) / kPoints;
                words[j] = {std::llround(limit * std::cos(phase)), std::llround(limit * std::sin(phase))};
            } else if (trial < 10) {
                words[j] = {trial == 8 ? limit : -limit, trial == 8 ? limit : -limit};
            } else {
                const int64_t a = trial % 2 ? limit : 4000;
                words[j] = {uniform_int(rng, -a, a), uniform_int(rng, -a, a)};
            }
            exact[j] = {double(words[j].re), double(words[j].im)};
        }
        fft(words);
        fft_double(exact);
        for (int k = 0; k < kPoints; ++k) {
            Complex ref = exact[k] / 512.0;
            if (broken() && trial == 20 && k == 333) ref += 20.0;
            const Cplx& got = fft_bin(words, k);
            const Complex error = Complex(double(got.re), double(got.im)) - ref;
            worst = std::max(worst, std::abs(error));
            sum_square += std::norm(error) / 2;
            ++count;
        }
    }
    const double rms = std::sqrt(sum_square / double(count));
    if (worst > 17.2) r.fail(fmt("worst error %.2f LSB over bound 17.2", worst));
    if (rms > 1.0) r.fail(fmt("rms error %.3f LSB per part", rms));
    if (r.ok) r.detail = fmt("40 blocks, worst %.2f (bound 17.2), rms %.3f per part", worst, rms);
    return r;
}

Result test_fft_overflow() {
    Result r;
    Block words;
    const int64_t value = broken() ? 1000 : 131071;
    for (auto& w : words) w = {value, value};
    try {
        fft(words);
        r.fail("an out-of-bound input ran without an overflow error");
    } catch (const ModelError& e) {
        r.detail = std::string("caught: ") + e.what();
    }
    return r;
}

// real-pair split against float formulas and against separate real DFTs

Result test_split() {
    Result r;
    std::mt19937_64 rng(13);
    double worst = 0;
    for (int trial = 0; trial < 2000; ++trial) {
        const int64_t a = trial < 4 ? 131071 : 100000;
        Cplx z{uniform_int(rng, -a, a), uniform_int(rng, -a, a)};
        Cplx zm{uniform_int(rng, -a, a), uniform_int(rng, -a, a)};
        if (trial < 4) z = zm = Cplx{trial & 1 ? 131071 : -131072, trial & 2 ? 131071 : -131072};
        const SplitPair got = split(z, zm);
        const Complex zc(double(z.re), double(z.im)), zmc(double(zm.re), double(zm.im));
        Complex x = (zc + std::conj(zmc)) / 4.0;
        const Complex y = (zc - std::conj(zmc)) / Complex(0, 4);
        if (broken() && trial == 50) x += 1.0;
        auto clamp17 = [](double v) { return std::min(65535.0, std::max(-65536.0, v)); };
        const double errors[4] = {got.x.re - clamp17(x.real()), got.x.im - clamp17(x.imag()),
                                  got.y.re - clamp17(y.real()), got.y.im - clamp17(y.imag())};
        for (double e : errors) {
            worst = std::max(worst, std::abs(e));
            if (e > 0.5 || e <= -0.5) r.fail(fmt("trial %g error %.2f", trial, e));
        }
    }

    // two real inputs through fft and split match their own DFTs / 1024
    double worst_pair = 0;
    for (int trial = 0; trial < 4; ++trial) {
        std::array<Block, kAntennas> spectra{};
        std::vector<Complex> xs(kPoints), ys(kPoints);
        for (int j = 0; j < kPoints; ++j) {
            spectra[0][j] = {uniform_int(rng, -30000, 30000), uniform_int(rng, -30000, 30000)};
            xs[j] = double(spectra[0][j].re);
            ys[j] = double(spectra[0][j].im);
        }
        fft(spectra[0]);
        fft_double(xs);
        fft_double(ys);
        Channels channels;
        split_all(spectra, channels);
        for (int k = 0; k < kBins; ++k) {
            const Complex x = xs[k] / 1024.0, y = ys[k] / 1024.0;
            worst_pair = std::max(worst_pair, std::abs(Complex(double(channels.x[0][k].re), double(channels.x[0][k].im)) - x));
            worst_pair = std::max(worst_pair, std::abs(Complex(double(channels.y[0][k].re), double(channels.y[0][k].im)) - y));
        }
    }
    // half the fft bound plus the split rounding
    if (worst_pair > 17.2 / 2 + 0.71) r.fail(fmt("real-pair error %.2f", worst_pair));
    if (r.ok) r.detail = fmt("2000 words worst %.2f (bound 0.5), real pairs worst %.2f (bound 9.3)", worst, worst_pair);
    return r;
}

// beam lanes and requantizer against a plain double reference

Result test_requantizer() {
    Result r;
    std::mt19937_64 rng(14);
    auto channels = std::make_unique<Channels>();
    auto weights = std::make_unique<Weights>();
    auto beams = std::make_unique<Beams>();
    Gains gains{};
    int64_t sat_words = 0;
    for (int trial = 0; trial < 6; ++trial) {
        const int64_t amplitude = trial < 2 ? 65535 : 3000;
        for (int a = 0; a < kAntennas; ++a)
            for (int k = 0; k < kBins; ++k) {
                channels->x[a][k] = {uniform_int(rng, -amplitude - 1, amplitude), uniform_int(rng, -amplitude - 1, amplitude)};
                channels->y[a][k] = {uniform_int(rng, -amplitude - 1, amplitude), uniform_int(rng, -amplitude - 1, amplitude)};
            }
        for (int q = 0; q < kBeamPols; ++q)
            for (int a = 0; a < kAntennas; ++a)
                for (int k = 0; k < kBins; ++k) {
                    weights->re[q][a][k] = int16_t(uniform_int(rng, -32768, 32767));
                    weights->im[q][a][k] = int16_t(uniform_int(rng, -32768, 32767));
                }
        for (auto& row : gains)
            for (auto& g : row) g = uint16_t(uniform_int(rng, 0, trial < 4 ? 65535 : 3000));
        beamform(*channels, *weights, gains, *beams);

        for (int q = 0; q < kBeamPols; ++q) {
            uint32_t count = 0;
            for (int k = 0; k < kBins; ++k) {
                long double are = 0, aim = 0;
                for (int a = 0; a < kAntennas; ++a) {
                    const Cplx d = (q % 2) ? channels->y[a][k] : channels->x[a][k];
                    const long double wr = weights->re[q][a][k], wi = weights->im[q][a][k];
                    are += d.re * wr - d.im * wi;
                    aim += d.re * wi + d.im * wr;
                }
                bool sat = false;
                auto step = [&](long double v, long double scale, long double limit) {
                    long double out = std::floor(v / scale + 0.5L);
                    if (out > limit - 1) { out = limit - 1; sat = true; }
                    if (out < -limit) { out = -limit; sat = true; }
                    return out;
                };
                const long double bre = step(are, 4096, 131072), bim = step(aim, 4096, 131072);
                long double yre = step(bre * gains[q][k], 16384, 128), yim = step(bim * gains[q][k], 16384, 128);
                if (broken() && trial == 4 && q == 3 && k == 9) yim += 1;
                const BeamWord& got = beams->y[q][k];
                if (got.re != int(yre) || got.im != int(yim) || got.sat != sat)
                    r.fail(fmt("trial %g q %g k %g", trial, q, k));
                count += sat;
            }
            if (beams->saturations[q] != count) r.fail(fmt("saturation count of q %g", q));
            sat_words += count;
        }
    }
    if (r.ok) r.detail = fmt("6 spectra, %g saturated words counted", double(sat_words));
    return r;
}

// correlator against a plain reference

Result test_correlator() {
    Result r;
    std::mt19937_64 rng(15);
    auto channels = std::make_unique<Channels>();
    auto weights = std::make_unique<Weights>();
    Correlator correlator;
    std::array<int, kInputs> shifts{};
    for (int i = 0; i < kInputs; ++i) shifts[i] = int(uniform_int(rng, 14, 22));
    shifts[3] = 0;
    shifts[4] = 31;
    const int beam = 2, reference = 5;
    correlator.configure(beam, reference, shifts);

    // leftovers from an earlier integration must be overwritten
    for (auto& row : correlator.sum)
        for (auto& s : row) s = {123456, -654321};

    std::vector<std::array<long double, 2>> expected(kInputs * kBins, {0, 0});
    const int spectra = 5;
    correlator.start(3);
    for (int n = 0; n < spectra; ++n) {
        for (int a = 0; a < kAntennas; ++a)
            for (int k = 0; k < kBins; ++k) {
                channels->x[a][k] = {uniform_int(rng, -65536, 65535), uniform_int(rng, -65536, 65535)};
                channels->y[a][k] = {uniform_int(rng, -65536, 65535), uniform_int(rng, -65536, 65535)};
            }
        for (int q = 0; q < kBeamPols; ++q)
            for (int a = 0; a < kAntennas; ++a)
                for (int k = 0; k < kBins; ++k) {
                    weights->re[q][a][k] = int16_t(uniform_int(rng, -32768, 32767));
                    weights->im[q][a][k] = int16_t(uniform_int(rng, -32768, 32767));
                }
        correlator.add(*channels, *weights);
        if (n >= 3) continue;

        auto cut = [&](int i, int k) {
            const int a = i / 2;
            const Cplx d = (i % 2) ? channels->y[a][k] : channels->x[a][k];
            const int q = 2 * beam + i % 2;
            const long double wr = weights->re[q][a][k], wi = weights->im[q][a][k];
            const long double p[2] = {d.re * wr - d.im * wi, d.re * wi + d.im * wr};
            std::array<long double, 2> c;
            for (int part = 0; part < 2; ++part) {
                long double v = std::floor(p[part] / std::pow(2.0L, shifts[i]) + 0.5L);
                c[part] = std::min(127.0L, std::max(-128.0L, v));
            }
            return c;
        };
        for (int k = 0; k < kBins; ++k) {
            const auto ref = cut(reference, k);
            for (int i = 0; i < kInputs; ++i) {
                const auto c = cut(i, k);
                auto& e = expected[i * kBins + k];
                e[0] += c[0] * ref[0] + c[1] * ref[1];
                e[1] += c[1] * ref[0] - c[0] * ref[1];
            }
        }
    }
    if (broken()) expected[7 * kBins + 77][1] += 1;
    if (!correlator.frozen() || correlator.spectra() != 3) r.fail("integration did not freeze after 3 spectra");
    for (int i = 0; i < kInputs; ++i)
        for (int k = 0; k < kBins; ++k) {
            const auto& e = expected[i * kBins + k];
            if (correlator.sum[i][k].re != int64_t(e[0]) || correlator.sum[i][k].im != int64_t(e[1]))
                r.fail(fmt("input %g bin %g", i, k));
        }
    if (r.ok) r.detail = "3-spectrum integration over 5 spectra, 16 inputs, shifts 0 to 31";
    return r;
}

// frames and link words against an independent lane-level decoder

Result test_link() {
    Result r;
    std::mt19937_64 rng(16);
    auto beams = std::make_unique<Beams>();
    for (int q = 0; q < kBeamPols; ++q)
        for (int k = 0; k < kBins; ++k)
            beams->y[q][k] = {int(uniform_int(rng, -128, 127)), int(uniform_int(rng, -128, 127)), k == 200 && q == 6};
    std::array<Frame, kFrames> frames;
    const uint64_t count = 0x123456789abcull;
    for (int f = 0; f < kFrames; ++f)
        frames[f] = build_frame(0x0042, count, f, kFlagValid | kFlagDelayLimit, f > 0 && frame_saturated(*beams, f - 1), *beams);
    const auto words = spectrum_link_words(frames);
    if (words.size() != 4096) r.fail("a spectrum must take 4096 link cycles");

    // lanes as bit streams, bit 4l first
    std::array<std::vector<int>, 6> lanes;
    for (uint32_t w : words)
        for (int l = 0; l < 6; ++l)
            for (int b = 0; b < 4; ++b) lanes[l].push_back((w >> (4 * l + b)) & 1);

    for (int f = 0; f < kFrames; ++f) {
        // reassemble 24-bit words, then three 16-bit words from two
        std::vector<uint32_t> link;
        for (int c = 0; c < kFrameCycles; ++c) {
            uint32_t w = 0;
            for (int l = 0; l < 6; ++l)
                for (int b = 0; b < 4; ++b) w |= uint32_t(lanes[l][size_t(4 * (f * 512 + c) + b)]) << (4 * l + b);
            link.push_back(w);
        }
        std::vector<uint16_t> decoded;
        for (size_t c = 0; c < link.size(); c += 2) {
            const uint64_t pair = (uint64_t(link[c]) << 24) | link[c + 1];
            decoded.push_back(uint16_t(pair >> 32));
            decoded.push_back(uint16_t(pair >> 16));
            decoded.push_back(uint16_t(pair));
        }

        // bitwise crc over the 520 words, most significant bit first
        uint32_t crc = 0xffffffffu;
        for (int n = 0; n < 520; ++n)
            for (int b = 15; b >= 0; --b) {
                const uint32_t in = (decoded[n] >> b) & 1;
                const uint32_t top = crc >> 31;
                crc <<= 1;
                if (top ^ in) crc ^= 0x04c11db7u;
            }
        crc = ~crc;
        if (broken() && f == 3) crc ^= 0x100;
        if (decoded[520] != (crc >> 16) || decoded[521] != (crc & 0xffff)) r.fail(fmt("frame %g crc", f));
        if (decoded[0] != 0x1acf || decoded[1] != 0xfc1d || decoded[2] != 0x42) r.fail("sync or tile word");
        if (decoded[3] != 0x1234 || decoded[4] != 0x5678 || decoded[5] != 0x9abc) r.fail("count words");
        if (decoded[6] != 64 * f) r.fail("first bin word");
        const uint16_t flags = uint16_t(kFlagValid | kFlagDelayLimit | (f == 4 ? kFlagOverflow : 0));
        if (decoded[7] != flags) r.fail(fmt("frame %g flags %g", f, decoded[7]));
        for (int n = 0; n < 512; ++n) {
            const BeamWord& y = beams->y[n % 8][64 * f + n / 8];
            if (decoded[8 + n] != uint16_t(((y.re & 0xff) << 8) | (y.im & 0xff))) r.fail("payload word");
        }

        // idle bits between frames: 0011 1010 on every lane
        for (int l = 0; l < 6; ++l)
            for (int c = kFrameCycles; c < kFramePeriod; ++c)
                for (int b = 0; b < 4; ++b) {
                    static const int pattern[8] = {0, 0, 1, 1, 1, 0, 1, 0};
                    if (lanes[l][size_t(4 * (f * 512 + c) + b)] != pattern[(4 * c + b) % 8]) r.fail("idle pattern");
                }
    }
    if (r.ok) r.detail = "8 frames decoded from lane bits, crc, header, payload, idle";
    return r;
}

// phasor evaluation against the formulas of the data formats chapter

struct PolyReference {
    std::array<std::array<PolyTerms, kInputs>, kBeams> state;

    SpectrumPhase evaluate(uint64_t count, bool inverted) {
        SpectrumPhase out;
        out.count = count;
        const __int128 unit = __int128(1) << 54;
        for (int i = 0; i < kInputs; ++i) {
            __int128 sum = 0;
            for (int b = 0; b < kBeams; ++b) sum += state[b][i].tau0;
            __int128 coarse = (sum + (__int128(1) << 55)) >> 56;
            if (coarse < 0 || coarse > 255) out.delay_limit = true;
            coarse = coarse < 0 ? 0 : (coarse > 255 ? 255 : coarse);
            out.coarse[i] = uint8_t(coarse);
            for (int b = 0; b < kBeams; ++b) {
                __int128 residual = __int128(state[b][i].tau0) - coarse * unit;
                if (residual > 16 * unit || residual < -16 * unit) out.delay_limit = true;
                residual = std::min<__int128>(16 * unit, std::max<__int128>(-16 * unit, residual));
                out.delta[b][i] = int32_t(-((residual + (__int128(1) << 31)) >> 32));
                const uint32_t phase = uint32_t((unsigned __int128)(state[b][i].phi0 + (__int128(1) << 31)) >> 32);
                out.theta0[b][i] = inverted ? 0u - phase : phase;
            }
        }
        for (auto& row : state)
            for (auto& t : row) {
                t.tau0 = int64_t(uint64_t(t.tau0) + uint64_t(t.tau1));
                t.tau1 = int64_t(uint64_t(t.tau1) + uint64_t(t.tau2));
                t.phi0 += t.phi1;
                t.phi1 += t.phi2;
            }
        return out;
    }
};

PolyBank random_bank(std::mt19937_64& rng, uint64_t start, double spread) {
    PolyBank bank;
    bank.start = start;
    for (int i = 0; i < kInputs; ++i) {
        const double base = double(uniform_int(rng, 20, 230));
        for (int b = 0; b < kBeams; ++b) {
            PolyTerms& t = bank.poly[b][i];
            const double tau = base + spread * (double(uniform_int(rng, -1000000, 1000000)) / 1e6);
            t.tau0 = int64_t(tau * std::ldexp(1.0, 54));
            t.tau1 = int64_t(uniform_int(rng, -(int64_t(1) << 36), int64_t(1) << 36));
            t.tau2 = int64_t(uniform_int(rng, -(int64_t(1) << 20), int64_t(1) << 20));
            t.phi0 = rng();
            t.phi1 = uint64_t(uniform_int(rng, -(int64_t(1) << 50), int64_t(1) << 50));
            t.phi2 = uint64_t(uniform_int(rng, -(int64_t(1) << 30), int64_t(1) << 30));
        }
    }
    return bank;
}

Result test_phasor_evaluate() {
    Result r;
    std::mt19937_64 rng(17);
    int limits = 0;
    for (int trial = 0; trial < 6; ++trial) {
        const bool inverted = trial & 1;
        const uint64_t start = 1000 + 37 * trial;
        const PolyBank bank = random_bank(rng, start, trial < 4 ? 4.0 : 40.0);
        PhasorGenerator phasor;
        phasor.set_inverted(inverted);
        phasor.write_shadow(bank);
        phasor.commit_at(start);
        PolyReference reference{bank.poly};
        for (uint64_t n = start; n < start + 200; ++n) {
            const SpectrumPhase got = phasor.evaluate(n);
            SpectrumPhase want = reference.evaluate(n, inverted);
            if (broken() && n == start + 150) want.delta[1][3] ^= 4;
            limits += want.delay_limit;
            if (got.coarse != want.coarse || got.delta != want.delta || got.theta0 != want.theta0 ||
                got.delay_limit != want.delay_limit) {
                r.fail(fmt("trial %g count %g differs from the formulas", trial, double(n)));
                break;
            }
        }
    }
    if (r.ok) r.detail = fmt("1200 spectra, %g with the delay-limit flag", limits);
    return r;
}

// weights against exp(): one LSB of state error plus the half LSB of the weight rounding

Result test_phasor_weights() {
    Result r;
    std::mt19937_64 rng(18);
    double worst = 0;
    auto weights = std::make_unique<Weights>();
    for (int trial = 0; trial < 4; ++trial) {
        const uint64_t start = 500;
        const PolyBank bank = random_bank(rng, start, 16.0);
        PhasorGenerator phasor;
        phasor.set_inverted(trial == 3);
        phasor.set_enable(5, 2, false);
        phasor.write_shadow(bank);
        phasor.commit_at(start);
        for (uint64_t n = start; n < start + 3; ++n) {
            const SpectrumPhase phase = phasor.evaluate(n);
            phasor.weights(phase, *weights);
            for (int q = 0; q < kBeamPols; ++q)
                for (int a = 0; a < kAntennas; ++a)
                    for (int k = 0; k < kBins; ++k) {
                        const int b = q / 2, i = 2 * a + q % 2;
                        const uint32_t theta = phase.theta0[b][i] + uint32_t(k) * uint32_t(phase.delta[b][i]);
                        Complex ideal = std::polar(32768.0, 2 * M_PI * double(theta) / 4294967296.0);
                        if (q == 5 && a == 2) ideal = 0;
                        if (broken() && n == start + 1 && q == 7 && k == 300) ideal *= Complex(0, 1);
                        const double error = std::max(std::abs(weights->re[q][a][k] - ideal.real()),
                                                      std::abs(weights->im[q][a][k] - ideal.imag()));
                        worst = std::max(worst, error);
                    }
        }
    }
    if (worst > 1.5) r.fail(fmt("worst weight error %.3f LSB over 1.5", worst));
    if (r.ok) r.detail = fmt("12 spectra, worst error %.3f LSB per part (bound 1.5)", worst);
    return r;
}

// stimulus: fractional delay done in the frequency domain

Result test_stimulus() {
    Result r;
    StimulusConfig config;
    config.period_log2 = 14;
    config.delay[0] = 3.25;
    config.delay[2] = 3.25 + 17;
    config.delay[4] = 3.25 + 16384 + 2;
    const Stimulus stimulus(config);
    double worst = 0, power = 0;
    for (int64_t m = 0; m < 16384; ++m) {
        double shifted = stimulus.common(2, m + 17);
        if (broken() && m == 99) shifted += 1e-3;
        worst = std::max(worst, std::abs(stimulus.common(0, m) - shifted));
        worst = std::max(worst, std::abs(stimulus.common(0, m) - stimulus.common(4, m + 2)));
        power += stimulus.common(0, m) * stimulus.common(0, m);
    }
    power /= 16384;
    if (worst > 1e-9) r.fail(fmt("integer delay differs from a shift by %.3g", worst));
    if (std::abs(power - 1) > 1e-9) r.fail(fmt("common power %.6f", power));

    // chunked generation gives the same words
    std::vector<int16_t> whole(5000), part(5000);
    stimulus.generate(7, -1001, 5000, whole.data());
    stimulus.generate(7, -1001, 1233, part.data());
    stimulus.generate(7, 232, 3767, part.data() + 1233);
    if (whole != part) r.fail("chunked generation differs");
    if (r.ok) r.detail = fmt("integer delays exact to %.2g, unit common power", worst);
    return r;
}

// whole tile against the stages it is made of

Result test_tile() {
    Result r;
    StimulusConfig config;
    config.period_log2 = 16;
    for (int i = 0; i < kInputs; ++i) config.delay[i] = 10 + 3.3 * i;
    const Stimulus stimulus(config);

    TileRegisters registers;
    registers.tile = 9;
    registers.arm_second = 3;
    registers.inverted = true;
    std::mt19937_64 rng(19);
    const uint64_t start = first_count(3);
    registers.bank = random_bank(rng, start, 10.0);
    registers.commit_count = start;
    registers.integration_start = start + 1;
    registers.integration_spectra = 2;
    registers.shifts.fill(16);
    for (auto& row : registers.gains)
        for (auto& g : row) g = 1100;

    Tile tile(registers);
    if (tile.first_count() != 87891) r.fail("first count for P = 3");
    auto windows = std::make_unique<SampleWindows>();
    auto result = std::make_unique<SpectrumResult>();
    auto beams = std::make_unique<Beams>();
    int frames = 0, overflows = 0;
    bool saturated = false;
    for (uint64_t n = start; n < start + 4; ++n) {
        const int64_t first = int64_t(n - 3) * kPoints - kMaxDelay;
        for (int i = 0; i < kInputs; ++i) stimulus.generate(i, first, kWindow, (*windows)[i].data());
        tile.run(n, *windows, *result);

        // filter output of input 5 at sample j, recomputed from raw samples
        const auto& h = tables().coeffs;
        const int delay = result->phase.coarse[5];
        for (int j = 0; j < kPoints; j += 97) {
            int64_t acc = 0;
            for (int t = 0; t < kTaps; ++t) {
                int16_t x;
                stimulus.generate(5, int64_t(n - 3 + t) * kPoints + j - delay, 1, &x);
                acc += int64_t(h[t * kPoints + j]) * x;
            }
            if (result->filtered[5][j] != sat(rnd(acc, 13), 18)) r.fail("filter output inside the tile");
        }

        beamform(result->channels, result->weights, registers.gains, *beams);
        for (int f = 0; f < kFrames; ++f) {
            const uint16_t flags = kFlagValid | kFlagInverted | (result->phase.delay_limit ? kFlagDelayLimit : 0);
            Frame want = build_frame(9, n, f, flags, saturated, *beams);
            overflows += saturated;
            saturated = frame_saturated(*beams, f);
            if (broken() && n == start + 2 && f == 6) want[300] ^= 1;
            if (want != result->frames[f]) r.fail(fmt("frame %g of count %g", f, double(n)));
            ++frames;
        }
    }
    if (tile.correlator().spectra() != 2 || !tile.correlator().frozen()) r.fail("correlator integration");
    if (r.ok) r.detail = fmt("%g frames of 4 spectra from ADC words, %g with the overflow flag", frames, overflows);
    return r;
}

struct Test {
    const char* name;
    std::function<Result()> run;
};

}  // namespace

int main(int argc, char** argv) {
    const std::vector<Test> tests = {
        {"crc", test_crc},
        {"tables", test_tables},
        {"timebase", test_timebase},
        {"transient", test_transient},
        {"filter", test_filter},
        {"fft", test_fft},
        {"fft_overflow", test_fft_overflow},
        {"split", test_split},
        {"requantizer", test_requantizer},
        {"correlator", test_correlator},
        {"link", test_link},
        {"phasor_evaluate", test_phasor_evaluate},
        {"phasor_weights", test_phasor_weights},
        {"stimulus", test_stimulus},
        {"tile", test_tile},
    };

    std::string only;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        if (arg == "--list") {
            for (const auto& t : tests) std::printf("%s\n", t.name);
            return 0;
        } else if (arg == "--only" && n + 1 < argc) {
            only = argv[++n];
        } else if (arg == "--break" && n + 1 < argc) {
            broken_test = argv[++n];
        } else {
            std::fprintf(stderr, "usage: model_test [--list] [--only NAME] [--break NAME]\n");
            return 2;
        }
    }

    int passed = 0, failed = 0;
    for (const auto& t : tests) {
        if (!only.empty() && only != t.name) continue;
        current_test = t.name;
        Result result;
        try {
            result = t.run();
        } catch (const std::exception& e) {
            result.fail(std::string("exception: ") + e.what());
        }
        std::printf("%s %s: %s\n", result.ok ? "PASS" : "FAIL", t.name, result.detail.c_str());
        std::fflush(stdout);
        (result.ok ? passed : failed)++;
    }
    if (passed + failed == 0) {
        std::fprintf(stderr, "model_test: no test named %s\n", only.c_str());
        return 2;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
