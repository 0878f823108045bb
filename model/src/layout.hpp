// ============================================================================
// layout.hpp
// Window word layout of the coprocessor banks
// ============================================================================
#pragma once

namespace hvc {

// ----------------------------------------------------------------------------
// Window, word and slot sizes
// ----------------------------------------------------------------------------

constexpr int window_bytes = 256;
constexpr int word_bytes   = 8;
constexpr int data_bits    = 64;
constexpr int check_bits   = 8;
constexpr int stored_bits  = 72;
constexpr int window_words = 32;
constexpr int slot_words   = 8;

constexpr int word_of(int byte) {
    return (byte & (window_bytes - 1)) / word_bytes;
}

constexpr int span_words(int first_byte, int size) {
    return ((first_byte % word_bytes) + size + word_bytes - 1) / word_bytes;
}

constexpr int span_slots(int first_byte, int size) {
    return (span_words(first_byte, size) + slot_words - 1) / slot_words;
}

}  // namespace hvc
