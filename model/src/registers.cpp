// ============================================================================
// registers.cpp   Register storage, limits and case files
// ============================================================================

#include "acam/registers.h"

#include "acam/arith.h"
#include "acam/schedule.h"

#include <cctype>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <vector>

namespace acam {

// ============================================================================
// Register table
// ============================================================================

namespace {

struct NamedRegister {
    const char* name;
    uint16_t    address;
};

const NamedRegister kRegisterNames[] = {
    {"ID",                  reg::ID},
    {"VERSION",             reg::VERSION},
    {"STATUS",              reg::STATUS},
    {"SOFT_RESET",          reg::SOFT_RESET},
    {"IRQ_STATUS",          reg::IRQ_STATUS},
    {"IRQ_ENABLE",          reg::IRQ_ENABLE},
    {"CONTROL",             reg::CONTROL},
    {"COMMAND",             reg::COMMAND},
    {"PDM_PHASE",           reg::PDM_PHASE},
    {"FEATURES",            reg::FEATURES},
    {"BAND0_FREQ",          reg::BAND0_FREQ},
    {"BAND1_FREQ",          reg::BAND1_FREQ},
    {"GRID_SIZE",           reg::GRID_SIZE},
    {"GRID_U0",             reg::GRID_U0},
    {"GRID_DU",             reg::GRID_DU},
    {"GRID_V0",             reg::GRID_V0},
    {"GRID_DV",             reg::GRID_DV},
    {"DELAY_BASE",          reg::DELAY_BASE},
    {"SNAPSHOTS",           reg::SNAPSHOTS},
    {"SNAPSHOT_SPACING",    reg::SNAPSHOT_SPACING},
    {"MAP_PERIOD",          reg::MAP_PERIOD},
    {"POWER_SHIFT",         reg::POWER_SHIFT},
    {"FOCUS_CURVATURE",     reg::FOCUS_CURVATURE},
    {"CALIBRATION",         reg::CALIBRATION},
    {"CAPTURE_POST",        reg::CAPTURE_POST},
    {"CAPTURE_FRAME_START", reg::CAPTURE_FRAME_START},
    {"CAPTURE_FRAME_LINES", reg::CAPTURE_FRAME_LINES},
    {"VIDEO_LINE_BLANK",    reg::VIDEO_LINE_BLANK},
    {"VIDEO_FRAME_BLANK",   reg::VIDEO_FRAME_BLANK},
    {"HEALTH_CONTROL",      reg::HEALTH_CONTROL},
    {"HEALTH_LIMITS",       reg::HEALTH_LIMITS},
    {"TEST_CONTROL",        reg::TEST_CONTROL},
    {"MAP_COUNT",           reg::MAP_COUNT},
    {"MAP_DROPPED",         reg::MAP_DROPPED},
    {"FE_SATURATION",       reg::FE_SATURATION},
    {"BF_SATURATION",       reg::BF_SATURATION},
    {"CAPTURE_VALID",       reg::CAPTURE_VALID},
    {"CAPTURE_TRIGGER",     reg::CAPTURE_TRIGGER},
    {"CAPTURE_ARM_INDEX",   reg::CAPTURE_ARM_INDEX},
    {"CAPTURE_DROPS",       reg::CAPTURE_DROPS},
    {"SAMPLE_COUNT",        reg::SAMPLE_COUNT},
    {"ACTIVE_MAP",          reg::ACTIVE_MAP},
    {"HEALTH_MAP",          reg::HEALTH_MAP},
    {"HEALTH_SUMMARY",      reg::HEALTH_SUMMARY},
    {"HEALTH_STUCK0",       reg::HEALTH_STUCK0},
    {"HEALTH_STUCK1",       reg::HEALTH_STUCK1},
    {"HEALTH_DENSITY0",     reg::HEALTH_DENSITY0},
    {"HEALTH_DENSITY1",     reg::HEALTH_DENSITY1},
    {"HEALTH_COPY0",        reg::HEALTH_COPY0},
    {"HEALTH_COPY1",        reg::HEALTH_COPY1},
    {"TEST_STATUS",         reg::TEST_STATUS},
    {"TEST_FAIL_ADDRESS",   reg::TEST_FAIL_ADDRESS},
    {"TEST_FAIL_DATA",      reg::TEST_FAIL_DATA},
    {"TEST_DATA_LINES",     reg::TEST_DATA_LINES},
    {"TEST_ADDRESS_LINES",  reg::TEST_ADDRESS_LINES},
    {"TEST_ERRORS",         reg::TEST_ERRORS},
    {"GEOMETRY",            reg::GEOMETRY},
    {"CAL_WEIGHT",          reg::CAL_WEIGHT},
    {"HEALTH_FIGURES",      reg::HEALTH_FIGURES},
};

// Tables that a case may set word by word as NAME[index]
struct NamedTable {
    const char* name;
    uint16_t    address;
    int         words;
};

const NamedTable kTableNames[] = {
    {"GEOMETRY",   reg::GEOMETRY,   reg::GEOMETRY_END - reg::GEOMETRY},
    {"CAL_WEIGHT", reg::CAL_WEIGHT, reg::CAL_WEIGHT_END - reg::CAL_WEIGHT},
};

std::string upper(std::string text)
{
    for (char& ch : text) ch = char(std::toupper(static_cast<unsigned char>(ch)));
    return text;
}

std::string trim(const std::string& text)
{
    size_t first = text.find_first_not_of(" \t\r\n");
    if (first == std::string::npos) return "";
    size_t last = text.find_last_not_of(" \t\r\n");
    return text.substr(first, last - first + 1);
}

}  // namespace

int register_address(const std::string& name)
{
    std::string key = upper(trim(name));
    for (const NamedRegister& entry : kRegisterNames)
        if (key == entry.name) return entry.address;

    size_t open = key.find('[');
    if (open == std::string::npos || key.back() != ']') return -1;
    std::string table = trim(key.substr(0, open));
    std::string index_text = trim(key.substr(open + 1, key.size() - open - 2));
    if (index_text.empty() || index_text.find_first_not_of("0123456789") != std::string::npos ||
        index_text.size() > 4)
        return -1;
    int index = std::stoi(index_text);
    for (const NamedTable& entry : kTableNames)
        if (table == entry.name && index < entry.words) return entry.address + index;
    return -1;
}

int64_t parse_integer(const std::string& text)
{
    std::string value = trim(text);
    bool negative = false;
    size_t position = 0;
    if (!value.empty() && (value[0] == '-' || value[0] == '+')) {
        negative = value[0] == '-';
        position = 1;
    }
    int base = 10;
    if (value.size() > position + 1 && value[position] == '0' &&
        (value[position + 1] == 'x' || value[position + 1] == 'X')) {
        base = 16;
        position += 2;
    }
    if (position >= value.size()) throw std::runtime_error("malformed number '" + text + "'");
    int64_t result = 0;
    for (size_t i = position; i < value.size(); ++i) {
        int digit;
        char ch = value[i];
        if (ch >= '0' && ch <= '9') digit = ch - '0';
        else if (base == 16 && ch >= 'a' && ch <= 'f') digit = ch - 'a' + 10;
        else if (base == 16 && ch >= 'A' && ch <= 'F') digit = ch - 'A' + 10;
        else throw std::runtime_error("malformed number '" + text + "'");
        result = result * base + digit;
        if (result > (int64_t(1) << 40)) throw std::runtime_error("number out of range '" + text + "'");
    }
    return negative ? -result : result;
}

// ============================================================================
// Register access
// ============================================================================

Registers::Registers()
{
    for (int index = 0; index < kWeightWords; ++index)
        cal_weight[index] = index % kWeightParts == 0 ? kUnityWeight : 0;
}

namespace {

bool upgrade_register(uint16_t address)
{
    return address == reg::FOCUS_CURVATURE || address == reg::CALIBRATION ||
           (address >= reg::CAL_WEIGHT && address < reg::CAL_WEIGHT_END) || address == reg::FEATURES ||
           address == reg::HEALTH_CONTROL || address == reg::HEALTH_LIMITS || address == reg::TEST_CONTROL;
}

}  // namespace

bool Registers::write(uint16_t address, uint32_t value)
{
    if (upgrade_register(address)) {
        if (variant == Variant::shipping) return true;
        if (address == reg::FEATURES) {
            return false;
        } else if (address == reg::HEALTH_CONTROL) {
            health_control = value & 0x3;
        } else if (address == reg::HEALTH_LIMITS) {
            health_limits = value & 0xFFFF0F0F;
        } else if (address == reg::TEST_CONTROL) {
            test_control = value & 0x701;
        } else if (address == reg::FOCUS_CURVATURE) {
            focus_curvature = value & 0x3FFFF;
        } else if (address == reg::CALIBRATION) {
            if ((value & 1) != calibration) ++calibration_mark;
            calibration = value & 1;
        } else {
            int32_t& word = cal_weight[address - reg::CAL_WEIGHT];
            int32_t stored = int32_t(sign_extend(value, 18));
            if (stored != word) ++calibration_mark;
            word = stored;
        }
        return true;
    }
    if (address >= reg::GEOMETRY && address < reg::GEOMETRY_END) {
        int index = address - reg::GEOMETRY;
        (index & 1 ? gy : gx)[index >> 1] = int32_t(value);
        return true;
    }
    switch (address) {
    case reg::SOFT_RESET:          soft_reset          = value;          return true;
    case reg::IRQ_ENABLE:          irq_enable          = value;          return true;
    case reg::CONTROL:             control             = value;          return true;
    case reg::PDM_PHASE:           pdm_phase           = value;          return true;
    case reg::BAND0_FREQ:          band0_freq          = value;          return true;
    case reg::BAND1_FREQ:          band1_freq          = value;          return true;
    case reg::GRID_SIZE:           grid_size           = value;          return true;
    case reg::GRID_U0:             grid_u0             = int32_t(value); return true;
    case reg::GRID_DU:             grid_du             = int32_t(value); return true;
    case reg::GRID_V0:             grid_v0             = int32_t(value); return true;
    case reg::GRID_DV:             grid_dv             = int32_t(value); return true;
    case reg::DELAY_BASE:          delay_base          = value;          return true;
    case reg::SNAPSHOTS:           snapshots           = value;          return true;
    case reg::SNAPSHOT_SPACING:    snapshot_spacing    = value;          return true;
    case reg::MAP_PERIOD:          map_period          = value;          return true;
    case reg::POWER_SHIFT:         power_shift         = value;          return true;
    case reg::CAPTURE_POST:        capture_post        = value;          return true;
    case reg::CAPTURE_FRAME_START: capture_frame_start = value;          return true;
    case reg::CAPTURE_FRAME_LINES: capture_frame_lines = value;          return true;
    case reg::VIDEO_LINE_BLANK:    video_line_blank    = value;          return true;
    case reg::VIDEO_FRAME_BLANK:   video_frame_blank   = value;          return true;
    default:                                                             return false;
    }
}

bool Registers::read(uint16_t address, uint32_t& value) const
{
    if (upgrade_register(address)) {
        if (variant == Variant::shipping)               value = 0;
        else if (address == reg::FEATURES)             value = kUpgradeFeatures;
        else if (address == reg::HEALTH_CONTROL)       value = health_control;
        else if (address == reg::HEALTH_LIMITS)        value = health_limits;
        else if (address == reg::TEST_CONTROL)         value = test_control;
        else if (address == reg::FOCUS_CURVATURE)      value = focus_curvature;
        else if (address == reg::CALIBRATION)          value = calibration;
        else                                           value = uint32_t(cal_weight[address - reg::CAL_WEIGHT]);
        return true;
    }
    if (address >= reg::GEOMETRY && address < reg::GEOMETRY_END) {
        int index = address - reg::GEOMETRY;
        value = uint32_t((index & 1 ? gy : gx)[index >> 1]);
        return true;
    }
    switch (address) {
    case reg::ID:                  value = 0x4143414D;               return true;
    case reg::VERSION:
        value = variant == Variant::shipping ? kShippingVersion : kUpgradeVersion;
        return true;
    case reg::SOFT_RESET:          value = soft_reset;               return true;
    case reg::IRQ_ENABLE:          value = irq_enable;               return true;
    case reg::CONTROL:             value = control;                  return true;
    case reg::PDM_PHASE:           value = pdm_phase;                return true;
    case reg::BAND0_FREQ:          value = band0_freq;               return true;
    case reg::BAND1_FREQ:          value = band1_freq;               return true;
    case reg::GRID_SIZE:           value = grid_size;                return true;
    case reg::GRID_U0:             value = uint32_t(grid_u0);        return true;
    case reg::GRID_DU:             value = uint32_t(grid_du);        return true;
    case reg::GRID_V0:             value = uint32_t(grid_v0);        return true;
    case reg::GRID_DV:             value = uint32_t(grid_dv);        return true;
    case reg::DELAY_BASE:          value = delay_base;               return true;
    case reg::SNAPSHOTS:           value = snapshots;                return true;
    case reg::SNAPSHOT_SPACING:    value = snapshot_spacing;         return true;
    case reg::MAP_PERIOD:          value = map_period;               return true;
    case reg::POWER_SHIFT:         value = power_shift;              return true;
    case reg::CAPTURE_POST:        value = capture_post;             return true;
    case reg::CAPTURE_FRAME_START: value = capture_frame_start;      return true;
    case reg::CAPTURE_FRAME_LINES: value = capture_frame_lines;      return true;
    case reg::VIDEO_LINE_BLANK:    value = video_line_blank;         return true;
    case reg::VIDEO_FRAME_BLANK:   value = video_frame_blank;        return true;
    default:                                                         return false;
    }
}

// ============================================================================
// Limits applied with the set
// ============================================================================

namespace {

constexpr int64_t kSigned18Low  = -131072;
constexpr int64_t kSigned18High = 131071;

int32_t limit_signed18(int32_t value)
{
    return int32_t(clamp(value, kSigned18Low, kSigned18High));
}

int limit_unsigned(uint32_t value, int low, int high)
{
    return int(clamp(int64_t(value), low, high));
}

}  // namespace

ImagingSet limit_imaging(const Registers& registers)
{
    ImagingSet set;
    set.freq[0]     = uint32_t(limit_unsigned(registers.band0_freq, 40265, 100663));
    set.freq[1]     = uint32_t(limit_unsigned(registers.band1_freq, 40265, 100663));
    set.cols        = limit_unsigned(registers.grid_size & 0x7F, 1, kMaxCols);
    set.rows        = limit_unsigned((registers.grid_size >> 8) & 0x3F, 1, kMaxRows);
    set.u0          = limit_signed18(registers.grid_u0);
    set.du          = limit_signed18(registers.grid_du);
    set.v0          = limit_signed18(registers.grid_v0);
    set.dv          = limit_signed18(registers.grid_dv);
    set.delay_base  = limit_unsigned(registers.delay_base, 0, 127);
    set.snapshots   = limit_unsigned(registers.snapshots, 1, kMaxSnapshots);
    set.spacing     = limit_unsigned(registers.snapshot_spacing, 1, 255);
    set.period      = limit_unsigned(registers.map_period, 16, 4095);
    set.power_shift = limit_unsigned(registers.power_shift, 0, 15);
    for (int m = 0; m < kMics; ++m) {
        set.gx[m] = limit_signed18(registers.gx[m]);
        set.gy[m] = limit_signed18(registers.gy[m]);
    }
    set.focus_curvature  = registers.focus_curvature;
    set.calibration      = registers.calibration != 0;
    set.calibration_mark = registers.calibration_mark;
    for (int index = 0; index < kWeightWords; ++index) set.weight[index] = registers.cal_weight[index];

    // The count gives way to the period and the beamformer schedule
    set.snapshots = fitting_snapshots(set);
    return set;
}

uint32_t limit_capture_post(uint32_t value)
{
    return uint32_t(clamp(int64_t(value), 1, int64_t(kCaptureDepth) - 1));
}

uint32_t limit_frame_lines(uint32_t value)
{
    return uint32_t(clamp(int64_t(value), 1, 3400));
}

bool ImagingSet::operator==(const ImagingSet& other) const
{
    if (freq[0] != other.freq[0] || freq[1] != other.freq[1] || cols != other.cols ||
        rows != other.rows || u0 != other.u0 || du != other.du || v0 != other.v0 ||
        dv != other.dv || delay_base != other.delay_base || snapshots != other.snapshots ||
        spacing != other.spacing || period != other.period || power_shift != other.power_shift)
        return false;
    for (int m = 0; m < kMics; ++m)
        if (gx[m] != other.gx[m] || gy[m] != other.gy[m]) return false;
    if (focus_curvature != other.focus_curvature || calibration != other.calibration ||
        calibration_mark != other.calibration_mark)
        return false;
    for (int index = 0; index < kWeightWords; ++index)
        if (weight[index] != other.weight[index]) return false;
    return true;
}

bool breaks_history(const ImagingSet& active, const ImagingSet& next)
{
    return next.freq[0] != active.freq[0] || next.freq[1] != active.freq[1] ||
           next.calibration_mark != active.calibration_mark;
}

// ============================================================================
// Case files
// ============================================================================

int32_t geometry_register(double metres)
{
    double scaled = metres * kBasebandRate / kSoundSpeed * 16384.0;
    double rounded = scaled < 0 ? -std::floor(-scaled + 0.5) : std::floor(scaled + 0.5);
    if (rounded < kSigned18Low || rounded > kSigned18High)
        throw std::runtime_error("microphone position outside the 18-bit geometry range");
    return int32_t(rounded);
}

std::map<std::string, std::string> read_config(const std::string& path)
{
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot open " + path);
    std::map<std::string, std::string> settings;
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
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected name = value");
        std::string name = upper(trim(line.substr(0, equals)));
        std::string value = trim(line.substr(equals + 1));
        if (name.empty() || value.empty())
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected name = value");
        if (settings.count(name))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": " + name + " set twice");
        settings[name] = value;
    }
    return settings;
}

