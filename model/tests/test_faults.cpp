// ============================================================================
// test_faults.cpp   Board faults of the stimulus generator
// ============================================================================

#include "acam/stimulus.h"
#include "acam/testing.h"

#include <cmath>
#include <complex>
#include <cstdio>
#include <fstream>
#include <stdexcept>
#include <string>
#include <unistd.h>
#include <vector>

namespace {

using acam::BoardFault;
using acam::FaultKind;

constexpr uint64_t kPeriods   = 40000;
constexpr double   kFrequency = 25000.0;

// ============================================================================
// Streams
// ============================================================================

acam::Geometry reference_geometry()
{
    for (const char* path : {"../tests/cases/geometry.csv", "tests/cases/geometry.csv"})
        if (std::ifstream(path))
            return acam::load_geometry(path);
    throw std::runtime_error("tests/cases/geometry.csv not found");
}

acam::StimulusSettings tone_settings()
{
    acam::StimulusSettings settings;
    settings.source = acam::SourceType::tone;
    settings.frequency = kFrequency;
    settings.u = 0.21;
    settings.v = -0.13;
    settings.level = acam::kToneTopLevel;
    settings.seed = 41;
    return settings;
}

struct Streams {
    std::vector<uint64_t>   healthy;
    std::vector<uint64_t>   faulted;
    std::vector<BoardFault> applied;
};

Streams make_streams(const std::vector<BoardFault>& faults, uint64_t fault_seed = acam::kFaultSeed)
{
    static const acam::Geometry geometry = reference_geometry();
    auto settings = tone_settings();
    acam::Stimulus healthy(settings, geometry);
    settings.faults = faults;
    settings.fault_seed = fault_seed;
    acam::Stimulus faulted(settings, geometry);
    return {healthy.generate(kPeriods), faulted.generate(kPeriods), faulted.faults()};
}

bool bit(const std::vector<uint64_t>& words, int mic, uint64_t period)
{
    return (words[period] >> mic) & 1;
}

// Partner bit q(m, p), the other channel of the line captured just before
bool partner(const std::vector<uint64_t>& words, int mic, uint64_t period)
{
    if (mic & 1)
        return bit(words, mic - 1, period);
    return period > 0 && bit(words, mic + 1, period - 1);
}

// Every channel outside the given line or microphone equals the healthy one
void check_others(const Streams& streams, uint64_t keep_mask)
{
    for (uint64_t period = 0; period < kPeriods; ++period)
        CHECK_EQ(streams.faulted[period] & ~keep_mask, streams.healthy[period] & ~keep_mask);
}

uint64_t line_mask(int mic)
{
    return uint64_t{3} << (mic & ~1);
}

// Binomial fraction within five standard deviations
void check_fraction(uint64_t hits, uint64_t trials, double expected, const char* what)
{
    CHECK(trials > 1000);
    const double fraction = double(hits) / double(trials);
    const double sigma = std::sqrt(expected * (1.0 - expected) / double(trials));
    std::printf("      %s: %.4f over %llu samples, expected %.4f\n", what, fraction,
                static_cast<unsigned long long>(trials), expected);
    CHECK(std::fabs(fraction - expected) <= 5.0 * sigma + 1e-12);
}

// Amplitude of the tone in one channel, from its bits
double tone_amplitude(const std::vector<uint64_t>& words, int mic)
{
    std::complex<double> sum = 0.0;
    for (uint64_t period = 0; period < kPeriods; ++period) {
        const double angle = 2.0 * M_PI * kFrequency * double(period) / acam::kPdmRate;
        sum += (bit(words, mic, period) ? 1.0 : -1.0) * std::polar(1.0, -angle);
    }
    return 2.0 * std::abs(sum) / double(kPeriods);
}

// ============================================================================
// Line faults
// ============================================================================

void stuck_lines()
{
    const auto streams = make_streams({{FaultKind::stuck0, 6}, {FaultKind::stuck1, 41}});
    check_others(streams, line_mask(6) | line_mask(41));
    for (uint64_t period = 0; period < kPeriods; ++period) {
        CHECK(!bit(streams.faulted, 6, period) && !bit(streams.faulted, 7, period));
        CHECK(bit(streams.faulted, 40, period) && bit(streams.faulted, 41, period));
    }
}

// The missing channel reads its partner's 1 with probability x and never
// reads a 1 that its partner did not drive. The partner is untouched.
void check_missing(FaultKind kind, int mic, double hold)
{
    const auto streams = make_streams({{kind, mic, hold}});
    check_others(streams, uint64_t{1} << mic);
    const double x = streams.applied.at(0).hold;

    uint64_t partner_ones = 0, held = 0, agree = 0, ones = 0;
    for (uint64_t period = 0; period < kPeriods; ++period) {
        const bool own = bit(streams.faulted, mic, period);
        const bool other = partner(streams.faulted, mic, period);
        CHECK(!own || other);
        partner_ones += other;
        held += own;
        agree += own == other;
        ones += own;
    }
    if (kind == FaultKind::missing_hold)
        CHECK_EQ(held, partner_ones);
    else if (kind == FaultKind::missing_float)
        CHECK_EQ(held, uint64_t{0});
    else
        check_fraction(held, partner_ones, x, "partner ones held");

    // Agreement (1 + x) / 2 and density x / 2 for a partner near half density
    const double agreement = double(agree) / kPeriods;
    const double density = double(ones) / kPeriods;
    std::printf("      x = %.4f: agreement with the partner %.4f, ones density %.4f\n", x, agreement,
                density);
    CHECK(std::fabs(agreement - (1.0 + x) / 2.0) < 0.02);
    CHECK(std::fabs(density - x / 2.0) < 0.02);
}

void missing_forms()
{
    check_missing(FaultKind::missing_hold, 13, -1.0);
    check_missing(FaultKind::missing_hold, 20, -1.0);
    check_missing(FaultKind::missing_float, 13, -1.0);
    check_missing(FaultKind::missing_float, 20, -1.0);
    check_missing(FaultKind::missing_partial, 13, -1.0);
    check_missing(FaultKind::missing_partial, 20, -1.0);
}

// For x from 1/2 to 7/8 neither an agreement limit at 15/16 nor the
// density flag at d = 1 would see the missing channel.
void missing_partial_escapes_agreement()
{
    for (double x : {0.5, 0.75, 0.875}) {
        const auto streams = make_streams({{FaultKind::missing_partial, 33, x}});
        uint64_t agree = 0, ones = 0;
        for (uint64_t period = 0; period < kPeriods; ++period) {
            agree += bit(streams.faulted, 33, period) == partner(streams.faulted, 33, period);
            ones += bit(streams.faulted, 33, period);
        }
        CHECK(16 * agree < 15 * kPeriods);
        CHECK(4 * ones >= kPeriods);
    }
}

// The shared edge carries both outputs and reads either where they
// differ. The undriven edge holds the last driven 1 with probability x.
void check_same_edge(int mic)
{
    const auto streams = make_streams({{FaultKind::same_edge, mic}});
    check_others(streams, line_mask(mic));
    const int other = mic ^ 1;
    const double x = streams.applied.at(0).hold;
    CHECK(x >= acam::kHoldLow && x <= acam::kHoldHigh);

    uint64_t differ = 0, other_wins = 0, shared_ones = 0, partner_ones = 0, held = 0;
    for (uint64_t period = 0; period < kPeriods; ++period) {
        const bool own_raw = bit(streams.healthy, mic, period);
        const bool other_raw = bit(streams.healthy, other, period);
        const bool shared = bit(streams.faulted, other, period);
        if (own_raw == other_raw) {
            CHECK_EQ(shared, other_raw);
        } else {
            ++differ;
            other_wins += shared == other_raw;
            shared_ones += shared;
        }

        const bool own = bit(streams.faulted, mic, period);
        const bool last = partner(streams.faulted, mic, period);
        CHECK(!own || last);
        partner_ones += last;
        held += own;
    }
    check_fraction(other_wins, differ, 0.5, "contention won by the partner");
    check_fraction(shared_ones, differ, 0.5, "contention read as 1");
    check_fraction(held, partner_ones, x, "last driven ones held");
}

void same_edge()
{
    check_same_edge(26);
    check_same_edge(51);
}

// ============================================================================
// Acoustic faults
// ============================================================================

void acoustic()
{
    const auto streams = make_streams({{FaultKind::low6db, 9}, {FaultKind::silent, 54}});
    check_others(streams, (uint64_t{1} << 9) | (uint64_t{1} << 54));

    const double low = tone_amplitude(streams.faulted, 9) / tone_amplitude(streams.healthy, 9);
    const double silent = tone_amplitude(streams.faulted, 54) / tone_amplitude(streams.healthy, 54);
    std::printf("      tone after the fault: 6 dB low %.2f dB, no acoustic input %.1f dB\n",
                20.0 * std::log10(low), 20.0 * std::log10(silent));
    CHECK(std::fabs(20.0 * std::log10(low) + 6.02) < 0.1);
    CHECK(silent < 0.01);
}

// ============================================================================
// Seed and settings
// ============================================================================

void seeded()
{
    const std::vector<BoardFault> faults = {{FaultKind::missing_partial, 3}, {FaultKind::same_edge, 44}};
    const auto first = make_streams(faults);
    const auto again = make_streams(faults);
    const auto other = make_streams(faults, acam::kFaultSeed + 1);
    CHECK(first.faulted == again.faulted);
    CHECK(first.faulted != other.faulted);
    CHECK(first.applied.at(0).hold != other.applied.at(0).hold);
    for (const auto& streams : {first, other})
        for (const auto& fault : streams.applied)
            CHECK(fault.hold >= acam::kHoldLow && fault.hold <= acam::kHoldHigh);
}

void no_fault_unchanged()
{
    const auto streams = make_streams({});
    CHECK(streams.faulted == streams.healthy);
}

bool rejected(const std::vector<BoardFault>& faults)
{
    auto settings = tone_settings();
    settings.faults = faults;
    try {
        acam::check_stimulus(settings);
    } catch (const std::runtime_error&) {
        return true;
    }
    return false;
}

bool parse_rejected(const std::string& text)
{
    try {
        acam::parse_board_faults(text);
    } catch (const std::runtime_error&) {
        return true;
    }
    return false;
}

void case_settings()
{
    char path[] = "/tmp/acam_faults_XXXXXX";
    const int handle = mkstemp(path);
    CHECK(handle >= 0);
    close(handle);
    {
        std::ofstream file(path);
        file << "stim_source = tone\nboard_fault = stuck0:4, missing_partial:13 ,low6db:63\n"
                "fault_seed = 77\n";
    }
    const auto settings = acam::load_stimulus(path);
    std::remove(path);
    CHECK_EQ(settings.faults.size(), size_t{3});
    CHECK(settings.faults[0].kind == FaultKind::stuck0 && settings.faults[0].mic == 4);
    CHECK(settings.faults[1].kind == FaultKind::missing_partial && settings.faults[1].mic == 13);
    CHECK(settings.faults[2].kind == FaultKind::low6db && settings.faults[2].mic == 63);
    CHECK_EQ(settings.fault_seed, uint64_t{77});

    CHECK(parse_rejected("stuck2:4"));
    CHECK(parse_rejected("missing:4"));
    CHECK(parse_rejected("stuck0:64"));
    CHECK(parse_rejected("stuck0:-1"));
    CHECK(parse_rejected("stuck0"));
    CHECK(parse_rejected("stuck0:4,"));
    CHECK(parse_rejected(""));
    CHECK(rejected({{FaultKind::stuck0, 4}, {FaultKind::missing_hold, 5}}));
    CHECK(rejected({{FaultKind::silent, 4}, {FaultKind::low6db, 4}}));
    CHECK(rejected({{FaultKind::silent, 64}}));
    CHECK(!rejected({{FaultKind::missing_hold, 4}, {FaultKind::low6db, 5}}));
}

}  // namespace

int main()
{
    return acam::testing::run({
        {"faults_stuck_lines", stuck_lines},
        {"faults_missing_forms", missing_forms},
        {"faults_missing_partial_escapes_agreement", missing_partial_escapes_agreement},
        {"faults_same_edge", same_edge},
        {"faults_acoustic", acoustic},
        {"faults_seeded", seeded},
        {"faults_none_unchanged", no_fault_unchanged},
        {"faults_case_settings", case_settings},
    });
}
