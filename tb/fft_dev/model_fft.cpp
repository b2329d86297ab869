#include <cstdio>
#include <fstream>
#include <iostream>

#include "lumut/model.hpp"

int main(int argc, char** argv) {
    if (argc != 3) {
        std::cerr << "usage: model_fft INPUT OUTPUT\n";
        return 2;
    }
    std::ifstream in(argv[1]);
    std::ofstream out(argv[2]);
    if (!in || !out) {
        std::cerr << "model_fft: cannot open files\n";
        return 2;
    }

    int blocks = 0;
    lumut::Block words;
    long long re = 0, im = 0;
    int n = 0;
    while (in >> re >> im) {
        words[n] = {re, im};
        if (++n < lumut::kPoints) continue;
        try {
            lumut::fft(words);
        } catch (const lumut::ModelError& e) {
            std::cerr << "model_fft: block " << blocks << ": " << e.what() << "\n";
            return 1;
        }
        for (const auto& z : words) out << z.re << " " << z.im << "\n";
        n = 0;
        ++blocks;
    }
    if (n != 0 || blocks == 0) {
        std::cerr << "model_fft: input ends inside a block or holds none\n";
        return 1;
    }
    std::cout << "model_fft: " << blocks << " blocks\n";
    return 0;
}
