#pragma once

#include <array>
#include <cstdint>
#include <string>

#include "lumut/stimulus.hpp"
#include "lumut/tile.hpp"

namespace lumut {

struct Scenario {
    StimulusConfig stimulus{};
    TileRegisters registers{};
    std::array<double, kBeams> beam_delay{};  // total delay T_b of each beam, samples
    bool lo_terms = true;                     // program the LO phase polynomials
    bool delay_terms = true;                  // program the delay polynomials
    uint32_t spectra = 4;
};

// key-value scenario file
Scenario read_scenario(const std::string& file);

// delay and LO polynomials that align the stimulus in every beam, valid from count start
PolyBank steering(const Scenario& scenario, uint64_t start);

// sample index at the centre of the filter window of spectrum n
double window_centre(uint64_t count, int delay);

// samples of every input around spectrum n
void sample_windows(const Stimulus& stimulus, uint64_t count, SampleWindows& out, Parts parts = Parts::All);

int64_t to_q54(long double samples);
uint64_t to_q64(long double turns);

}  // namespace lumut
