// ============================================================================
// tb_sdram_selftest.cpp   SDRAM self-test against board faults
// ============================================================================

#include "Vtb_sdram_selftest.h"
#include "verilated.h"

#include "sdram_model.h"
#include "video_receiver.h"

#include <algorithm>
#include <cmath>
#include <cstring>
#include <functional>
#include <memory>
#include <stdexcept>
#include <vector>

namespace {

int         failures = 0;
std::string planted;

bool expect(bool ok, const std::string& what)
{
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", what.c_str());
    if (!ok) ++failures;
    return ok;
}

bool plant(const char* name) { return planted == name; }

// ============================================================================
// Result word
// ============================================================================

struct Results {
    unsigned state          = 0;
    unsigned phase          = 0;
    bool     data_failed    = false;
    bool     address_failed = false;
    bool     array_failed   = false;
    bool     passed         = false;
    bool     aborted        = false;
    bool     start_refused  = false;
    bool     frame_refused  = false;
    uint32_t fail_address   = 0;
    unsigned fail_phase     = 0;
    bool     differed       = false;
    uint16_t fail_expected  = 0;
    uint16_t fail_read      = 0;
    uint16_t data_lines     = 0;
    uint32_t address_lines  = 0;
    uint32_t errors         = 0;

    bool raw_zero = true;

    bool same_verdict(const Results& other) const
    {
        return state == other.state && phase == other.phase && data_failed == other.data_failed &&
               address_failed == other.address_failed && array_failed == other.array_failed &&
               passed == other.passed && aborted == other.aborted && fail_address == other.fail_address &&
               fail_phase == other.fail_phase && differed == other.differed &&
               fail_expected == other.fail_expected && fail_read == other.fail_read &&
               data_lines == other.data_lines && address_lines == other.address_lines && errors == other.errors;
    }

    // Every field that a start or a memory reset clears
    bool cleared() const
    {
        return phase == 0 && !data_failed && !address_failed && !array_failed && !passed && !aborted &&
               !start_refused && fail_address == 0 && fail_phase == 0 && !differed && fail_expected == 0 &&
               fail_read == 0 && data_lines == 0 && address_lines == 0 && errors == 0;
    }

