// ============================================================================
// tb_lane.sv   Lane test, back-to-back slots at distinct delays
// ============================================================================

`timescale 1ns / 1ps

module tb_lane;

  import acam_pkg::*;
  import bf_reference::*;

  function automatic int lane_of(int k);
    return k == 0 ? 0 : 7;
  endfunction

  // ==========================================================================
  // Clocks and stimulus signals
  // ==========================================================================

  logic clk_fe = 1'b0;
  logic clk    = 1'b0;
  logic rst_fe = 1'b1;

  always #10 clk_fe = ~clk_fe;
  always #4  clk    = ~clk;

  logic [3:0]         ring_valid = '0;
  logic [3:0][5:0]    ring_mic   = '0;
  logic [3:0]         ring_band  = '0;
  logic [3:0][7:0]    ring_index = '0;
  logic [3:0][17:0]   ring_xi    = '0;
  logic [3:0][17:0]   ring_xq    = '0;

  logic               geo_valid  = 1'b0;
  logic [3:0]         geo_lane   = '0;
  logic [2:0]         geo_slot   = '0;
  logic               geo_is_y   = 1'b0;
  logic signed [17:0] geo_data   = '0;
  logic               setup_bank = 1'b0;
  imaging_config_t    setup_set;
  logic [14:0]        curvature  = '0;

  logic               focus_valid;
  logic [3:0]         focus_lane;
  logic [2:0]         focus_slot;
  logic               focus_is_y;
  logic signed [17:0] focus_data;
  logic signed [22:0] focus_base;
  logic [11:0]        focus_offset;

  logic               slot_valid     = 1'b0;
  logic [2:0]         slot_phase     = '0;
  logic               slot_first_col = 1'b0;
  logic               slot_first_row = 1'b0;
  logic               slot_band      = 1'b0;
  logic [7:0]         slot_index     = '0;
  logic               slot_bank      = 1'b0;

  logic               partial_valid [2];
  logic signed [20:0] partial_i     [2];
  logic signed [20:0] partial_q     [2];

  localparam logic [16:0] FREQ0 = 17'd50332;
  localparam logic [16:0] FREQ1 = 17'd80531;

  // ==========================================================================
  // Focus setup and lanes under test
  // ==========================================================================

  focus_setup focus (
    .clk             (clk),
    .geo_valid       (geo_valid),
    .geo_lane        (geo_lane),
    .geo_slot        (geo_slot),
    .geo_is_y        (geo_is_y),
    .geo_data        (geo_data),
    .delay_base      (setup_set.delay_base),
    .focus_curvature (setup_set.focus_curvature),
    .out_valid       (focus_valid),
    .out_lane        (focus_lane),
    .out_slot        (focus_slot),
    .out_is_y        (focus_is_y),
    .out_data        (focus_data),
    .out_base        (focus_base),
    .out_offset      (focus_offset)
  );

  for (genvar k = 0; k < 2; k++) begin : g_dut
    lane #(.LANE(k == 0 ? 0 : 7)) dut (
      .clk_fe         (clk_fe),
      .rst_fe         (rst_fe),
      .ring_valid     (ring_valid),
      .ring_mic       (ring_mic),
      .ring_band      (ring_band),
      .ring_index     (ring_index),
      .ring_xi        (ring_xi),
      .ring_xq        (ring_xq),
      .clk            (clk),
      .geo_valid      (focus_valid),
      .geo_lane       (focus_lane),
      .geo_slot       (focus_slot),
      .geo_is_y       (focus_is_y),
      .geo_data       (focus_data),
      .geo_base       (focus_base),
      .geo_offset     (focus_offset),
      .setup_bank     (setup_bank),
      .grid_u0        (setup_set.u0),
      .grid_du        (setup_set.du),
      .grid_v0        (setup_set.v0),
      .grid_dv        (setup_set.dv),
      .slot_valid     (slot_valid),
      .slot_phase     (slot_phase),
      .slot_first_col (slot_first_col),
      .slot_first_row (slot_first_row),
      .slot_band      (slot_band),
      .slot_index     (slot_index),
      .slot_bank      (slot_bank),
      .band0_freq     (FREQ0),
      .band1_freq     (FREQ1),
      .focus_curvature (curvature),
      .partial_valid  (partial_valid[k]),
      .partial_i      (partial_i[k]),
      .partial_q      (partial_q[k])
    );
  end

  // ==========================================================================
  // Expected partial beams
  // ==========================================================================

  longint expect_i0 [$];
  longint expect_q0 [$];
  longint expect_i1 [$];
  longint expect_q1 [$];

  function automatic int pending_slots(int k);
    return k == 0 ? expect_i0.size() : expect_i1.size();
  endfunction

  task automatic push_expect(input int k, input longint ei, input longint eq);
    if (k == 0) begin
      expect_i0.push_back(ei);
      expect_q0.push_back(eq);
    end else begin
      expect_i1.push_back(ei);
      expect_q1.push_back(eq);
    end
  endtask

  task automatic pop_expect(input int k, output longint ei, output longint eq);
    if (k == 0) begin
      ei = expect_i0.pop_front();
      eq = expect_q0.pop_front();
    end else begin
      ei = expect_i1.pop_front();
      eq = expect_q1.pop_front();
    end
  endtask
  int     checked  [2];
  int     errors   = 0;
  int     distinct_slots = 0;
  int     total_slots    = 0;
  int     focused_taps   = 0;
  int     focus_taps     = 0;
  bit     count_distinct = 1'b1;
  longint largest_constant = 0;
  longint largest_term     = 0;
  int     limited_low      = 0;
  int     limited_high     = 0;

  task automatic expect_slot(input imaging_config_t set, input int b, input int r, input int c,
                             input longint index);
    longint yi, yq, si, sq;
    longint seen [$];
    bit     unique_delays;
    for (int k = 0; k < 2; k++) begin
      si = 0;
      sq = 0;
      seen = {};
      unique_delays = 1'b1;
      for (int m = lane_of(k); m < 64; m += 12) begin
        longint t;
        imaging_config_t far_set;
        t = delay(set, m, r, c);
        far_set = set;
        far_set.focus_curvature = '0;
        if (set.focus_curvature != '0) begin
          focus_taps++;
          if (delay(far_set, m, r, c) != t)
            focused_taps++;
        end
        if (focus_constant(set, m) > largest_constant)
          largest_constant = focus_constant(set, m);
        if (focus_term(set, m, r, c) > largest_term)
          largest_term = focus_term(set, m, r, c);
        limited_low  += int'(t == 0);
        limited_high += int'(t == 131071);
        foreach (seen[j])
          if (seen[j] == t)
            unique_delays = 1'b0;
        seen.push_back(t);
        rotated(set, m, b, r, c, index, yi, yq);
        si += yi;
        sq += yq;
      end
      push_expect(k, si, sq);
      if (count_distinct) begin
        total_slots++;
        if (unique_delays)
          distinct_slots++;
      end
    end
  endtask

  for (genvar k = 0; k < 2; k++) begin : g_check
    always @(posedge clk) begin
      if (partial_valid[k]) begin
        if (pending_slots(k) == 0) begin
          $display("ERROR lane %0d: partial beam without a slot", lane_of(k));
          errors++;
        end else begin
          longint ei, eq;
          pop_expect(k, ei, eq);
          if (longint'(partial_i[k]) != ei || longint'(partial_q[k]) != eq) begin
            if (errors < 20)
              $display("ERROR lane %0d slot %0d: got %0d %0d expected %0d %0d", lane_of(k),
                       checked[k], partial_i[k], partial_q[k], ei, eq);
            errors++;
          end
          checked[k]++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic fill_rings();
    for (int n = 0; n < 256; n++)
      for (int w = 0; w < 32; w++) begin
        @(posedge clk_fe);
        for (int u = 0; u < 4; u++) begin
          int m;
          m = 16 * u + w / 2;
          ring_valid[u] <= 1'b1;
          ring_mic[u]   <= 6'(m);
          ring_band[u]  <= 1'(w % 2);
          ring_index[u] <= 8'(n);
          ring_xi[u]    <= 18'(sample_i(m, w % 2, n));
          ring_xq[u]    <= 18'(sample_q(m, w % 2, n));
        end
      end
    @(posedge clk_fe);
    ring_valid <= '0;
  endtask

  task automatic setup(input imaging_config_t set, input logic bank);
    @(posedge clk);
    setup_set  <= set;
    setup_bank <= bank;
    repeat (4) @(posedge clk);
    for (int w = 0; w < 128; w++) begin
      @(posedge clk);
      geo_valid <= 1'b1;
      geo_lane  <= 4'((w / 2) % 12);
      geo_slot  <= 3'((w / 2) / 12);
      geo_is_y  <= 1'(w % 2);
      geo_data  <= 18'(w % 2 == 1 ? geo_y[w / 2] : geo_x[w / 2]);
    end
    @(posedge clk);
    geo_valid <= 1'b0;
    repeat (32) @(posedge clk);
  endtask

  // Slots of one pass follow each other without a gap
  task automatic stream(input imaging_config_t set, input logic bank, input longint index);
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < int'(set.rows); r++)
        for (int c = 0; c < int'(set.cols); c++) begin
          expect_slot(set, b, r, c, index);
          for (int j = 0; j < 6; j++) begin
            @(posedge clk);
            slot_valid     <= 1'b1;
            slot_phase     <= 3'(j);
            slot_first_col <= c == 0;
            slot_first_row <= r == 0;
            slot_band      <= 1'(b);
            slot_index     <= 8'(index);
            slot_bank      <= bank;
          end
        end
  endtask

  function automatic imaging_config_t make_set(int cols, int rows, int base, int u0, int du,
                                               int v0, int dv, int focus = 0);
    imaging_config_t set;
    set             = '0;
    set.band0_freq  = FREQ0;
    set.band1_freq  = FREQ1;
    set.cols        = 7'(cols);
    set.rows        = 6'(rows);
    set.delay_base  = 7'(base);
    set.u0          = 18'(u0);
    set.du          = 18'(du);
    set.v0          = 18'(v0);
    set.dv          = 18'(dv);
    set.power_shift = 4'd6;
    set.snapshots   = 7'd1;
    set.spacing     = 8'd10;
    set.period      = 16'd651;
    set.focus_curvature = 15'(focus);
    return set;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  imaging_config_t set_a, set_b, set_c;
  imaging_config_t near_a, near_b, middle_a;
  imaging_config_t edge_a, edge_b;

  initial begin
    // The geometry comes from the sample hash rather than $urandom, so
    // every simulator draws the same array.
    for (int m = 0; m < 64; m++) begin
      geo_x[m] = hash_value(m, 0, 1000, 7);
      geo_y[m] = hash_value(m, 1, 1000, 7);
    end
    for (int i = 0; i < 1024; i++)
      if (carrier_sin_entry(10'(i)) != carrier_cos_entry(10'(i - 256))) begin
        $display("ERROR carrier table: SIN[%0d] differs from COS[%0d]", i, (i - 256) & 1023);
        errors++;
      end

    set_a = make_set(7, 5, 64, -32390, 820, 24190, -820);
    set_b = make_set(9, 4, 2, 30000, -4000, -30000, 3000);
    set_c = make_set(5, 6, 126, 20000, 2500, 10000, -1900);

    repeat (5) @(posedge clk_fe);
    rst_fe <= 1'b0;
    fill_rings();

    setup(set_a, 1'b0);
    setup(set_b, 1'b1);
    stream(set_a, 1'b0, 200);
    stream(set_b, 1'b1, 131);
    stream(set_a, 1'b0, 254);
    @(posedge clk);
    slot_valid <= 1'b0;
    setup(set_c, 1'b0);
    stream(set_c, 1'b0, 160);
    stream(set_b, 1'b1, 222);
    @(posedge clk);
    slot_valid <= 1'b0;
    repeat (60) @(posedge clk);

    // Nearest focus at the corners of the default grid, then a middle focus
    // over the whole direction range. The slots of a map share its
    // curvature, which changes only between maps.
    near_a   = make_set(6, 5, 8, -32390, 820, 24190, -820, 31567);
    near_b   = make_set(6, 5, 8, -32390 + 74 * 820, 820, 24190 - 55 * 820, -820, 31567);
    middle_a = make_set(7, 6, 8, -60000, 20000, 60000, -24000, 11049);
    curvature <= 15'd31567;
    setup(near_a, 1'b1);
    setup(near_b, 1'b0);
    stream(near_a, 1'b1, 190);
    stream(near_b, 1'b0, 240);
    @(posedge clk);
    slot_valid <= 1'b0;
    repeat (60) @(posedge clk);
    curvature <= 15'd11049;
    setup(middle_a, 1'b1);
    stream(middle_a, 1'b1, 150);
    @(posedge clk);
    slot_valid <= 1'b0;
    repeat (60) @(posedge clk);

    // Largest microphone constant, terms near their largest and both delay
    // limits, on geometry and directions beyond the physical range. Clipped
    // delays coincide, so these slots are left out of the distinct count.
    for (int m = 0; m < 64; m += 12) begin
      geo_x[m]     = -131072;
      geo_y[m]     = -131072;
      geo_x[m + 7] = m < 48 ? 131071 : -131072;
      geo_y[m + 7] = -131072;
    end
    edge_a = make_set(5, 4, 127, -65536, 30000, -65536, 40000, 31567);
    edge_b = make_set(5, 4, 0, 65535, -30000, -65536, 40000, 31567);
    count_distinct = 1'b0;
    curvature <= 15'd31567;
    setup(edge_a, 1'b0);
    setup(edge_b, 1'b1);
    stream(edge_a, 1'b0, 254);
    stream(edge_b, 1'b1, 200);
    @(posedge clk);
    slot_valid <= 1'b0;
    repeat (60) @(posedge clk);
    if (largest_constant != 7891 || largest_term < 15000 || limited_low == 0 || limited_high == 0) begin
      $display("ERROR extremes not reached: constant %0d term %0d, %0d delays at 0 and %0d at the top",
               largest_constant, largest_term, limited_low, limited_high);
      errors++;
    end

    for (int k = 0; k < 2; k++)
      if (pending_slots(k) != 0) begin
        $display("ERROR lane %0d: %0d slots never delivered", lane_of(k), pending_slots(k));
        errors++;
      end
    if (distinct_slots * 10 < total_slots * 9) begin
      $display("ERROR only %0d of %0d slots had distinct delays", distinct_slots, total_slots);
      errors++;
    end
    if (focused_taps * 2 < focus_taps) begin
      $display("ERROR focusing moved only %0d of %0d delays", focused_taps, focus_taps);
      errors++;
    end
    $display("lane test: %0d and %0d slots checked, %0d of %0d with distinct delays, %0d errors",
             checked[0], checked[1], distinct_slots, total_slots, errors);
    $display("focusing moved %0d of %0d delays, largest K_m %0d and Phi %0d, %0d delays at 0 and %0d at the top",
             focused_taps, focus_taps, largest_constant, largest_term, limited_low, limited_high);
    if (errors == 0)
      $display("PASS tb_lane");
    else
      $display("FAIL tb_lane");
    $finish;
  end

endmodule
