// ============================================================================
// tb_video_port.sv   Video port testbench with FIFO and receiver models
// ============================================================================

`timescale 1ns / 1ps

module tb_video_port;

    localparam int LINE_WORDS = 320;
    localparam int LINE_BYTES = 640;

    // ========================================================================
    // Clocks and device under test
    // ========================================================================

    logic clk_host = 1'b0;
    logic clk_fe   = 1'b0;
    logic rst_host = 1'b1;
    logic rst_reg  = 1'b1;

    initial forever #8.0  clk_host = !clk_host;
    initial begin
        #3.3;
        forever #10.0 clk_fe = !clk_fe;
    end

    logic        rd_valid = 1'b0;
    logic [17:0] rd_data  = '0;
    logic        rd_en;
    logic        fifo_flush = 1'b0;
    logic [7:0]  line_blank  = 8'd32;
    logic [15:0] frame_blank = 16'd256;
    logic [7:0]  vid_d;
    logic        vid_fv;
    logic        vid_lv;
    logic        frame_sent;
    logic        frame_cut;
    logic        capture_sent;

    video_port dut (
        .clk_host      (clk_host),
        .rst_host      (rst_host),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_en         (rd_en),
        .fifo_flush    (fifo_flush),
        .clk_fe        (clk_fe),
        .rst_reg       (rst_reg),
        .line_blank    (line_blank),
        .frame_blank   (frame_blank),
        .vid_d         (vid_d),
        .vid_fv        (vid_fv),
        .vid_lv        (vid_lv),
        .frame_sent    (frame_sent),
        .frame_cut     (frame_cut),
        .capture_sent  (capture_sent)
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("FAIL %s at %0t", what, $realtime);
    endtask

    // ========================================================================
    // Host FIFO model
    // ========================================================================

    // Show-ahead FIFO fed by a producer that offers one word every
    // word_interval cycles and drops rd_valid with stall_percent chance.
    logic [17:0] source_words [$];
    logic [17:0] fifo_words   [$];
    int          word_interval = 1;
    int          stall_percent = 0;
    int          producer_wait = 0;
    int          fifo_depth    = 2048;
    logic        stall_now     = 1'b0;
    longint      popped        = 0;
    longint      pushed        = 0;

    // Outputs change 1 ns after the clock edge, like a registered FIFO.
    task automatic fifo_outputs();
        rd_valid = (fifo_words.size() > 0) && !stall_now;
        rd_data  = (fifo_words.size() > 0) ? fifo_words[0] : 18'h0;
    endtask

    always @(posedge clk_host) begin
        if (rd_en) begin
            if (!rd_valid) begin
                fail("rd_en without rd_valid");
            end else begin
                void'(fifo_words.pop_front());
                popped++;
            end
        end
        if (producer_wait > 0) begin
            producer_wait--;
        end else if (source_words.size() > 0 && fifo_words.size() < fifo_depth && !fifo_flush) begin
            fifo_words.push_back(source_words.pop_front());
            pushed++;
            producer_wait = word_interval - 1;
        end
        #1;
        stall_now = ($urandom_range(99) < stall_percent);
        fifo_outputs();
    end

    // ========================================================================
    // Frames
    // ========================================================================

    // Every frame sent is also kept as expected lines of bytes, with the
    // index in the pushed stream at which each line is complete.
    logic [7:0]  expected_bytes [$];
    longint      expected_ready [$];
    int          expected_frame_lines [$];
    logic        expected_capture [$];
    longint      stream_length = 0;

    function automatic logic [15:0] frame_word(input int seed, input int index);
        return 16'((seed * 40503 + index * 7919 + (index >> 3)) ^ (index << 5));
    endfunction

    task automatic add_frame(input int seed, input int words, input logic capture,
                             input logic ends, input int keep_lines);
        logic [15:0] word;
        int          line_fill;
        int          lines;
        lines     = 0;
        line_fill = 0;
        for (int i = 0; i < words; i++) begin
            word = frame_word(seed, i);
            if (i == 0) word = 16'h5030;
            if (i == 1) word = capture ? 16'h4341 : 16'h4D41;
            source_words.push_back({(ends && i == words - 1) || (capture && i == 0), i == 0, word});
            if (lines < keep_lines) begin
                expected_bytes.push_back(word[7:0]);
                expected_bytes.push_back(word[15:8]);
                line_fill += 2;
                if (line_fill == LINE_BYTES || (ends && i == words - 1)) begin
                    for (int j = line_fill; j < LINE_BYTES; j++) expected_bytes.push_back(8'h00);
                    expected_ready.push_back(stream_length + i + 1);
                    line_fill = 0;
                    lines++;
                end
            end
        end
        stream_length += words;
        if (keep_lines > 0) begin
            expected_frame_lines.push_back(lines);
            expected_capture.push_back(capture);
        end
    endtask

    task automatic add_junk(input int words);
        for (int i = 0; i < words; i++) source_words.push_back({2'b00, 16'hDEAD});
        stream_length += words;
    endtask

    // ========================================================================
    // Receiver
    // ========================================================================

    int          blank_mode_exact = 1;
    int          line_count       = 0;
    int          frame_count      = 0;
    int          frame_lines      = 0;
    int          lv_run           = 0;
    int          lv_low_run       = 0;
    int          fv_low_run       = 0;
    int          fv_lead          = 0;
    logic        fv_last          = 1'b0;
    logic        lv_last          = 1'b0;
    logic        seen_line        = 1'b0;
    logic        discard_frame    = 1'b0;
    int          starved_lines    = 0;
    int          broken_lines     = 0;
    int          byte_errors      = 0;
    int          blank_errors     = 0;
    int          sent_pulses      = 0;
    int          cut_pulses       = 0;
    int          capture_pulses   = 0;
    logic [7:0]  line_bytes [$];
    logic [7:0]  expected_byte;
    int          expected_count;
    int          saved_mode;
    logic        after_idle = 1'b0;

    task automatic check_blank(input string what, input int got, input int target);
        if ((blank_mode_exact != 0 && got != target) || got < target) begin
            blank_errors++;
            $display("FAIL %s: %0d cycles, target %0d at %0t", what, got, target, $realtime);
        end
    endtask

    always @(posedge clk_host) begin
        if (frame_sent) sent_pulses++;
        if (frame_cut)  cut_pulses++;
        if (capture_sent) capture_pulses++;
    end

    always @(negedge clk_host) begin
        if (rst_host) begin
            discard_frame = fv_last;
            fv_last = 1'b0;
            lv_last = 1'b0;
            line_bytes = {};
        end else begin
            // Frame start and end
            if (vid_fv && !fv_last) begin
                if (!discard_frame && frame_count > 0) begin
                    saved_mode = blank_mode_exact;
                    if (after_idle) blank_mode_exact = 0;
                    check_blank("frame blank", fv_low_run, int'(frame_blank));
                    blank_mode_exact = saved_mode;
                end
                after_idle    = 1'b0;
                discard_frame = 1'b0;
                frame_lines   = 0;
                seen_line     = 1'b0;
                fv_lead       = 0;
                lv_low_run    = 0;
            end
            if (!vid_fv && fv_last) begin
                check_blank("LV to FV fall", lv_low_run, int'(line_blank));
                if (expected_frame_lines.size() == 0) begin
                    fail("frame with none expected");
                end else begin
                    expected_count = expected_frame_lines.pop_front();
                    if (expected_count >= 0 && frame_lines != expected_count) begin
                        fail($sformatf("frame of %0d lines, expected %0d", frame_lines, expected_count));
                    end
                    void'(expected_capture.pop_front());
                end
                frame_count++;
                fv_low_run = 0;
            end

            // Line start, after its words have left the FIFO
            if (vid_lv && !lv_last) begin
                if (expected_ready.size() > 0 && popped < expected_ready[0]) begin
                    starved_lines++;
                    $display("FAIL line started with %0d of %0d words taken at %0t",
                             popped, expected_ready[0], $realtime);
                end
                if (!seen_line) begin
                    check_blank("FV to first LV", fv_lead, int'(line_blank));
                end else begin
                    check_blank("line blank", lv_low_run, int'(line_blank));
                end
                lv_run = 0;
            end

            if (vid_lv) begin
                lv_run++;
                line_bytes.push_back(vid_d);
            end

            // Line end
            if (!vid_lv && lv_last) begin
                if (lv_run != LINE_BYTES) begin
                    broken_lines++;
                    $display("FAIL line of %0d bytes at %0t", lv_run, $realtime);
                end
                if (expected_ready.size() == 0) begin
                    fail("line with none expected");
                end else begin
                    void'(expected_ready.pop_front());
                    for (int i = 0; i < LINE_BYTES; i++) begin
                        expected_byte = expected_bytes.pop_front();
                        if (i >= line_bytes.size() || line_bytes[i] !== expected_byte) begin
                            byte_errors++;
                        end
                    end
                end
                line_bytes = {};
                line_count++;
                frame_lines++;
                seen_line  = 1'b1;
                lv_low_run = 0;
            end

            if (vid_fv && !vid_lv) lv_low_run++;
            if (vid_fv && !seen_line) fv_lead++;
            if (!vid_fv) fv_low_run++;

            if (vid_lv && !vid_fv) fail("LV outside FV");

            fv_last = vid_fv;
            lv_last = vid_lv;
        end
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    task automatic wait_idle(input int limit_cycles);
        int cycles;
        cycles = 0;
        while ((source_words.size() > 0 || fifo_words.size() > 0 || vid_fv
                || dut.half_ready != 2'b00) && cycles < limit_cycles) begin
            @(posedge clk_host);
            cycles++;
        end
        repeat (int'(frame_blank) + 40) @(posedge clk_host);
        after_idle = 1'b1;
        if (cycles >= limit_cycles) fail("time-out waiting for idle");
    endtask

    task automatic set_blanking(input int line_cycles, input int frame_cycles);
        @(posedge clk_fe);
        line_blank  = 8'(line_cycles);
        frame_blank = 16'(frame_cycles);
        repeat (20) @(posedge clk_host);
    endtask

    task automatic check_captures(input int expected);
        if (capture_pulses != expected)
            fail($sformatf("%0d capture_sent pulses, expected %0d", capture_pulses, expected));
    endtask

    task automatic report(input string name);
        $display("%-28s frames %0d lines %0d starved %0d broken %0d byte errors %0d blank errors %0d",
                 name, frame_count, line_count, starved_lines, broken_lines, byte_errors, blank_errors);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #50;
        rst_reg = 1'b0;
        @(posedge clk_host);
        #1 rst_host = 1'b0;

        // Map and capture frames, fast FIFO, default blanking
        add_frame(1, 5 * LINE_WORDS, 1'b0, 1'b1, 99);
        add_frame(2, 2 * LINE_WORDS + 100, 1'b1, 1'b1, 99);
        add_frame(3, 2, 1'b0, 1'b1, 99);
        add_frame(4, 61 * LINE_WORDS, 1'b0, 1'b1, 99);
        wait_idle(200000);
        report("default blanking");
        if (sent_pulses != 4) fail($sformatf("%0d frame_sent pulses", sent_pulses));
        check_captures(1);

        // Shortest line and longest frame blank, then the reverse
        set_blanking(16, 1000);
        add_frame(5, 3 * LINE_WORDS, 1'b0, 1'b1, 99);
        add_frame(6, 2 * LINE_WORDS, 1'b0, 1'b1, 99);
        wait_idle(200000);
        set_blanking(255, 16);
        add_frame(7, 3 * LINE_WORDS + 1, 1'b1, 1'b1, 99);
        add_frame(8, 2 * LINE_WORDS, 1'b0, 1'b1, 99);
        wait_idle(200000);
        check_captures(2);
        report("blanking limits");

        // Slow and stalling FIFO
        set_blanking(32, 256);
        blank_mode_exact = 0;
        word_interval    = 3;
        stall_percent    = 20;
        add_frame(9, 4 * LINE_WORDS + 7, 1'b0, 1'b1, 99);
        add_frame(10, 3 * LINE_WORDS, 1'b1, 1'b1, 99);
        wait_idle(400000);
        word_interval = 1;
        stall_percent = 30;
        add_frame(11, 6 * LINE_WORDS, 1'b0, 1'b1, 99);
        wait_idle(400000);
        stall_percent = 0;
        check_captures(3);
        report("slow FIFO");

        // Frame cut short by the next first word, and words outside a frame
        cut_pulses = 0;
        add_junk(5);
        add_frame(12, 2 * LINE_WORDS + 50, 1'b1, 1'b0, 2);
        add_frame(13, 2 * LINE_WORDS, 1'b0, 1'b1, 99);
        wait_idle(200000);
        if (cut_pulses != 1) fail($sformatf("%0d cut pulses", cut_pulses));
        check_captures(3);
        report("cut frame");

        // FIFO flush in mid-frame: FV falls after the line in progress and
        // at most one more line that was already buffered.
        begin
            int base;
            int flush_cycles;
            cut_pulses    = 0;
            word_interval = 2;
            base          = line_count;
            add_frame(14, 8 * LINE_WORDS, 1'b1, 1'b1, 8);
            expected_frame_lines[expected_frame_lines.size() - 1] = -1;
            wait (line_count == base + 2);
            wait (vid_lv);
            @(posedge clk_host);
            fifo_flush   = 1'b1;
            popped      += source_words.size() + fifo_words.size();
            source_words = {};
            fifo_words   = {};
            fifo_outputs();
            flush_cycles = 0;
            while (vid_fv && flush_cycles < 5000) begin
                @(posedge clk_host);
                flush_cycles++;
            end
            if (flush_cycles > 2 * (LINE_BYTES + 32) + 32 + 8) begin
                fail($sformatf("FV held %0d cycles after flush", flush_cycles));
            end
            if (line_count - base < 3 || line_count - base > 4) begin
                fail($sformatf("%0d lines of the flushed frame", line_count - base));
            end
            repeat (50) @(posedge clk_host);
            fifo_flush     = 1'b0;
            word_interval  = 1;
            expected_bytes = {};
            expected_ready = {};
            add_frame(15, 2 * LINE_WORDS, 1'b0, 1'b1, 99);
            wait_idle(200000);
            if (cut_pulses != 1) fail($sformatf("%0d cut pulses after flush", cut_pulses));
            $display("flush: FV fell %0d cycles after flush, %0d lines of the frame sent",
                     flush_cycles, line_count - base - 2);
        end
        check_captures(3);
        report("flush");

        // Flush with a whole capture frame in the line buffer. The frame is
        // sent and not reported, because the flush refuses its request.
        begin
            add_frame(19, 2 * LINE_WORDS, 1'b1, 1'b1, 99);
            wait (vid_lv);
            while (source_words.size() > 0 || fifo_words.size() > 0) @(posedge clk_host);
            repeat (4) @(posedge clk_host);
            if (dut.in_frame || dut.half_ready != 2'b11) fail("capture frame not held whole before flush");
            fifo_flush = 1'b1;
            repeat (50) @(posedge clk_host);
            fifo_flush = 1'b0;
            wait_idle(200000);
        end
        check_captures(3);
        report("flush after last word");

        // Host reset in mid-line: outputs drop at once, the rest of the frame
        // is skipped and the next frame is whole.
        begin
            add_frame(16, 4 * LINE_WORDS, 1'b1, 1'b1, 0);
            wait (vid_lv);
            repeat (100) @(posedge clk_host);
            #1 rst_host = 1'b1;
            #0.5;
            if (vid_fv || vid_lv) fail("FV or LV high in host reset");
            popped    += fifo_words.size();
            fifo_words = {};
            fifo_outputs();
            expected_bytes = {};
            expected_ready = {};
            repeat (3) @(posedge clk_host);
            #1 rst_host = 1'b0;
            add_frame(17, 3 * LINE_WORDS, 1'b1, 1'b1, 99);
            wait_idle(200000);
        end
        check_captures(4);
        report("host reset");

        // First word in the first cycle after a host reset
        begin
            @(posedge clk_host);
            #1 rst_host = 1'b1;
            repeat (3) @(posedge clk_host);
            rst_host = 1'b0;
            add_frame(18, 2 * LINE_WORDS, 1'b0, 1'b1, 99);
            fifo_words.push_back(source_words.pop_front());
            pushed++;
            fifo_outputs();
            wait_idle(200000);
        end
        check_captures(4);
        report("word after reset");

        if (expected_ready.size() != 0) fail($sformatf("%0d lines never sent", expected_ready.size()));
        if (expected_frame_lines.size() != 0) fail($sformatf("%0d frames never sent", expected_frame_lines.size()));
        errors += starved_lines + broken_lines + byte_errors + blank_errors;
        if (errors == 0) begin
            $display("PASS tb_video_port");
        end else begin
            $display("FAIL tb_video_port: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        $display("FAIL tb_video_port: time-out");
        $finish;
    end

    // ========================================================================
    // Block RAM collision checks
    // ========================================================================

    // Icarus has no bind, so the check is instantiated on the hierarchy
    video_port_collisions video_collisions (
        .clk_host          (dut.clk_host),
        .rst_host          (dut.rst_host),
        .sending_line      (dut.send_state == dut.SEND_LINE),
        .ram_write         (dut.ram_write),
        .ram_write_address (dut.ram_write_address),
        .ram_read_address  (dut.ram_read_address)
    );

endmodule
