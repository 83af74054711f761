// Reference model unit tests
#include "../merger_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <functional>
#include <random>
#include <stdexcept>
#include <string>

using namespace merger;

namespace {

int failures_in_test = 0;

void check(bool condition, const std::string& message)
{
    if (!condition) {
        ++failures_in_test;
        if (failures_in_test <= 8)
            std::printf("    failed: %s\n", message.c_str());
    }
}

void check_equal(long long actual, long long expected, const std::string& message)
{
    check(actual == expected, message + " (got " + std::to_string(actual) + ", expected " +
                                  std::to_string(expected) + ")");
}

std::mt19937_64 generator(20240611);

uint32_t random_bits(int width)
{
    return uint32_t(generator() & ((uint64_t(1) << width) - 1));
}

int32_t random_signed(int width)
{
    int32_t value = int32_t(random_bits(width));
    return value >= (1 << (width - 1)) ? value - (1 << width) : value;
}

bool bit_at(const uint32_t* words, int bit)
{
    return (words[bit / 32] >> (bit % 32)) & 1u;
}

// Expect exactly the bits low..high set
void check_mask(const uint32_t* words, int total, int low, int high, const std::string& name)
{
    int wrong = 0;
    for (int bit = 0; bit < total; ++bit)
        if (bit_at(words, bit) != (bit >= low && bit <= high))
            ++wrong;
    check(wrong == 0, name + " occupies exactly bits " + std::to_string(high) + ":" + std::to_string(low) + " (" +
                          std::to_string(wrong) + " bits wrong)");
}

// Byte table CRC, stream bits reversed into MSB-first bytes
uint16_t crc16_table(const uint32_t* words, int bits)
{
    static uint16_t table[256];
    static bool ready = false;
    if (!ready) {
        for (int value = 0; value < 256; ++value) {
            uint16_t crc = uint16_t(value << 8);
            for (int i = 0; i < 8; ++i)
                crc = uint16_t((crc & 0x8000u) ? (crc << 1) ^ 0x1021u : crc << 1);
            table[value] = crc;
        }
        ready = true;
    }

    uint16_t crc = 0xFFFF;
    for (int byte = 0; byte < bits / 8; ++byte) {
        uint32_t stream = (words[byte / 4] >> (8 * (byte % 4))) & 0xFFu;
        uint32_t reversed = 0;
        for (int i = 0; i < 8; ++i)
            reversed |= ((stream >> i) & 1u) << (7 - i);
        crc = uint16_t((crc << 8) ^ table[((crc >> 8) ^ reversed) & 0xFFu]);
    }
    return crc;
}

// Linear CRC, preset term plus one column per set message bit
template <int Width>
uint32_t crc_linear(const uint32_t* words, int bits, uint32_t poly, uint32_t preset)
{
    const uint32_t top = 1u << (Width - 1);
    const uint32_t mask = (top << 1) - 1;
    auto times_x = [&](uint32_t value) { return ((value << 1) ^ ((value & top) ? poly : 0u)) & mask; };

    // Column of bit i is x^(bits-1-i) * x^Width mod G, preset term is preset * x^bits mod G
    std::vector<uint32_t> column(static_cast<size_t>(bits));
    uint32_t power = times_x(top);
    for (int i = bits - 1; i >= 0; --i) {
        column[size_t(i)] = power;
        power = times_x(power);
    }
    uint32_t result = preset;
    for (int i = 0; i < bits; ++i)
        result = times_x(result);
    for (int i = 0; i < bits; ++i)
        if (bit_at(words, i))
            result ^= column[size_t(i)];
    return result;
}

std::vector<uint32_t> pattern_words(int count, uint32_t multiplier)
{
    std::vector<uint32_t> words;
    for (int w = 0; w < count; ++w)
        words.push_back(multiplier * uint32_t(w + 1));
    return words;
}

Frame random_frame()
{
    Frame frame;
    frame.bcn = random_bits(12) % bcn_count;
    for (Jet& jet : frame.jets)
        jet = unpack_jet(random_bits(29));
    for (TowerSums& half : frame.towers) {
        half.et = random_bits(13);
        half.ex = random_signed(14);
        half.ey = random_signed(14);
    }
    return frame;
}

RecordWords random_record()
{
    RecordWords words;
    for (uint32_t& word : words)
        word = random_bits(32);
    return words;
}

// CRC

void test_crc_catalogue()
{
    const char* text = "123456789";
    uint32_t bits[3] = {};
    for (int byte = 0; byte < 9; ++byte)
        for (int i = 0; i < 8; ++i)
            if ((uint8_t(text[byte]) >> (7 - i)) & 1u)
                bits[(8 * byte + i) / 32] |= 1u << ((8 * byte + i) % 32);
    check_equal(crc16_bits(bits, 72, 0xFFFF), 0x29B1, "CRC-16/CCITT-FALSE check value");
    check_equal(crc8_bits(bits, 72, 0x00), 0xF4, "CRC-8/SMBUS check value");
}

void test_crc_literals()
{
    FrameWords frame{};
    check_equal(frame_crc(frame), 0xC9DB, "crc16 of zero frame");
    frame.fill(0xFFFFFFFFu);
    check_equal(frame_crc(frame), 0x388F, "crc16 of all-ones frame");
    std::vector<uint32_t> words = pattern_words(16, 0x01234567u);
    std::copy(words.begin(), words.end(), frame.begin());
    check_equal(frame_crc(frame), 0xD7F0, "crc16 of pattern frame");

    RecordWords record{};
    check_equal(record_crc(record), 0x88, "crc8 of zero record");
    record.fill(0xFFFFFFFFu);
    check_equal(record_crc(record), 0x6A, "crc8 of all-ones record");
    words = pattern_words(6, 0x89ABCDEFu);
    std::copy(words.begin(), words.end(), record.begin());
    check_equal(record_crc(record), 0x8B, "crc8 of pattern record");
}

void test_crc_cross_check()
{
    for (int trial = 0; trial < 2000; ++trial) {
        FrameWords frame;
        for (uint32_t& word : frame)
            word = random_bits(32);
        uint16_t serial = frame_crc(frame);
        check_equal(crc16_table(frame.data(), 496), serial, "crc16 table against bit-serial");
        check_equal(crc_linear<16>(frame.data(), 496, 0x1021, 0xFFFF), serial, "crc16 linear against bit-serial");

        RecordWords record = random_record();
        check_equal(crc_linear<8>(record.data(), 184, 0x07, 0xFF), record_crc(record),
                    "crc8 linear against bit-serial");
    }
}

void test_crc_single_bit_errors()
{
    FrameWords frame = encode_frame(random_frame());
    for (int bit = 0; bit < 512; ++bit) {
        FrameWords bad = frame;
        bad[size_t(bit / 32)] ^= 1u << (bit % 32);
        check((check_frame(bad) & frame_crc_error) != 0, "frame bit " + std::to_string(bit) + " flip detected");
    }

    RecordWords record = encode_record(unpack_record(random_record()));
    for (int bit = 0; bit < 192; ++bit) {
        RecordWords bad = record;
        bad[size_t(bit / 32)] ^= 1u << (bit % 32);
        check(!record_crc_ok(bad), "record bit " + std::to_string(bit) + " flip detected");
    }
}

// Frame

void test_frame_field_positions()
{
    Frame frame;
    frame.bcn = 0xFFF;
    check_mask(pack_frame(frame).data(), 512, 0, 11, "BCN");

    for (int j = 0; j < jet_count; ++j) {
        frame = Frame();
        frame.jets[j] = {511, 1023, 31, 31};
        int low = 12 + 29 * j;
        check_mask(pack_frame(frame).data(), 512, low, low + 28, "jet " + std::to_string(j));

        frame.jets[j] = {0, 0, 0, 31};
        check_mask(pack_frame(frame).data(), 512, low + 24, low + 28, "jet phi " + std::to_string(j));
        frame.jets[j] = {0, 1023, 0, 0};
        check_mask(pack_frame(frame).data(), 512, low + 9, low + 18, "jet Et2 " + std::to_string(j));
    }

    const int tower_bits[6][2] = {{360, 372}, {373, 386}, {387, 400}, {401, 413}, {414, 427}, {428, 441}};
    for (int field = 0; field < 6; ++field) {
        frame = Frame();
        TowerSums& half = frame.towers[size_t(field / 3)];
        if (field % 3 == 0)
            half.et = 8191;
        else if (field % 3 == 1)
            half.ex = -1;
        else
            half.ey = -1;
        check_mask(pack_frame(frame).data(), 512, tower_bits[field][0], tower_bits[field][1],
                   "tower field " + std::to_string(field));
    }

    for (int i = 0; i < 4; ++i) {
        frame = Frame();
        frame.forward[size_t(i)] = -1;
        check_mask(pack_frame(frame).data(), 512, 442 + 13 * i, 454 + 13 * i, "forward sum " + std::to_string(i));
    }

    frame = Frame();
    frame.spare = 3;
    check_mask(pack_frame(frame).data(), 512, 494, 495, "spare");
    frame = Frame();
    frame.crc = 0xFFFF;
    check_mask(pack_frame(frame).data(), 512, 496, 511, "CRC");
}

void check_round_trip(const Frame& frame, const std::string& name)
{
    FrameWords words = encode_frame(frame);
    Frame back = unpack_frame(words);
    check_equal(check_frame(words), 0, name + " passes the frame check");
    check_equal(back.bcn, frame.bcn, name + " BCN");
    for (int j = 0; j < jet_count; ++j)
        check_equal(pack_jet(back.jets[j]), pack_jet(frame.jets[j]), name + " jet " + std::to_string(j));
    for (int half = 0; half < 2; ++half) {
        check_equal(back.towers[half].et, frame.towers[half].et, name + " tower ET");
        check_equal(back.towers[half].ex, frame.towers[half].ex, name + " tower Ex");
        check_equal(back.towers[half].ey, frame.towers[half].ey, name + " tower Ey");
    }
    for (int i = 0; i < 4; ++i)
        check_equal(back.forward[i], frame.forward[i], name + " forward sum " + std::to_string(i));
    check_equal(back.crc, frame_crc(words), name + " CRC field");
}

void test_frame_extremes()
{
    const int32_t forward_values[] = {4095, -4096};
    const int32_t tower_values[] = {8191, -8192};
    const uint32_t bcn_values[] = {0, 3563};
    for (int32_t forward : forward_values) {
        for (int32_t tower : tower_values) {
            for (uint32_t bcn : bcn_values) {
                Frame frame;
                frame.bcn = bcn;
                for (Jet& jet : frame.jets)
                    jet = {511, 1023, 31, 31};
                for (TowerSums& half : frame.towers)
                    half = {8191, tower, -tower - 1};
                frame.forward = {forward, -forward - 1, forward, -forward - 1};
                check_round_trip(frame, "extreme frame");
            }
        }
    }

    for (int trial = 0; trial < 500; ++trial) {
        Frame frame = random_frame();
        for (int32_t& forward : frame.forward)
            forward = random_signed(13);
        check_round_trip(frame, "random frame");
    }
}

void test_frame_check()
{
    Frame frame = random_frame();
    frame.bcn = 3563;
    check_equal(check_frame(encode_frame(frame)), 0, "BCN 3563 accepted");
    frame.bcn = 3564;
    check_equal(check_frame(encode_frame(frame)), frame_bcn_range, "BCN 3564 rejected");
    frame.bcn = 4095;
    check_equal(check_frame(encode_frame(frame)), frame_bcn_range, "BCN 4095 rejected");

    frame.bcn = 100;
    frame.spare = 2;
    check_equal(check_frame(encode_frame(frame)), frame_spare_set, "spare bit rejected");

    frame.spare = 0;
    FrameWords words = encode_frame(frame);
    words[15] ^= 0x00010000u;
    check_equal(check_frame(words), frame_crc_error, "CRC field error");
}

void test_frame_lines()
{
    FrameWords words{};
    words[0] = 1u;
    words[1] = 1u << 31;
    std::array<uint32_t, 16> lines = frame_to_lines(words);
    check_equal(lines[0], 1, "word 0 bit 0 is line 0 first bit");
    check_equal(lines[15], 1u << 3, "word 1 bit 31 is line 15 fourth bit");

    for (int trial = 0; trial < 200; ++trial) {
        for (uint32_t& word : words)
            word = random_bits(32);
        check(lines_to_frame(frame_to_lines(words)) == words, "node line round trip");
    }
}

// Calibration

void test_calibration_edges()
{
    struct Case {
        uint32_t energy, factor, limit, expected;
        bool saturated;
    };
    const Case cases[] = {
        {1023, 128, 1023, 1023, false}, {1023, 129, 1023, 1023, true}, {512, 256, 1023, 1023, true},
        {511, 256, 1023, 1022, false},  {1023, 511, 1023, 1023, true}, {1023, 0, 1023, 0, false},
        {1, 64, 1023, 1, false},        {1, 63, 1023, 0, false},       {3, 64, 1023, 2, false},
        {511, 128, 511, 511, false},    {511, 129, 511, 511, true},    {256, 256, 511, 511, true},
        {255, 256, 511, 510, false},    {1, 511, 511, 4, false},       {0, 511, 511, 0, false},
    };
    for (const Case& c : cases) {
        bool saturated = false;
        uint32_t result = calibrate_energy(c.energy, c.factor, c.limit, saturated);
        std::string name = "calibrate " + std::to_string(c.energy) + " x " + std::to_string(c.factor);
        check_equal(result, c.expected, name);
        check_equal(saturated, c.saturated, name + " saturation");
    }

    // Exhaustive against the real-valued rule
    for (uint32_t energy = 0; energy < 1024; ++energy) {
        for (uint32_t factor = 0; factor < 512; factor += 7) {
            bool saturated = false;
            uint32_t result = calibrate_energy(energy, factor, 1023, saturated);
            uint32_t expected = uint32_t(std::floor(energy * factor / 128.0 + 0.5));
            if (expected > 1023) {
                check(saturated && result == 1023, "saturated product");
            } else {
                check(!saturated && result == expected, "rounded product");
            }
        }
    }
}

void test_calibration_table()
{
    CalibrationTable table;
    for (int half = 0; half < 2; ++half)
        for (int eta = 0; eta < 32; ++eta)
            check_equal(table.read(half, eta), 128 | 128 << 9, "identity default");

    table.write(1, 7, calibration_word(64, 256));
    check_equal(table.lookup(7), calibration_word(128, 128), "inactive half not used");
    table.select(1);
    check_equal(table.lookup(7), calibration_word(64, 256), "selected half used");

    Frame frame;
    frame.bcn = 42;
    frame.jets[0] = {300, 400, 7, 0};
    frame.jets[1] = {300, 400, 8, 0};
    RecordWords words = process_event(encode_frame(frame), 42, true, false, false, table);
    Record record = unpack_record(words);
    check_equal(record.jets[0].et1, 150, "factor1 64 halves Et1");
    check_equal(record.jets[0].et2, 800, "factor2 256 doubles Et2");
    check_equal(record.jets[1].et2, 400, "identity on another eta");

    table.write(1, 7, calibration_word(128, 300));
    record = unpack_record(process_event(encode_frame(frame), 42, true, false, false, table));
    check_equal(record.jets[0].et2, 938, "Et2 400 x 300/128");
    check(!record.overflow, "no overflow below the limit");
    table.write(1, 7, calibration_word(128, 400));
    record = unpack_record(process_event(encode_frame(frame), 42, true, false, false, table));
    check_equal(record.jets[0].et2, 1023, "Et2 saturates");
    check(record.overflow, "calibration saturation sets overflow");
    table.write(1, 7, calibration_word(256, 128));
    record = unpack_record(process_event(encode_frame(frame), 42, true, false, false, table));
    check_equal(record.jets[0].et1, 511, "Et1 saturates");
    check(record.overflow, "Et1 saturation sets overflow");

    table.reset();
    check_equal(table.active(), 0, "reset selects half 0");
    check_equal(table.read(1, 7), calibration_word(128, 128), "reset restores identity");
}

// Sort

std::array<int, leading_count> reference_leading(const std::array<uint32_t, jet_count>& et2)
{
    std::array<int, jet_count> order;
    for (int j = 0; j < jet_count; ++j)
        order[j] = j;
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return et2[a] > et2[b]; });
    return {order[0], order[1], order[2], order[3]};
}

