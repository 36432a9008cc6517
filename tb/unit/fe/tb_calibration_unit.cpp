// ============================================================================
// tb_calibration_unit.cpp   Calibration unit against the model's weighting
// ============================================================================

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vcalibration_unit.h"
#include "Vcalibration_unit___024root.h"
#include "verilated.h"

#include "acam/front_end.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr int kUnits        = 4;
constexpr int kSampleCycles = 384;
constexpr int kRingCycle    = 69;     // channel c, band b in 69 + 16c + 2b
constexpr int kWrittenCycle = 311;
constexpr int kCopyCycle    = 2;      // first copy cycle of a map-start sample
constexpr int kWrittenDelay = 22;

// Calibrated write of unit u, band b, counted from the front end's write
int write_delay(int unit, int band) { return 10 + 2 * unit + 6 * band; }

int failures = 0;

// Field of a wide Verilator port
template <typename Wide>
uint32_t field(const Wide& wide, int low, int width)
{
    uint32_t value = 0;
    for (int k = 0; k < width; ++k)
        value |= ((wide[(low + k) / 32] >> ((low + k) % 32)) & 1u) << k;
    return value;
}

template <typename Wide>
void set_field(Wide& wide, int low, int width, uint32_t value)
{
    for (int k = 0; k < width; ++k) {
        uint32_t bit = 1u << ((low + k) % 32);
        uint32_t& word = wide[(low + k) / 32];
        word = ((value >> k) & 1u) ? (word | bit) : (word & ~bit);
    }
}

void fail(const std::string& text)
{
    if (failures < 20)
        std::printf("FAIL: %s\n", text.c_str());
    ++failures;
}

// ============================================================================
// Weight tables
// ============================================================================

struct Weight {
    int32_t real;
    int32_t imag;
};

using Table = std::array<std::array<Weight, 2>, acam::kMics>;

Table unity_table()
{
    Table table;
    for (auto& mic : table)
        for (auto& weight : mic)
            weight = {acam::kUnityWeight, 0};
    return table;
}

// Full-range parts, with the corner weights of the specification on fixed
// microphones and bands
Table corner_table(std::mt19937& random)
{
    std::uniform_int_distribution<int32_t> part(-131072, 131071);
    Table table;
    for (auto& mic : table)
        for (auto& weight : mic)
            weight = {part(random), part(random)};
    table[5][0]  = {131071, 0};
    table[6][1]  = {-131072, -131072};
    table[7][0]  = {16384, 0};
    table[8][1]  = {0, 16384};
    table[9][0]  = {-16384, 16384};
    table[10][1] = {acam::kUnityWeight, 0};
    table[11][0] = {131071, 131071};
    table[12][1] = {-131072, 131071};
    table[13][0] = {0, 0};
    table[21][1] = {131071, -131072};
    table[37][0] = {-131072, 0};
    table[63][1] = {16384, -16384};
    return table;
}

// Gains up to about 1.4 at any phase, half the weights left at unity
Table moderate_table(std::mt19937& random)
{
    std::uniform_int_distribution<int32_t> part(-32768, 32768);
    Table table = unity_table();
    for (int m = 0; m < acam::kMics; ++m)
        for (int b = 0; b < 2; ++b)
            if ((m + b) % 2)
                table[m][b] = {part(random), part(random)};
    return table;
}

// ============================================================================
// Band outputs
// ============================================================================

acam::Complex18 band_output(std::mt19937& random, int mic, int band, bool first)
{
    static const acam::Complex18 corners[] = {
        {65535, 0}, {-65535, 65535}, {65535, 65535}, {-65535, -65535},
        {-65535, 0}, {0, -65535}, {0, 65535}, {65535, -65535}};
    std::uniform_int_distribution<int32_t> full(-65535, 65535);
    std::uniform_int_distribution<int32_t> small(-7, 7);
    std::uniform_int_distribution<int> kind(0, 7);

    // The worked cases of the specification come first in every table
    if (first && mic == 5 && band == 0) return {65535, 0};
    if (first && mic == 6 && band == 1) return {-65535, 65535};

    int k = kind(random);
    if (k < 2) return corners[std::uniform_int_distribution<int>(0, 7)(random)];
    if (k < 4) return {small(random), small(random)};
    return {full(random), full(random)};
}

// ============================================================================
// Bench
// ============================================================================

struct Expected {
    uint64_t        cycle;
    int             mic;
    int             band;
    int             index;
    acam::Complex18 y;
    int             saturations;
};

