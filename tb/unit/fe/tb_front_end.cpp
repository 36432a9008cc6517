// ============================================================================
// tb_front_end.cpp   Front end against the arithmetic of the specification
// ============================================================================

#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vfront_end.h"
#include "verilated.h"

#include "acam_tables.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr int kMics         = 64;
constexpr int kPeriodCycles = 16;
constexpr int kSampleCycles = 384;
constexpr int kBasebandCycles = 3072;
constexpr double kPdmRate   = 3.125e6;

// Output cycles within the input sample, which the capture source and the
// written count depend on
constexpr int kCaptureCycle = 43;                  // channel c in 43 + 16c
constexpr int kRingCycle    = 85;                  // channel c, band b in 85 + 16c + 2b
constexpr int kWrittenCycle = 327;
constexpr int kWeights      = kMics * 2;            // mic * 2 + band
constexpr int kUnity        = 32768;

int64_t floor_shift(int64_t value, int shift) {
  return value >= 0 ? value >> shift : -((-value + (int64_t(1) << shift) - 1) >> shift);
}

int64_t rnd(int64_t value, int shift, int64_t* ties = nullptr) {
  const int64_t half = int64_t(1) << (shift - 1);
  if (ties && (value & ((half << 1) - 1)) == half)
    ++*ties;
  return floor_shift(value + half, shift);
}

int64_t sat(int64_t value, int64_t limit, int64_t* count) {
  if (value > limit)  { ++*count; return limit; }
  if (value < -limit) { ++*count; return -limit; }
  return value;
}

int failures = 0;

void fail(const std::string& text) {
  if (failures < 20)
    std::printf("FAIL: %s\n", text.c_str());
  ++failures;
}

// ============================================================================
// Stimulus
// ============================================================================

using Weights = std::array<std::array<int32_t, 2>, kWeights>;   // {wr, wi}

Weights unity_weights() {
  Weights w;
  for (auto& weight : w)
    weight = {kUnity, 0};
  return w;
}

// One run from a front-end reset: PDM bits, capture phases, band plan and
// weight tables, the first copied right after the reset
struct Run {
  std::string name;
  int rise = 1;
  int fall = 15;
  int samples = 0;                                 // input samples to check
  std::vector<uint64_t> bits;                      // bit m of word k
  std::vector<std::pair<int64_t, std::array<int, 2>>> bands;  // from sample, F
  std::vector<std::pair<int64_t, Weights>> tables{{0, unity_weights()}};  // from baseband n
  bool need_saturation = true;
  bool need_cal_saturation = false;
  bool need_ties = false;
  bool need_cal_ties = false;
  int64_t need_largest_sum = 0;
};

