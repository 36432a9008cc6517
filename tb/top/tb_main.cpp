// ============================================================================
// tb_main.cpp   Self-checking top-level testbench harness
// ============================================================================

#include "Vacam_top.h"
#include "Vacam_top__Dpi.h"
#include "verilated.h"

#include "mic_array.h"
#include "sdram_model.h"
#include "spi_master.h"
#include "tb_case.h"
#include "tb_common.h"
#include "video_receiver.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstring>
#include <fstream>
#include <functional>
#include <memory>
#include <sstream>
#include <stdexcept>

// ============================================================================
// Simulation PLL settings
// ============================================================================

namespace {

struct PllSettings {
    double nominal_hz[4] = {125e6, 100e6, 62.5e6, 50e6};
    double offset_ppm[4] = {};
    Time   half[4]       = {};
    Time   start[4]      = {};
    bool   locked        = false;

    void update()
    {
        for (int index = 0; index < 4; ++index)
            half[index] = static_cast<Time>(std::llround(0.5e15 / (nominal_hz[index] * (1 + 1e-6 * offset_ppm[index]))));
    }
    Time period(int index) const { return 2 * half[index]; }
};

PllSettings pll;

const char* const CLOCK_NAMES[4] = {"clk_bf", "clk_mem", "clk_host", "clk_fe"};
constexpr int     CLOCK_FE       = 3;

constexpr uint32_t TEST_TAG         = 0x54535430;
constexpr int      TEST_FRAME_LINES = 61;

}  // namespace

// ============================================================================
// Frame replay into the stand-in
// ============================================================================

namespace {

// Byte stream of the expected frames with blanking, one value per clk_host
// edge: bit 9 LV, bit 8 FV, bits 7:0 data. Used only to check the
// comparisons of the harness itself.
struct Replay {
    bool                 enabled = false;
    bool                 active  = false;
    std::vector<int>     stream;
    size_t               next   = 0;

    void build(const std::vector<std::pair<std::vector<uint32_t>, std::vector<uint32_t>>>& frames, int line_blank)
    {
        for (const auto& [header, words] : frames) {
            for (int i = 0; i < 300; ++i) stream.push_back(0);
            for (int i = 0; i < 4; ++i) stream.push_back(0x100);
            std::vector<uint32_t> line(160, 0);
            std::copy(header.begin(), header.end(), line.begin());
            auto emit = [&](const std::vector<uint32_t>& words160) {
                for (uint32_t word : words160)
                    for (int byte = 0; byte < 4; ++byte) stream.push_back(0x300 | ((word >> (8 * byte)) & 0xFF));
                for (int i = 0; i < line_blank; ++i) stream.push_back(0x100);
            };
            emit(line);
            for (size_t at = 0; at < words.size(); at += 160) {
                std::vector<uint32_t> chunk(160, 0);
                for (size_t i = 0; i < 160 && at + i < words.size(); ++i) chunk[i] = words[at + i];
                emit(chunk);
            }
            stream.push_back(0);
        }
    }
    int byte()
    {
        if (!enabled) return -1;
        return active && next < stream.size() ? stream[next++] : 0;
    }
};

Replay replay;

}  // namespace

int tb_replay_byte() { return replay.byte(); }

long long tb_pll_half_period(int index) { return static_cast<long long>(pll.half[index & 3]); }
long long tb_pll_start(int index) { return static_cast<long long>(pll.start[index & 3]); }
svBit     tb_pll_locked() { return pll.locked; }

// ============================================================================
// Timed actions and the reference clock
// ============================================================================

namespace {

class Timeline : public Agent {
public:
    void at(Time when, std::function<void(Time)> action) { actions_.emplace(when, std::move(action)); }

    Time next_time() const override { return actions_.empty() ? NEVER : actions_.begin()->first; }
    void drive(Time now) override
    {
        while (!actions_.empty() && actions_.begin()->first <= now) {
            auto action = std::move(actions_.begin()->second);
            actions_.erase(actions_.begin());
            action(now);
        }
    }
    void observe(Time) override {}

private:
    std::multimap<Time, std::function<void(Time)>> actions_;
};

class ReferenceClock : public Agent {
public:
    ReferenceClock(uint8_t* pin, Time half) : pin_(pin), half_(half) { *pin_ = 0; }
    Time next_time() const override { return next_; }
    void drive(Time now) override
    {
        if (now < next_) return;
        *pin_ = !*pin_;
        next_ += half_;
    }
    void observe(Time) override {}

private:
    uint8_t* pin_;
    Time     half_;
    Time     next_ = 0;
};

// ============================================================================
// SDRAM traffic by stream
// ============================================================================

// Counts column commands at the pins, split into reads and writes of the map
// area and of the capture ring by the row that each bank has open.
class TrafficMonitor : public Agent {
public:
    struct Stream {
        uint64_t bursts = 0;
        Time     first  = NEVER;
        Time     last   = 0;
    };

    explicit TrafficMonitor(const SdramPins& pins) : pins_(pins) {}

    // The first burst of the self-test writes 1, 2, 4, ... at word address
    // 0, which no map or capture record starts with.
    const std::vector<Time>& test_starts() const { return test_starts_; }
    const std::vector<Time>& capture_writes() const { return capture_writes_; }

    Time next_time() const override { return NEVER; }
    void drive(Time) override {}
    void observe(Time now) override
    {
        uint8_t clk = *pins_.clk;
        bool    rising = clk && !clock_;
        clock_ = clk;
        if (rising && cke_ && !cs_n_ && ras_n_ && !cas_n_) {
            bool capture = bank_ != 0 || row_[bank_] >= MAP_AREA_ROWS;
            Stream& stream = streams_[we_n_ ? 0 : 1][capture ? 1 : 0];
            ++stream.bursts;
            stream.first = std::min(stream.first, now);
            stream.last  = now;
            if (!we_n_ && capture) capture_writes_.push_back(now);
            if (!we_n_ && bank_ == 0 && row_[0] == 0 && (address_ & 0x1FF) == 0 && dq_enable_ && data_ == 0x0001)
                test_starts_.push_back(now);
        }
        if (rising && cke_ && !cs_n_ && !ras_n_ && cas_n_ && we_n_) row_[bank_] = address_ & 0x1FFF;

        // Values before the next edge, as the device registers them
        cke_     = *pins_.cke;
        cs_n_    = *pins_.cs_n;
        ras_n_   = *pins_.ras_n;
        cas_n_   = *pins_.cas_n;
        we_n_    = *pins_.we_n;
        bank_    = *pins_.ba & 3;
        address_ = *pins_.addr;
        data_      = *pins_.dq_out;
        dq_enable_ = *pins_.dq_en != 0;
    }

    const Stream& stream(bool write, bool capture) const { return streams_[write][capture]; }

private:
    static constexpr int MAP_AREA_ROWS = 0x040000 >> 9;

    SdramPins pins_;
    uint8_t   clock_ = 0, cke_ = 0, cs_n_ = 1, ras_n_ = 1, cas_n_ = 1, we_n_ = 1, bank_ = 0;
    uint16_t  address_ = 0;
    uint16_t  data_ = 0;
    bool      dq_enable_ = false;
    int       row_[4] = {};
    Stream    streams_[2][2];
    std::vector<Time> test_starts_;
    std::vector<Time> capture_writes_;
};

// ============================================================================
// Options
// ============================================================================

struct Options {
    std::string case_dir;
    std::string work_dir;
    std::string geometry;
    uint64_t    seed      = 0;
    bool        seed_set  = false;
    bool        standin   = false;
    bool        replay    = false;
    long        plant     = -1;
    double      limit_ms  = 0;
};

Options parse_options(int argc, char** argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) throw std::runtime_error(option + " needs a value");
            return argv[++index];
        };
        if (option == "--case")          options.case_dir = value();
        else if (option == "--work")     options.work_dir = value();
        else if (option == "--geometry") options.geometry = value();
        else if (option == "--seed")     options.seed = std::stoull(value()), options.seed_set = true;
        else if (option == "--standin")  options.standin = true;
        else if (option == "--replay")   options.replay = true;
        else if (option == "--plant")    options.plant = std::stol(value());
        else if (option == "--limit-ms") options.limit_ms = std::stod(value());
        else if (option.rfind("+verilator", 0) == 0) continue;
        else throw std::runtime_error("unknown option " + option);
    }
    if (options.case_dir.empty() || options.work_dir.empty())
        throw std::runtime_error("usage: tb_main --case DIR --work DIR [--geometry FILE] [--seed N] [--standin]");
    if (options.geometry.empty()) options.geometry = options.case_dir + "/geometry.csv";
    return options;
}

// ============================================================================
// Harness
// ============================================================================

class Harness {
public:
    explicit Harness(const Options& options);
    int run();

private:
    // Kernel
    void simulate(Time limit, const std::function<bool()>& stop);
    Time now() const { return context_->time(); }

    // Register port
    void expect_read(uint16_t address, uint32_t expected, const char* what);
    void read_after_reset(uint32_t released, std::function<void()> ready = {});

    // Sequences
    void start_device();
    void setup_case();
    void load_case_registers();
    void check_weight_table(const std::vector<uint32_t>& table, const char* what);
    void setup_standin();
    void on_restart(Time now);
    void schedule_next_event();
    void perform_event(const CaseEvent& event, Time deadline);
    Time period_time(uint64_t period) const;
    int64_t event_shift(uint64_t period) const;
    std::vector<uint64_t> release_periods() const;
    uint64_t final_release() const;
    Time frame_time(int bits) const;

    // Device reset pin
    void pulse_reset_pin(const CaseEvent& event, Time deadline);
    void check_pin_reset_outputs(Time at);
    void setup_after_pin_reset(Time start);
    Time first_cycle_after_reset(Time released) const;

    // Results
    int  check_case();
    void report_progress(Time at, double seconds);
    void check_rates();
    int  check_standin();
    bool near_reset(uint64_t period, uint64_t window) const;
    void check_peak(const VideoFrame& frame);
    bool near_reset_time(Time when) const;

    // Health registers and self-test
    void parse_release21_keys();
    void schedule_period_checks();
    void read_health_set(size_t index);
    void check_health_set(size_t index, Time at, const std::vector<uint32_t>& summary,
                          const std::vector<uint32_t>& figures);
    void poll_test_results(Time limit);
    void check_test_results(Time at, const std::vector<uint32_t>& words);
    void check_test_frames();
    void check_test_commands();
    void check_kept_reads();
    int  segment_of(uint64_t period) const;

    Options    options_;
    CaseConfig config_;
    Expectations expected_;
    Expectations clean_;
    bool         have_clean_ = false;
    std::vector<uint64_t> stream_;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vacam_top>        top_;
    Random                            random_;

    std::unique_ptr<SdramModel>     sdram_;
    std::unique_ptr<SpiMaster>      spi_;
    std::unique_ptr<MicArray>       mic_;
    std::unique_ptr<VideoReceiver>  video_;
    std::unique_ptr<ReferenceClock> reference_;
    std::unique_ptr<TrafficMonitor> traffic_;
    Timeline                        timeline_;
    std::vector<Agent*>             agents_;

    Checker    check_{"tb"};
    Checker    spi_check_{"spi"};

