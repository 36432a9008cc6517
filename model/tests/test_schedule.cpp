// ============================================================================
// test_schedule.cpp   Written count, map schedule, apply and resets
// ============================================================================

#include "acam/beamformer.h"
#include "acam/image.h"
#include "acam/testing.h"

#include <algorithm>
#include <vector>

using namespace acam;

namespace {

// Word alternating between all ones and all zeros sits in the CIC null
uint64_t quiet_word(uint64_t period)
{
    return period & 1 ? ~uint64_t(0) : 0;
}

Registers small_grid(int rows, int cols, int snapshots, int spacing, int period)
{
    Registers registers;
    registers.grid_size        = uint32_t(rows) << 8 | uint32_t(cols);
    registers.snapshots        = uint32_t(snapshots);
    registers.snapshot_spacing = uint32_t(spacing);
    registers.map_period       = uint32_t(period);
    return registers;
}

void run_until(Image& image, uint64_t period)
{
    while (image.pdm_index() < period) image.push_pdm(quiet_word(image.pdm_index()));
}

int64_t map_start_period(int64_t start)
{
    return start * kPdmPerBaseband;
}

// ============================================================================
// Written count and release
// ============================================================================

void test_written_count_release()
{
    CHECK(!MapScheduler::released(300, 301));
    CHECK(MapScheduler::released(300, 302));
    CHECK(!MapScheduler::late(300, 364));
    CHECK(MapScheduler::late(300, 365));

    Image image(small_grid(2, 3, 4, 10, 651));
    run_until(image, 192 * 100);
    CHECK_EQ(image.written_count(), 100);
    CHECK_EQ(image.read_register(reg::SAMPLE_COUNT), 100u);

    // The last snapshot at 174 is released when sample 175 is written
    int64_t last = kHistory + 3 * 10;
    run_until(image, uint64_t(192 * (last + 2) - 1));
    CHECK(image.maps().empty());
    image.push_pdm(0);
    CHECK_EQ(image.maps().size(), size_t(1));
    CHECK_EQ(image.maps()[0].pdm_index, uint64_t(192 * (last + 2) - 1));
    CHECK_EQ(image.written_count(), last + 2);
    CHECK(image.maps()[0].valid);
}

void test_map_start_indices()
{
    Image image(small_grid(2, 3, 4, 10, 200));
    run_until(image, 192 * (144 + 200 * 3));
    CHECK_EQ(image.maps().size(), size_t(3));
    for (uint32_t k = 0; k < 3; ++k) {
        const MapRecord& record = image.maps()[k];
        CHECK_EQ(record.number, k);
        CHECK_EQ(record.words[1], k);
        CHECK_EQ(record.words[2], 144 + 200 * k);
        CHECK(record.valid);
    }
    CHECK_EQ(image.read_register(reg::MAP_COUNT), 3u);
}

void test_snapshot_count_limit()
{
    Registers registers = small_grid(1, 1, 64, 10, 100);
    ImagingSet set = limit_imaging(registers);
    CHECK_EQ(set.snapshots, 10);
    registers.map_period = 16;
    registers.snapshot_spacing = 300;
    set = limit_imaging(registers);
    CHECK_EQ(set.snapshots, 1);
    CHECK_EQ(set.spacing, 255);

    registers = Registers();
    registers.grid_size = 0x3F7F;
    registers.grid_u0 = 200000;
    registers.grid_dv = -200000;
    registers.delay_base = 0xFFFFFFFF;
    registers.power_shift = 16;
    registers.map_period = 3;
    registers.gx[3] = -999999;
    set = limit_imaging(registers);
    CHECK_EQ(set.cols, 80);
    CHECK_EQ(set.rows, 60);
    CHECK_EQ(set.u0, 131071);
    CHECK_EQ(set.dv, -131072);
    CHECK_EQ(set.delay_base, 127);
    CHECK_EQ(set.power_shift, 15);
    CHECK_EQ(set.period, 16);
    CHECK_EQ(set.gx[3], -131072);
    registers.grid_size = 0;
    set = limit_imaging(registers);
    CHECK_EQ(set.cols, 1);
    CHECK_EQ(set.rows, 1);
}

// ============================================================================
// Apply and band change
// ============================================================================

void test_apply_at_map_start()
{
    for (int lead : {-kApplyPointPeriods, -kApplyPointPeriods - 1}) {
        Image image(small_grid(2, 3, 4, 10, 200));
        int64_t start_1 = map_start_period(144 + 200);
        std::vector<uint32_t> phase_after;
        image.observe_samples([&](uint32_t, const int32_t*, const int32_t*) {
            phase_after.push_back(image.oscillator(0).phase());
        });

        run_until(image, uint64_t(start_1 - 400));
        image.write_register(reg::BAND0_FREQ, 60398);
        image.write_register(reg::GRID_SIZE, 0x0304);
        run_until(image, uint64_t(start_1 - lead));
        image.command(command_bit::APPLY);
        run_until(image, uint64_t(start_1 + kApplyPointPeriods + 2));
        image.write_register(reg::GRID_SIZE, 0x0105);
        run_until(image, uint64_t(map_start_period(144 + 600)));

        CHECK_EQ(image.maps().size(), size_t(3));
        const MapRecord& first = image.maps()[1];
        const MapRecord& second = image.maps()[2];
        if (lead == -kApplyPointPeriods) {
            // Taken at the latch, so the later grid write waits
            CHECK_EQ(first.words[4], 60398u);
            CHECK_EQ(first.words[3] & 0x3FFF, 0x0304u);
            CHECK(!first.valid);
            CHECK_EQ(second.words[4], 60398u);
            CHECK(second.valid);

            // Mixers switch at input sample 8 m_1
            size_t switch_sample = size_t(8 * (144 + 200));
            uint32_t step_before = (phase_after[switch_sample - 1] - phase_after[switch_sample - 2]) & 0x3FFFF;
            uint32_t step_at = (phase_after[switch_sample] - phase_after[switch_sample - 1]) & 0x3FFFF;
            CHECK_EQ(step_before, 50332u);
            CHECK_EQ(step_at, 60398u);
        } else {
            CHECK_EQ(first.words[4], 50332u);
            CHECK(first.valid);
            CHECK_EQ(second.words[4], 60398u);
            CHECK_EQ(second.words[3] & 0x3FFF, 0x0105u);
            CHECK(!second.valid);
        }
    }
}

void test_history_break_default_period()
{
    Image image(small_grid(2, 3, 4, 10, 651));
    run_until(image, uint64_t(map_start_period(144 + 651) - 1000));
    image.write_register(reg::BAND1_FREQ, 70000);
    image.command(command_bit::APPLY);
    run_until(image, uint64_t(map_start_period(144 + 3 * 651) - 1000));
    image.write_register(reg::GRID_U0, -1000);
    image.command(command_bit::APPLY);
    run_until(image, uint64_t(map_start_period(144 + 5 * 651)));

    CHECK_EQ(image.maps().size(), size_t(5));
    const bool expected[] = {true, false, true, true, true};
    for (int k = 0; k < 5; ++k) CHECK_EQ(image.maps()[size_t(k)].valid, expected[k]);
    CHECK_EQ(image.maps()[3].words[6], uint32_t(-1000));
    CHECK_EQ(image.read_register(reg::MAP_DROPPED), 1u);
    CHECK_EQ(image.read_register(reg::MAP_COUNT), 4u);
}

void test_history_break_short_period()
{
    Image image(small_grid(1, 2, 2, 10, 100));
    run_until(image, uint64_t(map_start_period(144 + 100) - 100));
    image.write_register(reg::BAND0_FREQ, 40265);
    image.command(command_bit::APPLY);
    run_until(image, uint64_t(map_start_period(144 + 500)));
    CHECK_EQ(image.maps().size(), size_t(5));
    const bool expected[] = {true, false, false, true, true};
    for (int k = 0; k < 5; ++k) CHECK_EQ(image.maps()[size_t(k)].valid, expected[k]);
}

// ============================================================================
// Resets and enables
// ============================================================================

void test_front_end_reset_restarts_schedule()
{
    Image image(small_grid(2, 3, 8, 10, 200));
    run_until(image, uint64_t(map_start_period(144 + 200 + 30)));
    image.write_register(reg::SOFT_RESET, 1);
    CHECK_EQ(image.maps().size(), size_t(2));
    CHECK(!image.maps()[1].valid);
    CHECK(image.maps()[1].words.empty());
    CHECK_EQ((image.read_register(reg::STATUS) >> 1) & 1, 0u);
    run_until(image, image.pdm_index() + 5000);
    image.write_register(reg::SOFT_RESET, 0);

    uint64_t release = image.pdm_index();
    run_until(image, release + uint64_t(map_start_period(144 + 200)));
    CHECK_EQ(image.maps().size(), size_t(3));
    CHECK_EQ(image.maps()[2].number, 0u);
    CHECK_EQ(image.maps()[2].words[2], 144u);
    CHECK(image.maps()[2].valid);
    CHECK_EQ(image.read_register(reg::MAP_DROPPED), 1u);
}

void test_beamformer_reset()
{
    Image image(small_grid(2, 3, 8, 10, 200));
    run_until(image, uint64_t(map_start_period(144 + 200 + 30)));
    image.write_register(reg::SOFT_RESET, 2);
    run_until(image, uint64_t(map_start_period(144 + 400 + 10)));
    image.write_register(reg::SOFT_RESET, 0);
    run_until(image, uint64_t(map_start_period(144 + 800)));

    CHECK_EQ(image.maps().size(), size_t(4));
    const bool expected[] = {true, false, false, true};
    for (int k = 0; k < 4; ++k) {
        CHECK_EQ(image.maps()[size_t(k)].number, uint32_t(k));
        CHECK_EQ(image.maps()[size_t(k)].valid, expected[k]);
    }
    CHECK_EQ(image.read_register(reg::MAP_DROPPED), 2u);
}

void test_apply_pending_at_front_end_reset()
{
    Image image(small_grid(2, 3, 4, 10, 200));
    run_until(image, 1000);
    image.write_register(reg::SOFT_RESET, 1);
    image.write_register(reg::BAND0_FREQ, 45000);
    image.command(command_bit::APPLY);
    image.write_register(reg::SOFT_RESET, 0);
    CHECK_EQ(image.active_set().freq[0], 45000u);
    run_until(image, image.pdm_index() + uint64_t(map_start_period(144 + 200)));
    CHECK_EQ(image.maps().size(), size_t(1));
    CHECK(image.maps()[0].valid);
    CHECK_EQ(image.maps()[0].words[4], 45000u);
}

void test_imaging_disable()
{
    Registers registers = small_grid(2, 3, 4, 10, 200);
    registers.control = control_bit::MAP_FRAMES;
    Image image(registers);
    run_until(image, uint64_t(map_start_period(144 + 400) + kApplyPointPeriods + 1));
    CHECK(image.maps().empty());
    CHECK_EQ(image.read_register(reg::ACTIVE_MAP), 2u);
    image.write_register(reg::CONTROL, 3);
    run_until(image, uint64_t(map_start_period(144 + 800)));
    CHECK_EQ(image.maps().size(), size_t(1));
    CHECK_EQ(image.maps()[0].number, 3u);
    CHECK(image.maps()[0].valid);
}

// Start of snapshot s in the worst-case schedule, in closed form
int64_t worst_start(const ImagingSet& set, int s)
{
    int64_t cost = snapshot_cycles(set);
    int64_t spacing = int64_t(set.spacing) * kBfCyclesPerSample;
    int64_t start = kCarryAllowance + s * cost;
    for (int i = 1; i <= s; ++i) start = std::max(start, i * spacing + (s - i) * cost);
    return start;
}

bool schedule_fits(const ImagingSet& set, int count)
{
    int64_t spacing = int64_t(set.spacing) * kBfCyclesPerSample;
    if (set.spacing * (count - 1) + 2 > set.period) return false;
    for (int s = 0; s < count; ++s)
        if (worst_start(set, s) - s * spacing > kLagLimit) return false;
    int64_t finish = worst_start(set, count - 1) + snapshot_cycles(set);
    return finish <= int64_t(set.period) * kBfCyclesPerSample + kCarryAllowance;
}

void test_schedule_bound()
{
    // Full grid at S = 1: snapshot 8 starts 465,408 cycles after its
    // release and snapshot 9 would start 515,904 cycles after, beyond 62 T
    Registers registers = small_grid(60, 80, 9, 1, 100);
    CHECK_EQ(limit_imaging(registers).snapshots, 9);
    registers.snapshots = 10;
    CHECK_EQ(limit_imaging(registers).snapshots, 9);
    ImagingSet set = limit_imaging(registers);
    set.snapshots = 9;
    CHECK_EQ(worst_start(set, 8) - 8 * kBfCyclesPerSample, 465408);
    CHECK_EQ(worst_start(set, 9) - 9 * kBfCyclesPerSample, 515904);

    // 40 x 20 pixels at S = 1 and P = 40: 30 snapshots end by 40 T + 8 T
    registers = small_grid(40, 20, 30, 1, 40);
    CHECK_EQ(limit_imaging(registers).snapshots, 30);
    registers.snapshots = 31;
    CHECK_EQ(limit_imaging(registers).snapshots, 30);

    // The default set and the shortest period that holds it
    CHECK_EQ(limit_imaging(Registers()).snapshots, 64);
    registers = Registers();
    registers.map_period = 632;
    CHECK_EQ(limit_imaging(registers).snapshots, 64);
    registers.map_period = 631;
    CHECK_EQ(limit_imaging(registers).snapshots, 63);

    // Iterative bound against the closed form
    uint64_t state = 12345;
    auto next = [&](int range) {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        return int((state >> 33) % uint64_t(range));
    };
    for (int trial = 0; trial < 2000; ++trial) {
        registers = small_grid(1 + next(60), 1 + next(80), 1 + next(64),
                               trial % 3 ? 1 + next(10) : 1 + next(255),
                               trial % 2 ? 16 + next(300) : 16 + next(4080));
        set = limit_imaging(registers);
        CHECK(schedule_fits(set, set.snapshots));
        if (set.snapshots < int(registers.snapshots)) CHECK(!schedule_fits(set, set.snapshots + 1));
    }
}

void test_schedule_bound_maps()
{
    // Largest set at the bound and the first one beyond it, which is cut
    // to the same count when applied
    for (int snapshots : {9, 10}) {
        Image image(small_grid(60, 80, snapshots, 1, 100));
        run_until(image, uint64_t(map_start_period(144 + 100)));
        CHECK_EQ(image.maps().size(), size_t(1));
        const MapRecord& record = image.maps()[0];
        CHECK(record.valid);
        CHECK_EQ((record.words[3] >> 16) & 0x7F, 9u);
        CHECK_EQ(record.words.size(), size_t(kHeaderWords + 2 * 4800));
    }
}

void test_schedule_end_bound_maps()
{
    // Full grid at S = 1 and P = 61 is held by the end of the map: eight
    // snapshots end within the carry allowance of the next release, a ninth
    // is cut, and one period less keeps seven
    Registers registers = small_grid(60, 80, 8, 1, 61);
    CHECK_EQ(limit_imaging(registers).snapshots, 8);
    registers.snapshots = 9;
    CHECK_EQ(limit_imaging(registers).snapshots, 8);
    ImagingSet set = limit_imaging(registers);
    CHECK(schedule_fits(set, 8));
    CHECK(!schedule_fits(set, 9));
    registers.map_period = 60;
    CHECK_EQ(limit_imaging(registers).snapshots, 7);

    // Back-to-back maps at the bound are all valid with the count kept
    for (int snapshots : {8, 9}) {
        Image image(small_grid(60, 80, snapshots, 1, 61));
        run_until(image, uint64_t(map_start_period(144 + 2 * 61)));
        CHECK_EQ(image.maps().size(), size_t(2));
        for (const MapRecord& record : image.maps()) {
            CHECK(record.valid);
            CHECK_EQ((record.words[3] >> 16) & 0x7F, 8u);
        }
        CHECK_EQ(image.maps()[1].start, int64_t(144 + 61));
    }
}

}  // namespace

int main()
{
    return testing::run({
        {"test_written_count_release",             test_written_count_release},
        {"test_map_start_indices",                 test_map_start_indices},
        {"test_snapshot_count_limit",              test_snapshot_count_limit},
        {"test_apply_at_map_start",                test_apply_at_map_start},
        {"test_history_break_default_period",      test_history_break_default_period},
        {"test_history_break_short_period",        test_history_break_short_period},
        {"test_front_end_reset_restarts_schedule", test_front_end_reset_restarts_schedule},
        {"test_beamformer_reset",                  test_beamformer_reset},
        {"test_apply_pending_at_front_end_reset",  test_apply_pending_at_front_end_reset},
        {"test_imaging_disable",                   test_imaging_disable},
        {"test_schedule_bound",                    test_schedule_bound},
        {"test_schedule_bound_maps",               test_schedule_bound_maps},
        {"test_schedule_end_bound_maps",           test_schedule_end_bound_maps},
    });
}
