// ============================================================================
// sdram_model.cpp   SDR SDRAM model with timing checks
// ============================================================================

#include "sdram_model.h"

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <sstream>
#include <stdexcept>

namespace {

const char* const COMMAND_NAMES[8] = {
    "MODE", "REFRESH", "PRECHARGE", "ACTIVE", "WRITE", "READ", "TERMINATE", "NOP",
};

enum Command { MODE, REFRESH, PRECHARGE, ACTIVE, WRITE, READ, TERMINATE, NOP };

constexpr int ADDRESS_PINS = 15;

std::string lower(std::string text)
{
    for (char& c : text) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
    return text;
}

int dq_line(const std::string& text, const std::string& whole)
{
    if (text.empty() || text.size() > 2 || text.find_first_not_of("0123456789") != std::string::npos ||
        std::stoi(text) > 15)
        throw std::runtime_error("sdram_fault: '" + text + "' is not a DQ line 0 to 15 in '" + whole + "'");
    return std::stoi(text);
}

int address_pin(const std::string& text, const std::string& whole)
{
    std::string digits = text.size() > 2 && text.compare(0, 2, "ba") == 0 ? text.substr(2)
                         : text.size() > 1 && text[0] == 'a'              ? text.substr(1)
                                                                          : "";
    bool bank = text.compare(0, 2, "ba") == 0;
    if (digits.empty() || digits.size() > 2 || digits.find_first_not_of("0123456789") != std::string::npos ||
        std::stoi(digits) > (bank ? 1 : 12))
        throw std::runtime_error("sdram_fault: '" + text + "' is not a pin A0 to A12, BA0 or BA1 in '" + whole + "'");
    return bank ? 13 + std::stoi(digits) : std::stoi(digits);
}

}  // namespace

// ============================================================================
// Board faults
// ============================================================================

SdramFault SdramFault::parse(const std::string& text)
{
    std::string whole = lower(text);
    whole.erase(std::remove_if(whole.begin(), whole.end(), [](unsigned char c) { return std::isspace(c); }),
                whole.end());

    SdramFault fault;
    if (whole.empty() || whole == "none") return fault;

    std::vector<std::string> fields;
    std::stringstream        stream(whole);
    for (std::string field; std::getline(stream, field, ':');) fields.push_back(field);

    // Optional wiring of a short
    const std::string& kind = fields[0];
    bool               is_short = kind == "dq_short" || kind == "addr_short";
    size_t             operands = is_short ? 2 : 1;
    if (is_short && fields.size() == 4 && (fields[3] == "and" || fields[3] == "or")) {
        fault.wired_or = fields[3] == "or";
        fields.pop_back();
    }
    if (fields.size() != operands + 1)
        throw std::runtime_error("sdram_fault: wrong number of fields in '" + text + "'");

    if (kind == "dq_stuck0" || kind == "dq_stuck1") {
        fault.kind  = kind == "dq_stuck0" ? dq_stuck0 : dq_stuck1;
        fault.first = dq_line(fields[1], text);
    } else if (kind == "dq_short") {
        fault.kind   = dq_short;
        fault.first  = dq_line(fields[1], text);
        fault.second = dq_line(fields[2], text);
    } else if (kind == "addr_stuck0" || kind == "addr_stuck1") {
        fault.kind  = kind == "addr_stuck0" ? addr_stuck0 : addr_stuck1;
        fault.first = address_pin(fields[1], text);
    } else if (kind == "addr_short") {
        fault.kind   = addr_short;
        fault.first  = address_pin(fields[1], text);
        fault.second = address_pin(fields[2], text);
    } else if (kind == "bank_open") {
        fault.kind  = bank_open;
        fault.first = fields[1] == "0" || fields[1] == "ba0" ? 13 : fields[1] == "1" || fields[1] == "ba1" ? 14 : -1;
        if (fault.first < 0) throw std::runtime_error("sdram_fault: '" + fields[1] + "' is not bank line 0 or 1");
    } else {
        throw std::runtime_error("sdram_fault: unknown kind in '" + text + "'");
    }
    if (is_short && fault.first == fault.second)
        throw std::runtime_error("sdram_fault: a line shorted to itself in '" + text + "'");
    return fault;
}

