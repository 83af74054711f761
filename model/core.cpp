// Core arithmetic and output record
#include "merger_model.h"
#include "bits.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace merger {

namespace {

const int32_t cos_table[32] = {
    2038,  1960,  1806,  1583,  1299,  965,   595,   201,   -201,  -595,  -965,
    -1299, -1583, -1806, -1960, -2038, -2038, -1960, -1806, -1583, -1299, -965,
    -595,  -201,  201,   595,   965,   1299,  1583,  1806,  1960,  2038,
};

const int32_t sin_table[32] = {
    201,   595,   965,   1299,  1583,  1806,  1960,  2038,  2038,  1960,  1806,
    1583,  1299,  965,   595,   201,   -201,  -595,  -965,  -1299, -1583, -1806,
    -1960, -2038, -2038, -1960, -1806, -1583, -1299, -965,  -595,  -201,
};

// Cos and sin scaled by the CORDIC gain compensation K = 0.6072529350, 15 fractional bits
const int32_t cos_gain_table[32] = {
    19803,  19042,  17549,  15382,  12623,  9380,   5776,   1950,   -1950,  -5776,  -9380,
    -12623, -15382, -17549, -19042, -19803, -19803, -19042, -17549, -15382, -12623, -9380,
    -5776,  -1950,  1950,   5776,   9380,   12623,  15382,  17549,  19042,  19803,
};

const int32_t sin_gain_table[32] = {
    1950,   5776,   9380,   12623,  15382,  17549,  19042,  19803,  19803,  19042,  17549,
    15382,  12623,  9380,   5776,   1950,   -1950,  -5776,  -9380,  -12623, -15382, -17549,
    -19042, -19803, -19803, -19042, -17549, -15382, -12623, -9380,  -5776,  -1950,
};

constexpr int cordic_steps = 8;
const int64_t angle_table[cordic_steps] = {8192, 4836, 2555, 1297, 651, 326, 163, 81};

constexpr int64_t gain_compensation = 39797;
constexpr uint32_t sum_limit = 4095;
constexpr uint32_t magnitude_limit = 4095;

// Shift right rounding toward minus infinity, as the RTL does
int64_t shift_right(int64_t value, int amount)
{
    return value >= 0 ? value >> amount : ~((~value) >> amount);
}

int64_t absolute(int64_t value)
{
    return value < 0 ? -value : value;
}

void check_layout(int layout)
{
    if (layout != 1 && layout != 2)
        throw std::invalid_argument("record layout " + std::to_string(layout) + ", expected 1 or 2");
}

bool forward_at_limit(int32_t value)
{
    return value <= forward_low_limit || value >= forward_high_limit;
}

}  // namespace

CalibrationTable::CalibrationTable()
{
    reset();
}

void CalibrationTable::reset()
{
    uint32_t identity = calibration_word(identity_factor, identity_factor);
    for (auto& half : words)
        half.fill(identity);
    active_half = 0;
}

void CalibrationTable::write(int half, int eta, uint32_t word)
{
    words[half & 1][eta & 31] = word & 0x3FFFFu;
}

uint32_t CalibrationTable::read(int half, int eta) const
{
    return words[half & 1][eta & 31];
}

void CalibrationTable::select(int half)
{
    active_half = half & 1;
}

uint32_t calibration_word(uint32_t factor1, uint32_t factor2)
{
    return (factor1 & 0x1FFu) | (factor2 & 0x1FFu) << 9;
}

uint32_t calibrate_energy(uint32_t energy, uint32_t factor, uint32_t limit, bool& saturated)
{
    uint32_t scaled = (energy * factor + 64) >> 7;
    if (scaled > limit) {
        saturated = true;
        return limit;
    }
    return scaled;
}

Jet calibrate_jet(const Jet& jet, uint32_t table_word, bool& saturated)
{
    Jet result = jet;
    saturated = false;
    result.et1 = calibrate_energy(jet.et1, table_word & 0x1FFu, 511, saturated);
    result.et2 = calibrate_energy(jet.et2, (table_word >> 9) & 0x1FFu, 1023, saturated);
    return result;
}

