// ============================================================================
// ops.cpp
// Coprocessor transaction file runner
// ============================================================================
#include "ops.hpp"

#include "coproc.hpp"
#include "text.hpp"

#include <array>
#include <deque>
#include <sstream>
#include <vector>

namespace hvc {

namespace {

constexpr int engines = Coprocessor::engines;
constexpr int threads = Coprocessor::threads;

struct ThreadWindows {
    std::deque<int>          held;
    int                      next_buffer = 0;
    std::vector<std::string> lines;
};

std::string data_word(uint32_t value) {
    return hex_value(value, 8);
}

}  // namespace

std::string run_ops(const std::string& path) {
    Coprocessor                                            coproc;
    std::array<std::array<ThreadWindows, threads>, engines> state;
    Injection                                              injection;
    int                                                    injection_engine = 0;

    for (const Line& line : read_lines(path)) {
        const std::string& command = line[0];

        if (command == "wait") {
            line.expect_size(2);
            line.number(1, 0, UINT64_MAX, "cycles");
            continue;
        }

        if (command == "inject") {
            line.expect_size(5, 6);
            injection_engine     = static_cast<int>(line.number(1, 0, engines - 1, "engine"));
            injection.armed      = true;
            injection.codeword   = static_cast<int>(line.number(2, 0, window_codewords - 1, "codeword"));
            injection.bits[0]    = static_cast<int>(line.number(4, 0, stored_bits - 1, "bit"));
            if (line[3] == "single") {
                line.expect_size(5);
                injection.bit_count = 1;
            } else if (line[3] == "double") {
                line.expect_size(6);
                injection.bit_count = 2;
                injection.bits[1]   = static_cast<int>(line.number(5, 0, stored_bits - 1, "bit"));
            } else {
                line.fail("inject kind must be single or double");
            }
            continue;
        }

        static const char* requests[] = {"extract", "modify", "insert", "delete", "length", "release"};
        bool known = command == "load";
        for (const char* name : requests)
            known = known || command == name;
        if (!known)
            line.fail("unknown command '" + command + "'");
        if (line.size() < 3)
            line.fail("'" + command + "' needs an engine and a thread");

        int            engine  = static_cast<int>(line.number(1, 0, engines - 1, "engine"));
        int            thread  = static_cast<int>(line.number(2, 0, threads - 1, "thread"));
        ThreadWindows& windows = state[static_cast<size_t>(engine)][static_cast<size_t>(thread)];
        std::string    prefix  = std::to_string(engine) + " " + std::to_string(thread) + " ";

        // loader
        if (command == "load") {
            line.expect_size(4, 5);
            int                  length = static_cast<int>(line.number(3, 0, 256, "length"));
            std::vector<uint8_t> header;
            if (line.size() == 5 && !(length == 0 && line[4] == "-"))
                header = line.hex(4, "header");
            if (static_cast<int>(header.size()) != length)
                line.fail("header has " + std::to_string(header.size()) + " bytes, length says " +
                          std::to_string(length));

            int buffer = windows.next_buffer;
            for (int held : windows.held)
                if (held == buffer)
                    line.fail("both windows of engine " + std::to_string(engine) + " thread " +
                              std::to_string(thread) + " are still held");

            Injection armed;
            if (injection.armed && injection_engine == engine) {
                armed           = injection;
                injection.armed = false;
            }
            coproc.load(Coprocessor::window_index(engine, thread, buffer), header, armed);
            windows.held.push_back(buffer);
            windows.next_buffer ^= 1;
            continue;
        }

        // requests
        int      code   = 0;
        uint32_t offset = 0;
        int      size   = 0;
        uint32_t value  = 0;
        if (command == "extract") {
            line.expect_size(5);
            code   = request_extract;
            offset = static_cast<uint32_t>(line.number(3, 0, 0xFFFFFFFFu, "offset"));
            size   = static_cast<int>(line.number(4, 1, 32, "width"));
        } else if (command == "modify") {
            line.expect_size(6);
            code   = request_modify;
            offset = static_cast<uint32_t>(line.number(3, 0, 0xFFFFFFFFu, "offset"));
            size   = static_cast<int>(line.number(4, 1, 32, "width"));
            value  = static_cast<uint32_t>(line.number(5, 0, 0xFFFFFFFFu, "value"));
        } else if (command == "insert") {
            line.expect_size(6);
            code   = request_insert;
            offset = static_cast<uint32_t>(line.number(3, 0, 0xFFFFFFFFu, "offset"));
            size   = static_cast<int>(line.number(4, 1, 8, "size"));
            value  = static_cast<uint32_t>(line.number(5, 0, 0xFFFFFFFFu, "value"));
        } else if (command == "delete") {
            line.expect_size(5);
            code   = request_delete;
            offset = static_cast<uint32_t>(line.number(3, 0, 0xFFFFFFFFu, "offset"));
            size   = static_cast<int>(line.number(4, 1, 8, "size"));
        } else if (command == "length") {
            line.expect_size(3);
            code = request_length;
        } else {
            line.expect_size(4);
            code  = request_release;
            value = static_cast<uint32_t>(line.number(3, 0, 0xFFFFFFFFu, "action"));
        }

        if (windows.held.empty())
            line.fail("engine " + std::to_string(engine) + " thread " + std::to_string(thread) +
                      " holds no window");
        int           buffer = windows.held.front();
        int           index  = Coprocessor::window_index(engine, thread, buffer);
        RequestResult result = coproc.request(index, code, offset, size, value);

        if (code == request_extract || code == request_length || code == request_release)
            windows.lines.push_back("response " + prefix + data_word(result.data));

        // The testbench drains every released window through the read port.
        if (code == request_release) {
            HeaderRead read = coproc.read_header(index);
            std::string text = read.bytes.empty() ? "-" : hex_bytes(read.bytes);
            windows.lines.push_back("release " + prefix + std::to_string(buffer) + " " +
                                    std::to_string(result.start) + " " +
                                    std::to_string(result.length) + " " +
                                    std::to_string(result.data) + " " +
                                    std::to_string(result.action) + " " + text);
            windows.held.pop_front();
        }
    }

    std::ostringstream out;
    for (const auto& engine : state)
        for (const ThreadWindows& windows : engine)
            for (const std::string& text : windows.lines)
                out << text << "\n";

    const CoprocCounters& counters = coproc.counters();
    out << "counter coproc.requests " << (counters.requests & 0xFFFFFFFFu) << "\n";
    out << "counter coproc.slots " << (counters.slots & 0xFFFFFFFFu) << "\n";
    out << "counter coproc.ecc_corrected " << (counters.ecc_corrected & 0xFFFFFFFFu) << "\n";
    out << "counter coproc.ecc_uncorrectable " << (counters.ecc_uncorrectable & 0xFFFFFFFFu) << "\n";
    out << "counter coproc.range_errors " << (counters.range_errors & 0xFFFFFFFFu) << "\n";
    return out.str();
}

}  // namespace hvc
