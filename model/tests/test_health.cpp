// ============================================================================
// test_health.cpp   Health figures, publication, header word 15, test mode
// ============================================================================

#include "acam/beamformer.h"
#include "acam/health.h"
#include "acam/image.h"
#include "acam/testing.h"

#include <functional>
#include <random>
#include <sstream>
#include <vector>

using namespace acam;

namespace {

using BitPattern = std::function<uint64_t(int64_t)>;

constexpr uint32_t kDefaultLimits = 0x04000401;

// Map start k falls in cycle 1 of PDM period 192 m_k + 27, 254 cycles after
// the apply decision in cycle 3 of period 192 m_k + 11
int64_t pdm_of(int64_t sample)       { return sample * kPdmPerBaseband; }
int64_t health_start(int64_t sample) { return pdm_of(sample) + 27; }

uint64_t bit(int mic, bool value) { return uint64_t(value) << mic; }

// ============================================================================
// Monitor driven as the image drives it
// ============================================================================

class MonitorRun {
public:
    MonitorRun(int period, uint32_t control = 1, uint32_t limits = kDefaultLimits)
        : period_(period), control_(control), limits_(limits)
    {
    }

    void run_to(int64_t end, const BitPattern& bits)
    {
        for (; index_ < end; ++index_) {
            if (index_ == health_start(start_)) {
                header_words.push_back(monitor.map_start(number_, start_, start_ + period_, control_, limits_));
                ++number_;
                start_ += period_;
            }
            monitor.push_pdm(index_, bits(index_));
        }
    }

    // Runs until the set of period k is published
    const HealthSet& set(uint32_t k, const BitPattern& bits)
    {
        run_to(health_start(kHistory + int64_t(period_) * (k + 1)) + 1, bits);
        for (const HealthSet& set : monitor.published())
            if (set.map_number == k) return set;
        throw testing::Failure{"no set published for period " + std::to_string(k)};
    }

