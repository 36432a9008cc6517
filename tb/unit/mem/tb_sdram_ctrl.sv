// ============================================================================
// tb_sdram_ctrl.sv   Memory domain traffic, capture and map frame tests
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram_ctrl;

    parameter int RING_RECORDS = 2000;
    parameter int CAS_LATENCY  = 2;
    parameter int MAP_WORDS    = 9616;
    parameter int MAP_WORD_GAP = 64;
    parameter int MAP_PAUSE    = 0;
    parameter real SDRAM_CLOCK_LAG = 6.25;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // Periods are a little off their nominal values, so the four domains
    // drift through every phase relation during the run.
    logic clk_fe   = 1'b0;
    logic clk_bf   = 1'b0;
    logic clk_mem  = 1'b0;
    logic clk_host = 1'b0;

    initial begin #3.1;  forever #(10.0013) clk_fe   = !clk_fe;   end
    initial begin #1.7;  forever #(3.99971) clk_bf   = !clk_bf;   end
    initial begin #0.0;  forever #(5.0)     clk_mem  = !clk_mem;  end
    initial begin #2.3;  forever #(8.00023) clk_host = !clk_host; end

    // SDRAM_CLK is forwarded from a PLL output that lags clk_mem
    // A continuous assignment with a delay is inertial and would swallow the
    // clock for a lag above half a period, so the lagging clock runs on its own.
    logic clk_sdram = 1'b0;
    initial begin #(SDRAM_CLOCK_LAG); forever #(5.0) clk_sdram = !clk_sdram; end

    logic rst_fe   = 1'b1;
    logic rst_bf   = 1'b1;
    logic rst_mem  = 1'b1;
    logic rst_host = 1'b1;

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    // ========================================================================
    // Stimulus words
    // ========================================================================

    function automatic logic [15:0] sample_word(input logic [31:0] j, input int m);
        logic [31:0] h;
        h = j * 32'h9E3779B1 + 32'(m) * 32'h85EBCA6B;
        h = h ^ (h >> 15);
        return h[15:0];
    endfunction

    function automatic logic [31:0] map_word(input logic [31:0] k, input int i);
        logic [31:0] h;
        h = k * 32'h27D4EB2D + 32'(i) * 32'h165667B1;
        h = h ^ (h >> 13);
        return i == 0 ? 32'h4D415030 : i == 1 ? k : h;
    endfunction

    // ========================================================================
    // Front-end buses, one input sample every 384 cycles
    // ========================================================================

    logic [3:0]  word_valid;
    logic [3:0]  word_channel [4];
    logic [15:0] word_data    [4];
    logic [31:0] sample_index;
    logic [8:0]  fe_phase;

    always @(posedge clk_fe) begin
        if (rst_fe) begin
            fe_phase     <= '0;
            sample_index <= '0;
            word_valid   <= '0;
        end else begin
            fe_phase <= fe_phase == 9'd383 ? '0 : fe_phase + 1'b1;
            if (fe_phase == 9'd383) sample_index <= sample_index + 1'b1;
            for (int u = 0; u < 4; u++) begin
                word_valid[u]   <= fe_phase >= 9'd100 && fe_phase < 9'd116;
                word_channel[u] <= 4'(fe_phase - 9'd100);
                word_data[u]    <= sample_word(sample_index, 16 * u + int'(fe_phase - 9'd100));
            end
        end
    end

    // ========================================================================
    // Capture source and capture FIFO
    // ========================================================================

    logic        arm     = 1'b0;
    logic        trigger = 1'b0;
    logic        cap_wr_ready, cap_wr_active, cap_write;
    logic [10:0] cap_wr_free;
    logic [17:0] cap_wr_data;
    logic [31:0] arm_index, drop_count;
    logic [1:0]  source_state;
    logic        cap_valid, cap_active, cap_read;
    logic [17:0] cap_data;
    logic [10:0] cap_level;
    logic [1:0]  capture_state;
    logic        capture_frozen;

    capture_source source (
        .clk_fe        (clk_fe),
        .rst_fe        (rst_fe),
        .rst_reg       (rst_fe),
        .word_valid    (word_valid),
        .word_channel  (word_channel),
        .word_data     (word_data),
        .sample_index  (sample_index),
        .next_sample_index (sample_index),
        .arm           (arm),
        .trigger       (trigger),
        .memory_frozen (capture_frozen),
        .fifo_ready    (cap_wr_ready),
        .fifo_active   (cap_wr_active),
        .fifo_free     (cap_wr_free),
        .fifo_write    (cap_write),
        .fifo_data     (cap_wr_data),
        .arm_index     (arm_index),
        .drop_count    (drop_count),
        .source_state  (source_state)
    );

    async_fifo #(.WIDTH(18), .DEPTH(1024)) capture_fifo (
        .wr_clk (clk_fe),  .wr_rst (rst_fe),  .wr_en (cap_write), .wr_data (cap_wr_data),
        .wr_ready (cap_wr_ready), .wr_active (cap_wr_active), .wr_free (cap_wr_free),
        .rd_clk (clk_mem), .rd_rst (rst_mem), .rd_en (cap_read),
        .rd_valid (cap_valid), .rd_data (cap_data), .rd_active (cap_active), .rd_level (cap_level)
    );

    // ========================================================================
    // Map source and map FIFO
    // ========================================================================

    logic        map_wr_en = 1'b0;
    logic [33:0] map_wr_data = '0;
    logic        map_wr_ready, map_wr_active;
    logic [9:0]  map_wr_free;
    logic        map_valid, map_active, map_read;
    logic [33:0] map_data;
    logic [9:0]  map_level;

    async_fifo #(.WIDTH(34), .DEPTH(512)) map_fifo (
        .wr_clk (clk_bf),  .wr_rst (rst_bf),  .wr_en (map_wr_en), .wr_data (map_wr_data),
        .wr_ready (map_wr_ready), .wr_active (map_wr_active), .wr_free (map_wr_free),
        .rd_clk (clk_mem), .rd_rst (rst_mem), .rd_en (map_read),
        .rd_valid (map_valid), .rd_data (map_data), .rd_active (map_active), .rd_level (map_level)
    );

    // Records paced at one word every map_word_gap clk_bf cycles, with
    // map_pause idle cycles ahead of each record
    int  map_word_gap = MAP_WORD_GAP;
    int  map_pause    = MAP_PAUSE;
    int  map_next     = 0;
    int  map_word_ix  = 0;
    int  map_gap      = 0;
    int  map_stalls   = 0;
    bit  maps_enabled = 1'b0;

    // One build serves both pacings, so the peak case costs no second compile
    initial begin
        void'($value$plusargs("map_word_gap=%d", map_word_gap));
        void'($value$plusargs("map_pause=%d", map_pause));
        $display("map source: one word every %0d clk_bf cycles, %0d cycles before each record",
                 map_word_gap, map_pause);
    end

    always @(posedge clk_bf) begin
        if (rst_bf) begin
            map_wr_en   <= 1'b0;
            map_word_ix <= 0;
            map_gap     <= map_pause;
        end else begin
            if (map_wr_en && map_wr_ready) begin
                if (map_word_ix == MAP_WORDS - 1) begin
                    map_word_ix <= 0;
                    map_next    <= map_next + 1;
                    map_gap     <= map_pause + map_word_gap - 1;
                end else begin
                    map_word_ix <= map_word_ix + 1;
                    map_gap     <= map_word_gap - 1;
                end
                map_wr_en <= 1'b0;
            end else if (map_wr_en) begin
                map_stalls <= map_stalls + 1;
            end else if (map_gap > 0) begin
                map_gap <= map_gap - 1;
            end else if (maps_enabled && map_wr_active) begin
                map_wr_en   <= 1'b1;
                map_wr_data <= {map_word_ix == MAP_WORDS - 1, map_word_ix == 0,
                                map_word(32'(map_next), map_word_ix)};
            end
        end
    end

    // ========================================================================
    // Memory domain
    // ========================================================================

    logic        host_wr_ready, host_wr_active, host_write;
    logic [10:0] host_wr_free;
    logic [17:0] host_wr_data;

    logic        frame_request = 1'b0;
    logic [31:0] frame_start   = '0;
    logic [31:0] frame_lines   = 32'd1;
    logic [31:0] capture_post  = 32'd65104;

    logic        sdram_initialised;
    logic [31:0] capture_valid_count, capture_trigger, capture_records;
    logic [31:0] map_count, map_dropped, map_discarded;
    logic        map_ready, map_frame_sent, capture_frame_sent, capture_frame_refused;
    logic        port_sent_host = 1'b0;
    logic        port_sent_mem;

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba, dqm;
    logic [12:0] addr;
    logic [15:0] dq_out, dq_in;

    sdram_ctrl #(
        .CAS_LATENCY  (CAS_LATENCY),
        .RING_RECORDS (RING_RECORDS)
    ) dut (
        .clk_mem               (clk_mem),
        .rst_mem               (rst_mem),
        .rst_count             (rst_mem),
        .capture_valid         (cap_valid),
        .capture_data          (cap_data),
        .capture_active        (cap_active),
        .capture_read          (cap_read),
        .map_valid             (map_valid),
        .map_data              (map_data),
        .map_active            (map_active),
        .map_read              (map_read),
        .host_active           (host_wr_active),
        .host_free             (host_wr_free),
        .host_write            (host_write),
        .host_data             (host_wr_data),
        .frame_request         (frame_request),
        .frame_start           (frame_start),
        .frame_lines           (frame_lines),
        .frame_arm_index       (arm_index),
        .frame_drop_count      (drop_count),
        .capture_post          (capture_post),
        .map_frames_enable     (1'b1),
        .sdram_initialised     (sdram_initialised),
        .capture_state         (capture_state),
        .capture_frozen        (capture_frozen),
        .capture_valid_count   (capture_valid_count),
        .capture_trigger       (capture_trigger),
        .capture_records       (capture_records),
        .map_count             (map_count),
        .map_dropped           (map_dropped),
        .map_discarded         (map_discarded),
        .map_ready             (map_ready),
        .map_frame_sent        (map_frame_sent),
        .port_capture_sent     (port_sent_mem),
        .capture_frame_sent    (capture_frame_sent),
        .capture_frame_refused (capture_frame_refused),
        .sdram_cke             (cke),
        .sdram_cs_n            (cs_n),
        .sdram_ras_n           (ras_n),
        .sdram_cas_n           (cas_n),
        .sdram_we_n            (we_n),
        .sdram_ba              (ba),
        .sdram_addr            (addr),
        .sdram_dqm             (dqm),
        .sdram_dq_out          (dq_out),
        .sdram_dq_oe           (dq_oe),
        .sdram_dq_in           (dq_in)
    );

    logic        SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
    logic [1:0]  SDRAM_BA, SDRAM_DQM;
    logic [12:0] SDRAM_A;
    wire  [15:0] SDRAM_DQ;

    sdram_io io (
        .clk_mem (clk_mem), .clk_sdram (clk_sdram), .rst_mem (rst_mem),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .addr (addr), .dqm (dqm), .dq_out (dq_out), .dq_oe (dq_oe), .dq_in (dq_in),
        .SDRAM_CLK (SDRAM_CLK), .SDRAM_CKE (SDRAM_CKE), .SDRAM_CS_N (SDRAM_CS_N),
        .SDRAM_RAS_N (SDRAM_RAS_N), .SDRAM_CAS_N (SDRAM_CAS_N), .SDRAM_WE_N (SDRAM_WE_N),
        .SDRAM_BA (SDRAM_BA), .SDRAM_A (SDRAM_A), .SDRAM_DQM (SDRAM_DQM), .SDRAM_DQ (SDRAM_DQ)
    );

    sdram_stub #(.CAS_LATENCY(CAS_LATENCY), .CLOCK_DELAY(2.5)) memory (
        .SDRAM_CLK (SDRAM_CLK), .SDRAM_CKE (SDRAM_CKE), .SDRAM_CS_N (SDRAM_CS_N),
        .SDRAM_RAS_N (SDRAM_RAS_N), .SDRAM_CAS_N (SDRAM_CAS_N), .SDRAM_WE_N (SDRAM_WE_N),
        .SDRAM_BA (SDRAM_BA), .SDRAM_A (SDRAM_A), .SDRAM_DQM (SDRAM_DQM), .SDRAM_DQ (SDRAM_DQ),
        .fpga_driving (!io.g_dq[0].tristate_q)
    );

    // ========================================================================
    // Host FIFO and video receiver
    // ========================================================================

    logic        host_rd_en = 1'b0;
    logic        host_rd_valid, host_rd_active;
    logic [17:0] host_rd_data;
    logic [10:0] host_rd_level;

    async_fifo #(.WIDTH(18), .DEPTH(1024)) host_fifo (
        .wr_clk (clk_mem),  .wr_rst (rst_mem),  .wr_en (host_write), .wr_data (host_wr_data),
        .wr_ready (host_wr_ready), .wr_active (host_wr_active), .wr_free (host_wr_free),
        .rd_clk (clk_host), .rd_rst (rst_host), .rd_en (host_rd_en),
        .rd_valid (host_rd_valid), .rd_data (host_rd_data), .rd_active (host_rd_active),
        .rd_level (host_rd_level)
    );

    // The receiver reports each capture frame it has taken whole
    cdc_pulse #(.PENDING(3)) port_sent_cross (
        .src_clk (clk_host), .src_rst (rst_host), .src_pulse (port_sent_host), .src_ready (),
        .dst_clk (clk_mem),  .dst_rst (rst_mem),  .dst_pulse (port_sent_mem)
    );

    bit [17:0] frame_buffer [320 * 3501];
    bit        capture_checked = 1'b0;
    int        frame_length   = 0;
    int        line_word      = 0;
    int        blank_left     = 0;
    bit        in_line        = 1'b0;
    bit        word_phase     = 1'b0;
    bit        frame_closed   = 1'b0;
    int        wait_cycles    = 0;
    int        lines_received = 0;
    int        map_frames     = 0;
    int        capture_frames = 0;
    int        last_map       = -1;
    logic [31:0] capture_header [16];

    // Line timing of the port: 640 PCLK cycles of data, one word every two
    // cycles, then 32 cycles of line blanking or 256 after the last line.
    always @(posedge clk_host) begin
        host_rd_en     <= 1'b0;
        port_sent_host <= capture_checked;
        capture_checked = 1'b0;
        if (host_rd_en && host_rd_valid) begin
            if (host_rd_data[16]) begin
                if (frame_length != 0) fail("frame start inside a frame");
                frame_length = 0;
            end
            frame_buffer[frame_length] = host_rd_data;
            frame_length = frame_length + 1;
            if (frame_length > 320 * 3501) begin
                fail("frame too long");
                frame_length = 0;
            end
            if (host_rd_data[17] && !host_rd_data[16]) frame_closed = 1'b1;
        end else if (host_rd_en) begin
            fail("video port underflow inside a line");
        end

        if (rst_host) begin
            in_line    <= 1'b0;
            blank_left <= 0;
        end else if (blank_left > 0) begin
            blank_left <= blank_left - 1;
        end else if (!in_line) begin
            if (host_rd_level >= 11'd320) begin
                in_line    <= 1'b1;
                line_word  <= 0;
                word_phase <= 1'b0;
            end else if (frame_length != 0) begin
                if (wait_cycles == 0) $display("%0t: video port waits inside a frame", $time);
                wait_cycles <= wait_cycles + 1;
            end
        end else begin
            word_phase <= !word_phase;
            if (!word_phase) begin
                host_rd_en <= 1'b1;
                line_word  <= line_word + 1;
            end else if (line_word == 320) begin
                in_line <= 1'b0;
                lines_received <= lines_received + 1;
                blank_left <= 31;
                if (frame_closed) begin
                    blank_left   <= 255;
                    frame_closed = 1'b0;
                    check_frame();
                    frame_length = 0;
                end
            end
        end
    end

    function automatic logic [31:0] frame_word(input int index);
        return {frame_buffer[2 * index + 1][15:0], frame_buffer[2 * index][15:0]};
    endfunction

    task automatic check_frame();
        automatic logic [31:0] tag = frame_word(0);
        if (frame_length % 320 != 0) fail($sformatf("frame of %0d words", frame_length));
        for (int i = 32; i < 320; i++) if (frame_buffer[i][15:0] != 0) fail("header line not zero padded");
        if (tag == 32'h4D415030) begin
            automatic int k = int'(frame_word(1));
            automatic int data_halves = 2 * (MAP_WORDS - 16);
            map_frames++;
            if (frame_buffer[0][17]) fail("map frame with the capture mark");
            if (k <= last_map) fail($sformatf("map %0d after map %0d", k, last_map));
            last_map = k;
            for (int i = 2; i < 16; i++)
                if (frame_word(i) != map_word(32'(k), i)) fail($sformatf("map %0d header word %0d", k, i));
            if (frame_length != 320 * (1 + (data_halves + 319) / 320)) fail("map frame length");
            for (int i = 0; i < frame_length - 320; i++) begin
                automatic logic [31:0] expected = map_word(32'(k), 16 + i / 2);
                automatic logic [15:0] half = i >= data_halves ? 16'h0000
                                            : (i % 2 == 1 ? expected[31:16] : expected[15:0]);
                if (frame_buffer[320 + i][15:0] != half) begin
                    fail($sformatf("map %0d half %0d is %h, expected %h", k, i, frame_buffer[320 + i][15:0], half));
                    break;
                end
            end
        end else if (tag == 32'h43415030) begin
            automatic int lines = int'(frame_word(2));
            automatic logic [31:0] first_index = frame_word(7);
            capture_frames++;
            capture_checked = 1'b1;
            if (!frame_buffer[0][17]) fail("capture frame without its first-word mark");
            for (int i = 0; i < 16; i++) capture_header[i] = frame_word(i);
            if (frame_length != 320 * (lines + 1)) fail("capture frame length");
            for (int r = 0; r < 5 * lines; r++) begin
                for (int m = 0; m < 64; m++) begin
                    if (frame_buffer[320 + 64 * r + m][15:0] != sample_word(first_index + 32'(r), m)) begin
                        fail($sformatf("capture record %0d (sample %0d) word %0d", r, first_index + 32'(r), m));
                        m = 64;
                        r = 5 * lines;
                    end
                end
            end
        end else begin
            fail($sformatf("unknown frame tag %h", tag));
        end
        if (!frame_buffer[0][16] || !frame_buffer[frame_length - 1][17] || frame_buffer[frame_length - 1][16])
            fail("frame flags");
    endtask

    // ========================================================================
    // Record tags seen at the capture source
    // ========================================================================

    logic [31:0] arm_sample     = '0;
    logic [31:0] trigger_sample = '0;
    int          records_pushed = 0;

    always @(posedge clk_fe) begin
        if (source.push_start) begin
            records_pushed <= records_pushed + 1;
            if (source.state == source.SOURCE_ARMING && !arm)   arm_sample     <= source.complete_index;
            else if (source.trigger_pending && !arm)           trigger_sample <= source.complete_index;
        end
    end

    // ========================================================================
    // Bus use
    // ========================================================================

    bit     measuring     = 1'b0;
    longint cycles        = 0;
    longint demand_cycles = 0;
    longint data_cycles   = 0;
    longint words_by [3]  = '{0, 0, 0};
    int     max_capture_level = 0;
    int     max_map_level     = 0;
    int     lost_host_words   = 0;

    always @(posedge clk_mem) begin
        if (host_write && !host_wr_ready && host_wr_active) lost_host_words <= lost_host_words + 1;
        if (int'(cap_level) > max_capture_level) max_capture_level <= int'(cap_level);
        if (int'(map_level) > max_map_level)     max_map_level     <= int'(map_level);
        if (measuring) begin
            cycles <= cycles + 1;
            if (dq_oe || dut.engine.read_active) data_cycles <= data_cycles + 1;
            if (dut.any_request || dut.engine.current_valid || dq_oe || dut.engine.read_active)
                demand_cycles <= demand_cycles + 1;
            if (dut.engine.write_done) words_by[dut.engine.write_client] <= words_by[dut.engine.write_client] + 8;
            if (dut.read_valid) words_by[2] <= words_by[2] + 1;
        end
    end

    // ========================================================================
    // Map write time of each record
    // ========================================================================

    // A record must be in the SDRAM within one map period (40 ms), or the
    // drain would still hold its buffer when the map after next needs it.
    localparam longint MAP_PERIOD_CYCLES = 4000000;

    longint mem_cycle         = 0;
    longint record_first      = 0;
    int     record_bursts     = 0;
    int     records_timed     = 0;
    longint record_cycles_max = 0;
    logic [31:0] discarded_seen = '0;

    always @(posedge clk_mem) begin
        mem_cycle <= mem_cycle + 1;
        if (map_discarded != discarded_seen) begin
            discarded_seen <= map_discarded;
            record_bursts  <= 0;
        end else if (dut.engine.write_done && dut.engine.write_client == 2'(dut.MAP)) begin
            if (record_bursts == 0) record_first = mem_cycle;
            record_bursts <= record_bursts + 1;
            if (dut.maps.slot_write) begin
                automatic longint span = mem_cycle - record_first + 1;
                $display("map record: %0d bursts in %0d cycles, %.2f MB/s",
                         record_bursts + 1, span, (record_bursts + 1) * 16.0e3 / (span * 10.0));
                if (record_bursts + 1 != 2 * MAP_WORDS / 8) fail("map record burst count");
                if (span > MAP_PERIOD_CYCLES) fail("map record written over more than a map period");
                if (span > record_cycles_max) record_cycles_max <= span;
                records_timed <= records_timed + 1;
                record_bursts <= 0;
            end
        end
    end

    // ========================================================================
    // Commands
    // ========================================================================

    task automatic pulse_arm();
        @(posedge clk_fe); #0.1 arm = 1'b1;
        @(posedge clk_fe); #0.1 arm = 1'b0;
    endtask

    task automatic pulse_trigger();
        @(posedge clk_fe); #0.1 trigger = 1'b1;
        @(posedge clk_fe); #0.1 trigger = 1'b0;
    endtask

    task automatic request_frame(input int start, input int lines);
        @(posedge clk_mem);
        #0.1 frame_start = 32'(start); frame_lines = 32'(lines); frame_request = 1'b1;
        @(posedge clk_mem); #0.1 frame_request = 1'b0;
    endtask

    task automatic wait_records(input int count);
        automatic int target = records_pushed + count;
        while (records_pushed < target) @(posedge clk_fe);
    endtask

    task automatic wait_samples(input int count);
        automatic logic [31:0] target = sample_index + 32'(count);
        while (sample_index != target) @(posedge clk_fe);
    endtask

    task automatic wait_capture_frame();
        automatic int previous = capture_frames;
        while (capture_frames == previous) @(posedge clk_host);
    endtask

    // Capture pulses seen in clk_mem
    int frames_sent = 0;
    int refusals    = 0;

    always @(posedge clk_mem) begin
        if (capture_frame_sent)    frames_sent <= frames_sent + 1;
        if (capture_frame_refused) refusals    <= refusals + 1;
    end

    task automatic expect_refusal(input string what);
        automatic int previous = refusals;
        // The window is checked when the frame would start, after any
        // waiting map frames.
        for (int i = 0; i < 200000 && refusals == previous; i++) @(posedge clk_mem);
        repeat (4) @(posedge clk_mem);
        if (refusals != previous + 1) fail($sformatf("request %s was not refused", what));
    endtask

    // ========================================================================
    // Results
    // ========================================================================

    task automatic finish_run();
        $display("bus: %0d cycles, %0d data cycles (%.1f %%), demand %0d cycles, efficiency %.1f %%",
                 cycles, data_cycles, 100.0 * data_cycles / cycles, demand_cycles,
                 100.0 * data_cycles / demand_cycles);
        $display("streams: capture write %.2f MB/s, map write %.2f MB/s, frame read %.2f MB/s",
                 words_by[0] * 2.0e3 / (cycles * 10.0), words_by[1] * 2.0e3 / (cycles * 10.0),
                 words_by[2] * 2.0e3 / (cycles * 10.0));
        $display("fifos: capture level max %0d of 1024, map level max %0d of 512, map stalls %0d, lost host words %0d",
                 max_capture_level, max_map_level, map_stalls, lost_host_words);
        $display("video: %0d lines, %0d wait cycles inside frames, %0d map frames, %0d capture frames, %0d refusals",
                 lines_received, wait_cycles, map_frames, capture_frames, refusals);
        $display("maps: %0d written, %0d dropped, %0d discarded; capture drops %0d",
                 map_count, map_dropped, map_discarded, drop_count);
        $display("map records: %0d timed, longest %0d cycles", records_timed, record_cycles_max);
        $display("refresh: %0d, longest gap %0d cycles, mean gap %.1f cycles",
                 memory.refresh_count, memory.max_refresh_gap,
                 1.0 * (memory.cycle - memory.first_refresh) / memory.refresh_count);

        if (drop_count != 0)               fail("capture records dropped");
        if (lost_host_words != 0)          fail("host FIFO overflow");
        if (frames_sent != capture_frames)
            fail($sformatf("%0d capture frames reported sent, %0d received", frames_sent, capture_frames));
        if (wait_cycles != 0)              fail("video port waited for data inside a frame");
        if (map_dropped != 0)              fail("maps dropped");
        if (map_frames != int'(map_count)) fail("map frames sent differ from maps written");
        if (map_frames < 3)                fail("too few map frames");
        if (records_timed != int'(map_count)) fail("map records timed differ from maps written");
        if (1.0 * (memory.cycle - memory.first_refresh) / memory.refresh_count > 781.25)
            fail("mean refresh interval above 7.8125 us");
        errors += memory.errors;
        if (errors == 0) $display("PASS");
        else             $display("FAIL %0d errors", errors);
        $finish;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] full_arm;
    logic [31:0] full_trigger;
    int frames_seen;
    int discarded_before;
    int count_before;
    int v_before;
    int t_before;
    int window;
    bit window_only;

    initial window_only = $test$plusargs("window_only");

    initial begin
        #100 rst_mem = 1'b0; rst_host = 1'b0; rst_bf = 1'b0; rst_fe = 1'b0;
        wait (sdram_initialised);
        $display("%0t: SDRAM initialised", $time);
        maps_enabled = 1'b1;

        // Trigger before any arm is ignored
        wait_samples(1);
        pulse_trigger();
        wait_samples(20);
        if (capture_state != 2'd0 || source_state != 2'd0) fail("trigger before arm changed the state");
        request_frame(0, 1);
        expect_refusal("before any capture");

        // Post-trigger count at its limit, trigger as the second record
        capture_post = 32'd1000000;
        pulse_arm();
        wait_records(1);
        pulse_trigger();
        wait (capture_state == 2'd3);
        $display("%0t: frozen with V %0d, trigger offset %0d, records %0d", $time,
                 capture_valid_count, capture_trigger, capture_records);
        if (capture_valid_count != RING_RECORDS)   fail("V does not saturate at the depth");
        if (capture_trigger != 1)                  fail("trigger offset with post at its limit");
        if (dut.capture.write_record != 0)         fail("write index after a full ring");
        if (trigger_sample != arm_sample + 1)      fail("trigger record is not the second record");

        // Whole window at video rate, with the capture re-armed under it,
        // then a trigger a fifth of the ring after the re-arm and a second
        // trigger during the post-trigger count
        full_arm     = arm_sample;
        full_trigger = trigger_sample;
        frames_seen  = capture_frames;
        measuring    = 1'b1;
        request_frame(0, RING_RECORDS / 5);
        #200000;
        capture_post = 32'd300;
        pulse_arm();
        wait_records(RING_RECORDS / 5);
        pulse_trigger();
        wait_records(50);
        pulse_trigger();
        while (capture_frames == frames_seen) @(posedge clk_host);
        measuring = 1'b0;
        if (capture_header[3] != RING_RECORDS)     fail("header V");
        if (capture_header[4] != 1)                fail("header trigger offset");
        if (capture_header[5] != RING_RECORDS - 1) fail("header post count");
        if (capture_header[6] != full_arm)         fail("header oldest sample");
        if (capture_header[6] + 1 != full_trigger) fail("trigger record not at offset 1");
        $display("%0t: full window frame, %0d lines, first sample %0d", $time, capture_header[2], capture_header[7]);

        // Short peak run ends here, after the frame that meets a drain
        if (window_only) begin
            #2000000;
            finish_run();
        end

        wait (capture_state == 2'd3);
        v_before = int'(capture_valid_count);
        t_before = int'(capture_trigger);
        $display("%0t: frozen with V %0d, trigger offset %0d, records %0d", $time,
                 capture_valid_count, capture_trigger, capture_records);
        if (capture_valid_count != capture_records) fail("window holds records from before the arm");
        if (capture_trigger != capture_valid_count - 300) fail("trigger offset after re-arm");

        window = v_before / 5;
        request_frame(0, window);
        wait_capture_frame();
        if (capture_header[6] != arm_sample)                 fail("oldest record is not the arm record");
        if (capture_header[6] + capture_header[4] != trigger_sample)
            fail("second trigger moved the trigger record");
        $display("%0t: re-armed window of %0d records, arm sample %0d, trigger sample %0d", $time,
                 v_before, arm_sample, trigger_sample);

        // Trigger while frozen is ignored
        pulse_trigger();
        wait_samples(20);
        if (capture_state != 2'd3 || capture_valid_count != v_before || capture_trigger != t_before)
            fail("trigger while frozen changed the window");

        // Requests that end outside the window, or while not frozen
        request_frame(v_before - 4, 1);
        expect_refusal("ending outside the window");
        pulse_arm();
        wait_records(10);
        request_frame(0, 1);
        expect_refusal("while armed");

        // Post-trigger count at its limit on a ring that has wrapped, read
        // across the end of the ring
        capture_post = 32'd1000000;
        wait (capture_state == 2'd1);
        wait_records(RING_RECORDS / 3);
        pulse_trigger();
        wait (capture_state == 2'd3);
        $display("%0t: frozen with V %0d, trigger offset %0d, records %0d, write index %0d", $time,
                 capture_valid_count, capture_trigger, capture_records, dut.capture.write_record);
        if (capture_valid_count != RING_RECORDS) fail("V does not stay at the depth");
        if (capture_trigger != 1)                fail("trigger offset on a wrapped ring");
        request_frame(0, RING_RECORDS / 5);
        wait_capture_frame();
        if (capture_header[6] != arm_sample + capture_records - RING_RECORDS) fail("oldest sample on a wrapped ring");
        if (capture_header[6] + 1 != trigger_sample) fail("trigger record on a wrapped ring");

        // Beamformer reset in mid-map: the partial map is discarded and the
        // next one arrives whole
        while (map_word_ix < MAP_WORDS / 2) @(posedge clk_bf);
        discarded_before = int'(map_discarded);
        count_before     = int'(map_count);
        @(posedge clk_bf); #0.1 rst_bf = 1'b1;
        repeat (10) @(posedge clk_bf); #0.1 rst_bf = 1'b0;
        while (int'(map_count) < count_before + 1) @(posedge clk_mem);
        if (int'(map_discarded) != discarded_before + 1) fail("cut-short map not discarded");
        #2000000;
        finish_run();
    end

    initial begin
        #120000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
