// ============================================================================
// tb_health_monitor.cpp   Health monitor against the figure definitions
// ============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_health_monitor_top.h"
#include "verilated.h"

namespace {

// ============================================================================
// Timing of the front end
// ============================================================================

// Cycle c counts from the first clk_fe cycle out of the front-end reset
// (c = 0), and the inputs of cycle c are taken by the edge that ends it.
//
// PDM index. fe_timing clears its phase counter in reset and adds one per
// cycle, so the counter reads c mod 16 in cycle c. The ACAM Design
// Specification, Section 2, makes counter value 0 the start of PDM period
// k and period 0 the first after the release, so cycle c lies in period
// p = c >> 4.
// fe_unit loads rise_bits from pdm_data_q in the cycle whose counter equals
// the rise phase, and fall_bits likewise (Section 3.1), and integrates
// channel 2j + 0 from rise_bits[j] and 2j + 1 from fall_bits[j]. Hence
// b(2j, p) is pdm_data_q[j] in cycle 16p + rise_phase and b(2j + 1, p) is
// pdm_data_q[j] in cycle 16p + fall_phase. Every other cycle of a period
// carries random levels, so a monitor that samples at the wrong phase fails.
//
// Map start. fe_timing raises window_next at counter value 0 of period 27,
// the first period 3 after primed is set at the end of period 23, and
// registers it into sample_start, so input sample window 0 starts in cycle
// 16 * 27 + 1 = 433 (Section 16.4) and window j in cycle 433 + 384 j. The
// map scheduler asserts map_start in cycle 0 of window 8 m_k with m_0 = 144
// (Section 4.3), which is cycle 433 + 3,072 m_k.
//
// Period boundary. The period of map k covers PDM indices 192 m_k to
// 192 m_(k+1) - 1 (Section 17.2), whose first bit is taken in cycle
// 3,072 m_k + rise_phase, 433 - rise_phase cycles before map start k. Its
// last bit is taken in cycle 3,072 m_(k+1) - 16 + fall_phase, 449 -
// fall_phase cycles before map start k + 1. Bits of a period therefore
// begin to arrive before its own map start, and the bench assigns them by
// index and never by the map_start pulse. Band sample n is on the ring bus
// in sample cycles 69 + 16 c + 2 b of window 8 n + 7 (channel c of a unit,
// band b, the cycles that tb_front_end checks on fe_unit), which follow map
// start m_k when n >= m_k, so the band samples of the period of map k are
// n = m_k to m_(k+1) - 1.
//
// The bench checks the phase counter, sample_start, sample_index and
// baseband_index of fe_timing against these cycles in every run.

constexpr int     kMics           = 64;
constexpr int64_t kHistory        = 144;
constexpr int64_t kBitsPerSample  = 192;
constexpr int64_t kFirstWindow    = 433;
constexpr int64_t kWindowCycles   = 384;
constexpr int64_t kBasebandCycles = 3072;
constexpr int     kRingFirst      = 69;
constexpr int     kRingLast       = 311;
constexpr int64_t kFullScale      = 65535;

constexpr uint32_t kLimitsReset   = 0x04000401;

// Moved only by --window-offset, which shows that the timing check can fail
int64_t first_window = kFirstWindow;

// Cleared by --no-hold, which shows that an unreached case fails the run
bool hold_procedures = true;

int64_t map_start_cycle(int64_t start) { return first_window + kBasebandCycles * start; }

// ============================================================================
// Checks and coverage
// ============================================================================

struct CheckClass {
  int64_t compared = 0;
  int64_t failed   = 0;
};

std::map<std::string, CheckClass> checks;
std::map<std::string, int64_t>    coverage;
int                               failures = 0;
int                               stop_after = 0;  // --stop-after, for the planted-fault runs

void check(const std::string& name, bool good, const std::string& text) {
  CheckClass& entry = checks[name];
  ++entry.compared;
  if (good)
    return;
  ++entry.failed;
  ++failures;
  if (entry.failed <= 4)
    std::printf("ERROR %s: %s\n", name.c_str(), text.c_str());
  if (stop_after && failures >= stop_after) {
    std::printf("FAIL tb_health_monitor: stopped after %d failures\n", failures);
    std::exit(1);
  }
}

void cover(const std::string& name, bool hit = true) {
  if (hit)
    ++coverage[name];
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%08llx", static_cast<unsigned long long>(value));
  return text;
}

// ============================================================================
// Figures, flags and register words
// ============================================================================

struct Limits {
  uint32_t raw;
  int      run_limit;
  int      density_shift;
  int      copy_shift;
};

Limits take_limits(uint32_t raw) {
  Limits limits;
  limits.raw           = raw;
  limits.run_limit     = std::max<int>(16, int(raw >> 16));
  limits.density_shift = std::clamp<int>(int(raw & 15), 1, 8);
  limits.copy_shift    = std::clamp<int>(int((raw >> 8) & 15), 1, 8);
  return limits;
}

struct Figures {
  uint32_t ones        = 0;
  uint32_t transitions = 0;
  uint32_t unpartnered = 0;
  uint32_t longest     = 0;
  std::array<uint64_t, 2> level{0, 0};
};

struct Period {
  int64_t number  = 0;
  int64_t start   = 0;                             // m_k, baseband
  int64_t end     = 0;                             // m_(k+1)
  bool    counted = false;
  Limits  limits  = take_limits(kLimitsReset);
  std::array<Figures, kMics> figures{};