    Time       anchor_time_    = NEVER;
    Time       last_restart_   = 0;
    uint64_t   anchor_period_  = 0;
    bool       release_pending_ = false;
    uint64_t   release_period_ = 0;
    bool       setup_done_     = false;
    size_t     next_event_     = 0;
    uint32_t   soft_reset_     = 0;
    uint32_t   soft_reset_sent_ = 0;
    bool       pin_restart_expected_ = false;
    Time       lead_           = fs_from_ns(300);
    uint32_t   version_        = 0x00020200;
    bool       upgrade_        = true;
    int        reads_checked_  = 0;
    std::vector<uint64_t> reset_periods_;
    std::vector<Time>     reset_times_;
    std::vector<Time>     port_resets_;
    std::vector<Time>     cut_resets_;
    std::vector<std::pair<uint16_t, uint32_t>> final_reads_;

    struct HealthRead {
        uint64_t period;
        bool     empty;
        int64_t  map;
    };
    struct StatusRead {
        uint64_t period;
        uint16_t address;
        uint32_t value;
        uint32_t mask;
        bool     scheduled;
    };
    struct KeptRead {
        uint16_t address;
        int      count;
        uint32_t mask;
        std::vector<uint64_t> periods;
        std::vector<bool>     scheduled;
        std::vector<std::vector<uint32_t>> words;
    };
    std::vector<HealthSet>  health_;
    std::vector<HealthRead> health_reads_;
    std::vector<StatusRead> status_reads_;
    std::vector<KeptRead>   kept_reads_;
    std::map<uint64_t, std::string> capture_outcomes_;
    bool       test_results_      = false;
    bool       test_results_scheduled_ = false;
    uint64_t   test_results_period_ = 0;
    TestExpectation test_expected_;
    int        pending_checks_    = 0;
    int        test_frames_expected_ = -1;
    std::vector<Time> memory_reset_times_;
    Time       next_event_start_  = NEVER;
};

Harness::Harness(const Options& options) : options_(options)
{
    config_ = load_case(options.case_dir, options.geometry);
    upgrade_ = config_.get("IMAGE", "upgrade") != "shipping";
    version_ = upgrade_ ? 0x00020200 : 0x00010000;
    stream_ = load_stream(options.work_dir + "/pdm.bin");
    if (!options.standin) expected_ = load_expectations(options.work_dir);

    // Same case without its domain resets, for maps finished across a reset
    if (!options.standin && std::ifstream(options.work_dir + "/clean/maps.hex")) {
        clean_      = load_expectations(options.work_dir + "/clean");
        have_clean_ = true;
    }

    // Seed, printed so a failing run can be repeated
    uint64_t seed = options.seed_set ? options.seed : config_.reg("TB_SEED", 1);
    random_.seed(seed);
    std::printf("NOTE   tb     case %s seed %llu\n", options.case_dir.c_str(), static_cast<unsigned long long>(seed));

    // Clock plan: aligned edges, or drifting with random phases
    double drift = config_.number("TB_DRIFT_PPM", 0);
    for (int index = 0; index < 4; ++index) {
        if (drift > 0) {
            double ppm = random_.uniform(drift / 10, drift);
            pll.offset_ppm[index] = random_.bits(1) ? ppm : -ppm;
        }
        pll.update();
        pll.start[index] = drift > 0 ? static_cast<Time>(random_.uniform(0, 1) * pll.period(index)) : 0;
        std::printf("NOTE   tb     %-8s %10.4f MHz  %+8.2f ppm  phase %7.3f ns\n", CLOCK_NAMES[index],
                    1e-6 * pll.nominal_hz[index] * (1 + 1e-6 * pll.offset_ppm[index]), pll.offset_ppm[index],
                    ns_from_fs(pll.start[index]));
    }

    // Model and pins
    context_ = std::make_unique<VerilatedContext>();
    top_     = std::make_unique<Vacam_top>(context_.get(), "acam_top");

    SdramPins sdram_pins{&top_->SDRAM_CLK,   &top_->SDRAM_CKE,    &top_->SDRAM_CS_N, &top_->SDRAM_RAS_N,
                         &top_->SDRAM_CAS_N, &top_->SDRAM_WE_N,   &top_->SDRAM_BA,   &top_->SDRAM_A,
                         &top_->SDRAM_DQM,   &top_->SDRAM_DQ__out, &top_->SDRAM_DQ__en, &top_->SDRAM_DQ};
    SdramTiming timing;
    timing.clock_delay_ns = config_.number("TB_SDRAM_CLOCK_DELAY_NS", timing.clock_delay_ns);
    sdram_ = std::make_unique<SdramModel>(sdram_pins, random_, timing);
    std::string sdram_fault = config_.get("SDRAM_FAULT", "");
    if (!sdram_fault.empty()) {
        sdram_->plant(SdramFault::parse(sdram_fault));
        std::printf("NOTE   tb     SDRAM board fault %s\n", sdram_->fault().describe().c_str());
    }

    spi_ = std::make_unique<SpiMaster>(SpiPins{&top_->SPI_SCLK, &top_->SPI_CS_N, &top_->SPI_MOSI, &top_->SPI_MISO},
                                       config_.number("TB_SPI_HZ", 5e6));
    spi_->set_read_gap(static_cast<int>(config_.number("TB_SPI_READ_GAP", 0)));

    MicTiming mic_timing;
    mic_timing.data_valid_ns = config_.number("TB_MIC_VALID_NS", mic_timing.data_valid_ns);
    mic_timing.hold_ns       = config_.number("TB_MIC_HOLD_NS", mic_timing.hold_ns);
    mic_ = std::make_unique<MicArray>(MicPins{&top_->PDM_CLK, &top_->PDM_DATA}, random_, mic_timing);
    mic_->load(stream_);
    mic_->on_restart([this](Time at) { on_restart(at); });

    parse_release21_keys();
    video_ = std::make_unique<VideoReceiver>(VideoPins{&top_->VID_PCLK, &top_->VID_D, &top_->VID_FV, &top_->VID_LV});
    video_->set_blanking(static_cast<int>(config_.reg("VIDEO_LINE_BLANK", 32)),
                         static_cast<int>(config_.reg("VIDEO_FRAME_BLANK", 256)));
    std::string video_fault = config_.get("VIDEO_FAULT", "");
    if (!video_fault.empty()) {
        video_->set_fault(video_fault);
        std::printf("NOTE   tb     VID_D fault %s at the receiver\n", video_fault.c_str());
    }

    reference_ = std::make_unique<ReferenceClock>(&top_->CLK25, fs_from_ns(20));
    traffic_   = std::make_unique<TrafficMonitor>(sdram_pins);
    agents_    = {reference_.get(), &timeline_, spi_.get(), mic_.get(), sdram_.get(), video_.get(), traffic_.get()};

    top_->RESET_N = 0;
    top_->TRIGGER = 0;

    // Expected frames replayed by the stand-in, one word changed on request
    if (options.replay) {
        std::vector<std::pair<std::vector<uint32_t>, std::vector<uint32_t>>> frames;
        for (const ExpectedFrame& frame : expected_.frames) frames.push_back({frame.header, frame.words});
        if (options.plant >= 0 && !frames.empty()) {
            frames[0].second.at(static_cast<size_t>(options.plant)) ^= 1;
            std::printf("NOTE   tb     planted fault: bit 0 of word %ld of frame 0 inverted\n", options.plant);
        }
        replay.build(frames, static_cast<int>(config_.reg("VIDEO_LINE_BLANK", 32)));
        replay.enabled = true;
    }
}

// ============================================================================
// Kernel
// ============================================================================

void Harness::simulate(Time limit, const std::function<bool()>& stop)
{
    while (!context_->gotFinish()) {
        Time next = top_->eventsPending() ? top_->nextTimeSlot() : NEVER;
        for (Agent* agent : agents_) next = std::min(next, std::max(agent->next_time(), now()));
        if (next == NEVER || next > limit) break;

        context_->time(next);
        for (Agent* agent : agents_)
            if (agent->next_time() <= next) agent->drive(next);
        top_->eval();
        for (Agent* agent : agents_) agent->observe(next);

        if (stop && stop()) break;
    }
}

// ============================================================================
// Register port
// ============================================================================

void Harness::expect_read(uint16_t address, uint32_t expected, const char* what)
{
    std::string label = what;
    spi_->read(address, 1, [this, address, expected, label](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        if (words[0] != expected) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: address 0x%04x read 0x%08x, expected 0x%08x", label.c_str(),
                          address, words[0], expected);
            spi_check_.fail("register read", at, text);
        }
    });
}

void Harness::read_after_reset(uint32_t released, std::function<void()> ready)
{
    // The first frame after the release, with minimum chip-select high time
    expect_read(0x0000, 0x4143414D, "ID right after reset release");

    // Poll STATUS until every released domain reports ready
    uint32_t ready_bits = 0;
    if (released & 1) ready_bits |= 1u << 1;
    if (released & 2) ready_bits |= 1u << 2;
    if (released & 4) ready_bits |= (1u << 3) | (1u << 5);
    if (released & 8) ready_bits |= 1u << 4;
    Time released_at = now();
    auto poll = std::make_shared<std::function<void(Time, const std::vector<uint32_t>&)>>();
    *poll = [this, ready_bits, released_at, poll, ready](Time at, const std::vector<uint32_t>& words) {
        if ((words[0] & ready_bits) == ready_bits) {
            std::printf("NOTE   tb     %12.3f us  ready 0x%02x after %.3f us\n", us_from_fs(at), ready_bits,
                        us_from_fs(at - released_at));
            if (ready) ready();
            return;
        }
        if (at - released_at > fs_from_us(2000)) {
            check_.fail("domain not ready", at, "STATUS 0x" + std::to_string(words[0]));
            return;
        }
        timeline_.at(at + fs_from_us(50), [this, poll](Time) { spi_->read(0x0002, 1, *poll); });
    };
    spi_->read(0x0002, 1, *poll);
}

Time Harness::frame_time(int bits) const
{
    Time half = static_cast<Time>(0.5e15 / config_.number("TB_SPI_HZ", 5e6));
    return (2 * bits + 2) * half;
}

// ============================================================================
// Power-up and case setup
// ============================================================================

void Harness::start_device()
{
    timeline_.at(fs_from_us(1), [](Time) { pll.locked = true; });
    timeline_.at(fs_from_us(2), [this](Time) { top_->RESET_N = 1; });
}

void Harness::setup_case()
{
    timeline_.at(fs_from_us(4), [this](Time) {
        expect_read(0x0000, 0x4143414D, "ID after power-up");
        expect_read(0x0001, version_, "VERSION");
        expect_read(0x0009, upgrade_ ? 3 : 0, "FEATURES");

        // Health and self-test registers at their reset values. They are not
        // read again after RESET_N, where the reset case leaves no room on
        // the register port before its release event.
        expect_read(0x0028, 0, "HEALTH_CONTROL at reset");
        expect_read(0x0029, upgrade_ ? 0x04000401 : 0, "HEALTH_LIMITS at reset");
        expect_read(0x002C, 0, "TEST_CONTROL at reset");
        spi_->read(0x004A, 14, [this](Time at, const std::vector<uint32_t>& words) {
            ++reads_checked_;
            for (int index = 0; index < 14; ++index)
                if (words[index] != 0) {
                    char text[80];
                    std::snprintf(text, sizeof text, "address 0x%04x reads 0x%08x at reset", 0x004A + index,
                                  words[index]);
                    spi_check_.fail("register reset", at, text);
                }
        });
        load_case_registers();

        // Release starts PDM period 0 of the model. The restart can come
        // before chip select rises, so it is expected from the frame start.
        spi_->read(0x0002, 1, [this](Time, const std::vector<uint32_t>&) {
            release_pending_ = true;
            release_period_  = 0;
        });
        spi_->write(0x0003, {0}, [this](Time) {
            read_after_reset(1);
            spi_->write(0x0007, {1}, [this](Time) {
                setup_done_   = true;
                replay.active = options_.replay;
            });
        });
    });
}