    HealthMonitor         monitor;
    std::vector<uint32_t> header_words;

private:
    int      period_;
    uint32_t control_;
    uint32_t limits_;
    int64_t  index_  = 0;
    int64_t  start_  = kHistory;
    uint32_t number_ = 0;
};

// ============================================================================
// Figures of hand-made patterns
// ============================================================================

// Period 0 with P = 16 covers PDM indices 27,648 to 30,719, T = 3,072
constexpr int64_t  kBegin   = kHealthFirstPeriod;
constexpr uint32_t kSamples = 3072;

void test_health_counts_and_partner()
{
    BitPattern bits = [](int64_t p) {
        bool odd = p & 1;
        return bit(0, odd) | bit(1, true) | bit(2, true) | bit(3, false) |
               bit(4, odd) | bit(5, odd) | bit(6, odd) | bit(7, !odd);
    };
    MonitorRun run(16);
    const HealthSet& set = run.set(0, bits);
    CHECK_EQ(set.period, 16u);
    CHECK_EQ(set.samples, kSamples);

    CHECK_EQ(set.mic[0].ones, kSamples / 2);
    CHECK_EQ(set.mic[0].transitions, kSamples);
    CHECK_EQ(set.mic[0].longest_run, 1u);
    CHECK_EQ(set.mic[1].ones, kSamples);
    CHECK_EQ(set.mic[1].transitions, 0u);
    CHECK_EQ(set.mic[1].longest_run, uint32_t(kBegin + kSamples));

    // Odd m takes b(m - 1, p), even m takes b(m + 1, p - 1)
    CHECK_EQ(set.mic[1].unpartnered, kSamples / 2);
    CHECK_EQ(set.mic[2].unpartnered, kSamples);
    CHECK_EQ(set.mic[3].unpartnered, 0u);
    CHECK_EQ(set.mic[4].unpartnered, kSamples / 2);
    CHECK_EQ(set.mic[5].unpartnered, 0u);
    CHECK_EQ(set.mic[6].unpartnered, 0u);
    CHECK_EQ(set.mic[7].unpartnered, kSamples / 2);

    CHECK_EQ(set.mic[5].flags, health_flag::COPY);
    CHECK_EQ(set.mic[6].flags, health_flag::COPY);
    CHECK_EQ(set.mic[4].flags, 0u);
    CHECK_EQ(set.mic[3].flags, health_flag::STUCK | health_flag::DENSITY | health_flag::COPY);
}

// Run of n samples of v from index a, with the neighbours forced to !v
bool run_bit(int64_t p, int64_t a, int64_t n, bool v)
{
    if (p >= a && p < a + n) return v;
    if (p == a - 1 || p == a + n) return !v;
    return p & 1;
}

void test_health_run_limit()
{
    BitPattern bits = [](int64_t p) {
        return bit(8, run_bit(p, kBegin + 101, 1023, true)) | bit(10, run_bit(p, kBegin + 200, 1024, false)) |
               bit(12, run_bit(p, kBegin - 500, 1100, true)) | bit(14, run_bit(p, kBegin + 3000, 1000, true));
    };
    MonitorRun run(16);
    const HealthSet& first = run.set(0, bits);
    CHECK_EQ(first.mic[8].longest_run, 1023u);
    CHECK_EQ(first.mic[8].flags & health_flag::STUCK, 0u);
    CHECK_EQ(first.mic[10].longest_run, 1024u);
    CHECK_EQ(first.mic[10].flags & health_flag::STUCK, health_flag::STUCK);

    // A run that began in the period before counts in full
    CHECK_EQ(first.mic[12].longest_run, 1100u);
    CHECK_EQ(first.mic[12].flags & health_flag::STUCK, health_flag::STUCK);

    // A run across the end counts up to the last index in each period
    CHECK_EQ(first.mic[14].longest_run, 72u);
    const HealthSet& second = run.set(1, bits);
    CHECK_EQ(second.mic[14].longest_run, 1000u);
    CHECK_EQ(second.mic[12].longest_run, 1u);
}

void test_health_run_saturation()
{
    BitPattern bits = [](int64_t p) { return bit(20, true) | bit(21, p & 1); };
    MonitorRun run(16);
    CHECK_EQ(run.set(0, bits).mic[20].longest_run, uint32_t(kBegin + kSamples));
    CHECK_EQ(run.set(11, bits).mic[20].longest_run, 64512u);
    CHECK_EQ(run.set(12, bits).mic[20].longest_run, 65535u);
    CHECK_EQ(run.set(13, bits).mic[20].longest_run, 65535u);
    CHECK_EQ(run.set(13, bits).mic[21].longest_run, 1u);

    // Runs count from the reset, not from before it
    MonitorRun again(16);
    for (int64_t p = 0; p < 40000; ++p) again.monitor.push_pdm(p, bits(p));
    again.monitor.reset();
    CHECK_EQ(again.set(0, bits).mic[20].longest_run, uint32_t(kBegin + kSamples));
}

void test_health_density_and_copy_limits()
{
    // O = (T + n) / 2 for a run of n ones at the start of the period;
    // A of an even microphone beside a silent partner equals its O
    BitPattern bits = [](int64_t p) {
        int64_t offset = p - kBegin;
        bool alternate = p & 1;
        bool in_period = offset >= 0 && offset < kSamples;
        return bit(30, in_period && offset < 1536 ? true : alternate) |
               bit(32, in_period && offset < 1538 ? true : alternate) |
               bit(34, in_period && offset < 384 && alternate) |
               bit(36, in_period && offset < 382 && alternate);
    };
    MonitorRun run(16);
    const HealthSet& set = run.set(0, bits);
    CHECK_EQ(set.mic[30].ones, 2304u);
    CHECK_EQ(set.mic[30].flags & health_flag::DENSITY, 0u);
    CHECK_EQ(set.mic[32].ones, 2305u);
    CHECK_EQ(set.mic[32].flags & health_flag::DENSITY, health_flag::DENSITY);
    CHECK_EQ(set.mic[34].unpartnered, 192u);
    CHECK_EQ(set.mic[34].flags & health_flag::COPY, 0u);
    CHECK_EQ(set.mic[36].unpartnered, 191u);
    CHECK_EQ(set.mic[36].flags & health_flag::COPY, health_flag::COPY);
}

void test_health_limits_clamped()
{
    HealthLimits low = limit_health(0);
    CHECK_EQ(low.run_limit, 16u);
    CHECK_EQ(low.density_shift, 1);
    CHECK_EQ(low.copy_shift, 1);
    HealthLimits high = limit_health(0xFFFFFFFF);
    CHECK_EQ(high.run_limit, 65535u);
    CHECK_EQ(high.density_shift, 8);
    CHECK_EQ(high.copy_shift, 8);
    HealthLimits standard = limit_health(kDefaultLimits);
    CHECK_EQ(standard.run_limit, 1024u);
    CHECK_EQ(standard.density_shift, 1);
    CHECK_EQ(standard.copy_shift, 4);
}

// ============================================================================
// Levels and the floating word
// ============================================================================

void test_health_float_word()
{
    CHECK_EQ(health_float(0), 0u);
    CHECK_EQ(health_float(1), 1u);
    CHECK_EQ(health_float((uint64_t(1) << 27) - 1), 0x07FFFFFFu);
    CHECK_EQ(health_float(uint64_t(1) << 27), 0x0C000000u);
    CHECK_EQ(health_float((uint64_t(1) << 27) + 1), 0x0C000000u);
    CHECK_EQ(health_float((uint64_t(1) << 28) + 3), 0x14000000u);
    CHECK_EQ(health_float((uint64_t(1) << 45) - 1), 0x97FFFFFFu);
    CHECK_EQ(health_level(0x97FFFFFFu), double((uint64_t(1) << 45) - (uint64_t(1) << 18)));
    CHECK_EQ(health_level(0x07FFFFFFu), double((uint64_t(1) << 27) - 1));
}

void test_health_level_sum()
{
    // Longest period at full scale: 4,095 terms of 2 * 65,535^2
    HealthMonitor monitor;
    int64_t start = kHistory;
    int64_t next = start + 4095;
    monitor.map_start(0, start, next, 1, kDefaultLimits);
    for (int64_t n = start - 1; n <= next; ++n) {
        monitor.push_band(n, 0, 9, {65535, -65535});
        bool outside = n < start || n >= next;
        monitor.push_band(n, 1, 9, outside ? Complex18{1000, 0} : Complex18{n & 1 ? -3 : 3, 4});
        monitor.push_band(n, 1, 10, {-65535, 0});
    }
    monitor.map_start(1, next, next + 16, 1, kDefaultLimits);
    CHECK(monitor.has_read_set());
    const HealthSet& set = monitor.read_set();
    CHECK_EQ(set.mic[9].level[0], uint64_t(35174708682750));
    CHECK_EQ(set.mic[9].level[1], uint64_t(4095 * 25));
    CHECK_EQ(set.mic[10].level[1], uint64_t(4095) * 65535 * 65535);
    CHECK_EQ(set.word(uint16_t(reg::HEALTH_FIGURES + 8 * 9 + 4)), 0x97FF7001u);
    CHECK_EQ(set.word(uint16_t(reg::HEALTH_FIGURES + 8 * 9 + 5)), 102375u);
    CHECK_EQ(set.word(uint16_t(reg::HEALTH_FIGURES + 8 * 9 + 7)), 0u);
    CHECK_EQ(set.mic[11].level[0], 0u);
}

// ============================================================================
// Monitor against a direct reading of the definitions
// ============================================================================

struct Reference {
    std::vector<uint64_t> bits;      // from the front-end reset

