// ============================================================================
// frame_reader.sv   Map and capture frames into the host FIFO
// ============================================================================

module frame_reader #(
    parameter int RING_RECORDS = 258048
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        host_active,
    input  logic [10:0] host_free,
    output logic        host_write,
    output logic [17:0] host_data,

    output logic        request_valid,
    output logic [23:3] request_address,
    input  logic        request_granted,
    input  logic        read_valid,
    input  logic [15:0] read_data,

    input  logic        map_frames_enable,
    input  logic [3:0]  queue_count,
    input  logic [2:0]  queue_head,
    input  logic [15:0] head_words,
    output logic        queue_pop,
    output logic        sending,
    output logic [2:0]  sending_slot,

    input  logic        frame_request,
    input  logic [31:0] frame_start,
    input  logic [31:0] frame_lines,
    input  logic [31:0] frame_arm_index,
    input  logic [31:0] frame_drop_count,

    input  logic        test_mode,
    input  logic        test_frame_request,
    input  logic        test_hold,
    input  logic        test_owner,
    input  logic        test_claim,
    output logic        between_frames,
    output logic        test_frame_refused,

    input  logic [1:0]  capture_state,
    input  logic [17:0] valid_count,
    input  logic [17:0] write_record,
    input  logic [17:0] post_limit,
    input  logic [17:0] trigger_offset,
    input  logic [31:0] records_since_arm,

    input  logic        port_capture_sent,
    output logic        capture_frame_sent,
    output logic        capture_frame_refused,
    output logic        map_frame_sent
);

    localparam logic [17:0] DEPTH       = 18'(RING_RECORDS);
    localparam logic [20:0] RING_BASE   = 21'h008000;
    localparam logic [20:0] RING_LAST   = RING_BASE + 21'(RING_RECORDS * 8 - 1);
    localparam int          LINE_WORDS  = 320;
    localparam int          MAX_LINES   = 3400;
    localparam logic [31:0] CAPTURE_TAG = 32'h43415030;
    localparam logic [31:0] TEST_TAG    = 32'h54535430;
    localparam int          TEST_LINES  = 60;

    // ========================================================================
    // Capture request
    // ========================================================================

    logic        capture_pending;
    logic [31:0] pending_start;
    logic [11:0] pending_lines;
    logic [31:0] pending_arm_index;
    logic [31:0] pending_drop_count;
    logic [11:0] lines_clamped;

    assign lines_clamped = frame_lines == '0            ? 12'd1 :
                           frame_lines > 32'(MAX_LINES) ? 12'(MAX_LINES) :
                           frame_lines[11:0];

    // ========================================================================
    // Frame phases
    // ========================================================================

    typedef enum logic [3:0] {
        FRAME_IDLE, FRAME_CHECK, FRAME_HEADER_READ, FRAME_HEADER_MAKE, FRAME_ZEROS,
        FRAME_DATA_READ, FRAME_PAD, FRAME_DRAIN, FRAME_TEST
    } frame_phase_t;

    frame_phase_t phase;
    logic         capture_frame;
    logic         aborted;
    logic         frame_first;
    logic [8:0]   line_word;
    logic         line_start;
    logic         line_end;
    logic [11:0]  reserved;
    logic [11:0]  reserved_burst;
    logic [11:0]  reserved_word;
    logic [20:0]  data_words;
    logic [17:0]  bursts_left;
    logic         requests_done;
    logic [11:0]  words_in_flight;
    logic         in_flight_none;
    logic [20:0]  read_address;
    logic [31:0]  header_word [1:8];
    logic         header_load;
    logic [3:0]   header_index;
    logic [31:0]  header_value;
    logic         reading;

    assign reading        = phase == FRAME_HEADER_READ || phase == FRAME_DATA_READ;
    assign between_frames = phase == FRAME_IDLE;

    // ========================================================================
    // Test frame
    // ========================================================================

    logic         test_frame;
    logic         test_pending;
    logic [31:0]  test_frames_begun;
    logic [5:0]   test_line;
    logic         walk_line;
    logic         last_line;
    logic [14:0]  prbs_window;
    logic [30:0]  prbs_bits;
    logic [15:0]  walk_word;
    logic [15:0]  test_word;

    // Sixteen steps of x^15 + x^14 + 1 per word, the window holding the
    // next fifteen bits of the sequence
    function automatic logic [30:0] prbs_extend(input logic [14:0] window);
        logic [30:0] bits;
        bits[14:0] = window;
        for (int k = 15; k < 31; k++) bits[k] = bits[k - 14] ^ bits[k - 15];
        return bits;
    endfunction

    assign prbs_bits = prbs_extend(prbs_window);

    // Byte i holds 2^(i mod 8), two bytes to a word
    assign walk_word = line_word[1] ? (line_word[0] ? 16'h8040 : 16'h2010)
                                    : (line_word[0] ? 16'h0804 : 16'h0201);

    assign test_word = walk_line ? walk_word : prbs_bits[15:0];

    // ========================================================================
    // Room in the host FIFO
    // ========================================================================

    // Words granted from SDRAM or queued for a push hold a reservation until
    // they are written or dropped, so the FIFO never overflows.
    logic make_word;
    logic push_read;
    logic drop_word;

    // The burst room flag is a cycle old, so it keeps a second burst spare.
    // The reservation is kept again with each margin added, so the room
    // flags compare registers only.
    logic burst_room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) burst_room <= 1'b0;
        else     burst_room <= {1'b0, host_free} >= reserved_burst;
    end

    assign request_valid   = reading && host_active && !requests_done && burst_room;
    assign request_address = read_address;

    // Data words still to keep, with flags registered beside the count
    logic        word_room;
    logic [20:0] keep_left;
    logic        keep_any;
    logic        keep_last;
    logic        reads_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) word_room <= 1'b0;
        else     word_room <= {1'b0, host_free} >= reserved_word;
    end

    assign make_word = host_active && word_room
                    && (phase == FRAME_HEADER_MAKE || phase == FRAME_ZEROS || phase == FRAME_TEST
                        || (phase == FRAME_PAD && !line_start));

    assign push_read  = read_valid && reading && !aborted && (phase == FRAME_HEADER_READ || keep_any);
    assign drop_word  = read_valid && !push_read;
    assign reads_done = requests_done && in_flight_none;

    // A grant adds 8 and a made word 1, so their sum is a concatenation
    logic [11:0] reserve_step;

    assign reserve_step = 12'({request_granted, 2'b00, make_word})
                        - 12'({host_write && drop_word, host_write ^ drop_word});

    // ========================================================================
    // Frame start
    // ========================================================================

    logic        start_map;
    logic        start_capture;
    logic        start_test;

    // A waiting or running self-test holds back every frame that reads the
    // SDRAM. A test frame reads none and goes once the test has the SDRAM.
    assign start_map     = phase == FRAME_IDLE && host_active && map_frames_enable
                        && queue_count != '0 && !test_hold;
    assign start_capture = phase == FRAME_IDLE && host_active && !start_map && capture_pending
                        && !test_hold;
    assign start_test    = phase == FRAME_IDLE && host_active && !start_map && !start_capture
                        && test_pending && (test_owner || !test_hold);
    assign queue_pop     = start_map;

    // ========================================================================
    // Window check and header values
    // ========================================================================

    // These registers follow the capture status every cycle. A capture frame
    // waits CHECK_CYCLES in FRAME_CHECK, so each value has settled from the
    // status of that cycle before the frame is accepted or refused.
    localparam int CHECK_CYCLES = 4;

    logic [17:0] oldest;
    logic [18:0] first_sum;
    logic [17:0] first_record;
    logic [14:0] five_lines;
    logic [33:0] window_end;
    logic        capture_fits;
    logic [31:0] index_since_arm;
    logic [31:0] oldest_index;
    logic [20:0] line_words;
    logic [17:0] line_bursts;
    logic [2:0]  check_count;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            oldest          <= '0;
            first_sum       <= '0;
            first_record    <= '0;
            five_lines      <= '0;
            window_end      <= '0;
            capture_fits    <= 1'b0;
            index_since_arm <= '0;
            oldest_index    <= '0;
            line_words      <= '0;
            line_bursts     <= '0;
        end else begin
            oldest          <= write_record >= valid_count ? write_record - valid_count
                                                           : write_record + DEPTH - valid_count;
            first_sum       <= 19'(oldest) + 19'(pending_start[17:0]);
            first_record    <= first_sum >= 19'(DEPTH) ? 18'(first_sum - 19'(DEPTH)) : first_sum[17:0];
            five_lines      <= {1'b0, pending_lines, 2'b00} + 15'(pending_lines);
            window_end      <= 34'(pending_start) + 34'(five_lines);
            capture_fits    <= capture_state == 2'd3 && window_end <= 34'(valid_count);
            index_since_arm <= pending_arm_index + records_since_arm;
            oldest_index    <= index_since_arm - 32'(valid_count);
            line_words      <= {1'b0, pending_lines, 8'h00} + {3'b000, pending_lines, 6'h00};
            line_bursts     <= {1'b0, pending_lines, 5'h00} + {3'b000, pending_lines, 3'h0};
        end
    end

    // ========================================================================
    // Word pushes
    // ========================================================================

    logic        push;
    logic        push_last;
    logic [15:0] push_data;

    // Header words 0 and 9 to 15 are constants and are not stored
    assign header_index = line_word[4:1];
    assign header_value = test_frame ? (header_index == 4'd0 ? TEST_TAG
                                      : header_index == 4'd1 ? test_frames_begun
                                      : header_index == 4'd2 ? 32'(TEST_LINES)
                                      : 32'h0000_0000)
                        : header_index == 4'd0 ? CAPTURE_TAG
                        : header_index > 4'd8  ? 32'h0000_0000
                        : header_word[header_index];

    assign push      = make_word || push_read;
    assign push_data = push_read ? read_data
                     : phase == FRAME_HEADER_MAKE ? (line_word[0] ? header_value[31:16] : header_value[15:0])
                     : phase == FRAME_TEST ? test_word
                     : 16'h0000;
    assign push_last = line_end && ((phase == FRAME_ZEROS && data_words == '0 && !test_frame)
                                 || (phase == FRAME_DATA_READ && keep_last)
                                 || (phase == FRAME_TEST && last_line)
                                 ||  phase == FRAME_PAD);

    // ========================================================================
    // Capture header
    // ========================================================================

    // The header is taken in the last cycle of FRAME_CHECK when the window
    // fits. That load reaches some two hundred flip-flops, so its strobe is
    // decided a cycle ahead and driven straight from a register.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) header_load <= 1'b0;
        else     header_load <= phase == FRAME_CHECK && check_count == 3'd1 && host_active
                             && capture_state == 2'd3 && window_end <= 34'(valid_count);
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && header_load != (phase == FRAME_CHECK && check_count == '0 && capture_fits))
            $error("frame_reader: header load strobe out of step with the window check");
    end
`endif

    always_ff @(posedge clk) begin
        if (header_load) begin
            header_word[1] <= pending_start;
            header_word[2] <= 32'(pending_lines);
            header_word[3] <= 32'(valid_count);
            header_word[4] <= 32'(trigger_offset);
            header_word[5] <= 32'(post_limit);
            header_word[6] <= oldest_index;
            header_word[7] <= oldest_index + pending_start;
            header_word[8] <= pending_drop_count;
        end
    end

    // ========================================================================
    // Request ends
    // ========================================================================

    // A capture frame read whole stays open until the video port reports it
    // sent. A host-side clear refuses every such frame, because the port
    // loses what it holds. Refusals raised in one cycle are owed and passed
    // on one a cycle, so each request ends exactly once.
    logic       drain_end;
    logic       check_refused;
    logic       drain_refused;
    logic       request_refused;
    logic       claim_refused;
    logic       port_sent;
    logic [2:0] port_lost;
    logic [3:0] refusals_raised;
    logic [3:0] refusals_owed;
    logic [3:0] refusals_total;
    logic [2:0] frames_at_port;

    assign drain_end       = phase == FRAME_DRAIN && in_flight_none && !request_granted;
    assign check_refused   = phase == FRAME_CHECK && check_count == '0 && !capture_fits;
    assign drain_refused   = drain_end && capture_frame && (aborted || !host_active);
    assign request_refused = frame_request
                          && ((capture_pending && !start_capture) || phase == FRAME_CHECK || test_owner);
    assign claim_refused   = test_claim && capture_pending;
    assign port_sent       = port_capture_sent && frames_at_port != '0;
    assign port_lost       = host_active ? 3'd0 : frames_at_port - 3'(port_sent);

    assign refusals_raised = 4'(check_refused) + 4'(drain_refused) + 4'(request_refused)
                           + 4'(claim_refused) + 4'(port_lost);
    assign refusals_total  = refusals_owed + refusals_raised;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_at_port        <= '0;
            refusals_owed         <= '0;
            capture_frame_sent    <= 1'b0;
            capture_frame_refused <= 1'b0;
        end else begin
            if (!host_active) frames_at_port <= '0;
            else              frames_at_port <= frames_at_port - 3'(port_sent)
                                              + 3'(drain_end && capture_frame && !aborted);
            capture_frame_sent    <= port_sent;
            capture_frame_refused <= refusals_total != '0;
            refusals_owed         <= refusals_total - 4'(refusals_total != '0);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && port_capture_sent && frames_at_port == '0)
            $error("frame_reader: the video port reported a capture frame that was not read");
        if (!rst && host_active && drain_end && capture_frame && !aborted && frames_at_port == 3'd7)
            $error("frame_reader: more than seven capture frames at the video port");
        if (!rst && refusals_total > 4'd7)
            $error("frame_reader: more than seven capture frame refusals owed");
    end
`endif

    // ========================================================================
    // Sequencer
    // ========================================================================

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase                 <= FRAME_IDLE;
            capture_frame         <= 1'b0;
            aborted               <= 1'b0;
            frame_first           <= 1'b0;
            capture_pending       <= 1'b0;
            pending_start         <= '0;
            pending_lines         <= 12'd1;
            pending_arm_index     <= '0;
            pending_drop_count    <= '0;
            line_word             <= '0;
            line_start            <= 1'b1;
            line_end              <= 1'b0;
            reserved              <= '0;
            reserved_burst        <= 12'd16;
            reserved_word         <= 12'd3;
            data_words            <= '0;
            bursts_left           <= '0;
            requests_done         <= 1'b1;
            words_in_flight       <= '0;
            in_flight_none        <= 1'b1;
            read_address          <= '0;
            sending               <= 1'b0;
            sending_slot          <= '0;
            host_write            <= 1'b0;
            host_data             <= '0;
            map_frame_sent        <= 1'b0;
            check_count           <= '0;
            keep_left             <= '0;
            keep_any              <= 1'b0;
            keep_last             <= 1'b0;
            test_frame            <= 1'b0;
            test_pending          <= 1'b0;
            test_frames_begun     <= '0;
            test_line             <= '0;
            walk_line             <= 1'b0;
            last_line             <= 1'b0;
            prbs_window           <= '1;
            test_frame_refused    <= 1'b0;
        end else begin
            map_frame_sent        <= 1'b0;

            // Push register
            host_write <= push;
            if (push) begin
                host_data   <= {push_last || (frame_first && capture_frame), frame_first, push_data};
                frame_first <= 1'b0;
                line_word   <= line_end ? '0 : line_word + 1'b1;
                line_start  <= line_end;
                line_end    <= !line_end && line_word == 9'(LINE_WORDS - 2);
            end

            reserved       <= reserved       + reserve_step;
            reserved_burst <= reserved_burst + reserve_step;
            reserved_word  <= reserved_word  + reserve_step;

            // Burst addresses, a map slot in order or the capture ring with wrap
            if (request_granted) begin
                bursts_left   <= bursts_left - 1'b1;
                requests_done <= bursts_left == 18'd1;
                if (!capture_frame)
                    read_address[11:0] <= read_address[11:0] + 1'b1;
                else if (read_address == RING_LAST)
                    read_address <= RING_BASE;
                else
                    read_address <= read_address + 1'b1;
            end

            // Words granted and not yet returned
            words_in_flight <= words_in_flight + (request_granted ? 12'd8 : 12'd0) - (read_valid ? 12'd1 : 12'd0);
            if (request_granted)  in_flight_none <= 1'b0;
            else if (read_valid)  in_flight_none <= words_in_flight == 12'd1;

            if (phase == FRAME_ZEROS) begin
                keep_left <= data_words;
                keep_any  <= data_words != '0;
                keep_last <= data_words == 21'd1;
            end else if (push_read && phase == FRAME_DATA_READ) begin
                keep_left <= keep_left - 1'b1;
                keep_any  <= keep_left != 21'd1;
                keep_last <= keep_left == 21'd2;
            end

            case (phase)
                FRAME_IDLE: begin
                    aborted     <= 1'b0;
                    frame_first <= 1'b1;
                    line_word   <= '0;
                    line_start  <= 1'b1;
                    line_end    <= 1'b0;

                    // Map frame, header line from the slot then its map words
                    if (start_map) begin
                        sending       <= 1'b1;
                        sending_slot  <= queue_head;
                        capture_frame <= 1'b0;
                        test_frame    <= 1'b0;
                        data_words    <= 21'(head_words);
                        bursts_left   <= 18'd4;
                        requests_done <= 1'b0;
                        read_address  <= {6'b000000, queue_head, 12'h000};
                        phase         <= FRAME_HEADER_READ;
                    end

                    // Capture frame, checked against the window when it starts
                    if (start_capture) begin
                        capture_pending <= 1'b0;
                        capture_frame   <= 1'b1;
                        test_frame      <= 1'b0;
                        check_count     <= 3'(CHECK_CYCLES);
                        phase           <= FRAME_CHECK;
                    end

                    // Test frame, made here from its header and sequences
                    if (start_test) begin
                        test_pending  <= 1'b0;
                        test_frame    <= 1'b1;
                        capture_frame <= 1'b0;
                        data_words    <= '0;
                        test_line     <= 6'd1;
                        walk_line     <= 1'b1;
                        last_line     <= 1'b0;
                        prbs_window   <= '1;
                        phase         <= FRAME_HEADER_MAKE;
                    end
                end

                FRAME_CHECK: begin
                    check_count <= check_count - 1'b1;
                    if (check_count == '0) begin
                        if (!capture_fits) begin
                            phase          <= FRAME_IDLE;
                        end else begin
                            read_address   <= RING_BASE + {first_record, 3'b000};
                            data_words     <= line_words;
                            bursts_left    <= line_bursts;
                            requests_done  <= line_bursts == '0;
                            phase          <= FRAME_HEADER_MAKE;
                        end
                    end
                end

                FRAME_HEADER_READ: if (reads_done) phase <= FRAME_ZEROS;

                FRAME_HEADER_MAKE: if (make_word && line_word == 9'd31) phase <= FRAME_ZEROS;

                FRAME_ZEROS: if (make_word && line_end) begin
                    if (!capture_frame) begin
                        bursts_left   <= 18'((data_words + 21'd7) >> 3);
                        requests_done <= data_words == '0;
                    end
                    if (test_frame)            phase <= FRAME_TEST;
                    else if (data_words == '0) phase <= FRAME_DRAIN;
                    else                       phase <= FRAME_DATA_READ;
                end

                FRAME_TEST: if (make_word) begin
                    if (!walk_line) prbs_window <= prbs_bits[30:16];
                    if (line_end) begin
                        test_line <= test_line + 1'b1;
                        walk_line <= 1'b0;
                        last_line <= test_line == 6'(TEST_LINES - 1);
                        if (last_line) phase <= FRAME_DRAIN;
                    end
                end

                FRAME_DATA_READ: if (reads_done) phase <= FRAME_PAD;

                FRAME_PAD: begin
                    if (line_start)                 phase <= FRAME_DRAIN;
                    else if (make_word && line_end) phase <= FRAME_DRAIN;
                end

                FRAME_DRAIN: if (drain_end) begin
                    phase          <= FRAME_IDLE;
                    sending        <= 1'b0;
                    map_frame_sent <= !aborted && host_active && !capture_frame && !test_frame;
                    if (test_frame) test_frames_begun <= test_frames_begun + 1'b1;
                end

                default: ;
            endcase

            // A host-side clear abandons the frame, and reads in flight
            // drain. A frame already draining goes on to its end, and a
            // capture frame refused by its window check ends there.
            if (!host_active && phase != FRAME_IDLE && !check_refused) begin
                aborted <= 1'b1;
                if (phase != FRAME_DRAIN) phase <= FRAME_DRAIN;
            end

            // One request waits; another while it waits is refused, as is
            // every request once the self-test has taken the SDRAM
            if (frame_request && !request_refused) begin
                capture_pending    <= 1'b1;
                pending_start      <= frame_start;
                pending_lines      <= lines_clamped;
                pending_arm_index  <= frame_arm_index;
                pending_drop_count <= frame_drop_count;
            end

            if (claim_refused) capture_pending <= 1'b0;

            if (test_frame_request) begin
                if (!test_mode || (test_pending && !start_test)) begin
                    test_frame_refused <= 1'b1;
                end else begin
                    test_pending       <= 1'b1;
                    test_frame_refused <= 1'b0;
                end
            end
        end
    end

endmodule
