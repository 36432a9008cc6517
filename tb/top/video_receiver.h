// ============================================================================
// video_receiver.h   Video port receiver and frame parser
// ============================================================================

#pragma once

#include "tb_common.h"

#include <string>
#include <vector>

struct VideoPins {
    const uint8_t* pclk;
    const uint8_t* data;
    const uint8_t* fv;
    const uint8_t* lv;
};

struct VideoFrame {
    enum Kind { MAP, CAPTURE, TEST, UNKNOWN };

    Kind                  kind    = UNKNOWN;
    bool                  aborted = false;
    Time                  start   = 0;
    Time                  end     = 0;
    int                   lines   = 0;
    int                   tail    = -1;    // PCLK cycles from the last LV fall to the FV fall
    Time                  last_line_end = 0;
    std::vector<uint32_t> header;
    std::vector<uint32_t> words;
    std::vector<uint8_t>  bytes;

    // Test frame verdict
    bool                  test_passed = false;
    uint64_t              test_errors = 0;
    uint8_t               test_lines  = 0;
    int                   test_first  = -1;
};

class VideoReceiver : public Agent {
public:
    static constexpr int LINE_BYTES   = 640;
    static constexpr uint32_t MAP_TAG = 0x4D415030;
    static constexpr uint32_t CAP_TAG = 0x43415030;
    static constexpr uint32_t TST_TAG = 0x54535430;
    static constexpr int      TEST_LINES = 61;

    // Expected bytes of a test frame from its walking-one line on
    static std::vector<uint8_t> test_pattern();
    static bool                 is_test_tag(uint32_t word);

    explicit VideoReceiver(const VideoPins& pins) : pins_(pins) {}

    void set_blanking(int line_blank, int frame_blank)
    {
        line_blank_  = line_blank;
        frame_blank_ = frame_blank;
    }

    // VIDEO_LINE_BLANK written at a time, as the register port completes it
    void change_line_blank(Time at, int value) { line_blank_changes_.push_back({at, value}); }

    // Last LV fall to FV fall against the line blank in effect
    void check_tails(const std::vector<Time>& port_resets, const std::vector<Time>& cut_resets = {});

    std::vector<VideoFrame>& frames() { return frames_; }
    uint64_t                 clocks() const { return clocks_; }

    // Forced VID_D line at the receiver: "stuck0:N" or "stuck1:N"
    void     set_fault(const std::string& text);
    bool     fault_planted() const { return force_mask_ != 0; }
    int      test_frames_passed() const { return test_passed_; }
    int      test_frames_failed() const { return test_failed_; }

    Time next_time() const override { return NEVER; }
    void drive(Time) override {}
    void observe(Time now) override;

    Checker check{"video"};

private:
    void sample(Time now, uint8_t data, bool fv, bool lv);
    void end_line(Time now);
    void end_frame(Time now, bool aborted);
    void parse(VideoFrame& frame, Time now);
    void check_test_frame(VideoFrame& frame, Time now, bool header_padding_clear);
    void line_blank_at(Time at, int& low, int& high) const;

    VideoPins pins_;
    uint8_t   previous_pclk_ = 0;
    uint8_t   previous_data_ = 0;
    uint8_t   previous_fv_   = 0;
    uint8_t   previous_lv_   = 0;

    int       line_blank_  = 16;
    int       frame_blank_ = 16;
    Time      last_fall_   = 0;

    std::vector<std::pair<Time, int>> line_blank_changes_;

    bool      in_frame_    = false;
    bool      in_line_     = false;
    bool      seen_frame_  = false;
    bool      seen_line_   = false;
    int       line_bytes_  = 0;
    int64_t   idle_lv_     = 0;
    int64_t   idle_fv_     = 0;
    uint64_t  clocks_      = 0;

    uint8_t   force_mask_  = 0;
    uint8_t   force_level_ = 0;
    int       test_passed_ = 0;
    int       test_failed_ = 0;

    VideoFrame              frame_;
    std::vector<VideoFrame> frames_;
};