    bool b(int mic, int64_t p) const { return (bits[size_t(p)] >> mic) & 1; }

    MicHealth figures(int mic, int64_t first, int64_t last) const
    {
        MicHealth figures;
        uint32_t run = 1;
        for (int64_t p = 0; p <= last; ++p) {
            if (p > 0) run = b(mic, p) == b(mic, p - 1) ? std::min<uint32_t>(run + 1, 65535) : 1;
            if (p < first) continue;
            bool partner = mic & 1 ? b(mic - 1, p) : b(mic + 1, p - 1);
            figures.ones        += b(mic, p);
            figures.transitions += b(mic, p) != b(mic, p - 1);
            figures.unpartnered += b(mic, p) && !partner;
            figures.longest_run  = std::max(figures.longest_run, run);
        }
        return figures;
    }
};

void test_health_against_definitions()
{
    std::mt19937_64 random(21);
    std::vector<int> periods = {16, 40, 23, 17, 64, 16, 31};
    std::vector<uint32_t> controls = {1, 1, 0, 1, 1, 3, 1, 1};
    uint32_t limits = 0x00400203;

    // Microphones toggle with their own probability, so some hold long runs
    std::vector<double> toggle(kMics);
    for (int m = 0; m < kMics; ++m) toggle[m] = m % 4 == 3 ? 0.002 : 0.1 + 0.8 * m / kMics;

    for (int pass = 0; pass < 2; ++pass) {
        HealthMonitor monitor;
        if (pass == 1) {
            // A reset after a published set clears it and restarts the runs
            monitor.map_start(0, kHistory, kHistory + 16, 1, limits);
            monitor.push_pdm(kHealthFirstPeriod, ~uint64_t(0));
            monitor.map_start(1, kHistory + 16, kHistory + 32, 1, limits);
            CHECK(monitor.has_read_set());
            monitor.reset();
            CHECK(!monitor.has_read_set());
            CHECK_EQ(monitor.read(reg::HEALTH_MAP), 0u);
        }
        size_t earlier   = monitor.published().size();
        size_t published = earlier;

        Reference reference;
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        uint64_t previous = random();
        std::vector<int64_t> starts = {kHistory};
        for (int period : periods) starts.push_back(starts.back() + period);
        size_t next = 0;
        std::vector<uint32_t> words;
        for (int64_t p = 0; p < pdm_of(starts.back()) + 1000; ++p) {
            if (next + 1 < starts.size() && p == health_start(starts[next])) {
                words.push_back(monitor.map_start(uint32_t(next), starts[next], starts[next + 1], controls[next],
                                                  limits));
                ++next;
            }
            uint64_t bits = previous;
            for (int m = 0; m < kMics; ++m)
                if (uniform(random) < toggle[m]) bits ^= uint64_t(1) << m;
            reference.bits.push_back(bits);
            monitor.push_pdm(p, bits);
            previous = bits;
        }

        // Period k is counted when enabled at its own start, published when
        // still enabled and not held at the end
        for (size_t k = 0; k + 1 < next; ++k) {
            bool counted = (controls[k] & 1) && (controls[k + 1] & 1);
            bool shown   = counted && !(controls[k + 1] & 2);
            CHECK_EQ(words[k + 1] != 0, counted);
            if (!shown) continue;

            CHECK(published < monitor.published().size());
            const HealthSet& set = monitor.published()[published++];
            CHECK_EQ(set.map_number, uint32_t(k));
            CHECK_EQ(set.summary, words[k + 1]);
            uint32_t samples = uint32_t(pdm_of(starts[k + 1] - starts[k]));
            uint32_t stuck = 0, density = 0, copy = 0;
            for (int m = 0; m < kMics; ++m) {
                MicHealth expected = reference.figures(m, pdm_of(starts[k]), pdm_of(starts[k + 1]) - 1);
                CHECK_EQ(set.mic[m].ones, expected.ones);
                CHECK_EQ(set.mic[m].transitions, expected.transitions);
                CHECK_EQ(set.mic[m].unpartnered, expected.unpartnered);
                CHECK_EQ(set.mic[m].longest_run, expected.longest_run);

                // U = 64, d = 3, c = 2
                int64_t bias = 2 * int64_t(expected.ones) - samples;
                bool is_stuck   = expected.longest_run >= 64;
                bool is_dense   = std::abs(bias) > int64_t(samples / 8);
                bool is_copy    = expected.unpartnered < samples / 4;
                CHECK_EQ(set.mic[m].flags, uint32_t(is_stuck) | uint32_t(is_dense) << 1 | uint32_t(is_copy) << 2);
                stuck += is_stuck;
                density += is_dense;
                copy += is_copy;
                CHECK_EQ((set.stuck[m >> 5] >> (m & 31)) & 1, uint32_t(is_stuck));
                CHECK_EQ((set.density[m >> 5] >> (m & 31)) & 1, uint32_t(is_dense));
                CHECK_EQ((set.copy[m >> 5] >> (m & 31)) & 1, uint32_t(is_copy));
            }
            CHECK_EQ(set.summary, stuck | 0x80u | density << 8 | copy << 16 | uint32_t(k) << 24);
        }
        CHECK_EQ(published, monitor.published().size());
        CHECK_EQ(published - earlier, size_t(3));
        CHECK_EQ(words[0], 0u);
    }
}

// ============================================================================
// Image: publication, hold, enable, reset and header word 15
// ============================================================================

Registers small_upgrade(int period)
{
    Registers registers;
    registers.variant          = Variant::upgrade;
    registers.grid_size        = 2u << 8 | 2u;
    registers.snapshots        = 1;
    registers.snapshot_spacing = 1;
    registers.map_period       = uint32_t(period);
    return registers;
}

// Every line alternates, microphone 0 in runs of 20
uint64_t image_word(uint64_t p)
{
    uint64_t word = p & 1 ? ~uint64_t(0) : 0;
    return (word & ~uint64_t(1)) | ((p / 20) & 1);
}

void run_image(Image& image, uint64_t end)
{
    while (image.pdm_index() < end) image.push_pdm(image_word(image.pdm_index()));
}

// Copy flags on the odd microphones 3 to 63 alone at the default limits
uint32_t image_summary(uint32_t k, uint32_t stuck = 0, uint32_t copy = 31)
{
    return stuck | 0x80u | copy << 16 | (k & 0xFF) << 24;
}

const MapRecord& map_after(const Image& image, size_t first, uint32_t number)
{
    for (size_t i = first; i < image.maps().size(); ++i)
        if (image.maps()[i].number == number && !image.maps()[i].words.empty()) return image.maps()[i];
    throw testing::Failure{"map " + std::to_string(number) + " not made"};
}

void test_health_publication_rules()
{
    const int period = 20;
    auto m = [&](int64_t k) { return kHistory + period * k; };
    Image image(small_upgrade(period));

    // Enable in the cycle of map start 1 counts period 1
    run_image(image, health_start(m(1)));
    image.write_register(reg::HEALTH_CONTROL, 1);
    run_image(image, health_start(m(2)));
    CHECK_EQ(image.read_register(reg::HEALTH_SUMMARY), 0u);
    CHECK_EQ(image.read_register(reg::IRQ_STATUS) & irq_bit::HEALTH_PUBLISHED, 0u);
    run_image(image, health_start(m(2)) + 1);
    CHECK_EQ(image.read_register(reg::IRQ_STATUS) & irq_bit::HEALTH_PUBLISHED, irq_bit::HEALTH_PUBLISHED);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 1u);
    CHECK_EQ(image.read_register(reg::HEALTH_SUMMARY), image_summary(1));
    CHECK_EQ(image.read_register(reg::HEALTH_COPY0), 0xAAAAAAA8u);
    CHECK_EQ(image.read_register(reg::HEALTH_COPY1), 0xAAAAAAAAu);
    CHECK_EQ(image.read_register(reg::HEALTH_STUCK0), 0u);
    CHECK_EQ(image.read_register(uint16_t(reg::HEALTH_FIGURES + 3)), 20u);
    CHECK_EQ(image.read_register(uint16_t(reg::HEALTH_FIGURES + 8 * 5 + 0)), uint32_t(pdm_of(period) / 2));
    image.write_register(reg::IRQ_STATUS, irq_bit::HEALTH_PUBLISHED);