void test_sort_ties()
{
    std::array<uint32_t, jet_count> et2;
    et2.fill(500);
    std::array<int, leading_count> leading = sort_leading(et2);
    check(leading == std::array<int, 4>{0, 1, 2, 3}, "all equal keeps input order");
    et2.fill(0);
    leading = sort_leading(et2);
    check(leading == std::array<int, 4>{0, 1, 2, 3}, "all zero keeps input order");

    // Put an equal pair above distinct lower energies at every pair of positions
    for (int i = 0; i < jet_count; ++i) {
        for (int j = i + 1; j < jet_count; ++j) {
            for (int k = 0; k < jet_count; ++k)
                et2[k] = uint32_t(100 + k);
            et2[i] = et2[j] = 900;
            leading = sort_leading(et2);
            std::string name = "pair " + std::to_string(i) + "," + std::to_string(j);
            check_equal(leading[0], i, name + " lower position first");
            check_equal(leading[1], j, name + " higher position second");
            check(leading == reference_leading(et2), name + " matches stable sort");

            // Equal pair below the leading four
            for (int k = 0; k < jet_count; ++k)
                et2[k] = uint32_t(1000 - k);
            et2[i] = et2[j] = 1;
            check(sort_leading(et2) == reference_leading(et2), name + " low pair matches stable sort");
        }
    }

    for (int trial = 0; trial < 20000; ++trial) {
        for (uint32_t& energy : et2)
            energy = random_bits(3) + (trial % 2 ? 1020 : 0);
        check(sort_leading(et2) == reference_leading(et2), "random ties match stable sort");
        std::array<int, jet_count> rank = sort_ranks(et2);
        std::array<int, jet_count> sorted = rank;
        std::sort(sorted.begin(), sorted.end());
        for (int j = 0; j < jet_count; ++j)
            check_equal(sorted[j], j, "ranks form a permutation");
    }
}

