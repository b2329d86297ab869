#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "lumut/hexfile.hpp"
#include "lumut/scenario.hpp"

using namespace lumut;

int main(int argc, char** argv) {
    if (argc != 5) {
        std::fprintf(stderr, "usage: stimgen SCENARIO FIRST_SAMPLE COUNT OUTPUT\n");
        return 2;
    }
    try {
        const Scenario scenario = read_scenario(argv[1]);
        const int64_t first = std::stoll(argv[2]);
        const int64_t count = std::stoll(argv[3]);
        require(count > 0 && count <= (int64_t(1) << 26), "sample count out of range");

        const Stimulus stimulus(scenario.stimulus);
        std::vector<std::vector<int16_t>> words(kInputs, std::vector<int16_t>(size_t(count)));
        for (int i = 0; i < kInputs; ++i) stimulus.generate(i, first, count, words[i].data());

        HexFile out(argv[4]);
        for (int64_t m = 0; m < count; ++m) {
            for (int i = 0; i < kInputs; ++i) out.word(words[i][size_t(m)], 12);
            out.end();
        }
    } catch (const std::exception& e) {
        std::fprintf(stderr, "stimgen: %s\n", e.what());
        return 1;
    }
    return 0;
}