// Front end held in reset while the case is loaded
void Harness::load_case_registers()
{
    spi_->write(0x0003, {1});

    // Consecutive table words go in one auto-increment frame
    const auto& writes = config_.writes;
    for (size_t index = 0; index < writes.size();) {
        std::vector<uint32_t> words = {writes[index].second};
        size_t next = index + 1;
        while (writes[index].first >= 0x0200 && next < writes.size() &&
               writes[next].first == writes[index].first + (next - index))
            words.push_back(writes[next++].second);
        SpiMaster::Done done;
        if (writes[index].first == 0x0023)
            done = [this, value = words[0]](Time at) { video_->change_line_blank(at, static_cast<int>(value)); };
        spi_->write(writes[index].first, words, done);
        index = next;
    }

    std::vector<uint32_t> geometry;
    for (int m = 0; m < 64; ++m) {
        geometry.push_back(static_cast<uint32_t>(config_.gx[m]) & 0x3FFFF);
        geometry.push_back(static_cast<uint32_t>(config_.gy[m]) & 0x3FFFF);
    }
    spi_->write(0x0100, geometry);

    // Shadow read-back in one auto-increment frame
    spi_->read(0x0100, 128, [this, geometry](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        for (int index = 0; index < 128; ++index) {
            uint32_t value = words[index] & 0x3FFFF;
            if (value != geometry[index]) {
                spi_check_.fail("register read", at,
                                "geometry word " + std::to_string(index) + " read " + std::to_string(words[index]));
                break;
            }
        }
    });
    for (const auto& [address, value] : config_.writes)
        if (address >= 0x0010 && address <= (upgrade_ ? 0x001D : 0x001B))
            expect_read(address, value, "shadow read-back");

    // Weight tables from unity, read back sign-extended from 18 bits
    if (upgrade_) {
        std::vector<uint32_t> table(256);
        for (int index = 0; index < 256; ++index) table[index] = index % 2 ? 0 : 32768;
        for (const auto& [address, value] : config_.writes)
            if (address >= 0x0200 && address < 0x0300)
                table[address - 0x0200] = static_cast<uint32_t>(static_cast<int32_t>(value << 14) >> 14);
        check_weight_table(table, "weight table read-back");
    }
}

void Harness::check_weight_table(const std::vector<uint32_t>& table, const char* what)
{
    std::string label = what;
    spi_->read(0x0200, 256, [this, table, label](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        for (int index = 0; index < 256; ++index)
            if (words[index] != table[index]) {
                char text[160];
                std::snprintf(text, sizeof text, "%s: CAL_WEIGHT word %d read 0x%08x, expected 0x%08x",
                              label.c_str(), index, words[index], table[index]);
                spi_check_.fail("register read", at, text);
                break;
            }
    });
}

void Harness::on_restart(Time at)
{
    if (!release_pending_) {
        // RESET_N clears SOFT_RESET, so the front end runs at its reset
        // values until the case holds it again.
        if (pin_restart_expected_) {
            pin_restart_expected_ = false;
            std::printf("NOTE   tb     %12.3f us  PDM clocks restart after RESET_N\n", us_from_fs(at));
            return;
        }
        if (setup_done_) check_.fail("unexpected PDM restart", at, "PDM clocks stopped without a front-end reset");
        return;
    }
    release_pending_ = false;
    mic_->set_base(release_period_);
    anchor_time_   = at;
    anchor_period_ = release_period_;
    last_restart_  = at;
    std::printf("NOTE   tb     %12.3f us  PDM period %llu starts\n", us_from_fs(at),
                static_cast<unsigned long long>(release_period_));
    schedule_next_event();
    schedule_period_checks();
}

// Front-end releases of the case. A RESET_N pulse sets all four soft-reset
// bits in the model, and the case releases them with one later write.
std::vector<uint64_t> Harness::release_periods() const
{
    std::vector<uint64_t> periods;
    uint32_t soft = 0;
    for (const CaseEvent& event : config_.events) {
        if (event.kind == 'R') soft = 0xF;
        if (event.kind != 'W' || event.address != 0x0003) continue;
        if ((soft & 1) && !(event.value & 1)) periods.push_back(event.period);
        soft = event.value;
    }
    return periods;
}

uint64_t Harness::final_release() const
{
    std::vector<uint64_t> periods = release_periods();
    return periods.empty() ? 0 : periods.back();
}

Time Harness::period_time(uint64_t period) const
{
    Time pdm = 16 * pll.period(CLOCK_FE);
    return anchor_time_ + (period - anchor_period_) * pdm;
}

// ============================================================================
// Case events
// ============================================================================

// tb_event_shift = period cycles [period cycles ...] ends the SPI frame of
// the event at that period the given number of clk_fe cycles later, or
// earlier when negative. The model still takes the event at its period, so
// a case can place a register write on one clk_fe cycle of the RTL.
int64_t Harness::event_shift(uint64_t period) const
{
    std::istringstream fields(config_.get("TB_EVENT_SHIFT", ""));
    std::string at, cycles;
    while (fields >> at) {
        if (!(fields >> cycles)) throw std::runtime_error("tb_event_shift must be pairs of period and cycles");
        if (static_cast<uint64_t>(parse_integer(at)) == period) return parse_integer(cycles);
    }
    return 0;
}

void Harness::schedule_next_event()
{
    if (next_event_ >= config_.events.size() || release_pending_) return;
    const CaseEvent& event = config_.events[next_event_];
    int64_t shift = event_shift(event.period);
    Time deadline = period_time(event.period) - lead_ + shift * pll.period(CLOCK_FE);

    // A register write lands about 27 clk_fe cycles before its frame ends.
    // Its frame therefore ends one PDM period later, so the write lands in
    // period p - 1, and the model, which takes it at the start of period p,
    // sees it in the period after its arrival like every other request.
    if (event.kind == 'W' || event.kind == 'C') deadline += 16 * pll.period(CLOCK_FE);
    int  words    = event.kind == 'W' ? static_cast<int>(event.words.size()) : 1;
    if (shift)
        std::printf("NOTE   tb     event of period %llu ends its frame %lld clk_fe cycles off the period\n",
                    static_cast<unsigned long long>(event.period), static_cast<long long>(shift));
    Time start    = deadline - frame_time(24 + 32 * words);
    if (event.kind == 'T') start = deadline;
    if (event.kind == 'R') start = deadline - frame_time(40);
    next_event_start_ = std::max(start, now());
    timeline_.at(std::max(start, now()), [this, deadline](Time at) {
        next_event_start_ = NEVER;
        const CaseEvent& current = config_.events[next_event_++];
        if (current.kind == 'T' && at > deadline)
            check_.fail("event late", at, "period " + std::to_string(current.period));
        perform_event(current, deadline);
        schedule_next_event();
    });
}

void Harness::perform_event(const CaseEvent& event, Time deadline)
{
    if (event.kind == 'T') {
        top_->TRIGGER = event.value ? 1 : 0;
        return;
    }
    if (event.kind == 'R') {
        pulse_reset_pin(event, deadline);
        return;
    }

    uint16_t address = event.kind == 'C' ? 0x0007 : event.address;
    uint32_t value   = event.value;
    std::vector<uint32_t> words = event.kind == 'W' ? event.words : std::vector<uint32_t>{value};

    if (address == 0x0003) {
        reset_periods_.push_back(event.period);
        reset_times_.push_back(deadline);
        if (value & 4) memory_reset_times_.push_back(deadline);
        if ((soft_reset_sent_ & 1) && !(value & 1)) {
            release_pending_ = true;
            release_period_  = event.period;
        }
        soft_reset_sent_ = value;
    }

    spi_->write(address, words, [this, address, value, deadline, event, words](Time at) {
        // Two PDM periods of slack, well inside the spacing rules of the cases
        if (at > deadline + 2 * 16 * pll.period(CLOCK_FE))
            check_.fail("event late", at, "period " + std::to_string(event.period) + " written late");
        if (address <= 0x0023 && address + words.size() > 0x0023)
            video_->change_line_blank(at, static_cast<int>(words[0x0023 - address]));
        if (address != 0x0003) return;
        if ((value & 8) && !(soft_reset_ & 8)) port_resets_.push_back(at);
        if ((value & 4) && !(soft_reset_ & 4)) cut_resets_.push_back(at);
        uint32_t released = soft_reset_ & ~value;
        soft_reset_ = value;
        if (released) read_after_reset(released);
    });

    // The set is read in the frames right after the hold is written
    if (address == 0x0028 && (value & 2))
        for (size_t index = 0; index < health_reads_.size(); ++index)
            if (health_reads_[index].period == event.period) read_health_set(index);
}

// ============================================================================
// Device reset pin
// ============================================================================

namespace {

// Register values after RESET_N from ID to VIDEO_FRAME_BLANK. Unmapped
// addresses read 0, and STATUS follows the domains.
const std::map<uint16_t, uint32_t> PIN_RESET_VALUES = {
    {0x0000, 0x4143414D}, {0x0001, 0x00020200}, {0x0003, 0},          {0x0004, 0},
    {0x0005, 0},          {0x0006, 0x3},        {0x0007, 0},          {0x0008, 0x0E06},
    {0x0010, 50332},      {0x0011, 80531},      {0x0012, 0x3C50},     {0x0013, 0xFFFF817A},
    {0x0014, 820},        {0x0015, 24190},      {0x0016, 0xFFFFFCCC}, {0x0017, 8},
    {0x0018, 64},         {0x0019, 10},         {0x001A, 651},        {0x001B, 6},
    {0x0020, 65104},      {0x0021, 0},          {0x0022, 1},          {0x0023, 32},
    {0x0024, 256},
};

constexpr uint16_t PIN_RESET_LAST   = 0x0024;
constexpr uint16_t STATUS_RESET_END = 0x004A;

}  // namespace

// The pin falls in the first data word of a write burst, while a frame is on
// the video port, and rises off a clk_fe edge so the release edge is exact.
void Harness::pulse_reset_pin(const CaseEvent& event, Time deadline)
{
    reset_periods_.push_back(event.period);
    reset_times_.push_back(deadline);
    memory_reset_times_.push_back(deadline);

    spi_->write(0x0005, {0x3F, 0x1});

    timeline_.at(deadline, [this, event](Time at) {
        int maps = 0;
        for (const VideoFrame& frame : video_->frames()) maps += frame.kind == VideoFrame::MAP && !frame.aborted;
        if (top_->SPI_CS_N) check_.fail("pin reset", at, "no SPI frame in progress when RESET_N falls");
        if (!top_->VID_FV) check_.fail("pin reset", at, "no video frame in progress when RESET_N falls");
        if (maps == 0) check_.fail("pin reset", at, "no map frame sent before RESET_N falls");
        top_->RESET_N = 0;
        port_resets_.push_back(at);
        std::printf("NOTE   tb     %12.3f us  RESET_N low for %u ns, %d maps sent\n", us_from_fs(at), event.value,
                    maps);
    });
    timeline_.at(deadline + fs_from_ns(100), [this](Time at) { check_pin_reset_outputs(at); });

    Time rise = deadline + fs_from_ns(event.value) + pll.period(CLOCK_FE) / 4;
    timeline_.at(rise, [this](Time at) {
        check_pin_reset_outputs(at);
        video_->change_line_blank(at, 32);
        top_->RESET_N         = 1;
        soft_reset_           = 0;
        soft_reset_sent_      = 0;
        pin_restart_expected_ = true;

        // A negative offset drops chip select before rst_reg ends
        double offset = config_.number("TB_PIN_ACCESS_NS", 1);
        Time   access = first_cycle_after_reset(at);
        access = offset >= 0 ? access + fs_from_ns(offset) : access - fs_from_ns(-offset);
        timeline_.at(access, [this](Time when) { setup_after_pin_reset(when); });
    });
}

