// Model accuracy against double precision
#include "merger_model.h"

#include <cmath>
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>

using namespace merger;

namespace {

constexpr double two_pi = 2.0 * M_PI;
constexpr double angle_lsb = two_pi / 64.0;
constexpr double phase_lsb = two_pi / 65536.0;

std::mt19937_64 generator(12345);

double uniform()
{
    return double(generator() >> 11) * (1.0 / 9007199254740992.0);
}

int32_t uniform_int(int32_t low, int32_t high)
{
    return low + int32_t(generator() % uint64_t(high - low + 1));
}

struct Statistic {
    long count = 0;
    double sum = 0.0;
    double square_sum = 0.0;
    double peak = 0.0;

    void add(double error)
    {
        ++count;
        sum += error;
        square_sum += error * error;
        peak = std::max(peak, std::fabs(error));
    }
    double mean() const { return count ? sum / double(count) : 0.0; }
    double rms() const { return count ? std::sqrt(square_sum / double(count)) : 0.0; }
};

// Wrap an angle difference into -pi..pi
double wrap(double angle)
{
    return angle - two_pi * std::floor(angle / two_pi + 0.5);
}

void print_row(const char* name, const Statistic& statistic, const char* unit)
{
    std::printf("  %-44s %9ld %9.3f %9.3f %9.3f  %s\n", name, statistic.count, statistic.peak, statistic.rms(),
                statistic.mean(), unit);
}

void print_heading()
{
    std::printf("  %-44s %9s %9s %9s %9s  %s\n", "quantity", "samples", "max|err|", "rms", "mean", "unit");
}

// Calibration

void calibration_report()
{
    const long samples = 2000000;
    std::printf("Calibration\n\n");
    std::printf("  Et1 uniform 0..511, Et2 uniform 0..1023, factor codes uniform 64..256 (0.5..2.0),\n");
    std::printf("  %ld samples each. Saturated results are counted apart and left out of the errors.\n\n",
                samples);

    Statistic et1_error, et2_error, real_error;
    long et1_saturated = 0;
    long et2_saturated = 0;
    for (long i = 0; i < samples; ++i) {
        uint32_t et1 = uint32_t(uniform_int(0, 511));
        uint32_t et2 = uint32_t(uniform_int(0, 1023));
        uint32_t factor = uint32_t(uniform_int(64, 256));
        bool saturated = false;
        uint32_t result = calibrate_energy(et1, factor, 511, saturated);
        if (saturated)
            ++et1_saturated;
        else
            et1_error.add(double(result) - et1 * factor / 128.0);

        saturated = false;
        result = calibrate_energy(et2, factor, 1023, saturated);
        if (saturated)
            ++et2_saturated;
        else
            et2_error.add(double(result) - et2 * factor / 128.0);

        // Real factor quantized to the nearest code
        double real = 0.5 + 1.5 * uniform();
        uint32_t code = uint32_t(std::lround(real * 128.0));
        saturated = false;
        result = calibrate_energy(et2, code, 1023, saturated);
        if (!saturated && et2 * real <= 1023.0)
            real_error.add(double(result) - et2 * real);
    }

    print_heading();
    print_row("Et1 against Et1*factor/128", et1_error, "GeV");
    print_row("Et2 against Et2*factor/128", et2_error, "GeV");
    print_row("Et2 against Et2*f, f real, code round(128f)", real_error, "GeV");
    std::printf("\n  saturation rate: Et1 %.4f, Et2 %.4f\n\n", double(et1_saturated) / samples,
                double(et2_saturated) / samples);
}

// Missing sums

struct PolarErrors {
    Statistic magnitude;
    Statistic phase;
    Statistic quantization;
    Statistic angle;
    long saturated = 0;
    long angle_mismatch = 0;
    long total = 0;

    void add(int32_t x, int32_t y)
    {
        if (x == 0 && y == 0)
            return;
        ++total;
        Polar polar = cordic(x, y);
        double exact = std::atan2(double(y), double(x));
        double length = std::hypot(double(x), double(y));

        if (polar.saturated)
            ++saturated;
        else if (length < 4095.0)
            magnitude.add(double(polar.magnitude) - length);

        // CORDIC phase, the 6-bit rounding alone, and the record angle
        phase.add(wrap(polar.phase * phase_lsb - exact) / phase_lsb);
        double ideal_index = std::fmod(std::floor(exact / angle_lsb + 0.5) + 64.0, 64.0);
        quantization.add(wrap(ideal_index * angle_lsb - exact) / angle_lsb);
        angle.add(wrap(polar.angle * angle_lsb - exact) / angle_lsb);
        if (uint32_t(ideal_index) != polar.angle)
            ++angle_mismatch;
    }

