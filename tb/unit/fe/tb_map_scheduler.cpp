// ============================================================================
// tb_map_scheduler.cpp   Map schedule, apply, descriptors and written count
// ============================================================================

#include <cstdint>
#include <algorithm>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "Vtb_map_scheduler_top.h"
#include "verilated.h"

namespace {

// ============================================================================
// Scenario
// ============================================================================

constexpr int64_t kFirstWindow    = 433;    // cycle of input sample 0
constexpr int64_t kBasebandCycles = 3072;
constexpr int64_t kHistory        = 144;
constexpr int64_t kCommitLead     = 254;    // commit cycle before the map start
constexpr int64_t kResetLoad      = 320;    // table load after the reset release

struct Settings {
  int band0, band1, cols, rows, u0, delay_base, snapshots, spacing, period, shift;
};

// shadow values as written, and the active values after the limits; sets 6
// to 11 sit at the bound of the beamformer schedule, 12 and 13 differ only in
// the grid, and random sets follow
std::vector<Settings> kShadow = {
  {50332,  80531, 80,  60, 100, 8,   3, 10, 40, 6},
  {50332,  80531,  0,  63, 200, 8, 100,  0, 20, 6},
  {60000,  80531, 40,  30, 300, 8,   3, 10, 40, 6},
  {60000, 100663, 80,  60, 400, 8,   3, 10, 40, 6},
  {40265,  49152, 10,  10, 500, 8,   2, 10, 30, 6},
  {45000,  49152, 10,  10, 600, 8,   2, 10, 9999, 6},
  {50332,  80531, 80,  60, 700, 8,   9,  1, 100, 6},
  {50332,  80531, 80,  60, 800, 8,  10,  1, 100, 6},
  {50332,  80531, 20,  40, 900, 8,  30,  1, 40, 6},
  {50332,  80531, 20,  40, 1000, 8, 31,  1, 40, 6},
  {50332,  80531, 80,  60, 1100, 8, 64, 10, 632, 6},
  {50332,  80531, 80,  60, 1200, 8, 64, 10, 631, 6},
  {50332,  80531, 10,  10, 1300, 8,  2, 10, 100, 6},
  {50332,  80531, 10,  10, 1400, 8,  2, 10, 100, 6},
};
std::vector<Settings> kActive = {
  {50332,  80531, 80,  60, 100, 8,   3, 10, 40, 6},
  {50332,  80531,  1,  60, 200, 8,  19,  1, 20, 6},
  {60000,  80531, 40,  30, 300, 8,   3, 10, 40, 6},
  {60000, 100663, 80,  60, 400, 8,   3, 10, 40, 6},
  {40265,  49152, 10,  10, 500, 8,   2, 10, 30, 6},
  {45000,  49152, 10,  10, 600, 8,   2, 10, 4095, 6},
  {50332,  80531, 80,  60, 700, 8,   9,  1, 100, 6},
  {50332,  80531, 80,  60, 800, 8,   9,  1, 100, 6},
  {50332,  80531, 20,  40, 900, 8,  30,  1, 40, 6},
  {50332,  80531, 20,  40, 1000, 8, 30,  1, 40, 6},
  {50332,  80531, 80,  60, 1100, 8, 64, 10, 632, 6},
  {50332,  80531, 80,  60, 1200, 8, 63, 10, 631, 6},
  {50332,  80531, 10,  10, 1300, 8,  2, 10, 100, 6},
  {50332,  80531, 10,  10, 1400, 8,  2, 10, 100, 6},
};

// Snapshot count bound in closed form: snapshot s of the worst-case
// schedule starts at the latest of 8 T + s D and i S T + (s - i) D
constexpr int64_t kSampleCycles = 7680;

int64_t worst_start(const Settings& s, int64_t cost, int index) {
  int64_t start = 8 * kSampleCycles + index * cost;
  for (int i = 1; i <= index; ++i)
    start = std::max(start, i * s.spacing * kSampleCycles + (index - i) * cost);
  return start;
}

int bound_snapshots(const Settings& s) {
  const int64_t cost = 12 * (int64_t(s.rows) * s.cols + 48);
  int count = 1;
  for (int n = 2; n <= s.snapshots; ++n) {
    if (s.spacing * (n - 1) + 2 > s.period)
      break;
    if (worst_start(s, cost, n - 1) - (n - 1) * s.spacing * kSampleCycles > 62 * kSampleCycles)
      break;
    if (worst_start(s, cost, n - 1) + cost > (s.period + 8) * kSampleCycles)
      break;
    count = n;
  }
  return count;
}

// expected content of every map of one reset stretch
struct MapPlan {
  int settings;      // index into kActive, -1 when the map is skipped
  bool history_ok;
};

int geometry_word(int set, int index) {
  return (set * 9173 + index * 37 + 5) & 0x3ffff;
}

int failures = 0;

void fail(const std::string& text) {
  if (failures < 30)
    std::printf("FAIL: %s\n", text.c_str());
  ++failures;
}

int popcount16(unsigned value) {
  int count = 0;
  for (value &= 0xffff; value; value &= value - 1)
    ++count;
  return count;
}

// ============================================================================
// Bench
// ============================================================================

struct Bench {
  Vtb_map_scheduler_top dut;
  int64_t time_ps = 0;
  int64_t cycle = 0;              // clk_fe cycle since the reset release
  int64_t written_expected = 0;
  unsigned previous_gray = 0;