    std::string text() const
    {
        char line[320];
        std::snprintf(line, sizeof line,
                      "state %u phase %u failed %d%d%d passed %d aborted %d refused %d%d first %d:%06X ph %u "
                      "exp %04X read %04X DQ %04X A %06X errors %u",
                      state, phase, data_failed, address_failed, array_failed, passed, aborted, start_refused,
                      frame_refused, differed, fail_address, fail_phase, fail_expected, fail_read, data_lines,
                      address_lines, errors);
        return line;
    }
};

uint64_t field(const uint32_t* words, int low, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= static_cast<uint64_t>((words[(low + bit) / 32] >> ((low + bit) % 32)) & 1) << bit;
    return value;
}

Results decode(const uint32_t* words)
{
    Results r;
    r.state          = field(words, 0, 2);
    r.phase          = field(words, 2, 2);
    r.data_failed    = field(words, 4, 1);
    r.address_failed = field(words, 5, 1);
    r.array_failed   = field(words, 6, 1);
    r.passed         = field(words, 7, 1);
    r.aborted        = field(words, 8, 1);
    r.start_refused  = field(words, 9, 1);
    r.frame_refused  = field(words, 10, 1);
    r.fail_address   = field(words, 11, 24);
    r.fail_phase     = field(words, 35, 2);
    r.differed       = field(words, 37, 1);
    r.fail_expected  = field(words, 38, 16);
    r.fail_read      = field(words, 54, 16);
    r.data_lines     = field(words, 70, 16);
    r.address_lines  = static_cast<uint32_t>(field(words, 86, 21) << 3);
    r.errors         = field(words, 107, 32);
    for (int index = 0; index < 5; ++index)
        if (words[index] & (index == 4 ? 0x7FFu : 0xFFFFFFFFu)) r.raw_zero = false;
    return r;
}

// ============================================================================
// Reference of the test on a faulty board
// ============================================================================

// Word address bits named by a fault on one pin, as the self-test maps them
uint32_t named_bits(int pin)
{
    if (pin >= 13) return 1u << (22 + pin - 13);
    if (pin >= 3 && pin <= 8) return (1u << pin) | (1u << (9 + pin));
    return 1u << (9 + pin);
}

struct Naming {
    bool     address = false;
    uint32_t lines   = 0;
};

Naming naming(const SdramFault& fault)
{
    Naming named;
    switch (fault.kind) {
    case SdramFault::dq_stuck0:
    case SdramFault::dq_stuck1:   named.lines = 1u << fault.first; break;
    case SdramFault::dq_short:    named.lines = (1u << fault.first) | (1u << fault.second); break;
    case SdramFault::addr_stuck0:
    case SdramFault::addr_stuck1:
    case SdramFault::bank_open:   named = {true, named_bits(fault.first)}; break;
    case SdramFault::addr_short:  named = {true, named_bits(fault.first) | named_bits(fault.second)}; break;
    default:                      break;
    }
    return named;
}

struct Reference {
    Results results;
    bool    predictable  = true;
    bool    mode_in_bank = false;
};

// Runs the four phases on a word array addressed as the faulty pins reach
// it. The engine's column commands carry only A3 to A8, so a burst lands
// where the faulty bus puts its ACTIVE and its READ or WRITE.
Reference reference(const SdramFault& fault, int stride)
{
    Reference outcome;
    Results&  r = outcome.results;

    uint16_t mode = fault.apply_address(0x0023);
    outcome.mode_in_bank = (mode >> 13) != 0;
    if ((mode & 0x3FF) != 0x0023 && (mode & 0x3FF) != 0x002B) outcome.predictable = false;
    bool interleaved = mode & 0x8;

    std::vector<uint32_t> memory(1u << 24, 0);
    auto location = [&](uint32_t address, int beat) -> uint32_t {
        uint32_t bank = address >> 22, row = (address >> 9) & 0x1FFF, column = address & 0x1F8;
        uint16_t active = fault.apply_address(static_cast<uint16_t>((bank << 13) | row));
        uint16_t access = fault.apply_address(static_cast<uint16_t>((bank << 13) | column));
        if ((active >> 13) != (access >> 13) || (access & 0x400)) outcome.predictable = false;
        uint32_t start = access & 0x1FF;
        uint32_t low   = interleaved ? ((start ^ beat) & 7) : ((start + beat) & 7);
        return (static_cast<uint32_t>(active >> 13) << 22) | (static_cast<uint32_t>(active & 0x1FFF) << 9) |
               (start & ~7u) | low;
    };

    auto write = [&](uint32_t base, const std::function<uint16_t(uint32_t)>& word) {
        for (int beat = 0; beat < 8; ++beat)
            memory[location(base, beat)] = 0x10000u | fault.apply_dq(word(base + beat));
    };
    auto read = [&](uint32_t base, unsigned phase, const std::function<uint16_t(uint32_t)>& word) {
        bool wrong = false;
        for (int beat = 0; beat < 8; ++beat) {
            uint32_t stored = memory[location(base, beat)];
            if (!(stored & 0x10000)) outcome.predictable = false;
            uint16_t got  = fault.apply_dq(static_cast<uint16_t>(stored));
            uint16_t want = word(base + beat);
            if (got == want) continue;
            wrong = true;
            if (!r.differed) {
                r.differed      = true;
                r.fail_address  = base + beat;
                r.fail_phase    = phase;
                r.fail_expected = want;
                r.fail_read     = got;
            }
            if (r.errors != UINT32_MAX) ++r.errors;
            if (phase == 0) r.data_lines |= got ^ want;
            if (phase == 0) r.data_failed = true;
            if (phase == 1) r.address_failed = true;
            if (phase >= 2) r.array_failed = true;
        }
        return wrong;
    };

    // Phase 0, data lines, four bursts at word 0, each read back in turn
    for (uint32_t burst = 0; burst < 4; ++burst) {
        auto walking = [burst](uint32_t a) -> uint16_t {
            uint32_t n = 8 * burst + (a & 7);
            return n < 16 ? static_cast<uint16_t>(1u << n) : static_cast<uint16_t>(~(1u << (n - 16)));
        };
        write(0, walking);
        read(0, 0, walking);
    }

    // Phase 1, address lines, two rounds with the base written last
    for (int round = 0; round < 2; ++round) {
        uint16_t tag = round == 0 ? 0xA000 : 0x5000;
        auto pattern = [tag](uint32_t a) -> uint16_t {
            uint32_t burst = a & ~7u;
            int i = 0;
            while (i < 24 && burst != 0 && (1u << i) != burst) ++i;
            return static_cast<uint16_t>(tag + 16 * (burst == 0 ? 0 : i) + (a & 7));
        };
        for (int step = 3; step <= 23; ++step) {
            int i = round == 0 ? step : 26 - step;
            write(1u << i, pattern);
        }
        write(0, pattern);
        read(0, 1, pattern);
        for (int i = 3; i <= 23; ++i)
            if (read(1u << i, 1, pattern)) r.address_lines |= 1u << i;
    }

    // Phases 2 and 3, array pattern and inverse
    auto array = [](uint32_t a) -> uint16_t { return static_cast<uint16_t>(a ^ (a >> 8)); };
    auto inverse = [&](uint32_t a) -> uint16_t { return static_cast<uint16_t>(~array(a)); };
    uint32_t step = 8u << stride;
    for (unsigned phase = 2; phase <= 3; ++phase) {
        const std::function<uint16_t(uint32_t)> word = phase == 2 ? std::function<uint16_t(uint32_t)>(array)
                                                                  : std::function<uint16_t(uint32_t)>(inverse);
        for (uint32_t base = 0; base < (1u << 24); base += step) write(base, word);
        for (uint32_t base = 0; base < (1u << 24); base += step) read(base, phase, word);
    }

    r.state  = 3;
    r.phase  = 3;
    r.passed = !r.data_failed && !r.address_failed && !r.array_failed;
    return outcome;
}

// Whole-array cycles of the specification's table, by stride
uint64_t table_cycles(int stride)
{
    switch (stride) {
    case 0:  return 68727889;
    case 3:  return 9114966;
    case 6:  return 1663351;
    default: return 0;
    }
}

// ============================================================================
// Bench: controller, I/O cells and the SDRAM model
// ============================================================================

constexpr Time MEM_HALF   = fs_from_ns(5.0);
constexpr Time SDRAM_LAG  = fs_from_ns(6.25);
constexpr int  INIT_LIMIT = 40000;

struct Frame {
    std::vector<uint8_t> bytes;
    bool                 closed = false;
};

class Bench {
public:
    explicit Bench(uint64_t seed = 1)
        : random_(seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        top_     = std::make_unique<Vtb_sdram_selftest>(context_.get(), "tb_sdram_selftest");
        SdramPins pins{&top_->SDRAM_CLK,   &top_->SDRAM_CKE,     &top_->SDRAM_CS_N, &top_->SDRAM_RAS_N,
                       &top_->SDRAM_CAS_N, &top_->SDRAM_WE_N,    &top_->SDRAM_BA,   &top_->SDRAM_A,
                       &top_->SDRAM_DQM,   &top_->SDRAM_DQ__out, &top_->SDRAM_DQ__en, &top_->SDRAM_DQ};
        model_ = std::make_unique<SdramModel>(pins, random_);
        top_->rst_mem   = 1;
        top_->host_free = 1024;
        top_->eval();
        cycles(8);
        top_->rst_mem = 0;
    }

