// ============================================================================
// ecc.hpp
// SECDED code of the window word
// ============================================================================
#pragma once

#include "layout.hpp"

#include <array>
#include <cstddef>
#include <cstdint>

namespace hvc {

// Byte 0 is the lowest window byte of the word and holds its top data bits.
// A 64-bit word uses bytes 0 to 7 and leaves the rest zero.
using WordData = std::array<uint8_t, 16>;

struct StoredWord {
    WordData data{};
    uint16_t check = 0;
};

enum class EccStatus { clean, corrected, uncorrectable };

constexpr uint16_t poison_check = 0x003;

uint16_t  ecc_encode(const WordData& data, const WordLayout& layout);
EccStatus ecc_decode(const StoredWord& word, WordData& data, const WordLayout& layout);
void      flip_stored_bit(StoredWord& word, int bit, const WordLayout& layout);

}  // namespace hvc
