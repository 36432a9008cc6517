// ============================================================================
// crossings_enable.sv   Handshake word enabled by an unsynchronized flag
// ============================================================================

module crossings_enable (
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
  logic [7:0] source_hold;
  logic       source_valid;
  logic [7:0] planted_hold;

  always_ff @(posedge clk_fe) begin
    source_fe    <= source_fe + 8'd5;
    source_valid <= source_fe[3:0] == 4'd0;
    if (source_fe[3:0] == 4'd0)
      source_hold <= source_fe;
  end

  always_ff @(posedge clk_bf)
    if (source_valid)
      planted_hold <= source_hold;

  assign planted_out = planted_hold ^ count_bf;

endmodule
