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

bool Window::codeword_holds_header(int codeword) const {
    for (int i = 0; i < codeword_bytes; ++i) {
        int byte = codeword_bytes * codeword + i;
        if (((byte - start) & (window_bytes - 1)) < length)
            return true;
    }
    return false;
}

// ----------------------------------------------------------------------------
// Request description
// ----------------------------------------------------------------------------

RequestDescription describe_request(int code, uint32_t offset, int size, int start, int length) {
    RequestDescription description;
    description.start  = start;
    description.length = length;

    bool moves_up = false;
    switch (code) {
    case request_extract:
    case request_modify: {
        uint64_t end = static_cast<uint64_t>(offset) + static_cast<uint64_t>(size);
        if (offset > 2047 || end > 8u * static_cast<uint64_t>(length)) {
            description.refused = true;
            return description;
        }
        int first          = static_cast<int>(offset / 8);
        description.first  = (start + first) & (window_bytes - 1);
        description.bytes  = static_cast<int>((end - 1) / 8) - first + 1;
        description.writes = code == request_modify;
        break;
    }

    case request_insert:
    case request_delete: {
        int  n      = size;
        int  p      = static_cast<int>(offset);
        bool insert = code == request_insert;
        if (offset > 255 || (insert && (p > length || length + n > 256)) ||
            (!insert && p + n > length)) {
            description.refused = true;
            return description;
        }

        // span start, span size and new start
        bool front = insert ? (p <= length - p) : (p <= length - p - n);
        if (insert && front) {
            description.first = start - n;
            description.bytes = p + n;
            description.start = start - n;
        } else if (insert) {
            description.first = start + p;
            description.bytes = length - p + n;
        } else if (front) {
            description.first = start;
            description.bytes = p + n;
            description.start = start + n;
        } else {
            description.first = start + p;
            description.bytes = length - p;
        }
        description.first &= window_bytes - 1;
        description.start &= window_bytes - 1;
        description.length = insert ? length + n : length - n;
        description.front  = front;
        description.writes = true;
        description.slots  = span_slots(description.first, description.bytes);
        moves_up           = insert != front;
        break;
    }

    default:
        return description;
    }

    // The first slot takes the eight words at the moving end, the second the rest.
    int count = span_words(description.first, description.bytes);
    int extra = count - slot_words;
    int word  = word_of(description.first);
    for (int i = 0; i < count; ++i) {
        bool second = moves_up ? i >= slot_words : i < extra;
        description.words[second ? 1 : 0] |=
            static_cast<uint16_t>(1u << ((word + i) % window_words));
    }
    return description;
}

uint8_t word_banks(uint16_t words) {
    unsigned mask = 0;
    for (int word = 0; word < window_words; ++word)
        if ((words >> word) & 1)
            mask |= 1u << bank_of_word(word);
    return static_cast<uint8_t>(mask);
}

// ----------------------------------------------------------------------------
// Word access
// ----------------------------------------------------------------------------

EccStatus Coprocessor::check_codeword(Window& window, int codeword, CodewordData& data) {
    EccStatus status = ecc_decode(window.codewords[static_cast<size_t>(codeword)], data);
    if (status == EccStatus::corrected) {
        ++counters_.ecc_corrected;
        window.flag_single = true;
    } else if (status == EccStatus::uncorrectable) {
        ++counters_.ecc_uncorrectable;
        window.flag_double = true;
    }
    return status;
}

// A codeword without a header byte is not checked and reads as zero, so
// stale headroom never flags the window.
void Coprocessor::read_words(Window& window, Access& access, RequestResult& result) {
    for (int word = 0; word < window_words; ++word) {
        if (!((access.words >> word) & 1))
            continue;

        for (int half = 0; half < word_codewords; ++half) {
            int          codeword = word_codewords * word + half;
            CodewordData data{};
            if (window.codeword_holds_header(codeword) &&
                check_codeword(window, codeword, data) == EccStatus::uncorrectable) {
                access.poison[static_cast<size_t>(codeword)] = true;
                result.uncorrectable_seen                    = true;
            }
            for (int i = 0; i < codeword_bytes; ++i)
                access.bytes[static_cast<size_t>(codeword_bytes * codeword + i)] =
                    data[static_cast<size_t>(i)];
        }
    }
}

void Coprocessor::write_words(Window& window, const Access& access,
                              const std::array<uint8_t, window_bytes>& bytes) {
    for (int word = 0; word < window_words; ++word) {
        if (!((access.words >> word) & 1))
            continue;

        for (int half = 0; half < word_codewords; ++half) {
            int             codeword = word_codewords * word + half;
            StoredCodeword& stored   = window.codewords[static_cast<size_t>(codeword)];
            for (int i = 0; i < codeword_bytes; ++i)
                stored.data[static_cast<size_t>(i)] =
                    bytes[static_cast<size_t>(codeword_bytes * codeword + i)];
            stored.check = ecc_encode(stored.data);
            if (access.poison[static_cast<size_t>(codeword)])
                stored.check ^= poison_check;
        }
    }
}

// ----------------------------------------------------------------------------
// Loader write
// ----------------------------------------------------------------------------

