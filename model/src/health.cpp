// ============================================================================
// health.cpp   Microphone health monitor and host judgement
// ============================================================================

#include "acam/health.h"

#include "acam/arith.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>

namespace acam {

// ============================================================================
// Limits and formats
// ============================================================================

HealthLimits limit_health(uint32_t value)
{
    HealthLimits limits;
    limits.density_shift = int(clamp(value & 0xF, 1, 8));
    limits.copy_shift    = int(clamp((value >> 8) & 0xF, 1, 8));
    limits.run_limit     = uint32_t(clamp(value >> 16, 16, 65535));
    return limits;
}

uint32_t health_float(uint64_t level)
{
    int length = 0;
    while (length < 64 && (level >> length) != 0) ++length;
    int exponent = std::max(0, length - kHealthMantissa);
    return uint32_t(exponent) << kHealthMantissa | uint32_t(level >> exponent);
}

double health_level(uint32_t word)
{
    return std::ldexp(double(word & ((1u << kHealthMantissa) - 1)), int(word >> kHealthMantissa));
}

// ============================================================================
// Flags and registers of a set
// ============================================================================

uint32_t health_flags(const MicHealth& mic, uint32_t samples, const HealthLimits& limits)
{
    uint32_t flags = 0;
    int64_t  bias  = 2 * int64_t(mic.ones) - int64_t(samples);
    if (mic.longest_run >= limits.run_limit) flags |= health_flag::STUCK;
    if ((bias < 0 ? -bias : bias) > int64_t(samples >> limits.density_shift)) flags |= health_flag::DENSITY;
    if (mic.unpartnered < (samples >> limits.copy_shift)) flags |= health_flag::COPY;
    return flags;
}

void HealthSet::finish()
{
    samples = 192 * period;
    for (int w = 0; w < 2; ++w) stuck[w] = density[w] = copy[w] = 0;

    uint32_t stuck_count = 0, density_count = 0, copy_count = 0;
    for (int m = 0; m < kMics; ++m) {
        uint32_t flags = health_flags(mic[m], samples, limits);
        mic[m].flags = flags;
        uint32_t bit = 1u << (m & 31);
        if (flags & health_flag::STUCK)   { stuck[m >> 5]   |= bit; ++stuck_count; }
        if (flags & health_flag::DENSITY) { density[m >> 5] |= bit; ++density_count; }
        if (flags & health_flag::COPY)    { copy[m >> 5]    |= bit; ++copy_count; }
    }
    summary = stuck_count | 1u << 7 | density_count << 8 | copy_count << 16 | (map_number & 0xFF) << 24;
}

bool health_register(uint16_t address)
{
    return (address >= reg::HEALTH_MAP && address <= reg::HEALTH_COPY1) ||
           (address >= reg::HEALTH_FIGURES && address < reg::HEALTH_FIGURES_END);
}

uint32_t HealthSet::word(uint16_t address) const
{
    switch (address) {
    case reg::HEALTH_MAP:      return map_number;
    case reg::HEALTH_SUMMARY:  return summary;
    case reg::HEALTH_STUCK0:   return stuck[0];
    case reg::HEALTH_STUCK1:   return stuck[1];
    case reg::HEALTH_DENSITY0: return density[0];
    case reg::HEALTH_DENSITY1: return density[1];
    case reg::HEALTH_COPY0:    return copy[0];
    case reg::HEALTH_COPY1:    return copy[1];
    default:                   break;
    }
    if (address < reg::HEALTH_FIGURES || address >= reg::HEALTH_FIGURES_END) return 0;

    const MicHealth& figures = mic[(address - reg::HEALTH_FIGURES) >> 3];
    switch ((address - reg::HEALTH_FIGURES) & 7) {
    case 0:  return figures.ones;
    case 1:  return figures.transitions;
    case 2:  return figures.unpartnered;
    case 3:  return figures.longest_run;
    case 4:  return health_float(figures.level[0]);
    case 5:  return health_float(figures.level[1]);
    case 6:  return figures.flags;
    default: return 0;
    }
}

void write_health_hex(std::ostream& out, const std::vector<HealthSet>& sets)
{
    char line[16];
    auto put = [&](uint32_t word) {
        std::snprintf(line, sizeof(line), "%08x\n", word);
        out << line;
    };
    for (const HealthSet& set : sets) {
        out << "# health " << set.map_number << "\n";
        for (uint16_t address = reg::HEALTH_FIGURES; address < reg::HEALTH_FIGURES_END; ++address)
            put(set.word(address));
        for (uint16_t address = reg::HEALTH_MAP; address <= reg::HEALTH_COPY1; ++address) put(set.word(address));
    }
}

// ============================================================================
// Host judgement
// ============================================================================

HealthGains weight_gains(const int32_t* words)
{
    HealthGains gains{};
    for (int m = 0; m < kMics; ++m)
        for (int b = 0; b < kBands; ++b) {
            double real = words[4 * m + 2 * b], imaginary = words[4 * m + 2 * b + 1];
            gains[m][b] = (real * real + imaginary * imaginary) / 1073741824.0;
        }
    return gains;
}

HealthRules host_rules(bool calibrated)
{
    HealthRules rules;
    if (!calibrated) rules.weak = 0.0;
    return rules;
}

HealthJudgement judge_health(const std::vector<HealthSet>& sets, const HealthRules& rules,
                             const HealthFloors* floors, const HealthGains* gains)
{
    HealthJudgement judgement;
    if (sets.empty()) return judgement;

    // Line faults need a flag in every set
    bool left_out[kMics] = {};
    for (int m = 0; m < kMics; ++m) {
        int flagged = 0;
        for (const HealthSet& set : sets) flagged += set.mic[m].flags != 0;
        if (flagged == int(sets.size())) {
            judgement.verdict[m & ~1] |= health_verdict::LINE;
            judgement.verdict[m | 1]  |= health_verdict::LINE;
        } else if (flagged) {
            judgement.unsettled[m] = true;
        }
    }
    for (int m = 0; m < kMics; ++m)
        left_out[m] = (judgement.verdict[m] & health_verdict::LINE) || judgement.unsettled[m];

    for (int b = 0; b < kBands; ++b) {
        std::vector<double> excesses;
        double floor_sum = 0;
        for (int m = 0; m < kMics; ++m) {
            double gain = gains ? (*gains)[m][b] : 1.0;
            if (left_out[m] || gain <= 0.0) continue;

            double floor = floors ? (*floors)[m][b] : 0.0;
            double excess = 0;
            for (const HealthSet& set : sets) {
                double period = std::max<uint32_t>(set.period, 1);
                double level  = health_level(set.word(uint16_t(reg::HEALTH_FIGURES + 8 * m + 4 + b)));
                excess += gain * (level / period - floor);
            }
            excess /= double(sets.size());
            judgement.excess[m][b] = excess;
            excesses.push_back(excess);
            floor_sum += gain * floor;
        }
        if (excesses.empty()) continue;

        std::sort(excesses.begin(), excesses.end());
        size_t middle = excesses.size() / 2;
        double median = excesses.size() % 2 ? excesses[middle] : (excesses[middle - 1] + excesses[middle]) / 2;
        judgement.median[b]     = median;
        judgement.mean_floor[b] = floor_sum / double(excesses.size());
        judgement.judged[b]     = floors ? median >= judgement.mean_floor[b] : median >= 262144.0;
        if (!judgement.judged[b]) continue;
        judgement.silent_given[b] = rules.silent > 0 && (!floors || median >= rules.silent_floor * judgement.mean_floor[b]);

        for (int m = 0; m < kMics; ++m) {
            double gain = gains ? (*gains)[m][b] : 1.0;
            if (left_out[m] || gain <= 0.0) continue;
            double excess = judgement.excess[m][b];
            if (judgement.silent_given[b] && excess < median * rules.silent)
                judgement.verdict[m] |= health_verdict::SILENT;
            if (rules.weak > 0 && excess < median * rules.weak) judgement.verdict[m] |= health_verdict::WEAK;
            if (rules.loud > 0 && excess > median * rules.loud) judgement.verdict[m] |= health_verdict::LOUD;
        }
    }
    return judgement;
}

HealthFloors mean_floors(const std::vector<HealthSet>& sets)
{
    HealthFloors floors{};
    if (sets.empty()) return floors;
    for (const HealthSet& set : sets) {
        double period = std::max<uint32_t>(set.period, 1);
        for (int m = 0; m < kMics; ++m)
            for (int b = 0; b < kBands; ++b)
                floors[m][b] += health_level(set.word(uint16_t(reg::HEALTH_FIGURES + 8 * m + 4 + b))) / period;
    }
    for (auto& row : floors)
        for (double& value : row) value /= double(sets.size());
    return floors;
}

// ============================================================================
// Monitor
// ============================================================================

namespace {

// Lane masks of one byte of microphones, 0xFFFF where the run goes on
std::array<std::array<uint16_t, 8>, 256> keep_lanes()
{
    std::array<std::array<uint16_t, 8>, 256> lanes{};
    for (int byte = 0; byte < 256; ++byte)
        for (int i = 0; i < 8; ++i) lanes[byte][i] = (byte >> i) & 1 ? 0xFFFF : 0;
    return lanes;
}

const std::array<std::array<uint16_t, 8>, 256> kKeepLanes = keep_lanes();

}  // namespace

void HealthMonitor::Accumulation::clear()
{
    std::memset(this, 0, sizeof(*this));
}

HealthMonitor::HealthMonitor()
{
    reset();
}

void HealthMonitor::reset()
{
    open_.clear();
    next_.clear();
    open_valid_   = false;
    counted_      = false;
    next_begin_   = kHealthFirstPeriod;
    first_        = true;
    read_set_     = HealthSet();
    has_read_set_ = false;
}

void HealthMonitor::push_pdm(int64_t index, uint64_t bits)
{
    constexpr uint64_t kOdd  = 0xAAAAAAAAAAAAAAAAull;
    constexpr uint64_t kEven = 0x5555555555555555ull;

    // Runs start afresh at the first index after a reset
    uint64_t changed = first_ ? ~uint64_t(0) : bits ^ previous_;
    uint64_t partner = ((bits << 1) & kOdd) | ((previous_ >> 1) & kEven);
    uint64_t alone   = bits & ~partner;
    previous_ = bits;
    first_    = false;

    Accumulation* target = nullptr;
    if (index >= next_begin_) target = &next_;
    else if (open_valid_ && index >= open_begin_) target = &open_;

    // Runs as 16-bit lanes, so the loops below vectorise
    uint16_t keep[kMics];
    for (int byte = 0; byte < 8; ++byte)
        std::memcpy(keep + 8 * byte, kKeepLanes[(~changed >> (8 * byte)) & 0xFF].data(), sizeof(uint16_t) * 8);
    for (int m = 0; m < kMics; ++m) {
        uint16_t run = uint16_t(run_[m] + (run_[m] != kHealthRunLimit));
        run_[m] = uint16_t((run & keep[m]) | (~keep[m] & 1));
    }
    if (!target) return;

    count(target->ones, bits);
    count(target->transitions, changed);
    count(target->unpartnered, alone);
    for (int m = 0; m < kMics; ++m) target->longest[m] = std::max(target->longest[m], run_[m]);
}

void HealthMonitor::count(uint64_t* planes, uint64_t mask)
{
    for (int i = 0; mask != 0 && i < kCountBits; ++i) {
        uint64_t carry = planes[i] & mask;
        planes[i] ^= mask;
        mask = carry;
    }
}

uint32_t HealthMonitor::counted(const uint64_t* planes, int mic)
{
    uint32_t value = 0;
    for (int i = 0; i < kCountBits; ++i) value |= uint32_t((planes[i] >> mic) & 1) << i;
    return value;
}

void HealthMonitor::push_band(int64_t sample, int band, int mic, Complex18 x)
{
    int64_t index = sample * 192;
    Accumulation* target = nullptr;
    if (index >= next_begin_) target = &next_;
    else if (open_valid_ && index >= open_begin_) target = &open_;
    if (!target) return;
    target->level[band][mic] += uint64_t(int64_t(x.i) * x.i + int64_t(x.q) * x.q);
}

uint32_t HealthMonitor::map_start(uint32_t number, int64_t start, int64_t next_start, uint32_t control,
                                  uint32_t limits)
{
    bool enabled = (control & 1) != 0;
    bool hold    = (control & 2) != 0;

    // Period that ends here
    uint32_t header_word = 0;
    if (open_valid_ && counted_ && enabled) {
        HealthSet set;
        set.map_number = number_;
        set.period     = uint32_t(start * 192 - open_begin_) / 192;
        set.limits     = limits_;
        for (int m = 0; m < kMics; ++m) {
            set.mic[m].ones        = counted(open_.ones, m);
            set.mic[m].transitions = counted(open_.transitions, m);
            set.mic[m].unpartnered = counted(open_.unpartnered, m);
            set.mic[m].longest_run = open_.longest[m];
            for (int b = 0; b < kBands; ++b) set.mic[m].level[b] = open_.level[b][m];
        }
        set.finish();
        header_word = set.summary;

        if (!hold) {
            read_set_        = set;
            has_read_set_    = true;
            published_event_ = true;
            if (keep_sets_) published_sets_.push_back(set);
        }
    }

    // Period that starts here
    open_       = next_;
    open_valid_ = true;
    open_begin_ = start * 192;
    counted_    = enabled;
    number_     = number;
    limits_     = limit_health(limits);
    next_.clear();
    next_begin_ = next_start * 192;
    return header_word;
}

bool HealthMonitor::take_published()
{
    bool event = published_event_;
    published_event_ = false;
    return event;
}

uint32_t HealthMonitor::read(uint16_t address) const
{
    return has_read_set_ ? read_set_.word(address) : 0;
}

}  // namespace acam
