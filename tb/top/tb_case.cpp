// ============================================================================
// tb_case.cpp   Test case settings and model expectations
// ============================================================================

#include "tb_case.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

std::string trim(const std::string& text)
{
    size_t first = text.find_first_not_of(" \t\r\n");
    if (first == std::string::npos) return "";
    size_t last = text.find_last_not_of(" \t\r\n");
    return text.substr(first, last - first + 1);
}

std::string upper(std::string text)
{
    for (char& c : text) c = static_cast<char>(std::toupper(static_cast<unsigned char>(c)));
    return text;
}

// Geometry register from metres, ties away from zero
int32_t geometry_register(double metres)
{
    const double baseband = 3.125e6 / 192.0;
    return static_cast<int32_t>(std::round(metres * baseband / 343.0 * 16384.0));
}

}  // namespace

// ============================================================================
// Register map
// ============================================================================

const std::vector<RegisterInfo>& register_map()
{
    static const std::vector<RegisterInfo> map = {
        {"ID",                  0x0000, false}, {"VERSION",             0x0001, false},
        {"STATUS",              0x0002, false}, {"SOFT_RESET",          0x0003, true},
        {"IRQ_STATUS",          0x0004, true},  {"IRQ_ENABLE",          0x0005, true},
        {"CONTROL",             0x0006, true},  {"COMMAND",             0x0007, true},
        {"PDM_PHASE",           0x0008, true},  {"FEATURES",            0x0009, false},
        {"BAND0_FREQ",          0x0010, true},
        {"BAND1_FREQ",          0x0011, true},  {"GRID_SIZE",           0x0012, true},
        {"GRID_U0",             0x0013, true},  {"GRID_DU",             0x0014, true},
        {"GRID_V0",             0x0015, true},  {"GRID_DV",             0x0016, true},
        {"DELAY_BASE",          0x0017, true},  {"SNAPSHOTS",           0x0018, true},
        {"SNAPSHOT_SPACING",    0x0019, true},  {"MAP_PERIOD",          0x001A, true},
        {"POWER_SHIFT",         0x001B, true},  {"FOCUS_CURVATURE",     0x001C, true},
        {"CALIBRATION",         0x001D, true},  {"CAPTURE_POST",        0x0020, true},
        {"CAPTURE_FRAME_START", 0x0021, true},  {"CAPTURE_FRAME_LINES", 0x0022, true},
        {"VIDEO_LINE_BLANK",    0x0023, true},  {"VIDEO_FRAME_BLANK",   0x0024, true},
        {"HEALTH_CONTROL",      0x0028, true},  {"HEALTH_LIMITS",       0x0029, true},
        {"TEST_CONTROL",        0x002C, true},
        {"MAP_COUNT",           0x0040, false}, {"MAP_DROPPED",         0x0041, false},
        {"FE_SATURATION",       0x0042, false}, {"BF_SATURATION",       0x0043, false},
        {"CAPTURE_VALID",       0x0044, false}, {"CAPTURE_TRIGGER",     0x0045, false},
        {"CAPTURE_ARM_INDEX",   0x0046, false}, {"CAPTURE_DROPS",       0x0047, false},
        {"SAMPLE_COUNT",        0x0048, false}, {"ACTIVE_MAP",          0x0049, false},
        {"HEALTH_MAP",          0x004A, false}, {"HEALTH_SUMMARY",      0x004B, false},
        {"HEALTH_STUCK0",       0x004C, false}, {"HEALTH_STUCK1",       0x004D, false},
        {"HEALTH_DENSITY0",     0x004E, false}, {"HEALTH_DENSITY1",     0x004F, false},
        {"HEALTH_COPY0",        0x0050, false}, {"HEALTH_COPY1",        0x0051, false},
        {"TEST_STATUS",         0x0052, false}, {"TEST_FAIL_ADDRESS",   0x0053, false},
        {"TEST_FAIL_DATA",      0x0054, false}, {"TEST_DATA_LINES",     0x0055, false},
        {"TEST_ADDRESS_LINES",  0x0056, false}, {"TEST_ERRORS",         0x0057, false},
    };
    return map;
}