std::string SdramFault::pin_name(int pin)
{
    return pin >= 13 ? "BA" + std::to_string(pin - 13) : "A" + std::to_string(pin);
}

std::string SdramFault::describe() const
{
    const char* wiring = wired_or ? "wired OR" : "wired AND";
    switch (kind) {
    case dq_stuck0:   return "DQ" + std::to_string(first) + " stuck at 0";
    case dq_stuck1:   return "DQ" + std::to_string(first) + " stuck at 1";
    case dq_short:    return "DQ" + std::to_string(first) + " and DQ" + std::to_string(second) + " shorted, " + wiring;
    case addr_stuck0: return pin_name(first) + " stuck at 0";
    case addr_stuck1: return pin_name(first) + " stuck at 1";
    case addr_short:  return pin_name(first) + " and " + pin_name(second) + " shorted, " + wiring;
    case bank_open:   return pin_name(first) + " open, read low by the device";
    default:          return "none";
    }
}

namespace {

uint32_t join_lines(uint32_t value, int first, int second, bool wired_or)
{
    uint32_t a = (value >> first) & 1, b = (value >> second) & 1;
    uint32_t level = wired_or ? (a | b) : (a & b);
    value &= ~((1u << first) | (1u << second));
    return value | (level << first) | (level << second);
}

}  // namespace

uint16_t SdramFault::apply_dq(uint16_t value) const
{
    switch (kind) {
    case dq_stuck0: return static_cast<uint16_t>(value & ~(1u << first));
    case dq_stuck1: return static_cast<uint16_t>(value | (1u << first));
    case dq_short:  return static_cast<uint16_t>(join_lines(value, first, second, wired_or));
    default:        return value;
    }
}

uint16_t SdramFault::apply_address(uint16_t bus) const
{
    switch (kind) {
    case addr_stuck0:
    case bank_open:   return static_cast<uint16_t>(bus & ~(1u << first));
    case addr_stuck1: return static_cast<uint16_t>(bus | (1u << first));
    case addr_short:  return static_cast<uint16_t>(join_lines(bus, first, second, wired_or));
    default:          return bus;
    }
}

// ============================================================================
// Construction
// ============================================================================

SdramModel::SdramModel(const SdramPins& pins, Random& random, SdramTiming timing)
    : pins_(pins), random_(random), timing_(timing)
{
    // Read return from the environment, for sweeps without a case setting
    if (const char* text = std::getenv("TB_SDRAM_READ_RETURN_NS")) {
        char*  end   = nullptr;
        double value = std::strtod(text, &end);
        if (end == text || *end != '\0' || !(value >= 0.0 && value <= 20.0))
            throw std::runtime_error(std::string("TB_SDRAM_READ_RETURN_NS is not a delay in ns: ") + text);
        timing_.clock_delay_ns = value;
    }
    std::printf("NOTE   sdram  read return %.3f ns, capture setup %.3f ns, hold %.3f ns\n",
                timing_.clock_delay_ns, timing_.capture_setup_ns, timing_.capture_hold_ns);
}

void SdramModel::plant(const SdramFault& fault)
{
    fault_ = fault;
    if (fault_.kind != SdramFault::none) {
        std::printf("NOTE   sdram  board fault: %s\n", fault_.describe().c_str());
        set_dq_in(*pins_.dq_in);
    }
}

void SdramModel::set_dq_in(uint16_t value) { *pins_.dq_in = fault_.apply_dq(value); }

uint64_t SdramModel::commands(const char* name) const
{
    auto found = command_counts_.find(name);
    return found == command_counts_.end() ? 0 : found->second;
}

SdramModel::Snapshot SdramModel::sample() const
{
    Snapshot s;
    s.clk    = *pins_.clk;
    s.cke    = *pins_.cke;
    s.cs_n   = *pins_.cs_n;
    s.ras_n  = *pins_.ras_n;
    s.cas_n  = *pins_.cas_n;
    s.we_n   = *pins_.we_n;
    s.ba     = *pins_.ba;
    s.addr   = *pins_.addr;
    s.dqm    = *pins_.dqm;
    s.dq_out = *pins_.dq_out;
    s.dq_en  = *pins_.dq_en;

    // The device sees the board, the controller its own drivers
    if (fault_.kind != SdramFault::none) {
        uint16_t bus = fault_.apply_address(static_cast<uint16_t>((s.addr & 0x1FFF) | ((s.ba & 3) << 13)));
        s.addr   = bus & 0x1FFF;
        s.ba     = static_cast<uint8_t>((bus >> 13) & 3);
        s.dq_out = fault_.apply_dq(s.dq_out);
    }
    return s;
}