    // Hold in the cycle of map start 3 keeps period 2 out of the registers
    run_image(image, health_start(m(3)));
    image.write_register(reg::HEALTH_CONTROL, 3);
    run_image(image, health_start(m(3)) + 1);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 1u);
    CHECK_EQ(image.read_register(reg::IRQ_STATUS) & irq_bit::HEALTH_PUBLISHED, 0u);
    run_image(image, health_start(m(4)) - 1000);
    image.write_register(reg::HEALTH_CONTROL, 1);
    run_image(image, health_start(m(4)) + 1);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 3u);
    CHECK_EQ(image.read_register(reg::HEALTH_SUMMARY), image_summary(3));

    // Disabling abandons period 4 and keeps the read set
    run_image(image, health_start(m(4)) + 500);
    image.write_register(reg::HEALTH_CONTROL, 0);
    run_image(image, health_start(m(5)) + 1);
    image.write_register(reg::HEALTH_CONTROL, 1);
    run_image(image, health_start(m(7)) + 1);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 6u);

    // Header word 15 of map k carries the summary of period k - 1, hold or not
    CHECK_EQ(map_after(image, 0, 0).words[15], 0u);
    CHECK_EQ(map_after(image, 0, 1).words[15], 0u);
    CHECK_EQ(map_after(image, 0, 2).words[15], image_summary(1));
    CHECK_EQ(map_after(image, 0, 3).words[15], image_summary(2));
    CHECK_EQ(map_after(image, 0, 4).words[15], image_summary(3));
    CHECK_EQ(map_after(image, 0, 5).words[15], 0u);
    CHECK_EQ(map_after(image, 0, 6).words[15], 0u);

    // A front-end reset clears the read set; map 1 after it publishes period 0
    uint64_t reset = health_start(m(7)) + 700;
    run_image(image, reset);
    image.write_register(reg::SOFT_RESET, 1);
    CHECK_EQ(image.read_register(reg::HEALTH_SUMMARY), 0u);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 0u);
    CHECK_EQ(image.read_register(uint16_t(reg::HEALTH_FIGURES + 3)), 0u);
    run_image(image, reset + 100);
    image.write_register(reg::SOFT_RESET, 0);
    size_t first = image.maps().size();
    run_image(image, reset + 100 + health_start(m(1)));
    CHECK_EQ(image.read_register(reg::HEALTH_SUMMARY), 0u);
    run_image(image, reset + 100 + health_start(m(2)) + 1);
    CHECK_EQ(image.read_register(reg::HEALTH_MAP), 1u);
    CHECK_EQ(map_after(image, first, 0).words[15], 0u);
    CHECK_EQ(map_after(image, first, 1).words[15], image_summary(0));
    CHECK_EQ(image.health().published().size(), size_t(5));
    CHECK_EQ(image.health().published()[3].map_number, 0u);
}