  uint32_t samples() const { return uint32_t(kBitsPerSample * (end - start)); }
};

struct Flags {
  bool stuck   = false;
  bool density = false;
  bool copy    = false;
};

Flags flags_of(const Period& period, int mic) {
  const Figures& fig  = period.figures[mic];
  const int64_t  t    = period.samples();
  Flags flags;
  flags.stuck   = int64_t(fig.longest) >= period.limits.run_limit;
  flags.density = std::llabs(2 * int64_t(fig.ones) - t) > (t >> period.limits.density_shift);
  flags.copy    = int64_t(fig.unpartnered) < (t >> period.limits.copy_shift);
  return flags;
}

uint32_t floating_word(uint64_t level) {
  int length = 0;
  while (length < 64 && (level >> length) != 0)
    ++length;
  const int exponent = std::max(0, length - 27);
  return (uint32_t(exponent) << 27) | uint32_t(level >> exponent);
}

uint32_t summary_of(const Period& period) {
  uint32_t stuck = 0, density = 0, copy = 0;
  for (int mic = 0; mic < kMics; ++mic) {
    const Flags flags = flags_of(period, mic);
    stuck   += flags.stuck;
    density += flags.density;
    copy    += flags.copy;
  }
  return stuck | (1u << 7) | (density << 8) | (copy << 16) | (uint32_t(period.number & 0xff) << 24);
}

// Register image of a read set: 0x004A to 0x0051 and 0x0400 to 0x05FF
struct Image {
  std::array<uint32_t, 8>   words{};
  std::array<uint32_t, 512> figures{};
  int64_t                   number = -1;           // -1 when nothing is published
};

Image image_of(const Period& period) {
  Image image;
  image.number   = period.number;
  image.words[0] = uint32_t(period.number);
  image.words[1] = summary_of(period);
  for (int mic = 0; mic < kMics; ++mic) {
    const Figures& fig   = period.figures[mic];
    const Flags    flags = flags_of(period, mic);
    const uint32_t bit   = 1u << (mic & 31);
    const int      half  = mic >> 5;
    if (flags.stuck)   image.words[2 + half] |= bit;
    if (flags.density) image.words[4 + half] |= bit;
    if (flags.copy)    image.words[6 + half] |= bit;
    uint32_t* words = &image.figures[8 * mic];
    words[0] = fig.ones;
    words[1] = fig.transitions;
    words[2] = fig.unpartnered;
    words[3] = fig.longest;
    words[4] = floating_word(fig.level[0]);
    words[5] = floating_word(fig.level[1]);
    words[6] = uint32_t(flags.stuck) | uint32_t(flags.density) << 1 | uint32_t(flags.copy) << 2;
    words[7] = 0;
  }
  return image;
}

uint32_t image_word(const Image& image, uint32_t address) {
  if (address >= 0x004a && address <= 0x0051)
    return image.words[address - 0x004a];
  if (address >= 0x0400 && address <= 0x05ff)
    return image.figures[address - 0x0400];
  return 0;
}

std::string class_of(uint32_t address) {
  static const char* const word_names[8] = {"HEALTH_MAP", "HEALTH_SUMMARY", "stuck word", "stuck word",
                                            "density word", "density word", "copy word", "copy word"};
  static const char* const figure_names[8] = {"O", "R", "A", "L", "E0", "E1", "flags", "figure 7"};
  if (address >= 0x004a && address <= 0x0051)
    return word_names[address - 0x004a];
  if (address >= 0x0400 && address <= 0x05ff)
    return figure_names[address & 7];
  return "outside";
}

// ============================================================================
// Stimulus
// ============================================================================

enum class Bit { Random, Stuck0, Stuck1, Runs, CopyPartner, CopyExact, DensityExact };

struct MicPlan {
  Bit    kind        = Bit::Random;
  double probability = 0.5;                        // ones density, or the kept share of a copy
  int    delta       = 0;                          // run length U + delta, or target + delta
  bool   high        = true;                       // density target above or below T / 2
};

enum class Band { Small, Wide, FullScale, Zero, Exact, Mixed };

struct BandPlan {
  Band kind = Band::Small;
  std::vector<uint64_t> targets;                   // one per period, in turn
};

struct HoldRead {
  int     map;                                     // hold set relative to this map start
  int64_t offset;
  bool    straddle;                                // reads without the hold across the map start
  int64_t length = 1600;                           // cycles under the hold
};

struct Segment {
  std::string name;
  int rise = 1;
  int fall = 15;
  std::vector<int64_t>  periods;                   // P of map k
  std::vector<uint32_t> limits;                    // HEALTH_LIMITS taken by map k
  std::vector<int>      enable;                    // HEALTH_CONTROL bit 0 at map start k
  std::array<MicPlan, kMics>      mics{};
  std::array<BandPlan, 2 * kMics> bands{};
  std::vector<HoldRead> reads;
  int     sweep_every  = 1;                        // free sweep in one period of so many
  int     end_map      = 0;                        // the reset falls in the period of this map
  int64_t end_offset   = 0;                        // cycles after that map start
  int     reset_cycles = 4;
  bool    register_reset = false;                  // RESET_N: registers back to their reset values
  bool    after_publication = false;               // reset in the cycle after the publication at end_map
};

uint64_t isqrt(uint64_t value) {
  uint64_t root = uint64_t(std::sqrt(double(value)));
  while (root * root > value) --root;
  while ((root + 1) * (root + 1) <= value) ++root;
  return root;
}

// Greedy sum of squares, two per band sample, none above full scale
std::vector<std::pair<int32_t, int32_t>> decompose(uint64_t target, std::mt19937_64& rng) {
  std::vector<std::pair<int32_t, int32_t>> words;
  uint64_t rest = target;
  while (rest != 0) {
    int32_t part[2];
    for (int i = 0; i < 2; ++i) {
      const int64_t root = int64_t(std::min<uint64_t>(isqrt(rest), kFullScale));
      rest -= uint64_t(root * root);
      part[i] = (rng() & 1) ? int32_t(root) : -int32_t(root);
    }
    words.emplace_back(part[0], part[1]);
  }
  return words;
}

// ============================================================================
// Bench
// ============================================================================

class Bench {
 public:
  explicit Bench(uint64_t seed) : top_(std::make_unique<Vtb_health_monitor_top>()), rng_(seed) {
    top_->clk_fe = 0;
    top_->rst_fe = 1;
    top_->limits = kLimitsReset;
    for (int i = 0; i < 4; ++i)
      step_clock();
  }

  ~Bench() { top_->final(); }

  void run(const Segment& segment);
  void report() const;

 private:
  struct Event {
    int64_t  cycle;
    uint32_t value;
  };

  struct PendingRead {
    bool     valid = false;
    uint32_t address = 0;
    std::vector<uint32_t> allowed;
    bool     in_publication = false;
  };

  void step_clock() {
    top_->clk_fe = 1;
    top_->eval();
    top_->clk_fe = 0;
    top_->eval();
  }

  void plan_schedule(const Segment& segment);
  void plan_controls(const Segment& segment);
  void plan_reads(const Segment& segment);
  void add_sweep(int64_t start, int spacing_max);

  void generate_bits(int64_t pdm_index);
  void band_word(int mic, int band, int64_t sample, int32_t* xi, int32_t* xq);
  void map_start(int64_t cycle, int map);
  void publish(const Period& period, int64_t cycle);
  void check_read(int64_t cycle);

  int period_of_bit(int64_t pdm_index);
  Limits planned_limits(int map) const {
    return take_limits(segment_->limits[std::min<size_t>(size_t(map), segment_->limits.size() - 1)]);
  }
  int period_of_sample(int64_t sample);

