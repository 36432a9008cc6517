// ============================================================================
// crossings_safe.sv   Three domains joined only by the project's crossings
// ============================================================================

module crossings_safe (
  input  logic        clk_fe,
  input  logic        clk_bf,
  input  logic        clk_mem,
  input  logic        reset_n,
  output logic [17:0] fifo_word,
  output logic        fifo_valid,
  output logic [15:0] setting_bf,
  output logic        level_bf,
  output logic [7:0]  count_bf
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_fe, rst_bf, rst_mem;

  cdc_reset fe_sync  (.clk(clk_fe),  .rst_in(!reset_n), .rst_out(rst_fe));
  cdc_reset bf_sync  (.clk(clk_bf),  .rst_in(!reset_n), .rst_out(rst_bf));
  cdc_reset mem_sync (.clk(clk_mem), .rst_in(!reset_n), .rst_out(rst_mem));

  // ==========================================================================
  // Front-end sources
  // ==========================================================================

  logic [15:0] count_fe;
  logic [15:0] setting_fe;
  logic        setting_ready;

  always_ff @(posedge clk_fe or posedge rst_fe) begin
    if (rst_fe) begin
      count_fe   <= '0;
      setting_fe <= 16'h1234;
    end else begin
      count_fe <= count_fe + 16'd1;
      if (count_fe[9:0] == '1)
        setting_fe <= setting_fe ^ count_fe;
    end
  end

  // ==========================================================================
  // Level, setting word and stream
  // ==========================================================================

  cdc_sync level_cross (
    .clk      (clk_bf),
    .rst      (rst_bf),
    .async_in (count_fe[12]),
    .sync_out (level_bf)
  );

  cdc_bus #(.WIDTH(16)) setting_cross (
    .src_clk   (clk_fe),
    .src_rst   (rst_fe),
    .src_valid (setting_ready),
    .src_data  (setting_fe),
    .src_ready (setting_ready),
    .dst_clk   (clk_bf),
    .dst_rst   (rst_bf),
    .dst_valid (),
    .dst_data  (setting_bf)
  );

  async_fifo #(.WIDTH(18), .DEPTH(1024)) stream (
    .wr_clk    (clk_fe),
    .wr_rst    (rst_fe),
    .wr_en     (count_fe[0]),
    .wr_data   ({2'b0, count_fe}),
    .wr_ready  (),
    .wr_active (),
    .wr_free   (),
    .rd_clk    (clk_mem),
    .rd_rst    (rst_mem),
    .rd_en     (1'b1),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_word),
    .rd_active (),
    .rd_level  ()
  );

  // ==========================================================================
  // Beamformer-side user of the synchronized level
  // ==========================================================================

  always_ff @(posedge clk_bf or posedge rst_bf) begin
    if (rst_bf)        count_bf <= '0;
    else if (level_bf) count_bf <= count_bf + 8'd1;
  end

endmodule
