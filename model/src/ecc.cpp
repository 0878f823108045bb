// ============================================================================
// ecc.cpp
// SECDED code of the 72-bit window codeword
// ============================================================================
#include "ecc.hpp"

namespace hvc {

// ----------------------------------------------------------------------------
// Hamming positions
// ----------------------------------------------------------------------------

namespace {

constexpr unsigned overall_bit = 1u << (check_bits - 1);

struct Positions {
    std::array<int, data_bits>       of_data{};
    std::array<int, 2 * overall_bit> data_at{};

    Positions() {
        data_at.fill(-1);
        int bit = 0;
        for (int position = 3; bit < data_bits; ++position) {
            if ((position & (position - 1)) == 0)
                continue;
            of_data[static_cast<size_t>(bit)]      = position;
            data_at[static_cast<size_t>(position)] = bit;
            ++bit;
        }
    }
};

const Positions& positions() {
    static const Positions table;
    return table;
}

size_t data_byte(int bit) {
    return static_cast<size_t>(codeword_bytes - 1 - bit / 8);
}

bool data_bit(const CodewordData& data, int bit) {
    return (data[data_byte(bit)] >> (bit % 8)) & 1;
}

int parity(unsigned value) {
    return __builtin_parity(value);
}

}  // namespace

// ----------------------------------------------------------------------------
// Encode and decode
// ----------------------------------------------------------------------------

// Check bits 6:0 are the XOR of the positions of all set data bits.
uint8_t ecc_encode(const CodewordData& data) {
    const Positions& table = positions();
    unsigned         low   = 0;
    int              ones  = 0;
    for (int bit = 0; bit < data_bits; ++bit) {
        if (data_bit(data, bit)) {
            low ^= static_cast<unsigned>(table.of_data[static_cast<size_t>(bit)]);
            ones ^= 1;
        }
    }
    int overall = ones ^ parity(low);
    return static_cast<uint8_t>(low | (overall ? overall_bit : 0u));
}

EccStatus ecc_decode(const StoredCodeword& codeword, CodewordData& data) {
    data = codeword.data;

    int data_parity = 0;
    for (uint8_t byte : codeword.data)
        data_parity ^= parity(byte);

    unsigned syndrome = (ecc_encode(codeword.data) ^ codeword.check) & (overall_bit - 1);
    int      overall  = data_parity ^ parity(codeword.check);

    if (syndrome == 0 && overall == 0)
        return EccStatus::clean;
    if (overall == 0)
        return EccStatus::uncorrectable;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0)
        return EccStatus::corrected;
    if (static_cast<int>(syndrome) >= stored_bits)
        return EccStatus::uncorrectable;

    int bit = positions().data_at[syndrome];
    data[data_byte(bit)] ^= static_cast<uint8_t>(1u << (bit % 8));
    return EccStatus::corrected;
}

// Bits 63:0 are data, 71:64 check bits 7:0.
void flip_stored_bit(StoredCodeword& codeword, int bit) {
    if (bit < data_bits)
        codeword.data[data_byte(bit)] ^= static_cast<uint8_t>(1u << (bit % 8));
    else
        codeword.check ^= static_cast<uint8_t>(1u << (bit - data_bits));
}

}  // namespace hvc