// Sums

Frame frame_with_energies(const std::array<uint32_t, jet_count>& et2, uint32_t et_a, uint32_t et_b)
{
    Frame frame;
    frame.bcn = 7;
    for (int j = 0; j < jet_count; ++j)
        frame.jets[j] = {0, et2[j], 0, uint32_t(8 * (j % 4))};
    frame.towers[0].et = et_a;
    frame.towers[1].et = et_b;
    return frame;
}

void test_sum_saturation()
{
    CalibrationTable table;
    std::array<uint32_t, jet_count> et2{};

    et2.fill(1023);
    Record record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 0, 0)), 7, true, false, false, table));
    check_equal(record.ht, 4095, "HT of twelve 1023 saturates");
    check(record.overflow, "HT saturation sets overflow");

    et2.fill(0);
    et2[0] = et2[1] = et2[2] = et2[3] = 1023;
    et2[4] = 3;
    record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 0, 0)), 7, true, false, false, table));
    check_equal(record.ht, 4095, "HT exactly 4095");
    check(!record.overflow, "HT 4095 is not an overflow");
    et2[4] = 4;
    record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 0, 0)), 7, true, false, false, table));
    check_equal(record.ht, 4095, "HT 4096 saturates");
    check(record.overflow, "HT 4096 sets overflow");

    et2.fill(0);
    record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 2000, 2095)), 7, true, false, false, table));
    check_equal(record.et, 4095, "ET exactly 4095");
    check(!record.overflow, "ET 4095 is not an overflow");
    record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 2000, 2096)), 7, true, false, false, table));
    check_equal(record.et, 4095, "ET 4096 saturates");
    check(record.overflow, "ET 4096 sets overflow");
    record = unpack_record(process_event(encode_frame(frame_with_energies(et2, 8191, 8191)), 7, true, false, false, table));
    check_equal(record.et, 4095, "ET of two 8191 saturates");
    check(record.overflow, "ET saturation sets overflow");
}

void test_vectors()
{
    for (uint32_t phi = 0; phi < 32; ++phi) {
        double angle = (phi + 0.5) * 2.0 * M_PI / 32.0;
        check_equal(jet_cos(phi), std::lround(2048.0 * std::cos(angle)), "cos table " + std::to_string(phi));
        check_equal(jet_sin(phi), std::lround(2048.0 * std::sin(angle)), "sin table " + std::to_string(phi));
    }

    std::array<Jet, jet_count> jets{};
    jets[0] = {0, 1000, 0, 0};
    Vector sum = jet_vector(jets);
    check_equal(sum.x, 995, "jet Ex at phi 0");
    check_equal(sum.y, 98, "jet Ey at phi 0");
    jets[0].phi = 16;
    sum = jet_vector(jets);
    check_equal(sum.x, -995, "jet Ex at phi 16");
    check_equal(sum.y, -98, "jet Ey at phi 16");

    // One rounding after the sum
    jets.fill({0, 1, 0, 7});
    sum = jet_vector(jets);
    check_equal(sum.x, (12 * 201 + 1024) >> 11, "twelve small jets round once");

    jets.fill({0, 1023, 0, 0});
    sum = jet_vector(jets);
    check_equal(sum.x, (12 * 1023 * 2038 + 1024) >> 11, "largest jet Ex");

    std::array<TowerSums, 2> towers{};
    towers[0] = {0, -8192, 8191};
    towers[1] = {0, -8192, 8191};
    sum = tower_vector(towers);
    check_equal(sum.x, -16384, "tower Ex lower limit");
    check_equal(sum.y, 16382, "tower Ey upper limit");

    Frame frame;
    frame.towers = towers;
    EventDetail detail;
    CalibrationTable table;
    process_event(encode_frame(frame), 0, true, false, false, table, &detail);
    check_equal(detail.tower_missing.x, 16384, "missing x is the negated sum");
    check_equal(detail.tower_missing.y, -16382, "missing y is the negated sum");
}

// CORDIC

void test_cordic_literals()
{
    struct Case {
        int32_t x, y;
        uint32_t magnitude, phase, angle;
    };
    // Literals from model/tests/reference_vectors.py, an independent script of the eight steps
    const Case cases[] = {
        {1000, 0, 1000, 73, 0},           {0, 1000, 1000, 16311, 16},       {-1000, 0, 1000, 32695, 32},
        {0, -1000, 1000, 49225, 48},      {1000, 1000, 1414, 8117, 8},      {-1000, 1000, 1414, 24651, 24},
        {-1000, -1000, 1414, 40885, 40},  {1000, -1000, 1414, 57419, 56},   {3000, -1, 3000, 65463, 0},
        {-1, -1, 2, 40723, 40},           {1, 0, 1, 65121, 0},              {2896, 2896, 4095, 8117, 8},
        {65536, 65536, 4095, 8117, 8},    {-65536, -65536, 4095, 40885, 40}, {-16384, 16382, 4095, 24501, 24},
        {1234, -4321, 4095, 51983, 51},   {-2047, 77, 2048, 32369, 32},
    };
    for (const Case& c : cases) {
        Polar polar = cordic(c.x, c.y);
        std::string name = "cordic (" + std::to_string(c.x) + ", " + std::to_string(c.y) + ")";
        check_equal(polar.magnitude, c.magnitude, name + " magnitude");
        check_equal(polar.phase, c.phase, name + " phase");
        check_equal(polar.angle, c.angle, name + " angle");
    }

    Polar zero = cordic(0, 0);
    check(zero.magnitude == 0 && zero.angle == 0 && !zero.saturated, "zero vector");
}

void test_cordic_sectors()
{
    // Sector centres at every 2pi/64 step
    for (int k = 0; k < 64; ++k) {
        double angle = k * 2.0 * M_PI / 64.0;
        for (double radius : {40.0, 700.0, 4000.0}) {
            int32_t x = int32_t(std::lround(radius * std::cos(angle)));
            int32_t y = int32_t(std::lround(radius * std::sin(angle)));
            Polar polar = cordic(x, y);
            check_equal(polar.angle, k, "sector " + std::to_string(k) + " radius " + std::to_string(int(radius)));
            check(std::abs(double(polar.magnitude) - std::hypot(x, y)) <= 1.5, "magnitude near hypot");
        }
    }

    // Quadrant boundaries on both sides of every axis
    const int32_t axis[][2] = {{500, 0},  {500, 1},  {500, -1}, {0, 500},   {1, 500},  {-1, 500},
                               {-500, 0}, {-500, 1}, {-500, -1}, {0, -500}, {1, -500}, {-1, -500}};
    const uint32_t expected[] = {0, 0, 0, 16, 16, 16, 32, 32, 32, 48, 48, 48};
    for (int i = 0; i < 12; ++i) {
        Polar polar = cordic(axis[i][0], axis[i][1]);
        check_equal(polar.angle, expected[i], "boundary (" + std::to_string(axis[i][0]) + ", " +
                                                   std::to_string(axis[i][1]) + ")");
        check(std::abs(double(polar.magnitude) - std::hypot(axis[i][0], axis[i][1])) <= 1.5, "boundary magnitude");
    }
}

