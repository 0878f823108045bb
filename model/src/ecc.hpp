// ============================================================================
// ecc.hpp
// SECDED code of the 72-bit window codeword
// ============================================================================
#pragma once

#include "layout.hpp"

#include <array>
#include <cstddef>
#include <cstdint>

namespace hvc {

// Byte 0 is window byte 8c and holds data bits 63:56.
using CodewordData = std::array<uint8_t, codeword_bytes>;

struct StoredCodeword {
    CodewordData data{};
    uint8_t      check = 0;
};

enum class EccStatus { clean, corrected, uncorrectable };

constexpr uint8_t poison_check = 0x03;

uint8_t   ecc_encode(const CodewordData& data);
EccStatus ecc_decode(const StoredCodeword& codeword, CodewordData& data);
void      flip_stored_bit(StoredCodeword& codeword, int bit);

}  // namespace hvc