void Harness::check_pin_reset_outputs(Time at)
{
    if (top_->VID_FV || top_->VID_LV || top_->VID_D)
        check_.fail("pin reset", at, "VID_FV, VID_LV or VID_D not low during RESET_N");
    if (top_->IRQ) check_.fail("pin reset", at, "IRQ high during RESET_N");
}

// rst_reg ends on the third clk_fe rising edge after the pin rises
Time Harness::first_cycle_after_reset(Time released) const
{
    Time period = pll.period(CLOCK_FE);
    Time first  = pll.start[CLOCK_FE] + 1;
    uint64_t edge = released < first ? 0 : (released - first) / period + 1;
    return first + (edge + 2) * period;
}

void Harness::setup_after_pin_reset(Time start)
{
    if (spi_->busy()) check_.fail("pin reset", start, "SPI master still busy when the reset ends");
    std::printf("NOTE   tb     %12.3f us  first SPI frame after RESET_N\n", us_from_fs(start));
    expect_read(0x0000, 0x4143414D, "ID in the first cycle after RESET_N");

    // Every register at its reset value, and nothing left of the cut burst
    spi_->read(0x0000, PIN_RESET_LAST + 1, [this](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        for (uint16_t address = 0; address <= PIN_RESET_LAST; ++address) {
            auto     found = PIN_RESET_VALUES.find(address);
            uint32_t value = found == PIN_RESET_VALUES.end() ? 0 : found->second;
            if (address == 0x0001) value = version_;
            if (address == 0x0009) value = upgrade_ ? 3 : 0;
            if (address == 0x0002 || words[address] == value) continue;
            char text[120];
            std::snprintf(text, sizeof text, "address 0x%04x read 0x%08x after RESET_N, reset value 0x%08x",
                          address, words[address], value);
            spi_check_.fail("register reset", at, text);
        }
    });
    spi_->read(0x0040, STATUS_RESET_END - 0x0040, [this](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        for (int index = 0; index < STATUS_RESET_END - 0x0040; ++index)
            if (index != 8 && words[index] != 0) {
                char text[80];
                std::snprintf(text, sizeof text, "address 0x%04x reads %u after RESET_N", 0x40 + index, words[index]);
                spi_check_.fail("register reset", at, text);
            }
    });
    spi_->read(0x0100, 128, [this](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        for (int index = 0; index < 128; ++index)
            if (words[index] != 0) {
                spi_check_.fail("register reset", at, "geometry word " + std::to_string(index) + " not cleared");
                break;
            }
    });
    if (upgrade_) {
        std::vector<uint32_t> unity(256);
        for (int index = 0; index < 256; ++index) unity[index] = index % 2 ? 0 : 32768;
        check_weight_table(unity, "weights after RESET_N");
    }

    // The case is loaded again with the front end held once the other
    // domains are ready, and a later event of the case releases it.
    read_after_reset(0xE, [this]() {
        if (pin_restart_expected_) check_.fail("pin reset", now(), "front end did not run after RESET_N");
        load_case_registers();
        soft_reset_      = 1;
        soft_reset_sent_ = 1;
        spi_->read(0x0002, 1, [](Time at, const std::vector<uint32_t>&) {
            std::printf("NOTE   tb     %12.3f us  case loaded again after RESET_N\n", us_from_fs(at));
        });
    });
}

// ============================================================================
// Stand-in bring-up
// ============================================================================

void Harness::setup_standin()
{
    timeline_.at(fs_from_us(4), [this](Time) {
        expect_read(0x0000, 0x4143414D, "ID after power-up");
        expect_read(0x0001, 0x00010000, "VERSION");
        std::vector<uint32_t> words;
        for (int index = 0; index < 16; ++index) words.push_back(static_cast<uint32_t>(random_.next()));
        spi_->write(0x0100, words);
        spi_->read(0x0100, 16, [this, words](Time at, const std::vector<uint32_t>& got) {
            ++reads_checked_;
            if (got != words) spi_check_.fail("register read", at, "scratch read-back differs");
        });
        expect_read(0x0105, words[5], "scratch single read");
        setup_done_ = true;
    });
    release_pending_ = true;
    release_period_  = 0;
}

// ============================================================================
// Run
// ============================================================================

int Harness::run()
{
    auto wall = std::chrono::steady_clock::now();
    start_device();
    if (options_.standin) setup_standin();
    else                  setup_case();

    // Run length from the stimulus, or the case limit
    double limit_ms = options_.limit_ms > 0 ? options_.limit_ms : config_.number("TB_LIMIT_MS", 0);
    Time   limit    = limit_ms > 0 ? fs_from_us(1000 * limit_ms) : NEVER;

    // The run ends once the last map of the model has arrived, every capture
    // frame has arrived or been abandoned, and every event is done.
    size_t expected_captures = 0, request = 0;
    for (const ExpectedFrame& frame : expected_.frames)
        if (!frame.is_map) {
            auto outcome = capture_outcomes_.find(request++);
            expected_captures += outcome == capture_outcomes_.end() || outcome->second != "none";
        }
    size_t frames_seen = 0, captures = 0, test_frames = 0;
    bool   last_map    = std::none_of(expected_.maps.begin(), expected_.maps.end(),
                                      [](const ExpectedMap& map) { return map.valid; });

    // An invalid map never reaches the port, so the run waits for the last
    // valid one
    uint32_t last_number = expected_.maps.empty() ? 0 : expected_.maps.back().number;
    const ExpectedMap* last_valid = nullptr;
    for (const ExpectedMap& map : expected_.maps)
        if (map.valid) last_number = map.number, last_valid = &map;

    // A last map that closes before the final front-end release arrives
    // before it, so it is not awaited after the restart
    std::vector<uint64_t> segment_start = {0};
    for (uint64_t period : release_periods()) segment_start.push_back(period);
    bool last_before_release = false;
    if (last_valid && last_valid->words.size() > 11) {
        size_t   segment = std::min<size_t>(last_valid->segment, segment_start.size() - 1);
        uint64_t closed  = segment_start[segment] + 192 * (uint64_t(last_valid->words[2]) + last_valid->words[11]);
        last_before_release = closed < final_release();
    }
    Time   done_at     = NEVER;
    Time   progress    = fs_from_us(1000 * config_.number("TB_PROGRESS_MS", 0));
    Time   progress_at = progress ? progress : NEVER;
    simulate(limit, [&]() {
        if (now() >= progress_at) {
            report_progress(now(), std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count());
            progress_at += progress;
        }
        if (mic_->exhausted()) return true;
        if (options_.standin || !setup_done_) return false;
        const std::vector<VideoFrame>& frames = video_->frames();
        for (; frames_seen < frames.size(); ++frames_seen) {
            const VideoFrame& frame = frames[frames_seen];
            if (frame.kind == VideoFrame::CAPTURE) ++captures;
            if (!frame.aborted && frame.kind == VideoFrame::TEST) ++test_frames;
            if (frame.kind == VideoFrame::MAP && !frame.aborted && frame.header[1] >= last_number &&
                (last_before_release || (frame.start > last_restart_ && release_period_ == final_release())))
                last_map = true;
        }
        bool tests_done = pending_checks_ == 0 && static_cast<int>(test_frames) >= test_frames_expected_;
        if (done_at == NEVER && last_map && captures >= expected_captures && next_event_ >= config_.events.size() &&
            tests_done)
            done_at = now() + fs_from_us(500);
        return now() >= done_at;
    });
    Time end = now();

    // Counters at the end of the run
    if (!options_.standin) {
        const uint16_t addresses[] = {0x0002, 0x0004, 0x0040, 0x0041, 0x0042, 0x0043, 0x0044, 0x0045, 0x0047, 0x0049,
                                      0x004A, 0x004B, 0x0052};
        for (uint16_t address : addresses)
            spi_->read(address, 1, [this, address](Time, const std::vector<uint32_t>& words) {
                final_reads_.push_back({address, words[0]});
            });
    } else {
        spi_->read(0x0050, 2, [this](Time, const std::vector<uint32_t>& words) {
            final_reads_.push_back({0x0050, words[0]});
            final_reads_.push_back({0x0051, words[1]});
        });
    }
    simulate(end + fs_from_us(500), [&]() { return !spi_->busy(); });

#if VM_COVERAGE
    context_->coveragep()->write((options_.work_dir + "/coverage.dat").c_str());
#endif

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("NOTE   tb     simulated %.3f ms in %.1f s, %llu PDM periods since the last restart\n",
                us_from_fs(end) / 1000, seconds, static_cast<unsigned long long>(mic_->periods()));
    if (mic_->exhausted() && !options_.standin) check_.fail("stimulus exhausted", end, "pdm.bin too short for the case");
    if (anchor_time_ == NEVER) check_.fail("no PDM restart", end, "period 0 of the case never started");

    // Complete frames as the host received them, laid out like the model's frames.bin
    std::ofstream received(options_.work_dir + "/received.bin", std::ios::binary);
    for (const VideoFrame& frame : video_->frames())
        if (!frame.aborted && frame.kind != VideoFrame::UNKNOWN)
            received.write(reinterpret_cast<const char*>(frame.bytes.data()), std::streamsize(frame.bytes.size()));
    if (!received) check_.fail("received frames", end, "cannot write received.bin");

    return options_.standin ? check_standin() : check_case();
}

// ============================================================================
// Health registers and self-test
// ============================================================================

namespace {

std::vector<std::string> words_of(const std::string& text, char separator)
{
    std::vector<std::string> fields;
    std::stringstream stream(text);
    std::string field;
    while (std::getline(stream, field, separator)) fields.push_back(field);
    return fields;
}

// Test frame with its frame count, bit for bit as the specification lists it
std::vector<uint8_t> test_frame_bytes(uint32_t number)
{
    constexpr size_t LINE = VideoReceiver::LINE_BYTES;
    std::vector<uint8_t> bytes(TEST_FRAME_LINES * LINE, 0);
    const uint32_t header[3] = {TEST_TAG, number, TEST_FRAME_LINES - 1};
    for (int word = 0; word < 3; ++word)
        for (int byte = 0; byte < 4; ++byte) bytes[4 * word + byte] = static_cast<uint8_t>(header[word] >> (8 * byte));

    // Walking one
    for (size_t index = 0; index < LINE; ++index) bytes[LINE + index] = static_cast<uint8_t>(1u << (index % 8));

    // PRBS-15, bit d of byte i is s(8i + d)
    size_t count = (TEST_FRAME_LINES - 2) * LINE;
    std::vector<uint8_t> sequence(8 * count);
    for (size_t n = 0; n < sequence.size(); ++n) sequence[n] = n < 15 ? 1 : sequence[n - 14] ^ sequence[n - 15];
    for (size_t index = 0; index < count; ++index) {
        uint8_t byte = 0;
        for (int bit = 0; bit < 8; ++bit) byte |= static_cast<uint8_t>(sequence[8 * index + bit] << bit);
        bytes[2 * LINE + index] = byte;
    }
    return bytes;
}

}  // namespace

