#pragma once

#include <cstdint>

namespace lumut {

// rounding half up by k bits, arithmetic shift
inline int64_t rnd(int64_t v, int k) {
    if (k <= 0) return v;
    return (v + (int64_t(1) << (k - 1))) >> k;
}

inline __int128 rnd128(__int128 v, int k) {
    if (k <= 0) return v;
    return (v + (__int128(1) << (k - 1))) >> k;
}

inline int64_t sat(int64_t v, int bits) {
    const int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    const int64_t lo = -(int64_t(1) << (bits - 1));
    return v > hi ? hi : (v < lo ? lo : v);
}

inline int64_t sats(int64_t v, int bits) {
    const int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    return v > hi ? hi : (v < -hi ? -hi : v);
}

inline bool saturates(int64_t v, int bits) { return sat(v, bits) != v; }

inline unsigned bitrev(unsigned v, int bits) {
    unsigned r = 0;
    for (int b = 0; b < bits; ++b) r |= ((v >> b) & 1u) << (bits - 1 - b);
    return r;
}

struct Cplx {
    int64_t re = 0;
    int64_t im = 0;
};

}  // namespace lumut
