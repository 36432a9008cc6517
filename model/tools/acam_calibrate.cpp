// ============================================================================
// acam_calibrate.cpp   Calibration register words from a reference capture
// ============================================================================

#include "acam/calibration.h"
#include "acam/registers.h"
#include "acam/stimulus.h"

#include <cstdio>
#include <cstring>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

const char* kUsage =
    "usage: acam_calibrate <capture.hex> <geometry.csv> [--direction u,v | --source x,y,z] [--freq F0,F1]\n"
    "                      [--bands 0|1|0,1] [--out weights.cfg]\n";

std::vector<double> numbers(const std::string& text, size_t count, const char* option)
{
    std::vector<double> values;
    std::stringstream stream(text);
    std::string field;
    while (std::getline(stream, field, ',')) {
        size_t used = 0;
        double value = std::stod(field, &used);
        if (used != field.size()) throw std::runtime_error(std::string(option) + ": malformed number " + field);
        values.push_back(value);
    }
    if (values.size() != count)
        throw std::runtime_error(std::string(option) + " needs " + std::to_string(count) + " values");
    return values;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc >= 2 && std::strcmp(argv[1], "--help") == 0) {
        std::fputs(kUsage, stdout);
        return 0;
    }
    if (argc < 3) {
        std::fputs(kUsage, stderr);
        return 2;
    }

    try {
        // ====================================================================
        // Arguments
        // ====================================================================

        std::string capture_path = argv[1];
        std::string geometry_path = argv[2];
        std::string out_path;
        acam::ReferenceSource source;
        uint32_t freq[acam::kBands] = {50332, 80531};
        bool bands[acam::kBands] = {true, true};
        for (int i = 3; i < argc; ++i) {
            std::string option = argv[i];
            if (i + 1 >= argc) throw std::runtime_error(option + " needs a value");
            std::string value = argv[++i];
            if (option == "--direction") {
                auto uv = numbers(value, 2, "--direction");
                source.far_field = true;
                source.u = uv[0];
                source.v = uv[1];
            } else if (option == "--source") {
                auto xyz = numbers(value, 3, "--source");
                source.far_field = false;
                source.x = xyz[0];
                source.y = xyz[1];
                source.z = xyz[2];
            } else if (option == "--freq") {
                auto words = numbers(value, 2, "--freq");
                for (int b = 0; b < acam::kBands; ++b) {
                    if (words[size_t(b)] < 40265 || words[size_t(b)] > 100663 ||
                        words[size_t(b)] != double(uint32_t(words[size_t(b)])))
                        throw std::runtime_error("--freq: band words lie in 40265 to 100663");
                    freq[b] = uint32_t(words[size_t(b)]);
                }
            } else if (option == "--bands") {
                bands[0] = bands[1] = false;
                if (value == "0") bands[0] = true;
                else if (value == "1") bands[1] = true;
                else if (value == "0,1") bands[0] = bands[1] = true;
                else throw std::runtime_error("--bands takes 0, 1 or 0,1");
            } else if (option == "--out") {
                out_path = value;
            } else {
                throw std::runtime_error("unknown option " + option);
            }
        }

        // ====================================================================
        // Weights
        // ====================================================================

        std::vector<acam::CaptureRecord> records = acam::read_capture_hex(capture_path);
        acam::Geometry geometry = acam::load_geometry(geometry_path);
        acam::CalibrationResult result =
            acam::calibrate_array(records, geometry.x.data(), geometry.y.data(), source, freq, bands);

        // ====================================================================
        // Register words
        // ====================================================================

        std::FILE* file = out_path.empty() ? stdout : std::fopen(out_path.c_str(), "w");
        if (!file) throw std::runtime_error("cannot write " + out_path);
        for (int index = 0; index < acam::kWeightWords; ++index)
            std::fprintf(file, "cal_weight[%d] = %d\n", index, result.words[size_t(index)]);
        if (file != stdout && std::fclose(file) != 0) throw std::runtime_error("cannot write " + out_path);

        std::fprintf(stderr, "records %zu", records.size());
        for (int b = 0; b < acam::kBands; ++b)
            if (bands[b])
                std::fprintf(stderr, ", band %d at %.2f Hz mean %.1f", b, acam::band_centre(freq[b]),
                             std::abs(result.mean[size_t(b)]));
        std::fprintf(stderr, "\n");
        for (const auto& [mic, band] : result.faulty)
            std::fprintf(stderr, "faulty microphone %d in band %d, weight 0\n", mic, band);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "acam_calibrate: %s\n", error.what());
        return 1;
    }
    return 0;
}
