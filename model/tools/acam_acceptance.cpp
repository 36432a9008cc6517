// ============================================================================
// acam_acceptance.cpp   Map peak against true source direction
// ============================================================================

#include "acam/beamformer.h"
#include "acam/calibration.h"
#include "acam/image.h"
#include "acam/registers.h"
#include "acam/stimulus.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

// ============================================================================
// Acceptance rule
// ============================================================================

constexpr double kRequiredFraction = 0.95;
constexpr int    kPositions        = 200;
constexpr int    kMaxDistance      = 1;

// Extra baseband samples pushed while waiting for the first valid map
constexpr int64_t kWaitSamples = 2 * 651;

// ============================================================================
// Position list
// ============================================================================

struct Position {
    int              index     = 0;
    double           u         = 0.0;
    double           v         = 0.0;
    int              band      = 0;
    acam::SourceType source    = acam::SourceType::tone;
    double           frequency = 0.0;
    double           band_low  = 0.0;
    double           band_high = 0.0;
    double           level     = 0.0;
    double           mic_noise = 0.0;
    uint32_t         freq_word[2] = {0, 0};
    uint64_t         seed      = 0;
};

std::vector<std::string> split(const std::string& line)
{
    std::vector<std::string> fields(1);
    for (char character : line) {
        if (character == ',')
            fields.emplace_back();
        else
            fields.back() += character;
    }
    return fields;
}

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
        throw std::runtime_error(where + ": bad number " + text);
    return value;
}

std::vector<Position> load_positions(const std::string& path)
{
    static const char* kHeader =
        "position,u,v,band,source,frequency_hz,band_low_hz,band_high_hz,level_dbfs,"
        "mic_noise_dbfs,band0_freq,band1_freq,seed";

    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);
    std::vector<Position> positions;
    bool header = false;
    std::string line;
    int line_number = 0;
    while (std::getline(file, line)) {
        ++line_number;
        if (!line.empty() && line.back() == '\r')
            line.pop_back();
        if (line.empty() || line[0] == '#')
            continue;
        const std::string where = path + ":" + std::to_string(line_number);
        if (!header) {
            if (line != kHeader)
                throw std::runtime_error(where + ": unexpected header");
            header = true;
            continue;
        }
        const auto fields = split(line);
        if (fields.size() != 13)
            throw std::runtime_error(where + ": expected 13 fields");

        Position position;
        position.index = static_cast<int>(number(fields[0], where));
        position.u = number(fields[1], where);
        position.v = number(fields[2], where);
        position.band = static_cast<int>(number(fields[3], where));
        if (fields[4] == "tone")
            position.source = acam::SourceType::tone;
        else if (fields[4] == "noise")
            position.source = acam::SourceType::noise;
        else
            throw std::runtime_error(where + ": source must be tone or noise");
        position.frequency = number(fields[5], where);
        position.band_low = number(fields[6], where);
        position.band_high = number(fields[7], where);
        position.level = number(fields[8], where);
        position.mic_noise = number(fields[9], where);
        position.freq_word[0] = static_cast<uint32_t>(number(fields[10], where));
        position.freq_word[1] = static_cast<uint32_t>(number(fields[11], where));
        position.seed = std::stoull(fields[12]);
        if (position.band < 0 || position.band > 1)
            throw std::runtime_error(where + ": band must be 0 or 1");
        if (position.level > acam::top_level(position.source) || position.mic_noise > acam::kNoiseTopLevel)
            throw std::runtime_error(where + ": level above the top level of the modulator");
        if (position.index != static_cast<int>(positions.size()))
            throw std::runtime_error(where + ": positions must be numbered from 0 in order");
        positions.push_back(position);
    }
    if (!header)
        throw std::runtime_error(path + ": no header");
    return positions;
}

// ============================================================================
// Run settings
// ============================================================================

