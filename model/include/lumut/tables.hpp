#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace lumut {

struct Twiddle {
    int32_t re = 0;
    int32_t im = 0;
};

struct Tables {
    std::vector<int32_t> coeffs;                  // h[m], m = 0..4095
    std::array<std::vector<Twiddle>, 4> twiddles;  // odd stages 1, 3, 5, 7
};

// LUMUT_TABLES overrides the directory compiled in at build time
std::string table_dir();
const Tables& tables();

}  // namespace lumut
