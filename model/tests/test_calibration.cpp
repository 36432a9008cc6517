// ============================================================================
// test_calibration.cpp   Calibration weights, registers and apply
// ============================================================================

#include "acam/calibration.h"
#include "acam/front_end.h"
#include "acam/image.h"
#include "acam/stimulus.h"
#include "acam/testing.h"

#include <cmath>
#include <complex>
#include <functional>
#include <random>
#include <vector>

using namespace acam;
using acam::testing::SyntheticArray;
using acam::testing::Tone;

namespace {

// ============================================================================
// Set-up
// ============================================================================

constexpr double kPitch = 0.005;

double band_frequency(int band)
{
    return band_centre(band == 0 ? 50332u : 80531u);
}

// Short maps on a small grid, so that several maps run in a second
Registers short_maps(Variant variant)
{
    Registers registers;
    registers.variant = variant;
    double x[kMics], y[kMics];
    acam::testing::square_array(kPitch, x, y);
    acam::testing::load_geometry(registers, x, y);
    registers.grid_size = 0x0608;
    registers.grid_u0 = -16384;
    registers.grid_du = 4096;
    registers.grid_v0 = 12288;
    registers.grid_dv = -4096;
    registers.snapshots = 8;
    registers.map_period = 200;
    return registers;
}

void run_periods(Image& image, SyntheticArray& array, uint64_t periods)
{
    for (uint64_t k = 0; k < periods; ++k) image.push_pdm(array.next());
}

void run_until_written(Image& image, SyntheticArray& array, int64_t written)
{
    while (image.written_count() < written) image.push_pdm(array.next());
}

SyntheticArray tone_array(double amplitude, double u = 0.1, double v = -0.05)
{
    double x[kMics], y[kMics];
    acam::testing::square_array(kPitch, x, y);
    return SyntheticArray(x, y, u, v, {{band_frequency(0), amplitude}, {band_frequency(1), amplitude / 2}});
}

Complex18 ring_sample(const Image& image, int mic, int band, int64_t sample)
{
    return image.ring(mic).read(band, sample);
}

// ============================================================================
// Arithmetic
// ============================================================================

void test_unity_is_identity()
{
    std::mt19937 random(7);
    std::uniform_int_distribution<int32_t> part(-65535, 65535);
    for (int trial = 0; trial < 100000; ++trial) {
        Complex18 x{part(random), part(random)};
        int saturations = 0;
        Complex18 y = weigh(x, kUnityWeight, 0, &saturations);
        CHECK_EQ(y.i, x.i);
        CHECK_EQ(y.q, x.q);
        CHECK_EQ(saturations, 0);
    }
    for (int32_t value : {65535, -65535, 0, 1, -1}) {
        Complex18 y = weigh({value, -value}, kUnityWeight, 0);
        CHECK_EQ(y.i, value);
        CHECK_EQ(y.q, -value);
    }
}

void test_weight_arithmetic()
{
    int saturations = 0;

    // Half gain with a quarter turn: (1000, 200) * (0, 0.5j) = (-100, 500)
    Complex18 y = weigh({1000, 200}, 0, 16384, &saturations);
    CHECK_EQ(y.i, -100);
    CHECK_EQ(y.q, 500);

    // Rounding ties go up: 3 * 2^14 / 2^15 = 1.5 -> 2, -1.5 -> -1
    y = weigh({3, -3}, 16384, 0, &saturations);
    CHECK_EQ(y.i, 2);
    CHECK_EQ(y.q, -1);
    CHECK_EQ(saturations, 0);
}

void test_largest_gain_saturates()
{
    // The two cases of the Design Specification, Section 16.3
    int saturations = 0;
    Complex18 y = weigh({65535, 0}, 131071, 0, &saturations);
    CHECK_EQ(y.i, 65535);
    CHECK_EQ(y.q, 0);
    CHECK_EQ(saturations, 1);

    saturations = 0;
    y = weigh({-65535, 65535}, -131072, -131072, &saturations);
    CHECK_EQ(y.i, 65535);
    CHECK_EQ(y.q, 0);
    CHECK_EQ(saturations, 1);

    // Every corner of the formats keeps the sign of the exact sum
    for (int32_t xi : {65535, -65535})
        for (int32_t xq : {65535, -65535})
            for (int32_t wr : {131071, -131072})
                for (int32_t wi : {131071, -131072}) {
                    saturations = 0;
                    y = weigh({xi, xq}, wr, wi, &saturations);
                    int64_t exact_i = int64_t(xi) * wr - int64_t(xq) * wi;
                    int64_t exact_q = int64_t(xi) * wi + int64_t(xq) * wr;
                    CHECK(std::llabs(exact_i) < (int64_t(1) << 34));
                    int64_t rounded_i = rnd(exact_i, 15);
                    int64_t rounded_q = rnd(exact_q, 15);
                    CHECK_EQ(y.i, int32_t(sat(rounded_i, 65535)));
                    CHECK_EQ(y.q, int32_t(sat(rounded_q, 65535)));
                    CHECK_EQ(saturations, int(std::llabs(rounded_i) > 65535) + int(std::llabs(rounded_q) > 65535));
                }
}

// ============================================================================
// Registers and variants
// ============================================================================

void test_registers_and_variants()
{
    Registers shipping;
    uint32_t value = 0;
    CHECK(shipping.read(reg::VERSION, value));
    CHECK_EQ(value, kShippingVersion);
    CHECK(shipping.write(reg::CALIBRATION, 1));
    CHECK(shipping.write(reg::FOCUS_CURVATURE, 1234));
    CHECK(shipping.write(reg::CAL_WEIGHT + 5, 99));
    for (uint16_t address : {reg::CALIBRATION, reg::FOCUS_CURVATURE, uint16_t(reg::CAL_WEIGHT),
                             uint16_t(reg::CAL_WEIGHT + 5)}) {
        CHECK(shipping.read(address, value));
        CHECK_EQ(value, 0u);
    }
    CHECK_EQ(shipping.calibration_mark, 0u);

    Registers upgrade;
    upgrade.variant = Variant::upgrade;
    CHECK(upgrade.read(reg::VERSION, value));
    CHECK_EQ(value, kUpgradeVersion);
    CHECK(upgrade.read(reg::CAL_WEIGHT + 4, value));
    CHECK_EQ(value, 32768u);
    CHECK(upgrade.read(reg::CAL_WEIGHT + 5, value));
    CHECK_EQ(value, 0u);

    upgrade.write(reg::CAL_WEIGHT + 5, 0xFFFE0000);
    CHECK(upgrade.read(reg::CAL_WEIGHT + 5, value));
    CHECK_EQ(value, 0xFFFE0000u);
    upgrade.write(reg::CAL_WEIGHT + 5, 0x0003FFFF);
    CHECK(upgrade.read(reg::CAL_WEIGHT + 5, value));
    CHECK_EQ(value, 0xFFFFFFFFu);
    upgrade.write(reg::CALIBRATION, 0xFFFFFFFF);
    CHECK(upgrade.read(reg::CALIBRATION, value));
    CHECK_EQ(value, 1u);
    upgrade.write(reg::FOCUS_CURVATURE, 0xFFFFFFFF);
    CHECK(upgrade.read(reg::FOCUS_CURVATURE, value));
    CHECK_EQ(value, 0x3FFFFu);

    // Only a change of a stored value marks the calibration
    uint32_t mark = upgrade.calibration_mark;
    upgrade.write(reg::CAL_WEIGHT + 5, 0xFFFFFFFF);
    upgrade.write(reg::CALIBRATION, 3);
    upgrade.write(reg::FOCUS_CURVATURE, 5);
    CHECK_EQ(upgrade.calibration_mark, mark);
    upgrade.write(reg::CAL_WEIGHT + 200, 7);
    CHECK_EQ(upgrade.calibration_mark, mark + 1);

    CHECK_EQ(register_address("CAL_WEIGHT[255]"), 0x02FF);
    CHECK_EQ(register_address("cal_weight[0]"), 0x0200);
    CHECK_EQ(register_address("CAL_WEIGHT[256]"), -1);
    CHECK_EQ(register_address("GEOMETRY[127]"), 0x017F);
    CHECK_EQ(register_address("CALIBRATION"), 0x001D);
    CHECK_EQ(register_address("FOCUS_CURVATURE"), 0x001C);
}

// ============================================================================
// Whole image
// ============================================================================

// Unity weights with calibration on, and any weights with calibration off,
// give the shipping image's maps, rings and counts bit for bit.
void test_unity_matches_shipping()
{
    Registers shipping = short_maps(Variant::shipping);
    Registers unity = short_maps(Variant::upgrade);
    unity.write(reg::CALIBRATION, 1);
    Registers off = short_maps(Variant::upgrade);
    for (int index = 0; index < kWeightWords; ++index) off.write(uint16_t(reg::CAL_WEIGHT + index), 77777);

    Image reference(shipping), calibrated(unity), disabled(off);
    SyntheticArray a = tone_array(0.3), b = tone_array(0.3), c = tone_array(0.3);
    uint64_t periods = uint64_t(kPdmPerBaseband) * (kHistory + 3 * 200 + 8);
    run_periods(reference, a, periods);
    run_periods(calibrated, b, periods);
    run_periods(disabled, c, periods);

    CHECK(reference.maps().size() >= 3);
    for (const Image* image : {&calibrated, &disabled}) {
        CHECK_EQ(image->maps().size(), reference.maps().size());
        for (size_t k = 0; k < reference.maps().size(); ++k) {
            CHECK_EQ(image->maps()[k].valid, reference.maps()[k].valid);
            // Header word 14 reports calibration on, every other word is equal
            auto words = image->maps()[k].words;
            CHECK_EQ(words.at(14), image == &calibrated ? 1u << 16 : 0u);
            words.at(14) = reference.maps()[k].words.at(14);
            CHECK(words == reference.maps()[k].words);
        }
        for (int m = 0; m < kMics; ++m)
            for (int address = 0; address < 512; ++address)
                CHECK_EQ(image->ring(m).word(address), reference.ring(m).word(address));
        CHECK_EQ(image->band_saturations(), reference.band_saturations());
        CHECK(image->captures().size() == reference.captures().size());
    }
    CHECK(reference.maps().back().valid);
}

// A near full-scale tone with the largest gain saturates every large sample
// to the limit of its own sign, and each saturated part is counted.
void test_full_scale_largest_gain()
{
    Registers plain = short_maps(Variant::upgrade);
    Registers loud = short_maps(Variant::upgrade);
    loud.write(reg::CALIBRATION, 1);
    for (int m = 0; m < kMics; ++m) {
        loud.write(uint16_t(reg::CAL_WEIGHT + weight_index(m, 0, 0)), 131071);
        loud.write(uint16_t(reg::CAL_WEIGHT + weight_index(m, 0, 1)), 0);
        loud.write(uint16_t(reg::CAL_WEIGHT + weight_index(m, 1, 0)), uint32_t(-131072));
        loud.write(uint16_t(reg::CAL_WEIGHT + weight_index(m, 1, 1)), uint32_t(-131072));
    }
    // The ring still holds every sample formed, so the count is exact
    Image reference(plain), calibrated(loud);
    SyntheticArray a = tone_array(0.6), b = tone_array(0.6);
    int64_t written = kRingSamples;
    run_until_written(reference, a, written);
    run_until_written(calibrated, b, written);

    uint64_t expected = 0;
    int saturated_samples = 0;
    for (int m = 0; m < kMics; ++m)
        for (int band = 0; band < kBands; ++band)
            for (int64_t n = written - 256; n < written; ++n) {
                Complex18 x = ring_sample(reference, m, band, n);
                int saturations = 0;
                Complex18 y = weigh(x, band == 0 ? 131071 : -131072, band == 0 ? 0 : -131072, &saturations);
                expected += uint64_t(saturations);
                Complex18 got = ring_sample(calibrated, m, band, n);
                CHECK_EQ(got.i, y.i);
                CHECK_EQ(got.q, y.q);
                if (band == 0 && std::abs(x.i) * 4 > 65536) {
                    ++saturated_samples;
                    CHECK_EQ(got.i, x.i > 0 ? 65535 : -65535);
                }
            }
    CHECK(saturated_samples > 1000);
    CHECK_EQ(calibrated.band_saturations(), reference.band_saturations() + expected);
    CHECK_EQ(uint64_t(calibrated.read_register(reg::FE_SATURATION)),
             uint64_t(reference.read_register(reg::FE_SATURATION)) + expected);
}

// ============================================================================
// Apply and history break
// ============================================================================

struct ApplyRun {
    std::vector<MapRecord> maps;
    int64_t                start = 0;    // m_k of the map that took the apply
};

// Runs two maps, then the writes and an apply, and then past the next map
// start; the reference image runs the same stream without the writes.
ApplyRun run_apply(const std::function<void(Image&)>& writes, bool check_samples, int32_t new_wr,
                   int32_t new_wi)
{
    Registers registers = short_maps(Variant::upgrade);
    registers.write(reg::CALIBRATION, 1);
    Image image(registers), reference(registers);
    SyntheticArray a = tone_array(0.3), b = tone_array(0.3);

    int64_t apply_sample = kHistory + 2 * 200 + 50;
    run_until_written(image, a, apply_sample);
    run_until_written(reference, b, apply_sample);
    writes(image);
    image.command(command_bit::APPLY);
    uint64_t apply_period = image.pdm_index();

    int64_t m_k = kHistory + 3 * 200;
    CHECK(uint64_t(m_k) * kPdmPerBaseband + kApplyPointPeriods >= apply_period);
    run_until_written(image, a, m_k + 20);
    run_until_written(reference, b, m_k + 20);

    if (check_samples) {
        // Samples before m_k carry the old weights, from m_k on the new ones
        for (int m = 0; m < kMics; ++m)
            for (int64_t n = m_k - 20; n < m_k + 20; ++n) {
                Complex18 x = ring_sample(reference, m, 0, n);
                Complex18 y = n < m_k ? x : weigh(x, new_wr, new_wi);
                Complex18 got = ring_sample(image, m, 0, n);
                CHECK_EQ(got.i, y.i);
                CHECK_EQ(got.q, y.q);
            }
    }

    uint64_t periods = uint64_t(kPdmPerBaseband) * 2 * 200;
    run_periods(image, a, periods);
    ApplyRun run;
    run.maps = image.maps();
    run.start = m_k;
    return run;
}

const MapRecord& map_at(const ApplyRun& run, int64_t start)
{
    for (const MapRecord& record : run.maps)
        if (record.start == start) return record;
    throw std::runtime_error("no map at " + std::to_string(start));
}

void test_weight_change_breaks_history()
{
    ApplyRun run = run_apply(
        [](Image& image) {
            for (int m = 0; m < kMics; ++m) {
                image.write_register(uint16_t(reg::CAL_WEIGHT + weight_index(m, 0, 0)), 23170);
                image.write_register(uint16_t(reg::CAL_WEIGHT + weight_index(m, 0, 1)), 23170);
            }
        },
        true, 23170, 23170);
    CHECK(map_at(run, run.start - 200).valid);
    CHECK(!map_at(run, run.start).valid);
    CHECK(map_at(run, run.start + 200).valid);
}

void test_enable_change_breaks_history()
{
    ApplyRun run = run_apply([](Image& image) { image.write_register(reg::CALIBRATION, 0); }, false, 0, 0);
    CHECK(map_at(run, run.start - 200).valid);
    CHECK(!map_at(run, run.start).valid);
}

void test_unchanged_write_keeps_history()
{
    // The value already stored, a focus change and an unrelated register
    ApplyRun run = run_apply(
        [](Image& image) {
            image.write_register(uint16_t(reg::CAL_WEIGHT + 11), 0);
            image.write_register(reg::CALIBRATION, 1);
            image.write_register(reg::FOCUS_CURVATURE, 1000);
            image.write_register(reg::POWER_SHIFT, 7);
        },
        true, kUnityWeight, 0);
    CHECK(map_at(run, run.start - 200).valid);
    CHECK(map_at(run, run.start).valid);
}

void test_restored_write_breaks_history()
{
    ApplyRun run = run_apply(
        [](Image& image) {
            image.write_register(uint16_t(reg::CAL_WEIGHT + 11), 5);
            image.write_register(uint16_t(reg::CAL_WEIGHT + 11), 0);
        },
        true, kUnityWeight, 0);
    CHECK(!map_at(run, run.start).valid);
}

// A front-end reset takes the shadow set, tables and grid included, without
// an apply, as the map scheduler does
void test_reset_takes_shadow_set()
{
    Registers registers = short_maps(Variant::upgrade);
    Image image(registers);
    SyntheticArray array = tone_array(0.3);
    run_periods(image, array, uint64_t(kPdmPerBaseband) * 40);

    image.write_register(reg::GRID_SIZE, 0x0405);
    image.write_register(reg::CALIBRATION, 1);
    image.write_register(reg::SOFT_RESET, 1);
    run_periods(image, array, 200);
    image.write_register(reg::SOFT_RESET, 0);
    run_periods(image, array, uint64_t(kPdmPerBaseband) * (kHistory + 2 * 200 + 8));

    CHECK(!image.maps().empty());
    const MapRecord& first = image.maps().front();
    CHECK_EQ(first.words.at(3) & 0x7F, 5u);
    CHECK_EQ((first.words.at(3) >> 8) & 0x3F, 4u);
    CHECK_EQ(first.words.at(14), 1u << 16);
}

// Weights measured at one band centre and kept after the band moves leave
// the mismatch of the new frequency partly uncorrected
void test_weights_kept_across_band_change()
{
    auto mismatch = draw_mismatch(1);
    auto residual = [&](double measured, double used, double& worst_db, double& worst_degrees) {
        std::complex<double> response[kMics], mean_measured = 0.0;
        for (int m = 0; m < kMics; ++m) {
            response[m] = std::polar(mismatch[size_t(m)].gain_at(measured),
                                     mismatch[size_t(m)].phase_at(measured) * M_PI / 180.0);
            mean_measured += response[m] / double(kMics);
        }
        std::complex<double> corrected[kMics], mean_used = 0.0;
        for (int m = 0; m < kMics; ++m) {
            std::complex<double> weight = mean_measured / response[m];
            corrected[m] = weight * std::polar(mismatch[size_t(m)].gain_at(used),
                                               mismatch[size_t(m)].phase_at(used) * M_PI / 180.0);
            mean_used += corrected[m] / double(kMics);
        }
        worst_db = worst_degrees = 0.0;
        for (int m = 0; m < kMics; ++m) {
            std::complex<double> ratio = corrected[m] / mean_used;
            worst_db = std::max(worst_db, std::abs(20.0 * std::log10(std::abs(ratio))));
            worst_degrees = std::max(worst_degrees, std::abs(std::arg(ratio)) * 180.0 / M_PI);
        }
    };

    double kept_db, kept_degrees, fresh_db, fresh_degrees;
    residual(band_centre(50332), band_centre(80531), kept_db, kept_degrees);
    residual(band_centre(80531), band_centre(80531), fresh_db, fresh_degrees);
    std::printf("  weights from 25 kHz used at 40 kHz: %.2f dB, %.1f degrees; measured at 40 kHz: %.4f dB, %.4f degrees\n",
                kept_db, kept_degrees, fresh_db, fresh_degrees);
    CHECK(kept_degrees > 5.0);
    CHECK(fresh_degrees < 1e-6);
    CHECK(fresh_db < 1e-6);
}

// ============================================================================
// Calibration procedure
// ============================================================================

// Captures a mismatched array with the model, computes the weights and
// checks them against the mismatch and against the calibrated band outputs.
void check_procedure(double range, double u, double v)
{
    double x[kMics], y[kMics];
    acam::testing::square_array(kPitch, x, y);
    Geometry geometry;
    for (int m = 0; m < kMics; ++m) {
        geometry.x[size_t(m)] = x[m];
        geometry.y[size_t(m)] = y[m];
    }

    StimulusSettings settings;
    settings.source = SourceType::tone;
    settings.frequency = band_frequency(0);
    settings.level = -12.0;
    settings.u = u;
    settings.v = v;
    settings.range = range;
    settings.mismatch = true;

    Registers registers = short_maps(Variant::upgrade);
    Image image(registers);
    std::vector<CaptureRecord> records;
    image.observe_samples([&](uint32_t index, const int32_t*, const int32_t* d) {
        if (index < 1000) return;
        CaptureRecord record;
        record.index = index;
        record.tag = CaptureTag::record;
        for (int m = 0; m < kMics; ++m) record.words[size_t(m)] = int16_t(d[m]);
        records.push_back(record);
    });
    Stimulus stimulus(settings, geometry);
    while (records.size() < 8192) image.push_pdm(stimulus.next());

    ReferenceSource source;
    if (range > 0) {
        source.far_field = false;
        source.x = range * u;
        source.y = range * v;
        source.z = range * std::sqrt(1.0 - u * u - v * v);
    } else {
        source.u = u;
        source.v = v;
    }
    uint32_t freq[kBands] = {50332, 80531};
    bool bands[kBands] = {true, false};
    CalibrationResult result = calibrate_array(records, x, y, source, freq, bands);
    CHECK(result.faulty.empty());
    for (int m = 0; m < kMics; ++m) {
        CHECK_EQ(result.words[size_t(weight_index(m, 1, 0))], kUnityWeight);
        CHECK_EQ(result.words[size_t(weight_index(m, 1, 1))], 0);
    }

    // Weight times mismatch is one common factor
    auto mismatch = draw_mismatch(settings.mismatch_seed);
    double frequency = band_frequency(0);
    std::complex<double> first;
    for (int m = 0; m < kMics; ++m) {
        std::complex<double> weight(result.words[size_t(weight_index(m, 0, 0))] / 32768.0,
                                    result.words[size_t(weight_index(m, 0, 1))] / 32768.0);
        std::complex<double> product =
            weight * std::polar(mismatch[size_t(m)].gain_at(frequency),
                                mismatch[size_t(m)].phase_at(frequency) * M_PI / 180.0);
        if (m == 0) first = product;
        std::complex<double> ratio = product / first;
        CHECK(std::abs(20.0 * std::log10(std::abs(ratio))) < 0.05);
        CHECK(std::abs(std::arg(ratio)) * 180.0 / M_PI < 0.3);
    }

    // The calibrated band outputs match the ideal array far better than the
    // raw ones; the tone sits at the band centre, so each is a steady phasor
    for (int pass = 0; pass < 2; ++pass) {
        Registers loaded = short_maps(Variant::upgrade);
        if (pass == 1) {
            loaded.write(reg::CALIBRATION, 1);
            for (int index = 0; index < kWeightWords; ++index)
                loaded.write(uint16_t(reg::CAL_WEIGHT + index), uint32_t(result.words[size_t(index)]));
        }
        Image run(loaded);
        Stimulus again(settings, geometry);
        while (run.written_count() < 600) run.push_pdm(again.next());
        std::complex<double> reference_response;
        double worst_db = 0.0, worst_degrees = 0.0;
        for (int m = 0; m < kMics; ++m) {
            std::complex<double> sum = 0.0;
            for (int64_t n = 400; n < 600; ++n) {
                Complex18 sample = run.ring(m).read(0, n);
                sum += std::complex<double>(sample.i, sample.q);
            }
            std::complex<double> response = sum / ideal_response(source, x[m], y[m], m, frequency);
            if (m == 0) reference_response = response;
            std::complex<double> ratio = response / reference_response;
            worst_db = std::max(worst_db, std::abs(20.0 * std::log10(std::abs(ratio))));
            worst_degrees = std::max(worst_degrees, std::abs(std::arg(ratio)) * 180.0 / M_PI);
        }
        if (pass == 0) {
            CHECK(worst_db > 1.0);
            CHECK(worst_degrees > 5.0);
        } else {
            CHECK(worst_db < 0.05);
            CHECK(worst_degrees < 0.3);
        }
    }
}

void test_procedure_far_field()
{
    check_procedure(0.0, 0.2, -0.1);
}

void test_procedure_near_source()
{
    check_procedure(0.3, -0.15, 0.25);
}

void test_dead_microphone_is_muted()
{
    double x[kMics], y[kMics];
    acam::testing::square_array(kPitch, x, y);
    std::vector<CaptureRecord> records(kMinimumRecords);
    double frequency = band_frequency(1);
    for (size_t k = 0; k < records.size(); ++k) {
        records[k].index = uint32_t(100 + k);
        for (int m = 0; m < kMics; ++m) {
            double amplitude = m == 9 ? 500.0 : 6000.0;
            double phase = 2.0 * M_PI * frequency * (double(k) / kInputRate + (m & 1 ? kPairDelay : 0.0));
            records[k].words[size_t(m)] = int16_t(std::lround(amplitude * std::cos(phase)));
        }
    }
    ReferenceSource source;
    uint32_t freq[kBands] = {50332, 80531};
    bool bands[kBands] = {false, true};
    CalibrationResult result = calibrate_array(records, x, y, source, freq, bands);
    CHECK_EQ(result.faulty.size(), size_t(1));
    CHECK_EQ(result.faulty[0].first, 9);
    CHECK_EQ(result.words[size_t(weight_index(9, 1, 0))], 0);
    CHECK_EQ(result.words[size_t(weight_index(9, 1, 1))], 0);
    for (int m = 0; m < kMics; ++m) {
        if (m == 9) continue;
        CHECK(std::abs(result.words[size_t(weight_index(m, 1, 0))] - kUnityWeight) <= 8);
        CHECK(std::abs(result.words[size_t(weight_index(m, 1, 1))]) <= 8);
    }

    // A gap in the records is refused
    records[100].index += 1;
    bool refused = false;
    try {
        calibrate_array(records, x, y, source, freq, bands);
    } catch (const std::runtime_error&) {
        refused = true;
    }
    CHECK(refused);
}

void test_weight_word_rounding()
{
    CHECK_EQ(weight_word(1.0), 32768);
    CHECK_EQ(weight_word(4.0), 131071);
    CHECK_EQ(weight_word(-4.0), -131072);
    CHECK_EQ(weight_word(-5.0), -131072);
    CHECK_EQ(weight_word(1.5 / 32768.0), 2);
    CHECK_EQ(weight_word(-1.5 / 32768.0), -2);
}

}  // namespace

int main()
{
    return acam::testing::run({
        {"unity_is_identity",             test_unity_is_identity},
        {"weight_arithmetic",             test_weight_arithmetic},
        {"largest_gain_saturates",        test_largest_gain_saturates},
        {"registers_and_variants",        test_registers_and_variants},
        {"unity_matches_shipping",        test_unity_matches_shipping},
        {"full_scale_largest_gain",       test_full_scale_largest_gain},
        {"weight_change_breaks_history",  test_weight_change_breaks_history},
        {"enable_change_breaks_history",  test_enable_change_breaks_history},
        {"unchanged_write_keeps_history", test_unchanged_write_keeps_history},
        {"restored_write_breaks_history", test_restored_write_breaks_history},
        {"reset_takes_shadow_set",        test_reset_takes_shadow_set},
        {"weights_kept_across_band_change", test_weights_kept_across_band_change},
        {"procedure_far_field",           test_procedure_far_field},
        {"procedure_near_source",         test_procedure_near_source},
        {"dead_microphone_is_muted",      test_dead_microphone_is_muted},
        {"weight_word_rounding",          test_weight_word_rounding},
    });
}
