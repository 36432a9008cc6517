// ============================================================================
// tb_selftest.cpp   Bad-input checks of the testbench agents
// ============================================================================

#include "sdram_model.h"
#include "video_receiver.h"

#include <functional>

namespace {

int failures = 0;

void expect(bool ok, const char* what)
{
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", what);
    if (!ok) ++failures;
}

// ============================================================================
// SDRAM pins driven by hand at 100 MHz
// ============================================================================

struct SdramBench {
    uint8_t  clk = 0, cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1, ba = 0, dqm = 0;
    uint16_t addr = 0, dq_out = 0, dq_en = 0, dq_in = 0;
    Random   random{7};
    SdramModel model{SdramPins{&clk, &cke, &cs_n, &ras_n, &cas_n, &we_n, &ba, &addr, &dqm, &dq_out, &dq_en, &dq_in},
                     random};
    Time     now = 0;

    // One command presented for a whole clock, then the rising edge
    void cycle(int ras, int cas, int we, int bank = 0, int address = 0, bool select = true)
    {
        cs_n = !select; ras_n = ras; cas_n = cas; we_n = we; ba = bank; addr = address;
        clk = 0; now += fs_from_ns(5); model.drive(now); model.observe(now);
        clk = 1; now += fs_from_ns(5); model.drive(now); model.observe(now);
    }
    void nop(int count = 1) { for (int i = 0; i < count; ++i) cycle(1, 1, 1); }
    void wait_us(double us) { nop(static_cast<int>(us * 100)); }

    void initialise()
    {
        wait_us(101);
        cycle(0, 1, 0, 0, 0x400);
        nop(2);
        cycle(0, 0, 1);
        nop(7);
        cycle(0, 0, 1);
        nop(7);
        cycle(0, 0, 0, 0, 0x023);
        nop(2);
    }
    uint64_t violations() const { return model.check.total(); }
    bool     flagged(const char* kind) const { return model.check.counts().count(kind) != 0; }
};

void sdram_cases()
{
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 1, 0x0123);
        bench.nop(2);
        bench.dq_en = 0xFFFF;
        bench.dq_out = 0xBEEF;
        bench.cycle(1, 0, 0, 1, 0x010);
        bench.nop(7);
        bench.dq_en = 0;
        bench.nop(1);
        bench.cycle(1, 0, 1, 1, 0x010);
        bench.nop(10);
        bench.cycle(0, 1, 0, 1, 0);
        bench.nop(3);
        uint16_t value = 0;
        bool stored = bench.model.peek((1u << 22) | (0x123u << 9) | 0x010, value);
        expect(bench.violations() == 0 && bench.model.initialised(), "legal init, write, read, precharge pass");
        expect(stored && value == 0xBEEF, "write burst beat 0 is stored");
    }
    {
        SdramBench bench;
        bench.nop(10);
        bench.cycle(0, 1, 0, 0, 0x400);
        expect(bench.flagged("command during power-up wait"), "command inside 100 us is flagged");
    }
    {
        SdramBench bench;
        bench.wait_us(101);
        bench.cycle(0, 0, 0, 0, 0x023);
        expect(bench.flagged("initialisation order"), "MODE before PRECHARGE ALL is flagged");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(1, 0, 1, 2, 0x000);
        expect(bench.flagged("read/write to closed row"), "READ to an idle bank is flagged");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 0, 0x0001);
        bench.cycle(1, 0, 1, 0, 0x000);
        expect(bench.flagged("tRCD"), "READ one clock after ACTIVE breaks tRCD");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 0, 0x0001);
        bench.nop(5);
        bench.cycle(0, 1, 0, 0, 0);
        bench.cycle(0, 1, 1, 0, 0x0002);
        expect(bench.flagged("tRP"), "ACTIVE one clock after PRECHARGE breaks tRP");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 0, 0x0001);
        bench.cycle(0, 1, 0, 0, 0);
        expect(bench.flagged("tRAS"), "PRECHARGE one clock after ACTIVE breaks tRAS");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 0, 0x0001);
        bench.nop(3);
        bench.cycle(0, 1, 1, 0, 0x0002);
        expect(bench.flagged("ACTIVE to open bank"), "ACTIVE to an open bank is flagged");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.wait_us(80);
        expect(bench.flagged("refresh interval"), "80 us without refresh is flagged");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 0, 1);
        bench.cycle(0, 0, 1);
        expect(bench.flagged("tRFC"), "back-to-back REFRESH breaks tRFC");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cycle(0, 1, 1, 0, 0x0001);
        bench.cke = 0;
        bench.wait_us(100);
        bench.cke = 1;
        bench.nop(2);
        bench.cycle(0, 1, 0, 0, 0x400);
        bench.nop(2);
        bench.cycle(0, 0, 1);
        bench.nop(7);
        bench.cycle(0, 0, 1);
        bench.nop(7);
        bench.cycle(0, 0, 0, 0, 0x023);
        bench.nop(2);
        expect(bench.violations() == 0, "re-initialisation after 100 us of CKE low passes");
    }
    {
        SdramBench bench;
        bench.initialise();
        bench.cke = 0;
        bench.wait_us(100);
        bench.cke = 1;
        bench.nop(2);
        bench.cycle(0, 1, 1, 0, 0x0001);
        expect(bench.flagged("refresh interval"), "ACTIVE after 100 us of CKE low without refresh is flagged");
    }
}

