// ============================================================================
// stimulus.cpp
// Packet-path stimulus file reader
// ============================================================================
#include "stimulus.hpp"

#include "text.hpp"

#include <sstream>

namespace hvc {

namespace {

constexpr size_t frame_bytes_limit = 16384;

std::vector<std::string> split(const std::string& text, char separator) {
    std::vector<std::string> parts;
    std::string              part;
    std::istringstream       stream(text);
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    if (!text.empty() && text.back() == separator)
        parts.emplace_back();
    return parts;
}

int inject_number(const Line& line, const std::string& text, int maximum, const char* what) {
    uint64_t value = 0;
    if (!parse_number(text, value) || value > static_cast<uint64_t>(maximum))
        line.fail(std::string(what) + " '" + text + "' must be 0 to " + std::to_string(maximum));
    return static_cast<int>(value);
}

void read_flags(const Line& line, FrameLine& frame) {
    if (line[3] == "-")
        return;

    for (const std::string& flag : split(line[3], ',')) {
        if (flag == "badfcs") {
            frame.badfcs = true;
        } else if (flag == "rxer") {
            frame.rxer = true;
        } else if (flag == "cut") {
            frame.cut = true;
        } else if (flag == "maybe") {
            frame.maybe = true;
        } else if (flag.compare(0, 7, "inject=") == 0) {
            if (frame.injection.armed)
                line.fail("more than one inject flag");
            std::vector<std::string> fields = split(flag.substr(7), ':');
            bool single = fields.size() == 3 && fields[0] == "single";
            bool twice  = fields.size() == 4 && fields[0] == "double";
            if (!single && !twice)
                line.fail("flag '" + flag + "' is not inject=single:WORD:BIT or inject=double:WORD:BIT:BIT");
            int last_codeword = window_codewords - 1;
            int last_bit      = stored_bits - 1;
            frame.injection.armed     = true;
            frame.injection.codeword  = inject_number(line, fields[1], last_codeword, "inject codeword");
            frame.injection.bit_count = single ? 1 : 2;
            frame.injection.bits[0]   = inject_number(line, fields[2], last_bit, "inject bit");
            if (twice)
                frame.injection.bits[1] = inject_number(line, fields[3], last_bit, "inject bit");
        } else {
            line.fail("unknown frame flag '" + flag + "'");
        }
    }
}

bool is_domain(const std::string& name) {
    return name == "core" || name == "tx" || name == "mem" || name == "rx0" || name == "rx1" ||
           name == "rx2" || name == "rx3";
}

}  // namespace

// ----------------------------------------------------------------------------
// Reader
// ----------------------------------------------------------------------------

Stimulus read_stimulus(const std::string& path) {
    Stimulus stimulus;
    stimulus.path = path;

    struct Reference {
        const Line* line;
        int         port;
        int         frame;
    };
    std::vector<Line>      lines = read_lines(path);
    std::vector<Reference> references;

    for (const Line& line : lines) {
        const std::string& command = line[0];

        if (command == "firmware") {
            line.expect_size(2);
            if (!stimulus.firmware.empty())
                line.fail("second firmware line (first on line " +
                          std::to_string(stimulus.firmware_line) + ")");
            stimulus.firmware      = line[1];
            stimulus.firmware_line = line.number();

        } else if (command == "set") {
            line.expect_size(3);
            if (line[1] != "header_depth")
                line.fail("unknown setting '" + line[1] + "'");
            if (!stimulus.frames.empty())
                line.fail("header_depth must be set before the first frame");
            uint64_t depth = line.number(2, 32, 192, "header depth");
            if (depth % 8 != 0)
                line.fail("header depth must be a multiple of 8");
            stimulus.header_depth = static_cast<int>(depth);

        } else if (command == "frame") {
            line.expect_size(5);
            FrameLine frame;
            frame.line = line.number();
            frame.port = static_cast<int>(line.number(1, 0, ports - 1, "port"));
            frame.gap  = static_cast<int>(line.number(2, 12, 1000000000, "gap"));
            read_flags(line, frame);
            frame.bytes = line.hex(4, "frame");
            if (frame.bytes.size() > frame_bytes_limit)
                line.fail("frame longer than " + std::to_string(frame_bytes_limit) + " bytes");
            frame.index = static_cast<int>(stimulus.port_frames[static_cast<size_t>(frame.port)].size());
            stimulus.port_frames[static_cast<size_t>(frame.port)].push_back(stimulus.frames.size());
            stimulus.frames.push_back(std::move(frame));

        } else if (command == "pull") {
            line.expect_size(5);
            PullLine pull;
            pull.line        = line.number();
            pull.port        = static_cast<int>(line.number(1, 0, ports - 1, "port"));
            pull.frame       = static_cast<int>(line.number(2, 0, 1000000000, "frame index"));
            pull.byte        = line.number(3, 0, 1000000000, "byte");
            pull.duration_us = line.real(4, "duration");
            if (pull.duration_us <= 0.0)
                line.fail("duration must be positive");
            stimulus.pulls.push_back(pull);
            references.push_back({&line, pull.port, pull.frame});

        } else if (command == "reset") {
            line.expect_size(4);
            if (!is_domain(line[1]))
                line.fail("unknown domain '" + line[1] + "'");
            int port  = static_cast<int>(line.number(2, 0, ports - 1, "port"));
            int frame = static_cast<int>(line.number(3, 0, 1000000000, "frame index"));
            ++stimulus.resets;
            references.push_back({&line, port, frame});

        } else if (command == "ppm") {
            line.expect_size(3);
            line.number(1, 0, ports - 1, "port");
            line.real(2, "ppm value");

        } else if (command == "pause") {
            line.expect_size(4);
            PauseLine pause;
            pause.line   = line.number();
            pause.port   = static_cast<int>(line.number(1, 0, ports - 1, "port"));
            pause.frame  = static_cast<int>(line.number(2, 0, 1000000000, "frame index"));
            pause.quanta = static_cast<uint32_t>(line.number(3, 0, 0xFFFF, "quanta"));
            stimulus.pauses.push_back(pause);
            references.push_back({&line, pause.port, pause.frame});

        } else if (command == "wait") {
            line.expect_size(2);
            line.number(1, 0, UINT64_MAX, "cycles");

        } else {
            line.fail("unknown command '" + command + "'");
        }
    }

    // cross checks
    if (stimulus.firmware.empty())
        throw ModelError(path + ": no firmware line");

    for (const Reference& reference : references) {
        size_t count = stimulus.port_frames[static_cast<size_t>(reference.port)].size();
        if (static_cast<size_t>(reference.frame) >= count)
            reference.line->fail("port " + std::to_string(reference.port) + " has no frame index " +
                                 std::to_string(reference.frame));
    }

    for (const FrameLine& frame : stimulus.frames) {
        if (!frame.cut)
            continue;
        bool pulled = false;
        for (const PullLine& pull : stimulus.pulls)
            pulled = pulled || (pull.port == frame.port && pull.frame == frame.index);
        if (!pulled)
            throw ModelError(path + ":" + std::to_string(frame.line) +
                             ": cut frame without a pull line naming it");
    }
    return stimulus;
}

}  // namespace hvc
