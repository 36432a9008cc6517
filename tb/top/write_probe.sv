// ============================================================================
// write_probe.sv   Register writes and commits by PDM period
// ============================================================================

// Prints the front-end PDM period and clk_fe cycle within it of every
// register write and every commit, for probe_check.py. Period 0 starts in
// the first cycle after the front-end reset, as in the model.
module write_probe (
  input logic        clk_fe,
  input logic        rst_fe,
  input logic        commit,
  input logic        bus_write,
  input logic [15:0] bus_address
);

  longint fe_cycle = 0;

  always @(posedge clk_fe) begin
    if (rst_fe) begin
      fe_cycle <= 0;
    end else begin
      fe_cycle <= fe_cycle + 1;
      if (commit)
        $display("PROBE commit period %0d cycle %0d", fe_cycle / 16, fe_cycle % 16);
      if (bus_write)
        $display("PROBE write 0x%04h period %0d cycle %0d", bus_address, fe_cycle / 16, fe_cycle % 16);
    end
  end

endmodule

bind acam_top write_probe write_probe (
  .clk_fe      (clk_fe),
  .rst_fe      (rst_fe),
  .commit      (scheduler.commit),
  .bus_write   (bus_write),
  .bus_address (bus_address)
);