// Second-order sigma-delta of a two-tone signal, with full-scale segments
Run make_run(const std::string& name, int rise, int fall, int samples, uint32_t seed,
             std::vector<std::pair<int64_t, std::array<int, 2>>> bands) {
  Run run;
  run.name = name;
  run.rise = rise;
  run.fall = fall;
  run.samples = samples;
  run.bands = std::move(bands);
  const int64_t periods = int64_t(samples + 40) * 24;
  run.bits.assign(periods, 0);
  std::mt19937 rng(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  for (int mic = 0; mic < kMics; ++mic) {
    const double f1 = 24414.0625 + 150.0 * (mic % 7);
    const double f2 = 40000.0 + 700.0 * (mic % 5) - 1500.0;
    const double a1 = 0.05 + 0.4 * uniform(rng);
    const double a2 = 0.02 + 0.25 * uniform(rng);
    const double p1 = 6.283 * uniform(rng);
    const double p2 = 6.283 * uniform(rng);
    double i1 = 0, i2 = 0, y = 0;
    for (int64_t k = 0; k < periods; ++k) {
      const double t = k / kPdmRate;
      double u = a1 * std::sin(6.283185307179586 * f1 * t + p1)
               + a2 * std::sin(6.283185307179586 * f2 * t + p2)
               + 0.01 * (uniform(rng) - 0.5);
      bool bit;
      const int64_t j = k / 24;
      if (mic % 16 == 5 && j >= 300 && j < 900) {
        bit = (k / 64) % 2 == 0;                   // full-scale square at 24.414 kHz
      } else if (mic == 42 && j >= 100 && j < 200) {
        bit = true;                                // held high
      } else if (mic == 43) {
        bit = uniform(rng) < 0.5;                  // white
      } else {
        i1 += u - y;
        i2 += i1 - y;
        y = i2 >= 0 ? 1.0 : -1.0;
        bit = y > 0;
      }
      if (bit)
        run.bits[k] |= uint64_t(1) << mic;
    }
  }
  return run;
}

// ============================================================================
// Reference chain, from the formulas of the specification
// ============================================================================

struct Reference {
  std::vector<std::array<int32_t, kMics>> d;                 // per input sample
  std::vector<std::array<std::array<int32_t, 2>, kMics * 2>> x;  // per baseband, [mic*2+band]{I,Q}
  std::vector<std::array<std::array<int32_t, 2>, kMics * 2>> y;  // x weighted, as written
  int64_t fir_saturations = 0;
  int64_t band_saturations = 0;
  int64_t cal_saturations = 0;
  int64_t cic_ties = 0, fir_ties = 0, mixer_ties = 0, band_ties = 0, cal_ties = 0;
  int64_t largest_sum = 0;
};

Reference reference(const Run& run) {
  Reference ref;
  // CIC kernel (1 + z^-1 + ... + z^-23)^4
  std::vector<int64_t> kernel(1, 1);
  for (int stage = 0; stage < 4; ++stage) {
    std::vector<int64_t> next(kernel.size() + 23, 0);
    for (size_t i = 0; i < kernel.size(); ++i)
      for (int k = 0; k < 24; ++k)
        next[i + k] += kernel[i];
    kernel = next;
  }

  const int samples = run.samples;
  std::vector<std::array<int64_t, kMics>> c(samples);
  ref.d.resize(samples);
  for (int j = 0; j < samples; ++j) {
    for (int mic = 0; mic < kMics; ++mic) {
      int64_t y = 0;
      for (size_t i = 0; i < kernel.size(); ++i) {
        const int64_t k = int64_t(24) * j + 23 - int64_t(i);
        if (k < 0)
          continue;
        y += kernel[i] * (((run.bits[k] >> mic) & 1) ? 1 : -1);
      }
      c[j][mic] = rnd(y, 2, &ref.cic_ties);
    }
  }
  for (int j = 0; j < samples; ++j) {
    for (int mic = 0; mic < kMics; ++mic) {
      int64_t acc = 0;
      for (int i = 0; i < 15; ++i)
        if (j - i >= 0)
          acc += int64_t(acam_tables::droop_coef[i]) * c[j - i][mic];
      ref.d[j][mic] = int32_t(sat(rnd(acc, 17, &ref.fir_ties), 32767, &ref.fir_saturations));
    }
  }

  // oscillators: theta(0) = 0, theta(j + 1) = theta(j) + F(j)
  std::vector<std::array<int64_t, 2>> mi(samples), mq(samples);
  std::array<uint32_t, 2> theta{0, 0};
  std::vector<std::array<std::array<int64_t, 2>, kMics>> mixed_i(samples), mixed_q(samples);
  for (int j = 0; j < samples; ++j) {
    std::array<int, 2> freq = run.bands.front().second;
    for (const auto& change : run.bands)
      if (j >= change.first)
        freq = change.second;
    for (int band = 0; band < 2; ++band) {
      const int index = int(theta[band] >> 8);
      for (int mic = 0; mic < kMics; ++mic) {
        const int64_t d = ref.d[j][mic];
        mixed_i[j][mic][band] = rnd(d * acam_tables::carrier_cos[index], 15, &ref.mixer_ties);
        mixed_q[j][mic][band] = rnd(-d * acam_tables::carrier_sin[index], 15, &ref.mixer_ties);
      }
      theta[band] = (theta[band] + uint32_t(freq[band])) & 0x3ffff;
    }
  }

  const int basebands = samples / 8;
  ref.x.resize(basebands);
  for (int n = 0; n < basebands; ++n) {
    for (int mic = 0; mic < kMics; ++mic) {
      for (int band = 0; band < 2; ++band) {
        int64_t acc_i = 0, acc_q = 0;
        for (int i = 0; i < 32; ++i) {
          const int j = 8 * n + 7 - i;
          if (j < 0)
            continue;
          acc_i += int64_t(acam_tables::band_coef[i]) * mixed_i[j][mic][band];
          acc_q += int64_t(acam_tables::band_coef[i]) * mixed_q[j][mic][band];
        }
        ref.x[n][mic * 2 + band][0] = int32_t(sat(rnd(acc_i, 17, &ref.band_ties), 65535, &ref.band_saturations));
        ref.x[n][mic * 2 + band][1] = int32_t(sat(rnd(acc_q, 17, &ref.band_ties), 65535, &ref.band_saturations));
      }
    }
  }

  // y = sat(rnd(x w, 15), 65535) with the table active for sample n
  ref.y.resize(basebands);
  for (int n = 0; n < basebands; ++n) {
    const Weights* table = &run.tables.front().second;
    for (const auto& change : run.tables)
      if (n >= change.first)
        table = &change.second;
    for (int key = 0; key < kWeights; ++key) {
      const int64_t xi = ref.x[n][key][0];
      const int64_t xq = ref.x[n][key][1];
      const int64_t wr = (*table)[key][0];
      const int64_t wi = (*table)[key][1];
      const int64_t sum_i = xi * wr - xq * wi;
      const int64_t sum_q = xi * wi + xq * wr;
      ref.largest_sum = std::max<int64_t>(ref.largest_sum, std::max<int64_t>(std::llabs(sum_i), std::llabs(sum_q)));
      ref.y[n][key][0] = int32_t(sat(rnd(sum_i, 15, &ref.cal_ties), 65535, &ref.cal_saturations));
      ref.y[n][key][1] = int32_t(sat(rnd(sum_q, 15, &ref.cal_ties), 65535, &ref.cal_saturations));
    }
  }
  return ref;
}

// White PDM with a bias per microphone, reseeded until both shift-17
// roundings meet an exact tie, which random data gives once in 2^17
Run make_tie_run(const std::string& name, int samples, uint32_t seed) {
  Run run;
  run.name = name;
  run.rise = 4;
  run.fall = 12;
  run.samples = samples;
  run.bands = {{0, {49152, 80531}}};
  run.need_saturation = false;
  run.need_ties = true;
  const int64_t periods = int64_t(samples + 40) * 24;
  for (uint32_t attempt = 0; attempt < 64; ++attempt) {
    std::mt19937 rng(seed + attempt);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    run.bits.assign(periods, 0);
    for (int mic = 0; mic < kMics; ++mic) {
      const double bias = 0.2 + 0.6 * uniform(rng);
      for (int64_t k = 0; k < periods; ++k)
        if (uniform(rng) < bias)
          run.bits[k] |= uint64_t(1) << mic;
    }
    const Reference ref = reference(run);
    if (ref.fir_ties > 0 && ref.band_ties > 0)
      return run;
  }
  fail(name + ": no seed gives rounding ties");
  return run;
}

// ============================================================================
// Device run
// ============================================================================

struct Bench {
  Vfront_end dut;
  std::mt19937 noise{7};

  void tick() {
    dut.clk_fe = 1;
    dut.eval();
    dut.clk_fe = 0;
    dut.eval();
  }

  int sext(uint32_t value, int bits) {
    const uint32_t sign = 1u << (bits - 1);
    return int((value ^ sign) - sign);
  }

  // keeps the device running with noise on the lines, to reset it in traffic
  void continue_for(int cycles) {
    for (int i = 0; i < cycles; ++i) {
      dut.pdm_data_q = noise();
      tick();
    }
  }

  void reset(int cycles) {
    dut.rst_fe = 1;
    dut.cal_write = 0;
    for (int i = 0; i < cycles; ++i) {
      dut.pdm_data_q = noise();
      dut.eval();
      if (dut.pdm_clk_level)
        fail("pdm_clk_level high in reset");
      tick();
    }
    dut.rst_fe = 0;
  }

  // Runs from a reset until the last baseband sample of the stimulus is
  // written, a few cycles before the next input sample starts
  void run(const Run& stimulus, int64_t stop_cycle) {
    const Reference ref = reference(stimulus);
    dut.rise_phase = stimulus.rise;
    dut.fall_phase = stimulus.fall;
    std::array<int, 2> freq = stimulus.bands.front().second;

    std::map<int64_t, int> ring_seen;        // (n * 128 + mic * 2 + band) -> count
    std::vector<int> capture_seen(stimulus.samples * kMics, 0);
    int64_t written_events = 0;
    int64_t saturations = 0;
    int64_t ring_checked = 0;
    int64_t capture_checked = 0;
    int64_t band_changes = 0;

    const int64_t basebands_wanted = stimulus.samples / 8;
    int64_t finish = -1;
    int64_t cycle = 0;

    // Weight copy: the first table from the first cycle after the reset,
    // later ones from cycle 0 of input sample 8n, clear of the products
    // of samples n - 1 and n
    const Weights* copy_table = &stimulus.tables.front().second;
    int copy_word = 0;
    int64_t copies = 0;

    for (; cycle < stop_cycle && (finish < 0 || cycle < finish); ++cycle) {
      const int64_t period = cycle / kPeriodCycles;
      const int phase = int(cycle % kPeriodCycles);
      uint32_t lines = noise();
      const uint64_t word = period < int64_t(stimulus.bits.size()) ? stimulus.bits[period] : 0;
      for (int line = 0; line < 32; ++line) {
        const int mic = phase == stimulus.rise ? 2 * line : phase == stimulus.fall ? 2 * line + 1 : -1;
        if (mic >= 0)
          lines = (lines & ~(1u << line)) | (uint32_t((word >> mic) & 1) << line);
      }
      dut.pdm_data_q = lines;

      // band plan switches at cycle 0 of input sample 8m, as the scheduler does
      if (dut.sample_start) {
        for (const auto& change : stimulus.bands) {
          if (change.first == int64_t(dut.sample_index) && change.first != 0) {
            freq = change.second;
            ++band_changes;
          }
        }
      }
      dut.band_freq = uint64_t(freq[0]) | (uint64_t(freq[1]) << 17);

      if (dut.sample_start) {
        for (const auto& change : stimulus.tables) {
          if (change.first != 0 && 8 * change.first == int64_t(dut.sample_index)) {
            copy_table = &change.second;
            copy_word = 0;
          }
        }
      }
      if (copy_table) {
        dut.cal_write = 1;
        dut.cal_mic   = copy_word >> 1;
        dut.cal_band  = copy_word & 1;
        dut.cal_real  = uint32_t((*copy_table)[copy_word][0]) & 0x3ffff;
        dut.cal_imag  = uint32_t((*copy_table)[copy_word][1]) & 0x3ffff;
        if (++copy_word == kWeights) {
          copy_table = nullptr;
          ++copies;
        }
      } else {
        dut.cal_write = 0;
        dut.cal_real  = noise() & 0x3ffff;
        dut.cal_imag  = noise() & 0x3ffff;
      }
      dut.eval();

      if (bool(dut.pdm_clk_level) != (((phase + 1) & 15) < 8))
        fail("pdm_clk_level wrong at cycle " + std::to_string(cycle));

      // ring writes
      for (int unit = 0; unit < 4; ++unit) {
        if (!((dut.ring_valid >> unit) & 1))
          continue;
        const int mic = int((dut.ring_mic >> (6 * unit)) & 63);
        const int band = int((dut.ring_band >> unit) & 1);
        const int index = int((dut.ring_index >> (8 * unit)) & 255);
        const int64_t n = cycle / kBasebandCycles - 1;    // written in period n + 1
        const int xi = sext(uint32_t((get_wide(dut.ring_xi, 18 * unit)) & 0x3ffff), 18);
        const int xq = sext(uint32_t((get_wide(dut.ring_xq, 18 * unit)) & 0x3ffff), 18);
        if (mic / 16 != unit)
          fail("ring write of mic " + std::to_string(mic) + " on unit " + std::to_string(unit));
        if (int(dut.sample_cycle) != kRingCycle + 16 * (mic % 16) + 2 * band)
          fail("ring write of mic " + std::to_string(mic) + " band " + std::to_string(band) +
               " in sample cycle " + std::to_string(dut.sample_cycle));
        if (n < 0 || n >= int64_t(ref.x.size()))
          continue;
        if (index != (n & 255))
          fail("ring index " + std::to_string(index) + " in baseband period of sample " + std::to_string(n));
        ++ring_seen[n * 128 + mic * 2 + band];
        const auto& expect = ref.y[n][mic * 2 + band];
        if (xi != expect[0] || xq != expect[1]) {
          fail(stimulus.name + ": y mic " + std::to_string(mic) + " band " + std::to_string(band) +
               " n " + std::to_string(n) + " got " + std::to_string(xi) + "," + std::to_string(xq) +
               " want " + std::to_string(expect[0]) + "," + std::to_string(expect[1]));
        }
        ++ring_checked;
      }
      if (dut.written) {
        const int64_t n = cycle / kBasebandCycles - 1;
        if (int(dut.sample_cycle) != kWrittenCycle)
          fail("written event in sample cycle " + std::to_string(dut.sample_cycle));
        if (n != written_events)
          fail("written event " + std::to_string(written_events) + " in period " + std::to_string(n + 1));
        for (int key = 0; key < 128 && n >= 0 && n < int64_t(ref.x.size()); ++key)
          if (ring_seen[n * 128 + key] != 1)
            fail("written event before every ring write of sample " + std::to_string(n));
        ++written_events;
        if (written_events == basebands_wanted)
          finish = cycle + 10;
      }

      // capture words
      for (int unit = 0; unit < 4; ++unit) {
        if (!((dut.capture_valid >> unit) & 1))
          continue;
        const int channel = int((dut.capture_channel >> (4 * unit)) & 15);
        const int data = sext(uint32_t((dut.capture_data >> (16 * unit)) & 0xffff), 16);
        const int64_t j = dut.capture_index;
        const int mic = 16 * unit + channel;
        if (int(dut.sample_cycle) != kCaptureCycle + 16 * channel)
          fail("capture word of mic " + std::to_string(mic) + " in sample cycle " +
               std::to_string(dut.sample_cycle));
        if (j >= stimulus.samples)
          continue;
        ++capture_seen[j * kMics + mic];
        if (data != ref.d[j][mic])
          fail(stimulus.name + ": d mic " + std::to_string(mic) + " j " + std::to_string(j) +
               " got " + std::to_string(data) + " want " + std::to_string(ref.d[j][mic]));
        ++capture_checked;
      }
      saturations += dut.saturation_count;
      tick();
    }

    if (finish < 0)
      fail(stimulus.name + ": timed out after " + std::to_string(cycle) + " cycles");
    const int64_t basebands = std::min<int64_t>(written_events, ref.x.size());
    for (int64_t n = 0; n < basebands; ++n)
      for (int key = 0; key < 128; ++key)
        if (ring_seen[n * 128 + key] != 1)
          fail("ring write count " + std::to_string(ring_seen[n * 128 + key]) + " for sample " +
               std::to_string(n) + " key " + std::to_string(key));
    const int64_t samples = basebands * 8;
    for (int64_t j = 0; j < samples; ++j)
      for (int mic = 0; mic < kMics; ++mic)
        if (capture_seen[j * kMics + mic] != 1)
          fail("capture count for j " + std::to_string(j) + " mic " + std::to_string(mic));

    const int64_t expected = ref.fir_saturations + ref.band_saturations + ref.cal_saturations;
    int peak_x = 0, peak_d = 0;
    for (const auto& sample : ref.x)
      for (const auto& pair : sample)
        peak_x = std::max(peak_x, std::max(std::abs(pair[0]), std::abs(pair[1])));
    for (const auto& sample : ref.d)
      for (int value : sample)
        peak_d = std::max(peak_d, std::abs(value));
    std::printf("%s: peak |d| %d, peak |x| %d, largest |x w| %lld, saturations FIR %lld, band %lld, "
                "calibration %lld\n",
                stimulus.name.c_str(), peak_d, peak_x, (long long)ref.largest_sum,
                (long long)ref.fir_saturations, (long long)ref.band_saturations,
                (long long)ref.cal_saturations);
    std::printf("%s: rounding ties, CIC %lld, FIR %lld, mixer %lld, band %lld, calibration %lld\n",
                stimulus.name.c_str(), (long long)ref.cic_ties, (long long)ref.fir_ties,
                (long long)ref.mixer_ties, (long long)ref.band_ties, (long long)ref.cal_ties);
    std::printf("%s: %lld ring writes, %lld capture words, %lld baseband samples, %lld band changes, "
                "%lld weight copies, saturations %lld (reference %lld)\n",
                stimulus.name.c_str(), (long long)ring_checked, (long long)capture_checked,
                (long long)basebands, (long long)band_changes, (long long)copies,
                (long long)saturations, (long long)expected);
    if (copies != int64_t(stimulus.tables.size()))
      fail(stimulus.name + ": weight copies " + std::to_string(copies));
    if (stimulus.need_cal_saturation && ref.cal_saturations == 0)
      fail(stimulus.name + ": weights never saturate");
    if (stimulus.need_largest_sum && ref.largest_sum != stimulus.need_largest_sum)
      fail(stimulus.name + ": largest |x w| " + std::to_string(ref.largest_sum) + " want " +
           std::to_string(stimulus.need_largest_sum));
    if (stimulus.need_cal_ties && ref.cal_ties == 0)
      fail(stimulus.name + ": stimulus has no rounding tie at shift 15");
    if (saturations != expected)
      fail(stimulus.name + ": saturation count differs");
    if (stimulus.need_saturation && expected == 0)
      fail(stimulus.name + ": stimulus never saturates");
    if (stimulus.need_ties && (ref.fir_ties == 0 || ref.band_ties == 0))
      fail(stimulus.name + ": stimulus has no rounding tie at shift 17");
  }

  static uint64_t get_wide(const VlWide<3>& bus, int lsb) {
    uint64_t value = 0;
    for (int bit = 0; bit < 18; ++bit) {
      const int at = lsb + bit;
      value |= uint64_t((bus[at / 32] >> (at % 32)) & 1) << bit;
    }
    return value;
  }
};

// ============================================================================
// Weight tables
// ============================================================================

int32_t clamp18(double value) {
  const double rounded = value >= 0 ? std::floor(value + 0.5) : -std::floor(-value + 0.5);
  return int32_t(std::max(-131072.0, std::min(131071.0, rounded)));
}

// Corner weights of the format, given to the first microphones of every unit
const std::array<std::array<int32_t, 2>, 10> kCorners = {{
  {131071, 0}, {-131072, -131072}, {-131072, 131071}, {0, -131072}, {131071, 131071},
  {1, 0}, {0, 0}, {-32768, 0}, {0, 32768}, {-131072, 0}}};

// A gain of 0.25 to 3.9 at any phase per microphone and band
Weights general_weights(uint32_t seed) {
  std::mt19937 rng(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  Weights w;
  for (int key = 0; key < kWeights; ++key) {
    const double gain = 0.25 + 3.65 * uniform(rng);
    const double phase = 6.283185307179586 * uniform(rng);
    w[key] = {clamp18(32768.0 * gain * std::cos(phase)), clamp18(32768.0 * gain * std::sin(phase))};
  }
  for (int unit = 0; unit < 4; ++unit)
    for (size_t corner = 0; corner < kCorners.size(); ++corner)
      w[(16 * unit + int(corner)) * 2 + ((unit + int(corner)) & 1)] = kCorners[corner];
  return w;
}

// Parts at multiples of 2^14, so that rnd(x w, 15) meets a tie for odd x
Weights tie_weights() {
  const std::array<std::array<int32_t, 2>, 6> parts = {{
    {16384, 0}, {0, 16384}, {16384, -16384}, {-16384, 16384}, {49152, 16384}, {-16384, -49152}}};
  Weights w;
  for (int key = 0; key < kWeights; ++key)
    w[key] = parts[key % parts.size()];
  return w;
}

// The largest gain on band 0 and the corners of the format on band 1
Weights largest_weights() {
  Weights w;
  for (int mic = 0; mic < kMics; ++mic) {
    w[mic * 2] = {131071, 0};
    w[mic * 2 + 1] = kCorners[mic % kCorners.size()];
  }
  return w;
}

// PDM burst of one microphone from scripts/calibration_corner.py: with
// F_0 = 40265 its band 0 output at baseband sample 30 is (-65535, 65535).
// Run lengths from period 4728, alternating from a run of 0 bits.
constexpr int64_t kCornerFirst = 4728;
const std::vector<int> kCornerRuns = {
  3, 2, 6, 1, 6, 1, 6, 1, 9, 1, 8, 1, 12, 1, 2, 1, 1, 1, 7, 1, 26, 1, 16, 1, 31, 10, 1, 13, 1, 21,
  1, 11, 1, 16, 1, 9, 2, 1, 1, 40, 1, 21, 4, 1, 74, 12, 1, 20, 1, 26, 18, 4, 1, 72, 76, 1, 1, 78,
  59, 1, 6, 1, 11, 67, 1, 7, 3, 3, 1, 5, 1, 11, 1, 55, 21, 1, 56, 3, 1, 20, 1, 2, 1, 11, 1, 14, 1,
  4, 1, 4, 1, 3, 1, 27, 1, 10, 1, 2, 1, 12, 1, 1, 5, 1, 10, 1, 13, 1, 13, 1, 15, 1, 25, 1, 4, 1, 9};

void place_corner(Run& run, int mic) {
  const uint64_t bit = uint64_t(1) << mic;
  for (auto& word : run.bits)
    word &= ~bit;
  int64_t period = kCornerFirst;
  int level = 0;
  for (int length : kCornerRuns) {
    for (int i = 0; i < length; ++i, ++period)
      if (level)
        run.bits[period] |= bit;
    level ^= 1;
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;

  // Run A: default edge phases, band change at sample 8 * 40, unity weights
  const Run first = make_run("run A", 1, 15, 130 * 8, 11,
                             {{0, {49152, 80531}}, {8 * 40, {60000, 100663}}, {8 * 80, {40265, 49152}}});
  bench.reset(20);
  bench.run(first, int64_t(first.samples) * kSampleCycles + 5000);
  bench.continue_for(1000);

  // Run B: reset in mid-traffic, other phases, stale RAM contents from run A,
  // a general weight per microphone and band, new tables from sample 60
  Run second = make_run("run B", 8, 9, 104 * 8, 23,
                        {{0, {49152, 50332}}, {8 * 56, {80531, 49152}}});
  second.tables = {{0, general_weights(5)}, {60, general_weights(6)}};
  bench.reset(37);
  bench.run(second, int64_t(second.samples) * kSampleCycles + 5000);
  bench.continue_for(3000);

  // Run C: white PDM with exact rounding ties in the FIR and band filters,
  // and weights that make ties at shift 15
  Run third = make_tie_run("run C", 256 * 8, 101);
  third.tables = {{0, tie_weights()}};
  third.need_cal_ties = true;
  bench.reset(3);
  bench.run(third, int64_t(third.samples) * kSampleCycles + 5000);
  bench.continue_for(500);

  // Run D: full-scale band 0 output at the largest gain, corner weights on
  // band 1, then unity again from sample 100
  Run fourth = make_run("run D", 3, 11, 120 * 8, 41, {{0, {49152, 80531}}});
  fourth.tables = {{0, largest_weights()}, {100, unity_weights()}};
  fourth.need_cal_saturation = true;
  bench.reset(5);
  bench.run(fourth, int64_t(fourth.samples) * kSampleCycles + 5000);
  bench.continue_for(700);

  // Run E: the largest sum of the format, x = (-65535, 65535) on microphone
  // 37 at sample 30 with w = (-131072, -131072), 2^34 - 2^18 before rounding
  Run fifth = make_run("run E", 2, 10, 40 * 8, 57, {{0, {40265, 80531}}});
  place_corner(fifth, 37);
  fifth.tables = {{0, unity_weights()}};
  fifth.tables[0].second[37 * 2] = {-131072, -131072};
  fifth.tables[0].second[37 * 2 + 1] = {131071, 131071};
  fifth.need_cal_saturation = true;
  fifth.need_largest_sum = (int64_t(1) << 34) - (int64_t(1) << 18);
  bench.reset(4);
  bench.run(fifth, int64_t(fifth.samples) * kSampleCycles + 5000);

  if (failures) {
    std::printf("tb_front_end: %d failures\n", failures);
    return 1;
  }
  std::printf("tb_front_end: PASS\n");
  return 0;
}