void test_cordic_widths()
{
    // X and Y must fit 22-bit signed, Z 17-bit signed, at the largest inputs
    int64_t xy_peak = 0;
    int64_t z_peak = 0;
    for (int32_t x : {65536, -65536, 0, 1, 37000}) {
        for (int32_t y : {65536, -65536, 0, 1, -23000}) {
            Polar polar = cordic(x, y);
            xy_peak = std::max(xy_peak, polar.xy_peak);
            z_peak = std::max(z_peak, polar.z_peak);
            if (std::hypot(x, y) >= 4096.0)
                check(polar.saturated && polar.magnitude == 4095, "large vector saturates");
        }
    }
    for (int trial = 0; trial < 100000; ++trial) {
        Polar polar = cordic(int32_t(random_bits(18) % 131073) - 65536, int32_t(random_bits(18) % 131073) - 65536);
        xy_peak = std::max(xy_peak, polar.xy_peak);
        z_peak = std::max(z_peak, polar.z_peak);
    }
    check(xy_peak < (int64_t(1) << 21), "X and Y within 22-bit signed, peak " + std::to_string(xy_peak));
    check(z_peak < (int64_t(1) << 16), "Z within 17-bit signed, peak " + std::to_string(z_peak));

    Polar edge = cordic(4095, 0);
    check(!edge.saturated && edge.magnitude == 4095, "4095 on the axis does not saturate");
    edge = cordic(4096, 0);
    check(edge.saturated && edge.magnitude == 4095, "4096 on the axis saturates");
}

// Record and event

void test_record_fields()
{
    const int fields[][2] = {{116, 127}, {128, 139}, {140, 151}, {152, 157}, {158, 169}, {170, 175}, {176, 179},
                             {180, 180}, {181, 181}, {182, 182}, {183, 183}, {184, 191}};
    for (int field = 0; field < 12; ++field) {
        Record record;
        switch (field) {
        case 0: record.ht = 4095; break;
        case 1: record.et = 4095; break;
        case 2: record.tower_magnitude = 4095; break;
        case 3: record.tower_angle = 63; break;
        case 4: record.jet_magnitude = 4095; break;
        case 5: record.jet_angle = 63; break;
        case 6: record.bcn_low = 15; break;
        case 7: record.missing = true; break;
        case 8: record.overflow = true; break;
        case 9: record.busy = true; break;
        case 10: record.test = true; break;
        default: record.crc = 0xFF; break;
        }
        check_mask(pack_record(record).data(), 192, fields[field][0], fields[field][1],
                   "record field " + std::to_string(field));
    }
    for (int k = 0; k < leading_count; ++k) {
        Record record;
        record.jets[k] = {511, 1023, 31, 31};
        check_mask(pack_record(record).data(), 192, 29 * k, 29 * k + 28, "record jet " + std::to_string(k));
    }

    for (int trial = 0; trial < 500; ++trial) {
        RecordWords words = random_record();
        check(pack_record(unpack_record(words)) == words, "record round trip");
    }
}

void test_empty_record()
{
    CalibrationTable table;
    Frame frame = random_frame();
    frame.bcn = 1234;
    RecordWords words = process_event(encode_frame(frame), 1234, false, true, true, table);
    Record record = unpack_record(words);
    check(record_crc_ok(words), "empty record CRC valid");
    check(record.missing && !record.overflow && record.busy && record.test, "empty record status");
    check_equal(record.bcn_low, 1234 & 15, "empty record BCN");
    check(words == empty_record(1234, true, true), "empty record matches the helper");
    for (int bit = 0; bit < 176; ++bit)
        check(!bit_at(words.data(), bit), "empty record bit " + std::to_string(bit) + " is zero");
}

void test_event()
{
    CalibrationTable table;
    Frame frame;
    frame.bcn = 3563;
    frame.jets[0] = {10, 20, 1, 0};
    frame.jets[5] = {100, 300, 2, 8};
    frame.jets[6] = {50, 300, 3, 16};
    frame.jets[11] = {90, 900, 31, 31};
    frame.towers[0] = {100, 30, -40};
    frame.towers[1] = {200, -10, 0};
    EventDetail detail;
    RecordWords words = process_event(encode_frame(frame), 3563, true, false, false, table, &detail);
    Record record = unpack_record(words);

    check(record_crc_ok(words), "event record CRC");
    check_equal(pack_jet(record.jets[0]), pack_jet(frame.jets[11]), "leading jet");
    check_equal(pack_jet(record.jets[1]), pack_jet(frame.jets[5]), "second jet, tie by position");
    check_equal(pack_jet(record.jets[2]), pack_jet(frame.jets[6]), "third jet");
    check_equal(pack_jet(record.jets[3]), pack_jet(frame.jets[0]), "fourth jet");
    check_equal(record.ht, 1520, "HT");
    check_equal(record.et, 300, "ET");
    check_equal(detail.tower_missing.x, -20, "tower missing x");
    check_equal(detail.tower_missing.y, 40, "tower missing y");
    check_equal(record.tower_magnitude, 45, "tower magnitude");
    check_equal(record.tower_angle, 21, "tower angle");
    check_equal(record.bcn_low, 3563 & 15, "BCN low bits");
    check(!record.missing && !record.overflow && !record.busy && !record.test, "status clear");

    // Jet sum by hand, phi 8 and 16 point near +y and -x
    int64_t x = 20 * 2038 + 300 * -201 + 300 * -2038 + 900 * 2038;
    int64_t y = 20 * 201 + 300 * 2038 + 300 * -201 + 900 * -201;
    int32_t sum_x = int32_t(std::floor((double(x) + 1024.0) / 2048.0));
    int32_t sum_y = int32_t(std::floor((double(y) + 1024.0) / 2048.0));
    check_equal(detail.jet_missing.x, -sum_x, "jet missing x");
    check_equal(detail.jet_missing.y, -sum_y, "jet missing y");
    // Jet polar from an independent script of the scaled-table formula
    check_equal(record.jet_magnitude, 615, "jet magnitude");
    check_equal(record.jet_angle, 35, "jet angle");
}

// Link

void test_link_lanes()
{
    RecordWords record{};
    record[0] = 1u;
    record[5] = 1u << 31;
    LinkLanes lanes = serialize_record(record);
    check_equal(lanes[0], 1, "R[0] is the first bit of lane 0");
    check_equal(lanes[15], 1u << 11, "R[191] is the last bit of lane 15");
    check_equal(lanes[16], 0x03F, "clock lane six ones then six zeros");

    for (int trial = 0; trial < 500; ++trial) {
        record = random_record();
        RecordWords back;
        check(deserialize_record(serialize_record(record), back) && back == record, "lane round trip");
    }

    lanes = serialize_record(record);
    lanes[16] = 0x07E;
    RecordWords back;
    check(!deserialize_record(lanes, back), "shifted clock lane rejected");
}

void test_link_receiver()
{
    LinkReceiver receiver;
    std::vector<RecordWords> sent;
    std::vector<RecordWords> received;

    // Join an idle link mid-crossing, then send back-to-back records
    for (int t = 5; t < 36; ++t)
        receiver.push((t % 12) < 6 ? 0x10000u : 0u);
    for (int crossing = 0; crossing < 50; ++crossing) {
        RecordWords record = encode_record(unpack_record(random_record()));
        sent.push_back(record);
        LinkLanes lanes = serialize_record(record);
        for (int t = 0; t < lane_bits; ++t) {
            uint32_t bits = 0;
            for (int k = 0; k <= link_lanes; ++k)
                bits |= uint32_t((lanes[k] >> t) & 1u) << k;
            if (receiver.push(bits))
                received.push_back(receiver.record());
        }
    }
    check_equal(long(received.size()), 50, "every record received");
    check(std::equal(received.begin(), received.end(), sent.begin()), "records received in order");
}

// Datagrams

void test_readout_layout()
{
    ReadoutEvent event;
    event.event_counter = 0x01020304;
    event.restart_count = 0x0506;
    event.flags = readout_no_data | readout_test_pattern;
    event.bcn = 3563;
    event.orbit = 0xBEEF;
    for (int w = 0; w < frame_words; ++w)
        event.frame[w] = 0xA0000000u + uint32_t(w);
    for (int w = 0; w < record_words; ++w)
        event.record[w] = 0xC0000000u + uint32_t(w);

    std::vector<uint8_t> bytes = encode_readout(event);
    check_equal(long(bytes.size()), 104, "payload length");
    if (bytes.size() != 104)
        return;
    const uint8_t header[16] = {0x4D, 0x45, 0x01, 0x10, 0x01, 0x02, 0x03, 0x04,
                                0x05, 0x06, 0x00, 0x05, 0x0D, 0xEB, 0xBE, 0xEF};
    check(std::equal(header, header + 16, bytes.begin()), "header bytes");
    check(bytes[16] == 0xA0 && bytes[19] == 0x00 && bytes[79] == 0x0F, "frame words big-endian, word 0 first");
    check(bytes[80] == 0xC0 && bytes[83] == 0x00 && bytes[103] == 0x05, "record words, R[31:0] first");

    ReadoutEvent back;
    check(decode_readout(bytes.data(), bytes.size(), back), "readout decodes");
    check(back.frame == event.frame && back.record == event.record && back.bcn == 3563 &&
              back.orbit == 0xBEEF && back.flags == 5 && back.event_counter == 0x01020304,
          "readout round trip");
    check(!decode_readout(bytes.data(), 103, back), "short payload rejected");

    uint32_t words[26];
    check_equal(model_readout_datagram(event.event_counter, 0x0506, 5, 3563, 0xBEEF, event.frame.data(),
                                       event.record.data(), words),
                104, "C layer payload length");
    check_equal(words[0], 0x4D450110, "first FIFO word");
    check_equal(words[4], 0xA0000000, "frame word 0 in FIFO word 4");
    check_equal(words[25], 0xC0000005, "last FIFO word");
}