  std::unique_ptr<Vtb_health_monitor_top> top_;
  std::mt19937_64 rng_;

  // schedule of the segment
  const Segment*          segment_ = nullptr;
  std::vector<Period>     periods_;
  std::vector<int64_t>    starts_;                 // map start cycles
  std::vector<Event>      enable_events_, hold_events_, limits_events_;
  std::vector<std::pair<int64_t, uint32_t>> reads_;
  size_t                  enable_next_ = 0, hold_next_ = 0, limits_next_ = 0, read_next_ = 0;
  uint32_t                enable_ = 0, hold_ = 0, limits_ = kLimitsReset;
  int64_t                 hold_since_ = 0;
  int64_t                 end_cycle_ = 0;
  size_t                  bit_cursor_ = 0, sample_cursor_ = 0;

  // monitor reference
  std::array<int, kMics>       previous_{};
  std::array<int, kMics>       bit_{};
  std::array<uint32_t, kMics>  run_{};
  std::array<int64_t, kMics>   run_count_{};       // stimulus run length
  std::array<uint32_t, kMics>  target_count_{};    // exact targets met so far
  std::array<int, kMics>       target_period_{};
  Image                        image_;
  Image                        image_before_;
  int64_t                      published_cycle_ = -10;
  int64_t                      published_total_ = 0;

  // band stimulus per mic and band: words still to send of an exact target
  std::array<std::vector<std::pair<int32_t, int32_t>>, 2 * kMics> exact_words_;
  std::array<int, 2 * kMics>   exact_period_{};

  PendingRead pending_;
};

// ----------------------------------------------------------------------------
// Planning
// ----------------------------------------------------------------------------

void Bench::plan_schedule(const Segment& segment) {
  periods_.clear();
  starts_.clear();
  int64_t start = kHistory;
  for (size_t k = 0; k < segment.periods.size(); ++k) {
    Period period;
    period.number = int64_t(k);
    period.start  = start;
    period.end    = start + segment.periods[k];
    periods_.push_back(period);
    starts_.push_back(map_start_cycle(start));
    start = period.end;
  }
  if (segment.end_map >= int(starts_.size()) ||
      segment.end_offset >= kBasebandCycles * segment.periods[size_t(segment.end_map)]) {
    std::printf("ERROR bench: segment %s ends past its schedule\n", segment.name.c_str());
    std::exit(2);
  }
  end_cycle_ = starts_[segment.end_map] + segment.end_offset;

  // Only the segment made for it resets in the cycle after a publication
  if (end_cycle_ == starts_[segment.end_map] + 1 && !segment.after_publication)
    ++end_cycle_;
  if (segment.after_publication && segment.end_offset != 1) {
    std::printf("ERROR bench: segment %s must reset in the cycle after map start %d\n", segment.name.c_str(),
                segment.end_map);
    std::exit(2);
  }
}

// Each control takes the planned value at a map start, and is changed in the
// cycle of that map start, one cycle before or at a random earlier cycle.
// Decoy values between map starts must not be taken.
void Bench::plan_controls(const Segment& segment) {
  enable_events_.clear();
  limits_events_.clear();
  hold_events_.clear();
  int64_t previous = 0;
  for (size_t k = 0; k < starts_.size() && starts_[k] <= end_cycle_; ++k) {
    const int64_t at = starts_[k];
    std::uniform_int_distribution<int64_t> anywhere(previous + 1, at);
    const int64_t choice = int64_t(rng_() % 4);

    const uint32_t enable = uint32_t(segment.enable[std::min(k, segment.enable.size() - 1)]);
    const int64_t enable_at = choice == 0 ? at : choice == 1 ? at - 1 : anywhere(rng_);
    if (enable_at > previous + 4 && (rng_() % 3) == 0)
      enable_events_.push_back({previous + 2 + int64_t(rng_() % uint64_t(enable_at - previous - 3)), enable ^ 1});
    enable_events_.push_back({enable_at, enable});

    const uint32_t limits = segment.limits[std::min(k, segment.limits.size() - 1)];
    const int64_t limits_choice = int64_t(rng_() % 4);
    const int64_t limits_at = limits_choice == 0 ? at : limits_choice == 1 ? at - 1 : anywhere(rng_);
    if (limits_at > previous + 4)
      limits_events_.push_back({previous + 2 + int64_t(rng_() % uint64_t(limits_at - previous - 3)),
                                uint32_t(rng_())});
    limits_events_.push_back({limits_at, limits});
    previous = at;
  }
  std::sort(enable_events_.begin(), enable_events_.end(),
            [](const Event& a, const Event& b) { return a.cycle < b.cycle; });
  std::sort(limits_events_.begin(), limits_events_.end(),
            [](const Event& a, const Event& b) { return a.cycle < b.cycle; });
}

void Bench::add_sweep(int64_t start, int spacing_max) {
  std::vector<uint32_t> addresses;
  for (uint32_t address = 0x004a; address <= 0x0051; ++address)
    addresses.push_back(address);
  for (uint32_t address = 0x0400; address <= 0x05ff; ++address)
    addresses.push_back(address);
  for (uint32_t address : {0x0049u, 0x0052u, 0x0028u, 0x0029u, 0x03ffu, 0x0600u, 0xffffu, 0x244au})
    addresses.push_back(address);
  int64_t cycle = start;
  for (uint32_t address : addresses) {
    reads_.emplace_back(cycle, address);
    cycle += 1 + int64_t(rng_() % uint64_t(spacing_max));
  }
}

void Bench::plan_reads(const Segment& segment) {
  reads_.clear();

  // free sweeps, one somewhere in a period
  for (size_t k = 0; k + 1 < starts_.size(); ++k) {
    if (int(k) % segment.sweep_every != 0)
      continue;
    const int64_t room = starts_[k + 1] - starts_[k] - 2000;
    add_sweep(starts_[k] + 3 + int64_t(rng_() % uint64_t(room)), 3);
  }

  // host procedure: hold, one burst, release; or a burst across the map start
  for (const HoldRead& read : segment.reads) {
    const int64_t at = starts_[read.map] + read.offset;
    if (read.straddle) {
      add_sweep(starts_[read.map] - 300, 1);
      continue;
    }
    if (!hold_procedures)
      continue;
    hold_events_.push_back({at, 1});
    add_sweep(at + 2, 2);
    for (int64_t start : starts_)
      if (start > at + 1200 && start + 1200 < at + read.length)
        add_sweep(start + 10, 2);
    hold_events_.push_back({at + read.length, 0});
  }

  // first cycles after the release, then sparse single reads, also through the reset
  reads_.emplace_back(0, 0x004bu);
  reads_.emplace_back(1, 0x0400u + uint32_t(rng_() % 512));
  for (int64_t cycle = 50; cycle < end_cycle_ + segment.reset_cycles + 40; cycle += 700 + int64_t(rng_() % 3000))
    reads_.emplace_back(cycle, (rng_() & 1) ? 0x0400u + uint32_t(rng_() % 512) : 0x004au + uint32_t(rng_() % 8));
  for (int64_t cycle = end_cycle_ - 2; cycle < end_cycle_ + segment.reset_cycles + 3; ++cycle)
    reads_.emplace_back(cycle, (cycle & 1) ? 0x004bu : 0x0400u + uint32_t(rng_() % 512));

  // one read per cycle, the first planned wins
  std::stable_sort(reads_.begin(), reads_.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });
  reads_.erase(std::unique(reads_.begin(), reads_.end(),
                           [](const auto& a, const auto& b) { return a.first == b.first; }),
               reads_.end());
  std::sort(hold_events_.begin(), hold_events_.end(),
            [](const Event& a, const Event& b) { return a.cycle < b.cycle; });
}

