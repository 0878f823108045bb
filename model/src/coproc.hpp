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
    int  word      = 0;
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
    int                  words         = 0;
    bool                 uncorrectable = false;
};

// ----------------------------------------------------------------------------
// Window and coprocessor
// ----------------------------------------------------------------------------

struct Window {
    std::array<StoredWord, window_words> words{};
    int                                  start       = 32;
    int                                  length      = 0;
    bool                                 flag_double = false;
    bool                                 flag_range  = false;
    bool                                 flag_single = false;

    uint32_t status() const;
    bool     word_holds_header(int word) const;
};

class Coprocessor {
public:
    static constexpr int window_count = 64;

    static int window_index(int engine, int thread, int buffer) {
        return 2 * (8 * engine + thread) + buffer;
    }

    void          load(int window, const std::vector<uint8_t>& header, const Injection& injection);
    RequestResult request(int window, int code, uint32_t offset, int size, uint32_t value);
    HeaderRead    read_header(int window);

    const Window&         window(int index) const { return windows_[static_cast<size_t>(index)]; }
    Window&               window(int index) { return windows_[static_cast<size_t>(index)]; }
    const CoprocCounters& counters() const { return counters_; }

private:
    struct Access {
        std::array<bool, window_words>  used{};
        std::array<bool, window_words>  poison{};
        std::array<uint8_t, 256>        bytes{};
    };

    void     refuse(Window& window, RequestResult& result);
    void     read_words(Window& window, Access& access, RequestResult& result);
    void     write_words(Window& window, const Access& access, const std::array<uint8_t, 256>& bytes);
    void     move_request(Window& window, int code, uint32_t offset, int size, uint32_t value,
                          RequestResult& result);
    void     field_request(Window& window, int code, uint32_t offset, int width, uint32_t value,
                           RequestResult& result);
    EccStatus check_word(Window& window, int word, WordData& data);

    std::array<Window, window_count> windows_{};
    CoprocCounters                   counters_{};
};

}  // namespace hvc
