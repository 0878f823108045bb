// ============================================================================
// coproc.cpp
// Header-vector coprocessor windows and requests
// ============================================================================
#include "coproc.hpp"

namespace hvc {

// ----------------------------------------------------------------------------
// Counters and window state
// ----------------------------------------------------------------------------

CoprocCounters CoprocCounters::operator-(const CoprocCounters& other) const {
    CoprocCounters difference;
    difference.requests          = requests - other.requests;
    difference.slots             = slots - other.slots;
    difference.ecc_corrected     = ecc_corrected - other.ecc_corrected;
    difference.ecc_uncorrectable = ecc_uncorrectable - other.ecc_uncorrectable;
    difference.range_errors      = range_errors - other.range_errors;
    return difference;
}

CoprocCounters& CoprocCounters::operator+=(const CoprocCounters& other) {
    requests += other.requests;
    slots += other.slots;
    ecc_corrected += other.ecc_corrected;
    ecc_uncorrectable += other.ecc_uncorrectable;
    range_errors += other.range_errors;
    return *this;
}

uint32_t Window::status() const {
    return (flag_double ? 1u : 0u) | (flag_range ? 2u : 0u) | (flag_single ? 4u : 0u);
}

bool Window::word_holds_header(int word) const {
    for (int i = 0; i < word_bytes; ++i) {
        int byte = word_bytes * word + i;
        if (((byte - start) & 255) < length)
            return true;
    }
    return false;
}

// ----------------------------------------------------------------------------
// Word access
// ----------------------------------------------------------------------------

EccStatus Coprocessor::check_word(Window& window, int word, WordData& data) {
    EccStatus status = ecc_decode(window.words[static_cast<size_t>(word)], data);
    if (status == EccStatus::corrected) {
        ++counters_.ecc_corrected;
        window.flag_single = true;
    } else if (status == EccStatus::uncorrectable) {
        ++counters_.ecc_uncorrectable;
        window.flag_double = true;
    }
    return status;
}

// A word without a header byte is not checked and reads as zero, so stale
// headroom never flags the window.
void Coprocessor::read_words(Window& window, Access& access, RequestResult& result) {
    for (int word = 0; word < window_words; ++word) {
        if (!access.used[static_cast<size_t>(word)])
            continue;

        WordData data{};
        if (window.word_holds_header(word)) {
            if (check_word(window, word, data) == EccStatus::uncorrectable) {
                access.poison[static_cast<size_t>(word)] = true;
                result.uncorrectable_seen                = true;
            }
        }
        for (int i = 0; i < word_bytes; ++i)
            access.bytes[static_cast<size_t>(word_bytes * word + i)] = data[static_cast<size_t>(i)];
    }
}

void Coprocessor::write_words(Window& window, const Access& access,
                              const std::array<uint8_t, 256>& bytes) {
    for (int word = 0; word < window_words; ++word) {
        if (!access.used[static_cast<size_t>(word)])
            continue;

        StoredWord& stored = window.words[static_cast<size_t>(word)];
        for (int i = 0; i < word_bytes; ++i)
            stored.data[static_cast<size_t>(i)] = bytes[static_cast<size_t>(word_bytes * word + i)];
        stored.check = ecc_encode(stored.data);
        if (access.poison[static_cast<size_t>(word)])
            stored.check ^= poison_check;
    }
}

// ----------------------------------------------------------------------------
// Loader write
// ----------------------------------------------------------------------------

void Coprocessor::load(int index, const std::vector<uint8_t>& header, const Injection& injection) {
    Window& window = windows_[static_cast<size_t>(index)];
    int     length = static_cast<int>(header.size());

    for (int i = 0; i * word_bytes < length; ++i) {
        int        word = word_of(32 + word_bytes * i);
        StoredWord stored;
        for (int j = 0; j < word_bytes && word_bytes * i + j < length; ++j)
            stored.data[static_cast<size_t>(j)] = header[static_cast<size_t>(word_bytes * i + j)];
        stored.check = ecc_encode(stored.data);

        // Both bits of a double error name the same bit only by mistake, and
        // the register's bit mask then inverts that bit once.
        if (injection.armed && injection.word == word) {
            flip_stored_bit(stored, injection.bits[0]);
            if (injection.bit_count == 2 && injection.bits[1] != injection.bits[0])
                flip_stored_bit(stored, injection.bits[1]);
        }
        window.words[static_cast<size_t>(word)] = stored;
    }

    window.start       = 32;
    window.length      = length;
    window.flag_double = false;
    window.flag_range  = false;
    window.flag_single = false;
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

void Coprocessor::refuse(Window& window, RequestResult& result) {
    result.refused = true;
    result.data    = 0;
    result.slots   = 1;
    window.flag_range = true;
    ++counters_.range_errors;
}

void Coprocessor::field_request(Window& window, int code, uint32_t offset, int width,
                                uint32_t value, RequestResult& result) {
    uint64_t end = static_cast<uint64_t>(offset) + static_cast<uint64_t>(width);
    if (offset > 2047 || end > 8u * static_cast<uint64_t>(window.length)) {
        refuse(window, result);
        return;
    }

    int first = static_cast<int>(offset / 8);
    int last  = static_cast<int>((end - 1) / 8);

    Access access;
    for (int i = first; i <= last; ++i)
        access.used[static_cast<size_t>(word_of(window.start + i))] = true;
    read_words(window, access, result);

    uint64_t bits = 0;
    for (int i = first; i <= last; ++i)
        bits = (bits << 8) | access.bytes[static_cast<size_t>((window.start + i) & 255)];

    int      tail = 8 * (last + 1) - static_cast<int>(end);
    uint64_t mask = (width == 32) ? 0xFFFFFFFFull : ((1ull << width) - 1);

    if (code == request_extract) {
        result.data = static_cast<uint32_t>((bits >> tail) & mask);
        return;
    }

    bits = (bits & ~(mask << tail)) | ((static_cast<uint64_t>(value) & mask) << tail);
    std::array<uint8_t, 256> next = access.bytes;
    for (int i = last; i >= first; --i) {
        next[static_cast<size_t>((window.start + i) & 255)] = static_cast<uint8_t>(bits);
        bits >>= 8;
    }
    write_words(window, access, next);
}

void Coprocessor::move_request(Window& window, int code, uint32_t offset, int size,
                               uint32_t value, RequestResult& result) {
    int start  = window.start;
    int length = window.length;
    int n      = size;
    int p      = static_cast<int>(offset);

    bool insert = code == request_insert;
    if (offset > 255 || (insert && (p > length || length + n > 256)) ||
        (!insert && p + n > length)) {
        refuse(window, result);
        return;
    }

    // span start, span size and new start
    bool front = insert ? (p <= length - p) : (p <= length - p - n);
    int  first = 0;
    int  span  = 0;
    int  moved = 0;
    if (insert && front) {
        first = start - n;
        span  = p + n;
        moved = start - n;
    } else if (insert) {
        first = start + p;
        span  = length - p + n;
        moved = start;
    } else if (front) {
        first = start;
        span  = p + n;
        moved = start + n;
    } else {
        first = start + p;
        span  = length - p;
        moved = start;
    }
    first &= 255;

    Access access;
    for (int i = 0; i < span; ++i)
        access.used[static_cast<size_t>(word_of(first + i))] = true;
    result.slots = span_slots(first, span);
    read_words(window, access, result);

    const std::array<uint8_t, 256>& old = access.bytes;
    std::array<uint8_t, 256>        next = old;
    auto at = [](int byte) { return static_cast<size_t>(byte & 255); };

    if (insert) {
        uint8_t inserted[8];
        for (int j = 0; j < n; ++j) {
            int shift   = 8 * (n - 1 - j);
            inserted[j] = (j < n - 4) ? 0 : static_cast<uint8_t>(value >> shift);
        }
        if (front) {
            for (int j = 0; j < p; ++j)
                next[at(start - n + j)] = old[at(start + j)];
        } else {
            for (int j = length - p - 1; j >= 0; --j)
                next[at(start + p + n + j)] = old[at(start + p + j)];
        }
        for (int j = 0; j < n; ++j)
            next[at(start + (front ? p - n : p) + j)] = inserted[j];
        window.length = length + n;
    } else {
        if (front) {
            for (int j = 0; j < p; ++j)
                next[at(start + n + j)] = old[at(start + j)];
        } else {
            for (int j = 0; j < length - p - n; ++j)
                next[at(start + p + j)] = old[at(start + p + n + j)];
        }
        window.length = length - n;
    }

    write_words(window, access, next);
    window.start = moved & 255;
}

RequestResult Coprocessor::request(int index, int code, uint32_t offset, int size,
                                   uint32_t value) {
    Window&       window = windows_[static_cast<size_t>(index)];
    RequestResult result;
    ++counters_.requests;

    switch (code) {
    case request_extract:
    case request_modify:
        field_request(window, code, offset, size, value, result);
        break;
    case request_insert:
    case request_delete:
        move_request(window, code, offset, size, value, result);
        break;
    case request_length:
        result.data = (static_cast<uint32_t>(window.start) << 16) |
                      static_cast<uint32_t>(window.length);
        break;
    case request_release:
        result.data   = window.status();
        result.start  = window.start;
        result.length = window.length;
        result.action = (value & 3) == 0 ? 0 : 1;
        break;
    default:
        break;
    }

    counters_.slots += static_cast<uint64_t>(result.slots);
    return result;
}

// ----------------------------------------------------------------------------
// Rewriter read
// ----------------------------------------------------------------------------

// The rewriter streams words from the start word, so a header that leaves
// less than a word of the window free and has an unaligned start reads its
// first word twice.
HeaderRead Coprocessor::read_header(int index) {
    Window&    window = windows_[static_cast<size_t>(index)];
    HeaderRead read;
    if (window.length == 0)
        return read;

    std::array<WordData, window_words> decoded{};
    read.words = span_words(window.start, window.length);
    for (int i = 0; i < read.words; ++i) {
        int word = (window.start / word_bytes + i) % window_words;
        if (check_word(window, word, decoded[static_cast<size_t>(word)]) == EccStatus::uncorrectable)
            read.uncorrectable = true;
    }

    read.bytes.resize(static_cast<size_t>(window.length));
    for (int i = 0; i < window.length; ++i) {
        int byte = (window.start + i) & 255;
        read.bytes[static_cast<size_t>(i)] =
            decoded[static_cast<size_t>(byte / word_bytes)][static_cast<size_t>(byte % word_bytes)];
    }
    return read;
}

}  // namespace hvc