void test_register_datagrams()
{
    RegisterDatagram request;
    request.type = type_request;
    request.session = 0x1234;
    request.sequence = 0xFFFF;
    request.operations.push_back({operation_write, 0x002010, 0xDEADBEEF, 0});
    request.operations.push_back({operation_read, 0x00800C, 0, 0});
    std::vector<uint8_t> bytes = encode_register(request);
    const uint8_t expected[] = {0x4D, 0x52, 0x01, 0x02, 0x12, 0x34, 0xFF, 0xFF, 0x00, 0x02, 0x02, 0x00, 0x20,
                                0x10, 0xDE, 0xAD, 0xBE, 0xEF, 0x01, 0x00, 0x80, 0x0C, 0x00, 0x00, 0x00, 0x00};
    check(bytes.size() == sizeof(expected) && std::equal(bytes.begin(), bytes.end(), expected), "request bytes");

    RegisterDatagram back;
    check_equal(decode_register(bytes.data(), bytes.size(), back), decode_ok, "request decodes");
    check(back.operations.size() == 2 && back.operations[0].addr == 0x002010 && back.operations[0].data == 0xDEADBEEF &&
              back.sequence == 0xFFFF,
          "request round trip");
    check_equal(decode_register(bytes.data(), bytes.size() - 1, back), decode_length, "truncated request");
    check_equal(decode_register(bytes.data(), 7, back), decode_short, "short header");
    bytes[1] = 0x53;
    check_equal(decode_register(bytes.data(), bytes.size(), back), decode_magic, "wrong magic");

    RegisterDatagram response = request;
    response.type = type_response;
    response.operations[1].data = 0x00C0FFEE;
    response.operations[1].status = status_unit_in_reset;
    bytes = encode_register(response);
    check_equal(long(bytes.size()), 8 + 2 + 2 * 12, "response length");
    const uint8_t second[] = {0x01, 0x00, 0x80, 0x0C, 0x00, 0xC0, 0xFF, 0xEE, 0x01, 0x00, 0x00, 0x00};
    check(bytes.size() >= 34 && std::equal(second, second + 12, bytes.begin() + 22), "second response operation bytes");
    check_equal(decode_register(bytes.data(), bytes.size(), back), decode_ok, "response decodes");
    check(back.operations.size() == 2 && back.operations[1].status == status_unit_in_reset &&
              back.operations[1].data == 0x00C0FFEE,
          "response status and data");
    if (bytes.size() >= 34) {
        bytes[33] = 1;
        check_equal(decode_register(bytes.data(), bytes.size(), back), decode_padding, "response padding not zero");
    }

    RegisterDatagram reject;
    reject.type = type_reject;
    reject.reason = reject_old_sequence;
    bytes = encode_register(reject);
    check_equal(long(bytes.size()), 9, "reject length");
    if (bytes.size() != 9)
        return;
    check_equal(decode_register(bytes.data(), bytes.size(), back), decode_ok, "reject decodes");
    check_equal(back.reason, reject_old_sequence, "reject reason");
    bytes[3] = 0x55;
    check_equal(decode_register(bytes.data(), bytes.size(), back), decode_type, "unknown type");
}

void test_c_layer()
{
    uint32_t jets[12];
    for (int j = 0; j < 12; ++j)
        jets[j] = pack_jet({uint32_t(10 * j), uint32_t(50 * j), uint32_t(j), uint32_t(2 * j)});
    const int32_t towers[6] = {100, -5, 6, 200, 7, -8};
    const int32_t forward[4] = {4095, -4096, 1, -1};
    uint32_t frame[16];
    model_frame_pack(1000, jets, towers, forward, frame);
    check_equal(model_frame_check(frame), 0, "packed frame is good");

    int bcn = 0, spare = 0, crc = 0;
    uint32_t jets_back[12];
    int32_t towers_back[6], forward_back[4];
    model_frame_unpack(frame, &bcn, jets_back, towers_back, forward_back, &spare, &crc);
    check(bcn == 1000 && std::equal(jets, jets + 12, jets_back) && std::equal(towers, towers + 6, towers_back) &&
              std::equal(forward, forward + 4, forward_back) && crc == model_frame_crc(frame),
          "C layer unpack");

    uint32_t lines[16], frame_back[16];
    model_frame_to_lines(frame, lines);
    model_lines_to_frame(lines, frame_back);
    check(std::equal(frame, frame + 16, frame_back), "C layer lines");

    model_cal_reset();
    model_cal_write(1, 9, calibration_word(128, 256));
    model_cal_select(1);
    uint32_t record[6];
    model_process_event(frame, 1, 0, 0, record);
    CalibrationTable table;
    table.write(1, 9, calibration_word(128, 256));
    table.select(1);
    FrameWords words;
    std::copy(frame, frame + 16, words.begin());
    RecordWords expected = process_event(words, 1000, true, false, false, table);
    check(std::equal(record, record + 6, expected.begin()), "C layer event matches the C++ API");
    check_equal(model_record_check(record), 1, "C layer record check");
    model_cal_reset();

    uint32_t lanes[17], record_back[6];
    model_link_serialize(record, lanes);
    check_equal(model_link_deserialize(lanes, record_back), 0, "C layer lanes");
    check(std::equal(record, record + 6, record_back), "C layer lane round trip");

    uint32_t operations[6] = {0x02002010u, 0x12345678u, 0, 0x01008000u, 0, 0};
    uint8_t bytes[64];
    int length = model_register_encode(type_request, 7, 8, 2, operations, 0, bytes, 64);
    check_equal(length, 26, "C layer request length");
    int header[4], reason = 0;
    uint32_t operations_back[6];
    check_equal(model_register_decode(bytes, length, header, &reason, operations_back, 2), 2, "C layer decode");
    check(header[1] == type_request && header[2] == 7 && header[3] == 8 &&
              std::equal(operations, operations + 6, operations_back),
          "C layer request round trip");
}

// Record layout 2

void test_layout2_fields()
{
    const int fields[][2] = {{80, 91},   {92, 97},   {98, 109},  {110, 115}, {116, 127}, {128, 139},
                             {140, 151}, {152, 157}, {158, 169}, {170, 175}, {176, 179}, {180, 183}};
    for (int field = 0; field < 12; ++field) {
        Record record;
        switch (field) {
        case 0: record.excluded_tower_magnitude = 4095; break;
        case 1: record.excluded_tower_angle = 63; break;
        case 2: record.excluded_jet_magnitude = 4095; break;
        case 3: record.excluded_jet_angle = 63; break;
        case 4: record.ht = 4095; break;
        case 5: record.et = 4095; break;
        case 6: record.tower_magnitude = 4095; break;
        case 7: record.tower_angle = 63; break;
        case 8: record.jet_magnitude = 4095; break;
        case 9: record.jet_angle = 63; break;
        case 10: record.bcn_low = 15; break;
        default: record.missing = record.overflow = record.busy = record.test = true; break;
        }
        check_mask(pack_record(record, 2).data(), 192, fields[field][0], fields[field][1],
                   "layout 2 field " + std::to_string(field));
    }

    // Jets are 20 bits, Et1 has no place
    for (int k = 0; k < leading_count; ++k) {
        Record record;
        record.jets[k] = {511, 1023, 31, 31};
        check_mask(pack_record(record, 2).data(), 192, 20 * k, 20 * k + 19, "layout 2 jet " + std::to_string(k));
        record.jets[k] = {511, 1023, 0, 0};
        check_mask(pack_record(record, 2).data(), 192, 20 * k, 20 * k + 9, "layout 2 jet Et2 " + std::to_string(k));
        record.jets[k] = {511, 0, 31, 0};
        check_mask(pack_record(record, 2).data(), 192, 20 * k + 10, 20 * k + 14,
                   "layout 2 jet eta " + std::to_string(k));
        record.jets[k] = {511, 0, 0, 31};
        check_mask(pack_record(record, 2).data(), 192, 20 * k + 15, 20 * k + 19,
                   "layout 2 jet phi " + std::to_string(k));
    }

    // Excluded sums have no place in layout 1
    Record record;
    record.excluded_tower_magnitude = 4095;
    record.excluded_tower_angle = 63;
    record.excluded_jet_magnitude = 4095;
    record.excluded_jet_angle = 63;
    check(pack_record(record) == RecordWords{}, "layout 1 ignores the excluded sums");

    for (int trial = 0; trial < 500; ++trial) {
        RecordWords words = random_record();
        check(pack_record(unpack_record(words, 2), 2) == words, "layout 2 round trip");
        Record fields = unpack_record(words, 2);
        check_equal(fields.excluded_jet_angle, (words[3] >> 14) & 63u, "layout 2 excluded jet angle from R[115:110]");
        check_equal(fields.jets[1].phi, (words[1] >> 3) & 31u, "layout 2 jet 1 phi from R[39:35]");
    }
}

