// ============================================================================
// test_stimulus.cpp   Stimulus delays, modulator stability, tone spectrum
// ============================================================================

#include "acam/image.h"
#include "acam/registers.h"
#include "acam/stimulus.h"

#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <stdexcept>
#include <string>
#include <unistd.h>
#include <vector>

namespace {

constexpr double kPi = 3.14159265358979323846;

int failures = 0;

void report(const std::string& name, bool pass, const std::string& detail)
{
    std::printf("%s %s%s%s\n", pass ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
                detail.c_str());
    failures += !pass;
}

void run(const std::string& name, const std::function<std::string()>& body)
{
    try {
        const std::string problem = body();
        report(name, problem.empty(), problem);
    } catch (const std::exception& error) {
        report(name, false, std::string("exception: ") + error.what());
    }
}

std::string format(const char* pattern, double a, double b = 0.0, double c = 0.0)
{
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

std::string reference_geometry_path()
{
    for (const char* path : {"../tests/cases/geometry.csv", "tests/cases/geometry.csv"})
        if (std::ifstream(path))
            return path;
    throw std::runtime_error("tests/cases/geometry.csv not found");
}

acam::StimulusSettings quiet_tone(double frequency, double u, double v)
{
    acam::StimulusSettings settings;
    settings.source = acam::SourceType::tone;
    settings.frequency = frequency;
    settings.u = u;
    settings.v = v;
    settings.mic_noise = -300.0;
    return settings;
}

// ============================================================================
// Delay per microphone
// ============================================================================

// Phase of channel m measured by projection over a whole number of cycles,
// against the long double delay from the geometry.
std::string check_delays()
{
    const auto geometry = acam::load_geometry(reference_geometry_path());
    const double directions[][2] = {
        {0.0, 0.0}, {0.4942, 0.3691}, {-0.4942, -0.3691}, {0.31, -0.22}, {-0.05, 0.36}};
    const double frequency = 2000.0;
    const uint64_t periods = 50000;    // 32 cycles exactly
    double worst_formula = 0.0, worst_measured = 0.0;

    for (const auto& direction : directions) {
        acam::Stimulus stimulus(quiet_tone(frequency, direction[0], direction[1]), geometry);
        std::vector<std::complex<double>> phasor(acam::kMics);
        for (int mic = 0; mic < acam::kMics; ++mic) {
            std::complex<double> sum = 0.0;
            for (uint64_t period = 0; period < periods; ++period) {
                const double angle = 2.0 * kPi * frequency * double(period) / acam::kPdmRate;
                sum += stimulus.source_sample(mic, period) * std::polar(1.0, -angle);
            }
            phasor[mic] = sum;
        }

        for (int mic = 0; mic < acam::kMics; ++mic) {
            const long double exact =
                (static_cast<long double>(geometry.x[mic]) * direction[0] +
                 static_cast<long double>(geometry.y[mic]) * direction[1]) /
                343.0L;
            worst_formula = std::max(worst_formula,
                                     std::fabs(double(exact - stimulus.advance(mic))));

            const long double expected = exact + ((mic & 1) ? 0.5L / 3.125e6L : 0.0L) -
                                         (static_cast<long double>(geometry.x[0]) * direction[0] +
                                          static_cast<long double>(geometry.y[0]) * direction[1]) /
                                             343.0L;
            const double measured =
                std::arg(phasor[mic] / phasor[0]) / (2.0 * kPi * frequency);
            worst_measured = std::max(worst_measured, std::fabs(measured - double(expected)));
        }
    }

    if (std::fabs(acam::Stimulus::sample_time(1, 7) - acam::Stimulus::sample_time(0, 7) -
                  160e-9) > 1e-15)
        return "falling-edge channel not sampled 160 ns after its partner";
    if (worst_formula > 1e-15)
        return format("advance differs from geometry by %.3g s", worst_formula);
    if (worst_measured > 1e-12)
        return format("measured delay differs by %.3g s", worst_measured);
    return "";
}

std::string check_registers_fit()
{
    const auto geometry = acam::load_geometry(reference_geometry_path());
    for (int mic = 0; mic < acam::kMics; ++mic) {
        acam::geometry_register(geometry.x[mic]);
        acam::geometry_register(geometry.y[mic]);
    }
    return "";
}

// ============================================================================
// Modulator
// ============================================================================

// The gains must realise the documented noise transfer function.
std::string check_noise_transfer()
{
    const auto& a = acam::SigmaDelta::coefficients();
    double peak = 0.0;
    for (int step = 0; step <= 20000; ++step) {
        const std::complex<double> z = std::polar(1.0, kPi * step / 20000.0);
        const std::complex<double> w = z - 1.0;
        const std::complex<double> denominator = w * w * w * w + a[3] * w * w * w +
                                                 a[2] * w * w + a[1] * w + a[0];
        peak = std::max(peak, std::abs(w * w * w * w / denominator));
    }
    if (std::fabs(peak - 1.5) > 1e-3)
        return format("peak noise gain %.4f, expected 1.5", peak);
    return "";
}

std::string check_stability(const acam::Geometry& geometry)
{
    const uint64_t periods = 60000;
    double worst = 0.0;

    for (double frequency : {20000.0, 35000.0, 50000.0}) {
        auto settings = quiet_tone(frequency, 0.3, -0.2);
        settings.level = acam::kToneTopLevel;
        settings.mic_noise = -60.0;
        acam::Stimulus stimulus(settings, geometry);
        for (uint64_t period = 0; period < periods; ++period)
            stimulus.next();
        if (stimulus.overloaded())
            return format("tone at %.0f Hz overloads at the top level", frequency);
        worst = std::max(worst, stimulus.peak_state());
    }

    for (double centre : {21500.0, 35000.0, 48500.0})
        for (uint64_t seed = 1; seed <= 3; ++seed) {
            acam::StimulusSettings settings;
            settings.source = acam::SourceType::noise;
            settings.level = acam::kNoiseTopLevel;
            settings.band_low = centre - 1500.0;
            settings.band_high = centre + 1500.0;
            settings.u = -0.4;
            settings.v = 0.1;
            settings.seed = seed;
            acam::Stimulus stimulus(settings, geometry);
            for (uint64_t period = 0; period < periods; ++period)
                stimulus.next();
            if (stimulus.overloaded())
                return format("noise at %.0f Hz seed %.0f overloads at the top level", centre,
                              double(seed));
            worst = std::max(worst, stimulus.peak_state());
        }

    if (worst > 2.0)
        return format("peak integrator state %.3f above 2.0", worst);
    std::printf("      peak integrator state at the top level %.3f\n", worst);
    return "";
}

// A tone 12 dB above the top level must be reported as an overload.
std::string check_overload_detected(const acam::Geometry& geometry)
{
    auto settings = quiet_tone(30000.0, 0.0, 0.0);
    settings.level = acam::kNoiseTopLevel + 12.0;
    acam::Stimulus stimulus(settings, geometry);
    for (uint64_t period = 0; period < 60000; ++period)
        stimulus.next();
    return stimulus.overloaded() ? "" : "overload not detected at -2 dBFS";
}

// ============================================================================
// Tone after the model's CIC and droop FIR
// ============================================================================

std::string check_spectrum(const acam::Geometry& geometry, double frequency)
{
    const double input_rate = acam::kPdmRate / 24.0;
    const int settle = 64;
    const int samples = 4096;
    const int channels[] = {0, 1, 37};

    auto settings = quiet_tone(frequency, 0.2, 0.1);
    settings.mic_noise = -60.0;
    acam::Stimulus stimulus(settings, geometry);
    acam::Registers registers;
    acam::Image image(registers);

    std::vector<std::vector<double>> capture(3);
    image.observe_samples([&](uint32_t index, const int32_t*, const int32_t* d) {
        if (index < uint32_t(settle) || index >= uint32_t(settle + samples))
            return;
        for (int slot = 0; slot < 3; ++slot)
            capture[slot].push_back(d[channels[slot]]);
    });
    for (uint64_t period = 0; period < uint64_t(settle + samples) * 24; ++period)
        image.push_pdm(stimulus.next());

    const double expected_amplitude = 32768.0 * std::pow(10.0, settings.level / 20.0);
    for (int slot = 0; slot < 3; ++slot) {
        const auto& d = capture[slot];
        if (int(d.size()) != samples)
            return "capture words missing";

        // Hann-windowed DFT on a fine grid near the tone and over the band
        auto amplitude_at = [&](double f) {
            std::complex<double> sum = 0.0;
            double window_sum = 0.0;
            for (int n = 0; n < samples; ++n) {
                const double window = 0.5 - 0.5 * std::cos(2.0 * kPi * n / samples);
                window_sum += window;
                sum += window * d[n] * std::polar(1.0, -2.0 * kPi * f * n / input_rate);
            }
            return 2.0 * std::abs(sum) / window_sum;
        };
        double best_frequency = 0.0, best = 0.0;
        for (double f = 15000.0; f <= 60000.0; f += 25.0) {
            const double value = amplitude_at(f);
            if (value > best) {
                best = value;
                best_frequency = f;
            }
        }
        const double bin = input_rate / samples;
        if (std::fabs(best_frequency - frequency) > bin)
            return format("channel %.0f peak at %.0f Hz, tone at %.0f Hz", channels[slot],
                          best_frequency, frequency);
        const double error = 20.0 * std::log10(amplitude_at(frequency) / expected_amplitude);
        if (std::fabs(error) > 0.5)
            return format("channel %.0f amplitude %.2f dB from 32768 A at %.0f Hz", channels[slot],
                          error, frequency);
    }
    return "";
}

// ============================================================================
// Source at finite range
// ============================================================================

long double exact_advance(const acam::Geometry& geometry, int mic, double u, double v, double range)
{
    const long double x = geometry.x[mic], y = geometry.y[mic];
    const long double depth = std::sqrt(1.0L - (long double)u * u - (long double)v * v);
    const long double px = range * (long double)u, py = range * (long double)v, pz = range * depth;
    const long double distance = std::sqrt((px - x) * (px - x) + (py - y) * (py - y) + pz * pz);
    return ((long double)range - distance) / 343.0L;
}

// Spherical delay and 1/r amplitude against long double geometry, measured
// on a 2 kHz tone, and the difference from the Fresnel form reported.
std::string check_range(const acam::Geometry& geometry)
{
    const double directions[][2] = {{0.0, 0.0}, {0.4942, 0.3691}, {-0.31, 0.22}};
    const double frequency = 2000.0;
    const uint64_t periods = 50000;
    double worst_formula = 0.0, worst_measured = 0.0, worst_gain = 0.0, worst_fresnel = 0.0;

    for (double range : {0.3, 1.0, 4.0})
        for (const auto& direction : directions) {
            auto settings = quiet_tone(frequency, direction[0], direction[1]);
            settings.range = range;
            acam::Stimulus stimulus(settings, geometry);

            std::vector<std::complex<double>> phasor(acam::kMics);
            for (int mic = 0; mic < acam::kMics; ++mic) {
                std::complex<double> sum = 0.0;
                for (uint64_t period = 0; period < periods; ++period) {
                    const double angle = 2.0 * kPi * frequency * double(period) / acam::kPdmRate;
                    sum += stimulus.source_sample(mic, period) * std::polar(1.0, -angle);
                }
                phasor[mic] = sum;
            }

            for (int mic = 0; mic < acam::kMics; ++mic) {
                const long double exact = exact_advance(geometry, mic, direction[0], direction[1], range);
                worst_formula = std::max(worst_formula, std::fabs(double(exact - stimulus.advance(mic))));

                const double x = geometry.x[mic], y = geometry.y[mic];
                const double projection = x * direction[0] + y * direction[1];
                const double fresnel =
                    (projection - (x * x + y * y - projection * projection) / (2.0 * range)) / 343.0;
                worst_fresnel = std::max(worst_fresnel, std::fabs(double(exact) - fresnel));

                const long double expected = exact - exact_advance(geometry, 0, direction[0], direction[1], range) +
                                             ((mic & 1) ? 0.5L / 3.125e6L : 0.0L);
                const double measured = std::arg(phasor[mic] / phasor[0]) / (2.0 * kPi * frequency);
                worst_measured = std::max(worst_measured, std::fabs(measured - double(expected)));

                const double ratio = std::abs(phasor[mic]) / std::abs(phasor[0]);
                const double gain = stimulus.range_gain(mic) / stimulus.range_gain(0);
                worst_gain = std::max(worst_gain, std::fabs(ratio / gain - 1.0));
                const double distance = std::hypot(range * direction[0] - x, range * direction[1] - y,
                                                   range * std::sqrt(1.0 - direction[0] * direction[0] -
                                                                     direction[1] * direction[1]));
                worst_gain = std::max(worst_gain, std::fabs(stimulus.range_gain(mic) * distance / range - 1.0));
            }
        }

    if (worst_formula > 1e-15)
        return format("advance differs from the spherical path by %.3g s", worst_formula);
    if (worst_measured > 1e-12)
        return format("measured delay differs by %.3g s", worst_measured);
    if (worst_gain > 1e-9)
        return format("amplitude differs from 1/r by %.3g", worst_gain);
    if (worst_fresnel < 1e-7)
        return format("stimulus follows the Fresnel form (largest difference %.3g s)", worst_fresnel);
    std::printf("      largest spherical minus Fresnel path at 0.3 to 4 m: %.3f us (%.1f deg at 50 kHz)\n",
                1e6 * worst_fresnel, 360.0 * 50e3 * worst_fresnel);
    return "";
}

std::string check_range_limits(const acam::Geometry& geometry)
{
    auto settings = quiet_tone(25000.0, 0.2, 0.1);
    settings.range = 0.05;
    try {
        acam::Stimulus stimulus(settings, geometry);
        return "a range inside the aperture was accepted";
    } catch (const std::runtime_error&) {
    }

    // A distant source tends to the far-field advance
    settings.range = 1e6;
    acam::Stimulus distant(settings, geometry);
    settings.range = 0.0;
    acam::Stimulus far(settings, geometry);
    double worst = 0.0;
    for (int mic = 0; mic < acam::kMics; ++mic)
        worst = std::max(worst, std::fabs(distant.advance(mic) - far.advance(mic)));
    if (worst > 1e-11)
        return format("source at 1000 km differs from far field by %.3g s", worst);
    return "";
}

// ============================================================================
// Default stimulus unchanged
// ============================================================================

// FNV-1a of the first 30,000 PDM words of a tone and of band noise, as the
// generator gave them before range and mismatch were added.
std::string check_default_unchanged(const acam::Geometry& geometry)
{
    const uint64_t expected[2] = {0xc2d646e11d27447full, 0x3a3427433f6f736bull};
    for (int kind = 0; kind < 2; ++kind) {
        acam::StimulusSettings settings;
        if (kind) {
            settings.source = acam::SourceType::noise;
            settings.u = -0.31;
            settings.v = 0.22;
        } else {
            settings.u = 0.1;
            settings.v = 0.05;
            settings.level = -4.0;
        }
        acam::Stimulus stimulus(settings, geometry);
        uint64_t hash = 1469598103934665603ull;
        for (int period = 0; period < 30000; ++period) {
            const uint64_t word = stimulus.next();
            for (int byte = 0; byte < 8; ++byte) {
                hash ^= (word >> (8 * byte)) & 0xFF;
                hash *= 1099511628211ull;
            }
        }
        if (hash != expected[kind])
            return kind ? "band noise stream changed" : "tone stream changed";
    }
    return "";
}

// ============================================================================
// Microphone mismatch
// ============================================================================

std::complex<double> tone_phasor(const acam::Stimulus& stimulus, int mic, double frequency, uint64_t periods)
{
    std::complex<double> sum = 0.0;
    for (uint64_t period = 0; period < periods; ++period) {
        const double angle = 2.0 * kPi * frequency * double(period) / acam::kPdmRate;
        sum += stimulus.source_sample(mic, period) * std::polar(1.0, -angle);
    }
    return sum;
}

// Realised spread of the committed draw at every band centre
std::string check_mismatch_spread()
{
    const auto table = acam::draw_mismatch(acam::kMismatchSeed);
    for (double frequency = 20000.0; frequency <= 50000.0; frequency += 500.0) {
        double gain_low = 1e9, gain_high = -1e9, phase_low = 1e9, phase_high = -1e9;
        for (const auto& mic : table) {
            const double gain = 20.0 * std::log10(mic.gain_at(frequency));
            gain_low = std::min(gain_low, gain);
            gain_high = std::max(gain_high, gain);
            phase_low = std::min(phase_low, mic.phase_at(frequency));
            phase_high = std::max(phase_high, mic.phase_at(frequency));
        }
        if (gain_low > -1.0 || gain_high < 1.0)
            return format("gain spread %.2f to %.2f dB at %.0f Hz", gain_low, gain_high, frequency);
        if (phase_low > -15.0 || phase_high < 15.0)
            return format("phase spread %.1f to %.1f deg at %.0f Hz", phase_low, phase_high, frequency);
        if (frequency == 25000.0 || frequency == 40000.0)
            std::printf("      seed %llu at %.0f Hz: gain %+.2f to %+.2f dB, phase %+.1f to %+.1f deg\n",
                        static_cast<unsigned long long>(acam::kMismatchSeed), frequency, gain_low, gain_high,
                        phase_low, phase_high);
    }
    return "";
}

// Tone response of every microphone against the table, at three band centres
std::string check_mismatch_tone(const acam::Geometry& geometry)
{
    const double frequencies[] = {25000.0, 40000.0, 48500.0};
    const uint64_t periods[] = {32000, 10000, 12500};    // whole cycles
    double worst_gain = 0.0, worst_phase = 0.0;
    for (int index = 0; index < 3; ++index) {
        auto settings = quiet_tone(frequencies[index], 0.2, -0.1);
        settings.range = 0.6;
        acam::Stimulus plain(settings, geometry);
        settings.mismatch = true;
        acam::Stimulus mismatched(settings, geometry);
        for (int mic = 0; mic < acam::kMics; ++mic) {
            const auto ratio = tone_phasor(mismatched, mic, frequencies[index], periods[index]) /
                               tone_phasor(plain, mic, frequencies[index], periods[index]);
            const auto& expected = mismatched.mismatch(mic);
            worst_gain = std::max(worst_gain, std::fabs(std::abs(ratio) / expected.gain_at(frequencies[index]) - 1.0));
            const double phase = std::arg(ratio) * 180.0 / kPi;
            worst_phase = std::max(worst_phase,
                                   std::fabs(std::remainder(phase - expected.phase_at(frequencies[index]), 360.0)));
        }
    }
    if (worst_gain > 1e-9 || worst_phase > 1e-7)
        return format("tone response off the table by %.3g in gain, %.3g deg", worst_gain, worst_phase);
    return "";
}

// Band noise sees the response of the table at each of its components, so a
// narrow band measured at its centre shows the response there.
std::string check_mismatch_noise(const acam::Geometry& geometry)
{
    acam::StimulusSettings settings;
    settings.source = acam::SourceType::noise;
    settings.band_low = 39900.0;
    settings.band_high = 40100.0;
    settings.components = 16;
    settings.u = -0.1;
    settings.v = 0.3;
    settings.mic_noise = -300.0;
    acam::Stimulus plain(settings, geometry);
    settings.mismatch = true;
    acam::Stimulus mismatched(settings, geometry);

    double worst_gain = 0.0, worst_phase = 0.0;
    for (int mic = 0; mic < acam::kMics; mic += 3) {
        const auto ratio = tone_phasor(mismatched, mic, 40000.0, 62500) / tone_phasor(plain, mic, 40000.0, 62500);
        const auto& expected = mismatched.mismatch(mic);
        worst_gain = std::max(worst_gain, std::fabs(20.0 * std::log10(std::abs(ratio) / expected.gain_at(40000.0))));
        worst_phase = std::max(worst_phase,
                               std::fabs(std::remainder(std::arg(ratio) * 180.0 / kPi - expected.phase_at(40000.0),
                                                        360.0)));
    }
    if (worst_gain > 0.05 || worst_phase > 0.5)
        return format("noise response off the table by %.3f dB, %.3f deg", worst_gain, worst_phase);
    return "";
}

std::string check_mismatch_switch(const acam::Geometry& geometry)
{
    acam::StimulusSettings settings;
    settings.u = 0.1;
    acam::Stimulus plain(settings, geometry);
    settings.mismatch = true;
    acam::Stimulus first(settings, geometry), second(settings, geometry);
    settings.mismatch_seed = 2;
    acam::Stimulus other(settings, geometry);
    bool changed = false, seed_matters = false;
    for (int period = 0; period < 20000; ++period) {
        const uint64_t word = first.next();
        if (word != second.next())
            return "same mismatch seed gave different words";
        changed |= word != plain.next();
        seed_matters |= word != other.next();
    }
    if (!changed)
        return "mismatch left the stream unchanged";
    if (!seed_matters)
        return "mismatch seed has no effect";

    double peak = 0.0;
    settings.range = 0.3;
    settings.mismatch_seed = acam::kMismatchSeed;
    acam::Stimulus near(settings, geometry);
    for (int mic = 0; mic < acam::kMics; ++mic)
        peak = std::max(peak, 20.0 * std::log10(near.range_gain(mic) * near.mismatch(mic).gain_at(25000.0)));
    if (std::fabs(peak - near.peak_gain_db()) > 1e-12)
        return format("peak gain %.4f dB, expected %.4f dB", near.peak_gain_db(), peak);
    if (plain.peak_gain_db() != 0.0)
        return "far-field identical array has a gain other than 0 dB";
    return "";
}

// ============================================================================
// Settings and determinism
// ============================================================================

std::string check_determinism(const acam::Geometry& geometry)
{
    acam::StimulusSettings settings;
    settings.source = acam::SourceType::noise;
    settings.seed = 99;
    acam::Stimulus first(settings, geometry), second(settings, geometry);
    settings.seed = 100;
    acam::Stimulus other(settings, geometry);
    bool differs = false;
    for (int period = 0; period < 20000; ++period) {
        const uint64_t word = first.next();
        if (word != second.next())
            return "same seed gave different words";
        differs |= word != other.next();
    }
    return differs ? "" : "different seeds gave the same words";
}

std::string write_temporary(const std::string& text)
{
    char path[] = "/tmp/acam_stimulus_XXXXXX";
    const int handle = mkstemp(path);
    if (handle < 0)
        throw std::runtime_error("mkstemp failed");
    close(handle);
    std::ofstream(path) << text;
    return path;
}

// ============================================================================
// Several tones
// ============================================================================

// Every tone of a several-tone source carries the level, delays and mismatch
// of a single tone at its frequency. The run holds whole cycles of both
// tones and of their sum and difference, so each phasor sees its tone alone.
std::string check_tones(const acam::Geometry& geometry)
{
    const double frequencies[] = {25000.0, 40000.0};
    const uint64_t periods = 10000;
    auto settings = quiet_tone(frequencies[0], 0.2, -0.1);
    settings.more_tones = {frequencies[1]};
    settings.mismatch = true;
    settings.range = 0.6;
    acam::Stimulus both(settings, geometry);
    double worst_gain = 0.0, worst_phase = 0.0;
    for (double frequency : frequencies) {
        auto single_settings = settings;
        single_settings.frequency = frequency;
        single_settings.more_tones.clear();
        acam::Stimulus single(single_settings, geometry);
        const auto both_reference = tone_phasor(both, 0, frequency, periods);
        const auto single_reference = tone_phasor(single, 0, frequency, periods);
        for (int mic = 0; mic < acam::kMics; ++mic) {
            const auto from_both = tone_phasor(both, mic, frequency, periods) / both_reference;
            const auto from_single = tone_phasor(single, mic, frequency, periods) / single_reference;
            worst_gain = std::max(worst_gain, std::fabs(std::abs(from_both) / std::abs(from_single) - 1.0));
            worst_phase = std::max(worst_phase, std::fabs(std::arg(from_both / from_single)) * 180.0 / kPi);
        }
        worst_gain = std::max(worst_gain, std::fabs(std::abs(both_reference) / std::abs(single_reference) - 1.0));
    }
    if (worst_gain > 1e-9 || worst_phase > 1e-7)
        return format("tone response differs from a single tone by %.3g in gain, %.3g deg", worst_gain,
                      worst_phase);

    // One frequency read from a case gives the default stream
    const std::string path = write_temporary("stim_frequency = 25000\nstim_u = 0.1\nstim_v = 0.05\nstim_level = -4\n");
    const auto loaded = acam::load_stimulus(path);
    std::remove(path.c_str());
    if (!loaded.more_tones.empty())
        return "one frequency read as several";
    acam::StimulusSettings plain;
    plain.u = 0.1;
    plain.v = 0.05;
    plain.level = -4.0;
    acam::Stimulus from_case(loaded, geometry);
    acam::Stimulus from_code(plain, geometry);
    for (int period = 0; period < 30000; ++period)
        if (from_case.next() != from_code.next())
            return format("one-tone stream from a case differs at period %.0f", period);
    return "";
}

std::string check_case_settings()
{
    const std::string good = write_temporary(
        "BAND0_FREQ = 60000\nSTIM_SOURCE = noise   # leak\nstim_band_low = 27000\n"
        "stim_band_high = 30000\nstim_u = -0.25\nstim_v = 0.125\nstim_level = -37\n"
        "stim_seed = 0x2A\nmaps = 2\nSnapshot_Spacing = 10\n");
    const auto settings = acam::load_stimulus(good);
    std::remove(good.c_str());
    if (settings.source != acam::SourceType::noise || settings.band_low != 27000.0 ||
        settings.u != -0.25 || settings.level != -37.0 || settings.seed != 42)
        return "settings not read back";
    if (settings.periods != uint64_t(192) * (144 + 651 + 630 + 2 + 16))
        return "run length for two maps wrong";
    if (settings.range != 0.0 || settings.mismatch || settings.mismatch_seed != acam::kMismatchSeed)
        return "range or mismatch not at their defaults";

    const std::string upgrade = write_temporary("stim_range = 0.75\nstim_mismatch = 1\nstim_mismatch_seed = 7\n");
    const auto near = acam::load_stimulus(upgrade);
    std::remove(upgrade.c_str());
    if (near.range != 0.75 || !near.mismatch || near.mismatch_seed != 7)
        return "range or mismatch not read back";

    const std::string tones = write_temporary("stim_frequency = 25000  40000 48500\nstim_level = -14\n");
    const auto several = acam::load_stimulus(tones);
    std::remove(tones.c_str());
    if (several.frequency != 25000.0 || several.more_tones != std::vector<double>{40000.0, 48500.0})
        return "several tones not read back";

    for (const char* bad : {"stim_level = -3\n", "stim_source = noise\nstim_level = -10\n", "stim_colour = red\n", "stim_u = 0.5x\n",
                            "stim_source = chirp\n", "stim_range = -1\n", "stim_mismatch = 2\n",
                            "stim_frequency = 25000 40000\nstim_level = -9.9\n", "stim_frequency = 25000 4e4x\n",
                            "stim_source = noise\nstim_frequency = 25000 40000\n", "stim_frequency = 25000 0\n",
                            "stim_frequency =\n"}) {
        const std::string path = write_temporary(bad);
        bool thrown = false;
        try {
            acam::load_stimulus(path);
        } catch (const std::runtime_error&) {
            thrown = true;
        }
        std::remove(path.c_str());
        if (!thrown)
            return std::string("accepted: ") + bad;
    }
    return "";
}

}  // namespace

int main()
{
    acam::Geometry geometry;
    try {
        geometry = acam::load_geometry(reference_geometry_path());
    } catch (const std::exception& error) {
        report("load_geometry", false, error.what());
        return 1;
    }

    run("stimulus_delay_per_microphone", check_delays);
    run("stimulus_geometry_fits_registers", check_registers_fit);
    run("stimulus_noise_transfer", check_noise_transfer);
    run("stimulus_modulator_stable_at_top_level", [&] { return check_stability(geometry); });
    run("stimulus_overload_detected", [&] { return check_overload_detected(geometry); });
    for (double frequency : {20500.0, 40300.0, 49500.0})
        run("stimulus_tone_after_cic_fir_" + std::to_string(int(frequency)),
            [&] { return check_spectrum(geometry, frequency); });
    run("stimulus_range_spherical", [&] { return check_range(geometry); });
    run("stimulus_range_limits", [&] { return check_range_limits(geometry); });
    run("stimulus_default_unchanged", [&] { return check_default_unchanged(geometry); });
    run("stimulus_mismatch_spread", check_mismatch_spread);
    run("stimulus_mismatch_tone", [&] { return check_mismatch_tone(geometry); });
    run("stimulus_mismatch_noise", [&] { return check_mismatch_noise(geometry); });
    run("stimulus_mismatch_switch", [&] { return check_mismatch_switch(geometry); });
    run("stimulus_tones", [&] { return check_tones(geometry); });
    run("stimulus_deterministic", [&] { return check_determinism(geometry); });
    run("stimulus_case_settings", check_case_settings);
    return failures == 0 ? 0 : 1;
}