void test_health_limits_at_period_start()
{
    const int period = 20;
    auto m = [&](int64_t k) { return kHistory + period * k; };
    Registers registers = small_upgrade(period);
    registers.health_control = 1;
    Image image(registers);

    // U = 20 with d and c written as 0 (taken as 1), so microphones 0 and 1
    // join the copy flags; a write in the cycle of a map start is taken there
    run_image(image, health_start(m(1)) + 1);
    image.write_register(reg::HEALTH_LIMITS, 0x00140000);
    CHECK_EQ(image.read_register(reg::HEALTH_LIMITS), 0x00140000u);
    run_image(image, health_start(m(3)));
    image.write_register(reg::HEALTH_LIMITS, 0x00150000);
    run_image(image, health_start(m(3)) + 1);
    image.write_register(reg::HEALTH_LIMITS, 0x00050000);
    run_image(image, health_start(m(5)) + 1);

    const std::vector<HealthSet>& sets = image.health().published();
    CHECK_EQ(sets.size(), size_t(5));
    CHECK_EQ(sets[1].summary, image_summary(1));
    CHECK_EQ(sets[2].summary, image_summary(2, 1, 33));
    CHECK_EQ(sets[3].summary, image_summary(3, 0, 33));
    CHECK_EQ(sets[4].summary, image_summary(4, 1, 33));
    CHECK_EQ(sets[4].limits.run_limit, 16u);
    CHECK_EQ(map_after(image, 0, 3).words[15], image_summary(2, 1, 33));
}

// ============================================================================
// Image: test mode
// ============================================================================