// ============================================================================
// Video framing
// ============================================================================

struct VideoBench {
    uint8_t pclk = 0, data = 0, fv = 0, lv = 0;
    VideoReceiver receiver{VideoPins{&pclk, &data, &fv, &lv}};
    Time now = 0;

    void clock(int count = 1)
    {
        for (int i = 0; i < count; ++i) {
            pclk = 0; now += fs_from_ns(8); receiver.observe(now);
            pclk = 1; now += fs_from_ns(8); receiver.observe(now);
        }
    }
    void line(int bytes, const std::function<uint8_t(int)>& value, int blank = 40)
    {
        lv = 1;
        for (int i = 0; i < bytes; ++i) { data = value(i); clock(); }
        lv = 0;
        data = 0;
        clock(blank);
    }

    // Header line and one map line of a 2 x 1 map, then FV low after the
    // given number of cycles with LV low
    void map_frame(int line_blank, int tail, const std::function<uint8_t(int)>& header)
    {
        fv = 1; clock(line_blank);
        line(640, header, line_blank);
        line(640, [](int) -> uint8_t { return 0; }, tail);
        fv = 0; clock(300);
    }
};

void video_cases()
{
    auto header = [](int i) -> uint8_t {
        const uint8_t words[16] = {0x30, 0x50, 0x41, 0x4D, 0, 0, 0, 0, 0, 0, 0, 0, 0x02, 0x01, 0, 0};
        return i < 16 ? words[i] : 0;
    };
    {
        VideoBench bench;
        bench.clock(300);
        bench.fv = 1; bench.clock(4);
        bench.line(640, header);
        bench.line(640, [](int) -> uint8_t { return 0; });
        bench.fv = 0; bench.clock(300);
        expect(bench.receiver.check.total() == 0 && bench.receiver.frames().size() == 1 &&
                   bench.receiver.frames()[0].kind == VideoFrame::MAP,
               "2 x 1 map frame is received clean");
    }
    {
        VideoBench bench;
        bench.fv = 1; bench.clock(4);
        bench.line(639, header);
        bench.fv = 0; bench.clock(300);
        expect(bench.receiver.check.counts().count("line length") == 1, "639-byte line is flagged");
    }
    {
        VideoBench bench;
        bench.lv = 1; bench.clock(4);
        expect(bench.receiver.check.counts().count("LV outside FV") == 1, "LV without FV is flagged");
    }

    // Last LV fall to FV fall
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        bench.map_frame(32, 32, header);
        bench.receiver.check_tails({});
        expect(bench.receiver.check.total() == 0 && bench.receiver.frames().size() == 1 &&
                   bench.receiver.frames()[0].tail == 32,
               "FV falling 32 cycles after the last LV fall with a line blank of 32 passes");
    }
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        bench.map_frame(32, 64, header);
        bench.receiver.check_tails({});
        expect(bench.receiver.check.counts().count("frame tail") == 1,
               "FV falling 64 cycles after the last LV fall with a line blank of 32 is flagged");
    }
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        bench.map_frame(32, 5, header);
        bench.receiver.check_tails({bench.now - fs_from_us(5)});
        expect(bench.receiver.check.total() == 0, "FV falling 5 cycles after the last LV fall at a port reset passes");
    }
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        bench.clock(300);
        bench.receiver.change_line_blank(bench.now, 45);
        bench.clock(100);
        bench.map_frame(45, 45, header);
        bench.receiver.check_tails({});
        expect(bench.receiver.check.total() == 0, "a line blank changed to 45 before the frame applies to its tail");
        bench.map_frame(45, 32, header);
        bench.receiver.check_tails({});
        expect(bench.receiver.check.counts().count("frame tail") == 1,
               "the old line blank of 32 after a change to 45 is flagged");
    }

    // Two lines of an 80 x 60 map, cut short
    auto full = [](int i) -> uint8_t {
        const uint8_t words[16] = {0x30, 0x50, 0x41, 0x4D, 0, 0, 0, 0, 0, 0, 0, 0, 0x50, 0x3C, 0, 0};
        return i < 16 ? words[i] : 0;
    };
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        Time cut = bench.now + fs_from_us(5);
        bench.map_frame(32, 64, full);
        bench.receiver.check_tails({}, {cut});
        expect(bench.receiver.frames().size() == 1 && bench.receiver.frames()[0].aborted &&
                   bench.receiver.check.counts().count("frame tail") == 1,
               "a cut frame whose last line ends well after the cut and FV 64 cycles later is flagged");
    }
    {
        VideoBench bench;
        bench.receiver.set_blanking(32, 256);
        bench.map_frame(32, 64, full);
        bench.receiver.check_tails({}, {bench.now - fs_from_us(5)});
        expect(bench.receiver.check.total() == 0,
               "a cut frame whose last line ends before the cut and FV 64 cycles later passes");
        bench.map_frame(32, 20, full);
        bench.receiver.check_tails({}, {bench.now - fs_from_us(5)});
        expect(bench.receiver.check.counts().count("frame tail") == 1,
               "a cut frame with FV 20 cycles after its last LV fall is flagged");
    }
}

}  // namespace

int main()
{
    sdram_cases();
    video_cases();
    std::printf("%s agent self-test (%d failures)\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
