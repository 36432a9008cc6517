// ============================================================================
// crossings_reset.sv   clk_bf flops cleared by a clk_fe register directly
// ============================================================================

module crossings_reset (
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
  logic       clear_fe;
  logic [7:0] planted_count;

  always_ff @(posedge clk_fe) begin
    source_fe <= source_fe + 8'd1;
    clear_fe  <= source_fe == 8'd200;
  end

  always_ff @(posedge clk_bf or posedge clear_fe) begin
    if (clear_fe) planted_count <= '0;
    else          planted_count <= planted_count + 8'd1;
  end

  assign planted_out = planted_count ^ count_bf;

endmodule
