// ============================================================================
// crossings_bus.sv   Binary count through a two-flop synchronizer
// ============================================================================

module crossings_bus (
  input  logic        clk_fe,
  input  logic        clk_bf,
  input  logic        clk_mem,
  input  logic        reset_n,
  output logic [17:0] fifo_word,
  output logic        fifo_valid,
  output logic [15:0] setting_bf,
  output logic        level_bf,
  output logic [7:0]  count_bf,
  output logic [7:0]  planted_out
);

  crossings_safe safe (.*);

  logic [7:0] binary_fe;
  logic [7:0] planted_count;

  always_ff @(posedge clk_fe)
    binary_fe <= binary_fe + 8'd1;

  cdc_sync #(.WIDTH(8)) planted_bus (
    .clk      (clk_bf),
    .rst      (1'b0),
    .async_in (binary_fe),
    .sync_out (planted_count)
  );

  assign planted_out = planted_count ^ count_bf;

endmodule
