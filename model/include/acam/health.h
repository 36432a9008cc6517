// ============================================================================
// health.h   Microphone health monitor, figures, flags and judgement
// ============================================================================

#pragma once

#include "acam/front_end.h"
#include "acam/registers.h"

#include <array>
#include <cstdint>
#include <ostream>
#include <vector>

namespace acam {

// ============================================================================
// Limits and formats
// ============================================================================

constexpr uint32_t kHealthRunLimit    = 65535;
constexpr int      kHealthFigures     = 8;
constexpr int      kHealthMantissa    = 27;
constexpr int64_t  kHealthFirstPeriod = kHistory * 192;    // PDM index of map 0 after a reset

namespace health_flag {
constexpr uint32_t STUCK   = 1u << 0;
constexpr uint32_t DENSITY = 1u << 1;
constexpr uint32_t COPY    = 1u << 2;
}  // namespace health_flag

// HEALTH_LIMITS as a period takes it
struct HealthLimits {
    uint32_t run_limit;        // U, 16 to 65,535
    int      density_shift;    // d, 1 to 8
    int      copy_shift;       // c, 1 to 8
};

HealthLimits limit_health(uint32_t value);

// Floating word of a 45-bit level: exponent in bits 31:27, mantissa in 26:0
uint32_t health_float(uint64_t level);
double   health_level(uint32_t word);

// ============================================================================
// Figures of one period
// ============================================================================

struct MicHealth {
    uint32_t ones        = 0;        // O
    uint32_t transitions = 0;        // R
    uint32_t unpartnered = 0;        // A
    uint32_t longest_run = 0;        // L
    uint64_t level[kBands] = {};     // E_b, exact
    uint32_t flags       = 0;
};

uint32_t health_flags(const MicHealth& mic, uint32_t samples, const HealthLimits& limits);

struct HealthSet {
    uint32_t     map_number = 0;     // k of the period
    uint32_t     period     = 0;     // P in baseband samples
    uint32_t     samples    = 0;     // T = 192 P
    HealthLimits limits     = {1024, 1, 4};
    uint32_t     summary    = 0;     // layout of header word 15
    MicHealth    mic[kMics];
    uint32_t     stuck[2]   = {};
    uint32_t     density[2] = {};
    uint32_t     copy[2]    = {};

    // Flags, flag words and summary from the figures, T and the limits
    void finish();

