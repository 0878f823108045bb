// ============================================================================
// coproc.hpp
// Header-vector coprocessor windows and requests
// ============================================================================
#pragma once

#include "ecc.hpp"

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace hvc {

// ----------------------------------------------------------------------------
// Request codes and results
// ----------------------------------------------------------------------------

enum RequestCode : int {
    request_extract = 0,
    request_modify  = 1,
    request_insert  = 2,
    request_delete  = 3,
    request_length  = 4,
    request_release = 5,
};

constexpr int request_code_count = 6;

struct Injection {
    bool armed     = false;
    int  codeword  = 0;
    int  bit_count = 0;
    int  bits[2]   = {0, 0};
};

struct CoprocCounters {
    uint64_t requests          = 0;
    uint64_t slots             = 0;
    uint64_t ecc_corrected     = 0;
    uint64_t ecc_uncorrectable = 0;
    uint64_t range_errors      = 0;

    CoprocCounters operator-(const CoprocCounters& other) const;
    CoprocCounters& operator+=(const CoprocCounters& other);
};

struct RequestResult {
    uint32_t data               = 0;
    int      slots              = 1;
    bool     refused            = false;
    bool     uncorrectable_seen = false;

    // release only
    int      start  = 0;
    int      length = 0;
    int      action = 0;
};

struct HeaderRead {
    std::vector<uint8_t> bytes;
    int                  codewords     = 0;
    bool                 uncorrectable = false;
};

// ----------------------------------------------------------------------------
// Request description
// ----------------------------------------------------------------------------

// Slot 0 is the first slot granted. A word mask has bit w set for window
// word w.
struct RequestDescription {
    bool                    refused = false;
    bool                    writes  = false;
    bool                    front   = false;
    int                     slots   = 1;
    int                     first   = 0;
    int                     bytes   = 0;
    int                     start   = 0;
    int                     length  = 0;
    std::array<uint16_t, 2> words{};

    uint16_t all_words() const { return static_cast<uint16_t>(words[0] | words[1]); }
};

RequestDescription describe_request(int code, uint32_t offset, int size, int start, int length);
uint8_t            word_banks(uint16_t words);

// ----------------------------------------------------------------------------
// Window and coprocessor
// ----------------------------------------------------------------------------

struct Window {
    std::array<StoredCodeword, window_codewords> codewords{};
    int                                          start       = load_start;
    int                                          length      = 0;
    bool                                         flag_double = false;
    bool                                         flag_range  = false;
    bool                                         flag_single = false;

    uint32_t status() const;
    bool     codeword_holds_header(int codeword) const;
};

class Coprocessor {
public:
    static constexpr int engines      = 4;
    static constexpr int threads      = 8;
    static constexpr int window_count = 2 * engines * threads;

    static int window_index(int engine, int thread, int buffer) {
        return 2 * (threads * engine + thread) + buffer;
    }

    void          load(int window, const std::vector<uint8_t>& header, const Injection& injection);
    RequestResult request(int window, int code, uint32_t offset, int size, uint32_t value);
    HeaderRead    read_header(int window);

    const Window&         window(int index) const { return windows_[static_cast<size_t>(index)]; }
    Window&               window(int index) { return windows_[static_cast<size_t>(index)]; }
    const CoprocCounters& counters() const { return counters_; }

private:
    struct Access {
        uint16_t                           words = 0;
        std::array<bool, window_codewords> poison{};
        std::array<uint8_t, window_bytes>  bytes{};
    };

    void      refuse(Window& window, RequestResult& result);
    void      read_words(Window& window, Access& access, RequestResult& result);
    void      write_words(Window& window, const Access& access,
                          const std::array<uint8_t, window_bytes>& bytes);
    void      move_request(Window& window, int code, uint32_t offset, int size, uint32_t value,
                           const RequestDescription& description, RequestResult& result);
    void      field_request(Window& window, int code, uint32_t offset, int width, uint32_t value,
                            const RequestDescription& description, RequestResult& result);
    EccStatus check_codeword(Window& window, int codeword, CodewordData& data);

    std::array<Window, window_count> windows_{};
    CoprocCounters                   counters_{};
};

}  // namespace hvc
