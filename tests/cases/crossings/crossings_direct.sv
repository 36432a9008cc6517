// ============================================================================
// crossings_direct.sv   clk_bf register reading a clk_fe register directly
// ============================================================================

module crossings_direct (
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

  logic [7:0] source_fe;
  logic [7:0] planted_direct;

  always_ff @(posedge clk_fe)
    source_fe <= source_fe + 8'd3;

  always_ff @(posedge clk_bf)
    planted_direct <= source_fe;

  assign planted_out = planted_direct ^ count_bf;

endmodule