Registers load_case(const std::string& case_dir)
{
    return load_case(case_dir, case_dir + "/geometry.csv");
}

Registers load_case(const std::string& case_dir, const std::string& geometry_path)
{
    Registers registers;

    // Image variant, ahead of the writes that depend on it
    std::string config_path = case_dir + "/case.cfg";
    auto settings = read_config(config_path);
    if (settings.count("IMAGE")) {
        std::string image = upper(settings["IMAGE"]);
        if (image == "SHIPPING") registers.variant = Variant::shipping;
        else if (image == "UPGRADE") registers.variant = Variant::upgrade;
        else throw std::runtime_error(config_path + ": image must be shipping or upgrade");
    }

    // Register settings
    for (const auto& [name, value] : settings) {
        int address = register_address(name);
        if (address < 0) continue;
        int64_t number = parse_integer(value);
        if (number < INT32_MIN || number > int64_t(UINT32_MAX))
            throw std::runtime_error(config_path + ": " + name + " does not fit 32 bits");
        if (!registers.write(uint16_t(address), uint32_t(number)))
            throw std::runtime_error(config_path + ": " + name + " cannot be set by a case");
    }

    // Array geometry
    std::ifstream file(geometry_path);
    if (!file) throw std::runtime_error("cannot open " + geometry_path);
    std::vector<bool> seen(kMics, false);
    std::string line;
    int number = 0;
    bool first_row = true;
    while (std::getline(file, line)) {
        ++number;
        line = trim(line);
        if (line.empty() || line[0] == '#') continue;
        bool header_row = first_row;
        first_row = false;
        std::vector<std::string> fields;
        std::stringstream stream(line);
        std::string field;
        while (std::getline(stream, field, ',')) fields.push_back(trim(field));
        std::string where = geometry_path + ":" + std::to_string(number);
        if (fields.size() != 3) throw std::runtime_error(where + ": expected mic,x_m,y_m");
        if (header_row && upper(fields[0]) == "MIC") continue;
        int mic;
        double x, y;
        try {
            size_t used = 0;
            mic = std::stoi(fields[0], &used);
            if (used != fields[0].size()) throw std::invalid_argument("mic");
            x = std::stod(fields[1], &used);
            if (used != fields[1].size()) throw std::invalid_argument("x");
            y = std::stod(fields[2], &used);
            if (used != fields[2].size()) throw std::invalid_argument("y");
        } catch (const std::exception&) {
            throw std::runtime_error(where + ": malformed row");
        }
        if (mic < 0 || mic >= kMics) throw std::runtime_error(where + ": microphone out of range");
        if (seen[mic]) throw std::runtime_error(where + ": microphone listed twice");
        seen[mic] = true;
        registers.gx[mic] = geometry_register(x);
        registers.gy[mic] = geometry_register(y);
    }
    for (int m = 0; m < kMics; ++m)
        if (!seen[m]) throw std::runtime_error(geometry_path + ": microphone " + std::to_string(m) + " missing");
    return registers;
}

}  // namespace acam