    SdramModel& model() { return *model_; }
    Vtb_sdram_selftest& top() { return *top_; }
    uint64_t cycle_count() const { return cycle_count_; }

    Results results() const
    {
        uint32_t words[5];
        for (int index = 0; index < 5; ++index) words[index] = top_->test_results[index];
        return decode(words);
    }

    // One clk_mem cycle, up to and including its rising edge
    void cycle()
    {
        for (;;) {
            Time next = std::min({next_mem_, next_sdram_, model_->next_time()});
            now_ = next;
            model_->drive(now_);
            bool rise = false;
            if (next_mem_ == now_) {
                top_->clk_mem = !top_->clk_mem;
                rise          = top_->clk_mem;
                next_mem_ += MEM_HALF;
            }
            if (next_sdram_ == now_) {
                top_->clk_sdram = !top_->clk_sdram;
                next_sdram_ += MEM_HALF;
            }
            top_->eval();
            model_->observe(now_);
            if (rise) break;
        }
        ++cycle_count_;
        collect();
    }

    void cycles(uint64_t count)
    {
        for (uint64_t index = 0; index < count; ++index) cycle();
    }

    void pulse(uint8_t& input)
    {
        input = 1;
        cycle();
        input = 0;
    }

    bool wait_for(const std::function<bool()>& done, uint64_t limit)
    {
        for (uint64_t index = 0; index < limit; ++index) {
            if (done()) return true;
            cycle();
        }
        return done();
    }

