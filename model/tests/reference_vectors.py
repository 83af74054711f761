#!/usr/bin/env python3
"""Reference vectors for the model tests"""

import math


def message_bits(words, count):
    return [(words[i // 32] >> (i % 32)) & 1 for i in range(count)]


def poly_mod(value, poly):
    degree = poly.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= poly << (value.bit_length() - 1 - degree)
    return value


# Compute the CRC by polynomial division, so that the literals in test_model.cpp do
# not depend on the shift register of the model.
def crc_by_division(bits, width, poly, preset):
    # Form (preset * x^n + M(x) * x^width) mod G, first bit at the top of M
    n = len(bits)
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    generator = (1 << width) | poly
    return poly_mod((preset << n) ^ (message << width), generator)


def pattern(count, multiplier):
    return [(multiplier * (w + 1)) & 0xFFFFFFFF for w in range(count)]


def ascii_bits(text):
    bits = []
    for byte in text.encode():
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return bits


def floor_shift(value, amount):
    return value >> amount


# Eight steps on the vector scaled by K with four fraction bits, as in the model
def cordic(x, y):
    if x == 0 and y == 0:
        return 0, 0, 0
    angles = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(8)]
    cx = (abs(x) * 39797 + 2048) >> 12
    cy = (abs(y) * 39797 + 2048) >> 12
    cz = 0
    for i in range(8):
        dx, dy = floor_shift(cy, i), floor_shift(cx, i)
        if cy >= 0:
            cx, cy, cz = cx + dx, cy - dy, cz + angles[i]
        else:
            cx, cy, cz = cx - dx, cy + dy, cz - angles[i]
    magnitude = min((cx + 8) >> 4, 4095)
    if x >= 0 and y >= 0:
        phase = cz
    elif x < 0 and y >= 0:
        phase = 32768 - cz
    elif x < 0:
        phase = 32768 + cz
    else:
        phase = 65536 - cz
    phase %= 65536
    return magnitude, phase, ((phase + 512) >> 10) % 64


def main():
    print("frame crc16, preset 0xFFFF, bits 0..495")
    frames = {
        "zero": [0] * 16,
        "ones": [0xFFFFFFFF] * 16,
        "pattern": pattern(16, 0x01234567),
    }
    for name, words in frames.items():
        value = crc_by_division(message_bits(words, 496), 16, 0x1021, 0xFFFF)
        print(f"  {name:8s} 0x{value:04X}")

    print("record crc8, preset 0xFF, bits 0..183")
    records = {
        "zero": [0] * 6,
        "ones": [0xFFFFFFFF] * 6,
        "pattern": pattern(6, 0x89ABCDEF),
    }
    for name, words in records.items():
        value = crc_by_division(message_bits(words, 184), 8, 0x07, 0xFF)
        print(f"  {name:8s} 0x{value:02X}")

    print("record crc8, preset 0x5A (layout 2), bits 0..183")
    for name, words in records.items():
        value = crc_by_division(message_bits(words, 184), 8, 0x07, 0x5A)
        print(f"  {name:8s} 0x{value:02X}")

    # Flagged empty record: only status[0] (R[180]) below the CRC, BCN 0
    print("flagged empty record, BCN 0, word 5 for layout 1 and 2")
    empty = [0, 0, 0, 0, 0, 1 << (180 - 160)]
    filler = [0, 0, 0, 0, 0, (1 << (180 - 160)) | (1 << (182 - 160))]
    for name, words in (("empty", empty), ("filler", filler)):
        for preset in (0xFF, 0x5A):
            value = crc_by_division(message_bits(words, 184), 8, 0x07, preset)
            print(f"  {name:8s} preset 0x{preset:02X} 0x{words[5] | value << 24:08X}")

    print("catalogue check strings, bytes MSB first")
    check = ascii_bits("123456789")
    print(f"  crc16 preset 0xFFFF 0x{crc_by_division(check, 16, 0x1021, 0xFFFF):04X}")
    print(f"  crc8 preset 0x00    0x{crc_by_division(check, 8, 0x07, 0x00):02X}")

    print("cordic x y -> magnitude phase angle")
    vectors = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000), (1000, 1000), (-1000, 1000),
               (-1000, -1000), (1000, -1000), (3000, -1), (-1, -1), (1, 0), (2896, 2896),
               (65536, 65536), (-65536, -65536), (-16384, 16382), (1234, -4321), (-2047, 77)]
    for x, y in vectors:
        magnitude, phase, angle = cordic(x, y)
        print(f"  {{{x}, {y}, {magnitude}, {phase}, {angle}}},")


if __name__ == "__main__":
    main()