void test_test_mode_maps()
{
    const int period = 20;
    auto m = [&](int64_t k) { return kHistory + period * k; };
    Registers registers = small_upgrade(period);
    registers.health_control = 1;
    Image image(registers);

    // Capture armed before the entry returns to idle and stays there
    run_image(image, pdm_of(m(1)));
    image.command(command_bit::ARM);
    run_image(image, pdm_of(m(1)) + 2000);
    CHECK_EQ((image.read_register(reg::STATUS) >> 8) & 3, 1u);

    // Maps 2 and 3 sample test mode at 192 m + 11 and are not made
    run_image(image, pdm_of(m(2)) + kApplyPointPeriods);
    image.write_register(reg::TEST_CONTROL, 1);
    CHECK_EQ((image.read_register(reg::STATUS) >> 8) & 3, 0u);
    uint32_t valid = image.read_register(reg::CAPTURE_VALID);
    CHECK(valid > 0);
    image.command(command_bit::ARM | command_bit::TRIGGER);
    run_image(image, health_start(m(2)));
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 0u);
    run_image(image, health_start(m(2)) + 1);
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 1u << 10);
    CHECK_EQ((image.read_register(reg::STATUS) >> 8) & 3, 0u);
    run_image(image, pdm_of(m(3)) + kApplyPointPeriods + 1);
    image.write_register(reg::TEST_CONTROL, 0);
    run_image(image, health_start(m(4)) + 1);
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 0u);
    CHECK_EQ(image.read_register(reg::ACTIVE_MAP), 4u);
    run_image(image, health_start(m(6)));

    std::vector<uint32_t> made;
    for (const MapRecord& record : image.maps()) made.push_back(record.number);
    CHECK_EQ(made.size(), size_t(4));
    CHECK_EQ(made[0], 0u);
    CHECK_EQ(made[1], 1u);
    CHECK_EQ(made[2], 4u);
    CHECK_EQ(made[3], 5u);
    CHECK(image.maps()[2].valid);
    CHECK_EQ(image.maps()[2].words[15], image_summary(3));
    CHECK_EQ(image.read_register(reg::CAPTURE_VALID), valid);
    CHECK_EQ((image.read_register(reg::STATUS) >> 8) & 3, 0u);

    // Periods went on through the test maps
    CHECK_EQ(image.health().published().size(), size_t(5));
    CHECK_EQ(image.health().published()[2].map_number, 2u);

    // An SDRAM test start abandons the capture window
    image.write_register(reg::TEST_CONTROL, 1);
    image.command(command_bit::SDRAM_TEST);
    CHECK_EQ(image.read_register(reg::CAPTURE_VALID), 0u);
}

void test_test_mode_refusals()
{
    Image image(small_upgrade(20));
    image.command(command_bit::SDRAM_TEST | command_bit::TEST_FRAME);
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 1u << 9 | 1u << 11);
    image.write_register(reg::TEST_CONTROL, 0x601);
    image.command(command_bit::TEST_FRAME);
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 1u << 9);
    image.command(command_bit::SDRAM_TEST);
    CHECK_EQ(image.read_register(reg::TEST_STATUS), 0u);
    for (uint16_t address = reg::TEST_FAIL_ADDRESS; address <= reg::TEST_ERRORS; ++address)
        CHECK_EQ(image.read_register(address), 0u);
    CHECK_EQ(image.frames().size(), size_t(0));
}

// ============================================================================
// Registers
// ============================================================================

void test_health_registers()
{
    Image upgrade(small_upgrade(20));
    CHECK_EQ(upgrade.read_register(reg::FEATURES), 3u);
    CHECK_EQ(upgrade.read_register(reg::HEALTH_CONTROL), 0u);
    CHECK_EQ(upgrade.read_register(reg::HEALTH_LIMITS), kDefaultLimits);
    CHECK_EQ(upgrade.read_register(reg::TEST_CONTROL), 0u);
    upgrade.write_register(reg::FEATURES, 0);
    upgrade.write_register(reg::HEALTH_LIMITS, 0xFFFFFFFF);
    upgrade.write_register(reg::TEST_CONTROL, 0xFFFFFFFF);
    upgrade.write_register(reg::HEALTH_CONTROL, 0xFFFFFFFC);
    CHECK_EQ(upgrade.read_register(reg::FEATURES), 3u);
    CHECK_EQ(upgrade.read_register(reg::HEALTH_LIMITS), 0xFFFF0F0Fu);
    CHECK_EQ(upgrade.read_register(reg::TEST_CONTROL), 0x701u);
    CHECK_EQ(upgrade.read_register(reg::HEALTH_CONTROL), 0u);
    CHECK_EQ(register_address("health_limits"), int(reg::HEALTH_LIMITS));
    CHECK_EQ(register_address("HEALTH_FIGURES"), int(reg::HEALTH_FIGURES));

    // The shipping image has none of them
    Registers registers = small_upgrade(20);
    registers.variant = Variant::shipping;
    Image shipping(registers);
    shipping.write_register(reg::HEALTH_CONTROL, 1);
    shipping.write_register(reg::TEST_CONTROL, 1);
    shipping.command(command_bit::SDRAM_TEST);
    for (uint16_t address : {reg::FEATURES, reg::HEALTH_CONTROL, reg::HEALTH_LIMITS, reg::TEST_CONTROL,
                             reg::TEST_STATUS})
        CHECK_EQ(shipping.read_register(address), 0u);
    run_image(shipping, health_start(kHistory + 40) + 1);
    CHECK_EQ(shipping.maps().size(), size_t(2));
    CHECK_EQ(shipping.maps()[0].words[15], 0u);
    CHECK_EQ(shipping.maps()[1].words[15], 0u);
    CHECK_EQ(shipping.read_register(reg::HEALTH_SUMMARY), 0u);
}