  // beamformer model state
  int req_meta = 0, req_sync = 0, req_seen = 0;
  int bf_state = 0;               // 0 idle, 1 reading geometry, 2 holding
  int bf_addr = 0;
  int bf_ack = 0;
  std::vector<int> bf_geometry;
  uint32_t bf_desc_map = 0;
  std::vector<uint32_t> bf_snapshot;
  std::map<uint32_t, int64_t> ack_release;  // map number -> earliest ack cycle
  std::vector<std::pair<uint32_t, std::vector<int>>> received;
  std::vector<std::vector<uint32_t>> received_desc;
  int last_req = 0;

  std::vector<uint32_t> descriptor_now() {
    return {dut.desc_band0, dut.desc_band1, dut.desc_cols, dut.desc_rows, dut.desc_u0,
            dut.desc_du, dut.desc_snapshots, dut.desc_spacing, dut.desc_period,
            dut.desc_map_number, dut.desc_start_index, dut.desc_history_ok};
  }

  void set_shadow(int index) {
    const Settings& s = kShadow[index];
    dut.shadow_band0 = s.band0;
    dut.shadow_band1 = s.band1;
    dut.shadow_cols = s.cols;
    dut.shadow_rows = s.rows;
    dut.shadow_u0 = s.u0;
    dut.shadow_delay_base = s.delay_base;
    dut.shadow_snapshots = s.snapshots;
    dut.shadow_spacing = s.spacing;
    dut.shadow_period = s.period;
    dut.shadow_power_shift = s.shift;
  }

  // one beamformer clock edge
  void bf_edge() {
    // inputs for this edge
    // the word addressed at this edge is on geo_rd_data after it
    if (bf_state == 1)
      dut.geo_rd_addr = bf_addr;
    dut.clk_bf = 1;
    dut.eval();
    if (bf_state == 1) {
      bf_geometry.push_back(int(dut.geo_rd_data));
      if (++bf_addr == 128) {
        bf_state = 2;
        received.push_back({bf_desc_map, bf_geometry});
      }
    } else if (bf_state == 2) {
      auto hold = ack_release.find(bf_desc_map);
      if (hold == ack_release.end() || cycle >= hold->second) {
        if (descriptor_now() != bf_snapshot)
          fail("descriptor changed before its acknowledge, map " + std::to_string(bf_desc_map));
        bf_ack ^= 1;
        bf_state = 0;
      } else if (descriptor_now() != bf_snapshot) {
        fail("descriptor changed while held, map " + std::to_string(bf_desc_map));
      }
    }
    // two-flop synchroniser of the request
    req_sync = req_meta;
    req_meta = dut.desc_req_toggle;
    if (bf_state == 0 && req_sync != req_seen) {
      req_seen = req_sync;
      bf_state = 1;
      bf_addr = 0;
      bf_geometry.clear();
      bf_snapshot = descriptor_now();
      bf_desc_map = dut.desc_map_number;
      received_desc.push_back(bf_snapshot);
    }
    dut.desc_ack_toggle = bf_ack;
    dut.eval();
    dut.clk_bf = 0;
    dut.eval();
  }