    // Register word at 0x004A to 0x0051 or 0x0400 to 0x05FF, else 0
    uint32_t word(uint16_t address) const;
};

bool health_register(uint16_t address);

// health.hex: "# health k", then 0x0400 to 0x05FF and 0x004A to 0x0051, one word a line
void write_health_hex(std::ostream& out, const std::vector<HealthSet>& sets);

// ============================================================================
// Host judgement
// ============================================================================

namespace health_verdict {
constexpr uint32_t LINE   = 1u << 0;     // stuck, density or copy flag on the line in every set
constexpr uint32_t WEAK   = 1u << 1;
constexpr uint32_t SILENT = 1u << 2;
constexpr uint32_t LOUD   = 1u << 3;
}  // namespace health_verdict

// Floor F_b of each microphone and band, a mean square E_b / P
using HealthFloors = std::array<std::array<double, kBands>, kMics>;

// Squared magnitude |w|^2 of the measured weight of each microphone and band
using HealthGains = std::array<std::array<double, kBands>, kMics>;

// Gains of the 256 CAL_WEIGHT words, real part over imaginary part
HealthGains weight_gains(const int32_t* words);

// Limits as ratios to the median M_b; a ratio of 0 gives no such verdict.
// The silent verdict needs M_b of at least silent_floor times the mean
// floor, because the floor noise left in the excess of a microphone with
// no acoustic input scales with the floor and not with the source.
struct HealthRules {
    double weak         = 0.5;
    double silent       = 1.0 / 12;
    double loud         = 4.0;
    double silent_floor = 2.0;
};

// Limits of the host procedure on a calibrated and an uncalibrated unit
HealthRules host_rules(bool calibrated);

struct HealthJudgement {
    uint32_t verdict[kMics]         = {};
    bool     unsettled[kMics]       = {};     // flagged in some sets only
    bool     judged[kBands]         = {};
    bool     silent_given[kBands]   = {};
    double   median[kBands]         = {};     // M_b
    double   mean_floor[kBands]     = {};
    double   excess[kMics][kBands]  = {};     // X_b, 0 when not judged on level
};

// Judges the consecutive sets given, three in the host procedure. Levels are
// read from the floating words, as the host reads them. The excess of each
// set is scaled by the gain of the microphone and band and the verdicts come
// from the mean over the sets. A line fault needs a flag in every set and
// fails both microphones of the line; a microphone flagged in some sets only
// is unsettled and left out of the level judgement. A microphone with a gain
// of 0 is left out as well. The median of an even count is the mean of the
// two middle excesses, and the mean floor is taken over the microphones
// judged. Without floors every F_b is 0 and a band is judged from
// M_b = 2^18 on. Without gains every gain is 1.
HealthJudgement judge_health(const std::vector<HealthSet>& sets, const HealthRules& rules,
                             const HealthFloors* floors = nullptr, const HealthGains* gains = nullptr);

// Mean of E_b / P over sets taken with no source at the array
HealthFloors mean_floors(const std::vector<HealthSet>& sets);

inline bool failed(const HealthJudgement& judgement, int mic) { return judgement.verdict[mic] != 0; }

// ============================================================================
// Monitor
// ============================================================================

// The Image calls push_pdm for every PDM period counted from the front-end
// reset and push_band for every band output before the calibration weight.
// Figures go to a period by index, so the order of a map start against the
// bits around it does not matter.
class HealthMonitor {
public:
    HealthMonitor();

    // Front-end reset or RESET_N: period abandoned, read set cleared, runs restarted
    void reset();

    void push_pdm(int64_t index, uint64_t bits);
    void push_band(int64_t sample, int band, int mic, Complex18 x);

    // Map start of map number (k) whose period runs from baseband sample start
    // to next_start - 1; control and limits are the registers in that cycle.
    // Returns header word 15 of map k.
    uint32_t map_start(uint32_t number, int64_t start, int64_t next_start, uint32_t control, uint32_t limits);

    // True once after each publication (IRQ_STATUS bit 6)
    bool take_published();

    bool             has_read_set() const { return has_read_set_; }
    const HealthSet& read_set() const     { return read_set_; }
    uint32_t         read(uint16_t address) const;

    // Sets in publication order, kept when keep_sets(true)
    void                          keep_sets(bool keep) { keep_sets_ = keep; }
    const std::vector<HealthSet>& published() const    { return published_sets_; }

private:
    // Counts are held bit-sliced, plane i holding bit i of every microphone's
    // count, so one PDM word is added to all 64 counters in a few operations.
    static constexpr int kCountBits = 20;

    struct Accumulation {
        uint64_t ones[kCountBits];
        uint64_t transitions[kCountBits];
        uint64_t unpartnered[kCountBits];
        uint16_t longest[kMics];
        uint64_t level[kBands][kMics];
        void clear();
    };

    static void     count(uint64_t* planes, uint64_t mask);
    static uint32_t counted(const uint64_t* planes, int mic);

    Accumulation open_;
    Accumulation next_;
    bool         open_valid_   = false;
    bool         counted_      = false;
    uint32_t     number_       = 0;
    int64_t      open_begin_   = 0;      // PDM index
    int64_t      next_begin_   = kHealthFirstPeriod;
    HealthLimits limits_       = {1024, 1, 4};

    uint64_t previous_         = 0;
    bool     first_            = true;
    uint16_t run_[kMics]       = {};

    HealthSet read_set_;
    bool      has_read_set_    = false;
    bool      published_event_ = false;
    bool      keep_sets_       = true;
    std::vector<HealthSet> published_sets_;
};

}  // namespace acam
