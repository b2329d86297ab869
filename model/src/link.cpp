#include "lumut/link.hpp"

namespace lumut {

uint32_t crc32_bzip2(const uint8_t* bytes, size_t count, uint32_t crc) {
    for (size_t n = 0; n < count; ++n) {
        crc ^= uint32_t(bytes[n]) << 24;
        for (int bit = 0; bit < 8; ++bit) crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04c11db7u : crc << 1;
    }
    return crc;
}

uint32_t frame_crc(const Frame& frame) {
    uint8_t bytes[2 * (kFrameWords - 2)];
    for (int n = 0; n < kFrameWords - 2; ++n) {
        bytes[2 * n] = uint8_t(frame[n] >> 8);
        bytes[2 * n + 1] = uint8_t(frame[n]);
    }
    return ~crc32_bzip2(bytes, sizeof bytes);
}

bool frame_saturated(const Beams& beams, int index) {
    for (int k = 64 * index; k < 64 * index + 64; ++k)
        for (int q = 0; q < kBeamPols; ++q)
            if (beams.y[q][k].sat) return true;
    return false;
}

Frame build_frame(uint16_t tile, uint64_t count, int index, uint16_t flags, bool overflow, const Beams& beams) {
    Frame frame{};
    const int first = 64 * index;

    frame[0] = 0x1acf;
    frame[1] = 0xfc1d;
    frame[2] = tile;
    frame[3] = uint16_t(count >> 32);
    frame[4] = uint16_t(count >> 16);
    frame[5] = uint16_t(count);
    frame[6] = uint16_t(first);
    frame[7] = uint16_t((flags & 0x0f) | (overflow ? kFlagOverflow : 0));

    int word = 8;
    for (int k = first; k < first + 64; ++k)
        for (int q = 0; q < kBeamPols; ++q) frame[word++] = beams.y[q][k].word();

    const uint32_t crc = frame_crc(frame);
    frame[520] = uint16_t(crc >> 16);
    frame[521] = uint16_t(crc);
    return frame;
}

std::vector<uint32_t> frame_link_words(const Frame& frame) {
    std::vector<uint32_t> words;
    for (int n = 0; n < kFrameWords; n += 3) {
        words.push_back((uint32_t(frame[n]) << 8) | (frame[n + 1] >> 8));
        words.push_back((uint32_t(frame[n + 1] & 0xff) << 16) | frame[n + 2]);
    }
    return words;
}

std::vector<uint32_t> spectrum_link_words(const std::array<Frame, kFrames>& frames) {
    std::vector<uint32_t> words;
    for (const Frame& frame : frames) {
        const auto body = frame_link_words(frame);
        words.insert(words.end(), body.begin(), body.end());
        for (int cycle = kFrameCycles; cycle < kFramePeriod; ++cycle) words.push_back(idle_word(cycle));
    }
    return words;
}

}  // namespace lumut
