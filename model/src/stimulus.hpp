// ============================================================================
// stimulus.hpp
// Packet-path stimulus file reader
// ============================================================================
#pragma once

#include "coproc.hpp"

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace hvc {

constexpr int ports = 4;

struct FrameLine {
    int                  line   = 0;
    int                  port   = 0;
    int                  index  = 0;
    int                  gap    = 0;
    std::vector<uint8_t> bytes;
    bool                 badfcs = false;
    bool                 rxer   = false;
    bool                 cut    = false;
    bool                 maybe  = false;
    Injection            injection;
};

struct PullLine {
    int      line  = 0;
    int      port  = 0;
    int      frame = 0;
    uint64_t byte  = 0;
    double   duration_us = 0.0;
};

struct PauseLine {
    int      line   = 0;
    int      port   = 0;
    int      frame  = 0;
    uint32_t quanta = 0;
};

struct Stimulus {
    std::string                         path;
    std::string                         firmware;
    int                                 firmware_line = 0;
    int                                 header_depth  = 128;
    std::vector<FrameLine>              frames;
    std::array<std::vector<size_t>, ports> port_frames;
    std::vector<PullLine>               pulls;
    std::vector<PauseLine>              pauses;
    int                                 resets = 0;
};

Stimulus read_stimulus(const std::string& path);

}  // namespace hvc