void test_layout2_crc()
{
    // Literals from model/tests/reference_vectors.py, by polynomial division
    RecordWords record{};
    check_equal(record_crc(record, 2), 0x8D, "layout 2 crc8 of zero record");
    record.fill(0xFFFFFFFFu);
    check_equal(record_crc(record, 2), 0x6F, "layout 2 crc8 of all-ones record");
    std::vector<uint32_t> words = pattern_words(6, 0x89ABCDEFu);
    std::copy(words.begin(), words.end(), record.begin());
    check_equal(record_crc(record, 2), 0x8E, "layout 2 crc8 of pattern record");

    RecordWords empty = empty_record(0, false, false, 2);
    check(empty == RecordWords{0, 0, 0, 0, 0, 0xB5100000u}, "layout 2 check value, word 5 B5100000");
    check_equal(record_crc(empty, 2), 0xB5, "layout 2 check value CRC");
    check(empty_record(0, false, false) == RecordWords{0, 0, 0, 0, 0, 0xB0100000u}, "layout 1 check value kept");

    // Every record fails the other layout's check
    for (int trial = 0; trial < 2000; ++trial) {
        RecordWords random = random_record();
        check_equal(crc_linear<8>(random.data(), 184, 0x07, 0x5A), record_crc(random, 2),
                    "layout 2 crc8 linear against bit-serial");
        RecordWords first = encode_record(unpack_record(random, 1), 1);
        RecordWords second = encode_record(unpack_record(random, 2), 2);
        check(record_crc_ok(first, 1) && !record_crc_ok(first, 2), "layout 1 record fails the layout 2 check");
        check(record_crc_ok(second, 2) && !record_crc_ok(second, 1), "layout 2 record fails the layout 1 check");
    }
    for (uint32_t bcn = 0; bcn < 16; ++bcn) {
        for (int flags = 0; flags < 4; ++flags) {
            bool test = flags & 1;
            bool busy = flags & 2;
            check(!record_crc_ok(empty_record(bcn, test, busy, 1), 2), "layout 1 empty record fails layout 2");
            check(!record_crc_ok(empty_record(bcn, test, busy, 2), 1), "layout 2 empty record fails layout 1");
        }
    }

    RecordWords sent = encode_record(unpack_record(random_record(), 2), 2);
    for (int bit = 0; bit < 192; ++bit) {
        RecordWords bad = sent;
        bad[size_t(bit / 32)] ^= 1u << (bit % 32);
        check(!record_crc_ok(bad, 2), "layout 2 record bit " + std::to_string(bit) + " flip detected");
    }
}

void test_layout2_empty_record()
{
    CalibrationTable table;
    Frame frame = random_frame();
    frame.bcn = 1234;
    frame.forward = {4095, -4096, 4095, -4096};
    RecordWords words = process_event(encode_frame(frame), 1234, false, true, true, table, nullptr, 2);
    Record record = unpack_record(words, 2);
    check(record_crc_ok(words, 2), "layout 2 empty record CRC valid");
    check(record.missing && !record.overflow && record.busy && record.test, "layout 2 empty record status");
    check_equal(record.bcn_low, 1234 & 15, "layout 2 empty record BCN");
    check(words == empty_record(1234, true, true, 2), "layout 2 empty record matches the helper");
    for (int bit = 0; bit < 176; ++bit)
        check(!bit_at(words.data(), bit), "layout 2 empty record bit " + std::to_string(bit) + " is zero");

    // Link filler, BCN bits 0 and busy
    check(empty_record(0, false, true, 1) == RecordWords{0, 0, 0, 0, 0, 0xBE500000u}, "layout 1 filler");
    check(empty_record(0, false, true, 2) == RecordWords{0, 0, 0, 0, 0, 0xBB500000u}, "layout 2 filler");

    bool thrown = false;
    try {
        empty_record(0, false, false, 0);
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    check(thrown, "layout 0 refused");
}

Frame frame_with_forward(int32_t ex, int32_t ey, const std::array<int32_t, 4>& forward)
{
    Frame frame;
    frame.bcn = 9;
    frame.towers[0] = {0, ex, ey};
    frame.towers[1] = {0, ex, ey};
    frame.forward = forward;
    return frame;
}

// Split an excluded component (up to 24574) into tower and forward fields within their ranges
void split_excluded(int32_t total, int32_t& tower_a, int32_t& tower_b, int32_t& forward_a, int32_t& forward_b)
{
    tower_a = std::clamp(total, -8192, 8191);
    int32_t rest = total - tower_a;
    tower_b = std::clamp(rest, -8192, 8191);
    rest -= tower_b;
    forward_a = -std::clamp(rest, -4095, 4096);
    forward_b = -(rest + forward_a);
}

void test_excluded_tower_sum()
{
    CalibrationTable table;
    EventDetail detail;

    // No forward energy, the excluded sum is the full sum
    for (int trial = 0; trial < 500; ++trial) {
        Frame frame = random_frame();
        Record record = unpack_record(process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2), 2);
        check(detail.excluded_tower_missing.x == detail.tower_missing.x &&
                  detail.excluded_tower_missing.y == detail.tower_missing.y,
              "no forward energy, excluded vector is the full vector");
        check(record.excluded_tower_magnitude == record.tower_magnitude &&
                  record.excluded_tower_angle == record.tower_angle,
              "no forward energy, excluded tower fields equal the full ones");
    }

    // Every tower forward, nothing left
    Frame frame = frame_with_forward(1000, -3000, {1000, -3000, 1000, -3000});
    Record record = unpack_record(process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2), 2);
    check(detail.excluded_tower_missing.x == 0 && detail.excluded_tower_missing.y == 0, "all forward, zero vector");
    check(record.excluded_tower_magnitude == 0 && record.excluded_tower_angle == 0, "all forward, zero fields");
    check_equal(record.tower_magnitude, 4095, "all forward, full sum kept");

    // One forward field at a time moves only its own component
    const char* names[4] = {"fExA", "fEyA", "fExB", "fEyB"};
    for (int i = 0; i < 4; ++i) {
        std::array<int32_t, 4> forward{};
        forward[size_t(i)] = 300;
        frame = random_frame();
        frame.forward = forward;
        process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2);
        bool is_x = i == forward_ex_a || i == forward_ex_b;
        check_equal(detail.excluded_tower_missing.x - detail.tower_missing.x, is_x ? 300 : 0,
                    std::string(names[i]) + " on x");
        check_equal(detail.excluded_tower_missing.y - detail.tower_missing.y, is_x ? 0 : 300,
                    std::string(names[i]) + " on y");
        Polar expected = cordic(detail.excluded_tower_missing.x, detail.excluded_tower_missing.y);
        check(detail.excluded_tower_polar.magnitude == expected.magnitude &&
                  detail.excluded_tower_polar.angle == expected.angle,
              std::string(names[i]) + " goes through the tower CORDIC");
    }

    // Signed differences, forward energy toward -x leaves a missing vector toward -x
    frame = frame_with_forward(0, 0, {-100, 0, -200, 0});
    record = unpack_record(process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2), 2);
    check_equal(detail.excluded_tower_missing.x, -300, "excluded missing x is -(Ex - fEx)");
    check_equal(record.excluded_tower_magnitude, 300, "excluded magnitude 300");
    check_equal(record.excluded_tower_angle, 32, "excluded angle along -x");
}

