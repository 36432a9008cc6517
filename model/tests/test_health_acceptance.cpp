// ============================================================================
// test_health_acceptance.cpp   Health monitor on the acceptance positions
// ============================================================================

#include "acam/calibration.h"
#include "acam/health.h"
#include "acam/image.h"
#include "acam/registers.h"
#include "acam/stimulus.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <tuple>
#include <type_traits>
#include <vector>

namespace {

using acam::FaultKind;
using acam::HealthSet;

constexpr int      kPositions   = 200;
constexpr int      kFloorSets   = 16;
constexpr int      kWindow      = 3;
constexpr uint64_t kFloorSeed   = 0x5EED0F1000ull;
constexpr double   kMarginDb    = 1.0;

double decibels(double ratio) { return ratio > 0.0 ? 10.0 * std::log10(ratio) : -999.0; }

// ============================================================================
// Positions and runs
// ============================================================================

struct Position {
    int                    index     = 0;
    double                 u         = 0.0;
    double                 v         = 0.0;
    int                    band      = 0;
    acam::SourceType       source    = acam::SourceType::tone;
    double                 frequency = 0.0;
    double                 band_low  = 0.0;
    double                 band_high = 0.0;
    double                 level     = 0.0;
    double                 mic_noise = 0.0;
    uint32_t               words[2]  = {0, 0};
    uint64_t               seed      = 0;
};

double number(const std::string& text, const std::string& where)
{
    size_t used = 0;
    double value = 0.0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(where + ": bad number '" + text + "'");
    return value;
}

std::vector<Position> load_positions(const std::string& path)
{
    const std::string header =
        "position,u,v,band,source,frequency_hz,band_low_hz,band_high_hz,level_dbfs,"
        "mic_noise_dbfs,band0_freq,band1_freq,seed";
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);

    std::vector<Position> positions;
    bool have_header = false;
    std::string line;
    int line_number = 0;
    while (std::getline(file, line)) {
        ++line_number;
        if (line.empty() || line[0] == '#')
            continue;
        const std::string where = path + ":" + std::to_string(line_number);
        if (!have_header) {
            if (line != header)
                throw std::runtime_error(where + ": unexpected header");
            have_header = true;
            continue;
        }

        std::vector<std::string> fields;
        std::stringstream stream(line);
        std::string field;
        while (std::getline(stream, field, ','))
            fields.push_back(field);
        if (fields.size() != 13)
            throw std::runtime_error(where + ": expected 13 fields");

        Position position;
        position.index = int(number(fields[0], where));
        position.u = number(fields[1], where);
        position.v = number(fields[2], where);
        position.band = int(number(fields[3], where));
        if (fields[4] != "tone" && fields[4] != "noise")
            throw std::runtime_error(where + ": source must be tone or noise");
        position.source = fields[4] == "tone" ? acam::SourceType::tone : acam::SourceType::noise;
        position.frequency = number(fields[5], where);
        position.band_low = number(fields[6], where);
        position.band_high = number(fields[7], where);
        position.level = number(fields[8], where);
        position.mic_noise = number(fields[9], where);
        position.words[0] = uint32_t(number(fields[10], where));
        position.words[1] = uint32_t(number(fields[11], where));
        position.seed = uint64_t(number(fields[12], where));
        if (position.index != int(positions.size()) || position.band < 0 || position.band > 1)
            throw std::runtime_error(where + ": bad position number or band");
        positions.push_back(position);
    }
    if (positions.size() != kPositions)
        throw std::runtime_error(path + ": expected " + std::to_string(kPositions) + " positions");
    return positions;
}

// Stimulus of one stream: the mismatched array with the source at 0.350 m
// or 1.000 m by the parity of position + seed, and a noise seed of its own.
// Focus and calibration act after the band outputs, so they do not reach
// the figures.
const double kRanges[2] = {0.35, 1.0};

acam::StimulusSettings stream_settings(const Position& position, int seed, const acam::Geometry& geometry)
{
    acam::StimulusSettings settings;
    settings.source = position.source;
    settings.frequency = position.frequency;
    settings.band_low = position.band_low;
    settings.band_high = position.band_high;
    settings.u = position.u;
    settings.v = position.v;
    settings.level = position.level;
    settings.mic_noise = position.mic_noise;
    settings.seed = position.seed + (uint64_t(seed) << 32);
    settings.range = kRanges[(position.index + seed) & 1];
    settings.mismatch = true;
    settings.mismatch_seed = acam::kMismatchSeed;

    // Same level cut as the map acceptance for a near source or a loud microphone
    const double top = acam::top_level(settings.source);
    const double peak_gain = acam::Stimulus(settings, geometry).peak_gain_db();
    if (settings.level + peak_gain > top)
        settings.level = top - peak_gain;
    return settings;
}

