// ============================================================================
// delay_generator.sv   Lane delays, read positions and carrier phasors
// ============================================================================

module delay_generator #(
  parameter int LANE = 0
) (
  input  logic               clk,

  // geometry broadcast and grid of the map being set up
  input  logic               geo_valid,
  input  logic [3:0]         geo_lane,
  input  logic [2:0]         geo_slot,
  input  logic               geo_is_y,
  input  logic signed [17:0] geo_data,
  input  logic signed [22:0] geo_base,       // with gy, from the focus setup
  input  logic [11:0]        geo_offset,
  input  logic               setup_bank,
  input  logic signed [17:0] grid_u0,
  input  logic signed [17:0] grid_du,
  input  logic signed [17:0] grid_v0,
  input  logic signed [17:0] grid_dv,

  // slot stream, one microphone per cycle
  input  logic               slot_valid,
  input  logic [2:0]         slot_phase,
  input  logic [3:0][3:0]    step_index,     // {slot_bank, slot_phase} once per table
  input  logic               slot_first_col,
  input  logic               slot_first_row,
  input  logic               slot_band,
  input  logic [7:0]         slot_index,
  input  logic [16:0]        band0_freq,
  input  logic [16:0]        band1_freq,
  input  logic [14:0]        focus_curvature,

  // read position, eleven cycles after the slot input
  output logic               tap_valid,
  output logic [2:0]         tap_phase,
  output logic [8:0]         tap_addr,
  output logic [9:0]         tap_frac,

  // carrier phasor, three cycles after the read position
  output logic signed [17:0] tap_cos,
  output logic signed [17:0] tap_sin
);

  // The focus setup delivers the start base above bit 13, and the bits
  // below are those of the pair offset alone.
  localparam logic [12:0] PAIR_LOW = (LANE % 2 == 1) ? 13'd2731 : 13'd0;

  // ==========================================================================
  // Per-microphone tables
  // ==========================================================================

  // Steps and starts hold two banks, so the next map is set up while the
  // current one runs. Delay state is one entry per microphone.
  logic signed [29:0] column_step [16];
  logic signed [29:0] row_step    [16];
  logic signed [35:0] start_delay [16];
  logic [11:0]        focus_offset [16];
  logic signed [35:0] delay_now   [8];
  logic signed [35:0] delay_row   [8];

  // ==========================================================================
  // Setup sequencer
  // ==========================================================================

  logic signed [17:0] hold_gx;
  logic signed [17:0] hold_gy;
  logic signed [22:0] hold_base;
  logic [2:0]         setup_slot;
  logic [3:0]         setup_step;     // one-hot issue step
  logic [3:0]         step_delay [1:5];
  logic [2:0]         slot_delay [1:5];
  logic               setup_active;
  logic signed [17:0] setup_a;
  logic signed [17:0] setup_b;

  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [35:0] product;
  logic signed [35:0] start_sum;

  always_ff @(posedge clk) begin
    if (geo_valid && geo_lane == 4'(LANE)) begin
      if (geo_is_y) begin
        hold_gy   <= geo_data;
        hold_base <= geo_base;
        focus_offset[{setup_bank, geo_slot}] <= geo_offset;
      end else begin
        hold_gx <= geo_data;
      end
      setup_slot <= geo_slot;
    end
  end

  // gy arrives one cycle after gx, and the next pair of this lane comes 24
  // cycles later, so four steps per pair never overlap. A step issued
  // from setup_step[k] finds its product at step_delay[4][k] and its scaled
  // product register at step_delay[5][k].
  always_ff @(posedge clk) begin
    setup_step    <= {setup_step[2:0], geo_valid && geo_is_y && geo_lane == 4'(LANE)};
    step_delay[1] <= setup_step;
    slot_delay[1] <= setup_slot;
    for (int k = 2; k <= 5; k++) begin
      step_delay[k] <= step_delay[k-1];
      slot_delay[k] <= slot_delay[k-1];
    end
  end

  // ==========================================================================
  // Stage 0, table read and step select
  // ==========================================================================

  logic signed [35:0] operand_base;
  logic signed [35:0] operand_step;

  always_comb begin
    if (slot_first_col && slot_first_row) begin
      operand_base = start_delay[step_index[0]];
      operand_step = '0;
    end else if (slot_first_col) begin
      operand_base = delay_row[slot_phase];
      operand_step = 36'(row_step[step_index[1]]);
    end else begin
      operand_base = delay_now[slot_phase];
      operand_step = 36'(column_step[step_index[2]]);
    end
  end

  logic               s1_valid;
  logic [2:0]         s1_phase;
  logic               s1_first_col;
  logic               s1_band;
  logic [7:0]         s1_index;
  logic signed [35:0] s1_base;
  logic signed [35:0] s1_step;
  logic [11:0]        s1_offset;

  always_ff @(posedge clk) begin
    s1_valid     <= slot_valid;
    s1_phase     <= slot_phase;
    s1_first_col <= slot_first_col;
    s1_band      <= slot_band;
    s1_index     <= slot_index;
    s1_base      <= operand_base;
    s1_step      <= operand_step;
    s1_offset    <= focus_offset[step_index[3]];
  end

  // ==========================================================================
  // Stage 1, delay step and write-back
  // ==========================================================================

  logic signed [35:0] delay_next;

  assign delay_next = s1_base + s1_step;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      delay_now[s1_phase] <= delay_next;
      if (s1_first_col)
        delay_row[s1_phase] <= delay_next;
    end
  end

  logic               s2_valid;
  logic [2:0]         s2_phase;
  logic               s2_band;
  logic [7:0]         s2_index;
  logic signed [35:11] s2_delay;
  logic [11:0]        s2_offset;

  always_ff @(posedge clk) begin
    s2_valid  <= s1_valid;
    s2_phase  <= s1_phase;
    s2_band   <= s1_band;
    s2_index  <= s1_index;
    s2_delay  <= delay_next[35:11];
    s2_offset <= s1_offset;
  end

  // ==========================================================================
  // Stages 2 to 8, focus term
  // ==========================================================================

  // The far-field delay modulo 32 samples is squared at stage 2, the square
  // is scaled by the curvature at stage 5, and the term leaves the second
  // multiplier at stage 8. Only the upper 12 bits of the offset subtraction
  // carry, because the offset has six zero bits below it.
  logic signed [17:0] far_delay;
  // Only the bits of the scaled square and term are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_product;
  logic signed [35:0] term_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]        focus_term;

  assign far_delay = {s2_delay[28:17] - s2_offset, s2_delay[16:11]};

  dsp_multiplier square_multiplier (.clk(clk), .a(far_delay), .b(far_delay), .product(square_product));

  dsp_multiplier term_multiplier (
    .clk     (clk),
    .a       ({1'b0, square_product[34:18]}),
    .b       ({3'd0, focus_curvature}),
    .product (term_product)
  );

  assign focus_term = term_product[30:17];

  // Delay line of the upper delay bits and slot tags
  localparam int TERM = 8;

  logic               line_valid [3:TERM];
  logic [2:0]         line_phase [3:TERM];
  logic               line_band  [3:TERM];
  logic [7:0]         line_index [3:TERM];
  logic signed [22:0] line_delay [3:TERM];

  always_ff @(posedge clk) begin
    line_valid[3] <= s2_valid;
    line_phase[3] <= s2_phase;
    line_band[3]  <= s2_band;
    line_index[3] <= s2_index;
    line_delay[3] <= s2_delay[35:13];
    for (int k = 4; k <= TERM; k++) begin
      line_valid[k] <= line_valid[k-1];
      line_phase[k] <= line_phase[k-1];
      line_band[k]  <= line_band[k-1];
      line_index[k] <= line_index[k-1];
      line_delay[k] <= line_delay[k-1];
    end
  end

  // ==========================================================================
  // Stage 8, focus term and rounding to 10 fraction bits
  // ==========================================================================

  // The rounding constant enters as a carry below both operands, so the
  // 24-bit sum of delay, term and one needs a single adder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] delay_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign delay_sum = {line_delay[TERM][22], line_delay[TERM], 1'b1} + {10'd0, focus_term, 1'b1};

  logic               s9_valid;
  logic [2:0]         s9_phase;
  logic               s9_band;
  logic [7:0]         s9_index;
  logic signed [22:0] s9_rounded;

  always_ff @(posedge clk) begin
    s9_valid   <= line_valid[TERM];
    s9_phase   <= line_phase[TERM];
    s9_band    <= line_band[TERM];
    s9_index   <= line_index[TERM];
    s9_rounded <= delay_sum[24:2];
  end

  // ==========================================================================
  // Stage 9, delay limit and multiplier operands
  // ==========================================================================

  logic [16:0] delay_limited;

  // Limit by sign and high bits, which is shorter than two compares
  always_comb begin
    if (s9_rounded[22])
      delay_limited = '0;
    else if (|s9_rounded[21:17])
      delay_limited = 17'd131071;
    else
      delay_limited = s9_rounded[16:0];
  end

  logic        s10_valid;
  logic [2:0]  s10_phase;
  logic        s10_band;
  logic [7:0]  s10_index;
  logic [16:0] s10_delay;

  always_ff @(posedge clk) begin
    s10_valid <= s9_valid;
    s10_phase <= s9_phase;
    s10_band  <= s9_band;
    s10_index <= s9_index;
    s10_delay <= delay_limited;
  end

  // The multiplier forms F_b t_m while slots run and the four setup
  // products while the lane is idle. Setup operands are staged one cycle
  // ahead so that the slot path sees a two-way select only, and the
  // multiplier input registers take the place of the stage 10 operands.
  always_ff @(posedge clk) begin
    setup_active <= |setup_step;
    case (1'b1)
      setup_step[0]: begin setup_a <= hold_gx; setup_b <= grid_du; end
      setup_step[1]: begin setup_a <= hold_gy; setup_b <= grid_dv; end
      setup_step[2]: begin setup_a <= hold_gx; setup_b <= grid_u0; end
      setup_step[3]: begin setup_a <= hold_gy; setup_b <= grid_v0; end
      default:       begin setup_a <= hold_gx; setup_b <= grid_du; end
    endcase
  end

  assign mul_a = setup_active ? setup_a : {1'b0, s9_band ? band1_freq : band0_freq};
  assign mul_b = setup_active ? setup_b : {1'b0, delay_limited};

  dsp_multiplier phase_multiplier (.clk(clk), .a(mul_a), .b(mul_b), .product(product));

  // ==========================================================================
  // Stage 10, read position
  // ==========================================================================

  logic [17:0] delay_negated;

  assign delay_negated = -{1'b0, s10_delay};

  always_ff @(posedge clk) begin
    tap_valid <= s10_valid;
    tap_phase <= s10_phase;
    tap_addr  <= {s10_band, s10_index + delay_negated[17:10]};
    tap_frac  <= delay_negated[9:0];
  end

  // ==========================================================================
  // Setup results
  // ==========================================================================

  // The scaled product is registered before the sums. The start base,
  // focus constant included, is held from the gy word.
  logic signed [29:0] product_scaled;

  always_ff @(posedge clk)
    product_scaled <= 30'(product >>> 6);

  always_ff @(posedge clk) begin
    if (step_delay[5][0])
      column_step[{setup_bank, slot_delay[5]}] <= product_scaled;
    if (step_delay[5][1])
      row_step[{setup_bank, slot_delay[5]}] <= product_scaled;
    if (step_delay[5][2])
      start_sum <= {hold_base, PAIR_LOW} + 36'(product_scaled);
    if (step_delay[5][3])
      start_delay[{setup_bank, slot_delay[5]}] <= start_sum + 36'(product_scaled);
  end

  // ==========================================================================
  // Stage 12, carrier table
  // ==========================================================================

  // The phase product leaves the multiplier one cycle after the read
  // position, and the table output register adds two more.
  carrier_rom carrier (
    .clk    (clk),
    .phase  (product[24:15]),
    .cosine (tap_cos),
    .sine   (tap_sin)
  );

endmodule
