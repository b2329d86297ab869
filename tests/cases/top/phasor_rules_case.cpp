#include <cstdio>
#include <memory>
#include <string>

#include "lumut/hexfile.hpp"
#include "lumut/link.hpp"
#include "lumut/model.hpp"
#include "lumut/scenario.hpp"
#include "lumut/tile.hpp"

using namespace lumut;

// top_case starts every segment afresh with its own set committed for n0. That holds neither after
// a re-arm without a reset, where the running set goes on into n0, nor after a reset followed by a
// commit alone, where the bank still holds the set of the first segment.
int main(int argc, char** argv) {
    const std::string usage = "usage: phasor_rules_case FIRST_SCENARIO SCENARIO OUTDIR [rearm STOP COMMIT late|early]\n";
    if (argc != 4 && argc != 8) {
        std::fputs(usage.c_str(), stderr);
        return 2;
    }
    try {
        const Scenario before = read_scenario(argv[1]);
        const Scenario s = read_scenario(argv[2]);
        const std::string dir = argv[3];
        const uint64_t old_first = first_count(before.registers.arm_second);
        const uint64_t first = first_count(s.registers.arm_second);
        const PolyBank running = steering(before, old_first);
        const TileRegisters& r = s.registers;

        PhasorGenerator phasor;
        phasor.set_inverted(r.inverted);
        for (int q = 0; q < kBeamPols; ++q)
            for (int a = 0; a < kAntennas; ++a) phasor.set_enable(q, a, r.enable[q][a]);

        // re-arm, the first run evaluates every count up to STOP and the next set waits in the shadow
        bool late = false;
        uint64_t commit = first;
        if (argc == 8) {
            require(std::string(argv[4]) == "rearm", usage);
            const uint64_t stop = std::stoull(argv[5]);
            commit = std::stoull(argv[6]);
            late = std::string(argv[7]) == "late";
            require(late || std::string(argv[7]) == "early", usage);
            require(stop >= old_first && stop < first && commit >= first, "phasor_rules_case: counts out of order");
            phasor.write_shadow(running);
            phasor.commit_at(old_first);
            for (uint64_t n = old_first; n <= stop; ++n) phasor.evaluate(n);
            phasor.write_shadow(steering(s, first));
        } else {
            phasor.write_shadow(running);
        }
        if (!late) phasor.commit_at(commit);

        const Stimulus stimulus(s.stimulus);
        auto windows = std::make_unique<SampleWindows>();
        auto out = std::make_unique<SpectrumResult>();
        HexFile frames(dir + "/frames.hex");
        FILE* delays = std::fopen((dir + "/delays.txt").c_str(), "w");
        require(delays != nullptr, "cannot write delays.txt");
        bool saturated = false;
        for (uint32_t k = 0; k < s.spectra; ++k) {
            const uint64_t count = first + k;
            out->phase = phasor.evaluate(count);

            // armed after the pass before its count began, so it takes effect one count late
            if (late && count == commit) phasor.commit_at(commit);
            phasor.weights(out->phase, out->weights);

            sample_windows(stimulus, count, *windows);
            for (int i = 0; i < kInputs; ++i) filter((*windows)[i].data(), out->phase.coarse[i], out->filtered[i].data());
            for (int a = 0; a < kAntennas; ++a) {
                for (int j = 0; j < kPoints; ++j) out->fft_in[a][j] = {out->filtered[2 * a][j], out->filtered[2 * a + 1][j]};
                out->fft_out[a] = out->fft_in[a];
                fft(out->fft_out[a]);
            }
            split_all(out->fft_out, out->channels);
            beamform(out->channels, out->weights, r.gains, out->beams);

            uint16_t flags = kFlagValid;
            if (r.inverted) flags |= kFlagInverted;
            if (out->phase.delay_limit) flags |= kFlagDelayLimit;
            for (int f = 0; f < kFrames; ++f) {
                const Frame frame = build_frame(r.tile, count, f, flags, saturated, out->beams);
                saturated = frame_saturated(out->beams, f);
                for (uint16_t w : frame) frames.word(w, 16), frames.end();
            }

            std::fprintf(delays, "%llu", (unsigned long long)count);
            for (int i = 0; i < kInputs; ++i) std::fprintf(delays, " %d", out->phase.coarse[i]);
            std::fprintf(delays, " %d\n", out->phase.delay_limit ? 1 : 0);
        }
        std::fclose(delays);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "phasor_rules_case: %s\n", e.what());
        return 1;
    }
    return 0;
}