void test_excluded_tower_widest()
{
    CalibrationTable table;
    struct Corner {
        int32_t tower, forward, missing;
        uint32_t angle;
    };
    const Corner corners[] = {{-8192, 4095, 24574, 8}, {8191, -4096, -24574, 40}};
    for (const Corner& corner : corners) {
        Frame frame = frame_with_forward(corner.tower, corner.tower,
                                         {corner.forward, corner.forward, corner.forward, corner.forward});
        EventDetail detail;
        RecordWords words = process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2);
        Record record = unpack_record(words, 2);
        std::string name = "corner " + std::to_string(corner.missing);
        check_equal(detail.excluded_tower_missing.x, corner.missing, name + " missing x");
        check_equal(detail.excluded_tower_missing.y, corner.missing, name + " missing y");
        check_equal(record.excluded_tower_magnitude, 4095, name + " magnitude saturates");
        check_equal(record.excluded_tower_angle, corner.angle, name + " angle");
        check(detail.excluded_tower_polar.saturated && record.overflow, name + " sets overflow");

        // X0 = (24574 * 39797 + 2048) >> 12 = 238763, and X must stay within 21 bits signed
        check(detail.excluded_tower_polar.xy_peak >= 238763, name + " peak at least X0");
        check(detail.excluded_tower_polar.xy_peak < (int64_t(1) << 20),
              name + " X within 21 bits signed, peak " + std::to_string(detail.excluded_tower_polar.xy_peak));
    }

    // Every sector centre on the widest ring
    for (int k = 0; k < 64; ++k) {
        double angle = k * 2.0 * M_PI / 64.0;
        int32_t x = int32_t(std::lround(24574.0 * std::cos(angle)));
        int32_t y = int32_t(std::lround(24574.0 * std::sin(angle)));
        std::array<TowerSums, 2> towers{};
        std::array<int32_t, 4> forward{};
        split_excluded(-x, towers[0].ex, towers[1].ex, forward[forward_ex_a], forward[forward_ex_b]);
        split_excluded(-y, towers[0].ey, towers[1].ey, forward[forward_ey_a], forward[forward_ey_b]);
        Vector excluded = excluded_tower_vector(towers, forward);
        check(excluded.x == -x && excluded.y == -y, "ring vector " + std::to_string(k) + " built");
        Polar polar = cordic(-excluded.x, -excluded.y);
        check_equal(polar.angle, k, "ring sector " + std::to_string(k));
        check(polar.xy_peak < (int64_t(1) << 20), "ring sector X within 21 bits signed");
    }
}

std::array<Jet, jet_count> jets_in_bins(const std::array<uint32_t, jet_count>& eta)
{
    std::array<Jet, jet_count> jets{};
    for (int j = 0; j < jet_count; ++j)
        jets[j] = {0, uint32_t(100 + 50 * j), eta[j], uint32_t((7 * j) % 32)};
    return jets;
}

// A jet magnitude saturates only when HT does. The longest entry of the gain-scaled table,
// (19803, 1950), bounds every jet term, so for HT up to 4095 the CORDIC input lies in a disk
// whose outer ring is tried point by point. Four jets of 1023 and one of 4 on one bin then
// saturate.
void test_jet_magnitude_bound(uint32_t ht_limit)
{
    const double radius = (std::hypot(19803.0, 1950.0) * double(ht_limit) + 1024.0 * std::sqrt(2.0)) / 2048.0;
    const int64_t outer = int64_t(std::ceil(radius));
    uint32_t largest = 0;
    int64_t tried = 0;
    for (int64_t x = 0; x <= outer; ++x) {
        double inner = std::max(radius - 400.0, 0.0);
        int64_t low = double(x) < inner ? int64_t(std::floor(std::sqrt(inner * inner - double(x * x)))) : 0;
        if (double(x * x) > radius * radius)
            break;
        int64_t high = int64_t(std::floor(std::sqrt(radius * radius - double(x * x))));
        for (int64_t y = low; y <= high; ++y) {
            Polar polar = cordic_folded(x, y, false, false);
            largest = std::max(largest, polar.saturated ? 4096u : polar.magnitude);
            ++tried;
        }
    }
    std::printf("  %lld CORDIC inputs in the outer ring of the disk of radius %.1f for HT %u, largest magnitude %u\n",
                static_cast<long long>(tried), radius, ht_limit, largest);
    check(largest <= 4095, "no jet magnitude saturates while HT is " + std::to_string(ht_limit) + " or less");

    for (uint32_t phi = 0; phi < 32; ++phi) {
        std::array<Jet, jet_count> jets{};
        for (int j = 0; j < 5; ++j)
            jets[size_t(j)] = {0, j < 4 ? 1023u : 4u, 0, phi};
        check(jet_polar(jets).saturated, "HT 4096 on phi bin " + std::to_string(phi) + " saturates");
        jets[4].et2 = 3;
        check(!jet_polar(jets).saturated, "HT 4095 on phi bin " + std::to_string(phi) + " does not saturate");
    }
}

void test_jet_magnitude_below_ht()
{
    test_jet_magnitude_bound(4095);
}

void test_excluded_jet_sum()
{
    std::array<uint32_t, jet_count> eta;
    for (int j = 0; j < jet_count; ++j)
        eta[j] = uint32_t(4 + 2 * j);
    std::array<Jet, jet_count> jets = jets_in_bins(eta);

    // No jet forward
    Polar full = jet_polar(jets);
    Polar excluded = jet_polar(jets, forward_eta_reset);
    check(full.magnitude == excluded.magnitude && full.angle == excluded.angle && full.phase == excluded.phase,
          "no jet forward, excluded equals full");
    check(jet_vector(jets, forward_eta_reset).x == jet_vector(jets).x, "no jet forward, same unscaled vector");

    // Every jet forward
    excluded = jet_polar(jets, 0xFFFFFFFFu);
    check(excluded.magnitude == 0 && excluded.angle == 0 && !excluded.saturated, "every jet forward, zero");
    Vector zero = jet_vector(jets, 0xFFFFFFFFu);
    check(zero.x == 0 && zero.y == 0, "every jet forward, zero unscaled vector");

    // One bin forward at a time, compared with the jet removed
    for (uint32_t bin = 0; bin < 32; ++bin) {
        std::array<Jet, jet_count> removed = jets;
        for (Jet& jet : removed)
            if (jet.eta == bin)
                jet.et2 = 0;
        Polar expected = jet_polar(removed);
        Polar actual = jet_polar(jets, 1u << bin);
        check(actual.magnitude == expected.magnitude && actual.phase == expected.phase,
              "bin " + std::to_string(bin) + " forward");
    }

    // Through the core with the reset mask, bins 0..3 and 28..31 forward
    CalibrationTable table;
    Frame frame;
    frame.bcn = 5;
    frame.jets[0] = {0, 500, 2, 0};
    frame.jets[1] = {0, 400, 29, 8};
    frame.jets[2] = {0, 300, 15, 16};
    frame.jets[3] = {0, 200, 4, 24};
    EventDetail detail;
    Record record = unpack_record(process_event(encode_frame(frame), 5, true, false, false, table, &detail, 2), 2);
    std::array<Jet, jet_count> central{};
    central[2] = frame.jets[2];
    central[3] = frame.jets[3];
    Polar expected = jet_polar(central);
    check(record.excluded_jet_magnitude == expected.magnitude && record.excluded_jet_angle == expected.angle,
          "reset mask leaves out eta 2 and 29");
    check(detail.forward_jet[0] && detail.forward_jet[1] && !detail.forward_jet[2] && !detail.forward_jet[3],
          "forward flags of the jets");
    check_equal(record.ht, 1400, "HT keeps every jet");
    check(record.jet_magnitude == jet_polar(frame.jets).magnitude, "full jet sum keeps every jet");
    check_equal(record.jets[0].et2, 500, "forward jet still leads");

    record = unpack_record(process_event(encode_frame(frame), 5, true, false, false, table, nullptr, 2, 0), 2);
    check(record.excluded_jet_magnitude == record.jet_magnitude && record.excluded_jet_angle == record.jet_angle,
          "mask 0, excluded equals full through the core");
}