    void print(const char* title) const
    {
        std::printf("  %s\n", title);
        print_row("magnitude, CORDIC against hypot", magnitude, "GeV");
        print_row("phase, CORDIC against atan2", phase, "2pi/65536");
        print_row("angle, 6-bit rounding of exact atan2", quantization, "2pi/64");
        print_row("angle, record against atan2", angle, "2pi/64");
        std::printf("  record angle differs from rounded atan2: %.5f of %ld, magnitude saturated: %.4f\n\n",
                    double(angle_mismatch) / double(total), total, double(saturated) / double(total));
    }
};

void cordic_report()
{
    std::printf("Missing-sum magnitude and angle\n\n");
    std::printf("  The CORDIC input is the integer missing vector. Errors are taken against double-precision\n");
    std::printf("  hypot and atan2 of that same vector, so they hold the CORDIC and the 6-bit rounding only.\n");
    std::printf("  Magnitude errors leave out vectors longer than 4095.\n\n");
    print_heading();
    std::printf("\n");

    const long samples = 1000000;

    PolarErrors full;
    for (long i = 0; i < samples; ++i)
        full.add(uniform_int(-16384, 16384), uniform_int(-16384, 16384));
    full.print("A. x, y uniform over the tower range -16384..16384");

    PolarErrors disc;
    for (long i = 0; i < samples;) {
        int32_t x = uniform_int(-4095, 4095);
        int32_t y = uniform_int(-4095, 4095);
        if (std::hypot(double(x), double(y)) < 4095.0) {
            disc.add(x, y);
            ++i;
        }
    }
    disc.print("B. uniform over the unsaturated disc, length below 4095");

    PolarErrors small;
    for (int32_t x = -16; x <= 16; ++x)
        for (int32_t y = -16; y <= 16; ++y)
            small.add(x, y);
    small.print("C. every vector with |x|, |y| <= 16");

    PolarErrors medium;
    for (long i = 0; i < samples;) {
        int32_t x = uniform_int(-200, 200);
        int32_t y = uniform_int(-200, 200);
        double length = std::hypot(double(x), double(y));
        if (length >= 20.0 && length < 200.0) {
            medium.add(x, y);
            ++i;
        }
    }
    medium.print("D. uniform, length 20..200");
}

// Jet path from calibrated jets to the record

void jet_report()
{
    std::printf("Jet missing sum, end to end\n\n");
    std::printf("  Two to six jets per event, Et2 exponential with mean 60 GeV (capped at 1023), phi\n");
    std::printf("  uniform 0..31, identity calibration. The reference is the double-precision sum of\n");
    std::printf("  Et2*cos and Et2*sin at the phi bin centre, so the errors hold the 12-bit cos/sin table,\n");
    std::printf("  the rounding of the sum, the CORDIC and the 6-bit angle.\n\n");
    print_heading();

    const long samples = 500000;
    Statistic component, magnitude, angle, quantization, large_angle;
    long mismatch = 0;
    long large_mismatch = 0;
    long counted = 0;
    for (long i = 0; i < samples; ++i) {
        std::array<Jet, jet_count> jets{};
        int count = uniform_int(2, 6);
        double x = 0.0;
        double y = 0.0;
        for (int j = 0; j < count; ++j) {
            double energy = std::min(1023.0, std::floor(-60.0 * std::log(1.0 - uniform())));
            jets[size_t(j)].et2 = uint32_t(energy);
            jets[size_t(j)].phi = uint32_t(uniform_int(0, 31));
            double centre = (jets[size_t(j)].phi + 0.5) * two_pi / 32.0;
            x += energy * std::cos(centre);
            y += energy * std::sin(centre);
        }

        Vector sum = jet_vector(jets);
        component.add(double(sum.x) - x);
        component.add(double(sum.y) - y);
        Polar polar = jet_polar(jets);
        double length = std::hypot(x, y);
        if (length < 1.0 || polar.saturated)
            continue;

        ++counted;
        magnitude.add(double(polar.magnitude) - length);
        double exact = std::atan2(-y, -x);
        double error = wrap(polar.angle * angle_lsb - exact) / angle_lsb;
        angle.add(error);
        if (length >= 20.0)
            large_angle.add(error);
        double ideal_index = std::fmod(std::floor(exact / angle_lsb + 0.5) + 64.0, 64.0);
        quantization.add(wrap(ideal_index * angle_lsb - exact) / angle_lsb);
        if (uint32_t(ideal_index) != polar.angle) {
            ++mismatch;
            if (length >= 20.0)
                ++large_mismatch;
        }
    }

    print_row("jet Ex, Ey against double sum", component, "GeV");
    print_row("magnitude against double hypot", magnitude, "GeV");
    print_row("angle, 6-bit rounding of exact atan2", quantization, "2pi/64");
    print_row("angle, record against double atan2", angle, "2pi/64");
    print_row("same, missing length 20 GeV or more", large_angle, "2pi/64");
    std::printf("  events %ld, missing length 1 GeV or more %ld, angle differs from rounded atan2: %.5f\n",
                samples, counted, double(mismatch) / double(counted));
    std::printf("  missing length 20 GeV or more %ld, angle differs from rounded atan2: %.5f\n", large_angle.count,
                double(large_mismatch) / double(large_angle.count));
}

// Forward-excluded sums through the core in layout 2

struct RecordErrors {
    Statistic magnitude;
    Statistic quantization;
    Statistic angle;
    Statistic large_angle;
    long saturated = 0;
    long angle_mismatch = 0;
    long large_mismatch = 0;
    long total = 0;

