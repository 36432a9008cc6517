// ============================================================================
// acam_model.cpp   Expected maps, captures and frames of a case
// ============================================================================

#include "acam/events.h"
#include "acam/image.h"
#include "acam/registers.h"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

const char* kUsage =
    "usage: acam_model <case_dir> [--pdm pdm.bin] [--events events.txt] [--geometry geometry.csv]\n"
    "                  [--out dir]\n"
    "  --pdm       PDM stream, default <case_dir>/pdm.bin\n"
    "  --events    timed writes and commands, default <case_dir>/events.txt when present\n"
    "  --geometry  array positions, default <case_dir>/geometry.csv\n"
    "  --out       folder for maps.hex, health.hex, capture.hex and frames.bin, default .\n";

void write_maps(const std::string& path, const std::vector<acam::MapRecord>& maps)
{
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error("cannot write " + path);
    for (const acam::MapRecord& record : maps) {
        std::fprintf(file, "# map %u %s\n", record.number, record.valid ? "valid" : "dropped");
        if (!record.valid) continue;
        for (uint32_t word : record.words) std::fprintf(file, "%08x\n", word);
    }
    if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

void write_health(const std::string& path, const std::vector<acam::HealthSet>& sets)
{
    std::ofstream file(path);
    acam::write_health_hex(file, sets);
    file.close();
    if (!file) throw std::runtime_error("cannot write " + path);
}

void write_captures(const std::string& path, const std::vector<acam::CaptureRecord>& records)
{
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error("cannot write " + path);
    for (const acam::CaptureRecord& record : records) {
        std::fprintf(file, "%u", record.index);
        for (int16_t word : record.words) std::fprintf(file, " %04x", unsigned(uint16_t(word)));
        std::fputc('\n', file);
    }
    if (std::fclose(file) != 0) throw std::runtime_error("cannot write " + path);
}

void write_frames(const std::string& path, const std::vector<acam::Frame>& frames)
{
    std::ofstream file(path, std::ios::binary);
    for (const acam::Frame& frame : frames)
        file.write(reinterpret_cast<const char*>(frame.bytes.data()), std::streamsize(frame.bytes.size()));
    if (!file) throw std::runtime_error("cannot write " + path);
}

}  // namespace

int main(int argc, char** argv)
{
    // ========================================================================
    // Arguments
    // ========================================================================

    if (argc < 2 || std::strcmp(argv[1], "--help") == 0) {
        std::fputs(kUsage, argc < 2 ? stderr : stdout);
        return argc < 2 ? 2 : 0;
    }
    std::string case_dir = argv[1];
    std::string pdm_path = case_dir + "/pdm.bin";
    std::string events_path;
    std::string geometry_path = case_dir + "/geometry.csv";
    std::string out_dir = ".";
    for (int i = 2; i < argc; ++i) {
        std::string option = argv[i];
        if (i + 1 >= argc) {
            std::fprintf(stderr, "acam_model: %s needs a value\n%s", option.c_str(), kUsage);
            return 2;
        }
        if (option == "--pdm") pdm_path = argv[++i];
        else if (option == "--events") events_path = argv[++i];
        else if (option == "--geometry") geometry_path = argv[++i];
        else if (option == "--out") out_dir = argv[++i];
        else {
            std::fprintf(stderr, "acam_model: unknown option %s\n%s", option.c_str(), kUsage);
            return 2;
        }
    }
    if (events_path.empty() && std::filesystem::exists(case_dir + "/events.txt"))
        events_path = case_dir + "/events.txt";

    try {
        // ====================================================================
        // Case and inputs
        // ====================================================================

        acam::Registers registers = acam::load_case(case_dir, geometry_path);
        auto settings = acam::read_config(case_dir + "/case.cfg");
        int64_t map_limit = -1;
        if (settings.count("MAPS")) {
            map_limit = acam::parse_integer(settings["MAPS"]);
            if (map_limit < 0) throw std::runtime_error("case.cfg: maps must not be negative");
        }

        std::vector<acam::Event> events;
        if (!events_path.empty()) events = acam::read_events(events_path);

        std::ifstream pdm(pdm_path, std::ios::binary);
        if (!pdm) throw std::runtime_error("cannot open " + pdm_path);

        // ====================================================================
        // Run
        // ====================================================================

        auto begin = std::chrono::steady_clock::now();
        acam::Image image(registers);
        size_t next_event = 0;
        std::vector<uint64_t> block(65536);
        bool done = map_limit == 0;
        while (!done && pdm) {
            pdm.read(reinterpret_cast<char*>(block.data()), std::streamsize(block.size() * 8));
            std::streamsize bytes = pdm.gcount();
            if (bytes % 8 != 0) throw std::runtime_error(pdm_path + ": length is not a whole number of words");
            for (std::streamsize w = 0; w < bytes / 8; ++w) {
                while (next_event < events.size() && events[next_event].period <= image.pdm_index())
                    acam::apply_event(image, events[next_event++]);
                image.push_pdm(block[size_t(w)]);
                if (map_limit > 0 && int64_t(image.maps().size()) >= map_limit) {
                    done = true;
                    break;
                }
            }
        }
        while (next_event < events.size() && events[next_event].period <= image.pdm_index())
            acam::apply_event(image, events[next_event++]);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

        // ====================================================================
        // Outputs
        // ====================================================================

        std::filesystem::create_directories(out_dir);
        write_maps(out_dir + "/maps.hex", image.maps());
        write_health(out_dir + "/health.hex", image.health().published());
        write_captures(out_dir + "/capture.hex", image.captures());
        write_frames(out_dir + "/frames.bin", image.frames());

        size_t valid = 0;
        for (const acam::MapRecord& record : image.maps()) {
            valid += record.valid;
            std::printf("map %-4u %-7s start %-7lld saturations %-6u", record.number,
                        record.valid ? "valid" : "dropped", (long long)record.start, record.saturations);
            if (!record.words.empty()) {
                auto peaks = acam::peak_pixels(record);
                std::printf(" peak band 0 (%d,%d) band 1 (%d,%d)", peaks[0].row, peaks[0].col,
                            peaks[1].row, peaks[1].col);
            }
            std::printf("\n");
        }
        std::printf("periods %llu, maps %zu (%zu valid), capture records %zu, frames %zu, %.3f s\n",
                    (unsigned long long)image.pdm_index(), image.maps().size(), valid,
                    image.captures().size(), image.frames().size(), seconds);
        if (!image.health().published().empty())
            std::printf("health sets %zu, last summary %08x\n", image.health().published().size(),
                        image.health().published().back().summary);
        std::printf("fe saturations %u, bf saturations %u\n", image.read_register(acam::reg::FE_SATURATION),
                    image.read_register(acam::reg::BF_SATURATION));

        if (!done && next_event < events.size())
            std::fprintf(stderr, "acam_model: %zu events lie after the end of the PDM stream\n",
                         events.size() - next_event);
        if (map_limit > 0 && int64_t(image.maps().size()) < map_limit) {
            std::fprintf(stderr, "acam_model: PDM stream ended after %zu of %lld maps\n", image.maps().size(),
                         (long long)map_limit);
            return 1;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "acam_model: %s\n", error.what());
        return 1;
    }
    return 0;
}
