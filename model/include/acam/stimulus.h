// ============================================================================
// stimulus.h   Point-source PDM stimulus for the array
// ============================================================================

#pragma once

#include "acam/registers.h"

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace acam {

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

constexpr double kPdmPeriod = 1.0 / kPdmRate;

// Levels are dBFS, RMS against a full-scale sine. A tone overloads the
// modulator near -3 dBFS and band noise near -10 dBFS, so each source type
// has its own top level, the noise one with 4 dB for its crest factor.
constexpr double kToneTopLevel  = -4.0;
constexpr double kNoiseTopLevel = -14.0;

// Microphone noise level is its RMS in this band; the noise itself is white.
constexpr double kNoiseBandLow  = 20e3;
constexpr double kNoiseBandHigh = 50e3;

// Assumed microphone mismatch, drawn uniformly per microphone. The gain in
// dB is an offset plus a slope about kMismatchCentre. The phase is a fixed
// phase plus a delay, so it grows with frequency.
constexpr double kMismatchGainDb     = 1.5;
constexpr double kMismatchSlopeDb    = 0.5;
constexpr double kMismatchCentre     = 35e3;
constexpr double kMismatchSlopeSpan  = 15e3;
constexpr double kMismatchPhaseDeg   = 10.0;
constexpr double kMismatchDelay      = 2e-6;
constexpr uint64_t kMismatchSeed     = 1;

// ----------------------------------------------------------------------------
// Array geometry
// ----------------------------------------------------------------------------

struct Geometry {
    std::array<double, kMics> x{};
    std::array<double, kMics> y{};
};

Geometry load_geometry(const std::string& path);

// ----------------------------------------------------------------------------
// Board faults
// ----------------------------------------------------------------------------

enum class FaultKind {
    stuck0,
    stuck1,
    missing_hold,
    missing_float,
    missing_partial,
    same_edge,
    low6db,
    silent
};

// An undriven edge keeps the partner's 1 on a fraction x of the samples,
// drawn per fault from this range unless the fault gives its own.
constexpr double   kHoldLow   = 0.5;
constexpr double   kHoldHigh  = 0.875;
constexpr uint64_t kFaultSeed = 2101;

struct BoardFault {
    FaultKind kind = FaultKind::stuck0;
    int       mic  = 0;
    double    hold = -1.0;    // x, drawn when negative
};

const char*             fault_name(FaultKind kind);
bool                    line_fault(FaultKind kind);
std::vector<BoardFault> parse_board_faults(const std::string& text);

// ----------------------------------------------------------------------------
// Stimulus settings
// ----------------------------------------------------------------------------

enum class SourceType { tone, noise };

inline double top_level(SourceType source)
{
    return source == SourceType::tone ? kToneTopLevel : kNoiseTopLevel;
}

struct StimulusSettings {
    SourceType source     = SourceType::tone;
    double     frequency  = 25000.0;
    std::vector<double> more_tones;    // further tones at the same level
    double     band_low   = 23500.0;
    double     band_high  = 26500.0;
    double     u          = 0.0;
    double     v          = 0.0;
    double     range      = 0.0;    // metres from the array origin, 0 for far field
    double     level      = kNoiseTopLevel;
    double     mic_noise  = -60.0;
    uint64_t   seed       = 1;
    uint64_t   periods    = 152064;
    int        components = 64;
    bool       mismatch   = false;
    uint64_t   mismatch_seed = kMismatchSeed;
    std::vector<BoardFault> faults;
    uint64_t   fault_seed = kFaultSeed;
};

// Reads the stim_* keys, board_fault and fault_seed of a case.cfg and
// ignores every other key
StimulusSettings load_stimulus(const std::string& path);
void             check_stimulus(const StimulusSettings& settings);

// ----------------------------------------------------------------------------
// Microphone mismatch
// ----------------------------------------------------------------------------

struct MicrophoneMismatch {
    double gain_db  = 0.0;    // at kMismatchCentre
    double slope_db = 0.0;    // gain change over kMismatchSlopeSpan
    double phase    = 0.0;    // degrees
    double delay    = 0.0;    // seconds

    double gain_at(double frequency) const;
    double phase_at(double frequency) const;    // degrees
};

std::array<MicrophoneMismatch, kMics> draw_mismatch(uint64_t seed);

// ----------------------------------------------------------------------------
// Fourth-order sigma-delta modulator
// ----------------------------------------------------------------------------

class SigmaDelta {
public:
    static constexpr double kOverload = 8.0;

    bool   step(double input);
    double peak_state() const { return peak_; }
    bool   overloaded() const { return peak_ > kOverload; }

    static const std::array<double, 4>& coefficients();

private:
    std::array<double, 4> state_{};
    double                peak_ = 0.0;
};

// ----------------------------------------------------------------------------
// Array stimulus
// ----------------------------------------------------------------------------

class Stimulus {
public:
    Stimulus(const StimulusSettings& settings, const Geometry& geometry);

    // One PDM period, bit m for channel m
    uint64_t next();
    std::vector<uint64_t> generate(uint64_t periods);

    // Time by which microphone m hears the wavefront before the origin
    double advance(int mic) const { return advance_[mic]; }

    // Source amplitude at microphone m over that at the origin (1/r)
    double range_gain(int mic) const { return range_gain_[mic]; }

    const MicrophoneMismatch& mismatch(int mic) const { return mismatch_[mic]; }

    // Faults as applied, with the drawn x filled in
    const std::vector<BoardFault>& faults() const { return faults_; }

    // Largest gain of any microphone over any source component, in dB
    double peak_gain_db() const { return peak_gain_db_; }

    // Sampling instant of channel m in PDM period k
    static double sample_time(int mic, uint64_t period);

    // Source waveform at channel m in period k, without noise
    double source_sample(int mic, uint64_t period) const;

    uint64_t          period() const { return period_; }
    const SigmaDelta& modulator(int mic) const { return modulators_[mic]; }
    double            peak_state() const;
    bool              overloaded() const;

private:
    struct LineFault {
        FaultKind kind;
        int       mic;
        double    hold;
        uint64_t  state;
    };

    void     fill_block();
    uint64_t apply_faults(uint64_t word);

    StimulusSettings              settings_;
    std::array<double, kMics>     advance_{};
    std::array<double, kMics>     range_gain_{};
    std::array<MicrophoneMismatch, kMics> mismatch_{};
    double                        peak_gain_db_ = 0.0;
    std::array<SigmaDelta, kMics> modulators_{};
    std::array<uint64_t, kMics>   noise_state_{};
    std::array<double, kMics>     noise_spare_{};
    std::array<bool, kMics>       noise_has_spare_{};

    std::vector<BoardFault>       faults_;
    std::vector<LineFault>        line_faults_;
    std::array<double, kMics>     acoustic_gain_{};
    uint64_t                      last_word_ = 0;

    double                amplitude_   = 0.0;
    double                noise_sigma_ = 0.0;
    std::vector<double>   component_frequency_;
    std::vector<double>   component_cos_;
    std::vector<double>   component_sin_;

    uint64_t              period_      = 0;
    std::vector<uint64_t> block_;
    size_t                block_next_  = 0;
};

}  // namespace acam
