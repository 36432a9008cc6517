// ============================================================================
// stimulus.cpp   Point-source PDM stimulus for the array
// ============================================================================

#include "acam/stimulus.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <utility>

namespace acam {

namespace {

constexpr double kTwoPi      = 6.283185307179586476925286766559;
constexpr size_t kBlock      = 4096;
constexpr double kNoiseScale = 0.5 * kPdmRate / (kNoiseBandHigh - kNoiseBandLow);

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

// splitmix64 and Box-Muller are used instead of the <random> distributions,
// whose output the standard leaves to the library.
uint64_t splitmix(uint64_t& state)
{
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

double uniform(uint64_t& state)
{
    return static_cast<double>(splitmix(state) >> 11) * 0x1.0p-53;
}

uint64_t stream_seed(uint64_t seed, uint64_t stream)
{
    uint64_t state = seed ^ (0xD1B54A32D192ED03ull * (stream + 1));
    splitmix(state);
    return splitmix(state);
}

double cycle_fraction(double value) { return value - std::floor(value); }

std::string trim(const std::string& text)
{
    const auto first = text.find_first_not_of(" \t\r");
    if (first == std::string::npos)
        return "";
    const auto last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

double parse_number(const std::string& key, const std::string& text)
{
    size_t used = 0;
    double value = 0.0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error("case.cfg: bad value for " + key + ": " + text);
    return value;
}

uint64_t parse_count(const std::string& key, const std::string& text)
{
    size_t used = 0;
    unsigned long long value = 0;
    try {
        value = std::stoull(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size() || text[0] == '-')
        throw std::runtime_error("case.cfg: bad value for " + key + ": " + text);
    return value;
}

}  // namespace

// ============================================================================
// Geometry file
// ============================================================================

Geometry load_geometry(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);

    Geometry geometry;
    std::array<bool, kMics> seen{};
    std::string line;
    int line_number = 0;
    bool header = false;
    while (std::getline(file, line)) {
        ++line_number;
        line = trim(line);
        if (line.empty() || line[0] == '#')
            continue;
        if (!header) {
            if (line != "mic,x_m,y_m")
                throw std::runtime_error(path + ": expected header mic,x_m,y_m");
            header = true;
            continue;
        }

        std::istringstream fields(line);
        std::string mic_text, x_text, y_text, extra;
        if (!std::getline(fields, mic_text, ',') || !std::getline(fields, x_text, ',') ||
            !std::getline(fields, y_text, ',') || std::getline(fields, extra, ','))
            throw std::runtime_error(path + ":" + std::to_string(line_number) +
                                     ": expected mic,x_m,y_m");
        const uint64_t mic = parse_count("mic", trim(mic_text));
        if (mic >= kMics || seen[mic])
            throw std::runtime_error(path + ":" + std::to_string(line_number) +
                                     ": bad or repeated microphone");
        seen[mic] = true;
        geometry.x[mic] = parse_number("x_m", trim(x_text));
        geometry.y[mic] = parse_number("y_m", trim(y_text));
    }

    for (int mic = 0; mic < kMics; ++mic)
        if (!seen[mic])
            throw std::runtime_error(path + ": microphone " + std::to_string(mic) +
                                     " missing");
    return geometry;
}

// ============================================================================
// Board faults
// ============================================================================

namespace {

const std::pair<const char*, FaultKind> kFaultNames[] = {
    {"stuck0", FaultKind::stuck0},
    {"stuck1", FaultKind::stuck1},
    {"missing_hold", FaultKind::missing_hold},
    {"missing_float", FaultKind::missing_float},
    {"missing_partial", FaultKind::missing_partial},
    {"same_edge", FaultKind::same_edge},
    {"low6db", FaultKind::low6db},
    {"silent", FaultKind::silent},
};

}  // namespace

const char* fault_name(FaultKind kind)
{
    for (const auto& [name, value] : kFaultNames)
        if (value == kind)
            return name;
    return "unknown";
}

bool line_fault(FaultKind kind)
{
    return kind != FaultKind::low6db && kind != FaultKind::silent;
}

std::vector<BoardFault> parse_board_faults(const std::string& text)
{
    std::vector<BoardFault> faults;
    std::istringstream list(text + ",");
    std::string item;
    while (std::getline(list, item, ',')) {
        item = trim(item);
        const auto colon = item.find(':');
        if (colon == std::string::npos)
            throw std::runtime_error("board_fault: expected kind:mic, got '" + item + "'");

        const std::string kind = trim(item.substr(0, colon));
        const std::string mic = trim(item.substr(colon + 1));
        BoardFault fault;
        bool known = false;
        for (const auto& [name, value] : kFaultNames)
            if (kind == name) {
                fault.kind = value;
                known = true;
            }
        if (!known)
            throw std::runtime_error("board_fault: unknown kind '" + kind +
                                     "' (stuck0, stuck1, missing_hold, missing_float, "
                                     "missing_partial, same_edge, low6db or silent)");
        if (mic.empty() || mic.find_first_not_of("0123456789") != std::string::npos ||
            mic.size() > 3 || std::stoi(mic) >= kMics)
            throw std::runtime_error("board_fault: microphone '" + mic + "' of " + kind +
                                     " is not 0 to 63");
        fault.mic = std::stoi(mic);
        faults.push_back(fault);
    }
    return faults;
}

// ============================================================================
// Case settings
// ============================================================================

StimulusSettings load_stimulus(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open " + path);

    StimulusSettings settings;
    bool have_periods = false, have_faults = false;
    uint64_t maps = 1, map_period = 651, snapshots = 64, spacing = 10;
    std::string line;
    while (std::getline(file, line)) {
        const auto hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        line = trim(line);
        if (line.empty())
            continue;
        const auto equals = line.find('=');
        if (equals == std::string::npos)
            throw std::runtime_error(path + ": expected name = value: " + line);
        std::string key = trim(line.substr(0, equals));
        for (char& character : key)
            character = static_cast<char>(std::tolower(static_cast<unsigned char>(character)));
        const std::string value = trim(line.substr(equals + 1));

        if (key == "stim_source") {
            if (value == "tone")
                settings.source = SourceType::tone;
            else if (value == "noise")
                settings.source = SourceType::noise;
            else
                throw std::runtime_error(path + ": stim_source must be tone or noise");
        } else if (key == "stim_frequency") {
            std::istringstream tones(value);
            std::string tone;
            tones >> tone;
            settings.frequency = parse_number(key, tone);
            while (tones >> tone)
                settings.more_tones.push_back(parse_number(key, tone));
        } else if (key == "stim_band_low") {
            settings.band_low = parse_number(key, value);
        } else if (key == "stim_band_high") {
            settings.band_high = parse_number(key, value);
        } else if (key == "stim_u") {
            settings.u = parse_number(key, value);
        } else if (key == "stim_v") {
            settings.v = parse_number(key, value);
        } else if (key == "stim_range") {
            settings.range = parse_number(key, value);
        } else if (key == "stim_mismatch") {
            const uint64_t flag = parse_count(key, value);
            if (flag > 1)
                throw std::runtime_error(path + ": stim_mismatch must be 0 or 1");
            settings.mismatch = flag == 1;
        } else if (key == "stim_mismatch_seed") {
            settings.mismatch_seed = parse_count(key, value);
        } else if (key == "stim_level") {
            settings.level = parse_number(key, value);
        } else if (key == "stim_mic_noise") {
            settings.mic_noise = parse_number(key, value);
        } else if (key == "stim_seed") {
            settings.seed = parse_count(key, value);
        } else if (key == "stim_periods") {
            settings.periods = parse_count(key, value);
            have_periods = true;
        } else if (key == "stim_components") {
            settings.components = static_cast<int>(parse_count(key, value));
        } else if (key == "board_fault") {
            if (have_faults)
                throw std::runtime_error(path + ": board_fault set twice");
            try {
                settings.faults = parse_board_faults(value);
            } catch (const std::exception& error) {
                throw std::runtime_error(path + ": " + error.what());
            }
            have_faults = true;
        } else if (key == "fault_seed") {
            settings.fault_seed = parse_count(key, value);
        } else if (key.rfind("stim_", 0) == 0) {
            throw std::runtime_error(path + ": unknown stimulus key " + key);
        } else if (key == "maps") {
            maps = parse_count(key, value);
        } else if (key == "map_period") {
            map_period = parse_count(key, value);
        } else if (key == "snapshots") {
            snapshots = parse_count(key, value);
        } else if (key == "snapshot_spacing") {
            spacing = parse_count(key, value);
        }
    }

    // Run to the release of the last snapshot of the last map, plus a margin
    // of 16 baseband samples for the beamformer to finish.
    if (!have_periods) {
        const uint64_t last = 144 + (maps > 0 ? maps - 1 : 0) * map_period +
                              spacing * (snapshots > 0 ? snapshots - 1 : 0) + 2;
        settings.periods = 192 * (last + 16);
    }
    check_stimulus(settings);
    const double tones = 1.0 + settings.more_tones.size();
    if (settings.level + 20.0 * std::log10(tones) > top_level(settings.source) + 1e-9 ||
        settings.mic_noise > kNoiseTopLevel + 1e-9)
        throw std::runtime_error(path + ": level above the top level of the modulator");
    return settings;
}

void check_stimulus(const StimulusSettings& settings)
{
    auto fail = [](const std::string& text) { throw std::runtime_error("stimulus: " + text); };
    if (settings.u * settings.u + settings.v * settings.v > 1.0)
        fail("direction (u, v) outside the unit circle");
    if (settings.source == SourceType::tone &&
        (settings.frequency <= 0.0 || settings.frequency >= 0.5 * kPdmRate))
        fail("tone frequency out of range");
    for (double tone : settings.more_tones)
        if (settings.source != SourceType::tone || tone <= 0.0 || tone >= 0.5 * kPdmRate)
            fail("further tones need a tone source within range");
    if (settings.source == SourceType::noise &&
        (settings.band_low <= 0.0 || settings.band_high <= settings.band_low ||
         settings.band_high >= 0.5 * kPdmRate))
        fail("noise band out of range");
    if (settings.components < 1 || settings.components > 4096)
        fail("stim_components must be 1 to 4096");
    if (!(settings.range >= 0.0) || std::isinf(settings.range))
        fail("stim_range must be 0 (far field) or a distance in metres");

    // At most one line fault per line and one acoustic fault per microphone
    std::array<int, kMics> line_faults{}, acoustic_faults{};
    for (const auto& fault : settings.faults) {
        const std::string name = std::string(fault_name(fault.kind)) + ":" + std::to_string(fault.mic);
        if (fault.mic < 0 || fault.mic >= kMics)
            fail("board fault " + name + " names no microphone");
        if (fault.hold > 1.0)
            fail("board fault " + name + " holds more than every sample");
        if (line_fault(fault.kind) ? line_faults[fault.mic >> 1]++ : acoustic_faults[fault.mic]++)
            fail("board fault " + name + " meets another fault of its " +
                 (line_fault(fault.kind) ? "line" : "microphone"));
    }
}

// ============================================================================
// Microphone mismatch
// ============================================================================

double MicrophoneMismatch::gain_at(double frequency) const
{
    const double decibels = gain_db + slope_db * (frequency - kMismatchCentre) / kMismatchSlopeSpan;
    return std::pow(10.0, decibels / 20.0);
}

double MicrophoneMismatch::phase_at(double frequency) const
{
    return phase + 360.0 * frequency * delay;
}

std::array<MicrophoneMismatch, kMics> draw_mismatch(uint64_t seed)
{
    std::array<MicrophoneMismatch, kMics> table;
    for (int mic = 0; mic < kMics; ++mic) {
        uint64_t state = stream_seed(seed, 3000 + mic);
        auto spread = [&](double limit) { return limit * (2.0 * uniform(state) - 1.0); };
        table[mic].gain_db = spread(kMismatchGainDb);
        table[mic].slope_db = spread(kMismatchSlopeDb);
        table[mic].phase = spread(kMismatchPhaseDeg);
        table[mic].delay = spread(kMismatchDelay);
    }
    return table;
}

// ============================================================================
// Sigma-delta modulator
// ============================================================================

// CIFB chain of four delaying integrators with the input fed forward to every
// node, so the signal transfer is exactly 1 and the noise transfer is
// (z - 1)^4 / D(z). D(z) is the bilinear image of a fourth-order Butterworth
// high-pass whose peak noise gain is 1.5. Written in powers of (z - 1) it is
// (z - 1)^4 + a3 (z - 1)^3 + a2 (z - 1)^2 + a1 (z - 1) + a0, with the gains
// a0 to a3 below.
const std::array<double, 4>& SigmaDelta::coefficients()
{
    static const std::array<double, 4> gains = {
        0.0062653044, 0.0651134628, 0.3089284404, 0.8056356842};
    return gains;
}

bool SigmaDelta::step(double input)
{
    const auto& a = coefficients();
    const bool bit = input + state_[3] >= 0.0;
    const double error = input - (bit ? 1.0 : -1.0);

    state_[3] += state_[2] + a[3] * error;
    state_[2] += state_[1] + a[2] * error;
    state_[1] += state_[0] + a[1] * error;
    state_[0] += a[0] * error;

    for (double value : state_)
        peak_ = std::max(peak_, std::fabs(value));
    return bit;
}

// ============================================================================
// Stimulus
// ============================================================================

Stimulus::Stimulus(const StimulusSettings& settings, const Geometry& geometry)
    : settings_(settings)
{
    check_stimulus(settings_);

    // Path difference to the origin. A source at finite range takes the
    // exact spherical path, written as (R^2 - r^2) / (R + r) to avoid the
    // cancellation of R - r at long range.
    const double range = settings_.range;
    const double depth = std::sqrt(std::max(0.0, 1.0 - settings_.u * settings_.u - settings_.v * settings_.v));
    for (int mic = 0; mic < kMics; ++mic) {
        const double x = geometry.x[mic];
        const double y = geometry.y[mic];
        const double projection = x * settings_.u + y * settings_.v;
        range_gain_[mic] = 1.0;
        if (range == 0.0) {
            advance_[mic] = projection / kSoundSpeed;
            continue;
        }
        if (range <= std::hypot(x, y))
            throw std::runtime_error("stimulus: stim_range inside the array aperture");
        const double distance = std::sqrt((range * settings_.u - x) * (range * settings_.u - x) +
                                          (range * settings_.v - y) * (range * settings_.v - y) +
                                          (range * depth) * (range * depth));
        advance_[mic] = (2.0 * range * projection - (x * x + y * y)) / (range + distance) / kSoundSpeed;
        range_gain_[mic] = range / distance;
    }
    if (settings_.mismatch)
        mismatch_ = draw_mismatch(settings_.mismatch_seed);

    // Source components
    uint64_t source_state = stream_seed(settings_.seed, 1000);
    const double rms = std::pow(10.0, settings_.level / 20.0) / std::sqrt(2.0);
    if (settings_.source == SourceType::tone) {
        component_frequency_.assign(1, settings_.frequency);
        component_frequency_.insert(component_frequency_.end(), settings_.more_tones.begin(),
                                    settings_.more_tones.end());
        amplitude_ = rms * std::sqrt(2.0);
    } else {
        const int count = settings_.components;
        const double width = settings_.band_high - settings_.band_low;
        for (int index = 0; index < count; ++index)
            component_frequency_.push_back(settings_.band_low +
                                           (index + uniform(source_state)) * width / count);
        amplitude_ = rms * std::sqrt(2.0 / count);
    }

    // Per-microphone phase of each component
    const size_t count = component_frequency_.size();
    component_cos_.resize(count * kMics);
    component_sin_.resize(count * kMics);
    // Mismatch enters each component at its own frequency, as a delay and a
    // fixed phase, so tones and band noise see the same response.
    double peak_gain = 0.0;
    for (size_t index = 0; index < count; ++index) {
        const double phase = uniform(source_state);
        const double frequency = component_frequency_[index];
        for (int mic = 0; mic < kMics; ++mic) {
            double offset = sample_time(mic, 0) + advance_[mic];
            double gain = range_gain_[mic];
            double turn = phase;
            if (settings_.mismatch) {
                offset += mismatch_[mic].delay;
                turn += mismatch_[mic].phase / 360.0;
                gain *= mismatch_[mic].gain_at(frequency);
            }
            const double cycles = cycle_fraction(frequency * offset + turn);
            component_cos_[index * kMics + mic] = gain * std::cos(kTwoPi * cycles);
            component_sin_[index * kMics + mic] = gain * std::sin(kTwoPi * cycles);
            peak_gain = std::max(peak_gain, gain);
        }
    }
    peak_gain_db_ = 20.0 * std::log10(peak_gain);

    // Microphone noise
    noise_sigma_ = std::pow(10.0, settings_.mic_noise / 20.0) / std::sqrt(2.0) *
                   std::sqrt(kNoiseScale);
    for (int mic = 0; mic < kMics; ++mic)
        noise_state_[mic] = stream_seed(settings_.seed, mic);

    // Board faults, each with its own random stream
    acoustic_gain_.fill(1.0);
    for (const auto& fault : settings_.faults) {
        BoardFault applied = fault;
        uint64_t state = stream_seed(settings_.fault_seed, 5000 + static_cast<uint64_t>(fault.mic) * 16 +
                                                               static_cast<uint64_t>(fault.kind));
        const double drawn = kHoldLow + (kHoldHigh - kHoldLow) * uniform(state);
        if (fault.kind == FaultKind::missing_partial || fault.kind == FaultKind::same_edge)
            applied.hold = fault.hold < 0.0 ? drawn : fault.hold;
        else if (fault.kind == FaultKind::missing_hold)
            applied.hold = 1.0;
        else
            applied.hold = 0.0;
        faults_.push_back(applied);

        if (fault.kind == FaultKind::low6db)
            acoustic_gain_[fault.mic] = 0.5;
        else if (fault.kind == FaultKind::silent)
            acoustic_gain_[fault.mic] = 0.0;
        else
            line_faults_.push_back({fault.kind, fault.mic, applied.hold, state});
    }
}

double Stimulus::sample_time(int mic, uint64_t period)
{
    return (static_cast<double>(period) + ((mic & 1) ? 0.5 : 0.0)) * kPdmPeriod;
}

double Stimulus::source_sample(int mic, uint64_t period) const
{
    double sum = 0.0;
    for (size_t index = 0; index < component_frequency_.size(); ++index) {
        const double cycles =
            cycle_fraction(component_frequency_[index] * static_cast<double>(period) / kPdmRate);
        const double c = std::cos(kTwoPi * cycles);
        const double s = std::sin(kTwoPi * cycles);
        const size_t at = index * kMics + mic;
        sum += c * component_cos_[at] - s * component_sin_[at];
    }
    return acoustic_gain_[mic] * (amplitude_ * sum);
}

void Stimulus::fill_block()
{
    const size_t count = component_frequency_.size();
    std::vector<double> carrier_cos(count), carrier_sin(count);
    std::array<double, kMics> signal{};

    block_.assign(kBlock, 0);
    for (size_t slot = 0; slot < kBlock; ++slot) {
        const uint64_t period = period_ + slot;

        // Common carrier phase
        for (size_t index = 0; index < count; ++index) {
            const double cycles =
                cycle_fraction(component_frequency_[index] * static_cast<double>(period) / kPdmRate);
            carrier_cos[index] = std::cos(kTwoPi * cycles);
            carrier_sin[index] = std::sin(kTwoPi * cycles);
        }

        // Delayed source per microphone
        signal.fill(0.0);
        for (size_t index = 0; index < count; ++index) {
            const double* cos_row = &component_cos_[index * kMics];
            const double* sin_row = &component_sin_[index * kMics];
            const double c = carrier_cos[index];
            const double s = carrier_sin[index];
            for (int mic = 0; mic < kMics; ++mic)
                signal[mic] += c * cos_row[mic] - s * sin_row[mic];
        }

        // Noise and modulation
        uint64_t word = 0;
        for (int mic = 0; mic < kMics; ++mic) {
            double noise;
            if (noise_has_spare_[mic]) {
                noise = noise_spare_[mic];
                noise_has_spare_[mic] = false;
            } else {
                const double radius =
                    std::sqrt(-2.0 * std::log(1.0 - uniform(noise_state_[mic])));
                const double angle = kTwoPi * uniform(noise_state_[mic]);
                noise = radius * std::cos(angle);
                noise_spare_[mic] = radius * std::sin(angle);
                noise_has_spare_[mic] = true;
            }
            const double input = acoustic_gain_[mic] * (amplitude_ * signal[mic]) + noise_sigma_ * noise;
            if (modulators_[mic].step(input))
                word |= uint64_t{1} << mic;
        }
        block_[slot] = line_faults_.empty() ? word : apply_faults(word);
    }
    block_next_ = 0;
}

// The edge of channel 2j comes first in a PDM period, so the partner bit
// q of an even channel is the odd bit of the period before (last_word_) and
// that of an odd channel is the even bit of the same period. An undriven
// edge reads the partner's 1 only when the pull-down has not yet reached
// the threshold, which each sample does with probability x.
uint64_t Stimulus::apply_faults(uint64_t word)
{
    uint64_t faulted = word;
    for (auto& fault : line_faults_) {
        const int even = fault.mic & ~1;
        const int odd = even + 1;
        const bool own_even = (fault.mic & 1) == 0;
        const bool raw_even = (word >> even) & 1;
        const bool raw_odd = (word >> odd) & 1;
        const bool last_odd = (last_word_ >> odd) & 1;
        const bool keep = uniform(fault.state) < fault.hold;

        bool bit_even = raw_even, bit_odd = raw_odd;
        switch (fault.kind) {
        case FaultKind::stuck0:
        case FaultKind::stuck1:
            bit_even = bit_odd = fault.kind == FaultKind::stuck1;
            break;

        case FaultKind::missing_hold:
        case FaultKind::missing_float:
        case FaultKind::missing_partial:
            if (own_even)
                bit_even = last_odd && keep;
            else
                bit_odd = raw_even && keep;
            break;

        // Where the two outputs differ on the shared edge, either wins
        case FaultKind::same_edge: {
            const bool contention = raw_even != raw_odd && (splitmix(fault.state) & 1);
            if (own_even) {
                bit_even = last_odd && keep;
                bit_odd = raw_even == raw_odd ? raw_odd : contention;
            } else {
                bit_even = raw_even == raw_odd ? raw_even : contention;
                bit_odd = bit_even && keep;
            }
            break;
        }

        default:
            break;
        }

        faulted &= ~((uint64_t{1} << even) | (uint64_t{1} << odd));
        faulted |= (uint64_t{bit_even} << even) | (uint64_t{bit_odd} << odd);
    }
    last_word_ = faulted;
    return faulted;
}

uint64_t Stimulus::next()
{
    if (block_next_ >= block_.size())
        fill_block();
    ++period_;
    return block_[block_next_++];
}

std::vector<uint64_t> Stimulus::generate(uint64_t periods)
{
    std::vector<uint64_t> words;
    words.reserve(periods);
    for (uint64_t index = 0; index < periods; ++index)
        words.push_back(next());
    return words;
}

double Stimulus::peak_state() const
{
    double peak = 0.0;
    for (const auto& modulator : modulators_)
        peak = std::max(peak, modulator.peak_state());
    return peak;
}

bool Stimulus::overloaded() const
{
    for (const auto& modulator : modulators_)
        if (modulator.overloaded())
            return true;
    return false;
}

}  // namespace acam