std::array<int, jet_count> sort_ranks(const std::array<uint32_t, jet_count>& et2)
{
    std::array<int, jet_count> rank{};

    // Compare every pair once, the lower position wins a tie
    for (int i = 0; i < jet_count; ++i) {
        for (int j = i + 1; j < jet_count; ++j) {
            if (et2[j] > et2[i])
                ++rank[i];
            else
                ++rank[j];
        }
    }
    return rank;
}

std::array<int, leading_count> sort_leading(const std::array<uint32_t, jet_count>& et2)
{
    std::array<int, jet_count> rank = sort_ranks(et2);
    std::array<int, leading_count> leading{};
    for (int j = 0; j < jet_count; ++j)
        if (rank[j] < leading_count)
            leading[rank[j]] = j;
    return leading;
}

int32_t jet_cos(uint32_t phi)
{
    return cos_table[phi & 31];
}

int32_t jet_sin(uint32_t phi)
{
    return sin_table[phi & 31];
}

Vector tower_vector(const std::array<TowerSums, 2>& towers)
{
    Vector sum;
    sum.x = towers[0].ex + towers[1].ex;
    sum.y = towers[0].ey + towers[1].ey;
    return sum;
}

Vector excluded_tower_vector(const std::array<TowerSums, 2>& towers, const std::array<int32_t, 4>& forward)
{
    Vector sum;
    sum.x = (towers[0].ex - forward[forward_ex_a]) + (towers[1].ex - forward[forward_ex_b]);
    sum.y = (towers[0].ey - forward[forward_ey_a]) + (towers[1].ey - forward[forward_ey_b]);
    return sum;
}

bool jet_is_forward(const Jet& jet, uint32_t forward_eta)
{
    return (forward_eta >> (jet.eta & 31u)) & 1u;
}

Vector jet_vector(const std::array<Jet, jet_count>& calibrated, uint32_t forward_eta)
{
    int64_t x = 0;
    int64_t y = 0;
    for (const Jet& jet : calibrated) {
        if (jet_is_forward(jet, forward_eta))
            continue;
        x += int64_t(jet.et2) * jet_cos(jet.phi);
        y += int64_t(jet.et2) * jet_sin(jet.phi);
    }

    Vector sum;
    sum.x = int32_t(shift_right(x + 1024, 11));
    sum.y = int32_t(shift_right(y + 1024, 11));
    return sum;
}

Polar cordic_folded(int64_t x_scaled, int64_t y_scaled, bool x_negative, bool y_negative)
{
    Polar result;
    if (x_scaled == 0 && y_scaled == 0)
        return result;

    int64_t cx = x_scaled;
    int64_t cy = y_scaled;
    int64_t cz = 0;
    result.xy_peak = std::max(cx, cy);

    // Rotate toward the x axis
    for (int i = 0; i < cordic_steps; ++i) {
        int64_t dx = shift_right(cy, i);
        int64_t dy = shift_right(cx, i);
        if (cy >= 0) {
            cx += dx;
            cy -= dy;
            cz += angle_table[i];
        } else {
            cx -= dx;
            cy += dy;
            cz -= angle_table[i];
        }
        result.xy_peak = std::max({result.xy_peak, absolute(cx), absolute(cy)});
        result.z_peak = std::max(result.z_peak, absolute(cz));
    }

    // Drop the four fraction bits and saturate
    int64_t magnitude = (cx + 8) >> 4;
    result.saturated = magnitude > magnitude_limit;
    result.magnitude = uint32_t(std::min<int64_t>(magnitude, magnitude_limit));

    // Unfold the quadrant
    int64_t phase;
    if (!x_negative && !y_negative)
        phase = cz;
    else if (x_negative && !y_negative)
        phase = 32768 - cz;
    else if (x_negative)
        phase = 32768 + cz;
    else
        phase = 65536 - cz;
    result.phase = uint32_t(((phase % 65536) + 65536) % 65536);
    result.angle = ((result.phase + 512) >> 10) & 63u;
    return result;
}

Polar cordic(int32_t x, int32_t y)
{
    // Scale by K with four fraction bits
    int64_t x_scaled = (absolute(x) * gain_compensation + 2048) >> 12;
    int64_t y_scaled = (absolute(y) * gain_compensation + 2048) >> 12;
    return cordic_folded(x_scaled, y_scaled, x < 0, y < 0);
}

