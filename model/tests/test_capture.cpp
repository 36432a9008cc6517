// ============================================================================
// test_capture.cpp   Capture window, frames, case files and events
// ============================================================================

#include "acam/capture.h"
#include "acam/events.h"
#include "acam/frames.h"
#include "acam/image.h"
#include "acam/registers.h"
#include "acam/testing.h"

#include <filesystem>
#include <fstream>
#include <vector>

using namespace acam;

namespace {

void push_records(CaptureUnit& capture, uint32_t& index, int count, uint32_t post)
{
    int32_t words[kMics];
    for (int r = 0; r < count; ++r, ++index) {
        for (int m = 0; m < kMics; ++m) words[m] = int32_t(index * 64 + uint32_t(m)) % 65536 - 32768;
        capture.push(index, words, post);
    }
}

std::string scratch_folder(const std::string& name)
{
    std::filesystem::path folder = std::filesystem::temp_directory_path() / ("acam_model_" + name);
    std::filesystem::remove_all(folder);
    std::filesystem::create_directories(folder);
    return folder.string();
}

void write_file(const std::string& path, const std::string& text)
{
    std::ofstream file(path);
    file << text;
}

// ============================================================================
// Capture unit
// ============================================================================

void test_capture_arm_trigger_freeze()
{
    CaptureUnit capture;
    uint32_t index = 100;

    // Trigger ahead of the arm is ignored
    capture.trigger();
    push_records(capture, index, 5, 10);
    CHECK(capture.state() == CaptureState::idle);
    CHECK_EQ(capture.valid(), 0u);

    capture.arm();
    push_records(capture, index, 20, 10);
    CHECK(capture.state() == CaptureState::armed);
    CHECK_EQ(capture.arm_index(), 105u);
    CHECK_EQ(capture.valid(), 20u);
    CHECK(capture.window()[0].tag == CaptureTag::arm);
    CHECK_EQ(capture.window()[0].index, 105u);

    capture.trigger();
    push_records(capture, index, 1, 4);
    CHECK(capture.state() == CaptureState::post_trigger);
    capture.trigger();
    push_records(capture, index, 2, 99);
    CHECK(capture.state() == CaptureState::post_trigger);
    push_records(capture, index, 1, 99);
    CHECK(capture.state() == CaptureState::frozen);
    CHECK(capture.take_frozen_event());
    CHECK(!capture.take_frozen_event());
    CHECK_EQ(capture.valid(), 24u);
    CHECK_EQ(capture.post(), 4u);
    CHECK_EQ(capture.trigger_offset(), 20u);
    CHECK(capture.window()[20].tag == CaptureTag::trigger);
    CHECK_EQ(capture.window()[20].index, 125u);
    CHECK_EQ(capture.window()[23].index, 128u);

    // Frozen window ignores further records and triggers
    capture.trigger();
    push_records(capture, index, 10, 4);
    CHECK_EQ(capture.valid(), 24u);
    CHECK(capture.state() == CaptureState::frozen);

    // Frame headers and refusals
    std::array<uint32_t, 16> header;
    CHECK(capture.frame_header(0, 4, header));
    CHECK(capture.frame_header(4, 4, header));
    CHECK(!capture.frame_header(5, 4, header));
    CHECK(capture.frame_header(9, 3, header));
    const uint32_t expected[16] = {0x43415030, 9, 3, 24, 20, 4, 105, 114, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 16; ++i) CHECK_EQ(header[size_t(i)], expected[i]);

    // Re-arm restarts the window
    capture.arm();
    CHECK(!capture.frame_header(0, 1, header));
    push_records(capture, index, 3, 4);
    CHECK(capture.state() == CaptureState::armed);
    CHECK_EQ(capture.valid(), 3u);
    CHECK_EQ(capture.arm_index(), 139u);
}

void test_capture_arm_and_trigger_together()
{
    CaptureUnit capture;
    uint32_t index = 0;
    capture.arm();
    capture.trigger();
    push_records(capture, index, 3, 2);
    CHECK(capture.state() == CaptureState::frozen);
    CHECK(capture.window()[0].tag == CaptureTag::arm);
    CHECK(capture.window()[1].tag == CaptureTag::trigger);
    CHECK_EQ(capture.valid(), 3u);
    CHECK_EQ(capture.trigger_offset(), 1u);
}

void test_capture_depth_saturates()
{
    CaptureUnit capture;
    uint32_t index = 7;
    capture.arm();
    push_records(capture, index, int(kCaptureDepth) + 1000, 50);
    CHECK_EQ(capture.valid(), kCaptureDepth);
    CHECK_EQ(capture.since_arm(), uint64_t(kCaptureDepth) + 1000);
    capture.trigger();
    push_records(capture, index, 60, 50);
    CHECK(capture.state() == CaptureState::frozen);
    CHECK_EQ(capture.trigger_offset(), kCaptureDepth - 50);
    std::array<uint32_t, 16> header;
    CHECK(capture.frame_header(0, 1, header));
    uint32_t oldest = 7 + (kCaptureDepth + 1000 + 50) - kCaptureDepth;
    CHECK_EQ(header[6], oldest);
    CHECK_EQ(capture.window().front().index, oldest);
    CHECK_EQ(capture.window().back().index, oldest + kCaptureDepth - 1);
    CHECK(limit_capture_post(0) == 1u && limit_capture_post(999999) == kCaptureDepth - 1);
    CHECK(limit_frame_lines(0) == 1u && limit_frame_lines(3400) == 3400u);
    CHECK(limit_frame_lines(3401) == 3400u && limit_frame_lines(4095) == 3400u);
}

void test_capture_resets()
{
    CaptureUnit capture;
    uint32_t index = 0;
    capture.arm();
    push_records(capture, index, 10, 5);
    capture.trigger();
    push_records(capture, index, 2, 5);
    capture.front_end_reset();
    CHECK(capture.state() == CaptureState::idle);
    push_records(capture, index, 10, 5);
    CHECK_EQ(capture.valid(), 12u);

    capture.arm();
    capture.trigger();
    push_records(capture, index, 10, 5);
    CHECK(capture.state() == CaptureState::frozen);
    capture.front_end_reset();
    CHECK(capture.state() == CaptureState::frozen);
    capture.memory_reset();
    CHECK(capture.state() == CaptureState::idle);
    CHECK_EQ(capture.valid(), 0u);
}

// ============================================================================
// Image capture timing and frames
// ============================================================================

void test_image_capture_stream()
{
    Registers registers;
    registers.control = control_bit::TRIGGER_PIN;
    registers.capture_post = 30;
    registers.capture_frame_start = 5;
    registers.capture_frame_lines = 4;
    Image image(registers);
    std::vector<std::vector<int32_t>> outputs;
    image.observe_samples([&](uint32_t, const int32_t*, const int32_t* d) { outputs.emplace_back(d, d + kMics); });

    double x[kMics];
    double y[kMics];
    testing::square_array(0.011, x, y);
    testing::SyntheticArray source(x, y, 0.2, 0.1, {{30000.0, 0.5}});

    // Arm at period 1000 tags input sample 41, whose last period is 1007
    while (image.pdm_index() < 1000) image.push_pdm(source.next());
    CHECK_EQ(image.read_register(reg::STATUS) >> 8 & 3, 0u);
    image.command(command_bit::ARM);
    CHECK_EQ(image.read_register(reg::STATUS) >> 8 & 3, 1u);
    while (image.pdm_index() < 2000) image.push_pdm(source.next());
    CHECK_EQ(image.read_register(reg::CAPTURE_ARM_INDEX), 41u);
    CHECK_EQ(image.read_register(reg::STATUS) >> 8 & 3, 1u);

    // A rising edge at period 2000 tags input sample 83
    image.command(command_bit::FRAME_REQUEST);
    CHECK(image.read_register(reg::IRQ_STATUS) & irq_bit::REQUEST_REFUSED);
    image.write_register(reg::IRQ_STATUS, irq_bit::REQUEST_REFUSED);
    CHECK(!(image.read_register(reg::IRQ_STATUS) & irq_bit::REQUEST_REFUSED));
    image.set_trigger_pin(true);
    while (image.pdm_index() < 4000) image.push_pdm(source.next());
    CHECK_EQ(image.read_register(reg::STATUS) >> 8 & 3, 3u);
    CHECK(image.read_register(reg::IRQ_STATUS) & irq_bit::CAPTURE_FROZEN);

    // Window holds inputs 41 to 112 with the trigger at 83
    const std::vector<CaptureRecord>& window = image.captures();
    uint32_t valid = image.read_register(reg::CAPTURE_VALID);
    CHECK_EQ(valid, uint32_t(112 - 41 + 1));
    CHECK_EQ(image.read_register(reg::CAPTURE_TRIGGER), valid - 30);
    CHECK_EQ(window.size(), size_t(valid));
    for (size_t r = 0; r < window.size(); ++r) {
        CHECK_EQ(window[r].index, uint32_t(41 + r));
        for (int m = 0; m < kMics; ++m) CHECK_EQ(int32_t(window[r].words[size_t(m)]), outputs[41 + r][size_t(m)]);
    }
    CHECK(window[valid - 30].tag == CaptureTag::trigger);
    CHECK_EQ(window[valid - 30].index, 83u);

    image.command(command_bit::FRAME_REQUEST);
    CHECK_EQ(image.frames().size(), size_t(1));
    const Frame& frame = image.frames()[0];
    CHECK(frame.kind == FrameKind::capture);
    CHECK_EQ(frame.bytes.size(), size_t(640 * 5));
    CHECK_EQ(frame.bytes[0], 0x30);
    CHECK_EQ(frame.bytes[3], 0x43);
    CHECK_EQ(frame.bytes[4], 5);
    CHECK_EQ(frame.bytes[8], 4);
    CHECK_EQ(frame.bytes[28], uint8_t(46));
    CHECK_EQ(frame.bytes[64], 0);
    size_t first = 640;
    uint16_t word = uint16_t(frame.bytes[first + 2 * 3] | frame.bytes[first + 2 * 3 + 1] << 8);
    CHECK_EQ(int16_t(word), window[5].words[3]);
    size_t last = 640 * 5 - 2;
    word = uint16_t(frame.bytes[last] | frame.bytes[last + 1] << 8);
    CHECK_EQ(int16_t(word), window[24].words[63]);
}

void test_map_frame_layout()
{
    MapStart start{3, 144, true, limit_imaging(Registers())};
    MapRecord record;
    auto header = map_header(start, 0);
    record.words.assign(header.begin(), header.end());
    for (uint32_t p = 0; p < 9600; ++p) record.words.push_back(p * 0x01010101u + 0x0A0B0C0Du);
    std::vector<uint8_t> bytes = map_frame(record);
    CHECK_EQ(bytes.size(), size_t(61 * 640));
    CHECK_EQ(bytes[0], 0x30);
    CHECK_EQ(bytes[1], 0x50);
    CHECK_EQ(bytes[2], 0x41);
    CHECK_EQ(bytes[3], 0x4D);
    CHECK_EQ(bytes[4], 3);
    for (size_t i = 64; i < 640; ++i) CHECK_EQ(bytes[i], 0);
    CHECK_EQ(bytes[640], 0x0D);
    CHECK_EQ(bytes[641], 0x0C);
    CHECK_EQ(bytes[642], 0x0B);
    CHECK_EQ(bytes[643], 0x0A);
    CHECK_EQ(bytes[640 + 4], 0x0E);

    // 3 x 5 pixels fill 120 bytes of one line
    start.set.cols = 5;
    start.set.rows = 3;
    header = map_header(start, 0);
    record.words.assign(header.begin(), header.end());
    for (int p = 0; p < 30; ++p) record.words.push_back(0xFFFFFFFF);
    bytes = map_frame(record);
    CHECK_EQ(bytes.size(), size_t(2 * 640));
    CHECK_EQ(bytes[640 + 119], 0xFF);
    CHECK_EQ(bytes[640 + 120], 0);
}

// ============================================================================
// Registers, case files and events
// ============================================================================

void test_register_access()
{
    Registers registers;
    Image image(registers);
    CHECK_EQ(image.read_register(reg::ID), 0x4143414Du);
    CHECK_EQ(image.read_register(reg::VERSION), 0x00010000u);
    CHECK_EQ(image.read_register(reg::CONTROL), 3u);
    CHECK_EQ(image.read_register(reg::CAPTURE_POST), 65104u);
    CHECK_EQ(image.read_register(reg::STATUS), 0x3Fu);
    image.write_register(reg::GRID_U0, uint32_t(-5));
    CHECK_EQ(image.read_register(reg::GRID_U0), uint32_t(-5));
    image.write_register(uint16_t(reg::GEOMETRY + 2 * 9 + 1), 1234);
    CHECK_EQ(image.registers().gy[9], 1234);
    CHECK_EQ(image.read_register(uint16_t(reg::GEOMETRY + 19)), 1234u);
    image.write_register(reg::SNAPSHOTS, 1000);
    CHECK_EQ(image.read_register(reg::SNAPSHOTS), 1000u);
    image.write_register(reg::MAP_COUNT, 77);
    CHECK_EQ(image.read_register(reg::MAP_COUNT), 0u);
    image.write_register(reg::SOFT_RESET, 0xF);
    CHECK_EQ(image.read_register(reg::STATUS), 0x01u);
    CHECK_EQ(image.read_register(reg::SOFT_RESET), 0xFu);
}

void test_load_case()
{
    std::string folder = scratch_folder("case");
    write_file(folder + "/case.cfg",
               "# test case\n"
               "band0_freq = 0xC000   # hex\n"
               "GRID_U0 = -1234\n"
               "maps = 3\n"
               "source_u = 0.25\n");
    std::string geometry = "mic,x_m,y_m\n";
    for (int m = 0; m < kMics; ++m)
        geometry += std::to_string(m) + "," + std::to_string(0.001 * m) + "," + std::to_string(-0.002 * m) + "\n";
    write_file(folder + "/geometry.csv", geometry);

    Registers registers = load_case(folder);
    CHECK_EQ(registers.band0_freq, 0xC000u);
    CHECK_EQ(registers.grid_u0, -1234);
    CHECK_EQ(registers.band1_freq, 80531u);
    CHECK_EQ(registers.gx[0], 0);
    CHECK_EQ(registers.gx[10], geometry_register(0.01));
    CHECK_EQ(registers.gy[63], geometry_register(-0.126));
    CHECK_EQ(geometry_register(0.01), 7775);
    CHECK_EQ(geometry_register(-0.01), -7775);
    auto settings = read_config(folder + "/case.cfg");
    CHECK_EQ(settings["MAPS"], std::string("3"));
    CHECK_EQ(settings["SOURCE_U"], std::string("0.25"));

    // Malformed inputs are refused
    bool refused = false;
    write_file(folder + "/geometry.csv", "mic,x_m,y_m\n0,0.0,0.0\n");
    try { load_case(folder); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    write_file(folder + "/geometry.csv", geometry + "64,0.0,0.0\n");
    try { load_case(folder); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    write_file(folder + "/geometry.csv", geometry);
    write_file(folder + "/case.cfg", "GRID_DU 5\n");
    try { load_case(folder); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    write_file(folder + "/case.cfg", "GRID_DU = 5x\n");
    try { load_case(folder); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    write_file(folder + "/case.cfg", "MAP_COUNT = 5\n");
    try { load_case(folder); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    try { geometry_register(0.2); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    std::filesystem::remove_all(folder);
}

void test_events_file()
{
    std::string folder = scratch_folder("events");
    write_file(folder + "/events.txt",
               "# timed events\n"
               "500 C 0x1\n"
               "100 W 0x0010 45000\n"
               "100 W 0x13 -7\n"
               "\n"
               "900 T 1\n");
    std::vector<Event> events = read_events(folder + "/events.txt");
    CHECK_EQ(events.size(), size_t(4));
    CHECK_EQ(events[0].period, 100u);
    CHECK_EQ(events[0].address, 0x10);
    CHECK_EQ(events[0].value, 45000u);
    CHECK_EQ(events[1].value, uint32_t(-7));
    CHECK_EQ(events[2].kind, 'C');
    CHECK_EQ(events[3].kind, 'T');

    Image image{Registers()};
    for (const Event& event : events) apply_event(image, event);
    CHECK_EQ(image.read_register(reg::BAND0_FREQ), 45000u);
    CHECK_EQ(image.read_register(reg::GRID_U0), uint32_t(-7));

    bool refused = false;
    write_file(folder + "/events.txt", "100 X 1\n");
    try { read_events(folder + "/events.txt"); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    refused = false;
    write_file(folder + "/events.txt", "100 W 0x10\n");
    try { read_events(folder + "/events.txt"); } catch (const std::exception&) { refused = true; }
    CHECK(refused);
    std::filesystem::remove_all(folder);
}

}  // namespace

int main()
{
    return testing::run({
        {"test_capture_arm_trigger_freeze",       test_capture_arm_trigger_freeze},
        {"test_capture_arm_and_trigger_together", test_capture_arm_and_trigger_together},
        {"test_capture_depth_saturates",          test_capture_depth_saturates},
        {"test_capture_resets",                   test_capture_resets},
        {"test_image_capture_stream",             test_image_capture_stream},
        {"test_map_frame_layout",                 test_map_frame_layout},
        {"test_register_access",                  test_register_access},
        {"test_load_case",                        test_load_case},
        {"test_events_file",                      test_events_file},
    });
}