    bool wait_initialised() { return wait_for([&] { return top_->sdram_initialised; }, INIT_LIMIT); }

    std::vector<Frame>& frames() { return frames_; }

private:
    // Host words, low byte first, gathered into frames
    void collect()
    {
        if (!top_->host_write) return;
        uint32_t data = top_->host_data;
        if (data & 0x10000) frames_.push_back(Frame{});
        if (frames_.empty() || frames_.back().closed) return;
        frames_.back().bytes.push_back(static_cast<uint8_t>(data));
        frames_.back().bytes.push_back(static_cast<uint8_t>(data >> 8));
        if ((data & 0x30000) == 0x20000) frames_.back().closed = true;
    }

    Random                              random_;
    std::unique_ptr<VerilatedContext>   context_;
    std::unique_ptr<Vtb_sdram_selftest> top_;
    std::unique_ptr<SdramModel>         model_;
    Time                                now_         = 0;
    Time                                next_mem_    = MEM_HALF;
    Time                                next_sdram_  = MEM_HALF + SDRAM_LAG;
    uint64_t                            cycle_count_ = 0;
    std::vector<Frame>                  frames_;
};

// Start and run, timed from state 2 to state 3
struct Run {
    bool     accepted    = false;
    bool     ended       = false;
    uint64_t cycles      = 0;
    uint64_t line_cycles = 0;
    Results  results;
};

Run run_test(Bench& bench, int stride, uint64_t limit)
{
    Run run;
    bench.top().test_stride = static_cast<uint8_t>(stride);
    bench.pulse(bench.top().test_start);
    run.accepted = bench.wait_for([&] { return bench.results().state != 0; }, 100) && !bench.results().start_refused;
    if (!run.accepted) return run;
    if (!bench.wait_for([&] { return bench.results().state >= 2; }, 1000)) return run;
    // Phases 0 and 1 timed up to the first cycle of phase 2
    uint64_t begun = bench.cycle_count();
    run.ended = bench.wait_for(
        [&] {
            Results now = bench.results();
            if (run.line_cycles == 0 && now.phase >= 2) run.line_cycles = bench.cycle_count() - begun;
            return now.state == 3;
        },
        limit);
    run.cycles = bench.cycle_count() - begun;
    run.results = bench.results();
    return run;
}

// ============================================================================
// Video: frames played into the receiver at the port rate
// ============================================================================

struct VideoPlayer {
    uint8_t       pclk = 0, data = 0, fv = 0, lv = 0;
    VideoReceiver receiver{VideoPins{&pclk, &data, &fv, &lv}};
    Time          now = 0;

    void clock(int count = 1)
    {
        for (int index = 0; index < count; ++index) {
            pclk = 0; now += fs_from_ns(8); receiver.observe(now);
            pclk = 1; now += fs_from_ns(8); receiver.observe(now);
        }
    }