Polar jet_polar(const std::array<Jet, jet_count>& calibrated, uint32_t forward_eta)
{
    int64_t x = 0;
    int64_t y = 0;
    for (const Jet& jet : calibrated) {
        if (jet_is_forward(jet, forward_eta))
            continue;
        x += int64_t(jet.et2) * cos_gain_table[jet.phi & 31];
        y += int64_t(jet.et2) * sin_gain_table[jet.phi & 31];
    }

    // Missing vector, rounded to four fraction bits
    int64_t missing_x = -x;
    int64_t missing_y = -y;
    int64_t x_scaled = (absolute(missing_x) + 1024) >> 11;
    int64_t y_scaled = (absolute(missing_y) + 1024) >> 11;
    return cordic_folded(x_scaled, y_scaled, missing_x < 0, missing_y < 0);
}

RecordWords pack_record(const Record& record, int layout)
{
    check_layout(layout);
    RecordWords words{};
    uint32_t* w = words.data();

    // Layout-specific part below R[116]
    if (layout == 1) {
        for (int k = 0; k < leading_count; ++k)
            set_field(w, 29 * k, 29, pack_jet(record.jets[k]));
    } else {
        for (int k = 0; k < leading_count; ++k) {
            const Jet& jet = record.jets[k];
            set_field(w, 20 * k, 10, jet.et2);
            set_field(w, 20 * k + 10, 5, jet.eta);
            set_field(w, 20 * k + 15, 5, jet.phi);
        }
        set_field(w, 80, 12, record.excluded_tower_magnitude);
        set_field(w, 92, 6, record.excluded_tower_angle);
        set_field(w, 98, 12, record.excluded_jet_magnitude);
        set_field(w, 110, 6, record.excluded_jet_angle);
    }

    // Common part
    set_field(w, 116, 12, record.ht);
    set_field(w, 128, 12, record.et);
    set_field(w, 140, 12, record.tower_magnitude);
    set_field(w, 152, 6, record.tower_angle);
    set_field(w, 158, 12, record.jet_magnitude);
    set_field(w, 170, 6, record.jet_angle);
    set_field(w, 176, 4, record.bcn_low);
    set_field(w, 180, 1, record.missing);
    set_field(w, 181, 1, record.overflow);
    set_field(w, 182, 1, record.busy);
    set_field(w, 183, 1, record.test);
    set_field(w, 184, 8, record.crc);
    return words;
}

RecordWords encode_record(const Record& record, int layout)
{
    RecordWords words = pack_record(record, layout);
    set_field(words.data(), 184, 8, record_crc(words, layout));
    return words;
}

Record unpack_record(const RecordWords& words, int layout)
{
    check_layout(layout);
    const uint32_t* w = words.data();
    Record record;
    if (layout == 1) {
        for (int k = 0; k < leading_count; ++k)
            record.jets[k] = unpack_jet(get_field(w, 29 * k, 29));
    } else {
        for (int k = 0; k < leading_count; ++k) {
            record.jets[k].et2 = get_field(w, 20 * k, 10);
            record.jets[k].eta = get_field(w, 20 * k + 10, 5);
            record.jets[k].phi = get_field(w, 20 * k + 15, 5);
        }
        record.excluded_tower_magnitude = get_field(w, 80, 12);
        record.excluded_tower_angle = get_field(w, 92, 6);
        record.excluded_jet_magnitude = get_field(w, 98, 12);
        record.excluded_jet_angle = get_field(w, 110, 6);
    }

    record.ht = get_field(w, 116, 12);
    record.et = get_field(w, 128, 12);
    record.tower_magnitude = get_field(w, 140, 12);
    record.tower_angle = get_field(w, 152, 6);
    record.jet_magnitude = get_field(w, 158, 12);
    record.jet_angle = get_field(w, 170, 6);
    record.bcn_low = get_field(w, 176, 4);
    record.missing = get_field(w, 180, 1);
    record.overflow = get_field(w, 181, 1);
    record.busy = get_field(w, 182, 1);
    record.test = get_field(w, 183, 1);
    record.crc = get_field(w, 184, 8);
    return record;
}

// The layouts differ only in the preset, so a record never passes the other layout's check
uint8_t record_crc(const RecordWords& words, int layout)
{
    check_layout(layout);
    return crc8_bits(words.data(), 184, layout == 1 ? record_preset_layout1 : record_preset_layout2);
}

