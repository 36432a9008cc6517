// ============================================================================
// beamformer.h   Map schedule, delays, beam sum and map records
// ============================================================================

#pragma once

#include "acam/arith.h"
#include "acam/front_end.h"
#include "acam/registers.h"
#include "acam/schedule.h"
#include "acam/tables.h"

#include <array>
#include <cstdint>
#include <vector>

namespace acam {

// ============================================================================
// Schedule constants
// ============================================================================

constexpr int     kPdmPerBaseband     = 192;
constexpr int     kApplyPointPeriods  = 11;   // 256 clk_fe cycles before sample 8 m is mixed
constexpr int     kHealthStartPeriods = 27;   // map start in clk_fe, cycle 0 of window 8 m
constexpr int     kReleaseMargin      = 2;
constexpr int     kLateMargin         = 64;

constexpr uint32_t kMapMagic     = 0x4D415030;
constexpr int      kHeaderWords  = 16;

// ============================================================================
// Map scheduler
// ============================================================================

struct MapStart {
    uint32_t   number;
    int64_t    start;
    bool       history_ok;
    ImagingSet set;
    bool       test_map    = false;
    uint32_t   health_word = 0;
};

class MapScheduler {
public:
    explicit MapScheduler(const Registers& shadow);

    // Front-end reset release; a pending apply takes effect at once
    void reset(const Registers& shadow);

    // Apply command, arriving at the start of the current period
    void apply() { apply_pending_ = true; }

    // Start of front-end PDM period; true when a map starts in it
    bool begin_period(int64_t period, const Registers& shadow, MapStart& start);

    const ImagingSet& active() const      { return active_; }
    int64_t           next_start() const  { return next_start_; }
    uint32_t          next_number() const { return next_number_; }
    int64_t           history_break() const { return history_break_; }
    bool              apply_pending() const { return apply_pending_ || staged_valid_; }

    static bool released(int64_t snapshot, int64_t written) { return written >= snapshot + kReleaseMargin; }
    static bool late(int64_t snapshot, int64_t written)     { return written > snapshot + kLateMargin; }

private:
    ImagingSet active_;
    ImagingSet staged_;
    bool       staged_valid_  = false;
    bool       apply_pending_ = false;
    int64_t    next_start_    = kHistory;
    uint32_t   next_number_   = 0;
    int64_t    history_break_ = 0;
};

// ============================================================================
// Delay generation
// ============================================================================

constexpr int64_t  kPairOffset = 43691;       // 1/384 sample at 2^-24
constexpr uint32_t kDelayLimit = 131071;
constexpr uint32_t kFocusLimit = 31567;       // nearest focus 0.350 m

class DelayGenerator {
public:
    explicit DelayGenerator(const ImagingSet& set);

    int64_t  column_step(int mic) const { return column_step_[mic]; }
    int64_t  row_step(int mic) const    { return row_step_[mic]; }
    int64_t  start(int mic) const       { return start_[mic]; }
    uint32_t curvature() const          { return curvature_; }
    int64_t  focus_constant(int mic) const { return focus_constant_[mic]; }
    uint32_t focus_offset(int mic) const   { return focus_offset_[mic]; }

    // tau in the 36-bit generator register, 24 fraction bits
    int64_t  tau(int mic, int row, int col) const;
    uint32_t delay(int mic, int row, int col) const
    {
        return focus_delay(tau(mic, row, col), focus_offset_[mic], curvature_);
    }

    static uint32_t delay_from_tau(int64_t tau)
    {
        return uint32_t(usat(rnd(tau, 14), kDelayLimit));
    }

    // Fresnel term h G^2 at 2^-11 sample, from tau and the offset Q of its microphone
    static int64_t focus_term(int64_t tau, uint32_t offset, uint32_t curvature)
    {
        int64_t far    = sign_extend(frac((tau >> 11) - (int64_t(offset) << 6), 18), 18);
        int64_t square = (far * far) >> 18;
        return (int64_t(curvature) * square) >> 17;
    }

    static uint32_t focus_delay(int64_t tau, uint32_t offset, uint32_t curvature)
    {
        int64_t sum = (tau >> 13) + focus_term(tau, offset, curvature) + 1;
        return uint32_t(usat(sum >> 1, kDelayLimit));
    }

