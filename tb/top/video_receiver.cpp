// ============================================================================
// video_receiver.cpp   Video port receiver and frame parser
// ============================================================================

#include "video_receiver.h"

#include <algorithm>
#include <cctype>
#include <cstdint>
#include <stdexcept>

void VideoReceiver::observe(Time now)
{
    uint8_t pclk = *pins_.pclk;

    // Data, FV and LV as they stood before the rising PCLK edge
    if (!previous_pclk_ && pclk) sample(now, previous_data_, previous_fv_, previous_lv_);

    previous_pclk_ = pclk;
    previous_data_ = static_cast<uint8_t>((*pins_.data & ~force_mask_) | force_level_);
    previous_fv_   = *pins_.fv;
    previous_lv_   = *pins_.lv;
}

void VideoReceiver::set_fault(const std::string& text)
{
    std::string value;
    for (char c : text)
        if (!std::isspace(static_cast<unsigned char>(c))) value += static_cast<char>(std::tolower(c));
    force_mask_  = 0;
    force_level_ = 0;
    if (value.empty() || value == "none") return;

    size_t colon = value.find(':');
    std::string kind = value.substr(0, colon);
    std::string line = colon == std::string::npos ? "" : value.substr(colon + 1);
    if ((kind != "stuck0" && kind != "stuck1") || line.size() != 1 || line[0] < '0' || line[0] > '7')
        throw std::runtime_error("video_fault: '" + text + "' is not stuck0:N or stuck1:N with N from 0 to 7");
    force_mask_  = static_cast<uint8_t>(1u << (line[0] - '0'));
    force_level_ = kind == "stuck1" ? force_mask_ : 0;
    std::printf("NOTE   video  VID_D[%c] forced to %c at the receiver\n", line[0], kind.back());
}

// ============================================================================
// Line and frame framing
// ============================================================================

void VideoReceiver::sample(Time now, uint8_t data, bool fv, bool lv)
{
    ++clocks_;

    if (lv && !fv) check.fail("LV outside FV", now, "LV high while FV low");

    // Frame start and end
    if (fv && !in_frame_) {
        if (seen_frame_ && idle_fv_ < frame_blank_)
            check.fail("frame blanking", now, std::to_string(idle_fv_) + " PCLK cycles");
        in_frame_  = true;
        seen_line_ = false;
        frame_     = VideoFrame{};
        frame_.start = now;
    } else if (!fv && in_frame_) {
        bool aborted = in_line_ && line_bytes_ != LINE_BYTES;
        if (!in_line_ && seen_line_) frame_.tail = static_cast<int>(idle_lv_);
        if (in_line_) end_line(now);
        end_frame(now, aborted);
    }
    idle_fv_ = fv ? 0 : idle_fv_ + 1;

    if (!in_frame_) return;

    // Line start and end
    if (lv && !in_line_) {
        int low = 0, high = 0;
        line_blank_at(last_fall_, low, high);
        if (seen_line_ && idle_lv_ < low)
            check.fail("line blanking", now, std::to_string(idle_lv_) + " PCLK cycles");
        in_line_    = true;
        line_bytes_ = 0;
    } else if (!lv && in_line_) {
        end_line(now);
    }
    idle_lv_ = lv ? 0 : idle_lv_ + 1;

    if (lv) {
        frame_.bytes.push_back(data);
        ++line_bytes_;
    }
}

void VideoReceiver::end_line(Time now)
{
    in_line_   = false;
    seen_line_ = true;
    last_fall_ = now;
    frame_.last_line_end = now;
    ++frame_.lines;
    if (line_bytes_ != LINE_BYTES && in_frame_ && previous_fv_)
        check.fail("line length", now, std::to_string(line_bytes_) + " bytes");
}

void VideoReceiver::end_frame(Time now, bool aborted)
{
    in_frame_   = false;
    seen_frame_ = true;
    frame_.end  = now;
    frame_.aborted = aborted;
    parse(frame_, now);
    frames_.push_back(std::move(frame_));
    frame_ = VideoFrame{};
}

// ============================================================================
// Line blanking in effect
// ============================================================================

// A new VIDEO_LINE_BLANK applies from the first interval that starts after
// it has crossed to clk_host. A write completed within a microsecond of the
// LV fall that starts an interval may apply to it or not, so both values
// are accepted there.
void VideoReceiver::line_blank_at(Time at, int& low, int& high) const
{
    const Time settle = fs_from_us(1);
    int value = line_blank_;
    low = high = value;
    for (const auto& [written, changed] : line_blank_changes_) {
        if (written + settle <= at) {
            value = changed;
            low = high = value;
        } else if (written <= at + settle) {
            low  = std::min(value, changed);
            high = std::max(value, changed);
        }
    }
}

