// ============================================================================
// map_scheduler_collisions.sv   Block RAM collision check of the geometry table
// ============================================================================

module map_scheduler_collisions (
    input logic       clk_fe,
    input logic       rst_fe,
    input logic       geo_write,
    input logic [6:0] geo_write_addr,
    input logic       channel_idle
);

    // The beamformer reads the table only while a descriptor is outstanding,
    // and the two ports are on unrelated clocks, so a copy write in that
    // window could meet a read of its word with no defined result.
    always @(posedge clk_fe)
        if (!rst_fe && geo_write && !channel_idle)
            $fatal(1, "map_scheduler: EBR collision, geometry word %0d written while a descriptor is outstanding", geo_write_addr);

endmodule

// Icarus has no bind, so its testbenches instantiate the check by hierarchy
`ifndef __ICARUS__
bind map_scheduler map_scheduler_collisions collisions (.*);
`endif