struct Options {
    bool late_copy   = false;   // copy placed in the ring-write window
    bool model_error = false;   // model answer changed for one word
    int  copy_cycle  = -1;      // first bus cycle of a copy in a write sample
};

class Bench {
public:
    Bench(const Options& options) : options_(options), random_(20261222) {}

    int run();

private:
    void cycle();
    void reset(int cycles);
    void gap(int cycles, const Table* copy);
    void sample(const Table* copy, int copy_start, int stop = kSampleCycles);
    void drive_copy();
    void check_outputs();

    Options           options_;
    std::mt19937      random_;
    VerilatedContext  context_;
    Vcalibration_unit dut_{&context_};

    uint64_t now_         = 0;
    int      sample_      = 0;
    Table    active_      = unity_table();
    bool     fresh_       = false;

    std::array<std::deque<Expected>, kUnits> expected_;
    std::deque<uint64_t> written_at_;
    uint64_t last_write_  = 0;
    uint64_t writes_      = 0;
    uint64_t saturations_ = 0;
    uint64_t saturations_expected_ = 0;
    uint64_t ties_        = 0;
    uint64_t collisions_  = 0;
    bool     model_error_done_ = false;

    // Copy that runs on past the end of its sample
    const Table* spill_      = nullptr;
    int          spill_word_ = 0;
};

// Inputs are set before the rising edge that ends the cycle; outputs are
// checked in the cycle in which they are valid
void Bench::cycle()
{
    dut_.clk_fe = 0;
    dut_.eval();
    check_outputs();
    if (dut_.cal_write && dut_.rootp->calibration_unit__DOT__active)
        ++collisions_;
    dut_.clk_fe = 1;
    dut_.eval();
    ++now_;
}

void Bench::check_outputs()
{
    for (int u = 0; u < kUnits; ++u) {
        auto& queue = expected_[u];
        while (!queue.empty() && queue.front().cycle < now_) {
            fail("unit " + std::to_string(u) + " missed the write of mic " + std::to_string(queue.front().mic) +
                 " due in cycle " + std::to_string(queue.front().cycle));
            queue.pop_front();
        }
        if (!((dut_.ring_valid >> u) & 1)) continue;
        if (queue.empty() || queue.front().cycle != now_) {
            fail("unit " + std::to_string(u) + " wrote unexpectedly in cycle " + std::to_string(now_));
            continue;
        }
        const Expected e = queue.front();
        queue.pop_front();
        int mic   = (dut_.ring_mic >> (6 * u)) & 0x3F;
        int band  = (dut_.ring_band >> u) & 1;
        int index = (dut_.ring_index >> (8 * u)) & 0xFF;
        int32_t yi = int32_t(acam::sign_extend(field(dut_.ring_xi, 18 * u, 18), 18));
        int32_t yq = int32_t(acam::sign_extend(field(dut_.ring_xq, 18 * u, 18), 18));
        if (mic != e.mic || band != e.band || index != e.index || yi != e.y.i || yq != e.y.q) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "cycle %llu unit %d: mic %d band %d index %d y (%d, %d), expected mic %d band %d "
                          "index %d y (%d, %d)",
                          (unsigned long long)now_, u, mic, band, index, yi, yq, e.mic, e.band, e.index, e.y.i,
                          e.y.q);
            fail(text);
        }
        ++writes_;
        last_write_ = now_;
    }

    while (!written_at_.empty() && written_at_.front() < now_) {
        fail("written missing in cycle " + std::to_string(written_at_.front()));
        written_at_.pop_front();
    }
    if (dut_.written) {
        if (written_at_.empty() || written_at_.front() != now_)
            fail("written unexpected in cycle " + std::to_string(now_));
        else
            written_at_.pop_front();
        if (last_write_ != now_)
            fail("written in cycle " + std::to_string(now_) + " is not with the last ring write");
    }
    saturations_ += dut_.saturation;
}

// A copy carried over from the previous sample owns the bus until its last
// word, and its table becomes active when that word has been sent
void Bench::drive_copy()
{
    if (!spill_) return;
    int m = spill_word_ >> 1, b = spill_word_ & 1;
    dut_.cal_write = 1;
    dut_.cal_mic   = m;
    dut_.cal_band  = b;
    dut_.cal_real  = uint32_t((*spill_)[m][b].real) & 0x3FFFF;
    dut_.cal_imag  = uint32_t((*spill_)[m][b].imag) & 0x3FFFF;
    if (++spill_word_ == 2 * acam::kMics) {
        active_ = *spill_;
        fresh_  = true;
        spill_  = nullptr;
    }
}