// ============================================================================
// Scheduler interface
// ============================================================================

Time SdramModel::next_time() const
{
    return drive_events_.empty() ? NEVER : drive_events_.front().time;
}

void SdramModel::drive(Time now)
{
    while (!drive_events_.empty() && drive_events_.front().time <= now) {
        const DriveEvent& event = drive_events_.front();
        driving_ = event.drive;
        set_dq_in(event.value);
        drive_events_.pop_front();
    }
}

void SdramModel::observe(Time now)
{
    Snapshot current = sample();

    // Contention between device and controller drivers
    if (driving_ && current.dq_en != 0)
        check.fail("DQ bus contention", now, "controller drives DQ during read data");

    // Pins are taken from before the edge, as the device registers them
    if (have_previous_ && !previous_.clk && current.clk)
        rising_edge(now, previous_);

    previous_      = current;
    have_previous_ = true;
}

// ============================================================================
// Clock edge
// ============================================================================

void SdramModel::rising_edge(Time now, const Snapshot& pins)
{
    if (first_edge_ == NEVER)
        first_edge_ = now;
    else if (now - last_edge_ < fs_from_ns(timing_.tck_min_ns))
        check.fail("tCK", now, "clock period " + std::to_string(ns_from_fs(now - last_edge_)) + " ns");
    last_edge_ = now;

    // CKE registered low at the last edge freezes the internal clock
    bool active_edge = cke_registered_;
    cke_registered_  = pins.cke;

    // A memory reset holds CKE low without refresh. After a low period longer
    // than the refresh allowance the contents are lost, and only a new
    // initialisation may follow.
    Time allowance = fs_from_us(timing_.refresh_us * (timing_.refresh_slack + 1));
    if (!pins.cke && cke_low_since_ == NEVER) cke_low_since_ = now;
    if (pins.cke && cke_low_since_ != NEVER) {
        if (refresh_running_ && now - cke_low_since_ > allowance) recovering_ = true;
        cke_low_since_ = NEVER;
    }
    if (!active_edge) {
        check_refresh(now);
        return;
    }

    ++edge_count_;
    update_closing(now);
    check_refresh(now);

    // DQM masks read data two clocks later
    read_mask_.push_back({edge_count_ + 2, pins.dqm != 0});
    while (read_mask_.size() > 4) read_mask_.pop_front();

    process_beats(now, pins);

    if (!pins.cs_n) decode(now, pins);
}

void SdramModel::update_closing(Time now)
{
    for (Bank& bank : banks_) {
        if (bank.state != BankState::closing || edge_count_ < bank.closing_edge) continue;
        bank.state = BankState::idle;
        bank.precharged = bank.closing_is_write
                              ? now + fs_from_ns(timing_.twr_ns)
                              : std::max(now, bank.activated + fs_from_ns(timing_.tras_ns));
        bank.ever_precharged = true;
    }
}

void SdramModel::check_refresh(Time now)
{
    if (!refresh_running_ || recovering_ || cke_low_since_ != NEVER) return;

    int64_t due = static_cast<int64_t>((now - refresh_origin_) / fs_from_us(timing_.refresh_us));
    if (refreshes_done_ > due + timing_.refresh_slack) refreshes_done_ = due + timing_.refresh_slack;

    bool overdue = due - refreshes_done_ > timing_.refresh_slack;
    if (overdue && !refresh_overdue_)
        check.fail("refresh interval", now,
                   std::to_string(due - refreshes_done_) + " refreshes outstanding");
    refresh_overdue_ = overdue;
}

// ============================================================================
// Data beats
// ============================================================================

uint32_t SdramModel::column_of(int start, int index) const
{
    if (burst_length_ >= COLUMNS) return (start + index) % COLUMNS;
    int mask = burst_length_ - 1;
    int low  = interleaved_ ? ((start ^ index) & mask) : ((start + index) & mask);
    return (start & ~mask) | low;
}

