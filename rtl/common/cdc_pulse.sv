// ============================================================================
// cdc_pulse.sv   Toggle pulse crossing with acknowledge
// ============================================================================

module cdc_pulse #(
    parameter int PENDING = 1
) (
    input  logic src_clk,
    input  logic src_rst,
    input  logic src_pulse,
    output logic src_ready,

    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse
);

    // ========================================================================
    // Joint reset
    // ========================================================================

    // Both sides clear together when either domain resets, so a toggle is
    // never left half way and no stray pulse appears at release.
    logic src_side_rst;
    logic dst_side_rst;

    cdc_reset src_reset (
        .clk     (src_clk),
        .rst_in  (src_rst | dst_rst),
        .rst_out (src_side_rst)
    );

    cdc_reset dst_reset (
        .clk     (dst_clk),
        .rst_in  (src_rst | dst_rst),
        .rst_out (dst_side_rst)
    );

    // ========================================================================
    // Source side
    // ========================================================================

    localparam int PENDING_BITS = PENDING == 1 ? 1 : $clog2(PENDING + 1);

    logic                    request_toggle;
    logic                    acknowledge_sync;
    logic                    request_sync;
    logic                    request_seen;
    logic [PENDING_BITS-1:0] pending;
    logic                    src_idle;

    assign src_idle  = (request_toggle == acknowledge_sync);
    assign src_ready = !src_side_rst;

    if (PENDING == 1) begin : g_merge
        // Pulses arriving while a toggle is in flight merge into one.
        always_ff @(posedge src_clk or posedge src_side_rst) begin
            if (src_side_rst) begin
                request_toggle <= 1'b0;
                pending        <= 1'b0;
            end else if (src_idle && (pending != '0 || src_pulse)) begin
                request_toggle <= !request_toggle;
                pending        <= 1'b0;
            end else if (src_pulse) begin
                pending        <= 1'b1;
            end
        end
    end else begin : g_count
        logic send;

        // Pulses arriving while a toggle is in flight are counted, up to
        // PENDING, and each is sent by a toggle of its own.
        assign send = src_idle && (pending != '0 || src_pulse);

        always_ff @(posedge src_clk or posedge src_side_rst) begin
            if (src_side_rst) begin
                request_toggle <= 1'b0;
                pending        <= '0;
            end else begin
                if (send) request_toggle <= !request_toggle;
                pending <= pending + PENDING_BITS'(src_pulse) - PENDING_BITS'(send);
            end
        end

`ifndef SYNTHESIS
        always @(posedge src_clk or posedge src_side_rst) begin
            if (!src_side_rst && src_pulse && !send && pending == PENDING_BITS'(PENDING))
                $error("cdc_pulse: more than %0d pulses waiting", PENDING);
        end
`endif
    end

    cdc_sync acknowledge_crossing (
        .clk      (src_clk),
        .rst      (src_side_rst),
        .async_in (request_seen),
        .sync_out (acknowledge_sync)
    );

    // ========================================================================
    // Destination side
    // ========================================================================

    cdc_sync request_crossing (
        .clk      (dst_clk),
        .rst      (dst_side_rst),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    always_ff @(posedge dst_clk or posedge dst_side_rst) begin
        if (dst_side_rst) begin
            request_seen <= 1'b0;
            dst_pulse    <= 1'b0;
        end else begin
            request_seen <= request_sync;
            dst_pulse    <= request_sync ^ request_seen;
        end
    end

endmodule
