// ============================================================================
// reg_file_collisions.sv   Block RAM collision checks of the register file
// ============================================================================

module reg_file_collisions (
    input logic        clk_fe,
    input logic        rst_reg,

    input logic        geometry_write,
    input logic [6:0]  geometry_index,
    input logic [17:0] geometry_write_data,
    input logic [6:0]  shadow_geo_addr,
    input logic [17:0] shadow_geo_data,
    input logic        write_geometry,
    input logic        held_valid,
    input logic        held_release,

    input logic        clear_active,
    input logic        copy_issue,
    input logic        weight_access,
    input logic        weight_write_high,
    input logic        weight_write_low,
    input logic [6:0]  weight_write_index,
    input logic [6:0]  weight_read_index
);

    // ========================================================================
    // Geometry RAM
    // ========================================================================

    // The block gives no defined word to a read on one port in the cycle
    // that the other port writes it, so the scheduler must see the written
    // word in the cycle after such a read.
    logic        geometry_collided;
    logic [17:0] geometry_collided_word;

    always_ff @(posedge clk_fe) begin
        geometry_collided      <= geometry_write && geometry_index == shadow_geo_addr;
        geometry_collided_word <= geometry_write_data;
    end

    always @(posedge clk_fe or posedge rst_reg) begin
        if (!rst_reg && geometry_collided && shadow_geo_data !== geometry_collided_word)
            $fatal(1, "reg_file: EBR collision, scheduler took geometry word %0d from the block", shadow_geo_addr);
    end

    // A second host write while one is still held would overwrite it
    always @(posedge clk_fe or posedge rst_reg) begin
        if (!rst_reg && write_geometry && held_valid && !held_release)
            $fatal(1, "reg_file: geometry write arrived while the last one was still held");
    end

    // ========================================================================
    // Weight RAM
    // ========================================================================

    // A read that meets a write of its word may happen only where nothing
    // takes it, or in the clear, whose reads are replaced by unity.
    always @(posedge clk_fe or posedge rst_reg) begin
        if (!rst_reg && !clear_active && (copy_issue || weight_access)
            && (weight_write_high || weight_write_low) && weight_write_index == weight_read_index)
            $fatal(1, "reg_file: EBR collision, weight word %0d read while written", weight_read_index);
    end

endmodule

// Icarus has no bind, so its testbenches instantiate the checks by hierarchy
`ifndef __ICARUS__
bind reg_file reg_file_collisions collisions (.*);
`endif