uint16_t SdramModel::read_word(int bank, int row, int column)
{
    uint32_t key   = (bank << 22) | (row << 9) | column;
    auto     found = storage_.find(key);
    if (found != storage_.end()) return found->second;
    ++uninitialised_reads_;
    return static_cast<uint16_t>(random_.bits(16));
}

void SdramModel::write_beat(Time now, const Snapshot& pins, const Beat& beat)
{
    // Write data and byte masks taken at this edge
    uint16_t keep = 0;
    if (pins.dqm & 1) keep |= 0x00FF;
    if (pins.dqm & 2) keep |= 0xFF00;
    uint16_t written = static_cast<uint16_t>(~keep);
    if ((pins.dq_en & written) != written)
        check.fail("write data not driven", now, "DQ enable " + std::to_string(pins.dq_en));

    uint32_t key = (beat.bank << 22) | (beat.row << 9) | beat.column;
    auto     found = storage_.find(key);
    uint16_t old   = found == storage_.end() ? 0 : found->second;
    if (written) storage_[key] = static_cast<uint16_t>((old & keep) | (pins.dq_out & written));
    banks_[beat.bank].last_write_data = now;
}

void SdramModel::process_beats(Time now, const Snapshot& pins)
{
    bool drove_this_edge = false;
    bool drive_next_edge = false;
    uint16_t next_value  = 0;
    uint16_t next_mask   = 0xFFFF;

    for (auto beat = beats_.begin(); beat != beats_.end();) {
        if (beat->write && beat->edge == edge_count_) {
            write_beat(now, pins, *beat);
            beat = beats_.erase(beat);
            continue;
        }
        if (!beat->write && beat->edge == edge_count_) {
            drove_this_edge = true;
            beat = beats_.erase(beat);
            continue;
        }
        if (!beat->write && beat->edge == edge_count_ + 1) {
            drive_next_edge = true;
            next_value = read_word(beat->bank, beat->row, beat->column);
            for (const auto& [edge, masked] : read_mask_)
                if (edge == beat->edge && masked) next_mask = 0;
        }
        ++beat;
    }

    // Output window as the input registers need it: old data held for tOH
    // less the register hold, new data valid after tAC plus the register setup
    double tac   = cas_latency_ == 3 ? timing_.tac_cl3_ns : timing_.tac_cl2_ns;
    double until = std::max(0.0, timing_.clock_delay_ns + timing_.toh_ns - timing_.capture_hold_ns);
    double from  = timing_.clock_delay_ns + tac + timing_.capture_setup_ns;
    if (drove_this_edge || drive_next_edge)
        drive_events_.push_back({now + fs_from_ns(until), false, static_cast<uint16_t>(random_.bits(16))});
    if (drive_next_edge && next_mask)
        drive_events_.push_back({now + fs_from_ns(from), true, next_value});
}

void SdramModel::truncate(int bank, uint64_t from_edge, bool reads, bool writes)
{
    for (auto beat = beats_.begin(); beat != beats_.end();) {
        bool match = (bank < 0 || beat->bank == bank) && beat->edge >= from_edge &&
                     ((beat->write && writes) || (!beat->write && reads));
        beat = match ? beats_.erase(beat) : beat + 1;
    }
}

// ============================================================================
// Command decode
// ============================================================================

void SdramModel::require(bool ok, const char* kind, Time now, const char* command, int bank)
{
    if (!ok) check.fail(kind, now, std::string(command) + " bank " + std::to_string(bank));
}