// Plain names, and the tables word by word as NAME[index]
int register_address(const std::string& name)
{
    for (const RegisterInfo& info : register_map())
        if (upper(name) == info.name) return info.address;

    const struct { const char* name; uint16_t address; int words; } tables[] = {
        {"GEOMETRY", 0x0100, 128}, {"CAL_WEIGHT", 0x0200, 256}, {"HEALTH_FIGURES", 0x0400, 512}};
    std::string key = upper(trim(name));
    size_t open = key.find('[');
    if (open == std::string::npos || key.back() != ']') return -1;
    std::string index = trim(key.substr(open + 1, key.size() - open - 2));
    if (index.empty() || index.size() > 4 || index.find_first_not_of("0123456789") != std::string::npos) return -1;
    for (const auto& table : tables)
        if (trim(key.substr(0, open)) == table.name && std::stoi(index) < table.words)
            return table.address + std::stoi(index);
    return -1;
}

int64_t parse_integer(const std::string& text)
{
    std::string value = trim(text);
    bool negative = !value.empty() && value[0] == '-';
    if (negative || (!value.empty() && value[0] == '+')) value = value.substr(1);
    size_t used = 0;
    int64_t number = 0;
    try {
        if (value.size() > 2 && (value[1] == 'x' || value[1] == 'X'))
            number = static_cast<int64_t>(std::stoull(value.substr(2), &used, 16)), used += 2;
        else
            number = static_cast<int64_t>(std::stoull(value, &used, 10));
    } catch (const std::exception&) {
        throw std::runtime_error("malformed integer '" + text + "'");
    }
    if (used != value.size()) throw std::runtime_error("malformed integer '" + text + "'");
    return negative ? -number : number;
}

// ============================================================================
// Case folder
// ============================================================================

std::string CaseConfig::get(const std::string& name, const std::string& fallback) const
{
    auto found = settings.find(upper(name));
    return found == settings.end() ? fallback : found->second;
}

double CaseConfig::number(const std::string& name, double fallback) const
{
    auto found = settings.find(upper(name));
    return found == settings.end() ? fallback : std::stod(found->second);
}

uint32_t CaseConfig::reg(const std::string& name, uint32_t fallback) const
{
    auto found = settings.find(upper(name));
    return found == settings.end() ? fallback : static_cast<uint32_t>(parse_integer(found->second));
}

CaseConfig load_case(const std::string& case_dir, const std::string& geometry_path)
{
    CaseConfig config;

    // Settings, one name = value per line
    std::string   config_path = case_dir + "/case.cfg";
    std::ifstream file(config_path);
    if (!file) throw std::runtime_error("cannot open " + config_path);
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        line = trim(line);
        if (line.empty()) continue;
        size_t equals = line.find('=');
        if (equals == std::string::npos)
            throw std::runtime_error(config_path + ":" + std::to_string(number) + ": expected name = value");
        std::string name  = upper(trim(line.substr(0, equals)));
        std::string value = trim(line.substr(equals + 1));
        config.settings[name] = value;
        int address = register_address(name);
        if (address >= 0x0100 && address < 0x0180)
            throw std::runtime_error(config_path + ": " + name + " comes from the geometry file");
        if (address >= 0) {
            const RegisterInfo* info = nullptr;
            for (const RegisterInfo& entry : register_map())
                if (entry.address == address) info = &entry;
            if ((info && !info->writable) || address == 0x0003 || address == 0x0007 || address >= 0x0400)
                throw std::runtime_error(config_path + ": " + name + " cannot be set by a case");
            config.writes.push_back({static_cast<uint16_t>(address),
                                     static_cast<uint32_t>(parse_integer(value))});
        }
    }

    // Geometry in metres
    std::ifstream geometry(geometry_path);
    if (!geometry) throw std::runtime_error("cannot open " + geometry_path);
    int rows = 0;
    while (std::getline(geometry, line)) {
        line = trim(line);
        if (line.empty() || line[0] == '#' || upper(line).rfind("MIC", 0) == 0) continue;
        std::stringstream stream(line);
        std::string mic, x, y;
        std::getline(stream, mic, ',');
        std::getline(stream, x, ',');
        std::getline(stream, y, ',');
        int index = std::stoi(mic);
        if (index < 0 || index >= 64) throw std::runtime_error(geometry_path + ": microphone out of range");
        config.gx[index] = geometry_register(std::stod(x));
        config.gy[index] = geometry_register(std::stod(y));
        ++rows;
    }
    if (rows != 64) throw std::runtime_error(geometry_path + ": expected 64 microphones");

    // Events, same format as the model reads
    std::ifstream events(case_dir + "/events.txt");
    number = 0;
    while (events && std::getline(events, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::stringstream stream(line);
        std::vector<std::string> fields;
        std::string field;
        while (stream >> field) fields.push_back(field);
        if (fields.empty()) continue;
        if (fields.size() < 3) throw std::runtime_error("events.txt:" + std::to_string(number) + ": malformed event");
        CaseEvent event{static_cast<uint64_t>(parse_integer(fields[0])), fields[1][0], 0, 0, {}};
        if (fields.size() >= 4 && fields[1] == "W") {
            event.address = static_cast<uint16_t>(parse_integer(fields[2]));
            for (size_t index = 3; index < fields.size(); ++index)
                event.words.push_back(static_cast<uint32_t>(parse_integer(fields[index])));
            event.value = event.words[0];
        } else if (fields.size() == 3 && (fields[1] == "C" || fields[1] == "T" || fields[1] == "R")) {
            event.value = static_cast<uint32_t>(parse_integer(fields[2]));
        } else {
            throw std::runtime_error("events.txt:" + std::to_string(number) + ": malformed event");
        }
        config.events.push_back(event);
    }
    std::stable_sort(config.events.begin(), config.events.end(),
                     [](const CaseEvent& a, const CaseEvent& b) { return a.period < b.period; });
    return config;
}