void Bench::reset(int cycles)
{
    dut_.rst_fe = 1;
    dut_.fe_ring_valid = 0;
    dut_.fe_written = 0;
    dut_.cal_write = 0;

    // Writes of the first reset cycle left the unit before the reset, and
    // the words still in the unit take their saturations with them
    cycle();
    for (auto& queue : expected_) {
        for (const Expected& e : queue) saturations_expected_ -= e.saturations;
        queue.clear();
    }
    written_at_.clear();
    for (int k = 1; k < cycles; ++k) cycle();
    dut_.rst_fe = 0;
}

// Idle cycles, with a copy of a whole table from cycle kCopyCycle on
void Bench::gap(int cycles, const Table* copy)
{
    for (int k = 0; k < cycles; ++k) {
        int word = k - kCopyCycle;
        dut_.cal_write = copy && word >= 0 && word < 2 * acam::kMics;
        if (dut_.cal_write) {
            int m = word >> 1, b = word & 1;
            dut_.cal_mic  = m;
            dut_.cal_band = b;
            dut_.cal_real = uint32_t((*copy)[m][b].real) & 0x3FFFF;
            dut_.cal_imag = uint32_t((*copy)[m][b].imag) & 0x3FFFF;
        }
        dut_.fe_ring_valid = 0;
        dut_.fe_written = 0;
        cycle();
    }
    dut_.cal_write = 0;
    if (copy) {
        active_ = *copy;
        fresh_  = true;
    }
}

// One input sample. Samples 8n + 7 carry the ring writes of baseband sample
// n; a copy runs in a sample 8m from copy_start on.
void Bench::sample(const Table* copy, int copy_start, int stop)
{
    const bool writes = sample_ % 8 == 7;
    const int  index  = (sample_ / 8) & 0xFF;
    const bool table_first = writes && fresh_;
    if (writes) fresh_ = false;

    const bool spills = copy && copy_start + 2 * acam::kMics > stop;
    for (int sc = 0; sc < stop; ++sc) {
        int word = sc - copy_start;
        dut_.cal_write = 0;
        if (spills && word == 0) {
            spill_      = copy;
            spill_word_ = 0;
        }
        if (spill_) {
            drive_copy();
        } else if (copy && word >= 0 && word < 2 * acam::kMics) {
            int m = word >> 1, b = word & 1;
            dut_.cal_write = 1;
            dut_.cal_mic  = m;
            dut_.cal_band = b;
            dut_.cal_real = uint32_t((*copy)[m][b].real) & 0x3FFFF;
            dut_.cal_imag = uint32_t((*copy)[m][b].imag) & 0x3FFFF;
        }

        // Lockstep writes of the four units, noise on the buses between them
        int offset = sc - kRingCycle;
        bool slot_write = writes && offset >= 0 && offset < 256 && (offset % 16 == 0 || offset % 16 == 2);
        uint32_t noise = random_();
        dut_.fe_ring_valid = slot_write ? 0xF : 0;
        dut_.fe_ring_band  = noise & 0xF;
        dut_.fe_ring_mic   = uint32_t(random_()) & 0xFFFFFF;
        dut_.fe_ring_index = random_();
        for (int w = 0; w < 3; ++w) {
            dut_.fe_ring_xi[w] = random_();
            dut_.fe_ring_xq[w] = random_();
        }
        dut_.fe_ring_xi[2] &= 0xFF;
        dut_.fe_ring_xq[2] &= 0xFF;
        if (slot_write) {
            int channel = offset / 16;
            int band = (offset % 16) / 2;
            dut_.fe_ring_band = band ? 0xF : 0;
            uint32_t mics = 0, indices = 0;
            for (int u = 0; u < kUnits; ++u) {
                int mic = 16 * u + channel;
                acam::Complex18 x = band_output(random_, mic, band, table_first);
                mics    |= uint32_t(mic) << (6 * u);
                indices |= uint32_t(index) << (8 * u);
                set_field(dut_.fe_ring_xi, 18 * u, 18, uint32_t(x.i) & 0x3FFFF);
                set_field(dut_.fe_ring_xq, 18 * u, 18, uint32_t(x.q) & 0x3FFFF);

                const Weight w = active_[mic][band];
                int saturated = 0;
                acam::Complex18 y = acam::weigh(x, w.real, w.imag, &saturated);
                int64_t sum_i = int64_t(x.i) * w.real - int64_t(x.q) * w.imag;
                int64_t sum_q = int64_t(x.i) * w.imag + int64_t(x.q) * w.real;
                ties_ += ((sum_i & 0x7FFF) == 0x4000) + ((sum_q & 0x7FFF) == 0x4000);
                saturations_expected_ += saturated;
                if (w.real == acam::kUnityWeight && w.imag == 0 && (y.i != x.i || y.q != x.q || saturated))
                    fail("unity weight changed the band output of mic " + std::to_string(mic));
                if (options_.model_error && !model_error_done_ && sample_ >= 40 && mic == 17) {
                    y.i ^= 1;
                    model_error_done_ = true;
                }
                expected_[u].push_back({now_ + uint64_t(write_delay(u, band)), mic, band, index, y, saturated});
            }
            dut_.fe_ring_mic   = mics;
            dut_.fe_ring_index = indices;
        }
        dut_.fe_written = writes && sc == kWrittenCycle;
        if (dut_.fe_written) written_at_.push_back(now_ + kWrittenDelay);
        cycle();
    }
    dut_.cal_write = 0;
    dut_.fe_ring_valid = 0;
    dut_.fe_written = 0;
    if (copy && !spills) {
        active_ = *copy;
        fresh_  = true;
    }
    ++sample_;
}

