// ============================================================================
// registers.h   Register map, reset values and case loading
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <string>

namespace acam {

// ============================================================================
// Sizes
// ============================================================================

constexpr int      kMics          = 64;
constexpr int      kBands         = 2;
constexpr int      kMaxCols       = 80;
constexpr int      kMaxRows       = 60;
constexpr int      kMaxSnapshots  = 64;
constexpr int      kHistory       = 144;
constexpr int      kRingSamples   = 256;
constexpr uint32_t kCaptureDepth  = 258048;
constexpr double   kSoundSpeed    = 343.0;
constexpr double   kPdmRate       = 3.125e6;
constexpr double   kBasebandRate  = kPdmRate / 192.0;

// ============================================================================
// Register addresses
// ============================================================================

namespace reg {
constexpr uint16_t ID                  = 0x0000;
constexpr uint16_t VERSION             = 0x0001;
constexpr uint16_t STATUS              = 0x0002;
constexpr uint16_t SOFT_RESET          = 0x0003;
constexpr uint16_t IRQ_STATUS          = 0x0004;
constexpr uint16_t IRQ_ENABLE          = 0x0005;
constexpr uint16_t CONTROL             = 0x0006;
constexpr uint16_t COMMAND             = 0x0007;
constexpr uint16_t PDM_PHASE           = 0x0008;
constexpr uint16_t FEATURES            = 0x0009;
constexpr uint16_t BAND0_FREQ          = 0x0010;
constexpr uint16_t BAND1_FREQ          = 0x0011;
constexpr uint16_t GRID_SIZE           = 0x0012;
constexpr uint16_t GRID_U0             = 0x0013;
constexpr uint16_t GRID_DU             = 0x0014;
constexpr uint16_t GRID_V0             = 0x0015;
constexpr uint16_t GRID_DV             = 0x0016;
constexpr uint16_t DELAY_BASE          = 0x0017;
constexpr uint16_t SNAPSHOTS           = 0x0018;
constexpr uint16_t SNAPSHOT_SPACING    = 0x0019;
constexpr uint16_t MAP_PERIOD          = 0x001A;
constexpr uint16_t POWER_SHIFT         = 0x001B;
constexpr uint16_t FOCUS_CURVATURE     = 0x001C;
constexpr uint16_t CALIBRATION         = 0x001D;
constexpr uint16_t CAPTURE_POST        = 0x0020;
constexpr uint16_t CAPTURE_FRAME_START = 0x0021;
constexpr uint16_t CAPTURE_FRAME_LINES = 0x0022;
constexpr uint16_t VIDEO_LINE_BLANK    = 0x0023;
constexpr uint16_t VIDEO_FRAME_BLANK   = 0x0024;
constexpr uint16_t HEALTH_CONTROL      = 0x0028;
constexpr uint16_t HEALTH_LIMITS       = 0x0029;
constexpr uint16_t TEST_CONTROL        = 0x002C;
constexpr uint16_t MAP_COUNT           = 0x0040;
constexpr uint16_t MAP_DROPPED         = 0x0041;
constexpr uint16_t FE_SATURATION       = 0x0042;
constexpr uint16_t BF_SATURATION       = 0x0043;
constexpr uint16_t CAPTURE_VALID       = 0x0044;
constexpr uint16_t CAPTURE_TRIGGER     = 0x0045;
constexpr uint16_t CAPTURE_ARM_INDEX   = 0x0046;
constexpr uint16_t CAPTURE_DROPS       = 0x0047;
constexpr uint16_t SAMPLE_COUNT        = 0x0048;
constexpr uint16_t ACTIVE_MAP          = 0x0049;
constexpr uint16_t HEALTH_MAP          = 0x004A;
constexpr uint16_t HEALTH_SUMMARY      = 0x004B;
constexpr uint16_t HEALTH_STUCK0       = 0x004C;
constexpr uint16_t HEALTH_STUCK1       = 0x004D;
constexpr uint16_t HEALTH_DENSITY0     = 0x004E;
constexpr uint16_t HEALTH_DENSITY1     = 0x004F;
constexpr uint16_t HEALTH_COPY0        = 0x0050;
constexpr uint16_t HEALTH_COPY1        = 0x0051;
constexpr uint16_t TEST_STATUS         = 0x0052;
constexpr uint16_t TEST_FAIL_ADDRESS   = 0x0053;
constexpr uint16_t TEST_FAIL_DATA      = 0x0054;
constexpr uint16_t TEST_DATA_LINES     = 0x0055;
constexpr uint16_t TEST_ADDRESS_LINES  = 0x0056;
constexpr uint16_t TEST_ERRORS         = 0x0057;
constexpr uint16_t GEOMETRY            = 0x0100;
constexpr uint16_t GEOMETRY_END        = 0x0180;
constexpr uint16_t CAL_WEIGHT          = 0x0200;
constexpr uint16_t CAL_WEIGHT_END      = 0x0300;
constexpr uint16_t HEALTH_FIGURES      = 0x0400;
constexpr uint16_t HEALTH_FIGURES_END  = 0x0600;
}  // namespace reg

namespace command_bit {
constexpr uint32_t APPLY         = 1u << 0;
constexpr uint32_t ARM           = 1u << 1;
constexpr uint32_t TRIGGER       = 1u << 2;
constexpr uint32_t FRAME_REQUEST = 1u << 3;
constexpr uint32_t SDRAM_TEST    = 1u << 4;
constexpr uint32_t TEST_FRAME    = 1u << 5;
}  // namespace command_bit

namespace control_bit {
constexpr uint32_t IMAGING     = 1u << 0;
constexpr uint32_t MAP_FRAMES  = 1u << 1;
constexpr uint32_t TRIGGER_PIN = 1u << 2;
}  // namespace control_bit

namespace irq_bit {
constexpr uint32_t MAP_READY        = 1u << 0;
constexpr uint32_t CAPTURE_FROZEN   = 1u << 1;
constexpr uint32_t MAP_DROPPED      = 1u << 2;
constexpr uint32_t FRAME_SENT       = 1u << 3;
constexpr uint32_t REQUEST_REFUSED  = 1u << 4;
constexpr uint32_t SATURATION       = 1u << 5;
constexpr uint32_t HEALTH_PUBLISHED = 1u << 6;
constexpr uint32_t SDRAM_TEST_ENDED = 1u << 7;
}  // namespace irq_bit

// ============================================================================
// Image variants
// ============================================================================

// The shipping image is the golden fallback and has no focus or calibration
// registers; the upgrade image adds them.
enum class Variant { shipping, upgrade };

constexpr uint32_t kShippingVersion = 0x00010000;
constexpr uint32_t kUpgradeVersion  = 0x00020200;
constexpr uint32_t kUpgradeFeatures = 0x00000003;

// ============================================================================
// Calibration weights
// ============================================================================

constexpr int     kWeightParts   = 2;          // real, imaginary
constexpr int32_t kUnityWeight   = 32768;      // 2^15
constexpr int     kWeightWords   = kMics * kBands * kWeightParts;

// Word index of a weight part, address CAL_WEIGHT + index
inline int weight_index(int mic, int band, int part) { return 4 * mic + 2 * band + part; }

// ============================================================================
// Host-writable registers
// ============================================================================

// Values are held as written, and limited to their ranges only when used.
struct Registers {
    Variant  variant             = Variant::shipping;
    uint32_t soft_reset          = 0;
    uint32_t irq_enable          = 0;
    uint32_t control             = 0x3;
    uint32_t pdm_phase           = 0x0E06;
    uint32_t band0_freq          = 50332;
    uint32_t band1_freq          = 80531;
    uint32_t grid_size           = 0x3C50;
    int32_t  grid_u0             = -32390;
    int32_t  grid_du             = 820;
    int32_t  grid_v0             = 24190;
    int32_t  grid_dv             = -820;
    uint32_t delay_base          = 8;
    uint32_t snapshots           = 64;
    uint32_t snapshot_spacing    = 10;
    uint32_t map_period          = 651;
    uint32_t power_shift         = 6;
    uint32_t capture_post        = 65104;
    uint32_t capture_frame_start = 0;
    uint32_t capture_frame_lines = 1;
    uint32_t video_line_blank    = 32;
    uint32_t video_frame_blank   = 256;
    int32_t  gx[kMics]           = {};
    int32_t  gy[kMics]           = {};
    uint32_t focus_curvature     = 0;
    uint32_t calibration         = 0;
    int32_t  cal_weight[kWeightWords];
    uint32_t health_control      = 0;
    uint32_t health_limits       = 0x04000401;
    uint32_t test_control        = 0;

