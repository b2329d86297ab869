#pragma once

#include <complex>
#include <vector>

namespace lumut {

using Complex = std::complex<double>;

// unscaled radix-2 transform, exp(-2 pi i jk/N) forward, size a power of two
void fft_double(std::vector<Complex>& data, bool inverse = false);

}  // namespace lumut
