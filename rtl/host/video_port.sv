// ============================================================================
// video_port.sv   Line-buffered frame sender for the video port
// ============================================================================

module video_port (
    input  logic        clk_host,
    input  logic        rst_host,

    input  logic        rd_valid,
    input  logic [17:0] rd_data,
    output logic        rd_en,
    input  logic        fifo_flush,

    input  logic        clk_fe,
    input  logic        rst_reg,
    input  logic [7:0]  line_blank,
    input  logic [15:0] frame_blank,

    output logic [7:0]  vid_d,
    output logic        vid_fv,
    output logic        vid_lv,

    output logic        frame_sent,
    output logic        frame_cut,
    output logic        capture_sent
);

    localparam int LINE_WORDS = 320;
    localparam int LINE_BYTES = 2 * LINE_WORDS;

    // ========================================================================
    // Blanking registers from clk_fe
    // ========================================================================

    // The pair is sent again whenever the crossing is idle, so the copy in
    // clk_host follows every register write and recovers after any reset.
    logic [23:0] blanking;

    // The handshake outputs are not needed when every word is a full copy.
    /* verilator lint_off PINCONNECTEMPTY */

    cdc_bus #(.WIDTH(24), .RESET_VALUE({8'd32, 16'd256})) blanking_crossing (
        .src_clk   (clk_fe),
        .src_rst   (rst_reg),
        .src_valid (1'b1),
        .src_data  ({line_blank, frame_blank}),
        .src_ready (),
        .dst_clk   (clk_host),
        .dst_rst   (rst_host),
        .dst_valid (),
        .dst_data  (blanking)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Line buffer
    // ========================================================================

    // Two halves of one EBR. The fill side owns a half until it is marked
    // ready and the send side owns it until the line has left.
    logic [15:0] line_ram [1024];
    logic        ram_write;
    logic [9:0]  ram_write_address;
    logic [15:0] ram_write_data;
    logic [9:0]  ram_read_address;
    logic [15:0] ram_read_data;

    always_ff @(posedge clk_host) begin
        if (ram_write) begin
            line_ram[ram_write_address] <= ram_write_data;
        end
        ram_read_data <= line_ram[ram_read_address];
    end

    logic [1:0] half_ready;
    logic [8:0] half_count   [2];
    logic [1:0] half_last;
    logic [1:0] half_cut;
    logic [1:0] half_capture;
    logic [1:0] half_release;

    // ========================================================================
    // Fill from the host FIFO
    // ========================================================================

    logic       fill_half;
    logic [8:0] fill_count;
    logic       in_frame;
    logic       cut_pending;
    logic       fill_capture;
    logic       word_first;
    logic       word_last;
    logic       word_capture;
    logic       fill_free;
    logic       take_word;
    logic       store_word;
    logic       close_line;

    // Both marks set, which no line end can carry, flag the first word of a
    // capture frame
    assign word_first   = rd_data[16];
    assign word_last    = rd_data[17] && !rd_data[16];
    assign word_capture = rd_data[17] && rd_data[16];
    assign fill_free    = !half_ready[fill_half];

    // A first word inside a frame is left in the FIFO. It ends the frame
    // that was cut short and starts the next one once the cut is marked.
    always_comb begin
        take_word  = 1'b0;
        store_word = 1'b0;
        if (!fifo_flush && !cut_pending && fill_free && rd_valid) begin
            if (!in_frame) begin
                take_word  = 1'b1;
                store_word = word_first;
            end else if (!word_first) begin
                take_word  = 1'b1;
                store_word = 1'b1;
            end
        end
    end

    assign close_line = store_word && (word_last || fill_count == 9'(LINE_WORDS - 1));

    assign rd_en             = take_word;
    assign ram_write         = store_word;
    assign ram_write_address = {fill_half, fill_count};
    assign ram_write_data    = rd_data[15:0];

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            fill_half     <= 1'b0;
            fill_count    <= '0;
            in_frame      <= 1'b0;
            cut_pending   <= 1'b0;
            fill_capture  <= 1'b0;
            half_ready    <= '0;
            half_count[0] <= '0;
            half_count[1] <= '0;
            half_last     <= '0;
            half_cut      <= '0;
            half_capture  <= '0;
        end else begin
            half_ready <= half_ready & ~half_release;

            // End marker for a cut frame
            if (cut_pending && fill_free) begin
                half_ready[fill_half]   <= 1'b1;
                half_count[fill_half]   <= '0;
                half_last[fill_half]    <= 1'b1;
                half_cut[fill_half]     <= 1'b1;
                half_capture[fill_half] <= 1'b0;
                fill_half               <= !fill_half;
                cut_pending             <= 1'b0;

            // Flush or a first word inside a frame
            end else if (fifo_flush || (rd_valid && in_frame && word_first && !cut_pending)) begin
                fill_count  <= '0;
                in_frame    <= 1'b0;
                cut_pending <= cut_pending || in_frame;

            // Words of a frame
            end else if (store_word) begin
                in_frame <= 1'b1;
                if (!in_frame) fill_capture <= word_capture;
                if (close_line) begin
                    half_ready[fill_half]   <= 1'b1;
                    half_count[fill_half]   <= fill_count + 9'd1;
                    half_last[fill_half]    <= word_last;
                    half_cut[fill_half]     <= 1'b0;
                    half_capture[fill_half] <= in_frame ? fill_capture : word_capture;
                    fill_half               <= !fill_half;
                    fill_count              <= '0;
                    in_frame                <= !word_last;
                end else begin
                    fill_count <= fill_count + 9'd1;
                end
            end

            // A memory-side clear refuses every open capture frame request,
            // so no frame held here at that time is reported sent
            if (fifo_flush) begin
                fill_capture <= 1'b0;
                half_capture <= '0;
            end
        end
    end

    // ========================================================================
    // Send timing
    // ========================================================================

    typedef enum logic [2:0] {
        SEND_IDLE,
        SEND_LEAD,
        SEND_LINE,
        SEND_GAP,
        SEND_LAG
    } send_state_t;

    send_state_t send_state;
    logic        send_half;
    logic [9:0]  byte_index;
    logic [15:0] blank_count;
    logic [7:0]  blank_target;
    logic        line_blank_done;
    logic        frame_blank_done;
    logic        next_ready;
    logic        next_cut;

    assign next_ready       = half_ready[send_half];
    assign next_cut         = half_cut[send_half];
    assign line_blank_done  = (17'(blank_count) + 17'd1 >= 17'(blank_target));
    assign frame_blank_done = (17'(blank_count) + 17'd1 >= 17'(blanking[15:0]));

    // blank_count holds the cycles already spent with LV low, or FV low in
    // idle, so an interval ends exactly when it reaches its target. The line
    // blank is taken at the start of each interval and the frame blank is
    // compared live, because its interval can begin before a reset ends.
    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            send_state    <= SEND_IDLE;
            send_half     <= 1'b0;
            byte_index    <= '0;
            blank_count   <= '0;
            blank_target  <= 8'd32;
            half_release  <= '0;
            frame_sent    <= 1'b0;
            frame_cut     <= 1'b0;
            capture_sent  <= 1'b0;
        end else begin
            half_release <= '0;
            frame_sent   <= 1'b0;
            frame_cut    <= 1'b0;
            capture_sent <= 1'b0;
            if (blank_count != 16'hFFFF) begin
                blank_count <= blank_count + 16'd1;
            end

            case (send_state)
                SEND_IDLE: begin
                    if (next_ready && next_cut) begin
                        half_release[send_half] <= 1'b1;
                        send_half               <= !send_half;
                        frame_cut               <= 1'b1;
                    end else if (next_ready && frame_blank_done) begin
                        send_state   <= SEND_LEAD;
                        blank_count  <= '0;
                        blank_target <= blanking[23:16];
                    end
                end

                // The line blank before a cut marker already spans the L
                // cycles from the last LV fall, so FV falls at once
                SEND_LEAD, SEND_GAP: begin
                    if (line_blank_done) begin
                        if (next_ready && next_cut) begin
                            half_release[send_half] <= 1'b1;
                            send_half               <= !send_half;
                            frame_cut               <= 1'b1;
                            send_state              <= SEND_IDLE;
                            blank_count             <= '0;
                        end else if (next_ready) begin
                            send_state <= SEND_LINE;
                            byte_index <= '0;
                        end
                    end
                end

                SEND_LINE: begin
                    byte_index <= byte_index + 10'd1;
                    if (byte_index == 10'(LINE_BYTES - 1)) begin
                        half_release[send_half] <= 1'b1;
                        send_half               <= !send_half;
                        blank_count             <= '0;
                        blank_target            <= blanking[23:16];
                        if (half_last[send_half]) begin
                            send_state   <= SEND_LAG;
                            frame_sent   <= 1'b1;
                            capture_sent <= half_capture[send_half];
                        end else begin
                            send_state <= SEND_GAP;
                        end
                    end
                end

                SEND_LAG: begin
                    if (line_blank_done) begin
                        send_state  <= SEND_IDLE;
                        blank_count <= '0;
                    end
                end

                default: send_state <= SEND_IDLE;
            endcase
        end
    end

    // ========================================================================
    // Output pipeline
    // ========================================================================

    // Stage one reads the word, stage two picks the byte, low byte first.
    // Bytes past the end of a short last line are sent as zero.
    logic       line_s1;
    logic       frame_s1;
    logic       high_byte_s1;
    logic       pad_s1;

    assign ram_read_address = {send_half, byte_index[9:1]};

    always_ff @(posedge clk_host or posedge rst_host) begin
        if (rst_host) begin
            line_s1      <= 1'b0;
            frame_s1     <= 1'b0;
            high_byte_s1 <= 1'b0;
            pad_s1       <= 1'b0;
            vid_d        <= '0;
            vid_fv       <= 1'b0;
            vid_lv       <= 1'b0;
        end else begin
            line_s1      <= (send_state == SEND_LINE);
            frame_s1     <= (send_state != SEND_IDLE);
            high_byte_s1 <= byte_index[0];
            pad_s1       <= (byte_index[9:1] >= half_count[send_half]);

            vid_fv <= frame_s1;
            vid_lv <= line_s1;
            if (line_s1 && !pad_s1) begin
                vid_d <= high_byte_s1 ? ram_read_data[15:8] : ram_read_data[7:0];
            end else begin
                vid_d <= 8'h00;
            end
        end
    end

endmodule