  // advances to the next clk_fe rising edge, serving clk_bf edges on the way
  void fe_edge() {
    const int64_t edge = time_ps + 20000;
    while (true) {
      const int64_t bf_next = ((time_ps - 1500) / 8000 + 1) * 8000 + 1500;
      if (bf_next >= edge)
        break;
      time_ps = bf_next;
      bf_edge();
    }
    time_ps = edge;
    dut.clk_fe = 1;
    dut.eval();
    dut.clk_fe = 0;
    dut.eval();
  }

  void reset(int shadow, int geometry, int cycles) {
    set_shadow(shadow);
    write_geometry(geometry);
    dut.rst_fe = 1;
    dut.apply = 0;
    // the reset plan clears both toggles together
    bf_ack = 0;
    req_meta = req_sync = req_seen = 0;
    bf_state = 0;
    dut.desc_ack_toggle = 0;
    for (int i = 0; i < cycles; ++i)
      fe_edge();
    dut.rst_fe = 0;
    cycle = 0;
    written_expected = 0;
    previous_gray = 0;
    last_req = 0;
  }

  void write_geometry(int set) {
    for (int i = 0; i < 128; ++i) {
      dut.geo_write = 1;
      dut.geo_write_addr = i;
      dut.geo_write_data = geometry_word(set, i);
      fe_edge();
    }
    dut.geo_write = 0;
  }

  // One host apply: its cycle, shadow set, geometry set and the map that
  // must take it
  struct Apply {
    int64_t at;
    int shadow;
    int geometry;
    int effective_map;
  };

  // Marking writes of the register file, by cycle, and the mark it holds
  // when the run starts
  struct Marks {
    bool initial = false;
    std::vector<int64_t> writes;
  };

