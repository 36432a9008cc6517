// ============================================================================
// tb_calibration_take.sv   Calibration writes against the set take
// ============================================================================

`timescale 1ns / 1ps

module tb_calibration_take;

  import acam_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_fe  = 1'b0;
  logic clk_bf  = 1'b0;
  logic rst_reg = 1'b1;
  logic rst_fe  = 1'b1;

  always #10 clk_fe = ~clk_fe;
  always #4  clk_bf = ~clk_bf;

  int cycle = 0;

  always @(posedge clk_fe)
    cycle <= cycle + 1;

  // ==========================================================================
  // Register file, timing and scheduler
  // ==========================================================================

  localparam logic [15:0] ADDR_COMMAND      = 16'h0007;
  localparam logic [15:0] ADDR_GRID_SIZE    = 16'h0012;
  localparam logic [15:0] ADDR_SNAPSHOTS    = 16'h0018;
  localparam logic [15:0] ADDR_SPACING      = 16'h0019;
  localparam logic [15:0] ADDR_MAP_PERIOD   = 16'h001A;
  localparam logic [15:0] ADDR_CALIBRATION  = 16'h001D;
  localparam logic [15:0] ADDR_WEIGHT5_REAL = 16'h020A;

  logic            bus_write      = 1'b0;
  logic [15:0]     bus_address    = '0;
  logic [31:0]     bus_write_data = '0;
  logic [31:0]     bus_read_data;

  imaging_config_t shadow_config;
  logic [6:0]      shadow_geo_addr;
  logic [17:0]     shadow_geo_data;
  logic            calibration_mark;
  logic            calibration_take;
  logic            calibration_load;
  logic            calibration_enable;
  logic            cal_write;
  logic [5:0]      cal_mic;
  logic            cal_band;
  logic [17:0]     cal_real;
  logic [17:0]     cal_imag;
  logic            apply_pulse;

  reg_file registers (
    .clk_fe              (clk_fe),
    .rst_reg             (rst_reg),
    .bus_write           (bus_write),
    .bus_read            (1'b0),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .bus_read_data       (bus_read_data),
    .shadow_config       (shadow_config),
    .shadow_geo_addr     (shadow_geo_addr),
    .shadow_geo_data     (shadow_geo_data),
    .calibration_mark    (calibration_mark),
    .calibration_take    (calibration_take),
    .calibration_load    (calibration_load),
    .calibration_enable  (calibration_enable),
    .cal_write           (cal_write),
    .cal_mic             (cal_mic),
    .cal_band            (cal_band),
    .cal_real            (cal_real),
    .cal_imag            (cal_imag),
    .trigger_pin         (1'b0),
    .apply_pulse         (apply_pulse),
    .arm_pulse           (),
    .trigger_pulse       (),
    .frame_request_pulse (),
    .soft_reset          (),
    .imaging_enable      (),
    .map_frames_enable   (),
    .pdm_rise_phase      (),
    .pdm_fall_phase      (),
    .capture_post        (),
    .capture_frame_start (),
    .capture_frame_lines (),
    .video_line_blank    (),
    .video_frame_blank   (),
    .status_flags        ('0),
    .capture_state       ('0),
    .irq_events          ('0),
    .map_count           ('0),
    .map_dropped         ('0),
    .fe_saturation       ('0),
    .bf_saturation       ('0),
    .capture_valid       ('0),
    .capture_trigger     ('0),
    .capture_arm_index   ('0),
    .capture_drops       ('0),
    .sample_count        ('0),
    .active_map          ('0),
    .irq                 ()
  );

  logic [3:0]      phase;
  logic            pdm_clk_level;
  logic            integrate;
  logic            running;
  logic            sample_start;
  logic [8:0]      sample_cycle;
  logic [31:0]     sample_index;
  logic [31:0]     baseband_index;
  logic [31:0]     next_sample_index;
  logic [4:0]      history_count;
  logic            written;

  fe_timing timing (
    .clk_fe            (clk_fe),
    .rst_fe            (rst_fe),
    .phase             (phase),
    .pdm_clk_level     (pdm_clk_level),
    .integrate         (integrate),
    .running           (running),
    .sample_start      (sample_start),
    .sample_cycle      (sample_cycle),
    .sample_index      (sample_index),
    .baseband_index    (baseband_index),
    .next_sample_index (next_sample_index),
    .history_count     (history_count)
  );

  assign written = running && sample_cycle == 9'd311 && sample_index[2:0] == 3'd7;

  map_descriptor_t descriptor;
  logic            desc_req_toggle;
  logic            desc_ack_toggle = 1'b0;
  logic            req_meta        = 1'b0;
  logic            req_sync        = 1'b0;
  logic [1:0][16:0] band_freq;
  logic [15:0]     written_gray;
  logic [17:0]     geo_rd_data;
  logic [31:0]     written_count;
  logic [31:0]     active_map;
  logic [31:0]     history_break;
  logic            apply_pending;
  logic            map_skipped;

  map_scheduler scheduler (
    .clk_fe             (clk_fe),
    .rst_fe             (rst_fe),
    .running            (running),
    .sample_start       (sample_start),
    .sample_cycle       (sample_cycle),
    .sample_phase       (sample_index[2:0]),
    .baseband_index     (baseband_index),
    .written            (written),
    .shadow_config      (shadow_config),
    .apply              (apply_pulse),
    .shadow_geo_addr    (shadow_geo_addr),
    .shadow_geo_data    (shadow_geo_data),
    .calibration_mark   (calibration_mark),
    .calibration_take   (calibration_take),
    .calibration_load   (calibration_load),
    .calibration_enable (calibration_enable),
    .band_freq          (band_freq),
    .descriptor         (descriptor),
    .desc_req_toggle    (desc_req_toggle),
    .desc_ack_toggle    (desc_ack_toggle),
    .written_gray       (written_gray),
    .clk_bf             (clk_bf),
    .geo_rd_addr        (7'd0),
    .geo_rd_data        (geo_rd_data),
    .written_count      (written_count),
    .active_map         (active_map),
    .history_break      (history_break),
    .apply_pending      (apply_pending),
    .map_skipped        (map_skipped)
  );

  // Beamformer acknowledges every descriptor at once
  always @(posedge clk_bf) begin
    req_meta        <= desc_req_toggle;
    req_sync        <= req_meta;
    desc_ack_toggle <= req_sync;
  end

  // ==========================================================================
  // Observed events
  // ==========================================================================

  // Weight 5 (microphone 2, band 1) carries a table value that is not unity,
  // so its word on the copy bus shows whether the copy was weighted.
  localparam logic [17:0] TEST_REAL  = 18'd12345;
  localparam logic [17:0] UNITY_REAL = 18'd32768;

  int          fe_release_cycle = 0;
  int          commit_cycle = -1;
  int          take_cycle   = -1;
  int          load_cycle   = -1;
  int          copy_words   = 0;
  logic [17:0] copy_real5   = UNITY_REAL;
  int          errors       = 0;
  int          checks       = 0;

  always @(negedge clk_fe) begin
    if (scheduler.commit)
      commit_cycle = cycle;
    if (calibration_take)
      take_cycle = cycle;
    if (calibration_load) begin
      load_cycle = cycle;
      copy_words = 0;
    end
    if (cal_write) begin
      copy_words++;
      if ({cal_mic, cal_band} == 7'd5)
        copy_real5 = cal_real;
    end
  end

  // Copy bus after every load: weight i in cycle L + 3 + i when no host
  // access to the weights falls inside the copy
  localparam int COPY_LEAD = 3;

  int          bus_load      = -1;
  int          bus_accesses  = 0;
  int          copies_timed  = 0;
  int          copies_skipped = 0;
  int          copy_misses   = 0;
  logic        bus_seen [128];

  always @(negedge clk_fe) begin
    if (calibration_load) begin
      bus_load     = cycle;
      bus_accesses = 0;
      foreach (bus_seen[i]) bus_seen[i] = 1'b0;
    end else if (bus_load >= 0) begin
      if (registers.weight_access || registers.weight_pending)
        bus_accesses++;
      if (cal_write) begin
        if (cycle != bus_load + COPY_LEAD + int'({cal_mic, cal_band}))
          copy_misses++;
        bus_seen[{cal_mic, cal_band}] = 1'b1;
      end
      if (cycle == bus_load + COPY_LEAD + 128) begin
        if (bus_accesses != 0) begin
          copies_skipped++;
        end else begin
          copies_timed++;
          for (int i = 0; i < 128; i++)
            if (!bus_seen[i]) copy_misses++;
          if (copy_misses != 0)
            $display("ERROR copy bus: %0d weights off cycle L + 3 + i in the load of cycle %0d",
                     copy_misses, bus_load);
          errors += copy_misses != 0;
          checks++;
        end
        copy_misses = 0;
        bus_load    = -1;
      end
    end
  end

  task automatic check(input string name, input longint got, input longint want);
    checks++;
    if (got != want) begin
      $display("ERROR %s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // Called at a negedge, so the write lands in that cycle
  task automatic bus_put(input logic [15:0] address, input logic [31:0] data);
    bus_address    = address;
    bus_write_data = data;
    bus_write      = 1'b1;
    @(negedge clk_fe);
    bus_write      = 1'b0;
  endtask

  task automatic wait_at(input longint sample, input int at);
    do @(negedge clk_fe);
    while (!(running && longint'(sample_index) == sample && int'(sample_cycle) == at));
  endtask

  // Host view of the registers and the weight 5 expected from the last load
  logic        calibration_value = 1'b0;
  logic [17:0] table_real        = UNITY_REAL;
  logic [17:0] loaded_real       = UNITY_REAL;

  // The copy of the last load follows the set that loaded it, and it is
  // weighted exactly when the active set, and so header word 14, says so
  task automatic check_weighting(input string name, input logic set_bit, input bit load);
    if (load)
      loaded_real = set_bit ? table_real : UNITY_REAL;
    check({name, ": copy words"}, copy_words, 128);
    check({name, ": weight 5 copied"}, copy_real5, loaded_real);
    check({name, ": header word 14 against the copy"}, descriptor.settings.calibration,
          copy_real5 != UNITY_REAL);
  endtask

  // ==========================================================================
  // Write against a commit
  // ==========================================================================

  // One map with its apply. A write of the given address lands in cycle
  // C + offset of the commit C when one is asked for. The set taken, the
  // mark carried and left and the copy are checked against the expectation.
  task automatic apply_map(input string name, input bit do_write, input logic [15:0] address,
                           input logic [31:0] data, input int offset, input logic want_set,
                           input bit want_load, input bit want_left);
    longint start;
    int     write_cycle;
    int     load_before;

    start       = longint'(scheduler.next_start);
    load_before = load_cycle;

    wait_at(8 * start - 8, 0);
    bus_put(ADDR_COMMAND, 32'd1);

    if (do_write) begin
      wait_at(8 * start - 1, 130 + offset);
      write_cycle = cycle;
      bus_put(address, data);
    end

    wait_at(8 * start - 1, 300);
    check({name, ": commit in cycle 3 of PDM period 192 m + 11"}, commit_cycle - fe_release_cycle,
          16 * (192 * start + 11) + 3);
    check({name, ": take one cycle after the commit"}, take_cycle, commit_cycle + 1);
    if (do_write)
      check({name, ": write cycle from the commit"}, write_cycle - commit_cycle, offset);
    check({name, ": mark left for the next apply"}, calibration_mark, want_left);

    wait_at(8 * start, 200);
    check({name, ": set taken"}, descriptor.settings.calibration, want_set);
    check({name, ": copy enable"}, calibration_enable, want_set);
    check({name, ": load at the map start"}, load_cycle != load_before, want_load);
    check({name, ": history break"}, longint'(history_break) == start, want_load);
    if (want_load)
      check({name, ": load cycle"}, load_cycle, commit_cycle + 255);
    check_weighting(name, want_set, want_load);
    $display("%-52s set %0d  load %0d  mark left %0d", name, want_set, want_load, want_left);
  endtask

  task automatic calibration_case(input int offset);
    string name;
    logic  previous;
    bit    in_set;

    name   = {"CALIBRATION at C", signed_text(offset)};
    previous = calibration_value;
    in_set = offset <= -4;
    calibration_value = !previous;
    apply_map(name, 1'b1, ADDR_CALIBRATION, {31'd0, !previous}, offset,
              in_set ? !previous : previous, in_set, !in_set);
    apply_map({name, ", next apply"}, 1'b0, '0, '0, 0, !previous, !in_set, 1'b0);
  endtask

  // A weight marks two cycles after its write and is read only by the load
  task automatic weight_case(input int offset, input logic [17:0] value);
    string name;
    bit    taken;

    name       = {"CAL_WEIGHT at C", signed_text(offset)};
    taken      = offset <= -1;
    table_real = value;
    apply_map(name, 1'b1, ADDR_WEIGHT5_REAL, {14'd0, value}, offset, calibration_value,
              taken, !taken);
    apply_map({name, ", next apply"}, 1'b0, '0, '0, 0, calibration_value, !taken, 1'b0);
  endtask

  // ==========================================================================
  // Write against a front-end reset
  // ==========================================================================

  // The reset set is shadow_config in the last reset cycle, and the release
  // is cycle 0. The load follows in cycle 320.
  task automatic reset_case(input int offset);
    string name;
    logic  previous;
    bit    in_set;
    int    release_cycle;

    name   = {"CALIBRATION at release ", signed_text(offset)};
    previous = calibration_value;
    in_set = offset <= -5;
    calibration_value = !previous;

    @(negedge clk_fe);
    rst_fe = 1'b1;
    for (int relative = -12; relative <= 2; relative++) begin
      if (relative == 0) begin
        rst_fe           = 1'b0;
        release_cycle    = cycle;
        fe_release_cycle = cycle;
      end
      if (relative == offset) begin
        bus_address    = ADDR_CALIBRATION;
        bus_write_data = {31'd0, !previous};
        bus_write      = 1'b1;
      end else begin
        bus_write      = 1'b0;
      end
      @(negedge clk_fe);
    end
    bus_write = 1'b0;

    repeat (20) @(negedge clk_fe);
    check({name, ": take in the release cycle"}, take_cycle, release_cycle);
    check({name, ": set taken"}, descriptor.settings.calibration, in_set ? !previous : previous);
    check({name, ": mark left for the next apply"}, calibration_mark, !in_set);

    repeat (500) @(negedge clk_fe);
    check({name, ": load cycle"}, load_cycle, release_cycle + 320);
    check({name, ": copy enable"}, calibration_enable, in_set ? !previous : previous);
    check_weighting(name, in_set ? !previous : previous, 1'b1);
    $display("%-52s set %0d  load 1  mark left %0d", name, in_set ? !previous : previous, !in_set);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk_fe);
    rst_reg = 1'b0;

    // Short maps after the table clear, and one weight that is not unity
    repeat (140) @(negedge clk_fe);
    bus_put(ADDR_MAP_PERIOD, 32'd16);
    bus_put(ADDR_SNAPSHOTS, 32'd1);
    bus_put(ADDR_SPACING, 32'd1);
    bus_put(ADDR_GRID_SIZE, 32'h0101);
    bus_put(ADDR_WEIGHT5_REAL, {14'd0, TEST_REAL});
    table_real = TEST_REAL;

    // Each write around a front-end release, then a clean release
    for (int offset = -6; offset <= 1; offset++)
      reset_case(offset);
    reset_case(-8);

    // Each write around a commit, with calibration turned on and off in turn
    for (int offset = -5; offset <= 1; offset++)
      calibration_case(offset);

    // A write after the take belongs to the next set, even when this set
    // carries a weight mark and loads the tables
    bus_put(ADDR_WEIGHT5_REAL, 32'd23456);
    table_real        = 18'd23456;
    calibration_value = !calibration_value;
    apply_map("weight mark, CALIBRATION at C+100", 1'b1, ADDR_CALIBRATION,
              {31'd0, calibration_value}, 100, !calibration_value, 1'b1, 1'b1);
    apply_map("weight mark, CALIBRATION at C+100, next apply", 1'b0, '0, '0, 0,
              calibration_value, 1'b1, 1'b0);

    // Weights around a commit, with calibration on
    if (!calibration_value) begin
      calibration_value = 1'b1;
      apply_map("calibration on", 1'b1, ADDR_CALIBRATION, 32'd1, -100, 1'b1, 1'b1, 1'b0);
    end
    for (int offset = -2; offset <= 1; offset++)
      weight_case(offset, 18'(1000 + offset + 2));

    $display("copy bus: %0d loads with weight i in cycle L + 3 + i checked, %0d with host accesses skipped",
             copies_timed, copies_skipped);
    check("loads with a timed copy", copies_timed >= 20, 1);

    if (errors == 0)
      $display("PASS tb_calibration_take: %0d checks", checks);
    else
      $display("FAIL tb_calibration_take: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