// ============================================================================
// Model outputs
// ============================================================================

Expectations load_expectations(const std::string& directory)
{
    Expectations expected;

    // Map records in map order; numbers restart after a front-end reset
    std::ifstream maps(directory + "/maps.hex");
    if (!maps) throw std::runtime_error("cannot open " + directory + "/maps.hex");
    std::string line;
    int segment = 0;
    int64_t last_number = -1;
    while (std::getline(maps, line)) {
        line = trim(line);
        if (line.empty()) continue;
        if (line[0] == '#') {
            std::stringstream stream(line.substr(1));
            std::string word, state;
            uint32_t number = 0;
            stream >> word >> number >> state;
            if (word != "map" || (state != "valid" && state != "dropped"))
                throw std::runtime_error("maps.hex: unparsed line '" + line + "'");
            if (static_cast<int64_t>(number) <= last_number) ++segment;
            last_number = number;
            expected.maps.push_back({number, state == "valid", segment, {}});
        } else {
            if (expected.maps.empty()) throw std::runtime_error("maps.hex: word before the first record");
            expected.maps.back().words.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
        }
    }

    // Capture records by input sample index
    std::ifstream capture(directory + "/capture.hex");
    if (!capture) throw std::runtime_error("cannot open " + directory + "/capture.hex");
    while (std::getline(capture, line)) {
        std::stringstream stream(line);
        uint32_t index;
        if (!(stream >> index)) continue;
        std::vector<uint16_t> words;
        std::string word;
        while (stream >> word) words.push_back(static_cast<uint16_t>(std::stoul(word, nullptr, 16)));
        if (words.size() != 64) throw std::runtime_error("capture.hex: record " + std::to_string(index) + " short");
        expected.records[index] = std::move(words);
    }

    // Frames in model order, split by their own headers
    std::ifstream frames(directory + "/frames.bin", std::ios::binary);
    if (!frames) throw std::runtime_error("cannot open " + directory + "/frames.bin");
    std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(frames)), std::istreambuf_iterator<char>());
    auto word_at = [&](size_t offset) {
        return bytes[offset] | (bytes[offset + 1] << 8) | (bytes[offset + 2] << 16) |
               (static_cast<uint32_t>(bytes[offset + 3]) << 24);
    };
    size_t offset = 0;
    while (offset < bytes.size()) {
        if (offset + 640 > bytes.size()) throw std::runtime_error("frames.bin: truncated header line");
        ExpectedFrame frame;
        for (int index = 0; index < 16; ++index) frame.header.push_back(word_at(offset + 4 * index));
        size_t lines;
        if (frame.header[0] == 0x4D415030) {
            frame.is_map = true;
            size_t count = 2u * (frame.header[3] & 0x7F) * ((frame.header[3] >> 8) & 0x3F);
            lines = (count + 159) / 160;
        } else if (frame.header[0] == 0x43415030) {
            frame.is_map = false;
            lines = frame.header[2];
        } else {
            throw std::runtime_error("frames.bin: unknown frame tag");
        }
        size_t end = offset + 640 * (1 + lines);
        if (end > bytes.size()) throw std::runtime_error("frames.bin: truncated frame");
        for (size_t at = offset + 640; at < end; at += 4) frame.words.push_back(word_at(at));
        expected.frames.push_back(std::move(frame));
        offset = end;
    }
    return expected;
}