    void play(const std::vector<uint8_t>& bytes)
    {
        receiver.set_blanking(32, 256);
        clock(300);
        fv = 1;
        clock(32);
        for (size_t offset = 0; offset < bytes.size(); offset += VideoReceiver::LINE_BYTES) {
            lv = 1;
            for (int index = 0; index < VideoReceiver::LINE_BYTES; ++index) {
                data = offset + index < bytes.size() ? bytes[offset + index] : 0;
                clock();
            }
            lv   = 0;
            data = 0;
            clock(32);
        }
        fv = 0;
        clock(300);
    }
};

// Receiver verdict on one frame, with an optional forced line
const VideoFrame* judge(VideoPlayer& player, const std::vector<uint8_t>& bytes, const std::string& fault = "")
{
    player.receiver.set_fault(fault);
    player.play(bytes);
    return player.receiver.frames().empty() ? nullptr : &player.receiver.frames().back();
}

std::vector<uint8_t> model_test_frame(uint32_t count)
{
    std::vector<uint8_t> bytes(VideoReceiver::LINE_BYTES, 0);
    const uint32_t header[3] = {VideoReceiver::TST_TAG, count, 60};
    for (int word = 0; word < 3; ++word)
        for (int byte = 0; byte < 4; ++byte) bytes[4 * word + byte] = static_cast<uint8_t>(header[word] >> (8 * byte));
    std::vector<uint8_t> pattern = VideoReceiver::test_pattern();
    bytes.insert(bytes.end(), pattern.begin(), pattern.end());
    return bytes;
}

// ============================================================================
// Cases
// ============================================================================

void receiver_case()
{
    std::printf("---- receiver\n");
    const uint8_t first[16] = {0xFF, 0x7F, 0x00, 0x20, 0x00, 0x18, 0x00, 0x0A,
                               0x80, 0x07, 0x20, 0x02, 0x98, 0x01, 0xAA, 0x80};
    std::vector<uint8_t> pattern = VideoReceiver::test_pattern();
    if (plant("receiver_pattern")) pattern[645] ^= 0x10;
    expect(pattern.size() == 60u * 640 && std::memcmp(&pattern[640], first, 16) == 0,
           "PRBS-15 begins FF 7F 00 20 00 18 00 0A 80 07 20 02 98 01 AA 80");

    std::vector<uint8_t> frame = model_test_frame(0);

    VideoPlayer clean;
    const VideoFrame* seen = judge(clean, frame);
    expect(seen && seen->kind == VideoFrame::TEST && seen->test_passed && clean.receiver.check.total() == 0,
           "receiver passes a well-formed test frame");

    for (const char* fault : {"stuck0:3", "stuck1:6"}) {
        VideoPlayer forced;
        seen = judge(forced, plant("receiver_forced") ? std::vector<uint8_t>(frame) : frame,
                     plant("receiver_forced") ? "" : fault);
        uint8_t line = static_cast<uint8_t>(1u << (fault[7] - '0'));
        expect(seen && !seen->test_passed && seen->test_lines == line && forced.receiver.check.total() == 0,
               std::string("receiver fails the frame with VID_D ") + fault + " and names that line alone");
    }
}

// Board fault at a stride
void fault_case(const std::string& text, int stride)
{
    std::printf("---- fault %s, stride %d\n", text.c_str(), stride);
    SdramFault fault = SdramFault::parse(text);
    Reference  want  = reference(fault, stride);

    Bench bench;
    SdramFault board = fault;
    if (plant("fault_unknown")) board = SdramFault::parse("dq_stuck1:7");
    if (plant("violation"))     board = SdramFault::parse("addr_short:BA0:A9");
    if (!plant("fault_after_mode")) bench.model().plant(board);
    bench.top().test_mode = 1;
    expect(bench.wait_initialised(), "SDRAM initialised");
    if (plant("fault_after_mode")) {
        bench.wait_for([&] { return bench.model().initialised(); }, 100);
        bench.model().plant(board);
    }
    int run_stride = plant("timing_stride") ? stride - 1 : stride;
    Run run = run_test(bench, run_stride, 4 * table_cycles(stride) + 100000);
    expect(run.accepted && run.ended, "test accepted and ended");

    std::printf("       result    %s\n", run.results.text().c_str());
    std::printf("       reference %s%s\n", want.results.text().c_str(), want.predictable ? "" : " (not predictable)");
    std::printf("       %llu cycles from state 2 to 3, %llu of them in phases 0 and 1\n",
                static_cast<unsigned long long>(run.cycles), static_cast<unsigned long long>(run.line_cycles));

    expect(want.predictable, "fault leaves the mode word and the bank of every burst to the reference");
    expect(run.results.same_verdict(want.results) && !run.results.aborted, "results equal to the reference");

    Naming named = naming(fault);
    if (plant("naming_wrong")) named.lines ^= 1u << 3;
    if (fault.kind == SdramFault::none) {
        expect(run.results.passed && run.results.errors == 0, "healthy board passes");
    } else if (named.address) {
        char line[96];
        std::snprintf(line, sizeof line, "address mask %06X names exactly the faulty lines (%06X)",
                      run.results.address_lines, named.lines);
        expect(!run.results.passed && run.results.address_failed && run.results.address_lines == named.lines, line);
        std::snprintf(line, sizeof line, "data-line phase passed, data mask %04X empty", run.results.data_lines);
        expect(!run.results.data_failed && run.results.data_lines == 0, line);
    } else {
        expect(!run.results.passed && run.results.data_failed, "data-line phase failed");
        char line[96];
        std::snprintf(line, sizeof line, "data mask %04X names exactly the faulty lines (%04X)",
                      run.results.data_lines, named.lines);
        expect(run.results.data_lines == named.lines, line);
    }

    // A bank line held high also reaches the MODE command of the
    // initialisation, which the model counts and then loads from A0 to A12.
    bench.model().check.report();
    expect(bench.model().open_bank_activates() == 0, "no ACTIVE to an open bank");
    if (want.mode_in_bank) {
        expect(bench.model().mode_bank_sets() == 1 && bench.model().check.total() == 1,
               "exactly one protocol violation counted by the SDRAM model, the MODE with a bank line high");
    } else {
        expect(bench.model().check.total() == 0, "no protocol violation counted by the SDRAM model");
    }

    uint64_t table = table_cycles(stride);
    if (table) {
        double error = (static_cast<double>(run.cycles) - table) / table;
        char   line[96];
        std::snprintf(line, sizeof line, "time %llu cycles within 1%% of %llu (%+.3f%%)",
                      static_cast<unsigned long long>(run.cycles), static_cast<unsigned long long>(table),
                      100 * error);
        expect(std::abs(error) <= 0.01, line);
    }
    if (stride == 0)
        expect(run.cycles < 69700000, "whole array below 0.697 s at 100 MHz");
}

// Commands and test frames on a healthy board
void control_case()
{
    std::printf("---- control\n");
    Bench bench;
    Vtb_sdram_selftest& top = bench.top();
    expect(bench.wait_initialised(), "SDRAM initialised");
    bench.cycles(20);

    // Start and frame request outside test mode
    top.test_mode = plant("refuse_outside") ? 1 : 0;
    top.test_stride = 6;
    bench.pulse(top.test_start);
    bench.cycles(20);
    Results r = bench.results();
    expect(r.start_refused && r.state == 0, "start outside test mode refused, state stays 0");
    if (plant("refuse_outside")) return;
    bench.pulse(top.test_frame_request);
    bench.cycles(20);
    r = bench.results();
    expect(r.frame_refused && bench.frames().empty(), "test frame request outside test mode refused");

    // Test frame in test mode
    top.test_mode = 1;
    bench.cycles(4);
    bench.pulse(top.test_frame_request);
    bool sent = bench.wait_for([&] { return !bench.frames().empty() && bench.frames().back().closed; }, 100000);
    r = bench.results();
    expect(sent && !r.frame_refused, "test frame sent in test mode, refusal flag cleared");
    VideoPlayer player;
    const VideoFrame* seen = sent ? judge(player, bench.frames().back().bytes) : nullptr;
    expect(seen && seen->kind == VideoFrame::TEST && seen->test_passed && seen->header[1] == 0 &&
               player.receiver.check.total() == 0,
           "test frame 0 passes at the receiver");
    if (sent) {
        VideoPlayer forced;
        seen = judge(forced, bench.frames().back().bytes, plant("frame_forced") ? "" : "stuck0:5");
        expect(seen && !seen->test_passed && seen->test_lines == 0x20, "same frame fails with VID_D[5] stuck at 0");
    }

    // One request waits behind a frame on its way, the next is refused
    size_t frames_before = bench.frames().size();
    bench.pulse(top.test_frame_request);
    bench.cycles(100);
    bench.pulse(top.test_frame_request);
    bench.cycles(20);
    bool waiting_accepted = !bench.results().frame_refused;
    if (!plant("third_request_skipped")) bench.pulse(top.test_frame_request);
    bench.cycles(20);
    expect(waiting_accepted && bench.results().frame_refused,
           "second request waits, a third while it waits is refused");
    sent = bench.wait_for([&] { return bench.frames().size() == frames_before + 2 && bench.frames().back().closed; },
                          200000);
    bench.cycles(100);
    bool counts_right = sent && bench.frames().size() == frames_before + 2;
    for (size_t index = frames_before; counts_right && index < bench.frames().size(); ++index) {
        VideoPlayer next;
        seen = judge(next, bench.frames()[index].bytes);
        counts_right = seen && seen->test_passed && seen->header[1] == index;
    }
    expect(counts_right, "exactly the two accepted frames sent, counts 1 and 2, both pass");

    // Accepted start, then a second start while running
    frames_before = bench.frames().size();
    top.test_stride = 6;
    if (!plant("start_skipped")) bench.pulse(top.test_start);
    bool left_zero = bench.wait_for([&] { return bench.results().state != 0; }, 100);
    expect(left_zero && !bench.results().start_refused, "accepted start leaves state 0 within 100 cycles");
    bench.wait_for([&] { return bench.results().state == 2; }, 1000);
    bench.cycles(5000);
    if (!plant("running_start_skipped")) bench.pulse(top.test_start);
    bench.cycles(20);
    r = bench.results();
    expect(r.start_refused && r.state == 2, "start while running refused, the test goes on");

    // Test frame while the test runs
    if (!plant("running_frame_skipped")) bench.pulse(top.test_frame_request);
    sent = bench.wait_for([&] { return bench.frames().size() > frames_before && bench.frames().back().closed; },
                          100000);
    expect(sent && bench.results().state == 2, "test frame sent while the test runs");
    if (sent) {
        VideoPlayer second;
        seen = judge(second, bench.frames().back().bytes);
        expect(seen && seen->test_passed && seen->header[1] == 3, "test frame 3 passes, count 3");
    }

    // Leaving test mode aborts after the burst in progress
    if (!plant("abort_kept")) top.test_mode = 0;
    bool ended = bench.wait_for([&] { return bench.results().state == 3; }, 64);
    r = bench.results();
    expect(ended && r.aborted && !r.passed, "leaving test mode ends the test within 64 cycles, aborted");
    if (plant("abort_kept")) return;

    // Start outside test mode keeps the results
    if (plant("start_in_test_mode")) top.test_mode = 1;
    bench.pulse(top.test_start);
    bench.cycles(20);
    r = bench.results();
    expect(r.start_refused && r.state == 3 && r.aborted, "start after the abort outside test mode refused, results kept");

    // A failing run, then a start that clears it
    top.test_mode = 1;
    bench.cycles(4);
    if (!plant("dq9_missing")) bench.model().plant(SdramFault::parse("dq_stuck1:9"));
    Run run = run_test(bench, 6, 2 * table_cycles(6));
    expect(run.ended && run.results.data_failed && run.results.errors > 0, "run with DQ9 stuck at 1 fails");
    if (!plant("repair_skipped")) bench.model().plant(SdramFault{});
    top.test_stride = 6;
    if (plant("clear_by_start")) {
        r = bench.results();
    } else {
        bench.pulse(top.test_start);
        bench.wait_for([&] { return bench.results().state != 3; }, 100);
        r = bench.results();
    }
    expect((r.state == 1 || r.state == 2) && r.cleared(), "accepted start clears every result field: " + r.text());
    run.ended  = bench.wait_for([&] { return bench.results().state == 3; }, 2 * table_cycles(6));
    run.results = bench.results();
    expect(run.ended && run.results.passed && run.results.errors == 0, "next run on the repaired board passes");

    // Memory reset in a running test clears the results and the frame count
    bench.pulse(top.test_start);
    bench.wait_for([&] { return bench.results().state == 2; }, 1000);
    bench.cycles(20000);
    if (!plant("no_reset")) top.rst_mem = 1;
    bench.cycles(3);
    bool zero_in_reset = bench.results().raw_zero;
    bench.cycles(17);
    top.rst_mem = 0;
    bench.cycles(2);
    expect(zero_in_reset && bench.results().raw_zero, "results read 0 in and after a memory reset in a running test");

    // After the reset a start waits for the initialisation
    if (!plant("reset_start_skipped")) bench.pulse(top.test_start);
    bench.cycles(20);
    r = bench.results();
    expect(r.state == 1 && !top.sdram_initialised, "start after the reset waits in state 1 for the initialisation");
    if (!plant("waiting_start_skipped")) bench.pulse(top.test_start);
    bench.cycles(20);
    r = bench.results();
    expect(r.start_refused && r.state == 1, "start while waiting refused");
    size_t frames_after_reset = bench.frames().size();
    bench.pulse(top.test_frame_request);
    sent = bench.wait_for([&] { return bench.frames().size() > frames_after_reset && bench.frames().back().closed; },
                          100000);
    if (sent) {
        VideoPlayer third;
        seen = judge(third, bench.frames().back().bytes);
        expect(seen && seen->test_passed && seen->header[1] == 0, "first test frame after the reset has count 0");
    } else {
        expect(false, "test frame sent after the memory reset");
    }
    run.ended  = bench.wait_for([&] { return bench.results().state == 3; }, 2 * table_cycles(6) + INIT_LIMIT);
    run.results = bench.results();
    expect(run.ended && run.results.passed, "test started before the initialisation passes");

    // Leaving test mode while a start waits
    top.rst_mem = 1;
    bench.cycles(20);
    top.rst_mem = 0;
    bench.pulse(top.test_start);
    bench.cycles(20);
    bool waiting = bench.results().state == 1;
    if (!plant("waiting_abort_kept")) top.test_mode = 0;
    ended = bench.wait_for([&] { return bench.results().state == 3; }, 64);
    r = bench.results();
    expect(waiting && ended && r.aborted && !r.passed, "leaving test mode ends a waiting test, aborted");

    bench.model().check.report();
    expect(bench.model().check.total() == 0 && bench.model().open_bank_activates() == 0,
           "no protocol violation counted by the SDRAM model");
}

// Fault list of the CI run. The address faults are those whose lines the
// test is specified to name.
const std::vector<std::string> CI_FAULTS = {
    "none",
    "dq_stuck0:5",       "dq_stuck1:12",      "dq_short:3:4",      "dq_short:9:14:or",
    "addr_stuck0:A7",    "addr_stuck1:A3",    "addr_stuck0:A4",    "addr_stuck1:A11",   "addr_stuck0:A12",
    "addr_short:A6:A8",  "addr_short:A9:A11:or",
    "addr_stuck0:BA0",   "addr_stuck0:BA1",   "addr_stuck1:BA0",   "addr_stuck1:BA1",
    "addr_short:BA0:BA1", "addr_short:BA0:BA1:or",
    "bank_open:0",       "bank_open:1",
};

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);

    std::vector<std::string> cases;
    int stride = 6;
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        if (option == "--stride" && index + 1 < argc) {
            stride = std::atoi(argv[++index]);
        } else if (option == "--case" && index + 1 < argc) {
            cases.push_back(argv[++index]);
        } else if (option == "--plant" && index + 1 < argc) {
            planted = argv[++index];
        } else if (option == "--list") {
            for (const std::string& name : CI_FAULTS) std::printf("%s\n", name.c_str());
            return 0;
        } else if (option.rfind("+verilator", 0) != 0) {
            std::fprintf(stderr, "unknown option %s\n", option.c_str());
            return 2;
        }
    }
    if (cases.empty()) {
        cases = {"receiver", "control"};
        cases.insert(cases.end(), CI_FAULTS.begin(), CI_FAULTS.end());
    }
    if (!planted.empty()) std::printf("NOTE   planted fault: %s\n", planted.c_str());

    try {
        for (const std::string& name : cases) {
            if (name == "receiver")     receiver_case();
            else if (name == "control") control_case();
            else                        fault_case(name, stride);
        }
    } catch (const std::exception& error) {
        std::printf("FAIL %s\n", error.what());
        ++failures;
    }

    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