void Harness::parse_release21_keys()
{
    // tb_health_read = period[:map | :none] ..., each at a hold write
    for (const std::string& item : words_of(config_.get("TB_HEALTH_READ", ""), ' ')) {
        if (item.empty()) continue;
        std::vector<std::string> fields = words_of(item, ':');
        HealthRead read{static_cast<uint64_t>(parse_integer(fields[0])), false, -1};
        if (fields.size() == 2 && fields[1] == "none") read.empty = true;
        else if (fields.size() == 2) read.map = parse_integer(fields[1]);
        else if (fields.size() != 1) throw std::runtime_error("tb_health_read: malformed '" + item + "'");
        bool hold = std::any_of(config_.events.begin(), config_.events.end(), [&](const CaseEvent& event) {
            return event.kind == 'W' && event.address == 0x0028 && (event.value & 2) && event.period == read.period;
        });
        if (!hold) throw std::runtime_error("tb_health_read: no hold written in period " + fields[0]);
        health_reads_.push_back(read);
    }
    if (!health_reads_.empty() && !options_.standin) health_ = load_health(options_.work_dir + "/health.hex");

    // tb_expect_test_status = period:value:mask ...
    for (const std::string& item : words_of(config_.get("TB_EXPECT_TEST_STATUS", ""), ' ')) {
        if (item.empty()) continue;
        std::vector<std::string> fields = words_of(item, ':');
        if (fields.size() != 3) throw std::runtime_error("tb_expect_test_status: malformed '" + item + "'");
        status_reads_.push_back({static_cast<uint64_t>(parse_integer(fields[0])), 0x0052,
                                 static_cast<uint32_t>(parse_integer(fields[1])),
                                 static_cast<uint32_t>(parse_integer(fields[2])), false});
    }

    // tb_expect_register = period:address:value:mask ...
    for (const std::string& item : words_of(config_.get("TB_EXPECT_REGISTER", ""), ' ')) {
        if (item.empty()) continue;
        std::vector<std::string> fields = words_of(item, ':');
        if (fields.size() != 4) throw std::runtime_error("tb_expect_register: malformed '" + item + "'");
        status_reads_.push_back({static_cast<uint64_t>(parse_integer(fields[0])),
                                 static_cast<uint16_t>(parse_integer(fields[1])),
                                 static_cast<uint32_t>(parse_integer(fields[2])),
                                 static_cast<uint32_t>(parse_integer(fields[3])), false});
    }

    // tb_expect_kept = address:count:period,period,...[:mask] ...
    for (const std::string& item : words_of(config_.get("TB_EXPECT_KEPT", ""), ' ')) {
        if (item.empty()) continue;
        std::vector<std::string> fields = words_of(item, ':');
        if (fields.size() != 3 && fields.size() != 4)
            throw std::runtime_error("tb_expect_kept: malformed '" + item + "'");
        KeptRead read{static_cast<uint16_t>(parse_integer(fields[0])), static_cast<int>(parse_integer(fields[1])),
                      fields.size() == 4 ? static_cast<uint32_t>(parse_integer(fields[3])) : 0xFFFFFFFFu, {}, {}, {}};
        for (const std::string& period : words_of(fields[2], ','))
            read.periods.push_back(static_cast<uint64_t>(parse_integer(period)));
        std::sort(read.periods.begin(), read.periods.end());
        if (read.count < 1 || read.count > 512 || read.periods.size() < 2)
            throw std::runtime_error("tb_expect_kept: '" + item + "' needs 1 to 512 words and two periods or more");
        read.scheduled.assign(read.periods.size(), false);
        read.words.resize(read.periods.size());
        kept_reads_.push_back(read);
    }

    // tb_expect_capture = request:whole|cut|none ...
    for (const std::string& item : words_of(config_.get("TB_EXPECT_CAPTURE", ""), ' ')) {
        if (item.empty()) continue;
        std::vector<std::string> fields = words_of(item, ':');
        if (fields.size() != 2 || (fields[1] != "whole" && fields[1] != "cut" && fields[1] != "none"))
            throw std::runtime_error("tb_expect_capture: malformed '" + item + "'");
        capture_outcomes_[static_cast<uint64_t>(parse_integer(fields[0]))] = fields[1];
    }

    // tb_test_results = period, judged against sdram_fault
    std::string results = config_.get("TB_TEST_RESULTS", "");
    if (!results.empty()) {
        test_results_        = true;
        test_results_period_ = static_cast<uint64_t>(parse_integer(results));
        test_expected_       = expected_test_results(config_.get("SDRAM_FAULT", ""));
    }
    std::string frames = config_.get("TB_EXPECT_TEST_FRAMES", "");
    if (!frames.empty()) test_frames_expected_ = static_cast<int>(parse_integer(frames));
}

int Harness::segment_of(uint64_t period) const
{
    int segment = 0;
    for (uint64_t release : release_periods()) segment += release <= period;
    return segment;
}

// Reads and polls that belong to the front-end run now starting
void Harness::schedule_period_checks()
{
    uint64_t next_release = UINT64_MAX;
    for (uint64_t release : release_periods())
        if (release > anchor_period_) next_release = std::min(next_release, release);
    auto due = [&](uint64_t period) { return period >= anchor_period_ && period < next_release; };

    for (size_t index = 0; index < status_reads_.size(); ++index) {
        StatusRead& read = status_reads_[index];
        if (read.scheduled || !due(read.period)) continue;
        read.scheduled = true;
        ++pending_checks_;
        timeline_.at(period_time(read.period), [this, index](Time) {
            spi_->read(status_reads_[index].address, 1, [this, index](Time at, const std::vector<uint32_t>& words) {
                const StatusRead& read = status_reads_[index];
                ++reads_checked_;
                char name[24];
                std::snprintf(name, sizeof name, "register 0x%04x", read.address);
                for (const RegisterInfo& info : register_map())
                    if (info.address == read.address) std::snprintf(name, sizeof name, "%s", info.name);
                std::printf("NOTE   tb     %12.3f us  %s 0x%08x in period %llu\n", us_from_fs(at), name, words[0],
                            static_cast<unsigned long long>(read.period));
                if ((words[0] & read.mask) != read.value) {
                    char text[200];
                    std::snprintf(text, sizeof text, "period %llu: %s 0x%08x, expected 0x%08x under mask 0x%08x",
                                  static_cast<unsigned long long>(read.period), name, words[0], read.value, read.mask);
                    check_.fail(read.address == 0x0052 ? "test status" : "register value", at, text);
                }
                --pending_checks_;
            });
        });
    }

    for (size_t index = 0; index < kept_reads_.size(); ++index)
        for (size_t slot = 0; slot < kept_reads_[index].periods.size(); ++slot) {
            KeptRead& read = kept_reads_[index];
            if (read.scheduled[slot] || !due(read.periods[slot])) continue;
            read.scheduled[slot] = true;
            ++pending_checks_;
            timeline_.at(period_time(read.periods[slot]), [this, index, slot](Time) {
                const KeptRead& read = kept_reads_[index];
                spi_->read(read.address, read.count, [this, index, slot](Time at, const std::vector<uint32_t>& words) {
                    KeptRead& read = kept_reads_[index];
                    ++reads_checked_;
                    read.words[slot] = words;
                    std::string shown;
                    for (size_t word = 0; word < std::min<size_t>(words.size(), 8); ++word) {
                        char text[16];
                        std::snprintf(text, sizeof text, " %08x", words[word]);
                        shown += text;
                    }
                    std::printf("NOTE   tb     %12.3f us  0x%04x to 0x%04x in period %llu:%s%s\n", us_from_fs(at),
                                read.address, read.address + read.count - 1,
                                static_cast<unsigned long long>(read.periods[slot]), shown.c_str(),
                                words.size() > 8 ? " ..." : "");
                    --pending_checks_;
                });
            });
        }

    if (test_results_ && !test_results_scheduled_ && due(test_results_period_)) {
        test_results_scheduled_ = true;
        ++pending_checks_;
        Time start = period_time(test_results_period_);
        Time limit = start + fs_from_us(1000 * config_.number("TB_TEST_LIMIT_MS", 40));
        timeline_.at(start, [this, limit](Time) { poll_test_results(limit); });
    }
}

void Harness::read_health_set(size_t index)
{
    ++pending_checks_;
    auto summary = std::make_shared<std::vector<uint32_t>>();
    spi_->read(0x004A, HEALTH_SUMMARY_WORDS, [summary](Time, const std::vector<uint32_t>& words) { *summary = words; });
    spi_->read(0x0400, HEALTH_FIGURE_WORDS, [this, index, summary](Time at, const std::vector<uint32_t>& words) {
        ++reads_checked_;
        check_health_set(index, at, *summary, words);
        --pending_checks_;
    });
}

void Harness::check_health_set(size_t index, Time at, const std::vector<uint32_t>& summary,
                               const std::vector<uint32_t>& figures)
{
    const HealthRead& read = health_reads_[index];
    unsigned long long period = read.period;
    uint32_t map  = summary[0];
    uint32_t word = summary[1];
    std::printf("NOTE   tb     %12.3f us  health set read from period %llu: HEALTH_MAP %u, HEALTH_SUMMARY 0x%08x "
                "(stuck %u, density %u, copy %u)\n",
                us_from_fs(at), period, map, word, word & 0x7F, (word >> 8) & 0x7F, (word >> 16) & 0x7F);

    // Nothing published since the reset
    if (read.empty) {
        for (size_t offset = 0; offset < summary.size() + figures.size(); ++offset) {
            bool     first   = offset < summary.size();
            uint32_t value   = first ? summary[offset] : figures[offset - summary.size()];
            uint32_t address = first ? 0x004A + offset : 0x0400 + offset - summary.size();
            if (value == 0) continue;
            char text[160];
            std::snprintf(text, sizeof text, "period %llu: 0x%04x reads 0x%08x with no set published", period, address, value);
            check_.fail("health read", at, text);
            return;
        }
        std::printf("RESULT health registers read from period %llu: all 520 words 0, no set published\n", period);
        return;
    }

    if (!(word & 0x80)) {
        check_.fail("health read", at, "period " + std::to_string(period) + ": HEALTH_SUMMARY bit 7 clear, no set");
        return;
    }
    if (read.map >= 0 && map != static_cast<uint32_t>(read.map))
        check_.fail("health read", at, "period " + std::to_string(period) + ": HEALTH_MAP " + std::to_string(map) +
                                           ", expected " + std::to_string(read.map));

    // The set of the same map in the same front-end run
    int segment = segment_of(read.period);
    const HealthSet* model = nullptr;
    for (const HealthSet& set : health_)
        if (set.map == map && set.segment == segment) model = &set;
    if (!model) {
        check_.fail("health read", at, "the model publishes no set of map " + std::to_string(map) + " in run " +
                                           std::to_string(segment));
        return;
    }
    int      differ = 0;
    uint32_t first_address = 0, first_read = 0, first_model = 0;
    auto compare = [&](uint32_t address, uint32_t value, uint32_t expected) {
        if (value == expected) return;
        if (differ++ == 0) first_address = address, first_read = value, first_model = expected;
    };
    for (size_t offset = 0; offset < HEALTH_SUMMARY_WORDS; ++offset)
        compare(0x004A + offset, summary[offset], model->summary[offset]);
    for (size_t offset = 0; offset < HEALTH_FIGURE_WORDS; ++offset)
        compare(0x0400 + offset, figures[offset], model->figures[offset]);
    if (differ) {
        char text[200];
        std::snprintf(text, sizeof text, "set of map %u: %d words differ, first 0x%04x (microphone %u figure %u) "
                      "read 0x%08x, model 0x%08x", map, differ, first_address,
                      first_address >= 0x0400 ? (first_address - 0x0400) / 8 : 0, first_address % 8, first_read,
                      first_model);
        check_.fail("health set mismatch", at, text);
    }
    std::printf("RESULT health set of map %u read from period %llu: %d of 520 words differ from the model\n", map,
                period, differ);
}

