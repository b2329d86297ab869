#include <cstdio>
#include <memory>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "lumut/hexfile.hpp"
#include "lumut/scenario.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: top_vectors SCENARIO OUTDIR\n");
        return 2;
    }
    try {
        Scenario s = read_scenario(argv[1]);
        const std::string dir = argv[2];
        mkdir(dir.c_str(), 0755);

        const uint64_t first = first_count(s.registers.arm_second);
        s.registers.bank = steering(s, first);
        s.registers.commit_count = first;
        s.registers.integration_start = first;

        // registers, by name
        FILE* regs = std::fopen((dir + "/registers.txt").c_str(), "w");
        require(regs != nullptr, "cannot write registers.txt");
        const TileRegisters& r = s.registers;
        std::fprintf(regs, "tile %s\n", hex(r.tile, 16).c_str());
        std::fprintf(regs, "inverted %d\n", int(r.inverted));
        std::fprintf(regs, "commit_count %s\n", hex(int64_t(r.commit_count), 48).c_str());
        for (int b = 0; b < kBeams; ++b)
            for (int i = 0; i < kInputs; ++i) {
                const PolyTerms& t = r.bank.poly[b][i];
                std::fprintf(regs, "poly %d %d %s %s %s %s %s %s\n", b, i, hex(t.tau0, 64).c_str(), hex(t.tau1, 64).c_str(),
                             hex(t.tau2, 64).c_str(), hex(int64_t(t.phi0), 64).c_str(), hex(int64_t(t.phi1), 64).c_str(),
                             hex(int64_t(t.phi2), 64).c_str());
            }
        for (int q = 0; q < kBeamPols; ++q) {
            int mask = 0;
            for (int a = 0; a < kAntennas; ++a) mask |= r.enable[q][a] << a;
            std::fprintf(regs, "enable %d %s\n", q, hex(mask, 8).c_str());
        }
        for (int k = 0; k < kBins; ++k)
            for (int q = 0; q < kBeamPols; ++q) std::fprintf(regs, "gain %d %d %s\n", k, q, hex(r.gains[q][k], 16).c_str());
        if (r.integration_spectra) {
            std::fprintf(regs, "calibration %d %d %s\n", r.calibration_beam, r.reference, hex(r.integration_spectra, 32).c_str());
            for (int i = 0; i < kInputs; ++i) std::fprintf(regs, "shift %d %s\n", i, hex(r.shifts[i], 8).c_str());
        }
        std::fprintf(regs, "arm_second %s\n", hex(int64_t(r.arm_second), 32).c_str());
        std::fclose(regs);

        // adc words from four spectra before the first to two after the last
        const Stimulus stimulus(s.stimulus);
        const int64_t m0 = (int64_t(first) - 4) * kPoints;
        const int64_t m1 = (int64_t(first) + s.spectra + 2) * kPoints;
        {
            std::vector<std::vector<int16_t>> words(kInputs, std::vector<int16_t>(size_t(m1 - m0)));
            for (int i = 0; i < kInputs; ++i) stimulus.generate(i, m0, m1 - m0, words[i].data());
            HexFile adc(dir + "/adc.hex");
            for (int64_t m = 0; m < m1 - m0; ++m) {
                for (int i = 0; i < kInputs; ++i) adc.word(words[i][size_t(m)], 12);
                adc.end();
            }
        }

        // frames
        Tile tile(s.registers);
        auto windows = std::make_unique<SampleWindows>();
        auto result = std::make_unique<SpectrumResult>();
        HexFile frames(dir + "/frames.hex");
        int limits = 0;
        uint32_t saturations = 0;
        for (uint32_t n = 0; n < s.spectra; ++n) {
            sample_windows(stimulus, first + n, *windows);
            tile.run(first + n, *windows, *result);
            for (const Frame& frame : result->frames)
                for (uint16_t w : frame) frames.word(w, 16), frames.end();
            limits += result->phase.delay_limit;
            for (auto count : result->beams.saturations) saturations += count;
        }

        if (r.integration_spectra) {
            HexFile corr(dir + "/correlator.hex");
            for (int i = 0; i < kInputs; ++i)
                for (int k = 0; k < kBins; ++k)
                    corr.word(tile.correlator().sum[i][k].re, 36).word(tile.correlator().sum[i][k].im, 36), corr.end();
        }

        FILE* info = std::fopen((dir + "/info.txt").c_str(), "w");
        require(info != nullptr, "cannot write info.txt");
        std::fprintf(info, "first_sample %lld\n", (long long)m0);
        std::fprintf(info, "pps_line %lld\n", (long long)(int64_t(r.arm_second) * kSampleRate - m0));
        std::fprintf(info, "first_count %llu\n", (unsigned long long)first);
        std::fprintf(info, "first_offset %lld\n", (long long)first_offset(r.arm_second));
        std::fprintf(info, "spectra %u\n", s.spectra);
        std::fprintf(info, "frames %u\n", s.spectra * kFrames);
        std::fprintf(info, "delay_limit_spectra %d\n", limits);
        std::fprintf(info, "saturated_words %u\n", saturations);
        std::fclose(info);
        std::printf("%s: %u spectra from count %llu\n", dir.c_str(), s.spectra, (unsigned long long)first);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "top_vectors: %s\n", e.what());
        return 1;
    }
    return 0;
}
