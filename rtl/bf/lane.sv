// ============================================================================
// lane.sv   Beamformer lane, rings, generator and six multipliers
// ============================================================================

module lane #(
  parameter int LANE = 0
) (
  // ring write buses, one per front-end unit
  input  logic                   clk_fe,
  input  logic                   rst_fe,
  input  logic [3:0]             ring_valid,
  input  logic [3:0][5:0]        ring_mic,
  input  logic [3:0]             ring_band,
  input  logic [3:0][7:0]        ring_index,
  input  logic [3:0][17:0]       ring_xi,
  input  logic [3:0][17:0]       ring_xq,

  input  logic                   clk,

  // geometry broadcast and grid of the map being set up
  input  logic                   geo_valid,
  input  logic [3:0]             geo_lane,
  input  logic [2:0]             geo_slot,
  input  logic                   geo_is_y,
  input  logic signed [17:0]     geo_data,
  input  logic signed [22:0]     geo_base,
  input  logic [11:0]            geo_offset,
  input  logic                   setup_bank,
  input  logic signed [17:0]     grid_u0,
  input  logic signed [17:0]     grid_du,
  input  logic signed [17:0]     grid_v0,
  input  logic signed [17:0]     grid_dv,

  // slot broadcast
  input  logic                   slot_valid,
  input  logic [2:0]             slot_phase,
  input  logic                   slot_first_col,
  input  logic                   slot_first_row,
  input  logic                   slot_band,
  input  logic [7:0]             slot_index,
  input  logic                   slot_bank,
  input  logic [16:0]            band0_freq,
  input  logic [16:0]            band1_freq,
  input  logic [14:0]            focus_curvature,

  // partial beam, once per slot
  output logic                   partial_valid,
  output logic signed [20:0]     partial_i,
  output logic signed [20:0]     partial_q
);

  localparam int MICS = (LANE < 4) ? 6 : 5;

  // ==========================================================================
  // Ring write bus register
  // ==========================================================================

  logic [3:0]       bus_valid;
  logic [3:0][5:0]  bus_mic;
  logic [3:0][8:0]  bus_addr;
  logic [3:0][35:0] bus_data;

  // Every lane keeps its own copy of the bus and broadcast registers. Yosys
  // would otherwise merge the twelve identical copies into one register that
  // drives all lanes across the die.
  (* keep *)
  always_ff @(posedge clk_fe or posedge rst_fe) begin
    if (rst_fe)
      bus_valid <= '0;
    else
      bus_valid <= ring_valid;
  end

  (* keep *)
  always_ff @(posedge clk_fe) begin
    for (int unit = 0; unit < 4; unit++) begin
      bus_mic[unit]  <= ring_mic[unit];
      bus_addr[unit] <= {ring_band[unit], ring_index[unit]};
      bus_data[unit] <= {ring_xi[unit], ring_xq[unit]};
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  logic               geo_valid_r;
  logic [3:0]         geo_lane_r;
  logic [2:0]         geo_slot_r;
  logic               geo_is_y_r;
  logic signed [17:0] geo_data_r;
  logic signed [22:0] geo_base_r;
  logic [11:0]        geo_offset_r;

  logic               slot_valid_r;
  logic [2:0]         slot_phase_r;
  // One table index for each of the generator's four step tables, so that
  // no index bit drives every table of the lane
  logic [3:0][3:0]    step_index_r;
  logic               slot_first_col_r;
  logic               slot_first_row_r;
  logic               slot_band_r;
  logic [7:0]         slot_index_r;

  logic               setup_bank_r;
  logic signed [17:0] grid_u0_r, grid_du_r, grid_v0_r, grid_dv_r;
  logic [16:0]        band0_freq_r, band1_freq_r;
  logic [14:0]        focus_curvature_r;

  (* keep *)
  always_ff @(posedge clk) begin
    setup_bank_r     <= setup_bank;
    grid_u0_r        <= grid_u0;
    grid_du_r        <= grid_du;
    grid_v0_r        <= grid_v0;
    grid_dv_r        <= grid_dv;
    band0_freq_r     <= band0_freq;
    band1_freq_r     <= band1_freq;
    focus_curvature_r <= focus_curvature;
    geo_valid_r      <= geo_valid;
    geo_lane_r       <= geo_lane;
    geo_slot_r       <= geo_slot;
    geo_is_y_r       <= geo_is_y;
    geo_data_r       <= geo_data;
    geo_base_r       <= geo_base;
    geo_offset_r     <= geo_offset;
    slot_valid_r     <= slot_valid;
    slot_phase_r     <= slot_phase;
    step_index_r     <= {4{slot_bank, slot_phase}};
    slot_first_col_r <= slot_first_col;
    slot_first_row_r <= slot_first_row;
    slot_band_r      <= slot_band;
    slot_index_r     <= slot_index;
  end

  // ==========================================================================
  // Delay generator
  // ==========================================================================

  logic               tap_valid;
  logic [2:0]         tap_phase;
  logic [8:0]         tap_addr;
  logic [9:0]         tap_frac;
  logic signed [17:0] tap_cos;
  logic signed [17:0] tap_sin;

  delay_generator #(.LANE(LANE)) generator (
    .clk            (clk),
    .geo_valid      (geo_valid_r),
    .geo_lane       (geo_lane_r),
    .geo_slot       (geo_slot_r),
    .geo_is_y       (geo_is_y_r),
    .geo_data       (geo_data_r),
    .geo_base       (geo_base_r),
    .geo_offset     (geo_offset_r),
    .setup_bank     (setup_bank_r),
    .grid_u0        (grid_u0_r),
    .grid_du        (grid_du_r),
    .grid_v0        (grid_v0_r),
    .grid_dv        (grid_dv_r),
    .slot_valid     (slot_valid_r),
    .slot_phase     (slot_phase_r),
    .step_index     (step_index_r),
    .slot_first_col (slot_first_col_r),
    .slot_first_row (slot_first_row_r),
    .slot_band      (slot_band_r),
    .slot_index     (slot_index_r),
    .band0_freq     (band0_freq_r),
    .band1_freq     (band1_freq_r),
    .focus_curvature (focus_curvature_r),
    .tap_valid      (tap_valid),
    .tap_phase      (tap_phase),
    .tap_addr       (tap_addr),
    .tap_frac       (tap_frac),
    .tap_cos        (tap_cos),
    .tap_sin        (tap_sin)
  );

  // ==========================================================================
  // Stage pipeline tags
  // ==========================================================================

  // Stage k holds the microphone whose read position left the generator k
  // cycles earlier.
  localparam int LAST = 14;

  logic       stage_valid [1:LAST];
  logic [2:0] stage_phase [1:LAST];

  always_ff @(posedge clk) begin
    stage_valid[1] <= tap_valid;
    stage_phase[1] <= tap_phase;
    for (int k = 2; k <= LAST; k++) begin
      stage_valid[k] <= stage_valid[k-1];
      stage_phase[k] <= stage_phase[k-1];
    end
  end

  // ==========================================================================
  // History rings
  // ==========================================================================

  // Ring j reads x[a] in the cycle after its read position arrives and
  // x[a+1] in the next, so each ring port is busy two cycles of six. The
  // ring output register presents x[a] at stage 3 and x[a+1] at stage 4.
  logic [8:0]  read_addr   [6];
  logic        read_enable [6];
  logic        read_second [6];
  logic [35:0] ring_data   [6];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (tap_valid && tap_phase == 3'(j)) begin
        read_addr[j]   <= tap_addr;
        read_enable[j] <= 1'b1;
        read_second[j] <= 1'b1;
      end else begin
        read_addr[j]   <= {read_addr[j][8], read_addr[j][7:0] + 8'd1};
        read_enable[j] <= read_second[j];
        read_second[j] <= 1'b0;
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_ring
    if (j < MICS) begin : g_present
      localparam int MIC  = LANE + 12 * j;
      localparam int UNIT = MIC / 16;

      ebr_512x36 ring (
        .wr_clk   (clk_fe),
        .wr_en    (bus_valid[UNIT] && bus_mic[UNIT] == 6'(MIC)),
        .wr_addr  (bus_addr[UNIT]),
        .wr_data  (bus_data[UNIT]),
        .rd_clk   (clk),
        .rd_en    (read_enable[j]),
        .rd_addr  (read_addr[j]),
        .rd_clear (1'b0),
        .rd_data  (ring_data[j])
      );
    end else begin : g_absent
      assign ring_data[j] = '0;
    end
  end

  // ==========================================================================
  // Sample pair select
  // ==========================================================================

  // The ring outputs are merged by AND-OR under one-hot enables decoded a
  // cycle ahead. Every 9-bit group has its own enable copy, so no enable
  // net spans all rings and bits. The copies are one packed vector because
  // Yosys keeps registers of a kept block apart only when they are packed.
  localparam int GROUPS = 4;

  logic [6*GROUPS-1:0] pick_first;
  logic [6*GROUPS-1:0] pick_second;
  logic [35:0]        first_word;
  logic [35:0]        second_word;
  logic signed [17:0] first_i,  first_q;
  logic signed [17:0] second_i, second_q;
  logic signed [17:0] base_i,   base_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      pick_first[6*g +: 6]  <= 6'd1 << stage_phase[2];
      pick_second[6*g +: 6] <= pick_first[6*g +: 6];
    end
  end

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int j = 0; j < 6; j++)
      for (int b = 0; b < 36; b++) begin
        first_word[b]  = first_word[b]  | (ring_data[j][b] & pick_first[6 * (b / 9) + j]);
        second_word[b] = second_word[b] | (ring_data[j][b] & pick_second[6 * (b / 9) + j]);
      end
  end

  always_ff @(posedge clk) begin
    {first_i, first_q}   <= first_word;
    {second_i, second_q} <= second_word;
    base_i               <= first_i;
    base_q               <= first_q;
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  // The difference and the fraction enter the multiplier registers at
  // stage 6, and the step leaves them at stage 8.
  logic [9:0]         frac_delay [1:5];
  logic signed [17:0] interp_frac;
  logic signed [17:0] diff_i, diff_q;
  logic signed [17:0] hold_i [6:8];
  logic signed [17:0] hold_q [6:8];
  logic signed [35:0] step_i, step_q;

  assign interp_frac = {8'd0, frac_delay[5]};
  assign diff_i      = second_i - base_i;
  assign diff_q      = second_q - base_q;

  always_ff @(posedge clk) begin
    frac_delay[1] <= tap_frac;
    for (int k = 2; k <= 5; k++)
      frac_delay[k] <= frac_delay[k-1];

    hold_i[6] <= base_i;
    hold_q[6] <= base_q;
    for (int k = 7; k <= 8; k++) begin
      hold_i[k] <= hold_i[k-1];
      hold_q[k] <= hold_q[k-1];
    end
  end

  dsp_multiplier interp_i (.clk(clk), .a(diff_i), .b(interp_frac), .product(step_i));
  dsp_multiplier interp_q (.clk(clk), .a(diff_q), .b(interp_frac), .product(step_q));

  logic signed [18:0] step_round_i, step_round_q;
  logic signed [17:0] round_base_i, round_base_q;

  always_ff @(posedge clk) begin
    step_round_i <= 19'((step_i + 36'sd512) >>> 10);
    step_round_q <= 19'((step_q + 36'sd512) >>> 10);
    round_base_i <= hold_i[8];
    round_base_q <= hold_q[8];
  end

  // ==========================================================================
  // Carrier rotation
  // ==========================================================================

  // The phasor arrives at stage 3. The interpolated sample and the phasor
  // enter the multiplier registers at stage 10, and the products leave
  // them at stage 12.
  logic signed [17:0] cos_delay [4:9];
  logic signed [17:0] sin_delay [4:9];
  logic signed [17:0] rot_x_i, rot_x_q;
  logic signed [35:0] prod_ic, prod_qs, prod_qc, prod_is;
  logic signed [35:0] sum_i, sum_q;

  assign rot_x_i = 18'(19'(round_base_i) + step_round_i);
  assign rot_x_q = 18'(19'(round_base_q) + step_round_q);

  always_ff @(posedge clk) begin
    cos_delay[4] <= tap_cos;
    sin_delay[4] <= tap_sin;
    for (int k = 5; k <= 9; k++) begin
      cos_delay[k] <= cos_delay[k-1];
      sin_delay[k] <= sin_delay[k-1];
    end
  end

  dsp_multiplier rotate_ic (.clk(clk), .a(rot_x_i), .b(cos_delay[9]), .product(prod_ic));
  dsp_multiplier rotate_qs (.clk(clk), .a(rot_x_q), .b(sin_delay[9]), .product(prod_qs));
  dsp_multiplier rotate_qc (.clk(clk), .a(rot_x_q), .b(cos_delay[9]), .product(prod_qc));
  dsp_multiplier rotate_is (.clk(clk), .a(rot_x_i), .b(sin_delay[9]), .product(prod_is));

  always_ff @(posedge clk) begin
    sum_i <= prod_ic + prod_qs;
    sum_q <= prod_qc - prod_is;
  end

  // ==========================================================================
  // Partial beam
  // ==========================================================================

  // The rounding stage zeroes an absent microphone and marks the first of
  // each slot, so the accumulator sees one select and one adder.
  logic signed [17:0] rotated_i, rotated_q;
  logic               acc_restart;
  logic signed [20:0] acc_i, acc_q;
  logic signed [20:0] acc_next_i, acc_next_q;
  logic               present;

  assign present = stage_valid[LAST-1] && int'(stage_phase[LAST-1]) < MICS;

  always_ff @(posedge clk) begin
    rotated_i   <= present ? 18'((sum_i + 36'sd65536) >>> 17) : 18'sd0;
    rotated_q   <= present ? 18'((sum_q + 36'sd65536) >>> 17) : 18'sd0;
    acc_restart <= stage_phase[LAST-1] == 3'd0;
  end

  assign acc_next_i = (acc_restart ? 21'sd0 : acc_i) + 21'(rotated_i);
  assign acc_next_q = (acc_restart ? 21'sd0 : acc_q) + 21'(rotated_q);

  always_ff @(posedge clk) begin
    acc_i     <= acc_next_i;
    acc_q     <= acc_next_q;
    partial_i <= acc_next_i;
    partial_q <= acc_next_q;
  end

  always_ff @(posedge clk)
    partial_valid <= stage_valid[LAST] && stage_phase[LAST] == 3'd5;

endmodule