    // Take the exact missing vector and the record's fields
    void add(double x, double y, uint32_t record_magnitude, uint32_t record_angle, bool magnitude_saturated)
    {
        ++total;
        double exact = std::atan2(y, x);
        double length = std::hypot(x, y);
        if (magnitude_saturated)
            ++saturated;
        else if (length < 4095.0)
            magnitude.add(double(record_magnitude) - length);

        double error = wrap(record_angle * angle_lsb - exact) / angle_lsb;
        double ideal_index = std::fmod(std::floor(exact / angle_lsb + 0.5) + 64.0, 64.0);
        quantization.add(wrap(ideal_index * angle_lsb - exact) / angle_lsb);
        angle.add(error);
        bool mismatch = uint32_t(ideal_index) != record_angle;
        angle_mismatch += mismatch;
        if (length >= 20.0) {
            large_angle.add(error);
            large_mismatch += mismatch;
        }
    }

    void print(const char* title, bool large_rows) const
    {
        std::printf("  %s\n", title);
        print_row("magnitude, record against hypot", magnitude, "GeV");
        print_row("angle, 6-bit rounding of exact atan2", quantization, "2pi/64");
        print_row("angle, record against atan2", angle, "2pi/64");
        if (large_rows)
            print_row("same, missing length 20 GeV or more", large_angle, "2pi/64");
        std::printf("  record angle differs from rounded atan2: %.5f of %ld, magnitude saturated: %.4f\n",
                    double(angle_mismatch) / double(total), total, double(saturated) / double(total));
        if (large_rows)
            std::printf("  missing length 20 GeV or more %ld, angle differs from rounded atan2: %.5f\n",
                        large_angle.count, double(large_mismatch) / double(large_angle.count));
        std::printf("\n");
    }
};

// Split one missing component into tower and forward fields, each uniform over what still fits
void split_component(int32_t missing, int32_t& tower_a, int32_t& tower_b, int32_t& forward_a, int32_t& forward_b)
{
    int32_t towers = uniform_int(std::max(-16384, -8192 - missing), std::min(16382, 8190 - missing));
    int32_t forward = towers + missing;
    forward_a = uniform_int(std::max(-4096, forward - 4095), std::min(4095, forward + 4096));
    forward_b = forward - forward_a;
    tower_a = uniform_int(std::max(-8192, towers - 8191), std::min(8191, towers + 8192));
    tower_b = towers - tower_a;
}

void add_tower_event(RecordErrors& errors, int32_t x, int32_t y, const CalibrationTable& table)
{
    if (x == 0 && y == 0)
        return;

    Frame frame;
    split_component(x, frame.towers[0].ex, frame.towers[1].ex, frame.forward[forward_ex_a],
                    frame.forward[forward_ex_b]);
    split_component(y, frame.towers[0].ey, frame.towers[1].ey, frame.forward[forward_ey_a],
                    frame.forward[forward_ey_b]);

    EventDetail detail;
    Record record = unpack_record(process_event(encode_frame(frame), 0, true, false, false, table, &detail, 2), 2);
    if (detail.excluded_tower_missing.x != x || detail.excluded_tower_missing.y != y) {
        std::fprintf(stderr, "excluded tower vector (%d, %d) came out as (%d, %d)\n", x, y,
                     detail.excluded_tower_missing.x, detail.excluded_tower_missing.y);
        std::exit(1);
    }
    errors.add(double(x), double(y), record.excluded_tower_magnitude, record.excluded_tower_angle,
               detail.excluded_tower_polar.saturated);
}

void excluded_tower_report()
{
    std::printf("Forward-excluded tower missing sum, through the core in layout 2\n\n");
    std::printf("  The excluded missing vector is drawn as in the missing-sum section, A over the excluded\n");
    std::printf("  range -24574..24574. Each component is then split into ExA, ExB, fExA and fExB drawn\n");
    std::printf("  uniformly over the values that fit the frame fields, so the forward fields are\n");
    std::printf("  synthetic and reach both ends of their range. The vector is exact, so the errors hold\n");
    std::printf("  the scaling, the CORDIC and the 6-bit rounding. Magnitude errors leave out vectors\n");
    std::printf("  longer than 4095.\n\n");
    print_heading();
    std::printf("\n");

    CalibrationTable table;
    const long samples = 1000000;

    RecordErrors full;
    for (long i = 0; i < samples; ++i)
        add_tower_event(full, uniform_int(-24574, 24574), uniform_int(-24574, 24574), table);
    full.print("A. x, y uniform over the excluded range -24574..24574", false);

    RecordErrors disc;
    for (long i = 0; i < samples;) {
        int32_t x = uniform_int(-4095, 4095);
        int32_t y = uniform_int(-4095, 4095);
        if (std::hypot(double(x), double(y)) < 4095.0) {
            add_tower_event(disc, x, y, table);
            ++i;
        }
    }
    disc.print("B. uniform over the unsaturated disc, length below 4095", false);

    RecordErrors small;
    for (int32_t x = -16; x <= 16; ++x)
        for (int32_t y = -16; y <= 16; ++y)
            add_tower_event(small, x, y, table);
    small.print("C. every vector with |x|, |y| <= 16", false);

    RecordErrors medium;
    for (long i = 0; i < samples;) {
        int32_t x = uniform_int(-200, 200);
        int32_t y = uniform_int(-200, 200);
        double length = std::hypot(double(x), double(y));
        if (length >= 20.0 && length < 200.0) {
            add_tower_event(medium, x, y, table);
            ++i;
        }
    }
    medium.print("D. uniform, length 20..200", false);
}

void excluded_jet_report()
{
    std::printf("Forward-excluded jet missing sum, through the core in layout 2\n\n");
    std::printf("  Jets as in the jet section, with eta uniform 0..31 and the reset mask F000000F, so a\n");
    std::printf("  jet is forward with probability 1/4. Tower and forward fields are zero. The reference\n");
    std::printf("  is the double-precision sum over the jets that are not forward, at the phi bin centre.\n\n");
    print_heading();

    CalibrationTable table;
    const long samples = 500000;
    RecordErrors errors;
    long empty = 0;
    for (long i = 0; i < samples; ++i) {
        Frame frame;
        int count = uniform_int(2, 6);
        double x = 0.0;
        double y = 0.0;
        for (int j = 0; j < count; ++j) {
            Jet& jet = frame.jets[size_t(j)];
            double energy = std::min(1023.0, std::floor(-60.0 * std::log(1.0 - uniform())));
            jet.et2 = uint32_t(energy);
            jet.phi = uint32_t(uniform_int(0, 31));
            jet.eta = uint32_t(uniform_int(0, 31));
            if (jet_is_forward(jet, forward_eta_reset))
                continue;
            double centre = (jet.phi + 0.5) * two_pi / 32.0;
            x += energy * std::cos(centre);
            y += energy * std::sin(centre);
        }

        EventDetail detail;
        Record record = unpack_record(
            process_event(encode_frame(frame), 0, true, false, false, table, &detail, 2, forward_eta_reset), 2);
        if (std::hypot(x, y) < 1.0 || detail.excluded_jet_polar.saturated) {
            ++empty;
            continue;
        }
        errors.add(-x, -y, record.excluded_jet_magnitude, record.excluded_jet_angle, false);
    }
    errors.print("events with a missing length of 1 GeV or more", true);
    std::printf("  events %ld, left out (length below 1 GeV or saturated) %ld\n", samples, empty);
}

}  // namespace

int main()
{
    std::printf("Reference model accuracy report\n");
    std::printf("Generated by make model-accuracy, do not edit. Generator seed 12345.\n\n");
    std::fprintf(stderr, "calibration\n");
    calibration_report();
    std::fprintf(stderr, "missing-sum magnitude and angle\n");
    cordic_report();
    std::fprintf(stderr, "jet missing sum\n");
    jet_report();
    std::printf("\n");
    std::fprintf(stderr, "forward-excluded tower missing sum\n");
    excluded_tower_report();
    std::fprintf(stderr, "forward-excluded jet missing sum\n");
    excluded_jet_report();
    std::fprintf(stderr, "done\n");
    return 0;
}
