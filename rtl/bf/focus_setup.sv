// ============================================================================
// focus_setup.sv   Focus constant and offset per microphone
// ============================================================================

module focus_setup #(
  parameter int COPIES = 1
) (
  input  logic               clk,

  // geometry read and settings of the map being set up
  input  logic               geo_valid,
  input  logic [3:0]         geo_lane,
  input  logic [2:0]         geo_slot,
  input  logic               geo_is_y,
  input  logic signed [17:0] geo_data,
  input  logic [6:0]         delay_base,
  input  logic [14:0]        focus_curvature,

  // geometry to the lanes, eight cycles later, base and offset with gy,
  // in one copy per group of lanes
  output logic [COPIES-1:0]        out_valid,
  output logic [COPIES-1:0][3:0]   out_lane,
  output logic [COPIES-1:0][2:0]   out_slot,
  output logic [COPIES-1:0]        out_is_y,
  output logic [COPIES-1:0][17:0]  out_data,
  output logic [COPIES-1:0][22:0]  out_base,
  output logic [COPIES-1:0][11:0]  out_offset
);

  localparam int LATENCY = 8;

  // ==========================================================================
  // Geometry delay line
  // ==========================================================================

  logic               line_valid [1:LATENCY-1];
  logic [3:0]         line_lane  [1:LATENCY-1];
  logic [2:0]         line_slot  [1:LATENCY-1];
  logic               line_is_y  [1:LATENCY-1];
  logic signed [17:0] line_data  [1:LATENCY-1];

  always_ff @(posedge clk) begin
    line_valid[1] <= geo_valid;
    line_lane[1]  <= geo_lane;
    line_slot[1]  <= geo_slot;
    line_is_y[1]  <= geo_is_y;
    line_data[1]  <= geo_data;
    for (int k = 2; k <= LATENCY - 1; k++) begin
      line_valid[k] <= line_valid[k-1];
      line_lane[k]  <= line_lane[k-1];
      line_slot[k]  <= line_slot[k-1];
      line_is_y[k]  <= line_is_y[k-1];
      line_data[k]  <= line_data[k-1];
    end
  end

  // ==========================================================================
  // Squared distance
  // ==========================================================================

  // gx and gy arrive on consecutive cycles, so one multiplier squares both
  // and the square of gx waits one cycle for that of gy.
  // Only the scaled squares and constant are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_product;
  logic signed [35:0] constant_product;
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

  // ==========================================================================
  // Output copies
  // ==========================================================================

  // The last stage is repeated once per group of lanes, so that no register
  // drives all twelve lanes across the die. The copies are kept because
  // Yosys merges identical registers.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] rounded_base;
    /* verilator lint_on UNUSEDSIGNAL */

    (* keep *)
    always_ff @(posedge clk) begin
      out_valid[copy]  <= line_valid[LATENCY-1];
      out_lane[copy]   <= line_lane[LATENCY-1];
      out_slot[copy]   <= line_slot[LATENCY-1];
      out_is_y[copy]   <= line_is_y[LATENCY-1];
      out_data[copy]   <= line_data[LATENCY-1];
      out_base[copy]   <= base_fixed - 23'(focus_constant);
      rounded_base     <= base_rounding - 23'(focus_constant);
    end

    assign out_offset[copy] = rounded_base[15:4];
  end

endmodule
