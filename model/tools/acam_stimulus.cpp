// ============================================================================
// acam_stimulus.cpp   Writes pdm.bin for a test case
// ============================================================================

#include "acam/stimulus.h"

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
                 "  reads CASE_DIR/case.cfg and CASE_DIR/geometry.csv and writes\n"
                 "  CASE_DIR/pdm.bin unless --output is given\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string case_dir, geometry_path, output_path;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if ((argument == "--geometry" || argument == "--output") && index + 1 < argc) {
            (argument == "--geometry" ? geometry_path : output_path) = argv[++index];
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
        if (settings.level + stimulus.peak_gain_db() > acam::top_level(settings.source) + 1e-9)
            throw std::runtime_error("level plus the largest microphone gain (" +
                                     std::to_string(stimulus.peak_gain_db()) +
                                     " dB) above the top level of the modulator");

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
