// ============================================================================
// image.cpp   Top-level model of the image
// ============================================================================

#include "acam/image.h"

namespace acam {

Image::Image(const Registers& registers)
    : shadow_(registers), scheduler_(registers), beamformer_(new Beamformer)
{
    shadow_.soft_reset = 0;
    soft_reset(registers.soft_reset);
}

// ============================================================================
// PDM input and front end
// ============================================================================

void Image::push_pdm(uint64_t bits)
{
    if (!fe_reset_) {
        MapStart start;
        if (scheduler_.begin_period(fe_period_, shadow_, start)) start_map(start);
        if (health_pending_ && fe_period_ == health_start_ * kPdmPerBaseband + kHealthStartPeriods)
            health_map_start();
        health_.push_pdm(fe_period_, bits);

        for (int m = 0; m < kMics; ++m) cic_[m].integrate(int((bits >> m) & 1) * 2 - 1);
        if (fe_period_ % kDecimation == kDecimation - 1) input_sample(uint32_t(fe_period_ / kDecimation));
        ++fe_period_;
    }
    ++pdm_index_;
}

void Image::input_sample(uint32_t index)
{
    int32_t y[kMics];
    int32_t d[kMics];

    // CIC and droop FIR
    for (int m = 0; m < kMics; ++m) {
        y[m] = cic_[m].decimate();
        d[m] = droop_[m].push(Cic::round_output(y[m]));
    }

    // Capture record
    if (!mem_reset_) capture_.push(index, d, shadow_.capture_post);
    if (capture_.take_frozen_event()) irq_status_ |= irq_bit::CAPTURE_FROZEN;

    // Mixers, band filters and ring writes
    bool formed = false;
    int64_t sample = index / kBandDecimation;
    const ImagingSet& set = scheduler_.active();
    for (int b = 0; b < kBands; ++b) {
        int carrier = oscillator_[b].index();
        for (int m = 0; m < kMics; ++m)
            if (band_filter_[b][m].push(mix(d[m], carrier))) {
                health_.push_band(sample, b, m, band_filter_[b][m].output());
                band_filter_[b][m].calibrate(set.calibration, set.weight[weight_index(m, b, 0)],
                                             set.weight[weight_index(m, b, 1)]);
                rings_[m].write(b, sample, band_filter_[b][m].output());
                formed = true;
            }
        oscillator_[b].advance(scheduler_.active().freq[b]);
    }

    if (observer_) observer_(index, y, d);

    // Written count and snapshot release
    if (formed) {
        written_ = sample + 1;
        if (beamformer_->service(written_, rings_)) close_map(beamformer_->finish());
    }
}

uint64_t Image::droop_saturations() const
{
    uint64_t total = retired_droop_saturations_;
    for (const DroopFir& droop : droop_) total += droop.saturations();
    return total;
}

uint64_t Image::band_saturations() const
{
    uint64_t total = retired_band_saturations_;
    for (int b = 0; b < kBands; ++b)
        for (const BandFilter& filter : band_filter_[b]) total += filter.saturations();
    return total;
}

// ============================================================================
// Maps
// ============================================================================

void Image::start_map(const MapStart& start)
{
    active_map_        = start.number;
    health_pending_    = true;
    health_test_map_   = start.test_map;
    health_number_     = start.number;
    health_start_      = start.start;
    health_next_start_ = scheduler_.next_start();
    if (!(shadow_.control & control_bit::IMAGING) || start.test_map) return;

    if (bf_reset_) {
        MapRecord record;
        record.number = start.number;
        record.start  = start.start;
        close_map(record);
        return;
    }
    beamformer_->begin_map(start);
}

void Image::health_map_start()
{
    health_pending_ = false;
    test_map_status_ = health_test_map_;
    uint32_t word = health_.map_start(health_number_, health_start_, health_next_start_, shadow_.health_control,
                                      shadow_.health_limits);
    beamformer_->set_health_word(health_number_, word);
    if (health_.take_published()) irq_status_ |= irq_bit::HEALTH_PUBLISHED;
}

void Image::close_map(MapRecord record)
{
    record.pdm_index = pdm_index_;
    if (mem_reset_) record.valid = false;
    if (record.valid) {
        ++map_count_;
        irq_status_ |= irq_bit::MAP_READY;
        if (shadow_.control & control_bit::MAP_FRAMES)
            frames_.push_back({FrameKind::map, record.number, pdm_index_, map_frame(record)});
    } else {
        ++map_dropped_;
        irq_status_ |= irq_bit::MAP_DROPPED;
    }
    maps_.push_back(std::move(record));
}

// ============================================================================
// Registers and commands
// ============================================================================

void Image::write_register(uint16_t address, uint32_t value)
{
    switch (address) {
    case reg::SOFT_RESET:
        soft_reset(value);
        break;
    case reg::IRQ_STATUS:
        read_register(reg::IRQ_STATUS);
        irq_status_ &= ~value;
        break;
    case reg::COMMAND:
        command(value);
        break;
    case reg::TEST_CONTROL:
        shadow_.write(address, value);
        if (test_mode()) capture_.front_end_reset();
        break;
    default:
        shadow_.write(address, value);
        break;
    }
}

uint32_t Image::read_register(uint16_t address)
{
    uint64_t saturations = droop_saturations() + band_saturations() + beam_saturations();
    if (saturations != seen_saturations_) {
        seen_saturations_ = saturations;
        irq_status_ |= irq_bit::SATURATION;
    }

    switch (address) {
    case reg::STATUS:
        return 1u | uint32_t(!fe_reset_) << 1 | uint32_t(!bf_reset_) << 2 | uint32_t(!mem_reset_) << 3 |
               uint32_t(!host_reset_) << 4 | uint32_t(!mem_reset_) << 5 |
               uint32_t(capture_.state()) << 8;
    case reg::IRQ_STATUS:        return irq_status_;
    case reg::COMMAND:           return 0;
    case reg::MAP_COUNT:         return map_count_;
    case reg::MAP_DROPPED:       return map_dropped_;
    case reg::FE_SATURATION:     return uint32_t(droop_saturations() + band_saturations());
    case reg::BF_SATURATION:     return uint32_t(beam_saturations());
    case reg::CAPTURE_VALID:     return capture_.valid();
    case reg::CAPTURE_TRIGGER:   return capture_.trigger_offset();
    case reg::CAPTURE_ARM_INDEX: return capture_.arm_index();
    case reg::CAPTURE_DROPS:     return capture_.drops();
    case reg::SAMPLE_COUNT:      return uint32_t(written_);
    case reg::ACTIVE_MAP:        return active_map_;
    case reg::TEST_STATUS:       return test_refusals_ | uint32_t(test_map_status_) << 10;
    default:
        break;
    }
    if (health_register(address)) return health_.read(address);
    uint32_t value = 0;
    shadow_.read(address, value);
    return value;
}

void Image::command(uint32_t bits)
{
    if (bits & command_bit::APPLY) scheduler_.apply();
    if ((bits & command_bit::ARM) && !fe_reset_ && !mem_reset_ && !test_mode()) capture_.arm();
    if ((bits & command_bit::TRIGGER) && !fe_reset_) capture_.trigger();
    if (bits & command_bit::FRAME_REQUEST) frame_request();
    if (bits & (command_bit::SDRAM_TEST | command_bit::TEST_FRAME)) test_command(bits);
}

// The SDRAM test and the test frame are checked against the SDRAM model and
// the video receiver of the testbench, so only the refusals and the capture
// window that a start abandons are modelled here.
void Image::test_command(uint32_t bits)
{
    if (shadow_.variant == Variant::shipping || mem_reset_) return;
    if (bits & command_bit::SDRAM_TEST) {
        if (test_mode()) {
            test_refusals_ &= ~(1u << 9);
            capture_.memory_reset();
        } else {
            test_refusals_ |= 1u << 9;
        }
    }
    if (bits & command_bit::TEST_FRAME) {
        if (test_mode()) test_refusals_ &= ~(1u << 11);
        else test_refusals_ |= 1u << 11;
    }
}

void Image::set_trigger_pin(bool level)
{
    bool rising = level && !trigger_pin_;
    trigger_pin_ = level;
    if (rising && (shadow_.control & control_bit::TRIGGER_PIN) && !fe_reset_) capture_.trigger();
}

void Image::frame_request()
{
    std::array<uint32_t, 16> header;
    uint32_t lines = limit_frame_lines(shadow_.capture_frame_lines);
    bool ready = !mem_reset_ && !host_reset_;
    if (!ready || !capture_.frame_header(shadow_.capture_frame_start, lines, header)) {
        irq_status_ |= irq_bit::REQUEST_REFUSED;
        return;
    }
    frames_.push_back({FrameKind::capture, capture_frames_, pdm_index_, capture_frame(header, capture_.window())});
    ++capture_frames_;
    irq_status_ |= irq_bit::FRAME_SENT;
}

// ============================================================================
// Domain resets
// ============================================================================

void Image::soft_reset(uint32_t value)
{
    uint32_t previous = shadow_.soft_reset;
    shadow_.soft_reset = value;
    uint32_t rising  = value & ~previous;
    uint32_t falling = previous & ~value;

    if (rising & 1) front_end_reset_assert();
    if (falling & 1) front_end_reset_release();

    if (rising & 2) beamformer_reset_assert();
    if (falling & 2) bf_reset_ = false;

    if (rising & 4) {
        mem_reset_ = true;
        capture_.memory_reset();
        test_refusals_ = 0;
    }
    if (falling & 4) mem_reset_ = false;

    if (rising & 8) host_reset_ = true;
    if (falling & 8) host_reset_ = false;
}

void Image::front_end_reset_assert()
{
    fe_reset_ = true;
    if (beamformer_->in_progress()) close_map(beamformer_->abandon());
    health_.reset();
    health_pending_ = false;
    capture_.front_end_reset();

    retired_droop_saturations_ = droop_saturations();
    retired_band_saturations_  = band_saturations();
    for (int m = 0; m < kMics; ++m) {
        cic_[m].reset();
        droop_[m].reset();
        for (int b = 0; b < kBands; ++b) band_filter_[b][m].reset();
    }
    for (BandOscillator& oscillator : oscillator_) oscillator.reset();
    fe_period_ = 0;
    written_   = 0;
}

void Image::front_end_reset_release()
{
    fe_reset_ = false;
    scheduler_.reset(shadow_);
}

void Image::beamformer_reset_assert()
{
    bf_reset_ = true;
    if (beamformer_->in_progress()) close_map(beamformer_->abandon());
}

}  // namespace acam
