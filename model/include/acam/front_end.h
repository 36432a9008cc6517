// ============================================================================
// front_end.h   PDM pairing, CIC, droop FIR, mixers, band filters
// ============================================================================

#pragma once

#include "acam/arith.h"
#include "acam/registers.h"
#include "acam/tables.h"

#include <cstdint>

namespace acam {

// ============================================================================
// Channel placement
// ============================================================================

inline int  pdm_line(int mic)        { return mic >> 1; }
inline bool falling_edge(int mic)    { return (mic & 1) != 0; }
inline int  pdm_clock_output(int mic) { return mic >> 3; }
inline int  front_end_unit(int mic)  { return mic >> 4; }
inline int  lane_of(int mic)         { return mic % 12; }

// Channel word of one PDM period from the bits taken at the two phases
uint64_t pair_lines(uint32_t rise_bits, uint32_t fall_bits);
void     split_channels(uint64_t channels, uint32_t& rise_bits, uint32_t& fall_bits);

// ============================================================================
// CIC decimator
// ============================================================================

constexpr int     kCicStages  = 4;
constexpr int     kDecimation = 24;
constexpr int     kCicBits    = 20;
constexpr int32_t kCicGain    = 331776;

class Cic {
public:
    void reset();

    // One PDM period; x is the value 2b - 1, or 0 for an impulse test
    void integrate(int x)
    {
        uint32_t carry = uint32_t(x);
        for (int i = 0; i < kCicStages; ++i) {
            integrator_[i] = (integrator_[i] + carry) & kMask;
            carry = integrator_[i];
        }
    }

    // Combs at the input rate; returns y_j as a signed 20-bit value
    int32_t decimate();

    uint32_t integrator(int stage) const { return integrator_[stage]; }
    uint32_t comb_delay(int stage) const { return comb_delay_[stage]; }

    static int32_t round_output(int32_t y) { return int32_t(rnd(y, 2)); }

private:
    static constexpr uint32_t kMask = (1u << kCicBits) - 1;
    uint32_t integrator_[kCicStages] = {};
    uint32_t comb_delay_[kCicStages] = {};
};

// ============================================================================
// Droop FIR
// ============================================================================

constexpr int32_t kCaptureLimit = 32767;

class DroopFir {
public:
    void    reset();
    int32_t push(int32_t c);

    uint64_t saturations() const { return saturations_; }

private:
    int32_t  history_[kDroopTaps] = {};
    int      newest_              = 0;
    uint64_t saturations_         = 0;
};

// ============================================================================
// Band oscillator and mixer
// ============================================================================

class BandOscillator {
public:
    void     reset()                 { phase_ = 0; }
    uint32_t phase() const           { return phase_; }
    int      index() const           { return int(phase_ >> 8); }
    void     advance(uint32_t freq)  { phase_ = (phase_ + freq) & 0x3FFFF; }

private:
    uint32_t phase_ = 0;
};

struct Complex18 {
    int32_t i;
    int32_t q;
};

inline Complex18 mix(int32_t d, int index)
{
    Complex18 out;
    out.i = int32_t(rnd(int64_t(d) * carrier_cos()[index], 15));
    out.q = int32_t(rnd(-int64_t(d) * carrier_sin()[index], 15));
    return out;
}

// ============================================================================
// Band filter with decimation by 8
// ============================================================================

constexpr int     kBandDecimation = 8;
constexpr int32_t kBasebandLimit  = 65535;

class BandFilter {
public:
    void reset();

    // One mixer output; true when a baseband sample has been formed
    bool push(Complex18 mixed);

    Complex18 output() const       { return output_; }
    uint64_t  saturations() const  { return saturations_; }

    // Weight of the active set on the output just formed; off leaves it as is
    void calibrate(bool enable, int32_t wr, int32_t wi);

private:
    int32_t   history_i_[kBandTaps] = {};
    int32_t   history_q_[kBandTaps] = {};
    int       newest_               = 0;
    uint32_t  count_                = 0;
    Complex18 output_               = {0, 0};
    uint64_t  saturations_          = 0;
};

// ============================================================================
// Calibration weight
// ============================================================================

// y = sat(rnd(x w, 15), 65535) per part; the sum is exact in 35 bits
inline Complex18 weigh(Complex18 x, int32_t wr, int32_t wi, int* saturations = nullptr)
{
    bool saturated_i = false;
    bool saturated_q = false;
    Complex18 y;
    y.i = int32_t(sat(rnd(int64_t(x.i) * wr - int64_t(x.q) * wi, 15), kBasebandLimit, &saturated_i));
    y.q = int32_t(sat(rnd(int64_t(x.i) * wi + int64_t(x.q) * wr, 15), kBasebandLimit, &saturated_q));
    if (saturations) *saturations += int(saturated_i) + int(saturated_q);
    return y;
}

// ============================================================================
// History ring, one EBR of 512 x 36 per microphone
// ============================================================================

class HistoryRing {
public:
    static int address(int band, int64_t sample) { return (band << 8) | int(sample & 0xFF); }

    static uint64_t pack(Complex18 x)
    {
        return ((uint64_t(uint32_t(x.i)) & 0x3FFFF) << 18) | (uint64_t(uint32_t(x.q)) & 0x3FFFF);
    }
    static Complex18 unpack(uint64_t word)
    {
        return {int32_t(sign_extend(word >> 18, 18)), int32_t(sign_extend(word, 18))};
    }

    void      write(int band, int64_t sample, Complex18 x) { words_[address(band, sample)] = pack(x); }
    uint64_t  word(int address) const                      { return words_[address]; }
    Complex18 read(int band, int64_t sample) const         { return unpack(words_[address(band, sample)]); }

private:
    // Contents survive a front-end reset, as the EBR does
    uint64_t words_[512] = {};
};

}  // namespace acam