// A frame whose FV falls within two microseconds of a port reset (host
// reset or RESET_N) ends at once and is left out. A cut reaches the port
// within a microsecond of the memory reset write. When the last line of a
// cut frame ended after that, the port was not waiting for a line, so FV
// falls exactly L cycles after it. Otherwise the port may have waited
// longer than L for a line that never came, and FV falls as soon as the
// cut arrives.
void VideoReceiver::check_tails(const std::vector<Time>& port_resets, const std::vector<Time>& cut_resets)
{
    const Time window = fs_from_us(2);
    for (const VideoFrame& frame : frames_) {
        if (frame.tail < 0) continue;
        bool at_reset = false;
        for (Time reset : port_resets)
            if (frame.end + window >= reset && frame.end <= reset + window) at_reset = true;
        if (at_reset) continue;
        int low = 0, high = 0;
        line_blank_at(frame.last_line_end, low, high);
        bool waited = frame.aborted;
        for (Time reset : cut_resets)
            if (reset >= frame.start && reset <= frame.end && frame.last_line_end > reset + window) waited = false;
        if (waited) high = INT32_MAX;
        if (frame.tail >= low && frame.tail <= high) continue;
        const char* kind = frame.kind == VideoFrame::MAP       ? "map"
                         : frame.kind == VideoFrame::CAPTURE ? "capture"
                         : frame.kind == VideoFrame::TEST    ? "test"
                                                             : "unknown";
        std::string expected = std::to_string(low);
        if (waited) expected += " or more";
        else if (high != low) expected += " or " + std::to_string(high);
        char text[200];
        std::snprintf(text, sizeof text, "%s frame of %d lines%s: FV fell %d PCLK cycles after the last LV fall, "
                      "expected %s", kind, frame.lines, frame.aborted ? ", cut short" : "", frame.tail,
                      expected.c_str());
        check.fail("frame tail", frame.end, text);
    }
}

// ============================================================================
// Frame contents
// ============================================================================

// A tag that differs from TST0 on at most two VID_D lines still marks a test
// frame, so a frame broken by a stuck or shorted line is judged, not dropped.
// MAP0 and CAP0 differ from it on five and four lines.
bool VideoReceiver::is_test_tag(uint32_t word)
{
    uint32_t difference = word ^ TST_TAG;
    uint8_t  lines = static_cast<uint8_t>(difference | difference >> 8 | difference >> 16 | difference >> 24);
    int      count = 0;
    for (int d = 0; d < 8; ++d) count += (lines >> d) & 1;
    return count <= 2;
}

void VideoReceiver::parse(VideoFrame& frame, Time now)
{
    if (frame.bytes.size() % LINE_BYTES != 0 && !frame.aborted)
        check.fail("frame length", now, std::to_string(frame.bytes.size()) + " bytes");
    if (frame.bytes.size() < LINE_BYTES) {
        frame.kind = VideoFrame::UNKNOWN;
        if (!frame.aborted) check.fail("frame length", now, "no header line");
        return;
    }

    // Whole lines to 32-bit words, low byte first
    std::vector<uint32_t> all(frame.bytes.size() / LINE_BYTES * LINE_BYTES / 4);
    for (size_t index = 0; index < all.size(); ++index)
        all[index] = frame.bytes[4 * index] | (frame.bytes[4 * index + 1] << 8) |
                     (frame.bytes[4 * index + 2] << 16) | (static_cast<uint32_t>(frame.bytes[4 * index + 3]) << 24);

    constexpr size_t LINE_WORDS = LINE_BYTES / 4;
    frame.header.assign(all.begin(), all.begin() + 16);
    bool header_padding_clear = true;
    for (size_t index = 16; index < LINE_WORDS; ++index)
        if (all[index]) header_padding_clear = false;
    frame.words.assign(all.begin() + LINE_WORDS, all.end());

    if (frame.header[0] == MAP_TAG) {
        frame.kind = VideoFrame::MAP;
        int cols   = frame.header[3] & 0x7F;
        int rows   = (frame.header[3] >> 8) & 0x3F;
        size_t count = 2u * rows * cols;
        size_t lines = (count + LINE_WORDS - 1) / LINE_WORDS;
        // A frame ended early at a line boundary was abandoned by the sender
        if (static_cast<size_t>(frame.lines) < 1 + lines) frame.aborted = true;
        if (frame.aborted) return;
        if (static_cast<size_t>(frame.lines) != 1 + lines)
            check.fail("map frame length", now,
                       std::to_string(frame.lines) + " lines for " + std::to_string(count) + " words");
        for (size_t index = count; index < frame.words.size(); ++index)
            if (frame.words[index]) {
                check.fail("map frame padding", now, "word " + std::to_string(index));
                break;
            }
        if (frame.words.size() > count) frame.words.resize(count);
    } else if (frame.header[0] == CAP_TAG) {
        frame.kind = VideoFrame::CAPTURE;
        if (static_cast<uint32_t>(frame.lines) < 1 + frame.header[2]) frame.aborted = true;
        if (frame.aborted) return;
        if (static_cast<uint32_t>(frame.lines) != 1 + frame.header[2])
            check.fail("capture frame length", now,
                       std::to_string(frame.lines) + " lines, header says " + std::to_string(frame.header[2]));
    } else if (is_test_tag(frame.header[0])) {
        frame.kind = VideoFrame::TEST;
        if (frame.lines < TEST_LINES) frame.aborted = true;
        if (frame.aborted) return;
        if (frame.lines != TEST_LINES)
            check.fail("test frame length", now, std::to_string(frame.lines) + " lines");
        check_test_frame(frame, now, header_padding_clear);
        return;
    } else {
        frame.kind = VideoFrame::UNKNOWN;
        if (!frame.aborted) check.fail("frame tag", now, "header word 0 " + std::to_string(frame.header[0]));
        return;
    }
    if (!header_padding_clear && !frame.aborted) check.fail("header padding", now, "non-zero after word 15");
}

