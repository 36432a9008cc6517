// ============================================================================
// crossings_edge.sv   Falling-edge clk_bf register fed from rising-edge logic
// ============================================================================

module crossings_edge (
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

  logic [7:0] source_bf;
  logic [7:0] planted_edge;

  always_ff @(posedge clk_bf)
    source_bf <= source_bf + 8'd5;

  // Same clock net, so no crossing, but the hold check has no launch on
  // this edge to time it against
  always_ff @(negedge clk_bf)
    planted_edge <= source_bf ^ count_bf;

  assign planted_out = planted_edge;

endmodule
