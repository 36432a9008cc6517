// ============================================================================
// level_monitor_order.sv   Band word order of the health level monitor
// ============================================================================

module level_monitor_order (
    input logic              clk_fe,
    input logic              rst_fe,

    input logic [3:0]        ring_valid,
    input logic [3:0][5:0]   ring_mic,
    input logic [3:0]        ring_band,

    // word taken and the microphone and band it is summed as
    input logic [3:0]        take,
    input logic [3:1]        step,
    input logic [3:0]        channel
);

    typedef struct packed {
        logic       valid;
        logic [5:0] mic;
        logic       band;
    } tag_t;

    tag_t [3:0] arrived;
    tag_t [3:0] waiting;

    // Tag queues beside the word queues

    always @(posedge clk_fe) begin
        if (rst_fe) begin
            arrived <= '0;
            waiting <= '0;
        end else
            for (int unit = 0; unit < 4; unit++) begin
                if (ring_valid[unit])
                    arrived[unit] <= {1'b1, ring_mic[unit], ring_band[unit]};
                if (ring_valid[unit] || take[unit])
                    waiting[unit] <= arrived[unit];
            end
    end

    // Word taken against the sum it goes to
    always @(posedge clk_fe)
        if (!rst_fe)
            for (int unit = 0; unit < 4; unit++)
                if (take[unit] && (!waiting[unit].valid || waiting[unit].mic !== {step[2:1], channel}
                                   || waiting[unit].band !== step[3]))
                    $fatal(1, "%m: word of unit %0d (queued %b, mic %0d, band %0d) summed as mic %0d band %0d",
                           unit, waiting[unit].valid, waiting[unit].mic, waiting[unit].band,
                           {step[2:1], channel}, step[3]);

endmodule

// Icarus has no bind, so its testbenches instantiate the check by hierarchy
`ifndef __ICARUS__
bind level_monitor level_monitor_order order (.step (step[3:1]), .*);
`endif
