#include "lumut/dft.hpp"

#include <cmath>

#include "lumut/model.hpp"

namespace lumut {

void fft_double(std::vector<Complex>& data, bool inverse) {
    const size_t size = data.size();
    require(size && (size & (size - 1)) == 0, "fft_double size must be a power of two");

    for (size_t i = 1, j = 0; i < size; ++i) {
        size_t bit = size >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }

    const double sign = inverse ? 1.0 : -1.0;
    for (size_t len = 2; len <= size; len <<= 1) {
        const size_t half = len / 2;
        std::vector<Complex> roots(half);
        for (size_t m = 0; m < half; ++m) roots[m] = std::polar(1.0, sign * 2 * M_PI * double(m) / double(len));
        for (size_t g = 0; g < size; g += len)
            for (size_t m = 0; m < half; ++m) {
                const Complex a = data[g + m];
                const Complex b = data[g + m + half] * roots[m];
                data[g + m] = a + b;
                data[g + m + half] = a - b;
            }
    }
}

}  // namespace lumut
