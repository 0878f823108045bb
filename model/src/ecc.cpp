// ============================================================================
// ecc.cpp
// SECDED code of the window word
// ============================================================================
#include "ecc.hpp"

namespace hvc {

// ----------------------------------------------------------------------------
// Hamming positions
// ----------------------------------------------------------------------------

namespace {

// A 64-bit word takes the first 64 positions of the same table.
struct Positions {
    std::array<int, 128> of_data{};
    std::array<int, 256> data_at{};

    Positions() {
        data_at.fill(-1);
        int bit = 0;
        for (int position = 3; bit < 128; ++position) {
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

size_t data_byte(int bit, const WordLayout& layout) {
    return static_cast<size_t>(layout.word_bytes - 1 - bit / 8);
}

bool data_bit(const WordData& data, int bit, const WordLayout& layout) {
    return (data[data_byte(bit, layout)] >> (bit % 8)) & 1;
}

int parity(unsigned value) {
    return __builtin_parity(value);
}

}  // namespace

// ----------------------------------------------------------------------------
// Encode and decode
// ----------------------------------------------------------------------------

// The check bits below the overall parity bit are the XOR of the positions
// of all set data bits.
uint16_t ecc_encode(const WordData& data, const WordLayout& layout) {
    const Positions& table = positions();
    unsigned         low   = 0;
    int              ones  = 0;
    for (int bit = 0; bit < layout.data_bits(); ++bit) {
        if (data_bit(data, bit, layout)) {
            low ^= static_cast<unsigned>(table.of_data[static_cast<size_t>(bit)]);
            ones ^= 1;
        }
    }
    int overall = ones ^ parity(low);
    return static_cast<uint16_t>(low | (static_cast<unsigned>(overall) << (layout.check_bits - 1)));
}

EccStatus ecc_decode(const StoredWord& word, WordData& data, const WordLayout& layout) {
    data = word.data;

    int data_parity = 0;
    for (int i = 0; i < layout.word_bytes; ++i)
        data_parity ^= parity(word.data[static_cast<size_t>(i)]);

    unsigned overall_bit = 1u << (layout.check_bits - 1);
    unsigned syndrome    = (ecc_encode(word.data, layout) ^ word.check) & (overall_bit - 1);
    int      overall     = data_parity ^ parity(word.check & (2 * overall_bit - 1));

    if (syndrome == 0 && overall == 0)
        return EccStatus::clean;
    if (overall == 0)
        return EccStatus::uncorrectable;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0)
        return EccStatus::corrected;
    if (static_cast<int>(syndrome) >= layout.stored_bits())
        return EccStatus::uncorrectable;

    int bit = positions().data_at[syndrome];
    data[data_byte(bit, layout)] ^= static_cast<uint8_t>(1u << (bit % 8));
    return EccStatus::corrected;
}

// The data bits come first, then the check bits from bit 0 up.
void flip_stored_bit(StoredWord& word, int bit, const WordLayout& layout) {
    if (bit < layout.data_bits())
        word.data[data_byte(bit, layout)] ^= static_cast<uint8_t>(1u << (bit % 8));
    else
        word.check ^= static_cast<uint16_t>(1u << (bit - layout.data_bits()));
}

}  // namespace hvc
