// ============================================================================
// calibration.cpp   Calibration weights from a reference capture
// ============================================================================

#include "acam/calibration.h"

#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace acam {

// ============================================================================
// Responses
// ============================================================================

double band_centre(uint32_t freq)
{
    return double(freq) * kInputRate / 262144.0;
}

std::complex<double> channel_response(const std::vector<CaptureRecord>& records, int mic, double frequency)
{
    size_t count = records.size();
    double step = -2.0 * M_PI * frequency / kInputRate;
    std::complex<double> sum = 0.0;
    for (size_t k = 0; k < count; ++k) {
        double window = 0.5 - 0.5 * std::cos(2.0 * M_PI * double(k) / double(count));
        double angle = step * double(k);
        sum += window * double(records[k].words[size_t(mic)]) * std::complex<double>(std::cos(angle), std::sin(angle));
    }
    return sum;
}

std::complex<double> ideal_response(const ReferenceSource& source, double x, double y, int mic, double frequency)
{
    double lead;
    double gain = 1.0;
    if (source.far_field) {
        lead = (x * source.u + y * source.v) / kSoundSpeed;
    } else {
        double origin = std::sqrt(source.x * source.x + source.y * source.y + source.z * source.z);
        double dx = source.x - x;
        double dy = source.y - y;
        double own = std::sqrt(dx * dx + dy * dy + source.z * source.z);
        lead = (origin - own) / kSoundSpeed;
        gain = origin / own;
    }
    if (mic & 1) lead += kPairDelay;
    return std::polar(gain, 2.0 * M_PI * frequency * lead);
}

// ============================================================================
// Weights
// ============================================================================

int32_t weight_word(double value)
{
    double rounded = value < 0 ? -std::floor(-value * 32768.0 + 0.5) : std::floor(value * 32768.0 + 0.5);
    if (rounded > 131071.0) return 131071;
    if (rounded < -131072.0) return -131072;
    return int32_t(rounded);
}

CalibrationResult calibrate_array(const std::vector<CaptureRecord>& records, const double* x, const double* y,
                                  const ReferenceSource& source, const uint32_t* freq, const bool* bands)
{
    if (records.size() < kMinimumRecords)
        throw std::runtime_error("capture holds " + std::to_string(records.size()) + " records, at least " +
                                 std::to_string(kMinimumRecords) + " needed");
    for (size_t k = 1; k < records.size(); ++k)
        if (records[k].index != records[k - 1].index + 1)
            throw std::runtime_error("capture records are not consecutive at record " + std::to_string(k));

    CalibrationResult result;
    for (int index = 0; index < kWeightWords; ++index)
        result.words[size_t(index)] = index % kWeightParts == 0 ? kUnityWeight : 0;

    for (int b = 0; b < kBands; ++b) {
        if (!bands[b]) continue;
        double frequency = band_centre(freq[b]);
        std::array<bool, kMics> in_use;
        in_use.fill(true);
        for (int m = 0; m < kMics; ++m)
            result.response[size_t(m * kBands + b)] =
                channel_response(records, m, frequency) / ideal_response(source, x[m], y[m], m, frequency);

        // A microphone too weak for the largest gain leaves the mean, which
        // is then formed again from the others
        std::complex<double> mean;
        bool changed = true;
        while (changed) {
            changed = false;
            mean = 0.0;
            int used = 0;
            for (int m = 0; m < kMics; ++m)
                if (in_use[size_t(m)]) {
                    mean += result.response[size_t(m * kBands + b)];
                    ++used;
                }
            if (used == 0) throw std::runtime_error("band " + std::to_string(b) + ": no microphone responds");
            mean /= double(used);
            for (int m = 0; m < kMics; ++m)
                if (in_use[size_t(m)] &&
                    std::abs(result.response[size_t(m * kBands + b)]) * kLargestGain < std::abs(mean)) {
                    in_use[size_t(m)] = false;
                    result.faulty.push_back({m, b});
                    changed = true;
                }
        }
        result.mean[size_t(b)] = mean;

        for (int m = 0; m < kMics; ++m) {
            std::complex<double> weight =
                in_use[size_t(m)] ? mean / result.response[size_t(m * kBands + b)] : std::complex<double>(0.0);
            result.words[size_t(weight_index(m, b, 0))] = weight_word(weight.real());
            result.words[size_t(weight_index(m, b, 1))] = weight_word(weight.imag());
        }
    }
    return result;
}

// ============================================================================
// Capture file
// ============================================================================

std::vector<CaptureRecord> read_capture_hex(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot open " + path);
    std::vector<CaptureRecord> records;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
        std::istringstream stream(line);
        std::string where = path + ":" + std::to_string(number);
        CaptureRecord record;
        record.tag = CaptureTag::record;
        unsigned long long index;
        if (!(stream >> index) || index > 0xFFFFFFFFull) throw std::runtime_error(where + ": bad sample index");
        record.index = uint32_t(index);
        for (int m = 0; m < kMics; ++m) {
            std::string word;
            if (!(stream >> word) || word.size() != 4 || word.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
                throw std::runtime_error(where + ": expected 64 words of 4 hex digits");
            record.words[size_t(m)] = int16_t(uint16_t(std::stoul(word, nullptr, 16)));
        }
        std::string extra;
        if (stream >> extra) throw std::runtime_error(where + ": more than 64 words");
        records.push_back(record);
    }
    return records;
}

}  // namespace acam
