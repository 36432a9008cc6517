// ============================================================================
// crossings_ioreg.sv   Input register and narrow distributed RAM, both safe
// ============================================================================

module crossings_ioreg (
  input  logic        clk_fe,
  input  logic        clk_bf,
  input  logic        clk_mem,
  input  logic        reset_n,
  input  logic        SENSE_IN,
  output logic [17:0] fifo_word,
  output logic        fifo_valid,
  output logic [15:0] setting_bf,
  output logic        level_bf,
  output logic [7:0]  count_bf,
  output logic [7:0]  planted_out
);

  crossings_safe safe (.*);

  logic       sense_q;
  logic [3:0] sense_history;

  IFS1P3DX sense_reg (
    .D    (SENSE_IN),
    .SP   (1'b1),
    .SCLK (clk_fe),
    .CD   (1'b0),
    .Q    (sense_q)
  );

  always_ff @(posedge clk_fe)
    sense_history <= {sense_history[2:0], sense_q};

  // Two-bit wide table, so synthesis leaves two write bits of the RAM open
  logic [1:0] table_bf [16];
  logic [3:0] table_address;
  logic [1:0] table_word;

  always_ff @(posedge clk_bf) begin
    table_address <= table_address + 4'd1;
    table_bf[table_address] <= count_bf[1:0];
    table_word <= table_bf[count_bf[7:4]];
  end

  assign planted_out = {sense_history, 2'b00, table_word};

endmodule
