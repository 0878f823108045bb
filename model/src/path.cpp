// ============================================================================
// path.cpp
// Packet path: receive, loader, engines, rewriter, transmit
// ============================================================================
#include "path.hpp"

#include "counters.hpp"
#include "text.hpp"

#include <algorithm>
#include <iomanip>
#include <sstream>

namespace hvc {

namespace {

constexpr uint64_t hang_limit       = 10000000;
constexpr uint64_t store_bytes      = 32768;
constexpr uint64_t high_water_bytes = 24576;

const char* outcome_name(Outcome outcome) {
    switch (outcome) {
    case Outcome::undone:  return "trap";
    case Outcome::sent:    return "sent";
    case Outcome::program: return "program";
    case Outcome::ecc:     return "ecc";
    case Outcome::range:   return "range";
    case Outcome::length:  return "length";
    }
    return "trap";
}

const char* request_name(int code) {
    static const char* names[request_code_count] = {"extract", "modify", "insert",
                                                     "delete",  "length", "release"};
    return names[code];
}

std::string port_name(const char* unit, int index, const char* counter) {
    return std::string(unit) + std::to_string(index) + "." + counter;
}

}  // namespace

// ----------------------------------------------------------------------------
// Engine side of one port
// ----------------------------------------------------------------------------

class PacketPath::Services : public EngineServices {
public:
    Services(PacketPath& path, int port) : path_(path), port_(port) {}

    bool packet_ready(int thread) override {
        Port& port = path_.ports_[static_cast<size_t>(port_)];
        if (port.current[static_cast<size_t>(thread)] >= 0)
            throw ModelError("engine " + std::to_string(port_) + " thread " +
                             std::to_string(thread) +
                             ": PKT.WAIT while its packet is not released");
        return !port.handed[static_cast<size_t>(thread)].empty();
    }

    uint32_t take_packet(int thread, uint64_t retired) override {
        Port&  port  = path_.ports_[static_cast<size_t>(port_)];
        size_t index = port.handed[static_cast<size_t>(thread)].front();
        port.handed[static_cast<size_t>(thread)].pop_front();
        port.current[static_cast<size_t>(thread)] = static_cast<long>(index);

        Packet& packet           = port.packets[index];
        packet.instruction_start = retired;
        uint32_t length = static_cast<uint32_t>(path_.stimulus_.frames[packet.frame].bytes.size());
        return (length & 0xFFFF) | (static_cast<uint32_t>(packet.header_loaded) << 16);
    }

