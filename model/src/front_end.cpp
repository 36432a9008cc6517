// ============================================================================
// front_end.cpp   Front-end units of one channel
// ============================================================================

#include "acam/front_end.h"

namespace acam {

// ============================================================================
// Channel pairing
// ============================================================================

uint64_t pair_lines(uint32_t rise_bits, uint32_t fall_bits)
{
    uint64_t channels = 0;
    for (int line = 0; line < 32; ++line) {
        channels |= uint64_t((rise_bits >> line) & 1) << (2 * line);
        channels |= uint64_t((fall_bits >> line) & 1) << (2 * line + 1);
    }
    return channels;
}

void split_channels(uint64_t channels, uint32_t& rise_bits, uint32_t& fall_bits)
{
    rise_bits = 0;
    fall_bits = 0;
    for (int line = 0; line < 32; ++line) {
        rise_bits |= uint32_t((channels >> (2 * line)) & 1) << line;
        fall_bits |= uint32_t((channels >> (2 * line + 1)) & 1) << line;
    }
}

// ============================================================================
// CIC
// ============================================================================

void Cic::reset()
{
    for (int i = 0; i < kCicStages; ++i) {
        integrator_[i] = 0;
        comb_delay_[i] = 0;
    }
}

int32_t Cic::decimate()
{
    uint32_t value = integrator_[kCicStages - 1];
    for (int i = 0; i < kCicStages; ++i) {
        uint32_t difference = (value - comb_delay_[i]) & kMask;
        comb_delay_[i] = value;
        value = difference;
    }
    return int32_t(sign_extend(value, kCicBits));
}

// ============================================================================
// Droop FIR
// ============================================================================

void DroopFir::reset()
{
    for (int32_t& value : history_) value = 0;
    newest_ = 0;
    saturations_ = 0;
}

int32_t DroopFir::push(int32_t c)
{
    newest_ = newest_ == kDroopTaps - 1 ? 0 : newest_ + 1;
    history_[newest_] = c;

    const int32_t* h = droop_coefficients();
    int64_t sum = 0;
    int position = newest_;
    for (int i = 0; i < kDroopTaps; ++i) {
        sum += int64_t(h[i]) * history_[position];
        position = position == 0 ? kDroopTaps - 1 : position - 1;
    }

    bool saturated = false;
    int32_t d = int32_t(sat(rnd(sum, 17), kCaptureLimit, &saturated));
    if (saturated) ++saturations_;
    return d;
}

// ============================================================================
// Band filter
// ============================================================================

void BandFilter::reset()
{
    for (int i = 0; i < kBandTaps; ++i) {
        history_i_[i] = 0;
        history_q_[i] = 0;
    }
    newest_ = 0;
    count_ = 0;
    output_ = {0, 0};
    saturations_ = 0;
}

bool BandFilter::push(Complex18 mixed)
{
    newest_ = newest_ == kBandTaps - 1 ? 0 : newest_ + 1;
    history_i_[newest_] = mixed.i;
    history_q_[newest_] = mixed.q;
    bool ready = count_ % kBandDecimation == kBandDecimation - 1;
    ++count_;
    if (!ready) return false;

    const int32_t* h = band_coefficients();
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    int position = newest_;
    for (int i = 0; i < kBandTaps; ++i) {
        sum_i += int64_t(h[i]) * history_i_[position];
        sum_q += int64_t(h[i]) * history_q_[position];
        position = position == 0 ? kBandTaps - 1 : position - 1;
    }

    bool saturated_i = false;
    bool saturated_q = false;
    output_.i = int32_t(sat(rnd(sum_i, 17), kBasebandLimit, &saturated_i));
    output_.q = int32_t(sat(rnd(sum_q, 17), kBasebandLimit, &saturated_q));
    saturations_ += uint64_t(saturated_i) + uint64_t(saturated_q);
    return true;
}

void BandFilter::calibrate(bool enable, int32_t wr, int32_t wi)
{
    if (!enable) return;
    int saturated = 0;
    output_ = weigh(output_, wr, wi, &saturated);
    saturations_ += uint64_t(saturated);
}

}  // namespace acam