struct RunSettings {
    acam::Variant       variant   = acam::Variant::shipping;
    bool                unity     = false;    // CALIBRATION 1 with unity weights
    std::vector<double> ranges;               // metres, by position index; none for far field
    bool                focus     = false;    // FOCUS_CURVATURE at the source range
    bool                mismatch  = false;
    uint64_t            mismatch_seed = acam::kMismatchSeed;
    bool                calibrate = false;    // tables from a reference capture
};

// FOCUS_CURVATURE of a focus distance, before the limit of the register
uint32_t focus_word(double range)
{
    const double h = acam::kSoundSpeed / (2.0 * range * acam::kBasebandRate);
    return static_cast<uint32_t>(std::lround(h * 1048576.0));
}

// ============================================================================
// Reference capture and tables
// ============================================================================

// The calibration procedure on the model: two tones at the band centres from
// 1 m on the array axis, one arm and trigger, 65,537 records frozen, weights
// from the window. Imaging is off during the capture, because the tables do
// not depend on maps.
constexpr double   kReferenceRange   = 1.0;
constexpr double   kReferenceLevel   = -21.0;
constexpr double   kReferenceNoise   = -65.0;
constexpr uint64_t kReferenceSeed    = 77;
constexpr uint32_t kReferenceRecords = 65536;
constexpr uint32_t kReferenceArm     = 1250;    // input sample of the arm