void Harness::poll_test_results(Time limit)
{
    // Stay clear of the frame of the next event
    Time length = frame_time(24 + 32 * 6) + fs_from_us(5);
    if (spi_->busy() || (next_event_start_ != NEVER && next_event_start_ < now() + length)) {
        timeline_.at(now() + fs_from_us(50), [this, limit](Time) { poll_test_results(limit); });
        return;
    }
    spi_->read(0x0052, 6, [this, limit](Time at, const std::vector<uint32_t>& words) {
        if ((words[0] & 3) == 3) {
            ++reads_checked_;
            check_test_results(at, words);
            --pending_checks_;
            return;
        }
        if (at > limit) {
            char text[120];
            std::snprintf(text, sizeof text, "TEST_STATUS 0x%08x, state %u at the time limit", words[0], words[0] & 3);
            check_.fail("SDRAM test not done", at, text);
            --pending_checks_;
            return;
        }
        timeline_.at(at + fs_from_us(200), [this, limit](Time) { poll_test_results(limit); });
    });
}

void Harness::check_test_results(Time at, const std::vector<uint32_t>& words)
{
    uint32_t status = words[0], fail_address = words[1], fail_data = words[2];
    uint32_t data_lines = words[3], address_lines = words[4], errors = words[5];
    std::printf("RESULT SDRAM test: TEST_STATUS 0x%08x, TEST_FAIL_ADDRESS 0x%08x, TEST_FAIL_DATA 0x%08x, "
                "TEST_DATA_LINES 0x%08x, TEST_ADDRESS_LINES 0x%08x, TEST_ERRORS %u\n",
                status, fail_address, fail_data, data_lines, address_lines, errors);

    const TestExpectation& expected = test_expected_;
    auto require = [&](bool ok, const std::string& what) {
        if (!ok) check_.fail("SDRAM test result", at, what);
    };
    auto hex = [](uint32_t value) {
        char text[16];
        std::snprintf(text, sizeof text, "0x%08x", value);
        return std::string(text);
    };

    // Verdict
    require((status & 0x30F) == 0x00F, "TEST_STATUS " + hex(status) + ": not done in phase 3, or aborted or refused");
    require(((status >> 7) & 1) == !expected.failed, "passed bit " + std::to_string((status >> 7) & 1));
    require(((status >> 6) & 1) == expected.failed, "array phase bit " + std::to_string((status >> 6) & 1));
    require(static_cast<bool>(fail_address >> 31) == expected.failed, "TEST_FAIL_ADDRESS " + hex(fail_address));
    require((errors != 0) == expected.failed, "TEST_ERRORS " + std::to_string(errors));
    require(!(fail_address & 0x4F000000) && !(data_lines >> 16) && !(address_lines & 0xFF000007),
            "reserved result bits set");
    if (!expected.failed) require(fail_data == 0, "TEST_FAIL_DATA " + hex(fail_data) + " on a passing test");

    // Lines named
    if (expected.data_lines_known) {
        require(((status >> 4) & 1) == expected.data_failed, "data-line phase bit " + std::to_string((status >> 4) & 1));
        require(data_lines == expected.data_lines,
                "TEST_DATA_LINES " + hex(data_lines) + ", expected " + hex(expected.data_lines));
    }
    if (expected.address_lines_known) {
        require(((status >> 5) & 1) == expected.address_failed,
                "address-line phase bit " + std::to_string((status >> 5) & 1));
        require(address_lines == expected.address_lines,
                "TEST_ADDRESS_LINES " + hex(address_lines) + ", expected " + hex(expected.address_lines));
    }

    // First failure in test order
    if (expected.first_known) {
        uint32_t address = fail_address & 0x00FFFFFF;
        uint32_t phase   = (fail_address >> 28) & 3;
        require(address == expected.first_address && phase == static_cast<uint32_t>(expected.first_phase),
                "first failure at word " + std::to_string(address) + " of phase " + std::to_string(phase) +
                    ", expected word " + std::to_string(expected.first_address) + " of phase " +
                    std::to_string(expected.first_phase));
        require((fail_data & 0xFFFF) == expected.expected_word,
                "expected word " + hex(fail_data & 0xFFFF) + ", specification " + hex(expected.expected_word));
        uint16_t read = static_cast<uint16_t>(fail_data >> 16);
        if (expected.read_known)
            require(read == expected.read_word, "word read " + hex(read) + ", specification " + hex(expected.read_word));
        else
            require(read != expected.expected_word && !((read ^ expected.expected_word) & ~expected.read_difference),
                    "word read " + hex(read) + " differs outside the faulty lines");
    }
}

void Harness::check_test_frames()
{
    const std::vector<VideoFrame>& frames = video_->frames();
    int received = 0;
    for (size_t index = 0; index < frames.size(); ++index) {
        const VideoFrame& frame = frames[index];
        if (frame.kind != VideoFrame::TEST) continue;

        // Frames begun since the memory reset before this one
        Time reset = 0;
        for (Time at : memory_reset_times_)
            if (at < frame.start) reset = std::max(reset, at);
        uint32_t number = 0;
        for (size_t earlier = 0; earlier < index; ++earlier)
            if (frames[earlier].start > reset && frames[earlier].kind == VideoFrame::TEST) ++number;

        if (frame.aborted) {
            std::printf("NOTE   tb     %12.3f us  test frame %u cut short\n", us_from_fs(frame.end), number);
            if (!near_reset_time(frame.end)) check_.fail("frame abandoned", frame.end, "test frame ended early");
            continue;
        }
        ++received;
        std::vector<uint8_t> expected = test_frame_bytes(number);
        if (frame.bytes.size() != expected.size()) {
            check_.fail("test frame", frame.end, std::to_string(frame.bytes.size()) + " bytes, expected " +
                                                     std::to_string(expected.size()));
            continue;
        }
        size_t  differ = 0, first = 0;
        uint8_t lines  = 0;
        for (size_t at = 0; at < expected.size(); ++at) {
            uint8_t difference = frame.bytes[at] ^ expected[at];
            if (!difference) continue;
            if (differ++ == 0) first = at;
            lines |= difference;
        }
        std::printf("RESULT test frame %u at %.3f us: %zu of %zu bytes differ, VID_D lines 0x%02x\n", number,
                    us_from_fs(frame.start), differ, expected.size(), lines);
        if (differ) {
            char text[200];
            std::snprintf(text, sizeof text, "frame %u: %zu bytes differ, first line %zu byte %zu read 0x%02x "
                          "expected 0x%02x, VID_D lines 0x%02x", number, differ, first / VideoReceiver::LINE_BYTES,
                          first % VideoReceiver::LINE_BYTES, frame.bytes[first], expected[first], lines);
            check_.fail("test frame", frame.end, text);
        }
    }
    if (test_frames_expected_ >= 0 && received != test_frames_expected_)
        check_.fail("test frames", now(), std::to_string(received) + " test frames received, expected " +
                                              std::to_string(test_frames_expected_));
}

// Each block read at its listed periods must equal its first read under the mask
void Harness::check_kept_reads()
{
    for (const KeptRead& read : kept_reads_) {
        bool complete = true;
        for (size_t slot = 0; slot < read.periods.size(); ++slot)
            if (!read.scheduled[slot] || read.words[slot].size() != static_cast<size_t>(read.count)) {
                check_.fail("register kept", now(), "period " + std::to_string(read.periods[slot]) + " never read");
                complete = false;
            }
        if (!complete) continue;
        for (size_t slot = 1; slot < read.periods.size(); ++slot) {
            std::vector<int> differ;
            for (int word = 0; word < read.count; ++word)
                if ((read.words[slot][word] ^ read.words[0][word]) & read.mask) differ.push_back(word);
            if (differ.empty()) continue;
            std::string also;
            for (size_t index = 1; index < std::min<size_t>(differ.size(), 5); ++index) {
                char address[16];
                std::snprintf(address, sizeof address, " 0x%04x", read.address + differ[index]);
                also += address;
            }
            int  first = differ[0];
            char text[240];
            std::snprintf(text, sizeof text, "0x%04x read 0x%08x in period %llu, 0x%08x in period %llu "
                          "(mask 0x%08x, %zu words differ%s%s)", read.address + first, read.words[slot][first],
                          static_cast<unsigned long long>(read.periods[slot]), read.words[0][first],
                          static_cast<unsigned long long>(read.periods[0]), read.mask, differ.size(),
                          also.empty() ? "" : ", also", also.c_str());
            check_.fail("register kept", now(), text);
        }
        std::printf("RESULT 0x%04x to 0x%04x read in %zu periods from %llu\n", read.address,
                    read.address + read.count - 1, read.periods.size(),
                    static_cast<unsigned long long>(read.periods[0]));
    }
}

void Harness::check_test_commands()
{
    // Self-test runs seen at the SDRAM pins
    const std::vector<Time>& starts = traffic_->test_starts();
    std::printf("RESULT self-test runs at the SDRAM %zu%s\n", starts.size(),
                starts.empty() ? "" : (", first at " + std::to_string(us_from_fs(starts.front())) + " us").c_str());
    std::string runs = config_.get("TB_EXPECT_TEST_RUNS", "");
    if (!runs.empty() && static_cast<int64_t>(starts.size()) != parse_integer(runs))
        check_.fail("test commands", now(), std::to_string(starts.size()) + " self-test runs at the SDRAM, expected " + runs);
    std::string after = config_.get("TB_TEST_WRITES_AFTER", "");
    if (!after.empty()) {
        Time from = period_time(static_cast<uint64_t>(parse_integer(after)));
        for (Time at : starts)
            if (at < from) check_.fail("test commands", at, "self-test burst before period " + after);
    }

    // Capture writes inside the idle windows
    std::vector<std::string> bounds = words_of(config_.get("TB_EXPECT_CAPTURE_IDLE", ""), ' ');
    bounds.erase(std::remove(bounds.begin(), bounds.end(), std::string()), bounds.end());
    if (bounds.size() % 2) throw std::runtime_error("tb_expect_capture_idle must be pairs of periods");
    for (size_t index = 0; index < bounds.size(); index += 2) {
        Time from = period_time(static_cast<uint64_t>(parse_integer(bounds[index])));
        Time to   = period_time(static_cast<uint64_t>(parse_integer(bounds[index + 1])));
        size_t bursts = std::count_if(traffic_->capture_writes().begin(), traffic_->capture_writes().end(),
                                      [&](Time at) { return at >= from && at < to; });
        std::printf("RESULT capture write bursts from period %s to %s: %zu\n", bounds[index].c_str(),
                    bounds[index + 1].c_str(), bursts);
        if (bursts) check_.fail("capture not idle", to, std::to_string(bursts) + " capture write bursts");
    }

    for (const StatusRead& read : status_reads_)
        if (!read.scheduled)
            check_.fail(read.address == 0x0052 ? "test status" : "register value", now(),
                        "period " + std::to_string(read.period) + " never reached");
    if (test_results_ && !test_results_scheduled_)
        check_.fail("SDRAM test not done", now(), "period " + std::to_string(test_results_period_) + " never reached");
}

// ============================================================================
// Long runs
// ============================================================================

