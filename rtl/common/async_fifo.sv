// ============================================================================
// async_fifo.sv   Dual-clock FIFO with Gray pointers and clear handshake
// ============================================================================

module async_fifo #(
    parameter int WIDTH = 18,
    parameter int DEPTH = 1024
) (
    input  logic                     wr_clk,
    input  logic                     wr_rst,
    input  logic                     wr_en,
    input  logic [WIDTH-1:0]         wr_data,
    output logic                     wr_ready,
    output logic                     wr_active,
    output logic [$clog2(DEPTH):0]   wr_free,

    input  logic                     rd_clk,
    input  logic                     rd_rst,
    input  logic                     rd_en,
    output logic                     rd_valid,
    output logic [WIDTH-1:0]         rd_data,
    output logic                     rd_active,
    output logic [$clog2(DEPTH):0]   rd_level
);

    localparam int ADDR = $clog2(DEPTH);

    typedef logic [ADDR:0] pointer_t;

    function automatic pointer_t to_gray(input pointer_t value);
        return value ^ (value >> 1);
    endfunction

    function automatic pointer_t to_binary(input pointer_t gray);
        pointer_t value;
        value[ADDR] = gray[ADDR];
        for (int i = ADDR - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    // ========================================================================
    // Storage
    // ========================================================================

    logic [WIDTH-1:0] storage [DEPTH];

    // ========================================================================
    // Clear handshake
    // ========================================================================

    // Each side zeroes its own pointer only while the other side is known to
    // ignore it, and returns to work only after it has seen the other
    // pointer arrive as zero. A pointer therefore never jumps under an
    // observer, whatever the relative delay of its bits.
    logic     wr_clearing;
    logic     wr_running;
    logic     rd_requesting;
    logic     rd_acknowledging;
    logic     rd_running;

    logic     wr_clear_sync1,   wr_clear_sync2;
    logic     rd_request_sync1, rd_request_sync2;
    logic     rd_ack_sync1,     rd_ack_sync2;

    pointer_t wr_bin,           wr_gray;
    pointer_t wr_bin_next,      wr_gray_next;
    pointer_t rd_bin,           rd_gray;
    pointer_t rd_bin_next,      rd_gray_next;
    pointer_t wr_gray_sync1,    wr_gray_sync2;
    pointer_t rd_gray_sync1,    rd_gray_sync2;
    pointer_t wr_bin_synced,    rd_bin_synced;

    // ========================================================================
    // Write side
    // ========================================================================

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            rd_request_sync1 <= 1'b0;
            rd_request_sync2 <= 1'b0;
            rd_ack_sync1     <= 1'b0;
            rd_ack_sync2     <= 1'b0;
        end else begin
            rd_request_sync1 <= rd_requesting;
            rd_request_sync2 <= rd_request_sync1;
            rd_ack_sync1     <= rd_acknowledging;
            rd_ack_sync2     <= rd_ack_sync1;
        end
    end

    always_ff @(posedge wr_clk) begin
        rd_gray_sync1 <= rd_gray;
        rd_gray_sync2 <= rd_gray_sync1;
        rd_bin_synced <= to_binary(rd_gray_sync2);
    end

    // Clearing, releasing (both low) and running
    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_clearing <= 1'b1;
            wr_running  <= 1'b0;
        end else if (wr_running) begin
            if (rd_request_sync2) begin
                wr_clearing <= 1'b1;
                wr_running  <= 1'b0;
            end
        end else if (wr_clearing) begin
            if (rd_ack_sync2) wr_clearing <= 1'b0;
        end else if (rd_request_sync2) begin
            wr_clearing <= 1'b1;
        end else if (!rd_ack_sync2 && rd_bin_synced == '0) begin
            wr_running <= 1'b1;
        end
    end

    // Free count and full flag are registered, with both outcomes of a
    // write formed ahead of the write enable from the pointer and its
    // registered successor. They see the read pointer one cycle after its
    // conversion, which only delays freed room.
    logic     wr_write;
    logic     wr_full;
    pointer_t wr_room;
    pointer_t rd_bin_seen;
    pointer_t wr_room_stay,     wr_room_step;

    assign wr_write  = wr_en && wr_ready;
    assign wr_active = wr_running;
    assign wr_ready  = wr_running && !wr_full;
    assign wr_free   = wr_running ? wr_room : '0;

    // Adding DEPTH to a pointer flips its top bit
    assign rd_bin_seen  = rd_bin_synced;
    assign wr_room_stay = (rd_bin_seen ^ pointer_t'(DEPTH)) - wr_bin;
    assign wr_room_step = (rd_bin_seen ^ pointer_t'(DEPTH)) - wr_bin_next;

    always_ff @(posedge wr_clk) begin
        if (wr_clearing && rd_ack_sync2) begin
            wr_bin       <= '0;
            wr_gray      <= '0;
            wr_bin_next  <= pointer_t'(1);
            wr_gray_next <= pointer_t'(1);
            wr_room      <= rd_bin_seen ^ pointer_t'(DEPTH);
            wr_full      <= rd_bin_seen == pointer_t'(DEPTH);
        end else if (wr_write) begin
            wr_bin       <= wr_bin_next;
            wr_gray      <= wr_gray_next;
            wr_bin_next  <= wr_bin_next + 1'b1;
            wr_gray_next <= to_gray(wr_bin_next + 1'b1);
            wr_room      <= wr_room_step;
            wr_full      <= (rd_bin_seen ^ pointer_t'(DEPTH)) == wr_bin_next;
        end else begin
            wr_room      <= wr_room_stay;
            wr_full      <= (rd_bin_seen ^ pointer_t'(DEPTH)) == wr_bin;
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_write) storage[wr_bin[ADDR-1:0]] <= wr_data;
    end

    // ========================================================================
    // Read side
    // ========================================================================

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            wr_clear_sync1 <= 1'b0;
            wr_clear_sync2 <= 1'b0;
        end else begin
            wr_clear_sync1 <= wr_clearing;
            wr_clear_sync2 <= wr_clear_sync1;
        end
    end

    always_ff @(posedge rd_clk) begin
        wr_gray_sync1 <= wr_gray;
        wr_gray_sync2 <= wr_gray_sync1;
        wr_bin_synced <= to_binary(wr_gray_sync2);
    end

    // Requesting, acknowledging and running
    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_requesting    <= 1'b1;
            rd_acknowledging <= 1'b0;
            rd_running       <= 1'b0;
        end else if (rd_acknowledging) begin
            if (!wr_clear_sync2 && wr_gray_sync2 == '0) begin
                rd_acknowledging <= 1'b0;
                rd_running       <= 1'b1;
            end
        end else if (wr_clear_sync2) begin
            rd_requesting    <= 1'b0;
            rd_acknowledging <= 1'b1;
            rd_running       <= 1'b0;
        end
    end

    // The empty flag and stored count are registered in the same way as
    // the write side, so a fetch waits on no subtraction. Written words
    // likewise appear a cycle after their pointer is converted.
    logic     fetch;
    logic     rd_empty;
    pointer_t rd_stored;
    pointer_t wr_bin_seen;
    pointer_t rd_stored_stay,   rd_stored_step;

    // A word passes from the memory output register to a fabric output
    // register before the reader sees it, because the memory clock-to-output
    // delay would otherwise start every path through the reader's decisions.
    // A fetched word leaves the pointers, so up to DEPTH + 2 words are held.
    logic             stage_valid;
    logic             out_valid;
    logic             advance;
    logic [WIDTH-1:0] stage_data;

    assign advance   = stage_valid && (!out_valid || rd_en);
    assign fetch     = rd_running && !rd_empty && (!stage_valid || advance);
    assign rd_active = rd_running;
    assign rd_valid  = rd_running && out_valid;
    assign rd_level  = rd_running ? rd_stored + pointer_t'(stage_valid) + pointer_t'(out_valid) : '0;

    assign wr_bin_seen    = wr_bin_synced;
    assign rd_stored_stay = wr_bin_seen - rd_bin;
    assign rd_stored_step = wr_bin_seen - rd_bin_next;

    always_ff @(posedge rd_clk) begin
        if (rd_acknowledging) begin
            rd_bin       <= '0;
            rd_gray      <= '0;
            rd_bin_next  <= pointer_t'(1);
            rd_gray_next <= pointer_t'(1);
            rd_stored    <= '0;
            rd_empty     <= 1'b1;
        end else if (fetch) begin
            rd_bin       <= rd_bin_next;
            rd_gray      <= rd_gray_next;
            rd_bin_next  <= rd_bin_next + 1'b1;
            rd_gray_next <= to_gray(rd_bin_next + 1'b1);
            rd_stored    <= rd_stored_step;
            rd_empty     <= wr_bin_seen == rd_bin_next;
        end else begin
            rd_stored    <= rd_stored_stay;
            rd_empty     <= wr_bin_seen == rd_bin;
        end
    end

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            stage_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else if (!rd_running) begin
            stage_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            if (fetch)        stage_valid <= 1'b1;
            else if (advance) stage_valid <= 1'b0;

            if (advance)      out_valid   <= 1'b1;
            else if (rd_en)   out_valid   <= 1'b0;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (fetch) stage_data <= storage[rd_bin[ADDR-1:0]];
    end

    always_ff @(posedge rd_clk) begin
        if (advance) rd_data <= stage_data;
    end

endmodule
