// ============================================================================
// test_focus.cpp   Focus term of the delay generators
// ============================================================================

#include "acam/beamformer.h"
#include "acam/stimulus.h"
#include "acam/testing.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>

using namespace acam;

namespace {

std::string reference_geometry_path()
{
    for (const char* path : {"../tests/cases/geometry.csv", "tests/cases/geometry.csv"})
        if (std::ifstream(path))
            return path;
    throw std::runtime_error("tests/cases/geometry.csv not found");
}

Registers reference_registers(uint32_t curvature)
{
    Registers registers;
    registers.variant = Variant::upgrade;
    Geometry geometry = load_geometry(reference_geometry_path());
    for (int m = 0; m < kMics; ++m) {
        registers.gx[m] = geometry_register(geometry.x[m]);
        registers.gy[m] = geometry_register(geometry.y[m]);
    }
    registers.focus_curvature = curvature;
    return registers;
}

// Start and delivered delay of the shipping image, Section 5.1
int64_t shipping_start(const ImagingSet& set, int m)
{
    int64_t gx = set.gx[m];
    int64_t gy = set.gy[m];
    return (int64_t(set.delay_base) << 24) + ((gx * set.u0) >> 6) + ((gy * set.v0) >> 6) +
           (m & 1 ? kPairOffset : 0);
}

uint32_t shipping_delay(const ImagingSet& set, int m, int r, int c)
{
    int64_t gx = set.gx[m];
    int64_t gy = set.gy[m];
    int64_t tau = shipping_start(set, m) + r * ((gy * set.dv) >> 6) + c * ((gx * set.du) >> 6);
    return uint32_t(usat(rnd(sign_extend(uint64_t(tau), 36), 14), kDelayLimit));
}

// Fixed sequence, so every run draws the same geometry and grids
uint32_t next_random(uint64_t& state)
{
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return uint32_t(state >> 33);
}

int32_t random_signed18(uint64_t& state)
{
    return int32_t(next_random(state) % 262144) - 131072;
}

// ============================================================================
// Focus off
// ============================================================================

void check_far_field(const ImagingSet& set)
{
    DelayGenerator generator(set);
    CHECK_EQ(generator.curvature(), 0u);
    for (int m = 0; m < kMics; ++m) {
        CHECK_EQ(generator.focus_constant(m), 0);
        CHECK_EQ(generator.start(m), shipping_start(set, m));
        for (int r = 0; r < set.rows; ++r)
            for (int c = 0; c < set.cols; ++c)
                CHECK_EQ(generator.delay(m, r, c), shipping_delay(set, m, r, c));
    }
}

void test_focus_off_far_field()
{
    check_far_field(limit_imaging(reference_registers(0)));

    // Random geometry and grids, the delay base at both ends
    uint64_t state = 7;
    for (int trial = 0; trial < 12; ++trial) {
        Registers registers = reference_registers(0);
        for (int m = 0; m < kMics; ++m) {
            registers.gx[m] = random_signed18(state);
            registers.gy[m] = random_signed18(state);
        }
        registers.grid_u0    = random_signed18(state);
        registers.grid_du    = random_signed18(state) / 16;
        registers.grid_v0    = random_signed18(state);
        registers.grid_dv    = random_signed18(state) / 16;
        registers.delay_base = trial % 3 == 0 ? 0 : trial % 3 == 1 ? 127 : next_random(state) % 128;
        check_far_field(limit_imaging(registers));
    }

    // Extreme registers, where tau wraps at 36 bits and t_m saturates
    Registers registers = reference_registers(0);
    for (int m = 0; m < kMics; ++m) {
        registers.gx[m] = m % 3 == 0 ? 131071 : -131072;
        registers.gy[m] = m % 2 == 0 ? 131071 : -131072;
    }
    registers.grid_u0 = 131071;
    registers.grid_du = 131071;
    registers.grid_v0 = -131072;
    registers.grid_dv = 131071;
    registers.delay_base = 127;
    check_far_field(limit_imaging(registers));
}

// ============================================================================
// Error against the spherical delay
// ============================================================================

struct FocusErrors {
    double second_order;     // periods of 50 kHz
    double delivered;
    double far_field;
    double products;         // samples, delivered against second order
};

FocusErrors focus_errors(uint32_t curvature)
{
    ImagingSet set = limit_imaging(reference_registers(curvature));
    DelayGenerator generator(set);
    double h = curvature * std::ldexp(1.0, -20);
    double distance = 1.0 / (2.0 * h);
    double period = kBasebandRate / 50e3;

    FocusErrors errors{};
    for (int m = 0; m < kMics; ++m) {
        double x = std::ldexp(double(set.gx[m]), -14);
        double y = std::ldexp(double(set.gy[m]), -14);
        double radius_square = x * x + y * y;
        double origin = set.delay_base + (m & 1 ? std::ldexp(double(kPairOffset), -24) : 0.0);
        for (int r = 0; r < set.rows; ++r)
            for (int c = 0; c < set.cols; ++c) {
                double u = std::ldexp(double(set.u0 + c * set.du), -16);
                double v = std::ldexp(double(set.v0 + r * set.dv), -16);
                double far = x * u + y * v;
                double exact = distance - std::sqrt(distance * distance - 2.0 * distance * far + radius_square);
                double second_order = far + h * (far * far - radius_square);
                double delivered = generator.delay(m, r, c) / 1024.0 - origin;
                errors.second_order = std::max(errors.second_order, std::abs(second_order - exact) / period);
                errors.delivered = std::max(errors.delivered, std::abs(delivered - exact) / period);
                errors.far_field = std::max(errors.far_field, std::abs(far - exact) / period);
                errors.products = std::max(errors.products, std::abs(delivered - second_order));
            }
    }
    return errors;
}

void test_focus_error_table()
{
    struct Row {
        uint32_t curvature;
        int      second_order;     // thousandths of a period
        int      delivered;
    };
    const Row table[] = {{31567, 52, 54}, {22098, 25, 28}, {11049, 6, 9}, {5524, 2, 4}};

    for (const Row& row : table) {
        FocusErrors errors = focus_errors(row.curvature);
        std::printf("      %5u  %.3f m  second order %.4f  delivered %.4f  far field %.4f  products %.2e\n",
                    row.curvature, 11048.8 / row.curvature, errors.second_order, errors.delivered,
                    errors.far_field, errors.products);
        CHECK_EQ(int(std::lround(errors.second_order * 1000)), row.second_order);
        CHECK_EQ(int(std::lround(errors.delivered * 1000)), row.delivered);
        CHECK(errors.delivered <= 1.0 / 16);
        CHECK(errors.products <= 2.3e-3);
    }

    // Far-field delays miss the bound at the focus distances above
    CHECK_EQ(int(std::lround(focus_errors(31567).far_field * 100)), 75);
    CHECK_EQ(int(std::lround(focus_errors(11049).far_field * 100)), 26);
    CHECK(focus_errors(31567).far_field > 1.0 / 16);
}

// Q_m and the shift of tau place g within 2^-8 + 2^-13 samples of G_m
void test_focus_far_term()
{
    ImagingSet set = limit_imaging(reference_registers(31567));
    DelayGenerator generator(set);
    double largest = 0.0;
    for (int m = 0; m < kMics; ++m)
        for (int r = 0; r < set.rows; ++r)
            for (int c = 0; c < set.cols; ++c) {
                int64_t tau = generator.tau(m, r, c);
                int64_t g = sign_extend(frac((tau >> 11) - (int64_t(generator.focus_offset(m)) << 6), 18), 18);
                double far = std::ldexp(double(int64_t(set.gx[m]) * (set.u0 + c * set.du) +
                                               int64_t(set.gy[m]) * (set.v0 + r * set.dv)), -30);
                largest = std::max(largest, std::abs(std::ldexp(double(g), -13) - far));
            }
    std::printf("      largest |g - G| %.5f samples\n", largest);
    CHECK(largest <= std::ldexp(1.0, -8) + std::ldexp(1.0, -13));
}

// ============================================================================
// Register limit and formats
// ============================================================================

void test_focus_limit_at_apply()
{
    Registers registers = reference_registers(0);
    ImagingSet limited = limit_imaging(reference_registers(31567));
    DelayGenerator nearest(limited);

    for (uint32_t value : {31568u, 40000u, 0x3FFFFu}) {
        CHECK(registers.write(reg::FOCUS_CURVATURE, value));
        uint32_t read = 0;
        CHECK(registers.read(reg::FOCUS_CURVATURE, read));
        CHECK_EQ(read, value);

        ImagingSet set = limit_imaging(registers);
        DelayGenerator generator(set);
        CHECK_EQ(generator.curvature(), 31567u);
        MapStart start{0, 0, true, set};
        CHECK_EQ(map_header(start, 0)[14], 31567u);
        for (int m = 0; m < kMics; ++m) {
            CHECK_EQ(generator.start(m), nearest.start(m));
            CHECK_EQ(generator.focus_offset(m), nearest.focus_offset(m));
            for (int r = 0; r < set.rows; r += 59)
                for (int c = 0; c < set.cols; c += 79)
                    CHECK_EQ(generator.delay(m, r, c), nearest.delay(m, r, c));
        }
    }

    // Values up to the limit pass unchanged, and bits above 17 are not kept
    for (uint32_t value : {1u, 11049u, 31566u, 31567u}) {
        CHECK(registers.write(reg::FOCUS_CURVATURE, value));
        CHECK_EQ(DelayGenerator(limit_imaging(registers)).curvature(), value);
    }
    CHECK(registers.write(reg::FOCUS_CURVATURE, 0x40000u | 11049u));
    CHECK_EQ(DelayGenerator(limit_imaging(registers)).curvature(), 11049u);
}

void test_focus_format_extremes()
{
    // rho^2 and K_m at their largest
    Registers registers = reference_registers(0x3FFFF);
    registers.gx[0] = -131072;
    registers.gy[0] = -131072;
    registers.gx[1] = -131072;
    registers.gy[1] = -131072;
    registers.delay_base = 0;
    ImagingSet set = limit_imaging(registers);
    DelayGenerator generator(set);
    int64_t radius_square = ((int64_t(set.gx[0]) * set.gx[0]) >> 20) + ((int64_t(set.gy[0]) * set.gy[0]) >> 20);
    CHECK_EQ(radius_square, 32768);
    CHECK(radius_square < (1 << 16));
    CHECK_EQ(generator.focus_constant(0), 7891);
    CHECK_EQ(generator.focus_constant(1), 7891);
    CHECK_EQ(generator.start(0) - shipping_start(set, 0), -(int64_t(7891) << 13));
    CHECK_EQ(generator.start(1) - shipping_start(set, 1), -(int64_t(7891) << 13));

    // Q_m is the start base modulo 32 samples
    for (int m = 0; m < 2; ++m) {
        int64_t base = (m & 1 ? kPairOffset : 0) - (int64_t(7891) << 13);
        CHECK_EQ(generator.focus_offset(m), uint32_t(frac((base + 65536) >> 17, 12)));
        CHECK(generator.focus_offset(m) < 4096u);
    }

    // g at both ends of 18 bits gives s and Phi at their largest
    uint32_t offset = generator.focus_offset(0);
    int64_t lowest  = ((int64_t(offset) << 6) - 131072) << 11;
    int64_t highest = ((int64_t(offset) << 6) + 131071) << 11;
    CHECK_EQ(DelayGenerator::focus_term(lowest, offset, 31567), 15783);
    CHECK_EQ(DelayGenerator::focus_term(highest, offset, 31567), 15783);
    CHECK_EQ(DelayGenerator::focus_term(lowest + 2048, offset, 31567), 15783);
    CHECK_EQ(DelayGenerator::focus_term(lowest, offset, 0), 0);
    CHECK(DelayGenerator::focus_term(lowest, offset, 31567) < (1 << 14));

    // The 24-bit sum saturates at both ends of tau
    int64_t top = (int64_t(1) << 35) - 1;
    int64_t bottom = -(int64_t(1) << 35);
    int64_t top_sum = (top >> 13) + 15783 + 1;
    CHECK(top_sum < (int64_t(1) << 23));
    CHECK(((bottom >> 13) + 1) >= -(int64_t(1) << 23));
    CHECK_EQ(DelayGenerator::focus_delay(top, offset, 31567), 131071u);
    CHECK_EQ(DelayGenerator::focus_delay(top, offset, 0), 131071u);
    CHECK_EQ(DelayGenerator::focus_delay(bottom, offset, 31567), 0u);
}

}  // namespace

int main()
{
    return testing::run({
        {"test_focus_off_far_field",   test_focus_off_far_field},
        {"test_focus_error_table",     test_focus_error_table},
        {"test_focus_far_term",        test_focus_far_term},
        {"test_focus_limit_at_apply",  test_focus_limit_at_apply},
        {"test_focus_format_extremes", test_focus_format_extremes},
    });
}