// ----------------------------------------------------------------------------
// Reference of the figures
// ----------------------------------------------------------------------------

// Indices only grow within a segment, so the search starts at the last hit
int Bench::period_of_bit(int64_t pdm_index) {
  while (bit_cursor_ < periods_.size() && pdm_index >= kBitsPerSample * periods_[bit_cursor_].end)
    ++bit_cursor_;
  if (bit_cursor_ < periods_.size() && pdm_index >= kBitsPerSample * periods_[bit_cursor_].start)
    return int(bit_cursor_);
  return -1;
}

int Bench::period_of_sample(int64_t sample) {
  while (sample_cursor_ < periods_.size() && sample >= periods_[sample_cursor_].end)
    ++sample_cursor_;
  if (sample_cursor_ < periods_.size() && sample >= periods_[sample_cursor_].start)
    return int(sample_cursor_);
  return -1;
}

void Bench::generate_bits(int64_t pdm_index) {
  const int k = period_of_bit(pdm_index);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  // rising-edge microphones first, whose partner bit is of the last period
  for (int parity = 0; parity < 2; ++parity) {
    for (int mic = parity; mic < kMics; mic += 2) {
      const MicPlan& plan = segment_->mics[mic];
      const int partner = (mic & 1) ? bit_[mic - 1] : previous_[mic + 1];
      int bit = 0;

      if (k >= 0 && target_period_[mic] != k) {
        target_period_[mic] = k;
        target_count_[mic]  = 0;
      }

      switch (plan.kind) {
      case Bit::Random:
        bit = uniform(rng_) < plan.probability;
        break;
      case Bit::Stuck0:
        bit = 0;
        break;
      case Bit::Stuck1:
        bit = 1;
        break;
      case Bit::Runs: {
        const int64_t length = planned_limits(std::max(k, 0)).run_limit + plan.delta;
        bit = previous_[mic];
        if (++run_count_[mic] > length || pdm_index == 0) {
          bit = pdm_index == 0 ? int(rng_() & 1) : bit ^ 1;
          run_count_[mic] = 1;
        }
        break;
      }
      case Bit::CopyPartner:
        bit = partner && uniform(rng_) < plan.probability;
        break;
      case Bit::CopyExact: {
        // one extra 1 on each partner 0 until A reaches T >>> c + delta
        bit = partner;
        if (k >= 0 && !partner) {
          const Period& period = periods_[k];
          const int64_t target = int64_t(period.samples() >> planned_limits(k).copy_shift) + plan.delta;
          if (int64_t(target_count_[mic]) < target) {
            bit = 1;
            ++target_count_[mic];
          }
        }
        break;
      }
      case Bit::DensityExact: {
        // O spread evenly so that |2 O - T| = (T >>> d) + delta
        if (k < 0) {
          bit = uniform(rng_) < 0.5;
          break;
        }
        const Period& period = periods_[k];
        const int64_t t = period.samples();
        const int64_t limit = t >> planned_limits(k).density_shift;
        const int64_t excess = limit + plan.delta + ((limit + plan.delta) & 1);
        const int64_t ones = plan.high ? (t + excess) / 2 : (t - excess) / 2;
        const int64_t i = pdm_index - kBitsPerSample * period.start;
        bit = int(((i + 1) * ones) / t - (i * ones) / t);
        break;
      }
      }
      bit_[mic] = bit;
    }
  }

  // figures and runs
  for (int mic = 0; mic < kMics; ++mic) {
    const int bit = bit_[mic];
    const int partner = (mic & 1) ? bit_[mic - 1] : previous_[mic + 1];
    if (pdm_index == 0)
      run_[mic] = 1;
    else
      run_[mic] = bit == previous_[mic] ? std::min<uint32_t>(run_[mic] + 1, 65535) : 1;
    if (k >= 0) {
      Figures& fig = periods_[k].figures[mic];
      fig.ones        += uint32_t(bit);
      fig.transitions += uint32_t(bit != previous_[mic]);
      fig.unpartnered += uint32_t(bit && !partner);
      fig.longest      = std::max(fig.longest, run_[mic]);
    }
  }
  previous_ = bit_;
}

void Bench::band_word(int mic, int band, int64_t sample, int32_t* xi, int32_t* xq) {
  const int slot = 2 * mic + band;
  const BandPlan& plan = segment_->bands[slot];
  const int k = period_of_sample(sample);
  Band kind = plan.kind;
  if (kind == Band::Mixed)
    kind = Band(k < 0 ? 0 : (k + mic) % 4);

  switch (kind) {
  case Band::Small:
    *xi = int32_t(rng_() % 4001) - 2000;
    *xq = int32_t(rng_() % 4001) - 2000;
    break;
  case Band::Wide:
    *xi = int32_t(rng_() % (2 * kFullScale + 1)) - int32_t(kFullScale);
    *xq = int32_t(rng_() % (2 * kFullScale + 1)) - int32_t(kFullScale);
    break;
  case Band::FullScale:
    *xi = (rng_() & 1) ? int32_t(kFullScale) : -int32_t(kFullScale);
    *xq = (rng_() & 1) ? int32_t(kFullScale) : -int32_t(kFullScale);
    break;
  case Band::Zero:
  case Band::Mixed:
    *xi = 0;
    *xq = 0;
    break;
  case Band::Exact:
    *xi = 0;
    *xq = 0;
    if (k >= 0 && !plan.targets.empty()) {
      if (exact_period_[slot] != k) {
        exact_period_[slot] = k;
        exact_words_[slot] = decompose(plan.targets[size_t(k) % plan.targets.size()], rng_);
        std::reverse(exact_words_[slot].begin(), exact_words_[slot].end());
      }
      if (!exact_words_[slot].empty()) {
        *xi = exact_words_[slot].back().first;
        *xq = exact_words_[slot].back().second;
        exact_words_[slot].pop_back();
      }
    }
    break;
  }

  if (k >= 0)
    periods_[k].figures[mic].level[band] += uint64_t(int64_t(*xi) * *xi + int64_t(*xq) * *xq);
}

