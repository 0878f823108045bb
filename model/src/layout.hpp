// ============================================================================
// layout.hpp
// Window word layouts of the coprocessor banks
// ============================================================================
#pragma once

namespace hvc {

constexpr int window_bytes       = 256;
constexpr int window_words_limit = 32;

struct WordLayout {
    int word_bytes;
    int check_bits;
    int window_words;
    int slot_words;

    constexpr int data_bits() const { return 8 * word_bytes; }
    constexpr int stored_bits() const { return data_bits() + check_bits; }
    constexpr int word_of(int byte) const { return (byte & (window_bytes - 1)) / word_bytes; }

    constexpr int span_words(int first_byte, int size) const {
        return ((first_byte % word_bytes) + size + word_bytes - 1) / word_bytes;
    }
    constexpr int span_slots(int first_byte, int size) const {
        return (span_words(first_byte, size) + slot_words - 1) / slot_words;
    }
};

// ----------------------------------------------------------------------------
// Layouts selected by --word-bits
// ----------------------------------------------------------------------------

//                              word bytes  check bits  window words  slot words
constexpr WordLayout layout_128 {16,         9,          16,           8};
constexpr WordLayout layout_64  {8,          8,          32,           8};

}  // namespace hvc
