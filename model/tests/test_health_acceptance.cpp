// ============================================================================
// test_health_acceptance.cpp   Health monitor on the acceptance positions
// ============================================================================

#include "acam/calibration.h"
#include "acam/health.h"
#include "acam/image.h"
#include "acam/registers.h"
#include "acam/stimulus.h"

#include <algorithm>
#include <atomic>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <tuple>
#include <vector>

namespace {

using acam::FaultKind;
using acam::HealthSet;

constexpr int      kPositions   = 200;
constexpr int      kFloorSets   = 16;
constexpr uint64_t kFloorSeed   = 0x5EED0F1000ull;
constexpr double   kWeakLimitDb = -10.0 * 0.30102999566398120;    // M_b / 2
constexpr double   kLoudLimitDb = 10.0 * 0.60205999132796240;     // 4 M_b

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

// Stimulus settings of the runs far-shipping, near-off and mismatch-off of
// the map acceptance. The image variant, focus and calibration act after the
// band outputs, so they do not reach the figures.
struct Run {
    std::string         name;
    std::vector<double> ranges;
    bool                mismatch = false;
};

const std::vector<Run> kRuns = {
    {"far-shipping", {}, false},
    {"near-off", {0.35, 1.0}, false},
    {"mismatch-off", {}, true},
};

acam::StimulusSettings position_settings(const Position& position, const Run& run,
                                         const acam::Geometry& geometry)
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
    settings.seed = position.seed;
    settings.range = run.ranges.empty() ? 0.0 : run.ranges[size_t(position.index) % run.ranges.size()];
    settings.mismatch = run.mismatch;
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

// Agreement b = q of one channel over the period of the first set, the
// figure of the copy flag that the monitor does not use
struct Agreement {
    int      mic   = -1;
    uint64_t count = 0;
};

std::vector<HealthSet> monitor_sets(const acam::StimulusSettings& settings, const acam::Geometry& geometry,
                                    const uint32_t* words, size_t count, std::vector<Agreement>* agreement = nullptr)
{
    acam::Stimulus stimulus(settings, geometry);
    acam::Image image(monitor_registers(words));
    const uint64_t period = acam::limit_imaging(monitor_registers(words)).period;
    const uint64_t first = acam::kHealthFirstPeriod;
    const uint64_t end = first + 192 * period;
    const uint64_t limit = first + 192 * period * (count + 2);

    uint64_t previous = 0;
    while (image.health().published().size() < count && image.pdm_index() < limit) {
        const uint64_t index = image.pdm_index();
        const uint64_t word = stimulus.next();
        if (agreement && index >= first && index < end)
            for (auto& channel : *agreement) {
                const int mic = channel.mic;
                const bool own = (word >> mic) & 1;
                const bool partner = (mic & 1) ? (word >> (mic - 1)) & 1 : (previous >> (mic + 1)) & 1;
                channel.count += own == partner;
            }
        previous = word;
        image.push_pdm(word);
    }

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
// Faults placed on one far-shipping stream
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

// Slot s goes on line (3 s + position) mod 32, on the rising or falling
// edge by the parity of position + s, so the faults move over every line
// and both edges across the positions and never share a line.
std::vector<acam::BoardFault> position_faults(int position)
{
    std::vector<acam::BoardFault> faults;
    for (size_t slot = 0; slot < kFaultSlots.size(); ++slot) {
        const int line = int(3 * slot + size_t(position)) % 32;
        const int mic = 2 * line + int((size_t(position) + slot) & 1);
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
// Results
// ============================================================================

struct HealthyResult {
    HealthSet             set;
    acam::HealthJudgement judgement;
};

struct FaultResult {
    HealthSet                 set;
    acam::HealthJudgement     judgement;
    acam::HealthJudgement     unfloored;
    std::vector<acam::BoardFault> faults;
    std::vector<Agreement>    agreement;
};

struct Summary {
    uint32_t largest_run      = 0;
    double   largest_bias     = 0.0;    // |2 O - T| / T
    double   lowest_density   = 1.0;
    double   highest_density  = 0.0;
    double   smallest_copy    = 1.0;    // A / T
    double   lowest_ratio_db  = 999.0;
    double   highest_ratio_db = -999.0;
    double   spread_sum_db    = 0.0;
    double   spread_max_db    = 0.0;
    int      spread_count     = 0;
    int      source_judged    = 0;
    int      bands_judged     = 0;
    int      flagged_mics     = 0;
    int      failed_mics      = 0;
    std::vector<std::string> failures;
};

void add_healthy(Summary& summary, const Position& position, const HealthyResult& result)
{
    const HealthSet& set = result.set;
    const double samples = double(set.samples);
    for (int mic = 0; mic < acam::kMics; ++mic) {
        const auto& figures = set.mic[mic];
        summary.largest_run = std::max(summary.largest_run, figures.longest_run);
        const double density = double(figures.ones) / samples;
        summary.lowest_density = std::min(summary.lowest_density, density);
        summary.highest_density = std::max(summary.highest_density, density);
        summary.largest_bias = std::max(summary.largest_bias, std::fabs(2.0 * figures.ones - samples) / samples);
        summary.smallest_copy = std::min(summary.smallest_copy, double(figures.unpartnered) / samples);
        if (figures.flags) {
            ++summary.flagged_mics;
            if (summary.failures.size() < 12)
                summary.failures.push_back("position " + std::to_string(position.index) + " mic " +
                                           std::to_string(mic) + " flags " + std::to_string(figures.flags));
        }
        if (result.judgement.verdict[mic]) {
            ++summary.failed_mics;
            if (summary.failures.size() < 12)
                summary.failures.push_back("position " + std::to_string(position.index) + " mic " +
                                           std::to_string(mic) + " verdict " +
                                           std::to_string(result.judgement.verdict[mic]));
        }
    }

    summary.source_judged += result.judgement.judged[position.band];
    for (int band = 0; band < acam::kBands; ++band) {
        if (!result.judgement.judged[band])
            continue;
        ++summary.bands_judged;
        const double median = result.judgement.median[band];
        double sum = 0.0, squares = 0.0;
        int count = 0;
        for (int mic = 0; mic < acam::kMics; ++mic) {
            const double ratio = decibels(result.judgement.excess[mic][band] / median);
            summary.lowest_ratio_db = std::min(summary.lowest_ratio_db, ratio);
            summary.highest_ratio_db = std::max(summary.highest_ratio_db, ratio);
            sum += ratio;
            squares += ratio * ratio;
            ++count;
        }
        const double deviation = std::sqrt(std::max(0.0, squares / count - (sum / count) * (sum / count)));
        summary.spread_sum_db += deviation;
        summary.spread_max_db = std::max(summary.spread_max_db, deviation);
        ++summary.spread_count;
    }
}

// ============================================================================
// Work list
// ============================================================================

struct Options {
    std::string positions_path;
    std::string geometry_path;
    std::string output_dir;
    int         threads = 3;
    int         first   = kPositions;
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

int run_test(const Options& options)
{
    const auto start_time = std::chrono::steady_clock::now();
    const auto positions = load_positions(options.positions_path);
    const auto geometry = acam::load_geometry(options.geometry_path);
    const int count = options.first;

    // Floors per frequency plan and microphone noise, from a seed of no position
    std::map<std::tuple<uint32_t, uint32_t, double>, acam::HealthFloors> floors;
    for (int index = 0; index < count; ++index) {
        const auto& position = positions[size_t(index)];
        if (position.seed == kFloorSeed)
            throw std::runtime_error("position seed equals the floor seed");
        floors[{position.words[0], position.words[1], position.mic_noise}] = {};
    }

    std::vector<std::function<void()>> jobs;
    for (auto& [plan, table] : floors) {
        const auto key = plan;
        auto* target = &table;
        jobs.push_back([key, target, &geometry] {
            acam::StimulusSettings settings;
            settings.level = -INFINITY;
            settings.mic_noise = std::get<2>(key);
            settings.seed = kFloorSeed;
            const uint32_t words[2] = {std::get<0>(key), std::get<1>(key)};
            *target = acam::mean_floors(monitor_sets(settings, geometry, words, kFloorSets));
        });
    }
    const size_t floor_jobs = jobs.size();

    std::vector<std::vector<HealthSet>> healthy(kRuns.size(), std::vector<HealthSet>(size_t(count)));
    std::vector<FaultResult> faulted(static_cast<size_t>(count));
    for (size_t run = 0; run < kRuns.size(); ++run)
        for (int index = 0; index < count; ++index)
            jobs.push_back([&, run, index] {
                const auto& position = positions[size_t(index)];
                const auto settings = position_settings(position, kRuns[run], geometry);
                healthy[run][size_t(index)] = monitor_sets(settings, geometry, position.words, 1).at(0);
            });
    for (int index = 0; index < count; ++index)
        jobs.push_back([&, index] {
            const auto& position = positions[size_t(index)];
            auto settings = position_settings(position, kRuns[0], geometry);
            settings.faults = position_faults(index);
            FaultResult& result = faulted[size_t(index)];
            result.faults = acam::Stimulus(settings, geometry).faults();
            for (const auto& fault : result.faults)
                if (fault.kind == FaultKind::missing_partial)
                    result.agreement.push_back({fault.mic, 0});
            result.set = monitor_sets(settings, geometry, position.words, 1, &result.agreement).at(0);
        });
    std::printf("health acceptance: %zu floor plans of %d sets, %d positions in %zu runs and one faulted run, "
                "%d threads\n", floor_jobs, kFloorSets, count, kRuns.size(), options.threads);
    std::fflush(stdout);
    run_jobs(jobs, options.threads);

    // Judgement
    int failures = 0;
    std::vector<std::vector<HealthyResult>> judged(kRuns.size());
    for (size_t run = 0; run < kRuns.size(); ++run)
        for (int index = 0; index < count; ++index) {
            const auto& position = positions[size_t(index)];
            const auto& table = floors.at({position.words[0], position.words[1], position.mic_noise});
            const auto& set = healthy[run][size_t(index)];
            judged[run].push_back({set, acam::judge_health(set, &table)});
        }
    for (int index = 0; index < count; ++index) {
        const auto& position = positions[size_t(index)];
        const auto& table = floors.at({position.words[0], position.words[1], position.mic_noise});
        auto& result = faulted[size_t(index)];
        result.judgement = acam::judge_health(result.set, &table);
        result.unfloored = acam::judge_health(result.set);
    }

    // Floors against the expected 1,841 to 2,339
    double floor_low = 1e30, floor_high = 0.0;
    for (const auto& [plan, table] : floors)
        for (const auto& row : table)
            for (double value : row) {
                floor_low = std::min(floor_low, value);
                floor_high = std::max(floor_high, value);
            }
    std::printf("      floors over %d sets: E/P from %.0f to %.0f over every plan, microphone and band\n",
                kFloorSets, floor_low, floor_high);

    // Row 1: healthy array
    bool healthy_pass = true;
    std::vector<Summary> summaries(kRuns.size());
    for (size_t run = 0; run < kRuns.size(); ++run) {
        Summary& summary = summaries[run];
        for (int index = 0; index < count; ++index)
            add_healthy(summary, positions[size_t(index)], judged[run][size_t(index)]);
        std::printf("      %-12s largest L %u (U 1024), ones density %.4f to %.4f (largest |2O-T|/T %.4f, limit 0.5), "
                    "smallest A/T %.4f (limit 0.0625)\n",
                    kRuns[run].name.c_str(), summary.largest_run, summary.lowest_density, summary.highest_density,
                    summary.largest_bias, summary.smallest_copy);
        std::printf("      %-12s source band judged on %d of %d positions, %d bands judged, X/M %+.2f to %+.2f dB "
                    "(margins %.2f dB to -3 dB and %.2f dB to +6 dB), spread %.2f dB mean and %.2f dB largest\n",
                    kRuns[run].name.c_str(), summary.source_judged, count, summary.bands_judged,
                    summary.lowest_ratio_db, summary.highest_ratio_db, summary.lowest_ratio_db - kWeakLimitDb,
                    kLoudLimitDb - summary.highest_ratio_db,
                    summary.spread_count ? summary.spread_sum_db / summary.spread_count : 0.0, summary.spread_max_db);
        for (const auto& line : summary.failures)
            std::printf("      %-12s %s\n", kRuns[run].name.c_str(), line.c_str());
        healthy_pass = healthy_pass && summary.flagged_mics == 0 && summary.failed_mics == 0;
    }
    std::string detail;
    for (size_t run = 0; run < kRuns.size(); ++run)
        detail += format("%s%s %d flagged and %d failed", run ? ", " : "", kRuns[run].name.c_str(),
                         summaries[run].flagged_mics, summaries[run].failed_mics);
    failures += report("health_acceptance_healthy_array", healthy_pass, detail);

    // Row 2: each fault on far-shipping
    const uint32_t all_flags = acam::health_flag::STUCK | acam::health_flag::DENSITY | acam::health_flag::COPY;
    std::vector<int> missed(kFaultSlots.size(), 0), unfloored_missed(kFaultSlots.size(), 0);
    std::vector<double> worst_ratio(kFaultSlots.size(), -999.0);
    int agreement_flags = 0, others_failed = 0;
    double hold_low = 1.0, hold_high = 0.0, agreement_high = 0.0;
    std::vector<std::string> fault_failures;
    for (int index = 0; index < count; ++index) {
        const auto& position = positions[size_t(index)];
        const auto& result = faulted[size_t(index)];
        const auto& set = result.set;
        uint64_t faulted_mics = 0;

        for (size_t slot = 0; slot < kFaultSlots.size(); ++slot) {
            const auto& fault = result.faults[slot];
            const int mic = fault.mic;
            const uint32_t flags = set.mic[mic].flags;
            const uint32_t partner_flags = set.mic[mic ^ 1].flags;
            bool caught = false;
            switch (fault.kind) {
            case FaultKind::stuck0:
            case FaultKind::stuck1:
                caught = flags == all_flags && partner_flags == all_flags;
                faulted_mics |= uint64_t{3} << (mic & ~1);
                break;
            case FaultKind::missing_float:
                caught = (flags & acam::health_flag::COPY) && (flags & acam::health_flag::STUCK);
                faulted_mics |= uint64_t{3} << (mic & ~1);
                break;
            case FaultKind::missing_hold:
            case FaultKind::missing_partial:
            case FaultKind::same_edge:
                caught = (flags & acam::health_flag::COPY) != 0;
                faulted_mics |= uint64_t{3} << (mic & ~1);
                break;
            case FaultKind::low6db:
            case FaultKind::silent: {
                caught = acam::failed(result.judgement, mic);
                if (!acam::failed(result.unfloored, mic))
                    ++unfloored_missed[slot];
                faulted_mics |= uint64_t{1} << mic;
                const int band = position.band;
                if (result.judgement.judged[band])
                    worst_ratio[slot] = std::max(worst_ratio[slot],
                                                 decibels(result.judgement.excess[mic][band] /
                                                          result.judgement.median[band]));
                break;
            }
            }
            if (kFaultSlots[slot].hold < 0.0 &&
                (fault.kind == FaultKind::missing_partial || fault.kind == FaultKind::same_edge)) {
                hold_low = std::min(hold_low, fault.hold);
                hold_high = std::max(hold_high, fault.hold);
            }
            if (!caught) {
                ++missed[slot];
                if (fault_failures.size() < 12)
                    fault_failures.push_back(format("position %d %s on mic %d: flags %u, verdict %u", index,
                                                    slot_name(slot).c_str(), mic, flags,
                                                    result.judgement.verdict[mic]));
            }
        }

        // The copy flag of the plan, agreement above 15/16, at x = 3/4
        for (const auto& channel : result.agreement) {
            const double fraction = double(channel.count) / double(set.samples);
            const auto found = std::find_if(result.faults.begin(), result.faults.end(),
                                            [&](const acam::BoardFault& fault) { return fault.mic == channel.mic; });
            if (found != result.faults.end() && found->hold == 0.75) {
                agreement_high = std::max(agreement_high, fraction);
                agreement_flags += 16 * channel.count > 15 * uint64_t(set.samples);
            }
        }

        for (int mic = 0; mic < acam::kMics; ++mic)
            others_failed += !((faulted_mics >> mic) & 1) && result.judgement.verdict[mic] != 0;
    }

    bool faults_pass = true;
    for (size_t slot = 0; slot < kFaultSlots.size(); ++slot) {
        std::printf("      %-22s caught on %d of %d positions", slot_name(slot).c_str(), count - missed[slot], count);
        if (kFaultSlots[slot].kind == FaultKind::low6db || kFaultSlots[slot].kind == FaultKind::silent)
            std::printf(", X/M at most %+.2f dB, missed on %d without floors (rule of 2^18)", worst_ratio[slot],
                        unfloored_missed[slot]);
        std::printf("\n");
        faults_pass = faults_pass && missed[slot] == 0;
    }
    std::printf("      drawn x from %.4f to %.4f, agreement at x = 3/4 at most %.4f, above 15/16 on %d positions\n",
                hold_low, hold_high, agreement_high, agreement_flags);
    std::printf("      microphones outside the faulted lines failed in the faulted stream: %d\n", others_failed);
    for (const auto& line : fault_failures)
        std::printf("      %s\n", line.c_str());
    int caught = 0;
    for (size_t slot = 0; slot < kFaultSlots.size(); ++slot)
        caught += missed[slot] == 0;
    failures += report("health_acceptance_faults", faults_pass,
                       format("%d of %zu faults caught on every position", caught, kFaultSlots.size()));

    if (count != kPositions)
        failures += report("health_acceptance_complete", false,
                           format("positions 0 to %d only, of %d", count - 1, kPositions));

    // Per-position records
    if (!options.output_dir.empty()) {
        std::ofstream output(options.output_dir + "/healthy.csv");
        output << "run,position,band,source,level_dbfs,largest_run,smallest_a,largest_bias,judged0,judged1,"
                  "median0,median1,lowest_db,highest_db,flagged,failed\n";
        for (size_t run = 0; run < kRuns.size(); ++run)
            for (int index = 0; index < count; ++index) {
                const auto& position = positions[size_t(index)];
                const auto& result = judged[run][size_t(index)];
                uint32_t largest = 0, smallest = UINT32_MAX;
                double bias = 0.0;
                int flagged = 0, failed = 0;
                double lowest = 999.0, highest = -999.0;
                for (int mic = 0; mic < acam::kMics; ++mic) {
                    for (int band = 0; band < acam::kBands; ++band)
                        if (result.judgement.judged[band]) {
                            const double ratio =
                                decibels(result.judgement.excess[mic][band] / result.judgement.median[band]);
                            lowest = std::min(lowest, ratio);
                            highest = std::max(highest, ratio);
                        }
                    const auto& figures = result.set.mic[mic];
                    largest = std::max(largest, figures.longest_run);
                    smallest = std::min(smallest, figures.unpartnered);
                    bias = std::max(bias, std::fabs(2.0 * figures.ones - result.set.samples) / result.set.samples);
                    flagged += figures.flags != 0;
                    failed += result.judgement.verdict[mic] != 0;
                }
                output << format("%s,%d,%d,%s,%.1f,%u,%u,%.4f,%d,%d,%.0f,%.0f,%.2f,%.2f,%d,%d\n",
                                 kRuns[run].name.c_str(), index, position.band,
                                 position.source == acam::SourceType::tone ? "tone" : "noise", position.level,
                                 largest, smallest, bias, int(result.judgement.judged[0]),
                                 int(result.judgement.judged[1]), result.judgement.median[0],
                                 result.judgement.median[1], lowest, highest, flagged, failed);
            }
        std::ofstream faults_output(options.output_dir + "/faults.csv");
        faults_output << "position,fault,mic,x,flags,verdict,unfloored_verdict\n";
        for (int index = 0; index < count; ++index) {
            const auto& result = faulted[size_t(index)];
            for (size_t slot = 0; slot < kFaultSlots.size(); ++slot) {
                const auto& fault = result.faults[slot];
                faults_output << format("%d,%s,%d,%.4f,%u,%u,%u\n", index, acam::fault_name(fault.kind), fault.mic,
                                        fault.hold, result.set.mic[fault.mic].flags,
                                        result.judgement.verdict[fault.mic], result.unfloored.verdict[fault.mic]);
            }
        }
        std::ofstream floors_output(options.output_dir + "/floors.csv");
        floors_output << "band0_freq,band1_freq,band,centre_hz,mean,lowest,highest\n";
        for (const auto& [plan, table] : floors)
            for (int band = 0; band < acam::kBands; ++band) {
                double sum = 0.0, lowest = 1e30, highest = 0.0;
                for (const auto& row : table) {
                    sum += row[size_t(band)];
                    lowest = std::min(lowest, row[size_t(band)]);
                    highest = std::max(highest, row[size_t(band)]);
                }
                const uint32_t word = band ? std::get<1>(plan) : std::get<0>(plan);
                floors_output << format("%u,%u,%d,%.0f,%.0f,%.0f,%.0f\n", std::get<0>(plan), std::get<1>(plan), band,
                                        acam::band_centre(word), sum / acam::kMics, lowest, highest);
            }
        if (!output || !faults_output || !floors_output)
            throw std::runtime_error("cannot write the records in " + options.output_dir);
    }

    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
    std::printf("health acceptance: %.0f s\n", seconds);
    return failures ? 1 : 0;
}

int usage()
{
    std::fprintf(stderr, "usage: test_health_acceptance [--positions FILE] [--geometry FILE] [--output DIR]\n"
                         "                              [--threads N] [--first N]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    options.positions_path = "../tests/cases/positions.csv";
    options.geometry_path = "../tests/cases/geometry.csv";
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        const bool has_value = index + 1 < argc;
        if (argument == "--positions" && has_value)
            options.positions_path = argv[++index];
        else if (argument == "--geometry" && has_value)
            options.geometry_path = argv[++index];
        else if (argument == "--output" && has_value)
            options.output_dir = argv[++index];
        else if (argument == "--threads" && has_value)
            options.threads = std::atoi(argv[++index]);
        else if (argument == "--first" && has_value)
            options.first = std::atoi(argv[++index]);
        else
            return usage();
    }
    if (options.threads < 1 || options.first < 1 || options.first > kPositions)
        return usage();

    try {
        return run_test(options);
    } catch (const std::exception& error) {
        std::printf("FAIL health_acceptance: %s\n", error.what());
        return 1;
    }
}