void SdramModel::decode(Time now, const Snapshot& pins)
{
    int command = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
    if (command == NOP) return;

    const char* name = COMMAND_NAMES[command];
    ++command_counts_[name];
    int bank = pins.ba & 3;

    // Contents lost: PRECHARGE ALL starts a new initialisation
    bool reinitialise = false;
    if (recovering_) {
        recovering_ = false;
        if (command == PRECHARGE && (pins.addr & 0x400)) {
            reinitialise     = true;
            init_state_      = InitState::wait_refresh;
            init_refreshes_  = 0;
            refresh_running_ = false;
            storage_.clear();
        } else {
            check.fail("refresh interval", now, std::string(name) + " after CKE low without refresh");
            refresh_origin_ = now;
            refreshes_done_ = 0;
        }
    }

    // Power-up and initialisation order
    if (init_state_ == InitState::power_up) {
        if (now - first_edge_ < fs_from_us(timing_.init_wait_us)) {
            check.fail("command during power-up wait", now, name);
            return;
        }
        init_state_ = InitState::wait_precharge;
    }
    if (init_state_ == InitState::wait_precharge) {
        if (command != PRECHARGE || !(pins.addr & 0x400)) {
            check.fail("initialisation order", now, std::string(name) + " before PRECHARGE ALL");
            return;
        }
        init_state_ = InitState::wait_refresh;
    } else if (init_state_ == InitState::wait_refresh) {
        if (command == MODE && init_refreshes_ < 2) {
            check.fail("initialisation order", now, "MODE after fewer than two refreshes");
            return;
        }
        if (command == ACTIVE || command == READ || command == WRITE || command == TERMINATE) {
            check.fail("initialisation order", now, std::string(name) + " before MODE");
            return;
        }
    }

    Time     trp  = fs_from_ns(timing_.trp_ns);
    Time     trfc = fs_from_ns(timing_.trfc_ns);
    bool     mrd_ok = !any_mode_set_ || edge_count_ - mode_set_edge_ >= static_cast<uint64_t>(timing_.tmrd_clocks);
    auto     all_idle = [&]() {
        for (const Bank& b : banks_) if (b.state != BankState::idle) return false;
        return true;
    };
    auto     all_precharged = [&]() {
        for (const Bank& b : banks_) if (b.ever_precharged && now < b.precharged + trp) return false;
        return true;
    };
    auto     refresh_done = [&]() { return !any_refresh_ || now - last_refresh_ >= trfc; };

    switch (command) {
    case ACTIVE: {
        Bank& b = banks_[bank];
        if (b.state == BankState::active) ++open_bank_activates_;
        require(b.state == BankState::idle, b.state == BankState::closing ? "command to closing bank"
                                                                          : "ACTIVE to open bank",
                now, name, bank);
        require(!b.ever_precharged || now >= b.precharged + trp, "tRP", now, name, bank);
        require(!b.ever_activated || now - b.activated >= fs_from_ns(timing_.trc_ns), "tRC", now, name, bank);
        require(!any_activate_ || now - last_activate_ >= fs_from_ns(timing_.trrd_ns) ||
                    (b.ever_activated && b.activated == last_activate_),
                "tRRD", now, name, bank);
        require(refresh_done(), "tRFC", now, name, bank);
        require(mrd_ok, "tMRD", now, name, bank);
        b.state           = BankState::active;
        b.row             = pins.addr & (ROWS - 1);
        b.activated       = now;
        b.ever_activated  = true;
        b.last_write_data = 0;
        last_activate_    = now;
        any_activate_     = true;
        break;
    }

    case READ:
    case WRITE: {
        Bank& b = banks_[bank];
        if (b.state != BankState::active) {
            require(false, b.state == BankState::closing ? "command to closing bank" : "read/write to closed row",
                    now, name, bank);
            break;
        }
        require(now - b.activated >= fs_from_ns(timing_.trcd_ns), "tRCD", now, name, bank);
        require(mrd_ok, "tMRD", now, name, bank);
        start_burst(now, pins, command == WRITE);
        break;
    }

    case TERMINATE:
        truncate(-1, edge_count_ + cas_latency_, true, false);
        truncate(-1, edge_count_, false, true);
        break;

    case PRECHARGE: {
        bool all = pins.addr & 0x400;
        for (int index = 0; index < BANKS; ++index) {
            if (!all && index != bank) continue;
            Bank& b = banks_[index];
            if (b.state == BankState::closing) {
                require(false, "command to closing bank", now, name, index);
                continue;
            }
            if (b.state == BankState::active) {
                require(now - b.activated >= fs_from_ns(timing_.tras_ns), "tRAS", now, name, index);
                require(reinitialise || now - b.activated <= fs_from_ns(timing_.tras_max_ns), "tRAS max", now, name,
                        index);
                require(b.last_write_data == 0 || now - b.last_write_data >= fs_from_ns(timing_.twr_ns),
                        "tWR", now, name, index);
                truncate(index, edge_count_ + cas_latency_, true, false);
                truncate(index, edge_count_, false, true);
                b.state           = BankState::idle;
                b.precharged      = now;
                b.ever_precharged = true;
            }
        }
        break;
    }

    case REFRESH:
        if (!pins.cke) {
            check.fail("unsupported command", now, "SELF REFRESH entry");
            break;
        }
        require(all_idle(), "refresh with open bank", now, name, bank);
        require(all_precharged(), "tRP", now, name, bank);
        require(refresh_done(), "tRFC", now, name, bank);
        require(mrd_ok, "tMRD", now, name, bank);
        last_refresh_ = now;
        any_refresh_  = true;
        if (init_state_ == InitState::wait_refresh) ++init_refreshes_;
        if (refresh_running_) ++refreshes_done_;
        break;

    case MODE: {
        require(all_idle(), "mode set with open bank", now, name, bank);
        require(all_precharged(), "tRP", now, name, bank);
        require(refresh_done(), "tRFC", now, name, bank);
        require(mrd_ok, "tMRD", now, name, bank);

        int code    = pins.addr & 7;
        interleaved_ = pins.addr & 0x8;
        int latency = (pins.addr >> 4) & 7;
        if (code <= 3)                      burst_length_ = 1 << code;
        else if (code == 7 && !interleaved_) burst_length_ = COLUMNS;
        else check.fail("unsupported mode", now, "burst code " + std::to_string(code));
        if (latency == 2 || latency == 3) cas_latency_ = latency;
        else check.fail("unsupported mode", now, "CAS latency " + std::to_string(latency));
        if (pins.addr & 0x180)
            check.fail("unsupported mode", now, "reserved mode bits set");

        // BA0 and BA1 must be low here. A device may take a bank code as the
        // select of another mode register, so the command is counted, and the
        // mode word is still loaded from A0 to A12 to let a test go on.
        if (bank != 0) {
            ++mode_bank_sets_;
            check.fail("MODE with a bank line high", now, "BA " + std::to_string(bank));
        }
        single_write_  = pins.addr & 0x200;
        mode_set_edge_ = edge_count_;
        any_mode_set_  = true;

        if (init_state_ == InitState::wait_refresh) {
            init_state_      = InitState::ready;
            refresh_running_ = true;
            refresh_origin_  = now;
            refreshes_done_  = 0;
        }
        break;
    }
    }
}

