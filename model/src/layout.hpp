// ============================================================================
// layout.hpp
// Window word and codeword layout of the coprocessor banks
// ============================================================================
#pragma once

namespace hvc {

// ----------------------------------------------------------------------------
// Window, word, codeword and slot sizes
// ----------------------------------------------------------------------------

constexpr int window_bytes     = 256;
constexpr int load_start       = 32;
constexpr int word_bytes       = 16;
constexpr int window_words     = 16;
constexpr int codeword_bytes   = 8;
constexpr int word_codewords   = 2;
constexpr int window_codewords = 32;
constexpr int data_bits        = 64;
constexpr int check_bits       = 8;
constexpr int stored_bits      = 72;
constexpr int banks            = 8;
constexpr int slot_words       = 8;

constexpr int word_of(int byte) {
    return (byte & (window_bytes - 1)) / word_bytes;
}

constexpr int codeword_of(int byte) {
    return (byte & (window_bytes - 1)) / codeword_bytes;
}

constexpr int bank_of_word(int word) {
    return word % banks;
}

constexpr int bank_of_codeword(int codeword) {
    return bank_of_word(codeword / word_codewords);
}

constexpr int span_words(int first_byte, int size) {
    return ((first_byte % word_bytes) + size + word_bytes - 1) / word_bytes;
}

constexpr int span_codewords(int first_byte, int size) {
    return ((first_byte % codeword_bytes) + size + codeword_bytes - 1) / codeword_bytes;
}

constexpr int span_slots(int first_byte, int size) {
    return span_words(first_byte, size) > slot_words ? 2 : 1;
}

}  // namespace hvc