acam::Registers monitor_registers(const uint32_t* words)
{
    acam::Registers registers;
    registers.variant = acam::Variant::upgrade;
    registers.band0_freq = words[0];
    registers.band1_freq = words[1];
    registers.control = 0;
    registers.health_control = 1;
    return registers;
}

// ============================================================================
// Monitor runs
// ============================================================================

std::vector<HealthSet> monitor_sets(const acam::StimulusSettings& settings, const acam::Geometry& geometry,
                                    const uint32_t* words, size_t count)
{
    acam::Stimulus stimulus(settings, geometry);
    acam::Image image(monitor_registers(words));
    const uint64_t period = acam::limit_imaging(monitor_registers(words)).period;
    const uint64_t limit = acam::kHealthFirstPeriod + 192 * period * (count + 2);

    while (image.health().published().size() < count && image.pdm_index() < limit)
        image.push_pdm(stimulus.next());

    if (stimulus.overloaded())
        throw std::runtime_error("modulator overload");
    const auto& published = image.health().published();
    if (published.size() < count)
        throw std::runtime_error("only " + std::to_string(published.size()) + " of " + std::to_string(count) +
                                 " health sets published");
    for (size_t index = 0; index < count; ++index)
        if (published[index].map_number != index || published[index].period != period)
            throw std::runtime_error("health set " + std::to_string(index) + " is of map " +
                                     std::to_string(published[index].map_number) + " with P = " +
                                     std::to_string(published[index].period));
    return {published.begin(), published.begin() + long(count)};
}

// ============================================================================
// Reference capture
// ============================================================================

// The calibration procedure of the map acceptance: two tones at the band
// centres from 1 m on the array axis, 65,536 records frozen, weights from
// the window.
constexpr double   kReferenceRange   = 1.0;
constexpr double   kReferenceLevel   = -21.0;
constexpr double   kReferenceNoise   = -65.0;
constexpr uint64_t kReferenceSeed    = 77;
constexpr uint32_t kReferenceRecords = 65536;
constexpr uint32_t kReferenceArm     = 1250;

std::array<int32_t, acam::kWeightWords> reference_weights(const acam::Geometry& geometry, const uint32_t* freq)
{
    acam::StimulusSettings settings;
    settings.frequency = acam::band_centre(freq[0]);
    settings.more_tones.assign(1, acam::band_centre(freq[1]));
    settings.range = kReferenceRange;
    settings.level = kReferenceLevel;
    settings.mic_noise = kReferenceNoise;
    settings.seed = kReferenceSeed;
    settings.mismatch = true;
    settings.mismatch_seed = acam::kMismatchSeed;
    settings.periods = uint64_t(kReferenceArm + kReferenceRecords + 64) * 24;
    acam::Stimulus stimulus(settings, geometry);

    acam::Registers registers;
    registers.variant = acam::Variant::upgrade;
    registers.band0_freq = freq[0];
    registers.band1_freq = freq[1];
    registers.control = 0x2;
    registers.capture_post = kReferenceRecords;
    for (int mic = 0; mic < acam::kMics; ++mic) {
        registers.gx[mic] = acam::geometry_register(geometry.x[mic]);
        registers.gy[mic] = acam::geometry_register(geometry.y[mic]);
    }
    acam::Image image(registers);
    const uint64_t arm_period = uint64_t(kReferenceArm) * 24 + 12;
    while (image.pdm_index() < settings.periods && image.capture().state() != acam::CaptureState::frozen) {
        if (image.pdm_index() == arm_period)
            image.command(0x6);
        image.push_pdm(stimulus.next());
    }
    if (stimulus.overloaded())
        throw std::runtime_error("reference capture: modulator overload");
    if (image.capture().state() != acam::CaptureState::frozen)
        throw std::runtime_error("reference capture: window not frozen");

    acam::ReferenceSource source;
    source.far_field = false;
    source.z = kReferenceRange;
    const bool bands[acam::kBands] = {true, true};
    const auto result =
        acam::calibrate_array(image.captures(), geometry.x.data(), geometry.y.data(), source, freq, bands);
    if (!result.faulty.empty())
        throw std::runtime_error("reference capture: microphone " + std::to_string(result.faulty[0].first) +
                                 " reported faulty");
    return result.words;
}

// ============================================================================
// Faults
// ============================================================================

struct FaultSlot {
    FaultKind kind;
    double    hold;
};

// Missing microphones at x drawn and at 1/2, 3/4 and 7/8 on top of the
// forms that hold every and no partner 1
const std::vector<FaultSlot> kFaultSlots = {
    {FaultKind::stuck0, -1.0},
    {FaultKind::stuck1, -1.0},
    {FaultKind::missing_hold, -1.0},
    {FaultKind::missing_float, -1.0},
    {FaultKind::missing_partial, -1.0},
    {FaultKind::missing_partial, 0.5},
    {FaultKind::missing_partial, 0.75},
    {FaultKind::missing_partial, 0.875},
    {FaultKind::same_edge, -1.0},
    {FaultKind::low6db, -1.0},
    {FaultKind::silent, -1.0},
};
constexpr size_t kSlots = 11;

