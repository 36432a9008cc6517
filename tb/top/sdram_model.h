// ============================================================================
// sdram_model.h   256-Mbit x16 SDR SDRAM with timing checks
// ============================================================================

#pragma once

#include "tb_common.h"

#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

struct SdramPins {
    const uint8_t*  clk;
    const uint8_t*  cke;
    const uint8_t*  cs_n;
    const uint8_t*  ras_n;
    const uint8_t*  cas_n;
    const uint8_t*  we_n;
    const uint8_t*  ba;
    const uint16_t* addr;
    const uint8_t*  dqm;
    const uint16_t* dq_out;
    const uint16_t* dq_en;
    uint16_t*       dq_in;
};

// ============================================================================
// Device figures
// ============================================================================

// Assumed figures of a common -7 speed-class part run at 100 MHz. They are
// not taken from a named data sheet and are marked as assumed wherever they
// are quoted.
//
// The zero-delay cell models leave out every path delay, so the read return
// (SDRAM_CLK output cell and trace, then DQ trace and input cell) is added
// here to the read data window, in clock_delay_ns. The environment variable
// TB_SDRAM_READ_RETURN_NS overrides it. The setup and hold of the DQ input
// registers, with the clock skew, narrow the window on each side, so an
// ideal register in the simulation fails exactly where the real one would.
struct SdramTiming {
    double tck_min_ns       = 7.5;
    double trcd_ns          = 15.0;
    double trp_ns           = 15.0;
    double trc_ns           = 60.0;
    double tras_ns          = 37.0;
    double tras_max_ns      = 120000.0;
    double twr_ns           = 14.0;
    double trfc_ns          = 66.0;
    double trrd_ns          = 14.0;
    int    tmrd_clocks      = 2;
    double tac_cl2_ns       = 6.0;
    double tac_cl3_ns       = 5.4;
    double toh_ns           = 2.7;
    double clock_delay_ns   = 3.7;
    double capture_setup_ns = 0.62;
    double capture_hold_ns  = 0.56;
    double init_wait_us     = 100.0;
    double refresh_us       = 64000.0 / 8192.0;
    int    refresh_slack    = 8;
};

// ============================================================================
// Board faults
// ============================================================================

// A fault acts on the pins between the controller and the device. A stuck
// line holds its level for both sides, and a short joins two lines as a
// wired AND unless the text ends in ":or". An open bank line leaves the
// device input low, the level the self-test analysis assumes for it.
// Address pins are numbered 0 to 12 for A0 to A12 and 13, 14 for BA0, BA1.
struct SdramFault {
    enum Kind { none, dq_stuck0, dq_stuck1, dq_short, addr_stuck0, addr_stuck1, addr_short, bank_open };

    Kind kind     = none;
    int  first    = -1;
    int  second   = -1;
    bool wired_or = false;

    static SdramFault parse(const std::string& text);
    static std::string pin_name(int pin);

    std::string describe() const;
    uint16_t    apply_dq(uint16_t value) const;
    uint16_t    apply_address(uint16_t bus) const;
};

// ============================================================================
// Model
// ============================================================================

class SdramModel : public Agent {
public:
    static constexpr int BANKS   = 4;
    static constexpr int ROWS    = 8192;
    static constexpr int COLUMNS = 512;

    SdramModel(const SdramPins& pins, Random& random, SdramTiming timing = {});

    Time next_time() const override;
    void drive(Time now) override;
    void observe(Time now) override;

    // Backdoor access by 24-bit word address {bank, row, column}
    bool     peek(uint32_t address, uint16_t& value) const;
    void     poke(uint32_t address, uint16_t value);

    bool     initialised() const { return init_state_ == InitState::ready; }
    int      cas_latency() const { return cas_latency_; }
    int      burst_length() const { return burst_length_; }
    uint64_t commands(const char* name) const;
    uint64_t uninitialised_reads() const { return uninitialised_reads_; }
    uint64_t open_bank_activates() const { return open_bank_activates_; }
    uint64_t mode_bank_sets() const { return mode_bank_sets_; }

    void              plant(const SdramFault& fault);
    const SdramFault& fault() const { return fault_; }

    Checker  check{"sdram"};

private:
    enum class InitState { power_up, wait_precharge, wait_refresh, ready };
    enum class BankState { idle, active, closing };

    struct Bank {
        BankState state           = BankState::idle;
        int       row             = 0;
        Time      activated       = 0;
        Time      precharged      = 0;
        Time      last_write_data = 0;
        bool      ever_activated  = false;
        bool      ever_precharged = false;
        uint64_t  closing_edge    = 0;
        bool      closing_is_write = false;
    };

    struct Beat {
        uint64_t edge;
        int      bank;
        int      row;
        int      column;
        bool     write;
    };

    struct Snapshot {
        uint8_t  clk, cke, cs_n, ras_n, cas_n, we_n, ba, dqm;
        uint16_t addr, dq_out, dq_en;
    };

    Snapshot sample() const;
    void     set_dq_in(uint16_t value);
    void     rising_edge(Time now, const Snapshot& pins);
    void     decode(Time now, const Snapshot& pins);
    void     start_burst(Time now, const Snapshot& pins, bool write);
    void     process_beats(Time now, const Snapshot& pins);
    void     write_beat(Time now, const Snapshot& pins, const Beat& beat);
    void     truncate(int bank, uint64_t from_edge, bool reads, bool writes);
    void     update_closing(Time now);
    void     check_refresh(Time now);
    void     require(bool ok, const char* kind, Time now, const char* command, int bank);
    uint32_t column_of(int start, int index) const;
    uint16_t read_word(int bank, int row, int column);

    SdramPins        pins_;
    Random&          random_;
    SdramTiming      timing_;

    Snapshot  previous_{};
    bool      have_previous_ = false;
    uint64_t  edge_count_    = 0;
    Time      last_edge_     = 0;
    Time      first_edge_    = NEVER;
    bool      cke_registered_ = false;

    InitState init_state_     = InitState::power_up;
    int       init_refreshes_ = 0;
    int       cas_latency_    = 0;
    int       burst_length_   = 1;
    bool      interleaved_    = false;
    bool      single_write_   = false;

    Bank      banks_[BANKS];
    Time      last_activate_    = 0;
    bool      any_activate_     = false;
    Time      last_refresh_     = 0;
    bool      any_refresh_      = false;
    uint64_t  mode_set_edge_    = 0;
    bool      any_mode_set_     = false;
    Time      refresh_origin_   = 0;
    bool      refresh_running_  = false;
    int64_t   refreshes_done_   = 0;
    bool      refresh_overdue_  = false;
    Time      cke_low_since_    = NEVER;
    bool      recovering_       = false;

    std::deque<Beat>  beats_;
    std::deque<std::pair<uint64_t, bool>> read_mask_;

    // Output drive schedule on DQ
    struct DriveEvent {
        Time     time;
        bool     drive;
        uint16_t value;
    };
    std::deque<DriveEvent> drive_events_;
    bool                   driving_ = false;

    std::unordered_map<uint32_t, uint16_t> storage_;
    std::map<std::string, uint64_t>        command_counts_;
    uint64_t                               uninitialised_reads_ = 0;
    uint64_t                               open_bank_activates_ = 0;
    uint64_t                               mode_bank_sets_      = 0;

    SdramFault fault_;
};
