// ============================================================================
// calibration.h   Calibration weights from a reference capture
// ============================================================================

#pragma once

#include "acam/capture.h"
#include "acam/registers.h"

#include <array>
#include <complex>
#include <string>
#include <vector>

namespace acam {

// Reference source: a direction (u, v) in the far field, or a position in
// metres with the array in the plane z = 0
struct ReferenceSource {
    bool   far_field = true;
    double u = 0.0, v = 0.0;
    double x = 0.0, y = 0.0, z = 0.0;
};

struct CalibrationResult {
    std::array<int32_t, kWeightWords>                     words{};
    std::array<std::complex<double>, kMics * kBands>      response{};    // Z / A
    std::array<std::complex<double>, kBands>              mean{};
    std::vector<std::pair<int, int>>                      faulty;        // (mic, band)
};

constexpr double kInputRate     = kPdmRate / 24.0;
constexpr double kPairDelay     = 160e-9;
constexpr double kLargestGain   = 4.0;
constexpr size_t kMinimumRecords = 4096;

double band_centre(uint32_t freq);

// Hann-windowed response of one channel at a frequency, records in order
std::complex<double> channel_response(const std::vector<CaptureRecord>& records, int mic, double frequency);

// Response of the ideal array at microphone m relative to the origin
std::complex<double> ideal_response(const ReferenceSource& source, double x, double y, int mic,
                                    double frequency);

// Weights of the bands flagged in bands; other bands keep unity
CalibrationResult calibrate_array(const std::vector<CaptureRecord>& records, const double* x, const double* y,
                                  const ReferenceSource& source, const uint32_t* freq, const bool* bands);

// Register value of one weight part, rounded half away from zero and limited
int32_t weight_word(double value);

// capture.hex as the model writes it; throws on a malformed or gapped file
std::vector<CaptureRecord> read_capture_hex(const std::string& path);

}  // namespace acam
