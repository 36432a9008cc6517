// ============================================================================
// map_writer.sv   Map record writer into eight SDRAM slots
// ============================================================================

module map_writer (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_count,

    input  logic        fifo_valid,
    input  logic [33:0] fifo_data,
    input  logic        fifo_active,
    output logic        fifo_read,

    output logic        request_valid,
    output logic [23:3] request_address,
    input  logic        request_granted,

    input  logic [2:0]  write_index,
    output logic [15:0] write_word,
    input  logic        write_done,

    output logic [3:0]  queue_count,
    output logic [2:0]  queue_head,
    output logic [15:0] head_words,
    input  logic        queue_pop,
    input  logic        sending,
    input  logic [2:0]  sending_slot,

    input  logic        test_hold,
    input  logic        test_claim,
    output logic        between_records,

    output logic        map_ready,
    output logic [31:0] map_count,
    output logic [31:0] map_dropped,
    output logic [31:0] map_discarded
);

    // ========================================================================
    // Ready queue
    // ========================================================================

    // Unsent ready slots in the order their maps completed. A slot leaves
    // the queue when it is sent or when a newer map starts to overwrite it.
    logic [2:0]  queue        [8];
    logic [15:0] slot_words   [8];
    logic        slot_write;
    logic        queue_remove;
    logic [2:0]  remove_slot;
    logic        queue_append;
    logic [2:0]  append_slot;

    assign queue_head  = queue[0];
    assign head_words  = slot_words[queue[0]];

    // A pop comes from the frame reader and a removal from a claim, which
    // waits for a cycle without a pop. An append waits for a cycle with
    // neither, so one operation at most changes the queue per cycle.
    logic [2:0] queue_next [8];
    logic [3:0] count_next;
    logic       found;
    logic       append_now;

    assign append_now = queue_append && !queue_pop && !queue_remove;

    always_comb begin
        for (int i = 0; i < 8; i++) queue_next[i] = queue[i];
        count_next = queue_count;
        found      = 1'b0;

        if (queue_remove) begin
            for (int i = 0; i < 8; i++) begin
                if (!found && 4'(i) < queue_count && queue[i] == remove_slot) found = 1'b1;
                if (found && i < 7) queue_next[i] = queue[i + 1];
            end
            if (found) count_next = queue_count - 1'b1;
        end else if (queue_pop && queue_count != '0) begin
            for (int i = 0; i < 7; i++) queue_next[i] = queue[i + 1];
            count_next = queue_count - 1'b1;
        end else if (append_now) begin
            queue_next[3'(queue_count)] = append_slot;
            count_next = queue_count + 1'b1;
        end
    end

    // The self-test takes the SDRAM only between records and between
    // frames, so the queue is still when it drops every waiting map.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < 8; i++) queue[i] <= '0;
            queue_count <= '0;
        end else begin
            for (int i = 0; i < 8; i++) queue[i] <= queue_next[i];
            queue_count <= test_claim ? '0 : count_next;
        end
    end

    // ========================================================================
    // Record intake
    // ========================================================================

    typedef enum logic [2:0] {
        MAP_IDLE, MAP_HEADER, MAP_CLAIM, MAP_BODY, MAP_DISCARD, MAP_DRAIN
    } map_state_t;

    map_state_t  map_state;
    logic [31:0] buffer [4];
    logic [3:0]  pair_clear;
    logic        buffer_full;
    logic        buffer_granted;
    logic        buffer_last;
    logic [11:0] burst_count;
    logic [14:0] word_count;
    logic [2:0]  slot;
    logic        first_word;
    logic        last_word;
    logic        take_word;
    logic        cut_short;
    logic        overflow;

    assign first_word      = fifo_data[32];
    assign last_word       = fifo_data[33];
    assign request_valid   = buffer_full && !buffer_granted;
    assign request_address = {6'b000000, slot, burst_count};
    assign slot_write      = write_done && buffer_last;

    // Word pairs sit in distributed RAM, low half in bits 15:0. The pairs
    // after the last one of a map read as zero through pair_clear, because
    // the RAM cannot clear them in the cycle of the last word.
    assign write_word = pair_clear[write_index[2:1]] ? '0
                      : write_index[0] ? buffer[write_index[2:1]][31:16] : buffer[write_index[2:1]][15:0];

    always_ff @(posedge clk) begin
        if (take_word) buffer[word_count[1:0]] <= fifo_data[31:0];
    end

    // Map length per slot, in distributed RAM
    always_ff @(posedge clk) begin
        if (slot_write) slot_words[slot] <= word_count > 15'd16 ? 16'({word_count - 15'd16, 1'b0}) : '0;
    end

    // The claim waits for a cycle without a queue pop, so the frame reader
    // and the writer never take the same slot at once.
    logic claim_now;
    logic slot_busy;

    assign slot_busy = sending && sending_slot == slot;
    assign claim_now = map_state == MAP_CLAIM && !queue_pop && !queue_append;

    always_comb begin
        fifo_read = 1'b0;
        if (fifo_valid && fifo_active) begin
            case (map_state)
                MAP_IDLE:    fifo_read = !test_hold;
                MAP_HEADER:  fifo_read = !first_word;
                MAP_BODY:    fifo_read = !first_word && !buffer_full;
                MAP_DISCARD: fifo_read = !first_word;
                default:     fifo_read = 1'b0;
            endcase
        end
    end

    // Words kept in the burst buffer
    assign take_word = fifo_read && ((map_state == MAP_IDLE && first_word && !last_word)
                                  || (map_state == MAP_HEADER && !last_word)
                                  ||  map_state == MAP_BODY);

    // A record cut short by a new first word or by a cleared FIFO
    assign cut_short = (map_state == MAP_HEADER || map_state == MAP_CLAIM || map_state == MAP_BODY)
                    && (!fifo_active || (fifo_valid && first_word));

    assign overflow  = map_state == MAP_BODY && fifo_read && !last_word && word_count == 15'h3FFF;

    assign queue_remove = claim_now && !slot_busy;
    assign remove_slot  = slot;

    assign between_records = map_state == MAP_IDLE && !buffer_full && !queue_append;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            map_state      <= MAP_IDLE;
            pair_clear     <= '1;
            buffer_full    <= 1'b0;
            buffer_granted <= 1'b0;
            buffer_last    <= 1'b0;
            burst_count    <= '0;
            word_count     <= '0;
            slot           <= '0;
            queue_append   <= 1'b0;
            append_slot    <= '0;
            map_ready      <= 1'b0;
            map_discarded  <= '0;
        end else begin
            if (append_now) queue_append <= 1'b0;
            map_ready <= 1'b0;

            // Words into the burst buffer
            if (take_word) begin
                pair_clear[word_count[1:0]] <= 1'b0;
                word_count <= word_count + 1'b1;
                if (word_count[1:0] == 2'd3 || last_word) begin
                    buffer_full <= 1'b1;
                    buffer_last <= last_word;
                    for (int i = 0; i < 4; i++)
                        if (last_word && 2'(i) > word_count[1:0]) pair_clear[i] <= 1'b1;
                end
            end

            case (map_state)
                MAP_IDLE: begin
                    word_count  <= take_word ? 15'd1 : 15'd0;
                    burst_count <= '0;
                    if (take_word) map_state <= MAP_HEADER;
                    else if (fifo_read && first_word) map_discarded <= map_discarded + 1'b1;
                end

                // Word 1 holds the map number, which picks the slot
                MAP_HEADER: if (fifo_read) begin
                    slot <= fifo_data[2:0];
                    if (last_word) begin
                        map_discarded <= map_discarded + 1'b1;
                        map_state     <= MAP_IDLE;
                    end else begin
                        map_state <= MAP_CLAIM;
                    end
                end

                MAP_CLAIM: if (claim_now) begin
                    if (slot_busy) map_state <= MAP_DISCARD;
                    else           map_state <= MAP_BODY;
                end

                MAP_BODY: if (fifo_read && last_word) map_state <= MAP_DRAIN;

                MAP_DISCARD: begin
                    if (fifo_read && last_word) map_state <= MAP_IDLE;
                    if (!fifo_active || (fifo_valid && first_word)) map_state <= MAP_IDLE;
                end

                MAP_DRAIN: if (!buffer_full) map_state <= MAP_IDLE;

                default: ;
            endcase

            // An overlong record or one cut short leaves its slot unready. A
            // full buffer is still written, because the engine may already
            // hold its request while the grant is on its way.
            if (overflow || cut_short) begin
                map_discarded <= map_discarded + 1'b1;
                if (overflow) map_state <= MAP_DISCARD;
                else          map_state <= MAP_DRAIN;
                buffer_last   <= 1'b0;
            end

            // Bus grant and write completion
            if (request_granted) buffer_granted <= 1'b1;

            if (write_done) begin
                buffer_full    <= 1'b0;
                buffer_granted <= 1'b0;
                burst_count    <= burst_count + 1'b1;
                if (buffer_last) begin
                    queue_append      <= 1'b1;
                    append_slot       <= slot;
                    map_ready         <= 1'b1;
                end
            end
        end
    end

    // MAP_COUNT and the memory part of MAP_DROPPED are registers of the
    // host, so they keep their values through a memory reset and clear with
    // the registers only. A map is dropped when its slot is busy, when it
    // overwrites an unsent map, and for each waiting map at a test claim.
    logic        map_written;
    logic [31:0] dropped_step;

    assign map_written  = write_done && buffer_last;
    assign dropped_step = test_claim ? 32'(queue_count)
                        : 32'(claim_now && (slot_busy || found));

    always_ff @(posedge clk) begin
        if (rst_count) begin
            map_count   <= '0;
            map_dropped <= '0;
        end else begin
            if (map_written) map_count <= map_count + 1'b1;
            map_dropped <= map_dropped + dropped_step;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or posedge rst) begin
        if (!rst && test_claim && (!between_records || queue_pop))
            $error("map_writer: test claim in mid-record or with a frame starting");
    end
`endif

endmodule
