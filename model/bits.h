// Bit field access
#ifndef MERGER_BITS_H
#define MERGER_BITS_H

#include <stdint.h>

namespace merger {

inline uint32_t get_field(const uint32_t* words, int low, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1u) << i;
    }
    return uint32_t(value);
}

inline void set_field(uint32_t* words, int low, int width, uint32_t value)
{
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1u)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

inline int32_t sign_extend(uint32_t value, int width)
{
    uint32_t sign = 1u << (width - 1);
    uint32_t masked = value & ((sign << 1) - 1);
    return int32_t(masked ^ sign) - int32_t(sign);
}

}  // namespace merger

#endif
