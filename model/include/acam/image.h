// ============================================================================
// image.h   Whole image from PDM words to maps, captures, frames
// ============================================================================

#pragma once

#include "acam/beamformer.h"
#include "acam/capture.h"
#include "acam/frames.h"
#include "acam/front_end.h"
#include "acam/health.h"
#include "acam/registers.h"

#include <cstdint>
#include <functional>
#include <memory>
#include <vector>

namespace acam {

// Writes and commands take effect at the start of PDM period pdm_index(),
// before the word of that period is pushed.
class Image {
public:
    explicit Image(const Registers& registers);

    void push_pdm(uint64_t bits);
    void write_register(uint16_t address, uint32_t value);
    uint32_t read_register(uint16_t address);
    void command(uint32_t bits);
    void set_trigger_pin(bool level);

    uint64_t pdm_index() const { return pdm_index_; }

    const std::vector<MapRecord>&     maps() const     { return maps_; }
    const std::vector<CaptureRecord>& captures() const { return capture_.window(); }
    const std::vector<Frame>&         frames() const   { return frames_; }

    const Registers&      registers() const        { return shadow_; }
    const ImagingSet&     active_set() const       { return scheduler_.active(); }
    const CaptureUnit&    capture() const          { return capture_; }
    const HistoryRing&    ring(int mic) const      { return rings_[mic]; }
    const BandOscillator& oscillator(int band) const { return oscillator_[band]; }
    const HealthMonitor&  health() const           { return health_; }
    HealthMonitor&        health()                 { return health_; }
    bool                  test_mode() const        { return (shadow_.test_control & 1) != 0; }
    int64_t               written_count() const    { return written_; }
    int64_t               front_end_period() const { return fe_period_; }

    uint64_t droop_saturations() const;
    uint64_t band_saturations() const;
    uint64_t beam_saturations() const { return beamformer_->saturations(); }

    // Called after every input sample with the CIC outputs y and capture words d
    using SampleObserver = std::function<void(uint32_t index, const int32_t* y, const int32_t* d)>;
    void observe_samples(SampleObserver observer) { observer_ = std::move(observer); }

private:
    void input_sample(uint32_t index);
    void start_map(const MapStart& start);
    void close_map(MapRecord record);
    void soft_reset(uint32_t value);
    void front_end_reset_assert();
    void front_end_reset_release();
    void beamformer_reset_assert();
    void frame_request();
    void health_map_start();
    void test_command(uint32_t bits);

    Registers    shadow_;
    MapScheduler scheduler_;
    CaptureUnit  capture_;

    Cic            cic_[kMics];
    DroopFir       droop_[kMics];
    BandOscillator oscillator_[kBands];
    BandFilter     band_filter_[kBands][kMics];
    HistoryRing    rings_[kMics];
    std::unique_ptr<Beamformer> beamformer_;
    HealthMonitor  health_;

    uint64_t pdm_index_  = 0;
    int64_t  fe_period_  = 0;
    int64_t  written_    = 0;
    bool     fe_reset_   = false;
    bool     bf_reset_   = false;
    bool     mem_reset_  = false;
    bool     host_reset_ = false;
    bool     trigger_pin_ = false;

    uint64_t retired_droop_saturations_ = 0;
    uint64_t retired_band_saturations_  = 0;
    uint32_t map_count_          = 0;
    uint32_t map_dropped_        = 0;
    uint32_t active_map_         = 0;
    uint32_t irq_status_         = 0;
    uint32_t capture_frames_     = 0;
    uint64_t seen_saturations_   = 0;

    // Map start in clk_fe, 16 PDM periods after the set is taken
    bool     health_pending_     = false;
    bool     health_test_map_    = false;
    uint32_t health_number_      = 0;
    int64_t  health_start_       = 0;
    int64_t  health_next_start_  = 0;
    bool     test_map_status_    = false;
    uint32_t test_refusals_      = 0;

    std::vector<MapRecord> maps_;
    std::vector<Frame>     frames_;
    SampleObserver         observer_;
};

}  // namespace acam
