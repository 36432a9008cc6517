// ============================================================================
// front_end_lockstep.sv   Lockstep check of the four front-end units
// ============================================================================

module front_end_lockstep (
    input logic              clk_fe,
    input logic              rst_fe,

    // shared timing block and the copy beside each unit
    input logic [3:0]        phase,
    input logic              running,
    input logic [8:0]        sample_cycle,
    input logic [31:0]       sample_index,
    input logic [31:0]       baseband_index,
    input logic [4:0]        history_count,
    input logic [3:0][3:0]   unit_phase,
    input logic [3:0]        unit_running,
    input logic [3:0][8:0]   unit_sample_cycle,
    input logic [3:0][31:0]  unit_sample_index,
    input logic [3:0][31:0]  unit_baseband_index,
    input logic [3:0][4:0]   unit_history_count,

    // ring and capture words of the units
    input logic [3:0]        ring_valid,
    input logic [3:0][5:0]   ring_mic,
    input logic [3:0]        ring_band,
    input logic [3:0][7:0]   ring_index,
    input logic [3:0]        ring_last,
    input logic              written,
    input logic [3:0]        capture_valid,
    input logic [3:0][3:0]   capture_channel
);

    // Timing copies
    always @(posedge clk_fe)
        if (!rst_fe)
            for (int unit = 0; unit < 4; unit++)
                if (unit_phase[unit] !== phase || unit_running[unit] !== running
                    || unit_sample_cycle[unit] !== sample_cycle || unit_sample_index[unit] !== sample_index
                    || unit_baseband_index[unit] !== baseband_index || unit_history_count[unit] !== history_count)
                    $fatal(1, "%m: timing copy of unit %0d at phase %0d cycle %0d sample %0d, shared block at phase %0d cycle %0d sample %0d",
                           unit, unit_phase[unit], unit_sample_cycle[unit], unit_sample_index[unit],
                           phase, sample_cycle, sample_index);

    // Unit 0 stands for all four in the calibration unit and the health monitor
    always @(posedge clk_fe)
        if (!rst_fe)
            for (int unit = 1; unit < 4; unit++) begin
                if (ring_valid[unit] !== ring_valid[0] || ring_last[unit] !== ring_last[0])
                    $fatal(1, "%m: ring write of unit %0d (valid %b, last %b) against unit 0 (valid %b, last %b)",
                           unit, ring_valid[unit], ring_last[unit], ring_valid[0], ring_last[0]);
                if (ring_valid[0] && (ring_mic[unit] !== {2'(unit), ring_mic[0][3:0]}
                                      || ring_band[unit] !== ring_band[0] || ring_index[unit] !== ring_index[0]))
                    $fatal(1, "%m: unit %0d wrote mic %0d band %0d index %0d, unit 0 mic %0d band %0d index %0d",
                           unit, ring_mic[unit], ring_band[unit], ring_index[unit],
                           ring_mic[0], ring_band[0], ring_index[0]);
                if (capture_valid[unit] !== capture_valid[0]
                    || (capture_valid[0] && capture_channel[unit] !== capture_channel[0]))
                    $fatal(1, "%m: capture word of unit %0d (valid %b, channel %0d) against unit 0 (valid %b, channel %0d)",
                           unit, capture_valid[unit], capture_channel[unit], capture_valid[0], capture_channel[0]);
            end

    // Written pulse on the last word of a sample
    always @(posedge clk_fe)
        if (!rst_fe && written && !(ring_valid[0] && ring_mic[0][3:0] == 4'd15 && ring_band[0]))
            $fatal(1, "%m: written asserted on unit 0 write valid %b mic %0d band %0d, expected the band 1 word of channel 15",
                   ring_valid[0], ring_mic[0], ring_band[0]);

endmodule

// Icarus has no bind, so its testbenches instantiate the check by hierarchy
`ifndef __ICARUS__
bind front_end front_end_lockstep lockstep (
    .phase               (timing.phase),
    .history_count       (timing.history_count),
    .unit_phase          ({units[3].unit_phase, units[2].unit_phase, units[1].unit_phase, units[0].unit_phase}),
    .unit_running        ({units[3].unit_running, units[2].unit_running, units[1].unit_running, units[0].unit_running}),
    .unit_sample_cycle   ({units[3].unit_sample_cycle, units[2].unit_sample_cycle,
                           units[1].unit_sample_cycle, units[0].unit_sample_cycle}),
    .unit_sample_index   ({units[3].unit_sample_index, units[2].unit_sample_index,
                           units[1].unit_sample_index, units[0].unit_sample_index}),
    .unit_baseband_index ({units[3].unit_baseband_index, units[2].unit_baseband_index,
                           units[1].unit_baseband_index, units[0].unit_baseband_index}),
    .unit_history_count  ({units[3].unit_history_count, units[2].unit_history_count,
                           units[1].unit_history_count, units[0].unit_history_count}),
    .*
);
`endif