std::vector<uint64_t> load_stream(const std::string& path)
{
    std::ifstream file(path, std::ios::binary);
    if (!file) throw std::runtime_error("cannot open " + path);
    std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    if (bytes.size() % 8) throw std::runtime_error(path + ": not a whole number of words");
    std::vector<uint64_t> words(bytes.size() / 8);
    for (size_t index = 0; index < words.size(); ++index)
        for (int byte = 7; byte >= 0; --byte) words[index] = (words[index] << 8) | bytes[8 * index + byte];
    return words;
}

// ============================================================================
// Health sets
// ============================================================================

// One record per published set: the 512 figure words, then 0x004A to 0x0051.
// Map numbers restart after a front-end reset, which starts a new segment.
std::vector<HealthSet> load_health(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot open " + path);
    std::vector<HealthSet> sets;
    std::vector<uint32_t>  words;
    std::string line;
    int     number  = 0;
    int     segment = 0;
    int64_t last    = -1;
    auto close = [&]() {
        if (sets.empty()) return;
        if (words.size() != HEALTH_FIGURE_WORDS + HEALTH_SUMMARY_WORDS)
            throw std::runtime_error(path + ": set " + std::to_string(sets.back().map) + " holds " +
                                     std::to_string(words.size()) + " words");
        sets.back().figures.assign(words.begin(), words.begin() + HEALTH_FIGURE_WORDS);
        sets.back().summary.assign(words.begin() + HEALTH_FIGURE_WORDS, words.end());
        words.clear();
    };
    while (std::getline(file, line)) {
        ++number;
        line = trim(line);
        if (line.empty()) continue;
        std::string where = path + ":" + std::to_string(number);
        if (line[0] == '#') {
            std::stringstream stream(line.substr(1));
            std::string word, rest;
            int64_t     map = -1;
            stream >> word >> map;
            if (word != "health" || map < 0 || (stream >> rest))
                throw std::runtime_error(where + ": unparsed line '" + line + "'");
            close();
            if (map <= last) ++segment;
            last = map;
            sets.push_back({static_cast<uint32_t>(map), segment, {}, {}});
            continue;
        }
        if (sets.empty()) throw std::runtime_error(where + ": word before the first set");
        size_t used = 0;
        unsigned long value = 0;
        try {
            value = std::stoul(line, &used, 16);
        } catch (const std::exception&) {
            used = 0;
        }
        if (used != line.size() || value > 0xFFFFFFFFul) throw std::runtime_error(where + ": unparsed word '" + line + "'");
        words.push_back(static_cast<uint32_t>(value));
    }
    close();
    return sets;
}

// ============================================================================
// SDRAM self-test results
// ============================================================================

namespace {

// Word address bits of phase 1 that name one pin: column and row for A3 to
// A8, row alone for the other address pins, bank for BA0 and BA1. A10 has
// none, because it fails every phase.
uint32_t pin_bits(const std::string& name, bool& named)
{
    std::string pin = upper(trim(name));
    named = true;
    if (pin == "BA0") return 1u << 22;
    if (pin == "BA1") return 1u << 23;
    if (pin.size() < 2 || pin[0] != 'A' || pin.find_first_not_of("0123456789", 1) != std::string::npos)
        throw std::runtime_error("sdram_fault: unknown pin '" + name + "'");
    int line = std::stoi(pin.substr(1));
    if (line > 12) throw std::runtime_error("sdram_fault: unknown pin '" + name + "'");
    if (line == 10) {
        named = false;
        return 0;
    }
    uint32_t bits = 1u << (9 + line);
    if (line >= 3 && line <= 8) bits |= 1u << line;
    return bits;
}

uint16_t data_phase_word(int address)
{
    return static_cast<uint16_t>(address < 16 ? 1u << address : ~(1u << (address - 16)));
}

int lowest_bit(uint32_t bits)
{
    int bit = 0;
    while (!(bits >> bit & 1)) ++bit;
    return bit;
}

}  // namespace

