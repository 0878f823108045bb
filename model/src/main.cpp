// ============================================================================
// main.cpp
// Reference model command line
// ============================================================================
#include "crc.hpp"
#include "cycle.hpp"
#include "ecc.hpp"
#include "firmware.hpp"
#include "ops.hpp"
#include "path.hpp"
#include "stimulus.hpp"
#include "text.hpp"

#include <algorithm>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

using namespace hvc;

namespace {

void usage() {
    std::cerr << "usage: hvc_model run NAME.stim [-o NAME.expect] [--firmware-dir DIR] [--stats FILE]\n"
                 "       hvc_model ops NAME.ops [-o NAME.ops.expect]\n"
                 "       hvc_model cycle NAME.ports [-o NAME.cycle]\n"
                 "       hvc_model fcs HEX\n"
                 "       hvc_model ecc HEX\n";
}

void write_output(const std::string& path, const std::string& text) {
    if (path.empty() || path == "-") {
        std::cout << text;
        return;
    }
    std::ofstream out(path);
    out << text;
    out.close();
    if (!out)
        throw ModelError(path + ": cannot write");
}

struct Options {
    std::string input;
    std::string output;
    std::string firmware_dir = "build/firmware";
    std::string stats;
};

Options read_options(const std::vector<std::string>& args, bool run) {
    Options options;
    for (size_t i = 0; i < args.size(); ++i) {
        const std::string& arg = args[i];
        auto value = [&]() -> const std::string& {
            if (i + 1 >= args.size())
                throw ModelError("option " + arg + " needs a value");
            return args[++i];
        };
        if (arg == "-o")
            options.output = value();
        else if (run && arg == "--firmware-dir")
            options.firmware_dir = value();
        else if (run && arg == "--stats")
            options.stats = value();
        else if (!arg.empty() && arg[0] == '-' && arg != "-")
            throw ModelError("unknown option " + arg);
        else if (options.input.empty())
            options.input = arg;
        else
            throw ModelError("unexpected argument " + arg);
    }
    if (options.input.empty())
        throw ModelError("no input file");
    return options;
}

int command_run(const std::vector<std::string>& args) {
    Options  options  = read_options(args, true);
    Stimulus stimulus = read_stimulus(options.input);

    Firmware firmware;
    try {
        firmware = load_firmware(options.firmware_dir, stimulus.firmware);
    } catch (const ModelError& error) {
        throw ModelError(options.input + ":" + std::to_string(stimulus.firmware_line) + ": " +
                         error.what());
    }

    PacketPath path(stimulus, firmware);
    path.run();
    for (const TrapNote& trap : path.traps())
        std::cerr << "hvc_model: engine " << trap.engine << " thread " << trap.thread
                  << " trapped at pc 0x" << hex_value(trap.pc, 8) << " (" << trap.cause << ")\n";

    write_output(options.output, path.expect());
    if (!options.stats.empty())
        write_output(options.stats, path.stats());
    return 0;
}

int command_ops(const std::vector<std::string>& args) {
    Options options = read_options(args, false);
    write_output(options.output, run_ops(options.input));
    return 0;
}

int command_cycle(const std::vector<std::string>& args) {
    Options options = read_options(args, false);
    write_output(options.output, run_cycle(options.input));
    return 0;
}

int command_fcs(const std::vector<std::string>& args) {
    std::vector<uint8_t> bytes;
    if (args.size() != 1 || !parse_hex_bytes(args[0], bytes))
        throw ModelError("fcs needs one frame as an even number of hex digits");
    std::array<uint8_t, 4> fcs = fcs_wire_bytes(bytes);
    std::cout << hex_bytes(std::vector<uint8_t>(fcs.begin(), fcs.end())) << "\n";
    return 0;
}

int command_ecc(const std::vector<std::string>& args) {
    std::vector<uint8_t> bytes;
    if (args.size() != 1 || !parse_hex_bytes(args[0], bytes) ||
        bytes.size() != static_cast<size_t>(codeword_bytes))
        throw ModelError("ecc needs one codeword of 16 hex digits");
    CodewordData data{};
    std::copy(bytes.begin(), bytes.end(), data.begin());
    std::cout << hex_value(ecc_encode(data), 2) << "\n";
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> args(argv + 1, argv + argc);
    if (args.empty()) {
        usage();
        return 1;
    }

    std::string              command = args[0];
    std::vector<std::string> rest(args.begin() + 1, args.end());
    try {
        if (command == "run")
            return command_run(rest);
        if (command == "ops")
            return command_ops(rest);
        if (command == "cycle")
            return command_cycle(rest);
        if (command == "fcs")
            return command_fcs(rest);
        if (command == "ecc")
            return command_ecc(rest);
        usage();
        return 1;
    } catch (const ModelError& error) {
        std::cerr << "hvc_model: " << error.what() << "\n";
        return 1;
    }
}
