// ============================================================================
// focus_setup.sv   Focus constant and offset per microphone
// ============================================================================

module focus_setup (
  input  logic               clk,

  // geometry read and settings of the map being set up
  input  logic               geo_valid,
  input  logic [3:0]         geo_lane,
  input  logic [2:0]         geo_slot,
  input  logic               geo_is_y,
  input  logic signed [17:0] geo_data,
  input  logic [6:0]         delay_base,
  input  logic [14:0]        focus_curvature,

  // geometry to the lanes, eight cycles later, base and offset with gy
  output logic               out_valid,
  output logic [3:0]         out_lane,
  output logic [2:0]         out_slot,
  output logic               out_is_y,
  output logic signed [17:0] out_data,
  output logic signed [22:0] out_base,
  output logic [11:0]        out_offset
);

  localparam int LATENCY = 8;

  // ==========================================================================
  // Geometry delay line
  // ==========================================================================

  logic               line_valid [1:LATENCY];
  logic [3:0]         line_lane  [1:LATENCY];
  logic [2:0]         line_slot  [1:LATENCY];
  logic               line_is_y  [1:LATENCY];
  logic signed [17:0] line_data  [1:LATENCY];

  always_ff @(posedge clk) begin
    line_valid[1] <= geo_valid;
    line_lane[1]  <= geo_lane;
    line_slot[1]  <= geo_slot;
    line_is_y[1]  <= geo_is_y;
    line_data[1]  <= geo_data;
    for (int k = 2; k <= LATENCY; k++) begin
      line_valid[k] <= line_valid[k-1];
      line_lane[k]  <= line_lane[k-1];
      line_slot[k]  <= line_slot[k-1];
      line_is_y[k]  <= line_is_y[k-1];
      line_data[k]  <= line_data[k-1];
    end
  end

  assign out_valid = line_valid[LATENCY];
  assign out_lane  = line_lane[LATENCY];
  assign out_slot  = line_slot[LATENCY];
  assign out_is_y  = line_is_y[LATENCY];
  assign out_data  = line_data[LATENCY];

  // ==========================================================================
  // Squared distance
  // ==========================================================================

  // gx and gy arrive on consecutive cycles, so one multiplier squares both
  // and the square of gx waits one cycle for that of gy.
  // Only the scaled squares and constant are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_product;
  logic signed [35:0] constant_product;
  logic signed [22:0] rounded_base;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]        square_x;
  logic [15:0]        radius_square;

  dsp_multiplier square_multiplier (.clk(clk), .a(geo_data), .b(geo_data), .product(square_product));

  always_ff @(posedge clk) begin
    if (!line_is_y[3])
      square_x <= square_product[34:20];
    radius_square <= 16'(square_x) + 16'(square_product[34:20]);
  end

  // ==========================================================================
  // Focus constant, start base and offset
  // ==========================================================================

  logic [12:0]        focus_constant;
  logic signed [22:0] base_fixed;
  logic signed [22:0] base_rounding;

  dsp_multiplier constant_multiplier (
    .clk     (clk),
    .a       ({2'd0, radius_square}),
    .b       ({3'd0, focus_curvature}),
    .product (constant_product)
  );

  assign focus_constant = constant_product[29:17];

  // Upper 23 bits of D 2^24 plus the pair offset, whose bits below 13 are
  // added in the generator, and the same plus the rounding of the offset
  always_comb begin
    base_fixed    = {5'd0, delay_base, 11'd0} + (line_lane[LATENCY-1][0] ? 23'sd5 : 23'sd0);
    base_rounding = base_fixed + 23'sd8;
  end

  always_ff @(posedge clk) begin
    out_base     <= base_fixed - 23'(focus_constant);
    rounded_base <= base_rounding - 23'(focus_constant);
  end

  assign out_offset = rounded_base[15:4];

endmodule