void test_layout2_overflow()
{
    CalibrationTable table;

    // Forward fields at either end of their range, with both tower magnitudes near 2048
    for (int i = 0; i < 4; ++i) {
        for (int32_t value : {-4096, 4095, -4095, 4094}) {
            std::array<int32_t, 4> forward{};
            forward[size_t(i)] = value;
            int32_t half = value / 2;
            bool is_x = i == forward_ex_a || i == forward_ex_b;
            Frame frame = frame_with_forward(0, 0, forward);
            frame.towers[0] = {0, is_x ? half : 0, is_x ? 0 : half};
            frame.towers[1] = {};
            FrameWords words = encode_frame(frame);
            bool limit = value == -4096 || value == 4095;
            std::string name = "forward " + std::to_string(i) + " at " + std::to_string(value);
            check_equal(unpack_record(process_event(words, 9, true, false, false, table, nullptr, 2), 2).overflow,
                        limit, name + ", layout 2");
            check_equal(unpack_record(process_event(words, 9, true, false, false, table, nullptr, 1), 1).overflow, 0,
                        name + ", layout 1");
        }
    }

    // Excluded tower magnitude alone saturates
    Frame frame = frame_with_forward(0, 0, {2500, 0, 2500, 0});
    FrameWords words = encode_frame(frame);
    Record record = unpack_record(process_event(words, 9, true, false, false, table, nullptr, 2), 2);
    check(record.overflow && record.excluded_tower_magnitude == 4095 && record.tower_magnitude == 0,
          "excluded tower saturation sets overflow in layout 2");
    check(!unpack_record(process_event(words, 9, true, false, false, table), 1).overflow,
          "excluded tower saturation ignored in layout 1");
    frame = frame_with_forward(0, 0, {2047, 0, 2047, 0});
    record = unpack_record(process_event(encode_frame(frame), 9, true, false, false, table, nullptr, 2), 2);
    check(!record.overflow && record.excluded_tower_magnitude == 4094, "excluded tower 4094 is no overflow");

    // Excluded jet saturation, the forward jets cancel the full sum. HT always saturates with
    // it, because no jet magnitude can exceed HT.
    frame = Frame();
    frame.bcn = 9;
    for (int j = 0; j < 5; ++j) {
        frame.jets[size_t(j)] = {0, 1023, 10, 0};
        frame.jets[size_t(j + 5)] = {0, 1023, 0, 16};
    }
    EventDetail detail;
    record = unpack_record(process_event(encode_frame(frame), 9, true, false, false, table, &detail, 2), 2);
    check(detail.excluded_jet_polar.saturated && record.excluded_jet_magnitude == 4095, "excluded jet saturates");
    check(!detail.jet_polar.saturated && record.jet_magnitude == 0, "full jet sum cancels");
    check(record.overflow, "excluded jet saturation with overflow");
}

void test_layout2_event()
{
    CalibrationTable table;
    for (int trial = 0; trial < 300; ++trial) {
        Frame frame = random_frame();
        for (int32_t& forward : frame.forward)
            forward = random_signed(13);
        uint32_t mask = random_bits(32);
        FrameWords words = encode_frame(frame);
        EventDetail detail;
        RecordWords first = process_event(words, frame.bcn, true, false, true, table, nullptr, 1, mask);
        RecordWords second = process_event(words, frame.bcn, true, false, true, table, &detail, 2, mask);
        Record one = unpack_record(first, 1);
        Record two = unpack_record(second, 2);
        check(first == process_event(words, frame.bcn, true, false, true, table), "layout 1 ignores the mask");
        check(record_crc_ok(second, 2), "layout 2 event CRC");
        for (int k = 0; k < leading_count; ++k)
            check(one.jets[k].et2 == two.jets[k].et2 && one.jets[k].eta == two.jets[k].eta &&
                      one.jets[k].phi == two.jets[k].phi && two.jets[k].et1 == 0,
                  "same leading jets, Et1 dropped");
        check(one.ht == two.ht && one.et == two.et && one.tower_magnitude == two.tower_magnitude &&
                  one.tower_angle == two.tower_angle && one.jet_magnitude == two.jet_magnitude &&
                  one.jet_angle == two.jet_angle && one.bcn_low == two.bcn_low && one.busy == two.busy,
              "common fields agree between layouts");
        bool extra = detail.forward_saturated || detail.excluded_tower_polar.saturated ||
                     detail.excluded_jet_polar.saturated;
        check_equal(two.overflow, one.overflow || extra, "layout 2 overflow adds the excluded terms");
        check(two.excluded_tower_magnitude == detail.excluded_tower_polar.magnitude &&
                  two.excluded_jet_angle == detail.excluded_jet_polar.angle,
              "excluded fields from the detail");
    }
}

void test_c_layer_layout()
{
    Frame frame = random_frame();
    frame.forward = {-4096, 12, 300, -7};
    frame.jets[3].eta = 30;
    FrameWords words = encode_frame(frame);
    CalibrationTable table;
    model_cal_reset();

    uint32_t record[6];
    model_process_layout(words.data(), 17, 1, 1, 0, 2, 0x80000001u, record);
    RecordWords expected = process_event(words, 17, true, true, false, table, nullptr, 2, 0x80000001u);
    check(std::equal(record, record + 6, expected.begin()), "C layer layout 2 event matches the C++ API");
    check_equal(model_record_check_layout(record, 2), 1, "C layer layout 2 check");
    check_equal(model_record_check_layout(record, 1), 0, "C layer layout 2 record fails layout 1");
    check_equal(model_record_crc_layout(record, 2), record[5] >> 24, "C layer layout 2 CRC");
    check_equal(model_record_check(record), 0, "layout 1 check refuses a layout 2 record");

    uint32_t first[6];
    model_process_crossing(words.data(), 17, 1, 1, 0, first);
    model_process_layout(words.data(), 17, 1, 1, 0, 1, 0x80000001u, record);
    check(std::equal(record, record + 6, first), "C layer layout 1 equals model_process_crossing");
    check_equal(model_record_crc_layout(record, 1), model_record_crc(record), "layout 1 CRC unchanged");

    model_process_layout(words.data(), 17, 0, 0, 1, 2, forward_eta_reset, record);
    RecordWords empty = empty_record(17, false, true, 2);
    check(std::equal(record, record + 6, empty.begin()), "C layer layout 2 failed frame");
    model_record_empty_layout(0, 0, 0, 2, record);
    check(record[5] == 0xB5100000u && record[0] == 0, "C layer layout 2 check value");
    model_record_empty_layout(0, 0, 1, 1, record);
    check(record[5] == 0xBE500000u, "C layer layout 1 filler");

    // Readout flag bit 3 carries the layout
    uint32_t datagram[26], frame_back[16], record_back[6], counter = 0;
    int restart = 0, flags = 0, bcn = 0, orbit = 0;
    model_readout_datagram(3, 1, readout_layout2 | readout_test_pattern, 17, 4, words.data(), expected.data(),
                           datagram);
    check_equal(datagram[2] & 0xFFFFu, 0x000C, "flags word carries bit 3");
    check_equal(model_readout_decode(datagram, &counter, &restart, &flags, &bcn, &orbit, frame_back, record_back), 0,
                "C layer readout decode");
    check_equal(flags, readout_layout2 | readout_test_pattern, "flags bit 3 decoded");
    check(std::equal(record_back, record_back + 6, expected.begin()), "layout 2 record carried as sent");
}

struct Test {
    const char* name;
    std::function<void()> run;
};

}  // namespace

int main()
{
    const Test tests[] = {
        {"crc catalogue", test_crc_catalogue},
        {"crc literals", test_crc_literals},
        {"crc cross check", test_crc_cross_check},
        {"crc single bit errors", test_crc_single_bit_errors},
        {"frame field positions", test_frame_field_positions},
        {"frame extremes", test_frame_extremes},
        {"frame check", test_frame_check},
        {"frame lines", test_frame_lines},
        {"calibration edges", test_calibration_edges},
        {"calibration table", test_calibration_table},
        {"sort ties", test_sort_ties},
        {"sum saturation", test_sum_saturation},
        {"vectors", test_vectors},
        {"cordic literals", test_cordic_literals},
        {"cordic sectors", test_cordic_sectors},
        {"cordic widths", test_cordic_widths},
        {"record fields", test_record_fields},
        {"empty record", test_empty_record},
        {"event", test_event},
        {"link lanes", test_link_lanes},
        {"link receiver", test_link_receiver},
        {"readout layout", test_readout_layout},
        {"register datagrams", test_register_datagrams},
        {"c layer", test_c_layer},
        {"layout 2 fields", test_layout2_fields},
        {"layout 2 crc", test_layout2_crc},
        {"layout 2 empty record", test_layout2_empty_record},
        {"excluded tower sum", test_excluded_tower_sum},
        {"excluded tower widest", test_excluded_tower_widest},
        {"excluded jet sum", test_excluded_jet_sum},
        {"jet magnitude below HT", test_jet_magnitude_below_ht},
        {"layout 2 overflow", test_layout2_overflow},
        {"layout 2 event", test_layout2_event},
        {"c layer layout", test_c_layer_layout},
    };

    int passed = 0;
    int failed = 0;
    for (const Test& test : tests) {
        std::printf("running %s\n", test.name);
        std::fflush(stdout);
        failures_in_test = 0;
        test.run();
        if (failures_in_test == 0) {
            ++passed;
            std::printf("  ok\n");
        } else {
            ++failed;
            std::printf("  FAILED (%d checks)\n", failures_in_test);
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
