#pragma once

#include <cstdint>
#include <cstdio>
#include <string>

#include "lumut/model.hpp"

namespace lumut {

// two's complement word of the given width as ceil(width/4) hex digits
inline std::string hex(int64_t value, int width) {
    const int digits = (width + 3) / 4;
    const uint64_t mask = width >= 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
    char text[24];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)(uint64_t(value) & mask));
    return text;
}

class HexFile {
public:
    explicit HexFile(const std::string& path) : file_(std::fopen(path.c_str(), "w")) {
        require(file_ != nullptr, "cannot write " + path);
    }
    ~HexFile() {
        if (file_) std::fclose(file_);
    }
    HexFile(const HexFile&) = delete;
    HexFile& operator=(const HexFile&) = delete;

    HexFile& word(int64_t value, int width) {
        std::fprintf(file_, "%s%s", first_ ? "" : " ", hex(value, width).c_str());
        first_ = false;
        return *this;
    }
    void end() {
        std::fputc('\n', file_);
        first_ = true;
        ++lines_;
    }
    long lines() const { return lines_; }

private:
    std::FILE* file_;
    bool first_ = true;
    long lines_ = 0;
};

}  // namespace lumut
