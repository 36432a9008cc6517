// ============================================================================
// crossings_unheld.sv   Synchronized enable over a word that keeps moving
// ============================================================================

module crossings_unheld (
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
  logic       toggle_fe;
  logic       toggle_bf;
  logic       toggle_seen;
  logic [7:0] planted_word;

  // The toggle crosses properly, but source_fe counts on under it
  always_ff @(posedge clk_fe) begin
    source_fe <= source_fe + 8'd7;
    if (source_fe[5:0] == 6'd0)
      toggle_fe <= !toggle_fe;
  end

  cdc_sync toggle_cross (
    .clk      (clk_bf),
    .rst      (1'b0),
    .async_in (toggle_fe),
    .sync_out (toggle_bf)
  );

  always_ff @(posedge clk_bf) begin
    toggle_seen <= toggle_bf;
    if (toggle_bf != toggle_seen)
      planted_word <= source_fe;
  end

  assign planted_out = planted_word ^ count_bf;

endmodule