void test_health_hex()
{
    HealthSet set;
    set.map_number = 300;
    set.period     = 16;
    for (int m = 0; m < kMics; ++m) {
        set.mic[m].ones        = uint32_t(m);
        set.mic[m].unpartnered = 1000;
        set.mic[m].longest_run = m == 63 ? 2000 : 5;
        set.mic[m].level[1]    = uint64_t(1) << 30;
    }
    set.finish();
    std::ostringstream out;
    write_health_hex(out, {set, set});

    std::vector<std::string> lines;
    std::istringstream in(out.str());
    for (std::string line; std::getline(in, line);) lines.push_back(line);
    CHECK_EQ(lines.size(), size_t(2 * 521));
    CHECK_EQ(lines[0], std::string("# health 300"));
    CHECK_EQ(lines[521], std::string("# health 300"));
    CHECK_EQ(lines[1 + 8 * 7 + 0], std::string("00000007"));
    CHECK_EQ(lines[1 + 8 * 7 + 3], std::string("00000005"));
    CHECK_EQ(lines[1 + 8 * 7 + 5], std::string("24000000"));
    CHECK_EQ(lines[1 + 8 * 63 + 6], std::string("00000003"));
    CHECK_EQ(lines[1 + 512], std::string("0000012c"));
    CHECK_EQ(lines[1 + 513], std::string("2c004081"));
    CHECK_EQ(lines[1 + 514], std::string("00000000"));
    CHECK_EQ(lines[1 + 515], std::string("80000000"));
    CHECK_EQ(lines[1 + 517], std::string("ffffffff"));
}

// ============================================================================
// Judgement
// ============================================================================

void test_health_judgement()
{
    HealthSet set;
    set.map_number = 7;
    set.period     = 651;
    for (int m = 0; m < kMics; ++m) {
        set.mic[m].ones = set.mic[m].unpartnered = 0;
        set.mic[m].longest_run = 3;
        set.mic[m].level[0] = uint64_t(651) * (1000000 + 1000 * m);
        set.mic[m].level[1] = uint64_t(651) * 4000;
    }
    set.mic[5].level[0]  = uint64_t(651) * 400000;
    set.mic[9].level[0]  = uint64_t(651) * 50000;
    set.mic[11].level[0] = uint64_t(651) * 5000000;
    set.finish();

    // Every copy flag is set here, so rebuild the flags by hand
    for (int m = 0; m < kMics; ++m) set.mic[m].flags = m == 20 ? health_flag::STUCK : 0;
    const HealthRules rules;
    HealthJudgement judgement = judge_health({set}, rules);
    CHECK(judgement.judged[0]);
    CHECK(!judgement.judged[1]);
    CHECK_EQ(judgement.verdict[20], health_verdict::LINE);
    CHECK_EQ(judgement.verdict[21], health_verdict::LINE);
    CHECK_EQ(judgement.verdict[5], health_verdict::WEAK);
    CHECK_EQ(judgement.verdict[9], health_verdict::WEAK | health_verdict::SILENT);
    CHECK_EQ(judgement.verdict[11], health_verdict::LOUD);
    CHECK_EQ(judgement.verdict[0], 0u);

    // Floors taken off the level before the median
    HealthFloors floors{};
    for (auto& row : floors) row = {1500.0, 1900.0};
    judgement = judge_health({set}, rules, &floors);
    CHECK(judgement.judged[1]);
    CHECK_EQ(judgement.verdict[1], 0u);
    CHECK_EQ(judgement.excess[0][1], 2100.0);
    std::vector<HealthSet> quiet(2, set);
    quiet[1].mic[3].level[1] = uint64_t(651) * 2000;
    CHECK_EQ(mean_floors(quiet)[3][1], 3000.0);

    // No weak verdict on an uncalibrated unit
    CHECK(host_rules(true).weak == 0.5);
    CHECK(host_rules(false).weak == 0.0);
    judgement = judge_health({set}, host_rules(false));
    CHECK_EQ(judgement.verdict[5], 0u);
    CHECK_EQ(judgement.verdict[9], health_verdict::SILENT);
    CHECK_EQ(judgement.verdict[11], health_verdict::LOUD);
}