    // Writes that changed a stored calibration value, carried by the set
    // taken at an apply; a change breaks the history at that set's map start.
    uint32_t calibration_mark    = 0;

    Registers();

    // Store a host write; false for an address that is not writable
    bool write(uint16_t address, uint32_t value);
    // Shadow or stored value; false for an address held elsewhere
    bool read(uint16_t address, uint32_t& value) const;
};

// ============================================================================
// Active imaging set
// ============================================================================

// The shadowed registers after limiting, as the chain uses them.
struct ImagingSet {
    uint32_t freq[kBands];
    int      cols, rows;
    int32_t  u0, du, v0, dv;
    int      delay_base;
    int      snapshots;
    int      spacing;
    int      period;
    int      power_shift;
    int32_t  gx[kMics], gy[kMics];
    uint32_t focus_curvature;
    bool     calibration;
    int32_t  weight[kWeightWords];
    uint32_t calibration_mark;

    bool operator==(const ImagingSet& other) const;
};

ImagingSet limit_imaging(const Registers& registers);

// True when taking next in place of active breaks the ring and filter history
bool breaks_history(const ImagingSet& active, const ImagingSet& next);
uint32_t   limit_capture_post(uint32_t value);
uint32_t   limit_frame_lines(uint32_t value);

// ============================================================================
// Test cases
// ============================================================================

// Register value of a position in metres; throws when it leaves 18 bits
int32_t geometry_register(double metres);

// All settings of case.cfg, names in upper case, values as written
std::map<std::string, std::string> read_config(const std::string& path);

// Registers from case.cfg and geometry.csv; throws on a malformed file
Registers load_case(const std::string& case_dir);
Registers load_case(const std::string& case_dir, const std::string& geometry_path);

// Register address of a name of the register map, or -1
int register_address(const std::string& name);

// Integer in decimal or 0x hex, optionally signed; throws when malformed
int64_t parse_integer(const std::string& text);

}  // namespace acam
