// Node frame
#include "merger_model.h"
#include "bits.h"

namespace merger {

namespace {

constexpr int bcn_low = 0;
constexpr int jet_low = 12;
constexpr int jet_width = 29;
constexpr int tower_low = 360;
constexpr int tower_stride = 41;
constexpr int forward_low = 442;
constexpr int forward_width = 13;
constexpr int spare_low = 494;
constexpr int crc_low = 496;
constexpr int crc_covered = 496;

}  // namespace

uint32_t pack_jet(const Jet& jet)
{
    return (jet.et1 & 0x1FFu) | (jet.et2 & 0x3FFu) << 9 | (jet.eta & 0x1Fu) << 19 | (jet.phi & 0x1Fu) << 24;
}

Jet unpack_jet(uint32_t bits)
{
    Jet jet;
    jet.et1 = bits & 0x1FFu;
    jet.et2 = (bits >> 9) & 0x3FFu;
    jet.eta = (bits >> 19) & 0x1Fu;
    jet.phi = (bits >> 24) & 0x1Fu;
    return jet;
}

FrameWords pack_frame(const Frame& frame)
{
    FrameWords words{};
    uint32_t* w = words.data();
    set_field(w, bcn_low, 12, frame.bcn);

    for (int j = 0; j < jet_count; ++j)
        set_field(w, jet_low + jet_width * j, jet_width, pack_jet(frame.jets[j]));

    for (int half = 0; half < 2; ++half) {
        int low = tower_low + tower_stride * half;
        set_field(w, low, 13, frame.towers[half].et);
        set_field(w, low + 13, 14, uint32_t(frame.towers[half].ex));
        set_field(w, low + 27, 14, uint32_t(frame.towers[half].ey));
    }

    for (int i = 0; i < 4; ++i)
        set_field(w, forward_low + forward_width * i, forward_width, uint32_t(frame.forward[i]));

    set_field(w, spare_low, 2, frame.spare);
    set_field(w, crc_low, 16, frame.crc);
    return words;
}

FrameWords encode_frame(const Frame& frame)
{
    FrameWords words = pack_frame(frame);
    set_field(words.data(), crc_low, 16, frame_crc(words));
    return words;
}

Frame unpack_frame(const FrameWords& words)
{
    const uint32_t* w = words.data();
    Frame frame;
    frame.bcn = get_field(w, bcn_low, 12);

    for (int j = 0; j < jet_count; ++j)
        frame.jets[j] = unpack_jet(get_field(w, jet_low + jet_width * j, jet_width));

    for (int half = 0; half < 2; ++half) {
        int low = tower_low + tower_stride * half;
        frame.towers[half].et = get_field(w, low, 13);
        frame.towers[half].ex = sign_extend(get_field(w, low + 13, 14), 14);
        frame.towers[half].ey = sign_extend(get_field(w, low + 27, 14), 14);
    }

    for (int i = 0; i < 4; ++i)
        frame.forward[i] = sign_extend(get_field(w, forward_low + forward_width * i, forward_width), forward_width);

    frame.spare = get_field(w, spare_low, 2);
    frame.crc = get_field(w, crc_low, 16);
    return frame;
}

uint16_t crc16_bits(const uint32_t* bits, int count, uint16_t preset)
{
    uint16_t crc = preset;
    for (int i = 0; i < count; ++i) {
        unsigned bit = (bits[i / 32] >> (i % 32)) & 1u;
        unsigned feedback = ((crc >> 15) & 1u) ^ bit;
        crc = uint16_t((crc << 1) ^ (feedback ? 0x1021u : 0u));
    }
    return crc;
}

uint8_t crc8_bits(const uint32_t* bits, int count, uint8_t preset)
{
    uint8_t crc = preset;
    for (int i = 0; i < count; ++i) {
        unsigned bit = (bits[i / 32] >> (i % 32)) & 1u;
        unsigned feedback = ((crc >> 7) & 1u) ^ bit;
        crc = uint8_t((crc << 1) ^ (feedback ? 0x07u : 0u));
    }
    return crc;
}

uint16_t frame_crc(const FrameWords& words)
{
    return crc16_bits(words.data(), crc_covered, 0xFFFF);
}

unsigned check_frame(const FrameWords& words)
{
    unsigned result = 0;
    if (frame_crc(words) != get_field(words.data(), crc_low, 16))
        result |= frame_crc_error;
    if (get_field(words.data(), bcn_low, 12) >= bcn_count)
        result |= frame_bcn_range;
    if (get_field(words.data(), spare_low, 2) != 0)
        result |= frame_spare_set;
    return result;
}

std::array<uint32_t, 16> frame_to_lines(const FrameWords& words)
{
    std::array<uint32_t, 16> lines{};
    for (int w = 0; w < frame_words; ++w) {
        for (int l = 0; l < 16; ++l) {
            lines[l] |= ((words[w] >> l) & 1u) << (2 * w);
            lines[l] |= ((words[w] >> (16 + l)) & 1u) << (2 * w + 1);
        }
    }
    return lines;
}

FrameWords lines_to_frame(const std::array<uint32_t, 16>& lines)
{
    FrameWords words{};
    for (int w = 0; w < frame_words; ++w) {
        for (int l = 0; l < 16; ++l) {
            words[w] |= ((lines[l] >> (2 * w)) & 1u) << l;
            words[w] |= ((lines[l] >> (2 * w + 1)) & 1u) << (16 + l);
        }
    }
    return words;
}

}  // namespace merger
