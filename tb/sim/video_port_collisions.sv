// ============================================================================
// video_port_collisions.sv   Block RAM collision check of the line RAM
// ============================================================================

module video_port_collisions (
    input logic       clk_host,
    input logic       rst_host,
    input logic       sending_line,
    input logic       ram_write,
    input logic [9:0] ram_write_address,
    input logic [9:0] ram_read_address
);

    // A word read in a line must never be written in the same cycle, because
    // the block gives such a read no defined result.
    always @(posedge clk_host or posedge rst_host) begin
        if (!rst_host && sending_line && ram_write && ram_write_address == ram_read_address)
            $fatal(1, "video_port: EBR collision, line word %0d read while written", ram_read_address);
    end

endmodule

// Icarus has no bind, so its testbenches instantiate the check by hierarchy
`ifndef __ICARUS__
bind video_port video_port_collisions collisions (.sending_line(send_state == SEND_LINE), .*);
`endif