std::array<int32_t, acam::kWeightWords> reference_tables(const acam::Geometry& geometry, const uint32_t* freq,
                                                         uint64_t mismatch_seed)
{
    acam::StimulusSettings settings;
    settings.frequency = acam::band_centre(freq[0]);
    settings.more_tones.assign(1, acam::band_centre(freq[1]));
    settings.range = kReferenceRange;
    settings.level = kReferenceLevel;
    settings.mic_noise = kReferenceNoise;
    settings.seed = kReferenceSeed;
    settings.mismatch = true;
    settings.mismatch_seed = mismatch_seed;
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
// One position
// ============================================================================

struct Result {
    int         true_row          = 0;
    int         true_col          = 0;
    int         peak_row          = 0;
    int         peak_col          = 0;
    int         distance          = 0;
    bool        pass              = false;
    uint32_t    peak_word         = 0;
    uint32_t    true_word         = 0;
    double      contrast          = 0.0;    // peak over map median, dB
    double      true_drop         = 0.0;    // true pixel below peak, dB
    uint32_t    map_saturations   = 0;
    uint64_t    front_saturations = 0;
    double      modulator_peak    = 0.0;
    double      level             = 0.0;    // dBFS as run
    std::string cause;
};

int nearest(double value, int32_t origin, int32_t step, int count)
{
    const double index = (value * 65536.0 - origin) / step;
    return std::clamp(static_cast<int>(std::lround(index)), 0, count - 1);
}

double decibels(double ratio) { return ratio > 0.0 ? 10.0 * std::log10(ratio) : -999.0; }

// First-order cause of a miss from the map itself. A true pixel more than
// 3 dB below the peak means the peak left the main lobe.
std::string classify(const Result& result, const acam::ImagingSet& set)
{
    if (result.map_saturations > 0 || result.front_saturations > 0)
        return "saturation";
    const bool edge = result.true_row == 0 || result.true_col == 0 ||
                      result.true_row == set.rows - 1 || result.true_col == set.cols - 1;
    std::string cause;
    if (result.true_drop >= 3.0)
        cause = result.contrast < 6.0 ? "noise peak outside the main lobe"
                                      : "sidelobe above the main lobe";
    else
        cause = "main-lobe top displaced";
    if (edge)
        cause += " at the edge of the field";
    return cause;
}

Result run_position(const Position& position, const acam::Geometry& geometry, const RunSettings& run)
{
    // Registers at reset, bands and geometry from the position
    acam::Registers registers;
    registers.variant = run.variant;
    registers.band0_freq = position.freq_word[0];
    registers.band1_freq = position.freq_word[1];
    for (int mic = 0; mic < acam::kMics; ++mic) {
        registers.gx[mic] = acam::geometry_register(geometry.x[mic]);
        registers.gy[mic] = acam::geometry_register(geometry.y[mic]);
    }
    const double range = run.ranges.empty() ? 0.0 : run.ranges[size_t(position.index) % run.ranges.size()];
    if (run.focus && range > 0.0)
        registers.focus_curvature = focus_word(range);
    if (run.unity)
        registers.calibration = 1;
    if (run.calibrate) {
        // One table per frequency plan, kept for the positions that share it
        static std::map<std::pair<uint32_t, uint32_t>, std::array<int32_t, acam::kWeightWords>> tables;
        const auto plan = std::make_pair(position.freq_word[0], position.freq_word[1]);
        if (!tables.count(plan))
            tables[plan] = reference_tables(geometry, position.freq_word, run.mismatch_seed);
        std::copy(tables[plan].begin(), tables[plan].end(), registers.cal_weight);
        registers.calibration = 1;
    }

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
    settings.range = range;
    settings.mismatch = run.mismatch;
    settings.mismatch_seed = run.mismatch_seed;
    acam::check_stimulus(settings);

    // A near source or a loud microphone lowers the level to keep the largest
    // channel within the top level of the modulator
    const double top = acam::top_level(settings.source);
    const double peak_gain = acam::Stimulus(settings, geometry).peak_gain_db();
    if (settings.level + peak_gain > top)
        settings.level = top - peak_gain;

    // First valid map
    const acam::ImagingSet set = acam::limit_imaging(registers);
    const int64_t release = acam::kHistory + int64_t(set.spacing) * (set.snapshots - 1) + 2;
    const uint64_t limit = uint64_t(release + 16 + kWaitSamples) * acam::kPdmPerBaseband;
    settings.periods = limit;

    acam::Stimulus stimulus(settings, geometry);
    acam::Image image(registers);
    const acam::MapRecord* record = nullptr;
    while (image.pdm_index() < limit) {
        image.push_pdm(stimulus.next());
        for (const auto& map : image.maps())
            if (map.valid) {
                record = &map;
                break;
            }
        if (record)
            break;
    }

    Result result;
    result.level = settings.level;
    result.modulator_peak = stimulus.peak_state();
    result.front_saturations = image.droop_saturations() + image.band_saturations();
    if (stimulus.overloaded())
        throw std::runtime_error("position " + std::to_string(position.index) +
                                 ": modulator overload");
    if (!record)
        throw std::runtime_error("position " + std::to_string(position.index) +
                                 ": no valid map");

    // Peak and true pixel
    const auto peak = acam::peak_pixels(*record)[position.band];
    const int cols = set.cols;
    const int pixels = set.cols * set.rows;
    const uint32_t* words = record->words.data() + acam::kHeaderWords + position.band * pixels;

    result.true_col = nearest(position.u, set.u0, set.du, set.cols);
    result.true_row = nearest(position.v, set.v0, set.dv, set.rows);
    result.peak_row = peak.row;
    result.peak_col = peak.col;
    result.peak_word = peak.value;
    result.true_word = words[result.true_row * cols + result.true_col];
    result.distance = std::max(std::abs(peak.row - result.true_row),
                               std::abs(peak.col - result.true_col));
    result.pass = result.distance <= kMaxDistance;
    result.map_saturations = record->words[12];

    std::vector<uint32_t> sorted(words, words + pixels);
    std::nth_element(sorted.begin(), sorted.begin() + pixels / 2, sorted.end());
    result.contrast = decibels(double(peak.value) / std::max<uint32_t>(1, sorted[pixels / 2]));
    result.true_drop = decibels(double(peak.value) / std::max<uint32_t>(1, result.true_word));
    if (!result.pass)
        result.cause = classify(result, set);
    return result;
}

// ============================================================================
// Result files
// ============================================================================

const char* kResultHeader =
    "position,u,v,band,source,frequency_hz,level_dbfs,true_row,true_col,peak_row,peak_col,"
    "distance,pass,peak_word,true_word,true_drop_db,contrast_db,map_saturations,"
    "front_saturations,modulator_peak,cause";

std::string banner(const std::string& name, const std::string& title)
{
    const std::string rule = "# " + std::string(76, '=') + "\n";
    return rule + "# " + name + "   " + title + "\n" + rule +
           "# Written by acam_acceptance --merge, do not edit.\n";
}

std::string result_line(const Position& position, const Result& result)
{
    const double frequency = position.source == acam::SourceType::tone
                                 ? position.frequency
                                 : 0.5 * (position.band_low + position.band_high);
    char text[512];
    std::snprintf(text, sizeof text,
                  "%d,%.6f,%.6f,%d,%s,%.1f,%.1f,%d,%d,%d,%d,%d,%d,%u,%u,%.2f,%.2f,%u,%llu,%.3f,%s",
                  position.index, position.u, position.v, position.band,
                  position.source == acam::SourceType::tone ? "tone" : "noise", frequency,
                  result.level, result.true_row, result.true_col, result.peak_row,
                  result.peak_col, result.distance, result.pass ? 1 : 0, result.peak_word,
                  result.true_word, result.true_drop, result.contrast, result.map_saturations,
                  static_cast<unsigned long long>(result.front_saturations),
                  result.modulator_peak, result.cause.c_str());
    return text;
}

int run_shard(const std::string& positions_path, const std::string& geometry_path, int shard,
              int shards, const std::string& output_path, const RunSettings& run)
{
    const auto positions = load_positions(positions_path);
    const auto geometry = acam::load_geometry(geometry_path);

    std::ofstream output(output_path);
    if (!output)
        throw std::runtime_error("cannot write " + output_path);
    output << kResultHeader << "\n";
    for (const auto& position : positions) {
        if (position.index % shards != shard)
            continue;
        const Result result = run_position(position, geometry, run);
        output << result_line(position, result) << "\n";
        output.flush();
        std::printf("position %3d  true (%2d, %2d)  peak (%2d, %2d)  distance %d  %s\n",
                    position.index, result.true_row, result.true_col, result.peak_row,
                    result.peak_col, result.distance, result.pass ? "pass" : "MISS");
        std::fflush(stdout);
    }
    output.close();
    return output ? 0 : 1;
}

int merge(const std::vector<std::string>& inputs, const std::string& output_path,
          const std::string& misses_path, int required)
{
    std::map<int, std::string> lines;
    int passed = 0;
    for (const auto& path : inputs) {
        std::ifstream file(path);
        if (!file)
            throw std::runtime_error("cannot open " + path);
        std::string line;
        if (!std::getline(file, line) || line != kResultHeader)
            throw std::runtime_error(path + ": unexpected header");
        while (std::getline(file, line)) {
            const auto fields = split(line);
            if (fields.size() != 21 || (fields[12] != "0" && fields[12] != "1"))
                throw std::runtime_error(path + ": unparsed line " + line);
            const int index = static_cast<int>(number(fields[0], path));
            if (lines.count(index))
                throw std::runtime_error(path + ": position " + fields[0] + " repeated");
            lines[index] = line;
            passed += fields[12] == "1";
        }
    }

    std::ofstream output(output_path);
    if (!output)
        throw std::runtime_error("cannot write " + output_path);
    output << banner("results.csv", "Acceptance run, one row per position") << kResultHeader
           << "\n";
    for (const auto& [index, line] : lines)
        output << line << "\n";
    output.close();

    std::ofstream misses(misses_path);
    if (!misses)
        throw std::runtime_error("cannot write " + misses_path);
    misses << banner("misses.csv", "Acceptance run, positions that missed")
           << "position,u,v,band,source,frequency_hz,level_dbfs,distance,cause\n";
    for (const auto& [index, line] : lines) {
        const auto fields = split(line);
        if (fields[12] == "1")
            continue;
        misses << fields[0] << "," << fields[1] << "," << fields[2] << "," << fields[3] << ","
               << fields[4] << "," << fields[5] << "," << fields[6] << "," << fields[11] << ","
               << fields[20] << "\n";
    }
    misses.close();

    const int total = static_cast<int>(lines.size());
    bool complete = total == kPositions;
    for (int index = 0; index < kPositions && complete; ++index)
        complete = lines.count(index) == 1;
    const double fraction = total ? double(passed) / kPositions : 0.0;
    std::printf("acceptance: %d of %d positions within %d pixel (%.1f %%), %d missing\n", passed,
                kPositions, kMaxDistance, 100.0 * fraction, kPositions - total);
    for (const auto& [index, line] : lines)
        if (split(line)[12] != "1")
            std::printf("miss: %s\n", line.c_str());
    const bool accepted = complete && passed >= required;
    std::printf("acceptance: %s (required %d of %d)\n", accepted ? "PASS" : "FAIL", required, kPositions);
    return accepted ? 0 : 1;
}

int usage()
{
    std::fprintf(stderr,
                 "usage: acam_acceptance --positions FILE --geometry FILE --shard K/N "
                 "--output FILE\n"
                 "       acam_acceptance --merge --output FILE --misses FILE [--require N] SHARD_FILE...\n"
                 "  run settings: --variant shipping|upgrade, --unity, --range R[,R...], --focus,\n"
                 "  --mismatch SEED, --calibrate\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string positions_path, geometry_path, output_path, misses_path;
    int shard = 0, shards = 1;
    bool merging = false;
    int required = int(std::ceil(kRequiredFraction * kPositions));
    RunSettings run;
    std::vector<std::string> inputs;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        const bool has_value = index + 1 < argc;
        if (argument == "--positions" && has_value) {
            positions_path = argv[++index];
        } else if (argument == "--geometry" && has_value) {
            geometry_path = argv[++index];
        } else if (argument == "--output" && has_value) {
            output_path = argv[++index];
        } else if (argument == "--misses" && has_value) {
            misses_path = argv[++index];
        } else if (argument == "--shard" && has_value) {
            if (std::sscanf(argv[++index], "%d/%d", &shard, &shards) != 2 || shards < 1 ||
                shard < 0 || shard >= shards)
                return usage();
        } else if (argument == "--merge") {
            merging = true;
        } else if (argument == "--require" && has_value) {
            required = std::atoi(argv[++index]);
        } else if (argument == "--variant" && has_value) {
            const std::string variant = argv[++index];
            if (variant != "shipping" && variant != "upgrade")
                return usage();
            run.variant = variant == "upgrade" ? acam::Variant::upgrade : acam::Variant::shipping;
        } else if (argument == "--unity") {
            run.unity = true;
        } else if (argument == "--range" && has_value) {
            for (const auto& field : split(argv[++index]))
                run.ranges.push_back(number(field, "--range"));
        } else if (argument == "--focus") {
            run.focus = true;
        } else if (argument == "--mismatch" && has_value) {
            run.mismatch = true;
            run.mismatch_seed = std::stoull(argv[++index]);
        } else if (argument == "--calibrate") {
            run.calibrate = true;
        } else if (merging && !argument.empty() && argument[0] != '-') {
            inputs.push_back(argument);
        } else {
            return usage();
        }
    }

    try {
        if (merging) {
            if (output_path.empty() || misses_path.empty() || inputs.empty())
                return usage();
            return merge(inputs, output_path, misses_path, required);
        }
        if (positions_path.empty() || geometry_path.empty() || output_path.empty())
            return usage();
        if (run.variant == acam::Variant::shipping && (run.unity || run.focus || run.calibrate))
            throw std::runtime_error("the shipping image has no focus or calibration");
        if ((run.unity && run.calibrate) || (run.calibrate && !run.mismatch))
            throw std::runtime_error("--calibrate needs --mismatch and excludes --unity");
        if (run.focus && run.ranges.empty())
            throw std::runtime_error("--focus needs --range");
        return run_shard(positions_path, geometry_path, shard, shards, output_path, run);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "acam_acceptance: %s\n", error.what());
        return 1;
    }
}
