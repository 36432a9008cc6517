// ============================================================================
// capture_source.sv   Capture record staging, arm and trigger tags
// ============================================================================

module capture_source (
    input  logic        clk_fe,
    input  logic        rst_fe,
    input  logic        rst_reg,

    input  logic [3:0]  word_valid,
    input  logic [3:0]  word_channel [4],
    input  logic [15:0] word_data    [4],
    input  logic [31:0] sample_index,
    input  logic [31:0] next_sample_index,

    input  logic        arm,
    input  logic        trigger,
    input  logic        memory_frozen,
    input  logic        test_mode,

    input  logic        fifo_ready,
    input  logic        fifo_active,
    input  logic [10:0] fifo_free,
    output logic        fifo_write,
    output logic [17:0] fifo_data,

    output logic [31:0] arm_index,
    output logic [31:0] drop_count,
    output logic [1:0]  source_state
);

    localparam logic [1:0] TAG_RECORD  = 2'b01;
    localparam logic [1:0] TAG_ARM     = 2'b10;
    localparam logic [1:0] TAG_TRIGGER = 2'b11;

    // ========================================================================
    // Staging memories, one per unit, two records deep
    // ========================================================================

    // Sample j is staged in half j[0], so the push of record j overlaps the
    // arrival of record j + 1.
    logic [4:0]  read_address;
    logic [15:0] unit_word [4];

    for (genvar unit = 0; unit < 4; unit++) begin : g_stage
        logic [15:0] stage [32];

        always_ff @(posedge clk_fe) begin
            if (word_valid[unit])
                stage[{sample_index[0], word_channel[unit]}] <= word_data[unit];
        end

        assign unit_word[unit] = stage[read_address];
    end

    // ========================================================================
    // Record completion
    // ========================================================================

    logic [6:0]  half_count [2];
    logic [31:0] half_index [2];
    logic [2:0]  arriving;
    logic        half;
    logic        complete;
    logic [31:0] complete_index;
    logic        complete_half;

    assign half     = sample_index[0];
    assign arriving = 3'(word_valid[0]) + 3'(word_valid[1])
                    + 3'(word_valid[2]) + 3'(word_valid[3]);

    always_ff @(posedge clk_fe or posedge rst_fe) begin
        if (rst_fe) begin
            for (int i = 0; i < 2; i++) half_count[i] <= '0;
            for (int i = 0; i < 2; i++) half_index[i] <= '0;
            complete       <= 1'b0;
            complete_index <= '0;
            complete_half  <= 1'b0;
        end else begin
            complete <= 1'b0;
            if (arriving != '0) begin
                if (half_index[half] != sample_index || half_count[half] == 7'd64) begin
                    half_index[half] <= sample_index;
                    half_count[half] <= 7'(arriving);
                end else begin
                    half_count[half] <= half_count[half] + 7'(arriving);
                    if (half_count[half] + 7'(arriving) == 7'd64) begin
                        complete       <= 1'b1;
                        complete_index <= sample_index;
                        complete_half  <= half;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Capture state
    // ========================================================================

    // The memory side reports frozen through a two-flop synchronizer. The
    // flag is trusted only after it has been seen low since the arm record,
    // because the previous capture may still show frozen.
    typedef enum logic [2:0] {
        SOURCE_IDLE, SOURCE_ARMING, SOURCE_ARMED, SOURCE_POST, SOURCE_FROZEN
    } source_state_t;

    source_state_t state;
    logic          frozen_sync1, frozen_sync2;
    logic          seen_unfrozen;
    logic          trigger_pending;
    logic [31:0]   arm_target;
    logic [31:0]   trigger_target;
    logic          arm_reached;
    logic          trigger_reached;
    logic          arm_taken;
    logic          trigger_taken;

    // A command acts on the record of the input sample that holds the PDM
    // period after the one in which it arrived; earlier records still in
    // the pipeline are pushed as before. The compare is modulo 2^32.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]   arm_distance;
    logic [31:0]   trigger_distance;
    /* verilator lint_on UNUSEDSIGNAL */

    assign arm_distance     = complete_index - arm_target;
    assign trigger_distance = complete_index - trigger_target;
    assign arm_reached      = !arm_distance[31];
    assign trigger_reached  = !trigger_distance[31];
    assign arm_taken        = arm && !test_mode;
    assign trigger_taken    = trigger && !test_mode;

    always_ff @(posedge clk_fe or posedge rst_fe) begin
        if (rst_fe) begin
            frozen_sync1 <= 1'b0;
            frozen_sync2 <= 1'b0;
        end else begin
            frozen_sync1 <= memory_frozen;
            frozen_sync2 <= frozen_sync1;
        end
    end

    // ========================================================================
    // Record push
    // ========================================================================

    logic        pushing;
    logic [5:0]  push_word;
    logic [1:0]  push_tag;
    logic        push_start;
    logic        wanted;
    logic        complete_half_q;
    logic        arm_record;
    logic        record_drop;

    // Test mode stops new records and drop counts, and a record already
    // being pushed is finished, so the FIFO never holds part of one.
    assign wanted       = state != SOURCE_IDLE && state != SOURCE_FROZEN && !test_mode;
    assign push_start   = complete && wanted && !pushing && fifo_active
                       && fifo_free >= 11'd64;
    assign read_address = {complete_half_q, push_word[3:0]};
    assign arm_record   = push_start && state == SOURCE_ARMING && !arm_taken && arm_reached;
    assign record_drop  = !push_start && complete && wanted && !pushing;

    // The arm index and the drop count are registers of the host, so they
    // keep their values through a front-end reset and clear with the
    // registers only.
    always_ff @(posedge clk_fe) begin
        if (rst_reg) begin
            arm_index  <= '0;
            drop_count <= '0;
        end else begin
            if (arm_record)  arm_index  <= complete_index;
            if (record_drop) drop_count <= drop_count + 1'b1;
        end
    end

    always_ff @(posedge clk_fe or posedge rst_fe) begin
        if (rst_fe) begin
            state           <= SOURCE_IDLE;
            seen_unfrozen   <= 1'b0;
            trigger_pending <= 1'b0;
            arm_target      <= '0;
            trigger_target  <= '0;
            pushing         <= 1'b0;
            push_word       <= '0;
            push_tag        <= TAG_RECORD;
            complete_half_q <= 1'b0;
            fifo_write      <= 1'b0;
            fifo_data       <= '0;
        end else begin
            fifo_write <= 1'b0;

            if (!frozen_sync2) seen_unfrozen <= 1'b1;

            // Arm and trigger commands
            if (arm_taken) begin
                state           <= SOURCE_ARMING;
                trigger_pending <= 1'b0;
                arm_target      <= next_sample_index;
            end else if (trigger_taken && (state == SOURCE_ARMING || state == SOURCE_ARMED)
                         && !trigger_pending) begin
                trigger_pending <= 1'b1;
                trigger_target  <= next_sample_index;
            end

            if (!arm_taken && state == SOURCE_POST && seen_unfrozen && frozen_sync2)
                state <= SOURCE_FROZEN;

            // Record start, or a drop for lack of room
            if (push_start) begin
                pushing         <= 1'b1;
                push_word       <= '0;
                complete_half_q <= complete_half;
                if (arm_record) begin
                    push_tag      <= TAG_ARM;
                    state         <= SOURCE_ARMED;
                    seen_unfrozen <= 1'b0;
                end else if (trigger_pending && !arm_taken && state == SOURCE_ARMED && trigger_reached) begin
                    push_tag        <= TAG_TRIGGER;
                    trigger_pending <= 1'b0;
                    state           <= SOURCE_POST;
                end else begin
                    push_tag <= TAG_RECORD;
                end
            end

            // Words of the record, channel 0 first
            if (pushing) begin
                if (!fifo_active) begin
                    pushing <= 1'b0;
                end else if (fifo_ready) begin
                    fifo_write <= 1'b1;
                    fifo_data  <= {push_word == '0 ? push_tag : 2'b00,
                                   unit_word[push_word[5:4]]};
                    push_word  <= push_word + 1'b1;
                    if (push_word == 6'd63) pushing <= 1'b0;
                end
            end

            // A memory-side clear ends the capture
            if (!fifo_active && !arm_taken) begin
                state           <= SOURCE_IDLE;
                trigger_pending <= 1'b0;
            end
        end
    end

    assign source_state = state == SOURCE_IDLE   ? 2'd0 :
                          state == SOURCE_POST   ? 2'd2 :
                          state == SOURCE_FROZEN ? 2'd3 : 2'd1;

endmodule