int Bench::run()
{
    Table unity    = unity_table();
    Table corners  = corner_table(random_);
    Table moderate = moderate_table(random_);

    // Front-end reset, then the copy of the shadow tables
    reset(4);
    gap(200, &unity);
    sample_ = 0;
    for (int k = 0; k < 24; ++k) sample(nullptr, 0);

    // Copies at map starts, in cycles 2 to 129 of samples 8m
    const Table* plan[] = {&corners, &corners, &moderate, &corners, &unity, &moderate};
    for (int step = 0; step < 6; ++step) {
        const Table* table = plan[step];
        if (options_.copy_cycle >= 0 && step == 1) {
            // The moderate table follows on the bus from the given cycle of
            // the write sample and must reach the reads of the next one only.
            // A copy word takes the read address, and with the corner table
            // active the weights of microphone 0 and of the last read
            // (microphone 63, band 1) differ, so a collision changes a word.
            sample(table, kCopyCycle);
            for (int k = 0; k < 6; ++k) sample(nullptr, 0);
            sample(&moderate, options_.copy_cycle);
            for (int k = 0; k < 16; ++k) sample(nullptr, 0);
            continue;
        }
        int copy_start = kCopyCycle;
        if (options_.late_copy && table == &moderate) copy_start = kRingCycle;
        sample(table, copy_start);
        if (options_.late_copy && table == &moderate) {
            // The copy meets the reads only in a write sample
            for (int k = 0; k < 6; ++k) sample(nullptr, 0);
            sample(table, kRingCycle);
            for (int k = 0; k < 16; ++k) sample(nullptr, 0);
            continue;
        }
        for (int k = 0; k < 23; ++k) sample(nullptr, 0);
    }

    // Front-end reset in the middle of the ring writes
    while (sample_ % 8 != 7) sample(nullptr, 0);
    sample(nullptr, 0, 200);
    reset(3);
    gap(200, &corners);
    sample_ = 0;
    for (int k = 0; k < 32; ++k) sample(nullptr, 0);
    gap(400, nullptr);

    for (int u = 0; u < kUnits; ++u)
        if (!expected_[u].empty()) fail("unit " + std::to_string(u) + " left writes unmade");
    if (!written_at_.empty()) fail("written pulses left unmade");
    if (saturations_ != saturations_expected_)
        fail("saturations " + std::to_string(saturations_) + ", expected " + std::to_string(saturations_expected_));
    if (collisions_) {
        std::printf("FAIL: %llu copy cycles met a weight read\n", (unsigned long long)collisions_);
        ++failures;
    }
    if (ties_ == 0) fail("no rounding tie was exercised");
    if (saturations_expected_ == 0) fail("no saturation was exercised");

    std::printf("%s tb_calibration_unit: %llu writes, %llu saturations, %llu ties, %llu collisions, %d failures\n",
                failures ? "FAIL" : "PASS", (unsigned long long)writes_, (unsigned long long)saturations_,
                (unsigned long long)ties_, (unsigned long long)collisions_, failures);
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--late-copy")) options.late_copy = true;
        else if (!std::strcmp(argv[k], "--model-error")) options.model_error = true;
        else if (!std::strcmp(argv[k], "--copy-cycle") && k + 1 < argc) {
            options.copy_cycle = std::atoi(argv[++k]);
            if (options.copy_cycle < 0 || options.copy_cycle >= kSampleCycles) {
                std::fprintf(stderr, "copy cycle %d is outside the input sample\n", options.copy_cycle);
                return 2;
            }
        }
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[k]);
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