void Harness::report_progress(Time at, double seconds)
{
    const TrafficMonitor::Stream& capture = traffic_->stream(true, true);
    size_t maps = 0, captures = 0;
    for (const VideoFrame& frame : video_->frames()) {
        maps     += frame.kind == VideoFrame::MAP;
        captures += frame.kind == VideoFrame::CAPTURE;
    }
    double simulated_ms = us_from_fs(at) / 1000;
    std::printf("NOTE   tb     progress %10.3f ms simulated in %8.1f s (%.3f ms/s), capture records written %llu, "
                "map frames %zu, capture frames %zu\n",
                simulated_ms, seconds, seconds > 0 ? simulated_ms / seconds : 0.0,
                static_cast<unsigned long long>(capture.bursts * sdram_->burst_length() / 64), maps, captures);
    std::fflush(stdout);
}

// Stream rates against the SDRAM traffic budget, whose figures follow from
// the clocks and the registers of the case. Map streams are taken per map at
// the map rate, because they come in one burst train per map period.
void Harness::check_rates()
{
    uint32_t grid        = config_.reg("GRID_SIZE", 0x3C50);
    uint32_t line_blank  = config_.reg("VIDEO_LINE_BLANK", 32);
    double   map_period  = config_.reg("MAP_PERIOD", 651) * 192 / 3.125e6;
    double   map_bytes   = 4.0 * (16 + 2 * (grid & 0x7F) * ((grid >> 8) & 0x3F));
    double   capture_mb  = 64 * 2 * 3.125e6 / 24 / 1e6;
    double   offload_mb  = 62.5 * 640 / (640 + line_blank);
    double   map_mb      = map_bytes / map_period / 1e6;
    double   burst_bytes = 2.0 * sdram_->burst_length();

    // Video port
    double            capture_bytes = 0, capture_time = 0;
    std::vector<Time> map_starts;
    for (const VideoFrame& frame : video_->frames()) {
        if (frame.aborted) continue;
        if (frame.kind == VideoFrame::MAP) map_starts.push_back(frame.start);
        if (frame.kind == VideoFrame::CAPTURE) {
            capture_bytes += 640.0 * frame.lines;
            capture_time  += 1e-15 * (frame.end - frame.start);
        }
    }
    double offload = capture_time > 0 ? capture_bytes / capture_time / 1e6 : 0;
    double map_rate = map_starts.size() >= 2
        ? (map_starts.size() - 1) / (1e-15 * (map_starts.back() - map_starts.front())) : 0;
    uint32_t maps_written = 0, valid = 0;
    for (const auto& [address, value] : final_reads_) {
        if (address == 0x0040) maps_written = value;
        if (address == 0x0044) valid = value;
    }

    // SDRAM streams
    const TrafficMonitor::Stream& capture_write = traffic_->stream(true, true);
    const TrafficMonitor::Stream& capture_read  = traffic_->stream(false, true);
    const TrafficMonitor::Stream& map_write     = traffic_->stream(true, false);
    const TrafficMonitor::Stream& map_read      = traffic_->stream(false, false);
    double capture_span = capture_write.bursts > 1 ? 1e-15 * (capture_write.last - capture_write.first) : 0;
    double measured[4] = {
        capture_span > 0 ? burst_bytes * (capture_write.bursts - 1) / capture_span / 1e6 : 0,
        capture_time > 0 ? burst_bytes * capture_read.bursts / capture_time / 1e6 : 0,
        maps_written ? burst_bytes * map_write.bursts / maps_written * map_rate / 1e6 : 0,
        map_starts.empty() ? 0 : burst_bytes * map_read.bursts / map_starts.size() * map_rate / 1e6,
    };
    const char* names[4]   = {"capture write", "capture offload read", "map write", "map read"};
    const char* basis[4]   = {"from first to last record", "while capture frames are sent", "per map at the map rate",
                              "per map at the map rate"};
    double      budgets[4] = {capture_mb, offload_mb, map_mb, map_mb};
    const TrafficMonitor::Stream* streams[4] = {&capture_write, &capture_read, &map_write, &map_read};
    double total = 0, budget_total = 0, bursts = 0;
    for (int index = 0; index < 4; ++index) {
        std::printf("RESULT SDRAM %-21s %8.3f MB/s, budget %6.2f MB/s, %10llu bursts, %s\n", names[index],
                    measured[index], budgets[index], static_cast<unsigned long long>(streams[index]->bursts),
                    basis[index]);
        total        += measured[index];
        budget_total += budgets[index];
        bursts       += streams[index]->bursts;
    }
    std::printf("RESULT SDRAM all streams at once %.3f MB/s, budget %.2f MB/s, bus 200 MB/s\n", total, budget_total);
    std::printf("RESULT SDRAM average over the run %.3f MB/s, %.0f bursts in %.3f ms\n",
                burst_bytes * bursts / (1e-15 * now()) / 1e6, bursts, us_from_fs(now()) / 1000);
    std::printf("RESULT capture offload at the video port %.3f MB/s over %.3f ms of frames, budget %.2f MB/s\n",
                offload, 1e3 * capture_time, offload_mb);
    std::printf("RESULT map rate %.4f maps/s over %zu map frames, nominal %.4f maps/s\n", map_rate,
                map_starts.size(), 1 / map_period);
    uint64_t records = capture_write.bursts * sdram_->burst_length() / 64;
    std::printf("RESULT capture records written %llu in %.3f ms, CAPTURE_VALID %u\n",
                static_cast<unsigned long long>(records), 1e3 * capture_span, valid);

    if (!config_.reg("TB_CHECK_RATES", 0)) return;
    auto within = [&](const char* what, double value, double nominal) {
        if (std::fabs(value - nominal) > 0.01 * nominal)
            check_.fail("rate", now(), std::string(what) + " more than 1% from " + std::to_string(nominal));
    };
    within("capture write", measured[0], capture_mb);
    within("map write", measured[2], map_mb);
    within("map read", measured[3], map_mb);
    within("map rate", map_rate, 1 / map_period);
    if (offload < 0.99 * offload_mb) check_.fail("rate", now(), "capture offload below 99% of the video rate");
}

// ============================================================================
// Checks
// ============================================================================

// Peak of one band of a map within one pixel of the expected pixel, given as
// tb_expect_peak = band row col
void Harness::check_peak(const VideoFrame& frame)
{
    std::string expected = config_.get("TB_EXPECT_PEAK", "");
    if (expected.empty()) return;
    int band = 0, row = 0, col = 0;
    if (std::sscanf(expected.c_str(), "%d %d %d", &band, &row, &col) != 3 || band < 0 || band > 1)
        throw std::runtime_error("tb_expect_peak must be band row col");
    int    cols   = frame.header[3] & 0x7F;
    int    rows   = (frame.header[3] >> 8) & 0x3F;
    size_t first  = static_cast<size_t>(band) * cols * rows;
    size_t best   = first;
    for (size_t index = first; index < first + static_cast<size_t>(cols * rows); ++index)
        if (frame.words.at(index) > frame.words[best]) best = index;
    int peak_row = static_cast<int>(best - first) / cols;
    int peak_col = static_cast<int>(best - first) % cols;
    std::printf("NOTE   tb     map %u band %d peak at row %d col %d, word 0x%08x\n", frame.header[1], band, peak_row,
                peak_col, frame.words[best]);
    if (std::abs(peak_row - row) > 1 || std::abs(peak_col - col) > 1)
        check_.fail("map peak", frame.end,
                    "map " + std::to_string(frame.header[1]) + " peak at row " + std::to_string(peak_row) + " col " +
                        std::to_string(peak_col));
}

bool Harness::near_reset(uint64_t period, uint64_t window) const
{
    for (uint64_t reset : reset_periods_)
        if (reset + window >= period && reset <= period + window) return true;
    return false;
}

bool Harness::near_reset_time(Time when) const
{
    // Two map periods either side of a reset write
    Time window = 2 * 192 * 16 * pll.period(CLOCK_FE) * config_.reg("MAP_PERIOD", 651);
    for (Time reset : reset_times_)
        if (reset <= when + window && when <= reset + window) return true;
    return false;
}