// Slot s of stream (position p, seed k) goes on line (3 s + p + 5 k) mod 32,
// on the rising or falling edge by the parity of p + k + s, so the faults
// move over every line and both edges and never share a line.
std::vector<acam::BoardFault> stream_faults(int position, int seed)
{
    std::vector<acam::BoardFault> faults;
    for (size_t slot = 0; slot < kFaultSlots.size(); ++slot) {
        const int line = int(3 * slot + size_t(position) + 5 * size_t(seed)) % 32;
        const int mic = 2 * line + int((size_t(position) + size_t(seed) + slot) & 1);
        faults.push_back({kFaultSlots[slot].kind, mic, kFaultSlots[slot].hold});
    }
    return faults;
}

std::string slot_name(size_t slot)
{
    std::string name = acam::fault_name(kFaultSlots[slot].kind);
    if (kFaultSlots[slot].hold >= 0.0) {
        char text[32];
        std::snprintf(text, sizeof text, " x=%.3f", kFaultSlots[slot].hold);
        name += text;
    }
    return name;
}

// ============================================================================
// Streams and their record
// ============================================================================

// Seed 0 of a position is the healthy array and every later seed carries
// the eleven faults.
struct Stream {
    int32_t          position = 0;
    int32_t          seed     = 0;
    double           range    = 0.0;
    int32_t          faulted  = 0;
    acam::BoardFault faults[kSlots] = {};
    HealthSet        sets[kWindow];
};

struct Plan {
    acam::HealthFloors                      floors{};
    std::array<int32_t, acam::kWeightWords> weights{};
};

using PlanKey = std::tuple<uint32_t, uint32_t, double>;

PlanKey plan_key(const Position& position)
{
    return {position.words[0], position.words[1], position.mic_noise};
}

static_assert(std::is_trivially_copyable<Stream>::value, "streams are stored as bytes");
static_assert(std::is_trivially_copyable<Plan>::value, "plans are stored as bytes");

constexpr char kRecordMagic[8] = {'A', 'C', 'H', 'L', 'T', 'H', '0', '2'};

void write_records(const std::string& path, const std::map<PlanKey, Plan>& plans, const std::vector<Stream>& streams)
{
    std::ofstream file(path, std::ios::binary);
    const uint64_t counts[2] = {plans.size(), streams.size()};
    file.write(kRecordMagic, sizeof kRecordMagic);
    file.write(reinterpret_cast<const char*>(counts), sizeof counts);
    for (const auto& [key, plan] : plans) {
        const uint32_t words[2] = {std::get<0>(key), std::get<1>(key)};
        const double noise = std::get<2>(key);
        file.write(reinterpret_cast<const char*>(words), sizeof words);
        file.write(reinterpret_cast<const char*>(&noise), sizeof noise);
        file.write(reinterpret_cast<const char*>(&plan), sizeof plan);
    }
    file.write(reinterpret_cast<const char*>(streams.data()), std::streamsize(streams.size() * sizeof(Stream)));
    if (!file)
        throw std::runtime_error("cannot write " + path);
}

void read_records(const std::string& path, std::map<PlanKey, Plan>& plans, std::vector<Stream>& streams)
{
    std::ifstream file(path, std::ios::binary);
    char magic[sizeof kRecordMagic];
    uint64_t counts[2] = {0, 0};
    file.read(magic, sizeof magic);
    file.read(reinterpret_cast<char*>(counts), sizeof counts);
    if (!file || std::memcmp(magic, kRecordMagic, sizeof magic) != 0)
        throw std::runtime_error(path + ": not a record of this test");
    for (uint64_t index = 0; index < counts[0]; ++index) {
        uint32_t words[2];
        double noise;
        Plan plan;
        file.read(reinterpret_cast<char*>(words), sizeof words);
        file.read(reinterpret_cast<char*>(&noise), sizeof noise);
        file.read(reinterpret_cast<char*>(&plan), sizeof plan);
        plans[{words[0], words[1], noise}] = plan;
    }
    streams.resize(counts[1]);
    file.read(reinterpret_cast<char*>(streams.data()), std::streamsize(streams.size() * sizeof(Stream)));
    if (!file || file.peek() != std::char_traits<char>::eof())
        throw std::runtime_error(path + ": truncated or overlong record");
}

// ============================================================================
// Work list
// ============================================================================

struct Options {
    std::string positions_path;
    std::string geometry_path;
    std::string output_dir;
    std::string records_path;
    int         threads = 3;
    int         first   = kPositions;
    int         seeds   = 11;
    int         seed_offset = 0;    // noise seed of the first stream
    std::string judgement = "host";
    double      weak_db   = 0.0;    // moves a limit when not 0
    double      silent_db = 0.0;
    double      loud_db   = 0.0;
    double      silent_floor = -1.0;
};

