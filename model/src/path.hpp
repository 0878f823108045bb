// ============================================================================
// path.hpp
// Packet path: receive, loader, engines, rewriter, transmit
// ============================================================================
#pragma once

#include "coproc.hpp"
#include "engine.hpp"
#include "firmware.hpp"
#include "mac.hpp"
#include "stimulus.hpp"

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace hvc {

enum class Outcome { undone, sent, program, ecc, range, length };

struct Packet {
    size_t   frame         = 0;
    int      sequence      = 0;
    int      thread        = 0;
    int      buffer        = 0;
    int      window        = 0;
    int      header_loaded = 0;

    bool     loaded   = false;
    bool     released = false;
    bool     drained  = false;

    int      release_start  = 0;
    int      release_length = 0;
    uint32_t status         = 0;
    int      action         = 0;

    uint32_t                                 requests = 0;
    uint64_t                                 slots    = 0;
    uint32_t                                 classes  = 0;
    uint64_t                                 instruction_start = 0;
    uint64_t                                 instructions      = 0;
    std::array<uint64_t, request_code_count> mix{};
    CoprocCounters                           coproc;

    Outcome              outcome      = Outcome::undone;
    int                  trace_action = 0;
    std::vector<uint8_t> egress;
};

struct TrapNote {
    int         engine = 0;
    int         thread = 0;
    uint32_t    pc     = 0;
    std::string cause;
};

class PacketPath {
public:
    PacketPath(const Stimulus& stimulus, const Firmware& firmware);

    void        run();
    std::string expect() const;
    std::string stats() const;

    const std::vector<TrapNote>& traps() const { return traps_; }

private:
    struct Port {
        std::vector<Packet>                 packets;
        std::vector<long>                   frame_packet;
        size_t                              next_load  = 0;
        size_t                              next_drain = 0;
        std::array<std::array<bool, 2>, 8>  window_free{};
        std::array<std::deque<size_t>, 8>   handed;
        std::array<long, 8>                 current{};
        uint64_t                            instructions = 0;
    };

    class Services;

    void run_port(int port);
    void load(int port);
    void drain(int port);
    void rewrite(Packet& packet);

    const Stimulus&                 stimulus_;
    const Firmware&                 firmware_;
    Coprocessor                     coproc_;
    std::array<Port, ports>         ports_;
    std::vector<RxClass>            classes_;
    std::vector<TrapNote>           traps_;
};

}  // namespace hvc