int Harness::check_case()
{
    std::vector<VideoFrame>& frames = video_->frames();

    // Segment start periods from the front-end releases of the case
    std::vector<uint64_t> segment_start = {0};
    for (uint64_t period : release_periods()) segment_start.push_back(period);

    // Frame log
    for (const VideoFrame& frame : frames)
        std::printf("NOTE   video  %12.3f us  %s frame %u, %d lines, %.3f us long%s\n", us_from_fs(frame.start),
                    frame.kind == VideoFrame::MAP       ? "map"
                    : frame.kind == VideoFrame::CAPTURE ? "capture"
                    : frame.kind == VideoFrame::TEST    ? "test"
                                                        : "unknown",
                    frame.header.empty() ? 0 : frame.header[1], frame.lines, us_from_fs(frame.end - frame.start),
                    frame.aborted ? ", abandoned" : "");

    // Maps, in order, word for word
    size_t   next = 0;
    int      maps_checked = 0;
    uint64_t last_period = 0;
    auto     close_period = [&](const ExpectedMap& map) -> uint64_t {
        uint64_t start = map.words.size() > 11 ? map.words[2] : 0;
        uint64_t period = map.words.size() > 11 ? map.words[11] : 0;
        size_t   segment = std::min<size_t>(map.segment, segment_start.size() - 1);
        return segment_start[segment] + 192 * (start + period);
    };
    auto optional = [&](const ExpectedMap& map) {
        uint64_t period = map.words.size() > 11 ? map.words[11] : 651;
        return near_reset(close_period(map), 3 * 192 * period);
    };
    for (const ExpectedMap& map : expected_.maps) last_period = std::max(last_period, close_period(map));

    for (const VideoFrame& frame : frames) {
        if (frame.kind != VideoFrame::MAP) continue;
        if (frame.aborted) {
            std::printf("NOTE   tb     %12.3f us  map frame abandoned\n", us_from_fs(frame.end));
            if (!near_reset_time(frame.end)) check_.fail("frame abandoned", frame.end, "map frame ended early");
            continue;
        }
        size_t found = next;
        while (found < expected_.maps.size() &&
               !(expected_.maps[found].valid && expected_.maps[found].number == frame.header[1] &&
                 expected_.maps[found].words.size() > 2 && expected_.maps[found].words[2] == frame.header[2]))
            ++found;
        if (frame.start > last_restart_ && !expected_.maps.empty() &&
            frame.header[1] > expected_.maps.back().number) {
            std::printf("NOTE   tb     map %u lies beyond the model run, not checked\n", frame.header[1]);
            continue;
        }
        if (found == expected_.maps.size() && have_clean_ && near_reset_time(frame.start)) {
            // A map the model abandons at a reset may still be finished in the RTL
            // when the reset lands after its swap; it must then equal the map of
            // the same case without resets.
            const ExpectedMap* clean = nullptr;
            for (const ExpectedMap& map : clean_.maps)
                if (map.valid && map.number == frame.header[1] && map.words.size() > 2 && map.words[2] == frame.header[2])
                    clean = &map;
            std::vector<uint32_t> received(frame.header);
            received.insert(received.end(), frame.words.begin(), frame.words.end());
            if (clean && received == clean->words) {
                std::printf("NOTE   tb     %12.3f us  map %u finished across a reset, equals the reset-free model\n",
                            us_from_fs(frame.end), frame.header[1]);
                ++maps_checked;
                continue;
            }
        }
        if (found == expected_.maps.size()) {
            check_.fail("unexpected map", frame.end,
                        "map " + std::to_string(frame.header[1]) + " start " + std::to_string(frame.header[2]) +
                            " is not a valid map of the model");
            continue;
        }
        for (size_t skipped = next; skipped < found; ++skipped)
            if (expected_.maps[skipped].valid && !optional(expected_.maps[skipped]))
                check_.fail("map missing", frame.end, "map " + std::to_string(expected_.maps[skipped].number));

        const ExpectedMap& map = expected_.maps[found];
        std::vector<uint32_t> received(frame.header);
        received.insert(received.end(), frame.words.begin(), frame.words.end());
        if (received != map.words) {
            size_t index = 0;
            while (index < std::min(received.size(), map.words.size()) && received[index] == map.words[index]) ++index;
            char text[200];
            std::snprintf(text, sizeof text, "map %u word %zu of %zu: 0x%08x, model 0x%08x", map.number, index,
                          map.words.size(), index < received.size() ? received[index] : 0,
                          index < map.words.size() ? map.words[index] : 0);
            check_.fail("map mismatch", frame.end, text);
        }
        ++maps_checked;
        next = found + 1;
        check_peak(frame);
    }
    for (size_t left = next; left < expected_.maps.size(); ++left)
        if (expected_.maps[left].valid && !optional(expected_.maps[left]))
            check_.fail("map missing", now(), "map " + std::to_string(expected_.maps[left].number) + " never arrived");

    // Capture frames, in request order, word for word
    size_t capture_index = 0;
    size_t request = 0;
    int    records_checked = 0;
    auto   outcome = [&](size_t number) {
        auto found = capture_outcomes_.find(number);
        return found == capture_outcomes_.end() ? std::string() : found->second;
    };

    // A request that tb_expect_capture names as none sends no frame, so its
    // model frame is passed over
    auto   next_capture = [&]() {
        while (capture_index < expected_.frames.size() &&
               (expected_.frames[capture_index].is_map || outcome(request) == "none")) {
            if (!expected_.frames[capture_index].is_map) {
                std::printf("NOTE   tb     capture request %zu sends no frame\n", request);
                ++request;
            }
            ++capture_index;
        }
    };
    for (const VideoFrame& frame : frames) {
        if (frame.kind != VideoFrame::CAPTURE) continue;
        next_capture();
        std::string expected = capture_index < expected_.frames.size() ? outcome(request) : std::string();
        if (frame.aborted) {
            std::printf("NOTE   tb     %12.3f us  capture frame abandoned after %d lines\n", us_from_fs(frame.end),
                        frame.lines);
            if (expected != "cut" && !near_reset_time(frame.end))
                check_.fail("frame abandoned", frame.end, "capture frame ended early");
            if (expected == "whole")
                check_.fail("capture frame cut", frame.end, "request " + std::to_string(request) + " was cut short");
            ++capture_index;
            ++request;
            continue;
        }
        if (capture_index >= expected_.frames.size()) {
            check_.fail("unexpected capture frame", frame.end, "the model sends no further capture frame");
            continue;
        }
        if (expected == "cut")
            check_.fail("capture frame not cut", frame.end, "request " + std::to_string(request) + " arrived whole");
        ++request;
        const ExpectedFrame& model = expected_.frames[capture_index++];
        if (frame.header != model.header) {
            int index = 0;
            while (frame.header[index] == model.header[index]) ++index;
            check_.fail("capture header mismatch", frame.end,
                        "word " + std::to_string(index) + " " + std::to_string(frame.header[index]) + ", model " +
                            std::to_string(model.header[index]));
        }
        // Records against the capture file by input sample index
        uint32_t first = frame.header[7];
        size_t   count = frame.words.size() / 32;
        for (size_t record = 0; record < count; ++record) {
            // The capture file holds the last frozen window only
            auto found = expected_.records.find(first + static_cast<uint32_t>(record));
            if (found == expected_.records.end()) continue;
            bool same = true;
            for (int word = 0; same && word < 64; ++word) {
                uint32_t pair = frame.words[32 * record + word / 2];
                uint16_t value = static_cast<uint16_t>(word & 1 ? pair >> 16 : pair);
                same = value == found->second[word];
            }
            if (!same)
                check_.fail("capture record mismatch", frame.end, "input sample " + std::to_string(first + record));
        }

        // Every record against the model frame, word for word
        if (frame.words != model.words) {
            size_t index = 0;
            while (index < std::min(frame.words.size(), model.words.size()) && frame.words[index] == model.words[index])
                ++index;
            check_.fail("capture frame mismatch", frame.end,
                        "record " + std::to_string(index / 32) + " of " + std::to_string(count) + " differs");
        }
        records_checked += static_cast<int>(count);
    }
    size_t model_captures = std::count_if(expected_.frames.begin(), expected_.frames.end(),
                                          [](const ExpectedFrame& frame) { return !frame.is_map; });
    for (const auto& [number, kind] : capture_outcomes_)
        if (number >= model_captures)
            check_.fail("capture outcome", now(), "tb_expect_capture names request " + std::to_string(number) +
                                                      ", the model makes " + std::to_string(model_captures));
    next_capture();
    while (capture_index < expected_.frames.size()) {
        check_.fail("capture frame missing", now(), "request " + std::to_string(request));
        ++capture_index;
        ++request;
        next_capture();
    }

    // Map period at the video port
    std::vector<Time> starts;
    for (const VideoFrame& frame : frames)
        if (frame.kind == VideoFrame::MAP && !frame.aborted) starts.push_back(frame.start);
    if (starts.size() >= 2) {
        double period_ms = us_from_fs(starts.back() - starts.front()) / 1000 / (starts.size() - 1);
        double nominal_ms = 1000.0 * config_.reg("MAP_PERIOD", 651) * 192 / 3.125e6;
        std::printf("RESULT map period %.4f ms at the video port over %zu maps, nominal %.4f ms\n", period_ms,
                    starts.size() - 1, nominal_ms);
        if (config_.reg("TB_CHECK_PERIOD", 0) && std::fabs(period_ms - nominal_ms) > 0.01 * nominal_ms)
            check_.fail("map period", now(), "more than 1% from nominal");
    }

    if (config_.reg("TB_REPORT_RATES", 0)) check_rates();

    // Refused requests raise their interrupt bit
    uint32_t irq_status = 0;
    for (const auto& [address, value] : final_reads_) {
        if (address == 0x0004) irq_status = value;
        std::printf("NOTE   tb     register 0x%04x = 0x%08x\n", address, value);
    }
    if (config_.reg("TB_EXPECT_REFUSED", 0) && !(irq_status & (1u << 4)))
        check_.fail("request not refused", now(), "IRQ_STATUS bit 4 clear");
    for (const auto& [address, value] : final_reads_)
        if (address == 0x0042 && config_.reg("TB_EXPECT_FE_SATURATION", 0) && value == 0)
            check_.fail("no saturation", now(), "FE_SATURATION is 0 on a case that must saturate");

    // Dropped maps, which include every map made invalid by a late snapshot
    std::string dropped = config_.get("TB_EXPECT_MAP_DROPPED", "");
    for (const auto& [address, value] : final_reads_)
        if (address == 0x0041 && !dropped.empty() && value != static_cast<uint32_t>(parse_integer(dropped)))
            check_.fail("maps dropped", now(), "MAP_DROPPED " + std::to_string(value) + ", expected " + dropped);
    if (final_reads_.size() < 13) check_.fail("final reads", now(), "register reads did not complete");

    // Frame tails, register blocks kept across resets
    video_->check_tails(port_resets_, cut_resets_);
    check_kept_reads();

    // Health and self-test
    check_test_frames();
    check_test_commands();
    if (pending_checks_ > 0)
        check_.fail("checks not done", now(),
                    std::to_string(pending_checks_) + " register, health or self-test reads never completed");
    bool published = std::any_of(health_reads_.begin(), health_reads_.end(),
                                 [](const HealthRead& read) { return !read.empty; });
    if (published && !(irq_status & (1u << 6))) check_.fail("health IRQ", now(), "IRQ_STATUS bit 6 clear");
    if (test_results_ && !(irq_status & (1u << 7))) check_.fail("test IRQ", now(), "IRQ_STATUS bit 7 clear");

    // Summary
    std::printf("RESULT maps checked %d, capture records checked %d, register reads checked %d\n", maps_checked,
                records_checked, reads_checked_);
    std::printf("RESULT SDRAM commands ACTIVE %llu READ %llu WRITE %llu REFRESH %llu, CAS latency %d, burst %d\n",
                (unsigned long long)sdram_->commands("ACTIVE"), (unsigned long long)sdram_->commands("READ"),
                (unsigned long long)sdram_->commands("WRITE"), (unsigned long long)sdram_->commands("REFRESH"),
                sdram_->cas_latency(), sdram_->burst_length());
    if (maps_checked == 0 && config_.reg("TB_MIN_MAPS", 1) > 0) check_.fail("no maps", now(), "no map frame was checked");
    if (static_cast<uint32_t>(maps_checked) < config_.reg("TB_MIN_MAPS", 1))
        check_.fail("too few maps", now(), std::to_string(maps_checked) + " maps checked");

    uint64_t failures = check_.total() + spi_check_.total() + sdram_->check.total() + mic_->check.total() +
                        video_->check.total();
    check_.report();
    spi_check_.report();
    sdram_->check.report();
    mic_->check.report();
    video_->check.report();
    std::printf("%s %s (%llu failures)\n", failures ? "FAIL" : "PASS", options_.case_dir.c_str(),
                static_cast<unsigned long long>(failures));
    return failures ? 1 : 0;
}

int Harness::check_standin()
{
    // Loop-back frames carry 80 captured PDM words each
    int frames_checked = 0;
    for (const VideoFrame& frame : video_->frames()) {
        if (frame.aborted || frame.kind != VideoFrame::MAP) continue;
        uint64_t first = frame.header[2];
        for (int index = 0; index < 80; ++index) {
            uint64_t word = frame.words[2 * index] | (static_cast<uint64_t>(frame.words[2 * index + 1]) << 32);
            if (first + index >= stream_.size() || word != stream_[first + index]) {
                char text[120];
                std::snprintf(text, sizeof text, "period %llu captured %016llx",
                              static_cast<unsigned long long>(first + index), static_cast<unsigned long long>(word));
                check_.fail("PDM loop-back", frame.end, text);
                break;
            }
        }
        ++frames_checked;
    }
    if (frames_checked < 10) check_.fail("too few frames", now(), std::to_string(frames_checked) + " frames");

    uint32_t errors = 1, passes = 0;
    for (const auto& [address, value] : final_reads_) {
        if (address == 0x0050) errors = value;
        if (address == 0x0051) passes = value;
    }
    if (errors) check_.fail("SDRAM read-back", now(), std::to_string(errors) + " words differ");
    if (passes < 10) check_.fail("SDRAM read-back", now(), "only " + std::to_string(passes) + " passes");
    if (!sdram_->initialised()) check_.fail("SDRAM", now(), "initialisation not completed");

    std::printf("RESULT loop-back frames %d, SDRAM passes %u errors %u, register reads %d\n", frames_checked, passes,
                errors, reads_checked_);
    uint64_t failures = check_.total() + spi_check_.total() + sdram_->check.total() + mic_->check.total() +
                        video_->check.total();
    check_.report();
    spi_check_.report();
    sdram_->check.report();
    mic_->check.report();
    video_->check.report();
    std::printf("%s stand-in %s (%llu failures)\n", failures ? "FAIL" : "PASS", options_.case_dir.c_str(),
                static_cast<unsigned long long>(failures));
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        Options options = parse_options(argc, argv);
        Harness harness(options);
        return harness.run();
    } catch (const std::exception& error) {
        std::printf("FAIL   tb     %s\n", error.what());
        return 2;
    }
}