void test_health_judgement_window()
{
    HealthSet set;
    set.map_number = 2;
    set.period     = 651;
    for (int m = 0; m < kMics; ++m) {
        set.mic[m].longest_run = 3;
        set.mic[m].level[0] = uint64_t(651) * 1000000;
        set.mic[m].level[1] = uint64_t(651) * 1000000;
        set.mic[m].flags = 0;
    }
    std::vector<HealthSet> window(3, set);

    // Verdict from the mean excess of the three sets
    window[1].mic[4].level[0] = uint64_t(651) * 400000;
    window[0].mic[6].level[0] = uint64_t(651) * 200000;
    window[1].mic[6].level[0] = uint64_t(651) * 200000;
    HealthJudgement judgement = judge_health(window, host_rules(true));
    CHECK_EQ(judgement.excess[4][0], 800000.0);
    CHECK_EQ(judgement.verdict[4], 0u);
    CHECK_EQ(judgement.verdict[6], health_verdict::WEAK);
    CHECK_EQ(judge_health({window[1]}, host_rules(true)).verdict[4], health_verdict::WEAK);

    // Excess scaled by |w|^2 of the measured weight
    int32_t words[kWeightWords];
    for (int m = 0; m < kMics; ++m)
        for (int b = 0; b < kBands; ++b) {
            words[4 * m + 2 * b]     = 32768;
            words[4 * m + 2 * b + 1] = 0;
        }
    words[4 * 6]     = 0;
    words[4 * 6 + 1] = 46341;
    HealthGains gains = weight_gains(words);
    CHECK(std::fabs(gains[6][0] - 2.0) < 1e-4);
    CHECK_EQ(gains[6][1], 1.0);
    judgement = judge_health(window, host_rules(true), nullptr, &gains);
    CHECK_EQ(judgement.verdict[6], 0u);

    // A weight of 0 leaves the microphone out of the levels
    words[4 * 6 + 1] = 0;
    gains = weight_gains(words);
    judgement = judge_health(window, host_rules(true), nullptr, &gains);
    CHECK_EQ(judgement.verdict[6], 0u);
    CHECK_EQ(judgement.excess[6][0], 0.0);

    // Silent verdict only where the median stands at twice the mean floor
    HealthFloors floors{};
    for (auto& row : floors) row = {400000.0, 200000.0};
    window[0].mic[12].level[0] = window[1].mic[12].level[0] = window[2].mic[12].level[0] = uint64_t(651) * 440000;
    window[0].mic[12].level[1] = window[1].mic[12].level[1] = window[2].mic[12].level[1] = uint64_t(651) * 250000;
    judgement = judge_health(window, host_rules(true), &floors);
    CHECK(judgement.judged[0] && judgement.judged[1]);
    CHECK(!judgement.silent_given[0]);
    CHECK(judgement.silent_given[1]);
    CHECK_EQ(judgement.verdict[12], health_verdict::WEAK | health_verdict::SILENT);
    for (auto& row : floors) row = {400000.0, 400000.0};
    judgement = judge_health(window, host_rules(true), &floors);
    CHECK_EQ(judgement.verdict[12], health_verdict::WEAK);
    CHECK_EQ(judge_health(window, host_rules(false), &floors).verdict[12], 0u);

    // A line fault needs a flag in every set
    window[0].mic[30].flags = health_flag::COPY;
    window[2].mic[30].flags = health_flag::COPY;
    for (HealthSet& each : window) each.mic[41].flags = health_flag::COPY;
    judgement = judge_health(window, host_rules(true));
    CHECK(judgement.unsettled[30]);
    CHECK_EQ(judgement.verdict[30], 0u);
    CHECK_EQ(judgement.verdict[31], 0u);
    CHECK_EQ(judgement.excess[30][0], 0.0);
    CHECK_EQ(judgement.verdict[40], health_verdict::LINE);
    CHECK_EQ(judgement.verdict[41], health_verdict::LINE);
}

}  // namespace

int main()
{
    return testing::run({
        {"health_counts_and_partner",        test_health_counts_and_partner},
        {"health_run_limit",                 test_health_run_limit},
        {"health_run_saturation",            test_health_run_saturation},
        {"health_density_and_copy_limits",   test_health_density_and_copy_limits},
        {"health_limits_clamped",            test_health_limits_clamped},
        {"health_float_word",                test_health_float_word},
        {"health_level_sum",                 test_health_level_sum},
        {"health_against_definitions",       test_health_against_definitions},
        {"health_publication_rules",         test_health_publication_rules},
        {"health_limits_at_period_start",    test_health_limits_at_period_start},
        {"test_mode_maps",                   test_test_mode_maps},
        {"test_mode_refusals",               test_test_mode_refusals},
        {"health_registers",                 test_health_registers},
        {"health_hex",                       test_health_hex},
        {"health_judgement",                 test_health_judgement},
        {"health_judgement_window",          test_health_judgement_window},
    });
}
