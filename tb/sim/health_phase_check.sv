// ============================================================================
// health_phase_check.sv   Health monitor PDM phase against the front end
// ============================================================================

module health_phase_check (
    input logic       clk_fe,
    input logic       rst_fe,
    input logic [3:0] monitor_phase,
    input logic       monitor_period_done,
    input logic [3:0] front_end_phase,
    input logic       front_end_period_done
);

    always @(posedge clk_fe)
        if (!rst_fe && (monitor_phase !== front_end_phase || monitor_period_done !== front_end_period_done))
            $fatal(1, "%m: health monitor at phase %0d (period done %b), front end at phase %0d (period done %b)",
                   monitor_phase, monitor_period_done, front_end_phase, front_end_period_done);

endmodule

// The two counters sit in sibling units, so the check is bound to the top.
// Icarus has no bind, so its testbenches instantiate the check by hierarchy.
`ifndef __ICARUS__
bind acam_top health_phase_check health_phase (
    .clk_fe                (clk_fe),
    .rst_fe                (rst_fe),
    .monitor_phase         (health.pdm.phase),
    .monitor_period_done   (health.pdm.period_done),
    .front_end_phase       (front.timing.phase),
    .front_end_period_done (front.timing.period_done)
);
`endif
