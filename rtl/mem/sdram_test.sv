// ============================================================================
// sdram_test.sv   SDRAM self-test of data, address and array
// ============================================================================

module sdram_test (
    input  logic         clk,
    input  logic         rst,

    input  logic         test_mode,
    input  logic         start,
    input  logic [2:0]   stride,
    input  logic         frame_refused,

    input  logic         initialised,
    input  logic         writer_idle,
    input  logic         reader_idle,
    input  logic         capture_idle,
    output logic         hold,
    output logic         claim,
    output logic         owner,

    output logic         request_valid,
    output logic         request_write,
    output logic [23:3]  request_address,
    output logic         request_precharge,
    input  logic         request_granted,

    input  logic [2:0]   write_index,
    output logic [15:0]  write_word,
    input  logic         write_done,

    input  logic         read_valid,
    input  logic [15:0]  read_data,

    output logic [138:0] results
);

    localparam logic [1:0] STATE_NONE    = 2'd0;
    localparam logic [1:0] STATE_WAITING = 2'd1;
    localparam logic [1:0] STATE_RUNNING = 2'd2;
    localparam logic [1:0] STATE_DONE    = 2'd3;

    // ========================================================================
    // Burst order and test words
    // ========================================================================

    // Phase 1 names each burst by its line i, the base burst being i = 0.
    // Phase 0 carries its burst number in the same field.
    function automatic logic [4:0] line_of(input logic [1:0] test_phase, input logic [1:0] data_burst,
                                           input logic round_two, input logic read_pass,
                                           input logic [4:0] index);
        if (test_phase == 2'd0)  return {3'd0, data_burst};
        else if (read_pass)      return index == 5'd0 ? 5'd0 : index + 5'd2;
        else if (index == 5'd21) return 5'd0;
        else if (round_two)      return 5'd23 - index;
        else                     return index + 5'd3;
    endfunction

    function automatic logic [23:3] address_of(input logic [1:0] test_phase, input logic [4:0] line,
                                               input logic [20:0] index, input logic [2:0] shift);
        case (test_phase)
            2'd0:    return 21'd0;
            2'd1:    return line == 5'd0 ? 21'd0 : 21'd1 << (line - 5'd3);
            default: return index << shift;
        endcase
    endfunction

    // Word j of a burst is its base word XOR j, or in phase 0 its base word
    // XOR a one-hot of 8 b + j for burst b. The base is worked out once per
    // burst to keep the path to the DQ outputs short.
    function automatic logic [15:0] base_of(input logic [1:0] test_phase, input logic round_two,
                                            input logic [23:3] address, input logic [4:0] line);
        logic [15:0] pattern;
        pattern = {address[15:3], 3'b000} ^ address[23:8];
        case (test_phase)
            2'd0:    return {16{line[1]}};
            2'd1:    return (round_two ? 16'h5000 : 16'hA000) | {7'd0, line, 4'd0};
            2'd2:    return pattern;
            default: return ~pattern;
        endcase
    endfunction

    function automatic logic [15:0] word_of(input logic [1:0] test_phase, input logic [15:0] base,
                                            input logic burst_bit, input logic [2:0] word);
        return base ^ (test_phase == 2'd0 ? 16'd1 << {burst_bit, word} : {13'd0, word});
    endfunction

    // ========================================================================
    // Test state
    // ========================================================================

    logic [1:0]   state;
    logic [1:0]   phase;
    logic         second_round;
    logic [1:0]   data_burst;
    logic         reading;
    logic         stopping;
    logic [2:0]   stride_taken;

    logic         data_failed;
    logic         address_failed;
    logic         array_failed;
    logic         passed;
    logic         aborted;
    logic         start_refused;
    logic [23:0]  fail_address;
    logic [1:0]   fail_phase;
    logic         differed;
    logic [15:0]  fail_expected;
    logic [15:0]  fail_read;
    logic [15:0]  data_lines;
    logic [23:3]  address_lines;
    logic [31:0]  errors;

    assign results = {errors, address_lines, data_lines, fail_read, fail_expected, differed,
                      fail_phase, fail_address, frame_refused, start_refused, aborted, passed,
                      array_failed, address_failed, data_failed, phase, state};

    // ========================================================================
    // Requests
    // ========================================================================

    logic [20:0]  step;
    logic [20:0]  step_last;
    logic         step_moved;
    logic         settled;
    logic         requests_done;
    logic [4:0]   request_line;
    logic [15:0]  request_base;
    logic [1:0]   last_bank;
    logic         bank_known;
    logic [4:0]   next_line;
    logic [23:3]  next_address;
    logic         may_request;

    // Bursts granted and not yet written or read back, in order
    logic [23:3]  queue_address [4];
    logic [4:0]   queue_line    [4];
    logic [15:0]  queue_base    [4];
    logic [1:0]   queue_head;
    logic [1:0]   queue_tail;
    logic [1:0]   queued;
    logic         queue_pop;
    logic [23:3]  head_address;
    logic [4:0]   head_line;
    logic [15:0]  head_base;

    assign head_address = queue_address[queue_head];
    assign head_line    = queue_line[queue_head];
    assign head_base    = queue_base[queue_head];

    // The line of the next burst is registered, so a request waits one
    // cycle after each step for it to settle.
    assign next_address = address_of(phase, next_line, step, stride_taken);
    assign may_request  = owner && !stopping && !requests_done && !request_valid && queued != 2'd3
                       && settled;

    assign request_write = !reading;
    assign write_word    = word_of(phase, head_base, head_line[0], write_index);

    always_ff @(posedge clk) begin
        if (request_granted) begin
            queue_address[queue_tail] <= request_address;
            queue_line[queue_tail]    <= request_line;
            queue_base[queue_tail]    <= request_base;
        end
    end

    // ========================================================================
    // Read-back comparison
    // ========================================================================

    logic [2:0]   read_word;
    logic         check_valid;
    logic [15:0]  check_expected;
    logic [15:0]  check_read;
    logic [23:0]  check_address;
    logic [4:0]   check_line;
    logic         compare_valid;
    logic [15:0]  compare_diff;
    logic [15:0]  compare_expected;
    logic [15:0]  compare_read;
    logic [23:0]  compare_address;
    logic [4:0]   compare_line;
    logic         compare_fails;

    assign queue_pop     = reading ? read_valid && read_word == 3'd7 : write_done;
    assign compare_fails = compare_valid && compare_diff != '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_word        <= '0;
            check_valid      <= 1'b0;
            check_expected   <= '0;
            check_read       <= '0;
            check_address    <= '0;
            check_line       <= '0;
            compare_valid    <= 1'b0;
            compare_diff     <= '0;
            compare_expected <= '0;
            compare_read     <= '0;
            compare_address  <= '0;
            compare_line     <= '0;
        end else begin
            if (read_valid) read_word <= read_word + 1'b1;

            check_valid      <= read_valid;
            check_expected   <= word_of(phase, head_base, head_line[0], read_word);
            check_read       <= read_data;
            check_address    <= {head_address, read_word};
            check_line       <= head_line;

            compare_valid    <= check_valid;
            compare_diff     <= check_read ^ check_expected;
            compare_expected <= check_expected;
            compare_read     <= check_read;
            compare_address  <= check_address;
            compare_line     <= check_line;
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic drained;
    logic pass_end;
    logic last_pass;
    logic ready;

    assign drained    = queued == '0 && !request_valid && !check_valid && !compare_valid;
    assign step_moved = request_granted || pass_end || start;
    assign pass_end   = owner && !stopping && requests_done && drained;
    assign last_pass  = phase == 2'd3 && reading;
    assign ready      = initialised && writer_idle && reader_idle && capture_idle;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= STATE_NONE;
            hold              <= 1'b0;
            owner             <= 1'b0;
            claim             <= 1'b0;
            phase             <= '0;
            second_round      <= 1'b0;
            data_burst        <= '0;
            reading           <= 1'b0;
            stopping          <= 1'b0;
            stride_taken      <= '0;
            data_failed       <= 1'b0;
            address_failed    <= 1'b0;
            array_failed      <= 1'b0;
            passed            <= 1'b0;
            aborted           <= 1'b0;
            start_refused     <= 1'b0;
            fail_address      <= '0;
            fail_phase        <= '0;
            differed          <= 1'b0;
            fail_expected     <= '0;
            fail_read         <= '0;
            data_lines        <= '0;
            address_lines     <= '0;
            errors            <= '0;
            step              <= '0;
            step_last         <= '0;
            settled           <= 1'b0;
            next_line         <= '0;
            requests_done     <= 1'b0;
            request_valid     <= 1'b0;
            request_address   <= '0;
            request_line      <= '0;
            request_base      <= '0;
            request_precharge <= 1'b0;
            last_bank         <= '0;
            bank_known        <= 1'b0;
            queue_head        <= '0;
            queue_tail        <= '0;
            queued            <= '0;
        end else begin
            claim <= 1'b0;

            // Pass length in bursts, less one
            case (phase)
                2'd0:    step_last <= 21'd0;
                2'd1:    step_last <= 21'd21;
                default: step_last <= 21'h1FFFFF >> stride_taken;
            endcase

            settled      <= !step_moved;
            next_line    <= line_of(phase, data_burst, second_round, reading, step[4:0]);
            request_base <= base_of(phase, second_round, request_address, request_line);

            // Request, held until its grant
            if (request_granted) begin
                request_valid <= 1'b0;
                step          <= step + 1'b1;
                requests_done <= step == step_last;
                last_bank     <= request_address[23:22];
                bank_known    <= 1'b1;
            end else if (may_request) begin
                request_valid     <= 1'b1;
                request_address   <= next_address;
                request_line      <= next_line;
                request_precharge <= !bank_known || next_address[23:22] != last_bank;
            end

            // Queue of bursts in flight
            if (request_granted) queue_tail <= queue_tail + 1'b1;
            if (queue_pop)       queue_head <= queue_head + 1'b1;
            queued <= queued + {1'b0, request_granted} - {1'b0, queue_pop};

            // Results of each differing word
            if (compare_fails) begin
                errors <= errors == '1 ? errors : errors + 1'b1;
                case (phase)
                    2'd0: begin
                        data_failed <= 1'b1;
                        data_lines  <= data_lines | compare_diff;
                    end
                    2'd1: begin
                        address_failed <= 1'b1;
                        for (int i = 3; i < 24; i++)
                            if (compare_line == 5'(i)) address_lines[i] <= 1'b1;
                    end
                    default: array_failed <= 1'b1;
                endcase
                if (!differed) begin
                    differed      <= 1'b1;
                    fail_address  <= compare_address;
                    fail_phase    <= phase;
                    fail_expected <= compare_expected;
                    fail_read     <= compare_read;
                end
            end

            // Next pass once the last one has drained: writes then reads of
            // each phase, phase 0 once per burst and phase 1 twice
            if (pass_end) begin
                step          <= '0;
                requests_done <= 1'b0;
                reading       <= !reading;
                if (reading) begin
                    if (phase == 2'd0 && data_burst != 2'd3) begin
                        data_burst <= data_burst + 1'b1;
                    end else if (phase == 2'd1 && !second_round) begin
                        second_round <= 1'b1;
                    end else if (!last_pass) begin
                        phase        <= phase + 1'b1;
                        second_round <= 1'b0;
                    end
                end
            end

            case (state)
                STATE_WAITING: begin
                    if (!test_mode) begin
                        state   <= STATE_DONE;
                        hold    <= 1'b0;
                        aborted <= 1'b1;
                    end else if (ready) begin
                        state <= STATE_RUNNING;
                        owner <= 1'b1;
                        claim <= 1'b1;
                    end
                end

                STATE_RUNNING: begin
                    if (!test_mode) stopping <= 1'b1;
                    if ((stopping && drained) || (pass_end && last_pass)) begin
                        state   <= STATE_DONE;
                        hold    <= 1'b0;
                        owner   <= 1'b0;
                        aborted <= stopping;
                        passed  <= !stopping && !data_failed && !address_failed && !array_failed;
                    end
                end

                default: ;
            endcase

            // Start command, refused in place while a test waits or runs
            if (start) begin
                if (!test_mode || state == STATE_WAITING || state == STATE_RUNNING) begin
                    start_refused <= 1'b1;
                end else begin
                    state          <= STATE_WAITING;
                    hold           <= 1'b1;
                    phase          <= '0;
                    second_round   <= 1'b0;
                    data_burst     <= '0;
                    reading        <= 1'b0;
                    stopping       <= 1'b0;
                    stride_taken   <= stride;
                    data_failed    <= 1'b0;
                    address_failed <= 1'b0;
                    array_failed   <= 1'b0;
                    passed         <= 1'b0;
                    aborted        <= 1'b0;
                    start_refused  <= 1'b0;
                    fail_address   <= '0;
                    fail_phase     <= '0;
                    differed       <= 1'b0;
                    fail_expected  <= '0;
                    fail_read      <= '0;
                    data_lines     <= '0;
                    address_lines  <= '0;
                    errors         <= '0;
                    step           <= '0;
                    requests_done  <= 1'b0;
                    bank_known     <= 1'b0;
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && queue_pop && queued == '0)
            $error("sdram_test: burst completed with none in flight");
        if (!rst && request_granted && !request_valid)
            $error("sdram_test: grant without a request");
        if (!rst && (read_valid || write_done) && !owner)
            $error("sdram_test: data phase outside the test");
    end
`endif

endmodule
