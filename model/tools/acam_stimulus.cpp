// ============================================================================
// acam_stimulus.cpp   Writes pdm.bin for a test case
// ============================================================================

#include "acam/registers.h"
#include "acam/stimulus.h"

#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstring>
#include <exception>
#include <fstream>
#include <string>

namespace {

int usage()
{
    std::fprintf(stderr,
                 "usage: acam_stimulus CASE_DIR [--geometry FILE] [--output FILE]\n"
                 "                     [--weights ideal|largest FILE]\n"
                 "  reads CASE_DIR/case.cfg and CASE_DIR/geometry.csv and writes\n"
                 "  CASE_DIR/pdm.bin unless --output is given, with the board faults\n"
                 "  of board_fault = kind:mic[,kind:mic...] and fault_seed = N\n"
                 "  --weights also writes CAL_WEIGHT settings for case.cfg: the inverse of\n"
                 "  the drawn mismatch at the band centres, or the largest gains\n");
    return 2;
}

// ============================================================================
// Weight tables for test cases
// ============================================================================

int32_t weight_part(double value)
{
    const double rounded = value < 0 ? -std::floor(-value * 32768.0 + 0.5) : std::floor(value * 32768.0 + 0.5);
    return static_cast<int32_t>(std::max(-131072.0, std::min(131071.0, rounded)));
}

// Ideal weights bring every microphone to the array mean response at each
// band centre. Largest: band 0 at the top of the real range on every
// microphone, band 1 cycling through the corners of the format.
void write_weights(const std::string& kind, const std::string& path, const std::string& case_dir,
                   const acam::Stimulus& stimulus)
{
    auto settings = acam::read_config(case_dir + "/case.cfg");
    uint32_t words[2] = {50332, 80531};
    if (settings.count("BAND0_FREQ")) words[0] = uint32_t(acam::parse_integer(settings["BAND0_FREQ"]));
    if (settings.count("BAND1_FREQ")) words[1] = uint32_t(acam::parse_integer(settings["BAND1_FREQ"]));

    std::vector<int32_t> table(acam::kWeightWords);
    for (int band = 0; band < acam::kBands; ++band) {
        const double centre = words[band] * (acam::kPdmRate / 24.0) / 262144.0;
        std::vector<std::complex<double>> response(acam::kMics);
        std::complex<double> mean = 0.0;
        for (int mic = 0; mic < acam::kMics; ++mic) {
            const auto& error = stimulus.mismatch(mic);
            response[mic] = std::polar(error.gain_at(centre), error.phase_at(centre) * M_PI / 180.0);
            mean += response[mic] / double(acam::kMics);
        }
        const std::pair<int32_t, int32_t> corners[4] = {
            {131071, 131071}, {-131072, -131072}, {-131072, 131071}, {131071, -131072}};
        for (int mic = 0; mic < acam::kMics; ++mic) {
            std::pair<int32_t, int32_t> weight;
            if (kind == "ideal") {
                const auto value = mean / response[mic];
                weight = {weight_part(value.real()), weight_part(value.imag())};
            } else {
                weight = band == 0 ? std::pair<int32_t, int32_t>{131071, 0} : corners[mic % 4];
            }
            table[acam::weight_index(mic, band, 0)] = weight.first;
            table[acam::weight_index(mic, band, 1)] = weight.second;
        }
    }

    std::ofstream output(path);
    output << "# CAL_WEIGHT settings written by acam_stimulus --weights " << kind << "\n";
    for (int index = 0; index < acam::kWeightWords; ++index)
        output << "cal_weight[" << index << "] = " << table[index] << "\n";
    if (!output)
        throw std::runtime_error("cannot write " + path);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string case_dir, geometry_path, output_path, weights_kind, weights_path;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if ((argument == "--geometry" || argument == "--output") && index + 1 < argc) {
            (argument == "--geometry" ? geometry_path : output_path) = argv[++index];
        } else if (argument == "--weights" && index + 2 < argc) {
            weights_kind = argv[++index];
            weights_path = argv[++index];
            if (weights_kind != "ideal" && weights_kind != "largest")
                return usage();
        } else if (!argument.empty() && argument[0] != '-' && case_dir.empty()) {
            case_dir = argument;
        } else {
            return usage();
        }
    }
    if (case_dir.empty())
        return usage();
    if (geometry_path.empty())
        geometry_path = case_dir + "/geometry.csv";
    if (output_path.empty())
        output_path = case_dir + "/pdm.bin";

    try {
        const auto settings = acam::load_stimulus(case_dir + "/case.cfg");
        const auto geometry = acam::load_geometry(geometry_path);
        acam::Stimulus stimulus(settings, geometry);
        const double tones = 20.0 * std::log10(1.0 + settings.more_tones.size());
        if (settings.level + tones + stimulus.peak_gain_db() > acam::top_level(settings.source) + 1e-9)
            throw std::runtime_error("level plus the largest microphone gain (" +
                                     std::to_string(stimulus.peak_gain_db()) +
                                     " dB) above the top level of the modulator");

        if (!weights_kind.empty())
            write_weights(weights_kind, weights_path, case_dir, stimulus);

        std::ofstream output(output_path, std::ios::binary);
        if (!output)
            throw std::runtime_error("cannot write " + output_path);

        // Little-endian words
        unsigned char bytes[8];
        for (uint64_t period = 0; period < settings.periods; ++period) {
            const uint64_t word = stimulus.next();
            for (int byte = 0; byte < 8; ++byte)
                bytes[byte] = static_cast<unsigned char>(word >> (8 * byte));
            output.write(reinterpret_cast<const char*>(bytes), 8);
        }
        output.close();
        if (!output)
            throw std::runtime_error("write failed on " + output_path);

        std::printf("%s: %llu PDM periods, peak modulator state %.3f\n", output_path.c_str(),
                    static_cast<unsigned long long>(settings.periods), stimulus.peak_state());
        for (const auto& fault : stimulus.faults()) {
            std::printf("board fault %s:%d on line %d", acam::fault_name(fault.kind), fault.mic, fault.mic >> 1);
            if (fault.kind == acam::FaultKind::missing_partial || fault.kind == acam::FaultKind::same_edge)
                std::printf(", x = %.4f from fault seed %llu", fault.hold,
                            static_cast<unsigned long long>(settings.fault_seed));
            std::printf("\n");
        }
        if (stimulus.overloaded()) {
            std::remove(output_path.c_str());
            std::fprintf(stderr, "acam_stimulus: modulator overload (state above %.1f)\n",
                         acam::SigmaDelta::kOverload);
            return 1;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "acam_stimulus: %s\n", error.what());
        return 1;
    }
    return 0;
}
