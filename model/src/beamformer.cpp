// ============================================================================
// beamformer.cpp   Map scheduler, generators, lanes and accumulation
// ============================================================================

#include "acam/beamformer.h"

#include <algorithm>

namespace acam {

// ============================================================================
// Map scheduler
// ============================================================================

MapScheduler::MapScheduler(const Registers& shadow)
    : active_(limit_imaging(shadow)), staged_(active_)
{
}

void MapScheduler::reset(const Registers& shadow)
{
    active_ = limit_imaging(shadow);
    apply_pending_ = false;
    staged_valid_  = false;
    next_start_    = kHistory;
    next_number_   = 0;
    history_break_ = 0;
}

bool MapScheduler::begin_period(int64_t period, const Registers& shadow, MapStart& start)
{
    // The front end mixes input sample 8 m, formed from periods 192 m to
    // 192 m + 23, from period 192 m + 27 on; the shadow set is taken 256
    // cycles before that, so the map starts in the model at period 192 m + 11.
    int64_t apply_period = next_start_ * kPdmPerBaseband + kApplyPointPeriods;

    if (period == apply_period && apply_pending_) {
        staged_        = limit_imaging(shadow);
        staged_valid_  = true;
        apply_pending_ = false;
    }
    if (period != apply_period) return false;

    if (staged_valid_) {
        if (breaks_history(active_, staged_))
            history_break_ = next_start_;
        active_       = staged_;
        staged_valid_ = false;
    }

    start.number     = next_number_;
    start.start      = next_start_;
    start.history_ok = next_start_ - history_break_ >= kHistory;
    start.set        = active_;
    start.test_map   = (shadow.test_control & 1) != 0;

    next_start_ += active_.period;
    ++next_number_;
    return true;
}

// ============================================================================
// Delay generation
// ============================================================================

DelayGenerator::DelayGenerator(const ImagingSet& set)
    : curvature_(std::min(set.focus_curvature, kFocusLimit))
{
    for (int m = 0; m < kMics; ++m) {
        int64_t gx = set.gx[m];
        int64_t gy = set.gy[m];

        // Microphone constant h rho^2 of the focus term, in the start delay
        int64_t radius_square = ((gx * gx) >> 20) + ((gy * gy) >> 20);
        focus_constant_[m]    = (int64_t(curvature_) * radius_square) >> 17;
        int64_t base = (int64_t(set.delay_base) << 24) + (m & 1 ? kPairOffset : 0) -
                       (focus_constant_[m] << 13);
        focus_offset_[m] = uint32_t(frac((base + (int64_t(1) << 16)) >> 17, 12));

        column_step_[m] = (gx * set.du) >> 6;
        row_step_[m]    = (gy * set.dv) >> 6;
        start_[m]       = base + ((gx * set.u0) >> 6) + ((gy * set.v0) >> 6);
    }
}

int64_t DelayGenerator::tau(int mic, int row, int col) const
{
    int64_t value = start_[mic] + row * row_step_[mic] + col * column_step_[mic];
    return sign_extend(uint64_t(value), 36);
}

// ============================================================================
// Map header and peaks
// ============================================================================

std::array<uint32_t, kHeaderWords> map_header(const MapStart& start, uint32_t saturations)
{
    const ImagingSet& set = start.set;
    std::array<uint32_t, kHeaderWords> header{};
    header[0]  = kMapMagic;
    header[1]  = start.number;
    header[2]  = uint32_t(start.start);
    header[3]  = uint32_t(set.cols) | uint32_t(set.rows) << 8 | uint32_t(set.snapshots) << 16 |
                 uint32_t(set.power_shift) << 24;
    header[4]  = set.freq[0];
    header[5]  = set.freq[1];
    header[6]  = uint32_t(set.u0);
    header[7]  = uint32_t(set.du);
    header[8]  = uint32_t(set.v0);
    header[9]  = uint32_t(set.dv);
    header[10] = uint32_t(set.delay_base) | uint32_t(set.spacing) << 8;
    header[11] = uint32_t(set.period);
    header[12] = saturations;
    header[13] = uint32_t(set.power_shift + 4);
    header[14] = std::min(set.focus_curvature, uint32_t(31567)) | uint32_t(set.calibration) << 16;
    header[15] = start.health_word;
    return header;
}

std::array<PeakPixel, kBands> peak_pixels(const MapRecord& record)
{
    std::array<PeakPixel, kBands> peaks{};
    if (record.words.size() < size_t(kHeaderWords)) return peaks;
    int cols = int(record.words[3] & 0x7F);
    int rows = int((record.words[3] >> 8) & 0x3F);
    size_t pixels = size_t(cols) * rows;
    if (record.words.size() != kHeaderWords + kBands * pixels) return peaks;
    for (int b = 0; b < kBands; ++b) {
        const uint32_t* band = record.words.data() + kHeaderWords + b * pixels;
        size_t best = 0;
        for (size_t p = 1; p < pixels; ++p)
            if (band[p] > band[best]) best = p;
        peaks[b] = {int(best / cols), int(best % cols), band[best]};
    }
    return peaks;
}

// ============================================================================
// Beamformer
// ============================================================================

Beamformer::Beamformer() : start_{0, 0, false, {}}
{
}

void Beamformer::begin_map(const MapStart& start)
{
    start_         = start;
    in_progress_   = true;
    next_snapshot_ = 0;
    saturations_   = 0;

    const ImagingSet& set = start.set;
    int pixels = set.rows * set.cols;
    DelayGenerator generator(set);
    for (int b = 0; b < kBands; ++b) {
        taps_[b].resize(size_t(pixels) * kMics);
        acc_[b].assign(size_t(pixels), 0);
    }

    // Delays and phasors per pixel
    for (int r = 0; r < set.rows; ++r)
        for (int c = 0; c < set.cols; ++c)
            for (int m = 0; m < kMics; ++m) {
                uint32_t delay = generator.delay(m, r, c);
                ReadPosition position = read_position(0, delay);
                size_t slot = (size_t(r) * set.cols + c) * kMics + m;
                for (int b = 0; b < kBands; ++b) {
                    int index = DelayGenerator::phase_index(set.freq[b], delay);
                    taps_[b][slot] = {int16_t(position.sample), int16_t(position.fraction),
                                      carrier_cos()[index], carrier_sin()[index]};
                }
            }
}

void Beamformer::snapshot(const Tap* taps, int pixels, const HistoryRing* rings, int band,
                          int64_t index, int shift, bool first, uint64_t* acc, uint32_t& saturations)
{
    for (int p = 0; p < pixels; ++p) {
        int64_t sum_i = 0;
        int64_t sum_q = 0;
        const Tap* tap = taps + size_t(p) * kMics;
        for (int m = 0; m < kMics; ++m, ++tap) {
            int64_t a = index + tap->offset;
            Complex18 x0 = rings[m].read(band, a);
            Complex18 x1 = rings[m].read(band, a + 1);
            int64_t xi = x0.i + rnd(int64_t(tap->fraction) * (x1.i - x0.i), 10);
            int64_t xq = x0.q + rnd(int64_t(tap->fraction) * (x1.q - x0.q), 10);
            sum_i += rnd(xi * tap->cos + xq * tap->sin, 17);
            sum_q += rnd(xq * tap->cos - xi * tap->sin, 17);
        }
        Beam beam = reduce_beam(sum_i, sum_q, saturations);
        acc[p] = accumulate(acc[p], beam_power(beam, shift), first, saturations);
    }
}

bool Beamformer::service(int64_t written, const HistoryRing* rings)
{
    if (!in_progress_) return false;
    const ImagingSet& set = start_.set;
    int pixels = set.rows * set.cols;
    while (next_snapshot_ < set.snapshots) {
        int64_t index = start_.start + int64_t(set.spacing) * next_snapshot_;
        if (!MapScheduler::released(index, written)) return false;

        for (int b = 0; b < kBands; ++b)
            snapshot(taps_[b].data(), pixels, rings, b, index, set.power_shift, next_snapshot_ == 0,
                     acc_[b].data(), saturations_);
        ++next_snapshot_;
    }
    return true;
}

MapRecord Beamformer::finish()
{
    const ImagingSet& set = start_.set;
    int pixels = set.rows * set.cols;
    MapRecord record;
    record.number      = start_.number;
    record.valid       = start_.history_ok;
    record.saturations = saturations_;
    record.start       = start_.start;

    std::array<uint32_t, kHeaderWords> header = map_header(start_, saturations_);
    record.words.assign(header.begin(), header.end());
    record.words.reserve(kHeaderWords + size_t(kBands) * pixels);
    for (int b = 0; b < kBands; ++b)
        for (int p = 0; p < pixels; ++p) record.words.push_back(map_word(acc_[b][p]));

    total_saturations_ += saturations_;
    in_progress_ = false;
    return record;
}

MapRecord Beamformer::abandon()
{
    MapRecord record;
    record.number      = start_.number;
    record.valid       = false;
    record.saturations = saturations_;
    record.start       = start_.start;
    total_saturations_ += saturations_;
    in_progress_ = false;
    return record;
}

}  // namespace acam
