#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "lumut/model.hpp"

namespace lumut {

constexpr int kFrameWords = 522;
constexpr int kFrameCycles = kFrameWords * 2 / 3;
constexpr int kFramePeriod = 512;
constexpr uint32_t kIdleEven = 0xcccccc;
constexpr uint32_t kIdleOdd = 0x555555;

enum FrameFlag : uint16_t {
    kFlagValid = 1 << 0,
    kFlagInverted = 1 << 1,
    kFlagTimingLost = 1 << 2,
    kFlagDelayLimit = 1 << 3,
    kFlagOverflow = 1 << 4,
};

using Frame = std::array<uint16_t, kFrameWords>;

uint32_t crc32_bzip2(const uint8_t* bytes, size_t count, uint32_t crc = 0xffffffffu);
uint32_t frame_crc(const Frame& frame);

// any saturated beam word among the bins of frame index
bool frame_saturated(const Beams& beams, int index);

// flags bits 3:0 come from the spectrum, the overflow bit from the frame sent before
Frame build_frame(uint16_t tile, uint64_t count, int index, uint16_t flags, bool overflow, const Beams& beams);

// 348 link words of one frame, started on a cycle that carries 0xc
std::vector<uint32_t> frame_link_words(const Frame& frame);

inline uint32_t idle_word(uint64_t cycle) { return (cycle & 1) ? kIdleOdd : kIdleEven; }

// one spectrum of link words: each frame followed by idle words up to 512 cycles
std::vector<uint32_t> spectrum_link_words(const std::array<Frame, kFrames>& frames);

}  // namespace lumut