void SdramModel::start_burst(Time now, const Snapshot& pins, bool write)
{
    Bank& b          = banks_[pins.ba & 3];
    int   start      = pins.addr & (COLUMNS - 1);
    bool  precharge  = pins.addr & 0x400;
    int   length     = (write && single_write_) ? 1 : burst_length_;

    // A new burst ends every burst in flight
    if (write) {
        truncate(-1, edge_count_, true, true);
    } else {
        truncate(-1, edge_count_ + cas_latency_, true, false);
        truncate(-1, edge_count_, false, true);
    }

    // Write beat 0 is taken at this same edge
    for (int index = 0; index < length; ++index) {
        uint64_t edge = edge_count_ + (write ? 0 : cas_latency_) + index;
        Beat     beat{edge, pins.ba & 3, b.row, static_cast<int>(column_of(start, index)), write};
        if (write && index == 0) write_beat(now, pins, beat);
        else                     beats_.push_back(beat);
    }
    std::sort(beats_.begin(), beats_.end(), [](const Beat& x, const Beat& y) { return x.edge < y.edge; });

    if (precharge) {
        b.state            = BankState::closing;
        b.closing_is_write = write;
        b.closing_edge     = edge_count_ + (write ? length - 1 : length);
    }

}

// ============================================================================
// Backdoor
// ============================================================================

bool SdramModel::peek(uint32_t address, uint16_t& value) const
{
    auto found = storage_.find(address & 0xFFFFFF);
    if (found == storage_.end()) return false;
    value = found->second;
    return true;
}

void SdramModel::poke(uint32_t address, uint16_t value) { storage_[address & 0xFFFFFF] = value; }
