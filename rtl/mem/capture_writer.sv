// ============================================================================
// capture_writer.sv   Capture ring writer, arm, post-trigger and freeze
// ============================================================================

module capture_writer #(
    parameter int RING_RECORDS = 258048
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        fifo_valid,
    input  logic [17:0] fifo_data,
    input  logic        fifo_active,
    output logic        fifo_read,

    input  logic [31:0] capture_post,
    input  logic        test_mode,
    input  logic        test_claim,

    output logic        request_valid,
    output logic [23:3] request_address,
    input  logic        request_granted,

    input  logic [2:0]  write_index,
    output logic [15:0] write_word,
    input  logic        write_done,

    output logic [1:0]  state,
    output logic        bursts_idle,
    output logic [17:0] valid_count,
    output logic [17:0] write_record,
    output logic [17:0] post_limit,
    output logic [17:0] trigger_offset,
    output logic [31:0] records_since_arm
);

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_ARMED  = 2'd1;
    localparam logic [1:0] STATE_POST   = 2'd2;
    localparam logic [1:0] STATE_FROZEN = 2'd3;

    localparam logic [17:0] DEPTH    = 18'(RING_RECORDS);
    localparam logic [20:0] RING_BASE = 21'h008000;

    // ========================================================================
    // Burst buffers
    // ========================================================================

    // Two buffers alternate, so one record burst fills while the previous
    // one waits for the bus. Bursts are granted and written in order.
    // Both sit in one distributed RAM of sixteen words, so the write enable
    // reaches four RAM cells rather than 256 flip-flops.
    logic [15:0] buffer [16];
    logic        buffer_write;
    logic        buffer_full    [2];
    logic        buffer_granted [2];
    logic        buffer_last    [2];
    logic [20:0] buffer_address [2];
    logic        fill_select;
    logic        request_select;
    logic        drain_select;

    assign request_valid   = buffer_full[request_select] && !buffer_granted[request_select];
    assign request_address = buffer_address[request_select];
    assign write_word      = buffer[{drain_select, write_index}];

    // ========================================================================
    // Record intake
    // ========================================================================

    logic [5:0]  word_count;
    logic        record_start;
    logic        record_keep;
    logic        idle_buffers;
    logic        start_word;
    logic        misplaced_start;
    logic        keep_word;
    logic        abandon;
    logic [17:0] post_written;
    logic [17:0] post_left;

    // record_start holds word_count == 0 in a register of its own, so no
    // count compare comes ahead of the FIFO read.
    assign idle_buffers    = !buffer_full[0] && !buffer_full[1];
    assign bursts_idle     = idle_buffers;
    assign start_word      = fifo_data[17:16] != 2'b00;
    assign misplaced_start = !record_start && start_word;

    always_comb begin
        fifo_read = 1'b0;
        if (fifo_valid && fifo_active && !misplaced_start) begin
            if (record_start)
                fifo_read = !start_word || idle_buffers;
            else
                fifo_read = !record_keep || !buffer_full[fill_select];
        end
    end

    assign keep_word    = !test_mode && (record_start ? fifo_data[17:16] == 2'b10
                                                        || ((state == STATE_ARMED || state == STATE_POST) && start_word)
                                                      : record_keep);
    assign buffer_write = fifo_read && keep_word;

    // A record start in mid-record, or a cleared FIFO, abandons the partial
    // record. Test mode does too, because the source stops pushing records
    // and the one in progress may never complete.
    assign abandon = (misplaced_start && fifo_valid) || (!fifo_active && !record_start)
                  || (test_mode && record_keep && !record_start);

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && record_start != (word_count == '0))
            $error("capture_writer: record_start out of step with the word count");
    end
`endif

    // Words of a kept record arrive in order, so the low count bits place
    // each word of a burst.
    always_ff @(posedge clk) begin
        if (buffer_write) buffer[{fill_select, word_count[2:0]}] <= fifo_data[15:0];
    end

    // The post-trigger setting comes from clk_fe and is quasi-static, so it
    // is limited one cycle ahead of its use.
    logic [17:0] post_clamped;
    logic [17:0] post_clamped_less;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            post_clamped      <= 18'd1;
            post_clamped_less <= '0;
        end else if (capture_post == '0) begin
            post_clamped      <= 18'd1;
            post_clamped_less <= '0;
        end else if (capture_post >= 32'(RING_RECORDS)) begin
            post_clamped      <= DEPTH - 18'd1;
            post_clamped_less <= DEPTH - 18'd2;
        end else begin
            post_clamped      <= capture_post[17:0];
            post_clamped_less <= capture_post[17:0] - 18'd1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= STATE_IDLE;
            valid_count       <= '0;
            write_record      <= '0;
            post_limit        <= 18'd1;
            post_written      <= '0;
            post_left         <= '0;
            records_since_arm <= '0;
            word_count        <= '0;
            record_start      <= 1'b1;
            record_keep       <= 1'b0;
            for (int i = 0; i < 2; i++) buffer_full[i] <= 1'b0;
            for (int i = 0; i < 2; i++) buffer_granted[i] <= 1'b0;
            for (int i = 0; i < 2; i++) buffer_last[i] <= 1'b0;
            for (int i = 0; i < 2; i++) buffer_address[i] <= '0;
            fill_select       <= 1'b0;
            request_select    <= 1'b0;
            drain_select      <= 1'b0;
        end else begin
            // Words into the fill buffer
            if (fifo_read) begin
                word_count   <= word_count + 1'b1;
                record_start <= word_count == 6'd63;

                if (record_start) begin
                    if (!start_word) begin
                        word_count   <= '0;
                        record_start <= 1'b1;
                    end else begin
                        case (fifo_data[17:16])
                            2'b10: begin
                                state             <= STATE_ARMED;
                                valid_count       <= '0;
                                write_record      <= '0;
                                records_since_arm <= '0;
                                post_written      <= '0;
                                record_keep       <= 1'b1;
                            end
                            2'b11: begin
                                record_keep <= state == STATE_ARMED || state == STATE_POST;
                                if (state == STATE_ARMED) begin
                                    state        <= STATE_POST;
                                    post_written <= '0;
                                    post_limit   <= post_clamped;
                                    post_left    <= post_clamped_less;
                                end
                            end
                            default: record_keep <= state == STATE_ARMED || state == STATE_POST;
                        endcase
                    end
                end

                if (keep_word && word_count[2:0] == 3'd7) begin
                    buffer_full[fill_select]    <= 1'b1;
                    buffer_last[fill_select]    <= word_count == 6'd63;
                    buffer_address[fill_select] <= RING_BASE + {write_record, word_count[5:3]};
                    fill_select                 <= !fill_select;
                end
            end

            // The slot of an abandoned record may already be partly
            // overwritten, so a full ring gives up its oldest record.
            if (abandon) begin
                word_count   <= '0;
                record_start <= 1'b1;
                record_keep  <= 1'b0;
                if (record_keep && valid_count == DEPTH) valid_count <= DEPTH - 1'b1;
            end

            if (!fifo_active && (state == STATE_ARMED || state == STATE_POST))
                state <= STATE_IDLE;

            // Bus grant and write completion
            if (request_granted) begin
                buffer_granted[request_select] <= 1'b1;
                request_select                 <= !request_select;
            end

            if (write_done) begin
                buffer_full[drain_select]    <= 1'b0;
                buffer_granted[drain_select] <= 1'b0;
                drain_select                 <= !drain_select;

                if (buffer_last[drain_select]) begin
                    write_record      <= write_record == DEPTH - 1'b1 ? '0 : write_record + 1'b1;
                    valid_count       <= valid_count == DEPTH ? DEPTH : valid_count + 1'b1;
                    records_since_arm <= records_since_arm + 1'b1;
                    if (state == STATE_POST) begin
                        post_written <= post_written + 1'b1;
                        post_left    <= post_left - 1'b1;
                        if (post_left == '0) state <= STATE_FROZEN;
                    end
                end
            end

            // Test mode stops an armed capture at once, while a frozen window
            // stays for offload until the self-test overwrites the ring
            if (test_mode && (state == STATE_ARMED || state == STATE_POST))
                state <= STATE_IDLE;

            if (test_claim) begin
                state       <= STATE_IDLE;
                valid_count <= '0;
            end
        end
    end

    assign trigger_offset = (state == STATE_POST || state == STATE_FROZEN)
                          ? valid_count - post_written : '0;

endmodule