void Coprocessor::load(int index, const std::vector<uint8_t>& header, const Injection& injection) {
    Window& window = windows_[static_cast<size_t>(index)];
    int     length = static_cast<int>(header.size());

    for (int i = 0; i * codeword_bytes < length; ++i) {
        int            codeword = codeword_of(load_start + codeword_bytes * i);
        StoredCodeword stored;
        for (int j = 0; j < codeword_bytes && codeword_bytes * i + j < length; ++j)
            stored.data[static_cast<size_t>(j)] = header[static_cast<size_t>(codeword_bytes * i + j)];
        stored.check = ecc_encode(stored.data);

        // Both bits of a double error name the same bit only by mistake, and
        // the register's bit mask then inverts that bit once.
        if (injection.armed && injection.codeword == codeword) {
            flip_stored_bit(stored, injection.bits[0]);
            if (injection.bit_count == 2 && injection.bits[1] != injection.bits[0])
                flip_stored_bit(stored, injection.bits[1]);
        }
        window.codewords[static_cast<size_t>(codeword)] = stored;
    }

    window.start       = load_start;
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
    window.flag_range = true;
    ++counters_.range_errors;
}

void Coprocessor::field_request(Window& window, int code, uint32_t offset, int width,
                                uint32_t value, const RequestDescription& description,
                                RequestResult& result) {
    Access access;
    access.words = description.all_words();
    read_words(window, access, result);

    int first = static_cast<int>(offset / 8);
    int last  = first + description.bytes - 1;

    uint64_t bits = 0;
    for (int i = first; i <= last; ++i)
        bits = (bits << 8) | access.bytes[static_cast<size_t>((window.start + i) & 255)];

    int      tail = 8 * (last + 1) - static_cast<int>(offset) - width;
    uint64_t mask = (width == 32) ? 0xFFFFFFFFull : ((1ull << width) - 1);

    if (code == request_extract) {
        result.data = static_cast<uint32_t>((bits >> tail) & mask);
        return;
    }

    bits = (bits & ~(mask << tail)) | ((static_cast<uint64_t>(value) & mask) << tail);
    std::array<uint8_t, window_bytes> next = access.bytes;
    for (int i = last; i >= first; --i) {
        next[static_cast<size_t>((window.start + i) & 255)] = static_cast<uint8_t>(bits);
        bits >>= 8;
    }
    write_words(window, access, next);
}

void Coprocessor::move_request(Window& window, int code, uint32_t offset, int size, uint32_t value,
                               const RequestDescription& description, RequestResult& result) {
    int  start  = window.start;
    int  length = window.length;
    int  n      = size;
    int  p      = static_cast<int>(offset);
    bool insert = code == request_insert;
    bool front  = description.front;

    Access access;
    access.words = description.all_words();
    read_words(window, access, result);

    const std::array<uint8_t, window_bytes>& old  = access.bytes;
    std::array<uint8_t, window_bytes>        next = old;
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
    } else {
        if (front) {
            for (int j = 0; j < p; ++j)
                next[at(start + n + j)] = old[at(start + j)];
        } else {
            for (int j = 0; j < length - p - n; ++j)
                next[at(start + p + j)] = old[at(start + p + n + j)];
        }
    }

    write_words(window, access, next);
    window.start  = description.start;
    window.length = description.length;
}

RequestResult Coprocessor::request(int index, int code, uint32_t offset, int size,
                                   uint32_t value) {
    Window&            window      = windows_[static_cast<size_t>(index)];
    RequestDescription description = describe_request(code, offset, size, window.start, window.length);
    RequestResult      result;
    ++counters_.requests;

    if (description.refused) {
        refuse(window, result);
    } else {
        switch (code) {
        case request_extract:
        case request_modify:
            field_request(window, code, offset, size, value, description, result);
            break;
        case request_insert:
        case request_delete:
            move_request(window, code, offset, size, value, description, result);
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
    }

    result.slots = description.slots;
    counters_.slots += static_cast<uint64_t>(result.slots);
    return result;
}

// ----------------------------------------------------------------------------
// Rewriter read
// ----------------------------------------------------------------------------

// The rewriter streams codewords from the start codeword, so a header that
// leaves less than a codeword of the window free and has an unaligned start
// reads its first codeword twice.
HeaderRead Coprocessor::read_header(int index) {
    Window&    window = windows_[static_cast<size_t>(index)];
    HeaderRead read;
    if (window.length == 0)
        return read;

    std::array<CodewordData, window_codewords> decoded{};
    read.codewords = span_codewords(window.start, window.length);
    for (int i = 0; i < read.codewords; ++i) {
        int codeword = (window.start / codeword_bytes + i) % window_codewords;
        if (check_codeword(window, codeword, decoded[static_cast<size_t>(codeword)]) ==
            EccStatus::uncorrectable)
            read.uncorrectable = true;
    }

    read.bytes.resize(static_cast<size_t>(window.length));
    for (int i = 0; i < window.length; ++i) {
        int byte = (window.start + i) & 255;
        read.bytes[static_cast<size_t>(i)] =
            decoded[static_cast<size_t>(byte / codeword_bytes)][static_cast<size_t>(byte % codeword_bytes)];
    }
    return read;
}

}  // namespace hvc