// ============================================================================
// Test frame
// ============================================================================

std::vector<uint8_t> VideoReceiver::test_pattern()
{
    std::vector<uint8_t> bytes(LINE_BYTES * (TEST_LINES - 1), 0);
    for (int i = 0; i < LINE_BYTES; ++i) bytes[i] = static_cast<uint8_t>(1u << (i % 8));

    // PRBS-15, s(n) = s(n - 14) ^ s(n - 15), the first 15 bits set
    uint16_t state = 0x7FFF;
    for (size_t i = LINE_BYTES; i < bytes.size(); ++i) {
        uint8_t byte = 0;
        for (int d = 0; d < 8; ++d) {
            int bit = state & 1;
            byte |= static_cast<uint8_t>(bit << d);
            int next = ((state >> 1) ^ state) & 1;
            state = static_cast<uint16_t>((state >> 1) | (next << 14));
        }
        bytes[i] = byte;
    }
    return bytes;
}

void VideoReceiver::check_test_frame(VideoFrame& frame, Time now, bool header_padding_clear)
{
    static const std::vector<uint8_t> expected = test_pattern();

    // Header words 0 and 2 to 15; word 1 is the frame count
    uint64_t errors = 0;
    uint8_t  lines  = 0;
    int      first  = -1;
    auto compare = [&](size_t offset, uint8_t want) {
        uint8_t difference = frame.bytes[offset] ^ want;
        if (!difference) return;
        ++errors;
        lines |= difference;
        if (first < 0) first = static_cast<int>(offset);
    };
    const uint32_t header[16] = {TST_TAG, 0, 60};
    for (int word = 0; word < 16; ++word)
        if (word != 1)
            for (int byte = 0; byte < 4; ++byte)
                compare(4 * word + byte, static_cast<uint8_t>(header[word] >> (8 * byte)));
    for (int offset = 64; offset < LINE_BYTES; ++offset) compare(offset, 0);

    for (size_t index = 0; index < expected.size() && LINE_BYTES + index < frame.bytes.size(); ++index)
        compare(LINE_BYTES + index, expected[index]);

    frame.test_errors = errors;
    frame.test_lines  = lines;
    frame.test_first  = first;
    frame.test_passed = errors == 0 && header_padding_clear && frame.lines == TEST_LINES;

    // A bad frame is expected only with a forced line, and then it must fail
    if (frame.test_passed) {
        ++test_passed_;
        std::printf("NOTE   video  test frame %u passed\n", frame.header[1]);
        if (force_mask_) check.fail("test frame passed with a forced line", now, "frame " + std::to_string(frame.header[1]));
    } else {
        ++test_failed_;
        char mask[8];
        std::snprintf(mask, sizeof mask, "0x%02X", lines);
        std::string detail = "frame " + std::to_string(frame.header[1]) + ", " + std::to_string(errors) +
                             " bytes differ, VID_D lines " + mask + ", first at byte " + std::to_string(first);
        std::printf("NOTE   video  test frame failed: %s\n", detail.c_str());
        if (!force_mask_) check.fail("test frame content", now, detail);
    }
}