// ----------------------------------------------------------------------------
// Map start, publication and coverage
// ----------------------------------------------------------------------------

void Bench::publish(const Period& period, int64_t cycle) {
  image_before_    = image_;
  image_           = image_of(period);
  published_cycle_ = cycle;
  ++published_total_;

  const uint32_t t = period.samples();
  const Limits& limits = period.limits;
  cover("publication");
  cover("T at 192 * 4095", t == 192u * 4095u);
  cover("map number above 255", period.number > 255);
  cover("U written below 16", (limits.raw >> 16) < 16);
  cover("d written 0", (limits.raw & 15) == 0);
  cover("d written 9 or more", (limits.raw & 15) >= 9);
  cover("c written 0", ((limits.raw >> 8) & 15) == 0);
  cover("c written 9 or more", ((limits.raw >> 8) & 15) >= 9);

  for (int mic = 0; mic < kMics; ++mic) {
    const Figures& fig = period.figures[mic];
    const int64_t u = limits.run_limit;
    const int64_t density_limit = int64_t(t) >> limits.density_shift;
    const int64_t copy_limit = int64_t(t) >> limits.copy_shift;
    const int64_t excess = std::llabs(2 * int64_t(fig.ones) - int64_t(t));
    const char* edge = (mic & 1) ? "odd m" : "even m";

    cover("L = U - 1, stuck clear", fig.longest == u - 1);
    cover("L = U, stuck set", fig.longest == u);
    cover("L = 15 under U clamped to 16", fig.longest == 15 && (limits.raw >> 16) < 16);
    cover("L = 16 under U clamped to 16", fig.longest == 16 && (limits.raw >> 16) < 16);
    cover("L saturated at 65535", fig.longest == 65535);
    cover("|2O - T| = T >>> d, density clear", excess == density_limit);
    cover("|2O - T| = T >>> d + 1 or + 2, density set", excess == density_limit + 1 || excess == density_limit + 2);
    cover(std::string("A = T >>> c, copy clear, ") + edge, fig.unpartnered == copy_limit);
    cover(std::string("A = T >>> c - 1, copy set, ") + edge, fig.unpartnered + 1 == copy_limit);
    cover(std::string("copy flag from a copied partner, ") + edge,
          fig.unpartnered == 0 && segment_->mics[mic].kind == Bit::CopyPartner);
    for (int band = 0; band < 2; ++band) {
      const uint64_t level = fig.level[band];
      cover("E = 2^27 - 1, exponent 0", level == (uint64_t(1) << 27) - 1);
      cover("E = 2^27, exponent 1", level == (uint64_t(1) << 27));
      cover("E = 2^28 - 1, mantissa truncated", level == (uint64_t(1) << 28) - 1);
      cover("E at or above 2^44", level >= (uint64_t(1) << 44));
    }
  }
}

void Bench::map_start(int64_t cycle, int map) {
  Period& period = periods_[size_t(map)];
  uint32_t header = 0;

  if (map > 0) {
    const Period& last = periods_[size_t(map) - 1];
    const bool whole = last.counted && enable_;
    cover("counted, disabled at its end", last.counted && !enable_);
    cover("not counted, enabled at its end", !last.counted && enable_);
    if (whole)
      header = summary_of(last);
    if (whole && hold_)
      cover("publication kept out by the hold");
    if (whole && hold_ && hold_since_ < starts_[size_t(map) - 1])
      cover("second publication kept out by one hold");
    if (whole && hold_ && hold_events_.size() && std::any_of(hold_events_.begin(), hold_events_.end(),
                                                             [cycle](const Event& e) { return e.cycle == cycle && e.value; }))
      cover("hold set in the map start cycle");
    if (whole && hold_ && std::none_of(hold_events_.begin(), hold_events_.end(),
                                       [cycle](const Event& e) { return e.cycle == cycle && e.value; }))
      cover("hold set before the map start cycle");
    if (whole && !hold_ && std::any_of(hold_events_.begin(), hold_events_.end(),
                                       [cycle](const Event& e) { return e.cycle == cycle + 1 && e.value; }))
      cover("hold set one cycle after the map start");
    if (whole && !hold_)
      publish(last, cycle);
  }

  const uint32_t seen = top_->header_word;
  check("header_word", seen == header,
        "map " + std::to_string(map) + " of " + segment_->name + ": " + hex(seen) + ", expected " + hex(header));

  period.counted = enable_;
  period.limits  = take_limits(limits_);
  const uint32_t planned = planned_limits(map).raw;
  if (limits_ != planned) {
    std::printf("ERROR bench: limits %s at map %d, planned %s\n", hex(limits_).c_str(), map, hex(planned).c_str());
    std::exit(2);
  }
}

// ----------------------------------------------------------------------------
// Read port
// ----------------------------------------------------------------------------

void Bench::check_read(int64_t cycle) {
  if (!pending_.valid)
    return;
  pending_.valid = false;
  const uint32_t seen = top_->read_data;
  bool good = false;
  for (uint32_t value : pending_.allowed)
    good |= seen == value;
  if (pending_.in_publication && pending_.allowed[0] != pending_.allowed[1] && good)
    cover(seen == pending_.allowed[0] ? "word read in the publication cycle from the new set"
                                      : "word read in the publication cycle from the old set");

  std::string text = segment_->name + " cycle " + std::to_string(cycle - 1) + " address " + hex(pending_.address);
  if (pending_.address >= 0x0400 && pending_.address <= 0x05ff)
    text += " (mic " + std::to_string((pending_.address - 0x0400) >> 3) + ")";
  text += ", set of map " + std::to_string(image_.number) + ": " + hex(seen) + ", expected " + hex(pending_.allowed[0]);
  if (pending_.allowed.size() > 1)
    text += " or " + hex(pending_.allowed[1]);
  check(class_of(pending_.address), good, text);
}

