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
