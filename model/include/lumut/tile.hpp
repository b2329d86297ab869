#pragma once

#include <array>
#include <cstdint>
#include <memory>

#include "lumut/link.hpp"
#include "lumut/model.hpp"
#include "lumut/phasor.hpp"

namespace lumut {

struct TileRegisters {
    uint16_t tile = 0;
    uint64_t arm_second = 0;
    bool inverted = false;
    PolyBank bank{};
    uint64_t commit_count = 0;
    std::array<std::array<bool, kAntennas>, kBeamPols> enable{};
    Gains gains{};

    int calibration_beam = 0;
    int reference = 0;
    std::array<int, kInputs> shifts{};
    uint64_t integration_start = 0;
    uint32_t integration_spectra = 0;

    TileRegisters();
};

// samples of every input around one spectrum, [i][0] is sample (n-3)*1024 - 255
using SampleWindows = std::array<std::array<int16_t, kWindow>, kInputs>;

struct SpectrumResult {
    uint64_t count = 0;
    SpectrumPhase phase{};
    std::array<std::array<int32_t, kPoints>, kInputs> filtered{};
    std::array<Block, kAntennas> fft_in{}, fft_out{};
    Channels channels{};
    Weights weights{};
    Beams beams{};
    uint16_t flags = 0;
    std::array<Frame, kFrames> frames{};
};

class Tile {
public:
    explicit Tile(const TileRegisters& registers);

    uint64_t first_count() const { return first_; }

    // counts must be consecutive from first_count()
    void run(uint64_t count, const SampleWindows& windows, SpectrumResult& out);

    const Correlator& correlator() const { return correlator_; }

private:
    TileRegisters registers_;
    PhasorGenerator phasor_;
    Correlator correlator_;
    uint64_t first_ = 0;
    uint64_t next_ = 0;
    bool saturated_ = false;
};

}  // namespace lumut