bool record_crc_ok(const RecordWords& words, int layout)
{
    return record_crc(words, layout) == get_field(words.data(), 184, 8);
}

RecordWords empty_record(uint32_t bcn, bool test, bool busy, int layout)
{
    Record record;
    record.bcn_low = bcn & 15u;
    record.missing = true;
    record.busy = busy;
    record.test = test;
    return encode_record(record, layout);
}

RecordWords process_event(const FrameWords& words, uint32_t bcn, bool good, bool test, bool busy,
                          const CalibrationTable& table, EventDetail* detail, int layout, uint32_t forward_eta)
{
    check_layout(layout);
    if (!good)
        return empty_record(bcn, test, busy, layout);

    EventDetail local;
    EventDetail& d = detail ? *detail : local;
    Frame frame = unpack_frame(words);
    bool overflow = false;

    // Calibrate all twelve jets
    std::array<uint32_t, jet_count> et2{};
    for (int j = 0; j < jet_count; ++j) {
        bool saturated = false;
        d.calibrated[j] = calibrate_jet(frame.jets[j], table.lookup(int(frame.jets[j].eta)), saturated);
        d.calibration_saturated[j] = saturated;
        overflow = overflow || saturated;
        et2[j] = d.calibrated[j].et2;
    }

    // Sort on calibrated Et2
    d.leading = sort_leading(et2);

    // Scalar sums
    d.ht_sum = 0;
    for (uint32_t energy : et2)
        d.ht_sum += energy;
    d.et_sum = frame.towers[0].et + frame.towers[1].et;
    overflow = overflow || d.ht_sum > sum_limit || d.et_sum > sum_limit;

    // Missing vectors
    Vector towers = tower_vector(frame.towers);
    Vector jets = jet_vector(d.calibrated);
    d.tower_missing = {-towers.x, -towers.y};
    d.jet_missing = {-jets.x, -jets.y};
    d.tower_polar = cordic(d.tower_missing.x, d.tower_missing.y);
    d.jet_polar = jet_polar(d.calibrated);
    overflow = overflow || d.tower_polar.saturated || d.jet_polar.saturated;

    // Forward-excluded missing vectors
    Vector excluded_towers = excluded_tower_vector(frame.towers, frame.forward);
    Vector excluded_jets = jet_vector(d.calibrated, forward_eta);
    for (int j = 0; j < jet_count; ++j)
        d.forward_jet[j] = jet_is_forward(d.calibrated[j], forward_eta);
    d.excluded_tower_missing = {-excluded_towers.x, -excluded_towers.y};
    d.excluded_jet_missing = {-excluded_jets.x, -excluded_jets.y};
    d.excluded_tower_polar = cordic(d.excluded_tower_missing.x, d.excluded_tower_missing.y);
    d.excluded_jet_polar = jet_polar(d.calibrated, forward_eta);
    d.forward_saturated = std::any_of(frame.forward.begin(), frame.forward.end(), forward_at_limit);
    if (layout == 2)
        overflow = overflow || d.excluded_tower_polar.saturated || d.excluded_jet_polar.saturated ||
                   d.forward_saturated;

    // Assemble the record
    Record record;
    for (int k = 0; k < leading_count; ++k)
        record.jets[k] = d.calibrated[d.leading[k]];
    record.excluded_tower_magnitude = d.excluded_tower_polar.magnitude;
    record.excluded_tower_angle = d.excluded_tower_polar.angle;
    record.excluded_jet_magnitude = d.excluded_jet_polar.magnitude;
    record.excluded_jet_angle = d.excluded_jet_polar.angle;
    record.ht = std::min(d.ht_sum, sum_limit);
    record.et = std::min(d.et_sum, sum_limit);
    record.tower_magnitude = d.tower_polar.magnitude;
    record.tower_angle = d.tower_polar.angle;
    record.jet_magnitude = d.jet_polar.magnitude;
    record.jet_angle = d.jet_polar.angle;
    record.bcn_low = bcn & 15u;
    record.overflow = overflow;
    record.busy = busy;
    record.test = test;
    return encode_record(record, layout);
}

}  // namespace merger