// ----------------------------------------------------------------------------
// Segment
// ----------------------------------------------------------------------------

void Bench::run(const Segment& segment) {
  segment_ = &segment;
  plan_schedule(segment);
  plan_controls(segment);
  plan_reads(segment);
  enable_next_ = hold_next_ = limits_next_ = read_next_ = 0;
  previous_.fill(0);
  bit_.fill(0);
  run_.fill(1);
  run_count_.fill(0);
  target_period_.fill(-1);
  exact_period_.fill(-1);
  bit_cursor_ = sample_cursor_ = 0;
  published_cycle_ = -10;

  top_->rise_phase = uint8_t(segment.rise);
  top_->fall_phase = uint8_t(segment.fall);
  size_t next_map = 0;
  const int64_t last_cycle = end_cycle_ + segment.reset_cycles;

  for (int64_t cycle = 0; cycle < last_cycle; ++cycle) {
    const bool in_reset = cycle >= end_cycle_;
    const int  phase = int(cycle & 15);
    const int64_t pdm_index = cycle >> 4;

    // registers
    while (enable_next_ < enable_events_.size() && enable_events_[enable_next_].cycle <= cycle)
      enable_ = enable_events_[enable_next_++].value;
    while (hold_next_ < hold_events_.size() && hold_events_[hold_next_].cycle <= cycle) {
      if (!hold_ && hold_events_[hold_next_].value)
        hold_since_ = cycle;
      hold_ = hold_events_[hold_next_++].value;
    }
    while (limits_next_ < limits_events_.size() && limits_events_[limits_next_].cycle <= cycle)
      limits_ = limits_events_[limits_next_++].value;
    if (in_reset && segment.register_reset) {
      enable_ = 0;
      hold_   = 0;
      limits_ = kLimitsReset;
    }
    top_->enable = enable_;
    top_->hold   = hold_;
    top_->limits = limits_;
    top_->rst_fe = in_reset;

    // PDM lines
    if (!in_reset && phase == 0)
      generate_bits(pdm_index);
    uint32_t lines = uint32_t(rng_());
    if (!in_reset && (phase == segment.rise || phase == segment.fall)) {
      lines = 0;
      for (int line = 0; line < 32; ++line)
        lines |= uint32_t(bit_[2 * line + (phase == segment.fall)]) << line;
    }
    top_->pdm_data_q = lines;

    // ring write buses
    top_->ring_valid = 0;
    top_->ring_band  = uint8_t(rng_() & 15);
    top_->ring_mic   = uint32_t(rng_() & 0xffffff);
    top_->ring_index = uint32_t(rng_());
    for (int word = 0; word < 3; ++word) {
      const uint32_t mask = word == 2 ? 0xffu : 0xffffffffu;
      top_->ring_xi[word] = uint32_t(rng_()) & mask;
      top_->ring_xq[word] = uint32_t(rng_()) & mask;
    }
    if (!in_reset && cycle >= first_window) {
      const int64_t window = (cycle - first_window) / kWindowCycles;
      const int     offset = int((cycle - first_window) % kWindowCycles);
      const int     slot   = offset - kRingFirst;
      if (window % 8 == 7 && offset >= kRingFirst && offset <= kRingLast && (slot % 16 == 0 || slot % 16 == 2)) {
        const int     channel = slot / 16;
        const int     band    = (slot % 16) / 2;
        const int64_t sample  = window / 8;
        unsigned __int128 xi_bits = 0, xq_bits = 0;
        uint32_t mics = 0;
        uint32_t indices = 0;
        for (int unit = 0; unit < 4; ++unit) {
          int32_t xi, xq;
          band_word(16 * unit + channel, band, sample, &xi, &xq);
          xi_bits |= (unsigned __int128)(uint32_t(xi) & 0x3ffff) << (18 * unit);
          xq_bits |= (unsigned __int128)(uint32_t(xq) & 0x3ffff) << (18 * unit);
          mics    |= uint32_t(16 * unit + channel) << (6 * unit);
          indices |= uint32_t(sample & 0xff) << (8 * unit);
        }
        // 72-bit buses: units 0 to 3 hold bits 18u + 17 to 18u
        top_->ring_valid = 15;
        top_->ring_band  = band ? 15 : 0;
        top_->ring_mic   = mics;
        top_->ring_index = indices;
        for (int word = 0; word < 3; ++word) {
          top_->ring_xi[word] = uint32_t(xi_bits >> (32 * word));
          top_->ring_xq[word] = uint32_t(xq_bits >> (32 * word));
        }
      }
    }

    // map schedule
    const bool starting = !in_reset && next_map < starts_.size() && starts_[next_map] == cycle;
    top_->map_start      = starting;
    top_->map_number     = starting ? uint32_t(next_map) : uint32_t(rng_());
    top_->next_map_start = starting ? uint32_t(periods_[next_map].end) : uint32_t(rng_());

    // read port
    bool reading = false;
    if (read_next_ < reads_.size() && reads_[read_next_].first == cycle) {
      reading = true;
      top_->read_address = uint16_t(reads_[read_next_].second);
      ++read_next_;
    } else {
      top_->read_address = uint16_t(rng_());
    }
    top_->read = reading;

    top_->eval();

    // front-end timing as derived above
    if (!in_reset) {
      check("bench timing", top_->phase == phase,
            "phase counter " + std::to_string(top_->phase) + " in cycle " + std::to_string(cycle));
      const bool window_start = cycle >= first_window && (cycle - first_window) % kWindowCycles == 0;
      if (window_start || cycle == first_window - 1 || top_->sample_start) {
        const int64_t window = (cycle - first_window) / kWindowCycles;
        check("bench timing",
              top_->sample_start == window_start && (!window_start ||
              (top_->sample_cycle == 0 && int64_t(top_->sample_index) == window &&
               int64_t(top_->baseband_index) == window / 8)),
              "window start in cycle " + std::to_string(cycle) + ", sample_start " +
              std::to_string(top_->sample_start) + " index " + std::to_string(top_->sample_index));
      }
    }

    // ring words in the cycles that the front-end testbench pins
    if (top_->ring_valid)
      check("bench timing",
            top_->running && int64_t(top_->baseband_index) == (cycle - first_window) / kBasebandCycles &&
            int(top_->sample_cycle) == int((cycle - first_window) % kWindowCycles) &&
            (top_->sample_index & 7) == 7,
            "ring word in cycle " + std::to_string(cycle) + ", sample cycle " + std::to_string(top_->sample_cycle));

    // outputs of this cycle
    check_read(cycle);
    if (in_reset && cycle == end_cycle_) {
      image_before_ = image_;
      image_ = Image();
      cover(segment.register_reset ? "RESET_N" : "front-end reset in mid-period");
      if (published_cycle_ == cycle - 1)
        cover("front-end reset in the cycle after a publication");
      else if (segment.after_publication)
        check("bench timing", false, segment.name + ": no publication in the cycle before the reset");
    }
    if (starting) {
      map_start(cycle, int(next_map));
      ++next_map;
    }
    const bool pulse = published_cycle_ == cycle - 1;
    check("published", top_->published == pulse,
          segment.name + " cycle " + std::to_string(cycle) + ": " + std::to_string(top_->published) +
          ", expected " + std::to_string(pulse));

    if (reading) {
      pending_.valid   = true;
      pending_.in_publication = published_cycle_ == cycle;
      pending_.address = top_->read_address;
      pending_.allowed = {image_word(image_, pending_.address)};
      if (published_cycle_ == cycle) {
        // the word read in the publication cycle may be of either set
        pending_.allowed.push_back(image_word(image_before_, pending_.address));
        cover("read in the publication cycle");
      }
      if (published_cycle_ == cycle - 1)
        cover("read in the cycle after a publication");
      if (cycle == end_cycle_ - 1)
        pending_.allowed.push_back(0);
      if (in_reset)
        cover("read during the front-end reset");
      if (cycle == 0)
        cover("read in the first cycle after the reset");
      if (hold_)
        cover("read under the hold");
    }

    step_clock();
  }

  // writes planned beyond the reset still land
  while (hold_next_ < hold_events_.size())
    hold_ = hold_events_[hold_next_++].value;
  if (segment.register_reset)
    hold_ = 0;

  // the read of the last reset cycle
  top_->rst_fe = 0;
  top_->read = 0;
  top_->map_start = 0;
  top_->eval();
  check_read(last_cycle);
  std::printf("%-28s %3zu map starts, %9lld cycles, %lld sets published\n", segment.name.c_str(), next_map,
              static_cast<long long>(last_cycle), static_cast<long long>(published_total_));
}