  void run(const std::string& name, const std::vector<MapPlan>& plan,
           std::vector<Apply> applies, int64_t stop_cycle, int initial_geometry,
           const Marks& marks = {false, {}}) {
    // expected map starts from the plan
    std::vector<int64_t> start_index, start_cycle;
    std::vector<int> geometry_of;
    int64_t m = kHistory;
    int current = plan.front().settings;
    int current_geometry = initial_geometry;
    for (size_t k = 0; k < plan.size(); ++k) {
      start_index.push_back(m);
      start_cycle.push_back(kFirstWindow + 8 * 384 * m);
      if (plan[k].settings >= 0 && plan[k].settings != current) {
        current = plan[k].settings;
        for (const Apply& a : applies)
          if (a.effective_map == int(k))
            current_geometry = a.geometry;
      }
      geometry_of.push_back(current_geometry);
      m += kActive[current].period;
    }

    size_t next_apply = 0;
    received.clear();
    received_desc.clear();
    std::vector<int64_t> toggles;

    // Calibration pulses: a take in the release cycle and at every commit, a
    // load after the reset and at the start of every map whose set carried
    // the mark
    bool mark = marks.initial;
    std::vector<int64_t> takes, loads;
    std::vector<int64_t> want_takes = {0}, want_loads = {kResetLoad};
    for (const Apply& a : applies)
      if (start_cycle[a.effective_map] - kCommitLead + 1 < stop_cycle)
        want_takes.push_back(start_cycle[a.effective_map] - kCommitLead + 1);

    for (; cycle < stop_cycle; ++cycle) {
      // host side inputs for this cycle: the shadow geometry of an apply is
      // written in the 130 cycles before it
      dut.apply = 0;
      dut.geo_write = 0;
      for (const Apply& a : applies) {
        if (cycle >= a.at - 130 && cycle < a.at - 2) {
          dut.geo_write = 1;
          dut.geo_write_addr = int(cycle - (a.at - 130));
          dut.geo_write_data = geometry_word(a.geometry, int(cycle - (a.at - 130)));
        }
      }
      if (next_apply < applies.size() && cycle == applies[next_apply].at) {
        set_shadow(applies[next_apply].shadow);
        dut.apply = 1;
        ++next_apply;
      }
      dut.calibration_mark = mark;
      dut.eval();

      // the register file clears the mark at a take unless a marking write
      // lands in the same cycle
      const bool marking = std::find(marks.writes.begin(), marks.writes.end(), cycle) != marks.writes.end();
      if (dut.calibration_take) {
        takes.push_back(cycle);
        if (mark)
          for (size_t k = 0; k < plan.size(); ++k)
            if (start_cycle[k] - kCommitLead + 1 == cycle && start_cycle[k] + 1 < stop_cycle)
              want_loads.push_back(start_cycle[k] + 1);
      }
      if (dut.calibration_load)
        loads.push_back(cycle);
      mark = marking || (mark && !dut.calibration_take);

      // band frequencies in force
      int expect_settings = plan.front().settings;
      for (size_t k = 0; k < plan.size(); ++k)
        if (plan[k].settings >= 0 && cycle >= start_cycle[k] + 1)
          expect_settings = plan[k].settings;
      const uint64_t bands = dut.band_freq;
      if (int(bands & 0x1ffff) != kActive[expect_settings].band0 ||
          int((bands >> 17) & 0x1ffff) != kActive[expect_settings].band1)
        fail(name + ": band frequencies wrong at cycle " + std::to_string(cycle));

      // apply pending from the cycle after the apply through its map start
      bool expect_pending = false;
      for (size_t i = 0; i < next_apply; ++i) {
        const Apply& a = applies[i];
        const int64_t until = start_cycle[a.effective_map];
        if (cycle > a.at && cycle <= until)
          expect_pending = true;
      }
      if (bool(dut.apply_pending) != expect_pending)
        fail(name + ": apply_pending " + std::to_string(dut.apply_pending) + " at cycle " +
             std::to_string(cycle));

      // written count and its Gray code
      const unsigned gray = dut.written_gray;
      const unsigned binary = unsigned(dut.written_count) & 0xffff;
      if (gray != (binary ^ (binary >> 1)))
        fail(name + ": Gray code does not match W");
      if (popcount16(gray ^ previous_gray) > 1)
        fail(name + ": Gray code stepped more than one bit");
      previous_gray = gray;
      if (int64_t(dut.written_count) != written_expected)
        fail(name + ": W " + std::to_string(dut.written_count) + " expected " +
             std::to_string(written_expected));
      if (dut.written)
        ++written_expected;

      // descriptor requests
      if (int(dut.desc_req_toggle) != last_req) {
        last_req = dut.desc_req_toggle;
        toggles.push_back(cycle);
        if (int64_t(dut.written_count) >= int64_t(dut.desc_start_index) + 2)
          fail(name + ": descriptor offered after sample m_k + 1 was written");
      }

      // map starts and skips
      for (size_t k = 0; k < plan.size(); ++k) {
        if (cycle == start_cycle[k]) {
          if (!dut.sample_start || int64_t(dut.baseband_index) != start_index[k])
            fail(name + ": map " + std::to_string(k) + " start cycle not at its index");
        }
        if (cycle == start_cycle[k] + 1) {
          if (int64_t(dut.active_map) != int64_t(k))
            fail(name + ": active map " + std::to_string(dut.active_map) + " expected " +
                 std::to_string(k));
          if (bool(dut.map_skipped) != (plan[k].settings < 0))
            fail(name + ": map_skipped wrong for map " + std::to_string(k));
        }
      }

      fe_edge();
    }

    // every offered map arrived once, with its settings and geometry
    size_t received_index = 0;
    for (size_t k = 0; k < plan.size(); ++k) {
      if (start_cycle[k] + 2 > stop_cycle)
        break;
      if (plan[k].settings < 0)
        continue;
      if (received_index >= received_desc.size()) {
        fail(name + ": map " + std::to_string(k) + " never offered");
        break;
      }
      const auto& desc = received_desc[received_index];
      const Settings& s = kActive[plan[k].settings];
      const std::vector<uint32_t> want = {
          uint32_t(s.band0), uint32_t(s.band1), uint32_t(s.cols), uint32_t(s.rows),
          uint32_t(s.u0), uint32_t(s.u0 + 1), uint32_t(s.snapshots), uint32_t(s.spacing),
          uint32_t(s.period), uint32_t(k), uint32_t(start_index[k]), uint32_t(plan[k].history_ok)};
      if (desc != want) {
        std::string got, exp;
        for (size_t i = 0; i < want.size(); ++i) {
          got += std::to_string(desc[i]) + " ";
          exp += std::to_string(want[i]) + " ";
        }
        fail(name + ": descriptor of map " + std::to_string(k) + " is " + got + "expected " + exp);
      }
      if (received_index < received.size()) {
        const auto& words = received[received_index].second;
        for (int i = 0; i < 128; ++i)
          if (words.size() != 128 || words[i] != geometry_word(geometry_of[k], i)) {
            fail(name + ": geometry of map " + std::to_string(k) + " word " + std::to_string(i) +
                 " is " + std::to_string(words.size() == 128 ? words[i] : -1) + " expected " +
                 std::to_string(geometry_word(geometry_of[k], i)));
            break;
          }
      }
      const int64_t toggle = received_index < toggles.size() ? toggles[received_index] : -1;
      if (toggle != start_cycle[k] + 1)
        fail(name + ": request for map " + std::to_string(k) + " at cycle " +
             std::to_string(toggle) + " expected " + std::to_string(start_cycle[k] + 1));
      ++received_index;
    }
    auto cycles_text = [](const std::vector<int64_t>& list) {
      std::string text;
      for (size_t i = 0; i < list.size() && i < 8; ++i)
        text += " " + std::to_string(list[i]);
      return list.size() > 8 ? text + " ..." : text;
    };
    std::sort(want_loads.begin(), want_loads.end());
    if (takes != want_takes)
      fail(name + ": calibration_take at" + cycles_text(takes) + ", expected at" + cycles_text(want_takes));
    if (loads != want_loads)
      fail(name + ": calibration_load at" + cycles_text(loads) + ", expected at" + cycles_text(want_loads));

    std::printf("%s: %zu descriptors received, %lld written events, %zu takes, %zu loads\n",
                name.c_str(), received_desc.size(), (long long)written_expected, takes.size(),
                loads.size());
  }
};

int64_t map_cycle(int64_t index) {
  return kFirstWindow + 8 * 384 * index;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  bench.dut.clk_fe = 0;
  bench.dut.clk_bf = 0;
  bench.dut.geo_write = 0;
  bench.dut.eval();

  // Map starts of the first stretch, from the active periods 40, 20, 20, 40, ...
  const int64_t m1 = 184, m2 = 204, m4 = 264, m5 = 304, m8 = 424, m10 = 504;
  std::vector<MapPlan> plan = {
      {0, true},  {1, true},  {1, true},  {2, false}, {2, false}, {2, false},
      {3, false}, {3, false}, {-1, false}, {3, false}, {3, true}};
  std::vector<Bench::Apply> applies = {
      {map_cycle(m1) - 257, 1, 1, 1},      // at the limit, taken at map 1
      {map_cycle(m2) - 256, 2, 2, 3},      // one cycle late, taken at map 3
      {map_cycle(m4) + 1000, 3, 3, 6},     // map 4 not acknowledged in time
  };
  bench.ack_release[4] = map_cycle(m5) - 100;
  bench.ack_release[7] = map_cycle(m8) + 1000;

  bench.reset(0, 0, 8);
  bench.run("stretch 1", plan, applies, map_cycle(m10) + 5000, 0);

  // reset in mid-map with a new shadow set, then a band change at map 1
  const int64_t r1 = 174;
  std::vector<MapPlan> plan2 = {{4, true}, {5, false}};
  std::vector<Bench::Apply> applies2 = {{map_cycle(r1) - 300, 5, 5, 1}};
  bench.ack_release.clear();
  bench.reset(4, 4, 5);
  bench.run("stretch 2", plan2, applies2, map_cycle(204) + 5000, 4);

  // Sets at the bound of the beamformer schedule, each applied for the next map
  for (size_t i = 6; i < kShadow.size(); ++i)
    if (bound_snapshots(kShadow[i]) != kActive[i].snapshots)
      fail("reference bound of set " + std::to_string(i) + " is " +
           std::to_string(bound_snapshots(kShadow[i])));
  std::vector<MapPlan> plan3 = {{6, true}, {7, true}, {8, true}, {9, true}, {10, true}, {11, true}};
  std::vector<Bench::Apply> applies3;
  int64_t start3 = kHistory;
  for (size_t k = 1; k < plan3.size(); ++k) {
    start3 += kActive[plan3[k - 1].settings].period;
    applies3.push_back({map_cycle(start3) - 300, plan3[k].settings, plan3[k].settings, int(k)});
  }
  bench.ack_release.clear();
  bench.reset(6, 6, 5);
  bench.run("bound", plan3, applies3, map_cycle(start3) + 5000, 6);

  // Calibration mark: cleared by the reset take, carried by the applies to
  // maps 2, 5 and 7 and each a break there, missed by the apply to map 4
  // whose marking write lands in its own take cycle. The write for map 2
  // lands in its commit cycle, a cycle before the take.
  std::vector<MapPlan> plan5 = {
      {12, true},  {13, true},  {12, false}, {12, false}, {13, true},
      {12, false}, {12, false}, {13, false}, {13, false}, {13, true}};
  std::vector<Bench::Apply> applies5;
  Bench::Marks marks5;
  marks5.initial = true;
  for (int k : {1, 2, 4, 5, 7})
    applies5.push_back({map_cycle(kHistory + 100 * k) - 300, plan5[k].settings, plan5[k].settings, k});
  marks5.writes = {map_cycle(kHistory + 200) - kCommitLead,
                   map_cycle(kHistory + 400) - kCommitLead + 1,
                   map_cycle(kHistory + 500) - kCommitLead + 1};
  bench.ack_release.clear();
  bench.reset(12, 12, 5);
  bench.run("calibration", plan5, applies5, map_cycle(kHistory + 900) + 5000, 12, marks5);

  // Random legal sets against the closed form
  uint64_t state = 2024;
  auto next = [&](int range) {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return int((state >> 33) % uint64_t(range));
  };
  std::vector<MapPlan> plan4;
  std::vector<Bench::Apply> applies4;
  int64_t start4 = kHistory;
  for (int k = 0; k < 40; ++k) {
    Settings set = {50332, 80531, 1 + next(80), 1 + next(60), 2000 + k, 8, 1 + next(64),
                    k % 4 ? 1 + next(8) : 1 + next(255), 16 + next(k % 2 ? 60 : 240), 6};
    Settings active = set;
    active.snapshots = bound_snapshots(set);
    kShadow.push_back(set);
    kActive.push_back(active);
    const int index = int(kShadow.size()) - 1;
    plan4.push_back({index, true});
    if (k > 0) {
      start4 += kActive[index - 1].period;
      applies4.push_back({map_cycle(start4) - 300, index, 6 + k % 6, k});
    }
  }
  int cut_by_schedule = 0;
  for (const MapPlan& map : plan4) {
    const Settings& set = kShadow[map.settings];
    const int reach = std::min(set.snapshots, (set.period - 2) / set.spacing + 1);
    cut_by_schedule += kActive[map.settings].snapshots < reach;
  }
  std::printf("random bound: %d of %zu sets cut by the schedule\n", cut_by_schedule, plan4.size());
  bench.reset(plan4.front().settings, 6, 5);
  bench.run("random bound", plan4, applies4, map_cycle(start4) + 5000, 6);

  if (failures) {
    std::printf("tb_map_scheduler: %d failures\n", failures);
    return 1;
  }
  std::printf("tb_map_scheduler: PASS\n");
  return 0;
}