TestExpectation expected_test_results(const std::string& fault)
{
    TestExpectation expected;
    std::vector<std::string> fields;
    std::stringstream stream(trim(fault));
    std::string field;
    while (std::getline(stream, field, ':')) fields.push_back(trim(field));
    std::string kind = fields.empty() ? "" : fields[0];

    // A short is a wired AND unless marked as a wired OR; the masks are the same
    if (fields.size() == 4 && fields[3] == "or") fields.pop_back();
    auto need = [&](size_t count) {
        if (fields.size() != count) throw std::runtime_error("sdram_fault: malformed '" + fault + "'");
    };
    auto data_line = [&](const std::string& text) {
        int64_t line = parse_integer(text);
        if (line < 0 || line > 15) throw std::runtime_error("sdram_fault: no DQ line " + text);
        return static_cast<int>(line);
    };

    // Healthy device
    if (kind.empty() || kind == "none") {
        expected.failed = false;
        expected.data_lines_known = expected.address_lines_known = true;
        return expected;
    }
    expected.failed = true;

    // Data lines fail phase 0 at the first word that drives the line to the
    // other level, and corrupt every later phase
    if (kind == "dq_stuck0" || kind == "dq_stuck1" || kind == "dq_short") {
        need(kind == "dq_short" ? 3 : 2);
        int      line = data_line(fields[1]);
        uint32_t mask = 1u << line;
        if (kind == "dq_short") mask |= 1u << data_line(fields[2]);
        expected.data_failed      = true;
        expected.data_lines_known = true;
        expected.data_lines       = mask;
        expected.first_known      = true;
        expected.first_phase      = 0;
        int address = 0;
        if (kind == "dq_stuck0") address = line;
        if (kind == "dq_stuck1") address = line == 0 ? 1 : 0;
        if (kind == "dq_short")  address = lowest_bit(mask);
        expected.first_address  = static_cast<uint32_t>(address);
        expected.expected_word  = data_phase_word(address);
        expected.read_difference = static_cast<uint16_t>(mask);
        if (kind != "dq_short") {
            expected.read_known = true;
            expected.read_word  = kind == "dq_stuck0" ? static_cast<uint16_t>(expected.expected_word & ~mask)
                                                      : static_cast<uint16_t>(expected.expected_word | mask);
        }
        return expected;
    }

    // Address and bank lines pass phase 0 and are named in phase 1, where
    // the burst at the lowest named bit is read first with the words of
    // another burst
    uint32_t bits  = 0;
    bool     named = true;
    if (kind == "addr_stuck0" || kind == "addr_stuck1") {
        need(2);
        bits = pin_bits(fields[1], named);
    } else if (kind == "addr_short") {
        need(3);
        bool second = true;
        bits = pin_bits(fields[1], named) | pin_bits(fields[2], second);
        named = named && second;
    } else if (kind == "bank_open") {
        need(2);
        int64_t bank = parse_integer(fields[1]);
        if (bank < 0 || bank > 1) throw std::runtime_error("sdram_fault: no bank line " + fields[1]);
        bits = 1u << (22 + bank);
    } else {
        throw std::runtime_error("sdram_fault: unknown kind '" + kind + "'");
    }
    if (!named) return expected;
    expected.data_lines_known    = true;
    expected.address_failed      = true;
    expected.address_lines_known = true;
    expected.address_lines       = bits;
    if (kind != "bank_open") {
        int bit = lowest_bit(bits);
        expected.first_known   = true;
        expected.first_phase   = 1;
        expected.first_address = 1u << bit;
        expected.expected_word = static_cast<uint16_t>(0xA000 + 16 * bit);
        if (kind != "addr_short") {
            expected.read_known = true;
            expected.read_word  = 0xA000;
        }
        expected.read_difference = 0xFFFF;
    }
    return expected;
}
