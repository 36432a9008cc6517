// ============================================================================
// tb_case.h   Test case settings and model expectations
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

// ============================================================================
// Register map
// ============================================================================

struct RegisterInfo {
    const char* name;
    uint16_t    address;
    bool        writable;
};

const std::vector<RegisterInfo>& register_map();
int  register_address(const std::string& name);

// ============================================================================
// Case folder
// ============================================================================

struct CaseEvent {
    uint64_t period;
    char     kind;
    uint16_t address;
    uint32_t value;
    std::vector<uint32_t> words;    // every word of a W event, one frame
};

struct CaseConfig {
    std::map<std::string, std::string> settings;
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    int32_t  gx[64] = {};
    int32_t  gy[64] = {};
    std::vector<CaseEvent> events;

    std::string get(const std::string& name, const std::string& fallback) const;
    double      number(const std::string& name, double fallback) const;
    uint32_t    reg(const std::string& name, uint32_t fallback) const;
};

int64_t    parse_integer(const std::string& text);
CaseConfig load_case(const std::string& case_dir, const std::string& geometry_path);

// ============================================================================
// Model expectations
// ============================================================================

struct ExpectedMap {
    uint32_t              number;
    bool                  valid;
    int                   segment;
    std::vector<uint32_t> words;
};

struct ExpectedFrame {
    bool                  is_map;
    std::vector<uint32_t> header;
    std::vector<uint32_t> words;
};

struct Expectations {
    std::vector<ExpectedMap>                    maps;
    std::vector<ExpectedFrame>                  frames;
    std::map<uint32_t, std::vector<uint16_t>>   records;
};

Expectations load_expectations(const std::string& directory);
std::vector<uint64_t> load_stream(const std::string& path);

// ============================================================================
// Health sets
// ============================================================================

constexpr size_t HEALTH_FIGURE_WORDS  = 512;
constexpr size_t HEALTH_SUMMARY_WORDS = 8;

struct HealthSet {
    uint32_t              map;
    int                   segment;
    std::vector<uint32_t> figures;    // 0x0400 to 0x05FF
    std::vector<uint32_t> summary;    // 0x004A to 0x0051
};

std::vector<HealthSet> load_health(const std::string& path);

// ============================================================================
// SDRAM self-test results
// ============================================================================

// Results that the specification fixes for one planted SDRAM fault. A field
// whose flag is false is left unchecked.
struct TestExpectation {
    bool     failed              = false;
    bool     data_failed         = false;
    bool     address_failed      = false;
    bool     data_lines_known    = false;
    uint32_t data_lines          = 0;
    bool     address_lines_known = false;
    uint32_t address_lines       = 0;
    bool     first_known         = false;
    int      first_phase         = 0;
    uint32_t first_address       = 0;
    uint16_t expected_word       = 0;
    bool     read_known          = false;
    uint16_t read_word           = 0;
    uint16_t read_difference     = 0;
};

TestExpectation expected_test_results(const std::string& fault);
