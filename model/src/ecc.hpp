// ============================================================================
// ecc.hpp
// SECDED code of the 72-bit window word
// ============================================================================
#pragma once

#include "layout.hpp"

#include <array>
#include <cstddef>
#include <cstdint>

namespace hvc {

// Byte 0 is window byte 8w and holds data bits 63:56.
using WordData = std::array<uint8_t, word_bytes>;

struct StoredWord {
    WordData data{};
    uint8_t  check = 0;
};

enum class EccStatus { clean, corrected, uncorrectable };

constexpr uint8_t poison_check = 0x03;

uint8_t   ecc_encode(const WordData& data);
EccStatus ecc_decode(const StoredWord& word, WordData& data);
void      flip_stored_bit(StoredWord& word, int bit);

}  // namespace hvc