void run_jobs(std::vector<std::function<void()>>& jobs, int threads)
{
    std::atomic<size_t> next{0};
    std::mutex lock;
    std::string error;
    auto worker = [&] {
        for (size_t index = next++; index < jobs.size(); index = next++) {
            try {
                jobs[index]();
            } catch (const std::exception& failure) {
                std::lock_guard<std::mutex> guard(lock);
                if (error.empty())
                    error = failure.what();
                next = jobs.size();
            }
        }
    };
    std::vector<std::thread> pool;
    for (int index = 0; index < threads; ++index)
        pool.emplace_back(worker);
    for (auto& thread : pool)
        thread.join();
    if (!error.empty())
        throw std::runtime_error(error);
}

int report(const char* name, bool pass, const std::string& detail)
{
    std::printf("%s %s%s%s\n", pass ? "PASS" : "FAIL", name, detail.empty() ? "" : ": ", detail.c_str());
    std::fflush(stdout);
    return pass ? 0 : 1;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...)
{
    char text[1024];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

void simulate(const Options& options, const std::vector<Position>& positions, const acam::Geometry& geometry,
              std::map<PlanKey, Plan>& plans, std::vector<Stream>& streams)
{
    const int count = options.first;
    for (int index = 0; index < count; ++index) {
        const auto& position = positions[size_t(index)];
        for (int seed = options.seed_offset; seed < options.seed_offset + options.seeds; ++seed)
            if (position.seed + (uint64_t(seed) << 32) == kFloorSeed)
                throw std::runtime_error("a stream seed equals the floor seed");
        plans[plan_key(position)] = {};
    }

    // Floors and weights per frequency plan and microphone noise
    std::vector<std::function<void()>> jobs;
    for (auto& [key, plan] : plans) {
        const PlanKey plan_words = key;
        Plan* target = &plan;
        jobs.push_back([plan_words, target, &geometry] {
            const uint32_t words[2] = {std::get<0>(plan_words), std::get<1>(plan_words)};
            target->weights = reference_weights(geometry, words);
        });
        jobs.push_back([plan_words, target, &geometry] {
            acam::StimulusSettings settings;
            settings.level = -INFINITY;
            settings.mic_noise = std::get<2>(plan_words);
            settings.seed = kFloorSeed;
            const uint32_t words[2] = {std::get<0>(plan_words), std::get<1>(plan_words)};
            target->floors = acam::mean_floors(monitor_sets(settings, geometry, words, kFloorSets));
        });
    }

    // Streams
    streams.assign(size_t(count) * size_t(options.seeds), Stream());
    for (int index = 0; index < count; ++index)
        for (int stream_index = 0; stream_index < options.seeds; ++stream_index)
            jobs.push_back([&, index, stream_index] {
                const auto& position = positions[size_t(index)];
                const int seed = stream_index + options.seed_offset;
                Stream& stream = streams[size_t(index) * size_t(options.seeds) + size_t(stream_index)];
                auto settings = stream_settings(position, seed, geometry);
                stream.position = index;
                stream.seed = seed;
                stream.range = settings.range;
                stream.faulted = stream_index > 0;
                if (stream.faulted) {
                    settings.faults = stream_faults(index, seed);
                    settings.fault_seed = acam::kFaultSeed + 977 * uint64_t(index) + uint64_t(seed);
                    const auto applied = acam::Stimulus(settings, geometry).faults();
                    if (applied.size() != kSlots)
                        throw std::runtime_error("fault list of the stimulus changed");
                    std::copy(applied.begin(), applied.end(), stream.faults);
                }
                const auto sets = monitor_sets(settings, geometry, position.words, kWindow);
                std::copy(sets.begin(), sets.end(), stream.sets);
            });

    std::printf("health acceptance: %zu frequency plans (%d floor sets and a reference capture each), "
                "%d positions of %d seeds with %d sets each, %d threads\n",
                plans.size(), kFloorSets, count, options.seeds, kWindow, options.threads);
    std::fflush(stdout);
    run_jobs(jobs, options.threads);
}

// ============================================================================
// Judgement and margins
// ============================================================================

// One way of judging the streams. A window of one judges each of the three
// sets of a stream on its own.
struct Judging {
    std::string       name;
    int               window     = kWindow;
    bool              calibrated = true;
    acam::HealthRules rules;
    bool              floors     = true;    // without them the rule of 2^18 applies
};

double limit_db(double ratio) { return ratio > 0.0 ? 10.0 * std::log10(ratio) : -999.0; }

struct Extreme {
    double value = 999.0;
    std::string where;
    void take(double candidate, const std::string& place)
    {
        if (candidate < value) {
            value = candidate;
            where = place;
        }
    }
};

struct Tally {
    long healthy          = 0;    // healthy microphone verdicts
    long healthy_failed   = 0;
    long healthy_flagged  = 0;    // sets with a flag on a healthy microphone
    long healthy_unsettled = 0;
    long faulty           = 0;
    long faulty_failed    = 0;
    long windows          = 0;
    long source_unjudged  = 0;
    Extreme healthy_low;           // reading above the fail limit, dB
    Extreme healthy_high;          // loud limit above the reading, dB
    Extreme faulty_margin;         // faulty reading from the limits that place its verdict, dB
    Extreme low6db_silent;         // 6 dB low reading from the silent limit where weak is not given, dB
    double  healthy_lowest  = 999.0, healthy_highest = -999.0;
    double  low6db_lowest   = 999.0, low6db_highest = -999.0, silent_highest = -999.0;
    double  silent_any_highest = -999.0;    // over every window, silent verdict given or not
    std::array<long, kSlots> missed{};
    std::array<long, kSlots> judged{};
    std::array<long, kSlots> failed{};     // right verdict
    std::array<long, kSlots> given{};      // windows that give the verdict
    long    silent_as_weak = 0;            // silent microphone failed weak where silent is not given
    std::vector<std::string> failures;
    void note(const std::string& line)
    {
        if (failures.size() < 12)
            failures.push_back(line);
    }
};

// Line faults must be flagged on the faulty channel as Section 17.5 lists
bool line_caught(FaultKind kind, uint32_t flags, uint32_t partner_flags)
{
    const uint32_t all = acam::health_flag::STUCK | acam::health_flag::DENSITY | acam::health_flag::COPY;
    switch (kind) {
    case FaultKind::stuck0:
    case FaultKind::stuck1:
        return flags == all && partner_flags == all;
    case FaultKind::missing_float:
        return (flags & acam::health_flag::COPY) && (flags & acam::health_flag::STUCK);
    default:
        return (flags & acam::health_flag::COPY) != 0;
    }
}

void judge_window(Tally& tally, const Judging& judging, const Stream& stream, const std::vector<HealthSet>& sets,
                  const Plan& plan, const Position& position, int first_set)
{
    const acam::HealthGains gains = acam::weight_gains(plan.weights.data());
    const auto judgement = acam::judge_health(sets, judging.rules, judging.floors ? &plan.floors : nullptr,
                                              judging.calibrated ? &gains : nullptr);
    const std::string place = format("position %d seed %d set %d (%s %.0f dBFS band %d, %.2f m)", stream.position,
                                     stream.seed, first_set, position.source == acam::SourceType::tone ? "tone" : "noise",
                                     position.level, position.band, stream.range);
    const double weak_limit = limit_db(judging.rules.weak);
    const double silent_limit = limit_db(judging.rules.silent);
    const double loud_limit = limit_db(judging.rules.loud);
    const bool weak_given = judging.rules.weak > 0.0;
    ++tally.windows;
    tally.source_unjudged += !judgement.judged[position.band];

    uint64_t faulty_mics = 0;
    if (stream.faulted)
        for (const auto& fault : stream.faults)
            faulty_mics |= acam::line_fault(fault.kind) ? uint64_t{3} << (fault.mic & ~1) : uint64_t{1} << fault.mic;

    // Healthy microphones
    for (int mic = 0; mic < acam::kMics; ++mic) {
        if ((faulty_mics >> mic) & 1)
            continue;
        ++tally.healthy;
        for (const auto& set : sets)
            tally.healthy_flagged += set.mic[mic].flags != 0;
        tally.healthy_unsettled += judgement.unsettled[mic];
        if (judgement.verdict[mic]) {
            ++tally.healthy_failed;
            tally.note(format("%s: healthy mic %d verdict %u", place.c_str(), mic, judgement.verdict[mic]));
        }
        for (int band = 0; band < acam::kBands; ++band) {
            if (!judgement.judged[band] || judgement.unsettled[mic])
                continue;
            const double ratio = decibels(judgement.excess[mic][band] / judgement.median[band]);
            const std::string where = format("%s mic %d band %d", place.c_str(), mic, band);
            tally.healthy_lowest = std::min(tally.healthy_lowest, ratio);
            tally.healthy_highest = std::max(tally.healthy_highest, ratio);
            if (weak_given)
                tally.healthy_low.take(ratio - weak_limit, where);
            else if (judgement.silent_given[band])
                tally.healthy_low.take(ratio - silent_limit, where);
            if (judging.rules.loud > 0.0)
                tally.healthy_high.take(loud_limit - ratio, where);
        }
    }

    // Faulty microphones
    if (!stream.faulted)
        return;
    for (size_t slot = 0; slot < kSlots; ++slot) {
        const auto& fault = stream.faults[slot];
        const int mic = fault.mic;
        ++tally.judged[slot];
        bool given = true;
        bool caught = false;
        if (acam::line_fault(fault.kind)) {
            caught = (judgement.verdict[mic] & acam::health_verdict::LINE) != 0;
            for (const auto& set : sets)
                caught = caught && line_caught(fault.kind, set.mic[mic].flags, set.mic[mic ^ 1].flags);
        } else {
            // Lowest reading over the judged bands, and over those that give the silent verdict
            double reading = 999.0, silent_reading = 999.0;
            int band = -1, silent_band = -1;
            for (int each = 0; each < acam::kBands; ++each) {
                if (!judgement.judged[each])
                    continue;
                const double ratio = decibels(judgement.excess[mic][each] / judgement.median[each]);
                if (ratio < reading) {
                    reading = ratio;
                    band = each;
                }
                if (judgement.silent_given[each] && ratio < silent_reading) {
                    silent_reading = ratio;
                    silent_band = each;
                }
            }
            const bool silent_given = silent_band >= 0;
            const std::string where = format("%s %s mic %d band %d", place.c_str(), slot_name(slot).c_str(), mic,
                                             silent_given ? silent_band : band);
            const uint32_t verdict = judgement.verdict[mic];
            if (band < 0) {
                // No judged band, so the fault is missed with no reading
            } else if (fault.kind == FaultKind::low6db) {
                tally.low6db_lowest = std::min(tally.low6db_lowest, reading);
                tally.low6db_highest = std::max(tally.low6db_highest, reading == 999.0 ? -999.0 : reading);
                if (!weak_given) {
                    given = false;
                    if (silent_given)
                        tally.low6db_silent.take(std::fabs(silent_reading - silent_limit), where);
                } else {
                    caught = verdict == acam::health_verdict::WEAK;
                    tally.faulty_margin.take(weak_limit - reading, where);
                    if (silent_given)
                        tally.faulty_margin.take(silent_reading - silent_limit, where);
                }
            } else {
                tally.silent_any_highest = std::max(tally.silent_any_highest, reading == 999.0 ? -999.0 : reading);
                if (silent_given) {
                    tally.silent_highest = std::max(tally.silent_highest, silent_reading);
                    caught = (verdict & acam::health_verdict::SILENT) != 0;
                    tally.faulty_margin.take(silent_limit - silent_reading, where);
                } else if (weak_given) {
                    caught = verdict == acam::health_verdict::WEAK;
                    tally.silent_as_weak += caught;
                    tally.faulty_margin.take(weak_limit - reading, where);
                } else {
                    given = false;
                }
            }
        }
        if (!given)
            continue;
        ++tally.faulty;
        ++tally.given[slot];
        tally.failed[slot] += caught;
        tally.faulty_failed += caught;
        if (!caught) {
            ++tally.missed[slot];
            tally.note(format("%s: %s on mic %d not given its verdict, flags %u %u %u, verdict %u", place.c_str(),
                              slot_name(slot).c_str(), mic, sets[0].mic[mic].flags,
                              sets.size() > 1 ? sets[1].mic[mic].flags : 0u,
                              sets.size() > 2 ? sets[2].mic[mic].flags : 0u, judgement.verdict[mic]));
        }
    }
}

Tally judge_streams(const Judging& judging, const std::vector<Stream>& streams, const std::map<PlanKey, Plan>& plans,
                    const std::vector<Position>& positions)
{
    Tally tally;
    for (const auto& stream : streams) {
        const auto& position = positions[size_t(stream.position)];
        const auto& plan = plans.at(plan_key(position));
        for (int first = 0; first + judging.window <= kWindow; first += judging.window)
            judge_window(tally, judging, stream, {stream.sets + first, stream.sets + first + judging.window}, plan,
                         position, first);
    }
    return tally;
}

bool print_tally(const Judging& judging, const Tally& tally, bool bar)
{
    std::printf("  %s\n", judging.name.c_str());
    std::printf("    healthy verdicts %ld, failed %ld, flagged sets %ld, unsettled %ld\n", tally.healthy,
                tally.healthy_failed, tally.healthy_flagged, tally.healthy_unsettled);
    std::printf("    faulty verdicts %ld, right %ld; source band unjudged in %ld of %ld windows\n", tally.faulty,
                tally.faulty_failed, tally.source_unjudged, tally.windows);
    std::printf("    healthy X/M %+.2f to %+.2f dB, 6 dB low %+.2f to %+.2f dB, silent at most %+.2f dB, "
                "%+.2f dB where its verdict is given\n",
                tally.healthy_lowest, tally.healthy_highest, tally.low6db_lowest, tally.low6db_highest,
                tally.silent_any_highest, tally.silent_highest);
    std::printf("    smallest margin, healthy above the low limits: %.2f dB at %s\n", tally.healthy_low.value,
                tally.healthy_low.where.c_str());
    std::printf("    smallest margin, healthy below %+.2f dB: %.2f dB at %s\n", limit_db(judging.rules.loud),
                tally.healthy_high.value, tally.healthy_high.where.c_str());
    std::printf("    smallest margin, faulty reading to its limits: %.2f dB at %s\n", tally.faulty_margin.value,
                tally.faulty_margin.where.c_str());
    if (judging.rules.weak <= 0.0)
        std::printf("    6 dB low reading at least %.2f dB from the silent limit, at %s\n", tally.low6db_silent.value,
                    tally.low6db_silent.where.c_str());
    std::printf("    silent microphone failed weak where the silent verdict is not given: %ld\n", tally.silent_as_weak);
    for (size_t slot = 0; slot < kSlots; ++slot)
        std::printf("    %-24s right verdict in %ld of %ld windows, no verdict given in %ld\n", slot_name(slot).c_str(),
                    tally.failed[slot], tally.given[slot], tally.judged[slot] - tally.given[slot]);
    for (const auto& line : tally.failures)
        std::printf("    %s\n", line.c_str());

    if (!bar)
        return true;
    bool faults_given = true;
    for (size_t slot = 0; slot < kSlots; ++slot)
        faults_given = faults_given && tally.missed[slot] == 0 && tally.judged[slot] > 0 &&
                       (!judging.calibrated || tally.given[slot] == tally.judged[slot]);
    return tally.healthy > 0 && tally.healthy_failed == 0 && tally.healthy_flagged == 0 && faults_given &&
           tally.healthy_low.value >= kMarginDb && tally.healthy_high.value >= kMarginDb &&
           tally.faulty_margin.value >= kMarginDb;
}

// ============================================================================
// Run
// ============================================================================

int run_test(const Options& options)
{
    const auto start_time = std::chrono::steady_clock::now();
    const auto positions = load_positions(options.positions_path);

    std::map<PlanKey, Plan> plans;
    std::vector<Stream> streams;
    if (!options.records_path.empty() && options.output_dir.empty()) {
        read_records(options.records_path, plans, streams);
        std::printf("health acceptance: %zu streams and %zu frequency plans read from %s\n", streams.size(),
                    plans.size(), options.records_path.c_str());
    } else {
        const auto geometry = acam::load_geometry(options.geometry_path);
        simulate(options, positions, geometry, plans, streams);
        if (!options.output_dir.empty())
            write_records(options.output_dir + "/records.bin", plans, streams);
    }
    for (const auto& stream : streams)
        if (stream.position < 0 || stream.position >= kPositions || !plans.count(plan_key(positions[size_t(stream.position)])))
            throw std::runtime_error("record of an unknown position or plan");

    // Floors against the table of the specification
    double floor_low = 1e30, floor_high = 0.0, gain_low = 1e30, gain_high = 0.0;
    for (const auto& [key, plan] : plans) {
        for (const auto& row : plan.floors)
            for (double value : row) {
                floor_low = std::min(floor_low, value);
                floor_high = std::max(floor_high, value);
            }
        for (const auto& row : acam::weight_gains(plan.weights.data()))
            for (double value : row) {
                gain_low = std::min(gain_low, value);
                gain_high = std::max(gain_high, value);
            }
    }
    std::printf("      floors over %d sets: E/P from %.0f to %.0f; weight gains |w|^2 %+.2f to %+.2f dB\n", kFloorSets,
                floor_low, floor_high, decibels(gain_low), decibels(gain_high));

    // Flag figures of the healthy microphones
    uint32_t largest_run = 0;
    double largest_bias = 0.0, smallest_copy = 1.0;
    for (const auto& stream : streams) {
        uint64_t faulty = 0;
        if (stream.faulted)
            for (const auto& fault : stream.faults)
                faulty |= acam::line_fault(fault.kind) ? uint64_t{3} << (fault.mic & ~1) : uint64_t{1} << fault.mic;
        for (const auto& set : stream.sets)
            for (int mic = 0; mic < acam::kMics; ++mic) {
                if ((faulty >> mic) & 1)
                    continue;
                const auto& figures = set.mic[mic];
                const double samples = double(set.samples);
                largest_run = std::max(largest_run, figures.longest_run);
                largest_bias = std::max(largest_bias, std::fabs(2.0 * figures.ones - samples) / samples);
                smallest_copy = std::min(smallest_copy, double(figures.unpartnered) / samples);
            }
    }
    std::printf("      healthy flag figures: largest L %u (U 1024), largest |2O-T|/T %.4f (limit 0.5), "
                "smallest A/T %.4f (limit 0.0625, %.2f dB above)\n",
                largest_run, largest_bias, smallest_copy, decibels(smallest_copy * 16.0));

    // Judgements
    auto moved = [&](acam::HealthRules rules) {
        if (options.weak_db != 0.0 && rules.weak > 0.0)
            rules.weak = std::pow(10.0, options.weak_db / 10.0);
        if (options.silent_db != 0.0)
            rules.silent = std::pow(10.0, options.silent_db / 10.0);
        if (options.loud_db != 0.0)
            rules.loud = std::pow(10.0, options.loud_db / 10.0);
        if (options.silent_floor >= 0.0)
            rules.silent_floor = options.silent_floor;
        return rules;
    };
    const acam::HealthRules release_rules{0.5, 1.0 / 16, 4.0, 0.0};
    const Judging calibrated{"calibrated unit, three sets, excess scaled by |w|^2", kWindow, true,
                             moved(acam::host_rules(true))};
    const Judging uncalibrated{"uncalibrated unit, three sets, no weak verdict", kWindow, false,
                               moved(acam::host_rules(false))};
    const Judging single{"release 2.1 rules, each set alone, no gains", 1, false, moved(release_rules)};
    const Judging single_scaled{"calibrated unit, each set alone", 1, true, moved(acam::host_rules(true))};
    const Judging unfloored{"calibrated unit, three sets, floors never measured", kWindow, true,
                            moved(acam::host_rules(true)), false};

    int failures = 0;
    if (options.judgement == "release") {
        std::printf("judgements of the Interface Specification, Section 11.2 of release 2.1\n");
        failures += report("health_acceptance_release_rules",
                           print_tally(single, judge_streams(single, streams, plans, positions), true),
                           "the bar applied to the single-set judgement");
    } else {
        std::printf("judgements\n");
        const bool calibrated_pass = print_tally(calibrated, judge_streams(calibrated, streams, plans, positions), true);
        const bool uncalibrated_pass =
            print_tally(uncalibrated, judge_streams(uncalibrated, streams, plans, positions), true);
        print_tally(single_scaled, judge_streams(single_scaled, streams, plans, positions), false);
        print_tally(unfloored, judge_streams(unfloored, streams, plans, positions), false);
        print_tally(single, judge_streams(single, streams, plans, positions), false);
        failures += report("health_acceptance_calibrated", calibrated_pass,
                           "no healthy verdict, every fault failed, margins of at least 1 dB");
        failures += report("health_acceptance_uncalibrated", uncalibrated_pass,
                           "no healthy verdict, every line fault failed and the silent microphone where the verdict is given, margins of at least 1 dB");
    }

    const int positions_run = streams.empty() ? 0 : streams.back().position + 1;
    if (positions_run != kPositions || streams.size() < size_t(kPositions) * 11)
        failures += report("health_acceptance_complete", false,
                           format("%zu streams of %d positions, %d positions of 11 seeds needed", streams.size(),
                                  positions_run, kPositions));

    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
    std::printf("health acceptance: %.0f s\n", seconds);
    return failures ? 1 : 0;
}

int usage()
{
    std::fprintf(stderr,
                 "usage: test_health_acceptance [--positions FILE] [--geometry FILE] [--output DIR]\n"
                 "                              [--threads N] [--first N] [--seeds N] [--seed-offset N]\n"
                 "                              [--records FILE]\n"
                 "                              [--judgement host|release] [--weak DB] [--silent DB] [--loud DB]\n"
                 "                              [--silent-floor RATIO]\n");
    return 2;
}

double option_number(const char* text)
{
    char* end = nullptr;
    const double value = std::strtod(text, &end);
    if (end == text || *end != '\0')
        throw std::runtime_error(std::string("bad number '") + text + "'");
    return value;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    options.positions_path = "../tests/cases/positions.csv";
    options.geometry_path = "../tests/cases/geometry.csv";
    try {
        for (int index = 1; index < argc; ++index) {
            const std::string argument = argv[index];
            const bool has_value = index + 1 < argc;
            if (argument == "--positions" && has_value)
                options.positions_path = argv[++index];
            else if (argument == "--geometry" && has_value)
                options.geometry_path = argv[++index];
            else if (argument == "--output" && has_value)
                options.output_dir = argv[++index];
            else if (argument == "--records" && has_value)
                options.records_path = argv[++index];
            else if (argument == "--threads" && has_value)
                options.threads = std::atoi(argv[++index]);
            else if (argument == "--first" && has_value)
                options.first = std::atoi(argv[++index]);
            else if (argument == "--seeds" && has_value)
                options.seeds = std::atoi(argv[++index]);
            else if (argument == "--seed-offset" && has_value)
                options.seed_offset = std::atoi(argv[++index]);
            else if (argument == "--judgement" && has_value)
                options.judgement = argv[++index];
            else if (argument == "--weak" && has_value)
                options.weak_db = option_number(argv[++index]);
            else if (argument == "--silent" && has_value)
                options.silent_db = option_number(argv[++index]);
            else if (argument == "--silent-floor" && has_value)
                options.silent_floor = option_number(argv[++index]);
            else if (argument == "--loud" && has_value)
                options.loud_db = option_number(argv[++index]);
            else
                return usage();
        }
        if (options.threads < 1 || options.first < 1 || options.first > kPositions || options.seeds < 2 || options.seed_offset < 0 ||
            options.seed_offset > 1000 ||
            (options.judgement != "host" && options.judgement != "release"))
            return usage();
        return run_test(options);
    } catch (const std::exception& error) {
        std::printf("FAIL health_acceptance: %s\n", error.what());
        return 1;
    }
}