void Bench::report() const {
  std::printf("\n%-20s %10s %8s\n", "check", "compared", "failed");
  for (const auto& entry : checks)
    std::printf("%-20s %10lld %8lld\n", entry.first.c_str(), static_cast<long long>(entry.second.compared),
                static_cast<long long>(entry.second.failed));
  std::printf("\n%-52s %8s\n", "case", "hits");
  for (const auto& entry : coverage)
    std::printf("%-52s %8lld\n", entry.first.c_str(), static_cast<long long>(entry.second));
}

// ============================================================================
// Segments
// ============================================================================

constexpr uint32_t limits_word(uint32_t run_limit, uint32_t copy_shift, uint32_t density_shift) {
  return run_limit << 16 | copy_shift << 8 | density_shift;
}

// Microphones shared by the segments: edge cases at fixed places, the rest random
void base_mics(Segment& segment, std::mt19937_64& rng) {
  for (int mic = 0; mic < kMics; ++mic) {
    segment.mics[mic].kind = Bit::Random;
    segment.mics[mic].probability = 0.3 + 0.4 * double(rng() % 1000) / 1000.0;
  }
  segment.mics[3]  = {Bit::Stuck0};
  segment.mics[8]  = {Bit::Stuck1};
  segment.mics[56] = {Bit::Stuck1};                // whole line
  segment.mics[57] = {Bit::Stuck1};
  segment.mics[10] = {Bit::Runs, 0.5, -1};
  segment.mics[11] = {Bit::Runs, 0.5, 0};
  segment.mics[13] = {Bit::Runs, 0.5, -1};
  segment.mics[14] = {Bit::Runs, 0.5, 0};
  segment.mics[20] = {Bit::CopyPartner, 1.0};      // edge holds the partner's 1s
  segment.mics[23] = {Bit::CopyPartner, 1.0};
  segment.mics[25] = {Bit::CopyPartner, 0.7};      // partial hold
  segment.mics[26] = {Bit::CopyPartner, 0.6};
  segment.mics[30] = {Bit::CopyExact, 0.5, 0};   // partners 31, 32, 35 and 36 stay random
  segment.mics[33] = {Bit::CopyExact, 0.5, -1};
  segment.mics[34] = {Bit::CopyExact, 0.5, -1};
  segment.mics[37] = {Bit::CopyExact, 0.5, 0};
  segment.mics[40] = {Bit::DensityExact, 0.5, 0, true};
  segment.mics[41] = {Bit::DensityExact, 0.5, 1, true};
  segment.mics[42] = {Bit::DensityExact, 0.5, 0, false};
  segment.mics[43] = {Bit::DensityExact, 0.5, 2, false};
  segment.mics[50] = {Bit::Random, 0.9};
  segment.mics[51] = {Bit::Random, 0.1};

  const std::vector<uint64_t> targets = {(uint64_t(1) << 27) - 1, uint64_t(1) << 27, (uint64_t(1) << 28) - 1,
                                         (uint64_t(1) << 27) + 1, 1, 0, (uint64_t(1) << 33) + 12345};
  for (int slot = 0; slot < 2 * kMics; ++slot) {
    segment.bands[slot].kind = Band(slot % 6);
    segment.bands[slot].targets.clear();
  }
  for (int slot : {6, 17, 45, 62, 100, 127}) {
    segment.bands[slot].kind = Band::Exact;
    segment.bands[slot].targets = targets;
    std::rotate(segment.bands[slot].targets.begin(),
                segment.bands[slot].targets.begin() + slot % targets.size(), segment.bands[slot].targets.end());
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool quick = false;
  uint64_t seed = 20261;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    quick |= option == "--quick";
    if (option == "--no-hold")
      hold_procedures = false;
    if (option == "--window-offset" && i + 1 < argc)
      first_window += std::atoi(argv[++i]);
    if (option == "--stop-after" && i + 1 < argc)
      stop_after = std::atoi(argv[++i]);
    if (option == "--seed" && i + 1 < argc)
      seed = std::strtoull(argv[++i], nullptr, 0);
  }

  Bench bench(seed);
  std::mt19937_64 rng(seed ^ 7);

  // Default limits, enable and hold against the map starts, reset in mid-period
  Segment basic;
  basic.name = "basic";
  base_mics(basic, rng);
  basic.periods = {16, 20, 17, 16, 31, 16, 18, 16, 24, 16, 16, 19};
  basic.limits  = {kLimitsReset};
  basic.enable  = {1, 1, 1, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1};
  basic.reads   = {{2, 0, false}, {3, 1, false}, {5, -900, false}, {6, -1, false},
                   {7, 0, true}, {9, 0, true}, {11, 0, false}};
  basic.end_map = 11;
  basic.end_offset = 20000;
  basic.reset_cycles = 3;
  bench.run(basic);

  // Limits clamped and at their boundaries, other capture phases, RESET_N
  Segment limits;
  limits.name = "limits";
  limits.rise = 8;
  limits.fall = 9;
  base_mics(limits, rng);
  limits.periods = std::vector<int64_t>(16, 16);
  limits.limits  = {limits_word(5, 4, 1),     limits_word(0, 0, 0),   limits_word(16, 2, 8),
                    limits_word(17, 9, 9),    limits_word(15, 15, 15), limits_word(1024, 3, 2),
                    limits_word(65535, 8, 3), limits_word(40, 4, 1),  limits_word(2, 12, 0),
                    limits_word(900, 5, 12),  limits_word(16, 2, 4),  limits_word(3, 6, 7),
                    limits_word(1024, 4, 1),  limits_word(100, 2, 2), limits_word(7, 3, 5),
                    limits_word(1024, 4, 1)};
  limits.enable  = {1};
  limits.reads   = {{4, 0, true}, {8, 0, false}, {10, -3000, false, 3000 + 2 * 49152 + 200}};
  limits.end_map = 14;
  limits.end_offset = 3000;
  limits.reset_cycles = 9;
  limits.register_reset = true;
  bench.run(limits);

  // Reset early in the period after the first publication
  Segment early;
  early.name = "early reset";
  early.rise = 3;
  early.fall = 11;
  base_mics(early, rng);
  early.periods = {16, 16, 16, 16};
  early.limits  = {kLimitsReset};
  early.enable  = {1};
  early.end_map = 1;
  early.end_offset = 6001;
  early.reset_cycles = 1;
  bench.run(early);

  // Enabled only from map 2, and a period that ends in the reset
  Segment late;
  late.name = "late enable";
  late.rise = 5;
  late.fall = 13;
  base_mics(late, rng);
  late.periods = {16, 16, 16, 16, 16, 16};
  late.limits  = {kLimitsReset};
  late.enable  = {0, 0, 1, 1, 1, 1};
  late.reads   = {{3, -3, true}};
  late.end_map = 4;
  late.end_offset = 49000;
  late.reset_cycles = 20;
  bench.run(late);

  // Front-end reset in the cycle after a publication. The pulse of that
  // publication is still seen, and the set just published is cleared with
  // the rest, so every word reads 0 from the reset until map 1 publishes.
  Segment after;
  after.name = "reset after publication";
  after.rise = 6;
  after.fall = 14;
  base_mics(after, rng);
  after.periods = {16, 16, 16, 16};
  after.limits  = {kLimitsReset};
  after.enable  = {1};
  after.end_map = 2;
  after.end_offset = 1;
  after.reset_cycles = 2;
  after.after_publication = true;
  bench.run(after);

  if (!quick) {
    // Longest period: T at its maximum, L saturated, E at the top of the range
    Segment longest;
    longest.name = "longest period";
    longest.rise = 4;
    longest.fall = 12;
    base_mics(longest, rng);
    for (int slot = 0; slot < 2 * kMics; slot += 3)
      longest.bands[slot].kind = Band::FullScale;
    longest.periods = {4095, 16, 16};
    longest.limits  = {limits_word(65535, 4, 1), kLimitsReset};
    longest.enable  = {1};
    longest.reads   = {{1, 1, false}};
    longest.sweep_every = 1;
    longest.end_map = 2;
    longest.end_offset = 1000;
    bench.run(longest);

    // More than 256 maps, so the map number wraps in the summary
    Segment many;
    many.name = "many maps";
    many.rise = 2;
    many.fall = 10;
    base_mics(many, rng);
    many.periods = std::vector<int64_t>(262, 16);
    many.limits  = {kLimitsReset};
    many.enable  = {1};
    many.reads   = {{258, 0, true}};
    many.sweep_every = 16;
    many.end_map = 260;
    many.end_offset = 30000;
    bench.run(many);
  }

  bench.report();

  // every case must have been reached, or its check proved nothing
  const std::vector<std::string> required = {
      "publication", "L = U - 1, stuck clear", "L = U, stuck set", "L = 15 under U clamped to 16",
      "L = 16 under U clamped to 16", "U written below 16", "d written 0", "d written 9 or more",
      "c written 0", "c written 9 or more", "|2O - T| = T >>> d, density clear",
      "|2O - T| = T >>> d + 1 or + 2, density set", "A = T >>> c, copy clear, even m",
      "A = T >>> c, copy clear, odd m", "A = T >>> c - 1, copy set, even m", "A = T >>> c - 1, copy set, odd m",
      "copy flag from a copied partner, even m", "copy flag from a copied partner, odd m",
      "E = 2^27 - 1, exponent 0", "E = 2^27, exponent 1", "E = 2^28 - 1, mantissa truncated",
      "counted, disabled at its end", "not counted, enabled at its end", "publication kept out by the hold",
      "hold set in the map start cycle", "hold set before the map start cycle",
      "hold set one cycle after the map start", "second publication kept out by one hold", "read under the hold",
      "read in the publication cycle", "read in the cycle after a publication", "read during the front-end reset",
      "read in the first cycle after the reset",
      "front-end reset in mid-period", "front-end reset in the cycle after a publication", "RESET_N"};
  const std::vector<std::string> full_only = {"T at 192 * 4095", "map number above 255", "L saturated at 65535",
                                              "E at or above 2^44"};
  int missing = 0;
  std::vector<std::string> needed = required;
  if (!quick)
    needed.insert(needed.end(), full_only.begin(), full_only.end());
  for (const std::string& name : needed) {
    if (coverage[name] == 0) {
      std::printf("ERROR coverage: %s never reached\n", name.c_str());
      ++missing;
    }
  }
  if (failures || missing) {
    std::printf("FAIL tb_health_monitor: %d failures, %d cases not reached\n", failures, missing);
    return 1;
  }
  std::printf("PASS tb_health_monitor\n");
  return 0;
}
