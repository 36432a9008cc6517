// ============================================================================
// calibration_unit_order.sv   Word tags and written pulse of the calibration unit
// ============================================================================

module calibration_unit_order (
    input logic              clk_fe,
    input logic              rst_fe,

    // front-end words
    input logic [3:0]        fe_ring_valid,
    input logic [3:0][5:0]   fe_ring_mic,
    input logic [3:0]        fe_ring_band,
    input logic [3:0][7:0]   fe_ring_index,
    input logic              fe_written,

    input logic [3:0]        take,

    // calibrated words
    input logic [3:0]        ring_valid,
    input logic [3:0][5:0]   ring_mic,
    input logic [3:0]        ring_band,
    input logic [3:0][7:0]   ring_index,
    input logic              written
);

    typedef struct packed {
        logic       valid;
        logic       last;
        logic [5:0] mic;
        logic       band;
        logic [7:0] index;
    } tag_t;

    localparam int LATENCY = 7;

    tag_t [3:0]            arrived;
    tag_t [3:0]            waiting;
    tag_t [LATENCY:1]      expected;
    logic [LATENCY:1][3:0] expected_unit;

    // Each tag queue shifts on an arrival and on a take like the word queue
    // beside it, so a take of the wrong word shows as a wrong tag

    always @(posedge clk_fe) begin
        if (rst_fe) begin
            arrived  <= '0;
            waiting  <= '0;
            expected <= '0;
        end else begin
            for (int unit = 0; unit < 4; unit++) begin
                if (fe_ring_valid[unit])
                    arrived[unit] <= {1'b1, fe_written, fe_ring_mic[unit], fe_ring_band[unit], fe_ring_index[unit]};
                if (fe_ring_valid[unit] || take[unit])
                    waiting[unit] <= arrived[unit];
            end

            expected[1] <= '0;
            for (int unit = 0; unit < 4; unit++)
                if (take[unit]) begin
                    if (!waiting[unit].valid)
                        $fatal(1, "%m: unit %0d taken with no word queued", unit);
                    expected[1] <= waiting[unit];
                end
            for (int stage = 2; stage <= LATENCY; stage++)
                expected[stage] <= expected[stage - 1];
        end
        expected_unit[1] <= take;
        for (int stage = 2; stage <= LATENCY; stage++)
            expected_unit[stage] <= expected_unit[stage - 1];
    end

    // Outputs against the tags
    always @(posedge clk_fe)
        if (!rst_fe) begin
            if ($countones(take) > 1)
                $fatal(1, "%m: units %b taken in one cycle", take);
            if (ring_valid !== (expected[LATENCY].valid ? expected_unit[LATENCY] : 4'd0))
                $fatal(1, "%m: calibrated valid %b, expected %b", ring_valid,
                       expected[LATENCY].valid ? expected_unit[LATENCY] : 4'd0);
            for (int unit = 0; unit < 4; unit++)
                if (ring_valid[unit] && (ring_mic[unit] !== expected[LATENCY].mic
                                         || ring_band[unit] !== expected[LATENCY].band
                                         || ring_index[unit] !== expected[LATENCY].index))
                    $fatal(1, "%m: unit %0d wrote mic %0d band %0d index %0d, taken as mic %0d band %0d index %0d",
                           unit, ring_mic[unit], ring_band[unit], ring_index[unit],
                           expected[LATENCY].mic, expected[LATENCY].band, expected[LATENCY].index);

            // The last word of unit 3 is the final write of a sample
            if (written !== (ring_valid[3] && expected[LATENCY].last))
                $fatal(1, "%m: written %b with unit 3 valid %b on a last word %b",
                       written, ring_valid[3], expected[LATENCY].last);
        end

endmodule

// Icarus has no bind, so its testbenches instantiate the check by hierarchy
`ifndef __ICARUS__
bind calibration_unit calibration_unit_order order (.*);
`endif