    static int phase_index(uint32_t freq, uint32_t delay)
    {
        return int(frac(int64_t((uint64_t(freq) * delay) >> 15), 10));
    }

private:
    int64_t  column_step_[kMics];
    int64_t  row_step_[kMics];
    int64_t  start_[kMics];
    uint32_t curvature_;
    int64_t  focus_constant_[kMics];
    uint32_t focus_offset_[kMics];
};

// ============================================================================
// Lane arithmetic
// ============================================================================

struct ReadPosition {
    int64_t sample;
    int     fraction;
};

inline ReadPosition read_position(int64_t snapshot, uint32_t delay)
{
    int64_t q = -int64_t(delay);
    return {snapshot + (q >> 10), int(frac(q, 10))};
}

inline int32_t interpolate(int32_t x0, int32_t x1, int fraction)
{
    return x0 + int32_t(rnd(int64_t(fraction) * (x1 - x0), 10));
}

inline Complex18 rotate(Complex18 x, int index)
{
    int64_t c = carrier_cos()[index];
    int64_t s = carrier_sin()[index];
    return {int32_t(rnd(x.i * c + x.q * s, 17)), int32_t(rnd(x.q * c - x.i * s, 17))};
}

constexpr int64_t kBeamLimit = 131071;
constexpr uint64_t kAccumulatorLimit = (uint64_t(1) << 36) - 1;

struct Beam {
    int32_t i;
    int32_t q;
};

inline Beam reduce_beam(int64_t sum_i, int64_t sum_q, uint32_t& saturations)
{
    bool saturated_i = false;
    bool saturated_q = false;
    Beam beam;
    beam.i = int32_t(sat(rnd(sum_i, 6), kBeamLimit, &saturated_i));
    beam.q = int32_t(sat(rnd(sum_q, 6), kBeamLimit, &saturated_q));
    saturations += uint32_t(saturated_i) + uint32_t(saturated_q);
    return beam;
}

inline uint64_t beam_power(Beam beam, int shift)
{
    int64_t energy = int64_t(beam.i) * beam.i + int64_t(beam.q) * beam.q;
    return uint64_t(rnd(energy, shift));
}

inline uint64_t accumulate(uint64_t acc, uint64_t power, bool first, uint32_t& saturations)
{
    if (first) return power;
    uint64_t sum = acc + power;
    if (sum > kAccumulatorLimit) {
        ++saturations;
        return kAccumulatorLimit;
    }
    return sum;
}

inline uint32_t map_word(uint64_t acc)
{
    return uint32_t(usat(rnd(int64_t(acc), 4), 0xFFFFFFFFll));
}

// ============================================================================
// Map records
// ============================================================================

struct MapRecord {
    uint32_t              number      = 0;
    bool                  valid       = false;
    std::vector<uint32_t> words;      // header + band 0 + band 1, empty when abandoned
    uint32_t              saturations = 0;
    int64_t               start       = 0;
    uint64_t              pdm_index   = 0;      // period in which the record closed
};

std::array<uint32_t, kHeaderWords> map_header(const MapStart& start, uint32_t saturations);

struct PeakPixel {
    int      row;
    int      col;
    uint32_t value;
};

// Largest map word of each band, first in pixel order on a tie
std::array<PeakPixel, kBands> peak_pixels(const MapRecord& record);

// ============================================================================
// Beamformer
// ============================================================================

class Beamformer {
public:
    // Taps of every pixel and microphone for one band, fixed for a map
    struct Tap {
        int16_t offset;
        int16_t fraction;
        int32_t cos;
        int32_t sin;
    };

    Beamformer();

    void begin_map(const MapStart& start);
    bool in_progress() const { return in_progress_; }
    const MapStart& current() const { return start_; }

    // Header word 15, known only at the map start in clk_fe after the set is taken
    void set_health_word(uint32_t number, uint32_t word)
    {
        if (in_progress_ && start_.number == number) start_.health_word = word;
    }

    // Compute every snapshot that W releases; true when the map is complete
    bool service(int64_t written, const HistoryRing* rings);

    MapRecord finish();
    MapRecord abandon();

    uint64_t saturations() const { return total_saturations_ + (in_progress_ ? saturations_ : 0); }

    // One snapshot of one band into the accumulators
    static void snapshot(const Tap* taps, int pixels, const HistoryRing* rings, int band,
                         int64_t index, int shift, bool first, uint64_t* acc, uint32_t& saturations);

private:
    MapStart              start_;
    bool                  in_progress_       = false;
    int                   next_snapshot_     = 0;
    uint32_t              saturations_       = 0;
    uint64_t              total_saturations_ = 0;
    std::vector<Tap>      taps_[kBands];
    std::vector<uint64_t> acc_[kBands];
};

}  // namespace acam
