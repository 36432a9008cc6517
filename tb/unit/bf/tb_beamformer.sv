// ============================================================================
// tb_beamformer.sv   Beamformer map records against the reference
// ============================================================================

`timescale 1ns / 1ps

module tb_beamformer;

  import acam_pkg::*;
  import bf_reference::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic clk_fe    = 1'b0;
  logic clk_bf    = 1'b0;
  logic rst_fe    = 1'b1;
  logic rst_bf    = 1'b1;
  logic rst_count = 1'b1;

  always #10 clk_fe = ~clk_fe;
  always #4  clk_bf = ~clk_bf;

  logic [3:0]       ring_valid = '0;
  logic [3:0][5:0]  ring_mic   = '0;
  logic [3:0]       ring_band  = '0;
  logic [3:0][7:0]  ring_index = '0;
  logic [3:0][17:0] ring_xi    = '0;
  logic [3:0][17:0] ring_xq    = '0;

  logic [15:0]      written_gray    = '0;
  map_descriptor_t  descriptor      = '0;
  logic             desc_req_toggle = 1'b0;
  logic             desc_ack_toggle;
  logic [6:0]       geo_rd_addr;
  logic [17:0]      geo_rd_data;
  logic             imaging_enable  = 1'b1;
  logic             map_fifo_write;
  logic [33:0]      map_fifo_data;
  logic             map_fifo_ready  = 1'b0;
  logic [31:0]      maps_completed;
  logic [31:0]      maps_dropped;
  logic [31:0]      saturations;

  beamformer dut (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .clk_bf          (clk_bf),
    .rst_bf          (rst_bf),
    .rst_count       (rst_count),
    .ring_valid      (ring_valid),
    .ring_mic        (ring_mic),
    .ring_band       (ring_band),
    .ring_index      (ring_index),
    .ring_xi         (ring_xi),
    .ring_xq         (ring_xq),
    .written_gray    (written_gray),
    .descriptor      (descriptor),
    .desc_req_toggle (desc_req_toggle),
    .desc_ack_toggle (desc_ack_toggle),
    .geo_rd_addr     (geo_rd_addr),
    .geo_rd_data     (geo_rd_data),
    .imaging_enable  (imaging_enable),
    .map_fifo_write  (map_fifo_write),
    .map_fifo_data   (map_fifo_data),
    .map_fifo_ready  (map_fifo_ready),
    .maps_completed  (maps_completed),
    .maps_dropped    (maps_dropped),
    .saturations     (saturations)
  );

  // ==========================================================================
  // Active geometry, read in clk_bf
  // ==========================================================================

  logic [17:0] geometry [128];

  always @(posedge clk_bf)
    geo_rd_data <= geometry[geo_rd_addr];

  task automatic load_geometry();
    for (int m = 0; m < 64; m++) begin
      geometry[2*m]   = 18'(geo_x[m]);
      geometry[2*m+1] = 18'(geo_y[m]);
    end
  endtask

  // ==========================================================================
  // Ring writer and written count
  // ==========================================================================

  longint written     = 0;
  int     sample_gap  = 0;
  longint gap_from    = 0;
  longint last_sample = 0;

  initial begin
    wait (!rst_fe);
    for (longint n = 0; n <= last_sample; n++) begin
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
      ring_valid   <= '0;
      written       = n + 1;
      written_gray <= 16'(written) ^ (16'(written) >> 1);
      if (n >= gap_from)
        repeat (sample_gap) @(posedge clk_fe);
    end
  end

  // ==========================================================================
  // Map FIFO sink and record check
  // ==========================================================================

  longint expected [$];
  int     record_length [$];
  int     ready_percent = 70;
  bit     stall         = 1'b0;
  int     errors        = 0;
  int     words_seen    = 0;
  int     records_seen  = 0;
  int     position      = 0;

  always @(posedge clk_bf)
    map_fifo_ready <= !rst_bf && !stall && ($urandom_range(0, 99) < ready_percent);

  always @(posedge clk_bf) begin
    if (map_fifo_write) begin
      if (expected.size() == 0) begin
        if (errors < 20)
          $display("ERROR unexpected map word %h", map_fifo_data);
        errors++;
      end else begin
        longint want;
        bit     first, last;
        want  = expected.pop_front();
        first = position == 0;
        last  = position == record_length[0] - 1;
        if (longint'(map_fifo_data[31:0]) != want || map_fifo_data[32] != first
            || map_fifo_data[33] != last) begin
          if (errors < 20)
            $display("ERROR record %0d word %0d: got %h expected %h first %0d last %0d",
                     records_seen, position, map_fifo_data, want, first, last);
          errors++;
        end
        position++;
        if (last) begin
          position = 0;
          records_seen++;
          void'(record_length.pop_front());
        end
      end
      words_seen++;
    end
  end

  // ==========================================================================
  // Slot latency
  // ==========================================================================

  // Every slot is written to its accumulator a fixed number of cycles after
  // its last issue cycle (phase 5 of the issue counter).
  localparam int SLOT_LATENCY = 45;

  longint cycle           = 0;
  longint issue_cycles [$];
  int     latency_checked = 0;
  longint snapshot_first  = 0;
  longint last_write      = 0;     // counted from the first issue cycle as cycle 1

  always @(posedge clk_bf) begin
    cycle++;
    if (rst_bf) begin
      issue_cycles = {};
    end else begin
      if (dut.map_state == 2'd2 && dut.issue_phase == 3'd0 && dut.issue_col == '0
          && dut.issue_row == '0 && !dut.issue_band)
        snapshot_first = cycle;
      if (dut.map_state == 2'd2 && dut.issue_phase == 3'd5)
        issue_cycles.push_back(cycle);
      if (dut.slot_written) begin
        if (issue_cycles.size() == 0) begin
          $display("ERROR accumulator write without an issued slot");
          errors++;
        end else begin
          longint issued;
          issued = issue_cycles.pop_front();
          if (cycle - issued != SLOT_LATENCY) begin
            if (errors < 20)
              $display("ERROR slot written %0d cycles after its last issue cycle", cycle - issued);
            errors++;
          end
          latency_checked++;
          if (cycle - snapshot_first + 1 > last_write)
            last_write = cycle - snapshot_first + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Map issue
  // ==========================================================================

  logic ack_meta, ack_sync;

  always @(posedge clk_fe) begin
    ack_meta <= desc_ack_toggle;
    ack_sync <= ack_meta;
  end

  int expect_valid   = 0;
  int expect_dropped = 0;

  // Offered at the map start, like the scheduler, and held until acknowledged
  task automatic offer(input map_descriptor_t desc, input bit delivered = 1'b1);
    wait (written >= longint'(desc.start_index));
    @(posedge clk_fe);
    load_geometry();
    if (desc.history_ok && delivered) begin
      build_record(desc);
      foreach (record_words[i])
        expected.push_back(record_words[i]);
      record_length.push_back(record_words.size());
      expect_valid++;
    end else begin
      expect_dropped++;
    end
    descriptor      <= desc;
    desc_req_toggle <= ~desc_req_toggle;
    @(posedge clk_fe);
    wait (ack_sync == desc_req_toggle);
  endtask

  function automatic map_descriptor_t make_map(int number, int start, bit history, int cols, int rows,
                                               int snapshots, int spacing, int period, int shift,
                                               int base, int u0, int du, int v0, int dv,
                                               int focus = 0);
    map_descriptor_t desc;
    desc                      = '0;
    desc.map_number           = 32'(number);
    desc.start_index          = 32'(start);
    desc.history_ok           = history;
    desc.settings.band0_freq  = 17'd50332;
    desc.settings.band1_freq  = 17'd80531;
    desc.settings.cols        = 7'(cols);
    desc.settings.rows        = 6'(rows);
    desc.settings.snapshots   = 7'(snapshots);
    desc.settings.spacing     = 8'(spacing);
    desc.settings.period      = 16'(period);
    desc.settings.power_shift = 4'(shift);
    desc.settings.delay_base  = 7'(base);
    desc.settings.u0          = 18'(u0);
    desc.settings.du          = 18'(du);
    desc.settings.v0          = 18'(v0);
    desc.settings.dv          = 18'(dv);
    desc.settings.focus_curvature = 15'(focus);
    return desc;
  endfunction

  task automatic random_geometry(input int span);
    for (int m = 0; m < 64; m++) begin
      geo_x[m] = longint'($urandom_range(0, 2 * span)) - span;
      geo_y[m] = longint'($urandom_range(0, 2 * span)) - span;
    end
  endtask

  // Coherent unit-magnitude source towards one pixel of a map
  task automatic point_source(input map_descriptor_t desc, input int r0, input int c0);
    sample_mode = 1;
    for (int b = 0; b < 2; b++)
      for (int m = 0; m < 64; m++) begin
        int i;
        i = phase_index(desc.settings, b, delay(desc.settings, m, r0, c0));
        tone_i[m][b] = rnd(longint'(carrier_cos_entry(10'(i))) * 65535, 17);
        tone_q[m][b] = rnd(longint'(carrier_sin_entry(10'(i))) * 65535, 17);
      end
  endtask

  // Peak of each band of the last expected record
  task automatic check_peak(input map_descriptor_t desc, input int r0, input int c0);
    int pixels;
    pixels = int'(desc.settings.cols) * int'(desc.settings.rows);
    for (int b = 0; b < 2; b++) begin
      int     best;
      longint top;
      best = 0;
      top  = -1;
      for (int p = 0; p < pixels; p++)
        if (record_words[16 + b * pixels + p] > top) begin
          top  = record_words[16 + b * pixels + p];
          best = p;
        end
      $display("band %0d peak at row %0d col %0d, word %h", b, best / int'(desc.settings.cols),
               best % int'(desc.settings.cols), top);
      if (best != r0 * int'(desc.settings.cols) + c0) begin
        $display("ERROR band %0d peak away from the source pixel", b);
        errors++;
      end
    end
  endtask

  // Delays of a focused map that differ from the far-field ones
  function automatic int focused_delays(input map_descriptor_t desc);
    imaging_config_t far_set;
    int              moved;
    far_set                 = desc.settings;
    far_set.focus_curvature = '0;
    moved                   = 0;
    for (int r = 0; r < int'(desc.settings.rows); r++)
      for (int c = 0; c < int'(desc.settings.cols); c++)
        for (int m = 0; m < 64; m++)
          moved += int'(delay(desc.settings, m, r, c) != delay(far_set, m, r, c));
    return moved;
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  string           test;
  map_descriptor_t map_a, map_b, map_c, map_d;
  map_descriptor_t map_list [$];
  longint          sats_expected = 0;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "window";

    repeat (4) @(posedge clk_fe);
    rst_count <= 1'b0;
    rst_bf    <= 1'b0;
    rst_fe    <= 1'b0;

    if (test == "window") begin
      // Small window, two snapshots, an invalid map and a grid change
      random_geometry(40000);
      last_sample = 290;
      map_a = make_map(0, 144, 1'b1, 8, 6, 2, 10, 40, 6, 20, -32390, 820, 24190, -820);
      map_b = make_map(1, 184, 1'b0, 8, 6, 2, 10, 40, 6, 20, -32390, 820, 24190, -820);
      map_c = make_map(2, 224, 1'b1, 7, 5, 2, 10, 40, 3, 60, 12000, -3000, -9000, 2500);
      map_d = make_map(3, 264, 1'b1, 7, 5, 2, 10, 40, 3, 60, 12000, -3000, -9000, 2500);
      offer(map_a);
      sats_expected += record_sats;
      offer(map_b);
      random_geometry(131071);
      offer(map_c);
      sats_expected += record_sats;
      fork
        begin
          stall = 1'b1;
          repeat (3000) @(posedge clk_bf);
          stall = 1'b0;
        end
        offer(map_d);
      join
      sats_expected += record_sats;
    end else if (test == "fullscale") begin
      // Full-scale coherent source, default shift and then no shift
      random_geometry(20000);
      last_sample = 144 + 2 * 70 + 8;
      sample_gap  = 100;
      gap_from    = 130;
      map_a = make_map(0, 144, 1'b1, 5, 4, 64, 1, 70, 6, 8, -32390, 16000, 24190, -16000);
      map_b = make_map(1, 214, 1'b1, 5, 4, 64, 1, 70, 0, 8, -32390, 16000, 24190, -16000);
      point_source(map_a, 2, 3);
      offer(map_a);
      check_peak(map_a, 2, 3);
      sats_expected += record_sats;
      offer(map_b);
      check_peak(map_b, 2, 3);
      sats_expected += record_sats;
      if (record_sats == 0) begin
        $display("ERROR full-scale map with no shift shows no accumulator saturation");
        errors++;
      end
    end else if (test == "fullsize" || test == "fullfocus") begin
      // Full grid and snapshot count at the baseband rate, far field or at
      // the nearest focus
      random_geometry(test == "fullsize" ? 20000 : 47000);
      last_sample = 144 + 640 + 4;
      sample_gap  = 3072 - 33;
      gap_from    = 140;
      map_a = make_map(0, 144, 1'b1, 80, 60, 64, 10, 651, 6, 8, -32390, 820, 24190, -820,
                       test == "fullsize" ? 0 : 31567);
      offer(map_a);
      sats_expected += record_sats;
    end else if (test == "focus") begin
      // Nearest focus at the first corner of the default grid, 1 m at the
      // opposite corner, far field again, and 0.5 m over the whole grid
      random_geometry(47000);
      last_sample = 310;
      map_a = make_map(0, 144, 1'b1, 8, 6, 2, 10, 40, 6, 8, -32390, 820, 24190, -820, 31567);
      map_b = make_map(1, 184, 1'b1, 7, 5, 2, 10, 40, 6, 8, -32390 + 73 * 820, 820,
                       24190 - 55 * 820, -820, 11049);
      map_c = make_map(2, 224, 1'b1, 8, 6, 2, 10, 40, 6, 8, -32390, 820, 24190, -820);
      map_d = make_map(3, 264, 1'b1, 8, 6, 2, 10, 40, 4, 8, -32390, 11 * 820, 24190, -11 * 820,
                       22098);
      map_list = {map_a, map_b, map_c, map_d};
      offer(map_a);
      sats_expected += record_sats;
      offer(map_b);
      sats_expected += record_sats;
      offer(map_c);
      sats_expected += record_sats;
      offer(map_d);
      sats_expected += record_sats;
      foreach (map_list[i]) begin
        int moved, taps;
        moved = focused_delays(map_list[i]);
        taps  = 64 * int'(map_list[i].settings.rows) * int'(map_list[i].settings.cols);
        $display("map %0d at curvature %0d: %0d of %0d delays moved by focusing", i,
                 map_list[i].settings.focus_curvature, moved, taps);
        if ((map_list[i].settings.focus_curvature != '0) != (moved * 2 > taps)) begin
          $display("ERROR map %0d: focusing moved %0d of %0d delays", i, moved, taps);
          errors++;
        end
      end
    end else if (test == "reset") begin
      // Beamformer reset in mid-map, then two maps from the next descriptor
      random_geometry(40000);
      last_sample = 270;
      map_a = make_map(0, 144, 1'b1, 8, 6, 2, 10, 40, 6, 20, -32390, 820, 24190, -820);
      map_b = make_map(1, 184, 1'b1, 8, 6, 2, 10, 40, 6, 20, -32390, 820, 24190, -820);
      map_c = make_map(2, 224, 1'b1, 6, 6, 3, 10, 40, 5, 30, 9000, 2000, -9000, 1500);
      offer(map_a, 1'b0);
      wait (written >= 150);
      @(posedge clk_bf);
      if (!(dut.map_state != 2'd0 && dut.map_started)) begin
        $display("ERROR map 0 not in progress at the reset");
        errors++;
      end
      rst_bf <= 1'b1;
      repeat (30) @(posedge clk_bf);
      rst_bf <= 1'b0;
      offer(map_b);
      sats_expected += record_sats;
      offer(map_c);
      sats_expected += record_sats;
    end else begin
      $display("ERROR unknown test %s", test);
      errors++;
    end

    wait (written > last_sample);
    repeat (20000) @(posedge clk_bf);

    if (expected.size() != 0) begin
      $display("ERROR %0d expected words never arrived", expected.size());
      errors++;
    end
    if (maps_completed != 32'(expect_valid) || maps_dropped != 32'(expect_dropped)) begin
      $display("ERROR counters: completed %0d dropped %0d, expected %0d and %0d", maps_completed,
               maps_dropped, expect_valid, expect_dropped);
      errors++;
    end
    if (longint'(saturations) != sats_expected) begin
      $display("ERROR saturation counter %0d, expected %0d", saturations, sats_expected);
      errors++;
    end
    if (latency_checked == 0) begin
      $display("ERROR no slot latency checked");
      errors++;
    end
    $display("slot latency %0d cycles checked on %0d slots, last write of a snapshot in cycle %0d",
             SLOT_LATENCY, latency_checked, last_write);
    if ((test == "fullsize" || test == "fullfocus") && last_write != 57645) begin
      $display("ERROR last write of a full-grid snapshot in cycle %0d", last_write);
      errors++;
    end
    $display("test %s: %0d records, %0d words, completed %0d dropped %0d saturations %0d, %0d errors",
             test, records_seen, words_seen, maps_completed, maps_dropped, saturations, errors);
    if (errors == 0)
      $display("PASS tb_beamformer %s", test);
    else
      $display("FAIL tb_beamformer %s", test);
    $finish;
  end

endmodule
