#include "lumut/tile.hpp"

namespace lumut {

TileRegisters::TileRegisters() {
    for (auto& row : enable) row.fill(true);
    for (auto& row : gains) row.fill(16384);
}

Tile::Tile(const TileRegisters& registers) : registers_(registers) {
    first_ = lumut::first_count(registers.arm_second);
    next_ = first_;

    phasor_.set_inverted(registers.inverted);
    for (int q = 0; q < kBeamPols; ++q)
        for (int a = 0; a < kAntennas; ++a) phasor_.set_enable(q, a, registers.enable[q][a]);
    phasor_.write_shadow(registers.bank);
    phasor_.commit_at(registers.commit_count);

    correlator_.configure(registers.calibration_beam, registers.reference, registers.shifts);
}

void Tile::run(uint64_t count, const SampleWindows& windows, SpectrumResult& out) {
    require(count == next_, "tile spectra must run in consecutive counts");
    ++next_;
    out.count = count;

    // delays and weights
    out.phase = phasor_.evaluate(count);
    phasor_.weights(out.phase, out.weights);

    // filter and fft
    for (int i = 0; i < kInputs; ++i) filter(windows[i].data(), out.phase.coarse[i], out.filtered[i].data());
    for (int a = 0; a < kAntennas; ++a) {
        for (int j = 0; j < kPoints; ++j) out.fft_in[a][j] = {out.filtered[2 * a][j], out.filtered[2 * a + 1][j]};
        out.fft_out[a] = out.fft_in[a];
        fft(out.fft_out[a]);
    }

    // split, beams, correlator
    split_all(out.fft_out, out.channels);
    beamform(out.channels, out.weights, registers_.gains, out.beams);
    if (registers_.integration_spectra && count == registers_.integration_start)
        correlator_.start(registers_.integration_spectra);
    correlator_.add(out.channels, out.weights);

    // frames
    out.flags = kFlagValid;
    if (registers_.inverted) out.flags |= kFlagInverted;
    if (out.phase.delay_limit) out.flags |= kFlagDelayLimit;
    // the header leaves before the frame's own words are formed, so it reports the frame before
    for (int f = 0; f < kFrames; ++f) {
        out.frames[f] = build_frame(registers_.tile, count, f, out.flags, saturated_, out.beams);
        saturated_ = frame_saturated(out.beams, f);
    }
}

}  // namespace lumut