    uint32_t coproc_request(int thread, int code, uint32_t offset, int size, uint32_t value,
                            uint32_t pc, uint64_t retired) override {
        Port& port    = path_.ports_[static_cast<size_t>(port_)];
        long  current = port.current[static_cast<size_t>(thread)];
        if (current < 0) {
            std::ostringstream message;
            message << "engine " << port_ << " thread " << thread << ": HV."
                    << request_name(code) << " at pc 0x" << hex_value(pc, 8)
                    << " without a packet";
            throw ModelError(message.str());
        }

        Packet&        packet = port.packets[static_cast<size_t>(current)];
        CoprocCounters before = path_.coproc_.counters();
        RequestResult  result = path_.coproc_.request(packet.window, code, offset, size, value);
        packet.coproc += path_.coproc_.counters() - before;

        ++packet.requests;
        packet.slots += static_cast<uint64_t>(result.slots);
        ++packet.mix[static_cast<size_t>(code)];
        if (code <= request_length)
            packet.classes |= 1u << code;
        if (result.uncorrectable_seen)
            packet.classes |= 1u << 6;

        if (code == request_release) {
            packet.released       = true;
            packet.release_start  = result.start;
            packet.release_length = result.length;
            packet.status         = result.data;
            packet.action         = result.action;
            packet.instructions   = retired + 1 - packet.instruction_start;
            port.current[static_cast<size_t>(thread)] = -1;
            path_.drain(port_);
        }
        return result.data;
    }

private:
    PacketPath& path_;
    int         port_;
};

// ----------------------------------------------------------------------------
// Receive sorting
// ----------------------------------------------------------------------------

PacketPath::PacketPath(const Stimulus& stimulus, const Firmware& firmware)
    : stimulus_(stimulus), firmware_(firmware) {
    for (const FrameLine& frame : stimulus_.frames)
        classes_.push_back(classify_frame(frame));

    for (int p = 0; p < ports; ++p) {
        Port& port = ports_[static_cast<size_t>(p)];
        port.current.fill(-1);
        for (auto& buffers : port.window_free)
            buffers.fill(true);

        for (size_t frame : stimulus_.port_frames[static_cast<size_t>(p)]) {
            if (classes_[frame] != RxClass::accepted) {
                port.frame_packet.push_back(-1);
                continue;
            }
            Packet packet;
            packet.frame         = frame;
            packet.sequence      = static_cast<int>(port.packets.size());
            packet.thread        = packet.sequence % 8;
            packet.buffer        = (packet.sequence / 8) % 2;
            packet.window        = Coprocessor::window_index(p, packet.thread, packet.buffer);
            packet.header_loaded = std::min(stimulus_.header_depth,
                                            static_cast<int>(stimulus_.frames[frame].bytes.size()));
            port.frame_packet.push_back(static_cast<long>(port.packets.size()));
            port.packets.push_back(std::move(packet));
        }
    }
}

// ----------------------------------------------------------------------------
// Loader and rewriter
// ----------------------------------------------------------------------------

void PacketPath::load(int p) {
    Port& port = ports_[static_cast<size_t>(p)];
    while (port.next_load < port.packets.size()) {
        Packet& packet = port.packets[port.next_load];
        bool&   free   = port.window_free[static_cast<size_t>(packet.thread)]
                                         [static_cast<size_t>(packet.buffer)];
        if (!free)
            break;

        free = false;
        const FrameLine&     frame = stimulus_.frames[packet.frame];
        std::vector<uint8_t> header(frame.bytes.begin(), frame.bytes.begin() + packet.header_loaded);
        coproc_.load(packet.window, header, frame.injection);
        packet.loaded = true;
        port.handed[static_cast<size_t>(packet.thread)].push_back(port.next_load);
        ++port.next_load;
    }
}

void PacketPath::drain(int p) {
    Port& port = ports_[static_cast<size_t>(p)];
    while (port.next_drain < port.packets.size() && port.packets[port.next_drain].released) {
        Packet& packet = port.packets[port.next_drain];
        rewrite(packet);
        packet.drained = true;
        port.window_free[static_cast<size_t>(packet.thread)][static_cast<size_t>(packet.buffer)] = true;
        ++port.next_drain;
    }
    load(p);
}

// Drop order: program action, double flag, range flag, output length, then
// an uncorrectable word met while the header is read.
void PacketPath::rewrite(Packet& packet) {
    const FrameLine& frame  = stimulus_.frames[packet.frame];
    CoprocCounters   before = coproc_.counters();
    int              length = static_cast<int>(frame.bytes.size());
    int              output = packet.release_length + length - packet.header_loaded;

    if (packet.action != 0) {
        packet.outcome = Outcome::program;
    } else if (packet.status & 1) {
        packet.outcome = Outcome::ecc;
    } else if (packet.status & 2) {
        packet.outcome = Outcome::range;
    } else if (output > max_egress || output == 0) {
        packet.outcome = Outcome::length;
    } else {
        HeaderRead read = coproc_.read_header(packet.window);
        if (read.uncorrectable) {
            packet.outcome = Outcome::ecc;
        } else {
            packet.outcome = Outcome::sent;
            packet.egress  = std::move(read.bytes);
            packet.egress.insert(packet.egress.end(), frame.bytes.begin() + packet.header_loaded,
                                 frame.bytes.end());
            if (packet.egress.size() < static_cast<size_t>(min_egress))
                packet.egress.resize(static_cast<size_t>(min_egress), 0);
        }
    }
    packet.coproc += coproc_.counters() - before;

    if (coproc_.window(packet.window).flag_double)
        packet.classes |= 1u << 6;
    switch (packet.outcome) {
    case Outcome::sent:    packet.trace_action = 0; break;
    case Outcome::program: packet.trace_action = 1; break;
    case Outcome::ecc:     packet.trace_action = 2; break;
    default:               packet.trace_action = 3; break;
    }
}

// ----------------------------------------------------------------------------
// Barrel run
// ----------------------------------------------------------------------------

void PacketPath::run_port(int p) {
    Port&    port = ports_[static_cast<size_t>(p)];
    Engine   engine(p, firmware_);
    Services services(*this, p);

    load(p);
    bool progress = true;
    while (progress) {
        progress = false;
        for (int t = 0; t < Engine::threads; ++t) {
            if (engine.step(t, services) != Step::executed)
                continue;
            progress = true;
            const ThreadState& thread = engine.thread(t);
            if (thread.since_packet > hang_limit) {
                std::ostringstream message;
                message << "engine " << p << " thread " << t << ": " << hang_limit
                        << " instructions without PKT.WAIT (pc 0x" << hex_value(thread.pc, 8) << ")";
                throw ModelError(message.str());
            }
        }
    }

    port.instructions = engine.instructions();
    for (int t = 0; t < Engine::threads; ++t) {
        const ThreadState& thread = engine.thread(t);
        if (thread.trapped)
            traps_.push_back({p, t, thread.trap_pc, thread.trap_cause});
    }
}

void PacketPath::run() {
    for (int p = 0; p < ports; ++p)
        run_port(p);
}

// ----------------------------------------------------------------------------
// Expected output
// ----------------------------------------------------------------------------

std::string PacketPath::expect() const {
    std::ostringstream out;

    // egress
    for (int p = 0; p < ports; ++p) {
        int sequence = 0;
        for (const Packet& packet : ports_[static_cast<size_t>(p)].packets) {
            const FrameLine& frame = stimulus_.frames[packet.frame];
            if (packet.outcome != Outcome::sent || frame.maybe)
                continue;
            out << "egress " << p << " " << sequence++ << " " << frame.index << " "
                << hex_bytes(packet.egress) << "\n";
        }
    }

    // drops and maybe frames
    for (int p = 0; p < ports; ++p) {
        const Port& port = ports_[static_cast<size_t>(p)];
        const auto& list = stimulus_.port_frames[static_cast<size_t>(p)];
        for (size_t i = 0; i < list.size(); ++i) {
            const FrameLine& frame = stimulus_.frames[list[i]];
            if (frame.maybe) {
                out << "maybe " << p << " " << frame.index << "\n";
                continue;
            }
            long packet = port.frame_packet[i];
            if (packet < 0) {
                out << "drop " << p << " " << frame.index << " " << rx_reason(classes_[list[i]]) << "\n";
                continue;
            }
            Outcome outcome = port.packets[static_cast<size_t>(packet)].outcome;
            if (outcome != Outcome::sent)
                out << "drop " << p << " " << frame.index << " " << outcome_name(outcome) << "\n";
        }
    }

    // trace records in rewriter order
    for (int p = 0; p < ports; ++p) {
        for (const Packet& packet : ports_[static_cast<size_t>(p)].packets) {
            const FrameLine& frame = stimulus_.frames[packet.frame];
            if (!packet.drained || frame.maybe)
                continue;
            out << "trace " << p << " " << packet.thread << " " << packet.trace_action << " "
                << packet.header_loaded << " " << packet.release_length << " "
                << frame.bytes.size() << " " << std::min<uint32_t>(packet.requests, 31) << " "
                << packet.classes << " " << (packet.sequence & 0xFFFF) << "\n";
        }
    }

    // counters
    CounterBook book;
    static const char* coproc_names[] = {"requests", "slots", "ecc_corrected",
                                         "ecc_uncorrectable", "range_errors"};
    static const char* port_names[] = {
        "rx_frames",          "rx_bytes",          "rx_drop_fcs",     "rx_drop_runt",
        "rx_drop_oversize",   "rx_drop_error",     "rx_drop_store_full", "rx_drop_control",
        "rx_pause",           "clock_lost",        "rx_drop_clock_lost", "rx_drop_not_ready",
        "tx_frames",          "tx_bytes",          "tx_pause",        "tx_paused_quanta",
        "tx_drop_link_down",  "tx_drop_cut"};
    static const char* engine_names[] = {"parity_errors", "instructions"};
    static const char* path_names[]   = {"loaded",    "sent",      "drop_program",
                                         "drop_ecc",  "drop_range", "drop_length"};

    for (const char* name : coproc_names)
        book.declare(std::string("coproc.") + name);
    for (int p = 0; p < ports; ++p)
        for (const char* name : port_names)
            book.declare(port_name("port", p, name));
    for (int p = 0; p < ports; ++p)
        for (const char* name : engine_names)
            book.declare(port_name("engine", p, name));
    for (int p = 0; p < ports; ++p)
        for (const char* name : path_names)
            book.declare(port_name("path", p, name));

    for (int p = 0; p < ports; ++p) {
        const Port& port       = ports_[static_cast<size_t>(p)];
        const auto& list       = stimulus_.port_frames[static_cast<size_t>(p)];
        bool        any_maybe  = false;
        bool        load_maybe = false;
        uint64_t    footprint  = 0;
        auto name = [p](const char* counter) { return port_name("port", p, counter); };

        for (size_t i = 0; i < list.size(); ++i) {
            const FrameLine& frame = stimulus_.frames[list[i]];
            bool             maybe = frame.maybe;
            uint64_t         bytes = frame.bytes.size();
            any_maybe  = any_maybe || maybe;
            footprint += (bytes + 4 + 3) / 4 * 4;

            switch (classes_[list[i]]) {
            case RxClass::accepted:
                book.add(name("rx_frames"), 1, maybe);
                book.add(name("rx_bytes"), bytes, maybe);
                break;
            case RxClass::clock_lost: book.add(name("rx_drop_clock_lost"), 1, maybe); break;
            case RxClass::error:      book.add(name("rx_drop_error"), 1, maybe); break;
            case RxClass::oversize:   book.add(name("rx_drop_oversize"), 1, maybe); break;
            case RxClass::runt:       book.add(name("rx_drop_runt"), 1, maybe); break;
            case RxClass::fcs:        book.add(name("rx_drop_fcs"), 1, maybe); break;
            case RxClass::control:    book.add(name("rx_drop_control"), 1, maybe); break;
            case RxClass::pause:
                book.add(name("rx_pause"), 1, maybe);
                book.add(name("tx_paused_quanta"), pause_quanta(frame.bytes), maybe);
                break;
            }

            long index = port.frame_packet[i];
            if (index < 0)
                continue;
            const Packet& packet = port.packets[static_cast<size_t>(index)];
            load_maybe = load_maybe || maybe;
            book.add(port_name("path", p, "loaded"), packet.loaded ? 1 : 0, maybe);
            switch (packet.outcome) {
            case Outcome::sent:
                book.add(port_name("path", p, "sent"), 1, maybe);
                book.add(name("tx_frames"), 1, maybe);
                book.add(name("tx_bytes"), packet.egress.size(), maybe);
                break;
            case Outcome::program: book.add(port_name("path", p, "drop_program"), 1, maybe); break;
            case Outcome::ecc:     book.add(port_name("path", p, "drop_ecc"), 1, maybe); break;
            case Outcome::range:   book.add(port_name("path", p, "drop_range"), 1, maybe); break;
            case Outcome::length:  book.add(port_name("path", p, "drop_length"), 1, maybe); break;
            case Outcome::undone:  break;
            }
            book.add("coproc.requests", packet.coproc.requests, maybe);
            book.add("coproc.slots", packet.coproc.slots, maybe);
            book.add("coproc.ecc_corrected", packet.coproc.ecc_corrected, maybe);
            book.add("coproc.ecc_uncorrectable", packet.coproc.ecc_uncorrectable, maybe);
            book.add("coproc.range_errors", packet.coproc.range_errors, maybe);
        }

        for (const PauseLine& pause : stimulus_.pauses) {
            if (pause.port != p)
                continue;
            book.add(name("rx_pause"), 1);
            book.add(name("tx_paused_quanta"), pause.quanta);
        }
        bool pulled = false;
        for (const PullLine& pull : stimulus_.pulls) {
            if (pull.port != p)
                continue;
            book.add(name("clock_lost"), 1);
            pulled = true;
        }

        book.add(port_name("engine", p, "instructions"), port.instructions);
        if (load_maybe)
            book.mark(port_name("engine", p, "instructions"));
        if (any_maybe) {
            book.mark(name("rx_drop_not_ready"));
            book.mark(name("tx_drop_cut"));
        }
        if (pulled)
            book.mark(name("tx_drop_link_down"));
        if (footprint > store_bytes)
            book.mark(name("rx_drop_store_full"));
        if (footprint > high_water_bytes)
            book.mark(name("tx_pause"));
    }
    book.write(out);
    return out.str();
}

// ----------------------------------------------------------------------------
// Rate statistics
// ----------------------------------------------------------------------------

std::string PacketPath::stats() const {
    std::ostringstream out;
    out << std::fixed << std::setprecision(3);
    out << "program " << firmware_.name << "\n";
    out << "header_depth " << stimulus_.header_depth << "\n";

    std::array<uint64_t, request_code_count> total_mix{};
    uint64_t total_packets = 0;
    uint64_t total_requests = 0;
    uint64_t total_slots = 0;

    for (int p = 0; p < ports; ++p) {
        const Port&                              port = ports_[static_cast<size_t>(p)];
        std::array<uint64_t, request_code_count> mix{};
        uint64_t packets = 0, requests = 0, slots = 0, instructions = 0;
        uint64_t requests_max = 0, slots_max = 0, instructions_max = 0;

        for (const Packet& packet : port.packets) {
            if (!packet.released)
                continue;
            ++packets;
            requests += packet.requests;
            slots += packet.slots;
            instructions += packet.instructions;
            requests_max     = std::max<uint64_t>(requests_max, packet.requests);
            slots_max        = std::max<uint64_t>(slots_max, packet.slots);
            instructions_max = std::max<uint64_t>(instructions_max, packet.instructions);
            for (int code = 0; code < request_code_count; ++code)
                mix[static_cast<size_t>(code)] += packet.mix[static_cast<size_t>(code)];
        }

        auto mean = [packets](uint64_t sum) {
            return packets == 0 ? 0.0 : static_cast<double>(sum) / static_cast<double>(packets);
        };
        std::string prefix = "port" + std::to_string(p) + ".";
        out << prefix << "packets " << packets << "\n";
        out << prefix << "requests " << requests << "\n";
        out << prefix << "slots " << slots << "\n";
        out << prefix << "requests_per_packet_mean " << mean(requests) << "\n";
        out << prefix << "requests_per_packet_max " << requests_max << "\n";
        out << prefix << "slots_per_packet_mean " << mean(slots) << "\n";
        out << prefix << "slots_per_packet_max " << slots_max << "\n";
        out << prefix << "instructions_per_packet_mean " << mean(instructions) << "\n";
        out << prefix << "instructions_per_packet_max " << instructions_max << "\n";
        for (int code = 0; code < request_code_count; ++code)
            out << prefix << "mix." << request_name(code) << " " << mix[static_cast<size_t>(code)] << "\n";

        total_packets += packets;
        total_requests += requests;
        total_slots += slots;
        for (int code = 0; code < request_code_count; ++code)
            total_mix[static_cast<size_t>(code)] += mix[static_cast<size_t>(code)];
    }

    out << "all.packets " << total_packets << "\n";
    out << "all.requests " << total_requests << "\n";
    out << "all.slots " << total_slots << "\n";
    for (int code = 0; code < request_code_count; ++code) {
        double share = total_requests == 0 ? 0.0
                                           : static_cast<double>(total_mix[static_cast<size_t>(code)]) /
                                                 static_cast<double>(total_requests);
        out << "all.mix." << request_name(code) << " " << total_mix[static_cast<size_t>(code)] << "\n";
        out << "all.share." << request_name(code) << " " << share << "\n";
    }
    out << "traps " << traps_.size() << "\n";
    return out.str();
}

}  // namespace hvc
