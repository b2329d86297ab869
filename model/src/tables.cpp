#include "lumut/tables.hpp"

#include <cstdlib>
#include <fstream>
#include <sstream>

#include "lumut/model.hpp"

#ifndef LUMUT_TABLE_DIR
#define LUMUT_TABLE_DIR "rtl/tables"
#endif

namespace lumut {

namespace {

int32_t signed18(const std::string& text, const std::string& file) {
    size_t used = 0;
    unsigned long value = 0;
    try {
        value = std::stoul(text, &used, 16);
    } catch (const std::exception&) {
        used = 0;
    }
    require(used == text.size() && text.size() == 5 && value < (1ul << 18),
            file + ": bad 18-bit word '" + text + "'");
    return value >= (1ul << 17) ? int32_t(value) - (1 << 18) : int32_t(value);
}

std::vector<std::vector<std::string>> read_lines(const std::string& file) {
    std::ifstream in(file);
    require(bool(in), "cannot open " + file);
    std::vector<std::vector<std::string>> lines;
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::vector<std::string> words;
        std::string word;
        while (fields >> word) words.push_back(word);
        lines.push_back(words);
    }
    return lines;
}

Tables load() {
    Tables t;
    const std::string dir = table_dir();

    const std::string coeff_file = dir + "/pfb_coeffs.hex";
    for (const auto& words : read_lines(coeff_file)) {
        require(words.size() == 1, coeff_file + ": expected one word per line");
        t.coeffs.push_back(signed18(words[0], coeff_file));
    }
    require(t.coeffs.size() == kTaps * kPoints, coeff_file + ": expected 4096 lines");

    const std::string twiddle_file = dir + "/fft_twiddles.hex";
    const auto lines = read_lines(twiddle_file);
    require(lines.size() == 1024 + 256 + 64 + 16, twiddle_file + ": expected 1360 lines");
    size_t line = 0;
    for (int stage = 0; stage < 4; ++stage) {
        const int size = 4 * (512 >> (2 * stage + 1));
        for (int r = 0; r < size; ++r, ++line) {
            require(lines[line].size() == 2, twiddle_file + ": expected two words per line");
            t.twiddles[stage].push_back({signed18(lines[line][0], twiddle_file),
                                         signed18(lines[line][1], twiddle_file)});
        }
    }
    return t;
}

}  // namespace

std::string table_dir() {
    const char* dir = std::getenv("LUMUT_TABLES");
    return dir && *dir ? dir : LUMUT_TABLE_DIR;
}

const Tables& tables() {
    static const Tables loaded = load();
    return loaded;
}

}  // namespace lumut
