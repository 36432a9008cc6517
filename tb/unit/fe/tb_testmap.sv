// ============================================================================
// tb_testmap.sv   Test-map bit of the scheduler against TEST_CONTROL writes
// ============================================================================

`timescale 1ns / 1ps

module tb_testmap;

  import acam_pkg::*;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  logic clk_fe  = 1'b0;
  logic clk_bf  = 1'b0;
  logic rst_reg = 1'b1;
  logic rst_fe  = 1'b1;

  always #10 clk_fe = ~clk_fe;
  always #4  clk_bf = ~clk_bf;

  // Cycle t counts from the first cycle after a front-end reset, in which
  // PDM period 0 begins, and epoch counts the resets.
  longint t     = 0;
  int     epoch = 0;

  always @(posedge clk_fe)
    t <= rst_fe ? 0 : t + 1;

  always @(negedge rst_fe)
    epoch++;

  // ==========================================================================
  // Register file, timing and scheduler
  // ==========================================================================

  localparam logic [15:0] ADDR_GRID_SIZE    = 16'h0012;
  localparam logic [15:0] ADDR_SNAPSHOTS    = 16'h0018;
  localparam logic [15:0] ADDR_SPACING      = 16'h0019;
  localparam logic [15:0] ADDR_MAP_PERIOD   = 16'h001A;
  localparam logic [15:0] ADDR_TEST_CONTROL = 16'h002C;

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
  logic            apply_pulse;
  logic            test_mode;
  logic            test_map_status;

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
    .cal_write           (),
    .cal_mic             (),
    .cal_band            (),
    .cal_real            (),
    .cal_imag            (),
    .trigger_pin         (1'b0),
    .apply_pulse         (apply_pulse),
    .arm_pulse           (),
    .trigger_pulse       (),
    .frame_request_pulse (),
    .test_start_pulse    (),
    .test_frame_pulse    (),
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
    .health_enable       (),
    .health_hold         (),
    .health_limits       (),
    .test_mode           (test_mode),
    .test_stride         (),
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
    .health_read_data    ('0),
    .test_results        ('0),
    .test_map_status     (test_map_status),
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

  map_descriptor_t  descriptor;
  logic             desc_req_toggle;
  logic             desc_ack_toggle = 1'b0;
  logic             req_meta        = 1'b0;
  logic             req_sync        = 1'b0;
  logic [1:0][16:0] band_freq;
  logic [15:0]      written_gray;
  logic [17:0]      geo_rd_data;
  logic [31:0]      written_count;
  logic [31:0]      active_map;
  logic [31:0]      history_break;
  logic             apply_pending;
  logic             map_skipped;
  logic             map_start;
  logic [31:0]      map_start_number;
  logic [31:0]      next_map_start;
  logic [31:0]      health_word;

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
    .test_mode          (test_mode),
    .health_word        (health_word),
    .map_start          (map_start),
    .map_start_number   (map_start_number),
    .next_map_start     (next_map_start),
    .test_map_status    (test_map_status),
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

  // Health word changes every cycle, so the descriptor shows which cycle
  // it was taken in
  assign health_word = {8'hA5, epoch[3:0], 20'(t)};

  // ==========================================================================
  // Map schedule and expected test bits
  // ==========================================================================

  // Map k starts at m_k = 144 + 16 k with the period of 16 written below,
  // and a TEST_CONTROL write counts for map k when it arrives by the last
  // cycle of PDM period 192 m_k + 10.
  localparam int HISTORY = 144;
  localparam int PERIOD  = 16;

  function automatic longint map_begin(input int k);
    return longint'(HISTORY + PERIOD * k);
  endfunction

  function automatic longint last_arrival(input int k);
    return 16 * (192 * map_begin(k) + 10) + 15;
  endfunction

  // Epoch 1 toggles the bit at the last cycle that counts and at the first
  // that does not. Epoch 2 starts with the bit at 1 through a front-end
  // reset, so map 0 is a test map.
  bit expected_first  [11] = '{0, 0, 1, 1, 1, 0, 0, 1, 0, 0, 1};
  bit expected_second [2]  = '{1, 0};

  function automatic bit expected_test(input int era, input int k);
    return era == 1 ? expected_first[k] : expected_second[k];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  // Bench timebase against the PDM phase counter
  always @(posedge clk_fe)
    if (!rst_fe && phase != 4'(t))
      fail($sformatf("bench timing: phase %0d in cycle %0d", phase, t));

  int          starts_seen = 0;
  int          descriptors_seen = 0;
  int          map_index = 0;
  logic [31:0] health_taken [int];
  logic        status_due = 1'b0;
  int          status_map;

  always @(posedge clk_fe) begin
    if (rst_fe) begin
      map_index  <= 0;
      status_due <= 1'b0;
    end else begin
      if (status_due) begin
        status_due <= 1'b0;
        if (test_map_status !== expected_test(epoch, status_map))
          fail($sformatf("TEST_STATUS bit 10 after map %0d (epoch %0d): %0d, expected %0d",
                         status_map, epoch, test_map_status, expected_test(epoch, status_map)));
      end

      if (map_start) begin
        starts_seen++;
        if (map_start_number != 32'(map_index))
          fail($sformatf("map start number %0d, expected %0d", map_start_number, map_index));
        if (longint'(baseband_index) != map_begin(map_index))
          fail($sformatf("map %0d started at index %0d, expected %0d",
                         map_index, baseband_index, map_begin(map_index)));
        if (longint'(next_map_start) != map_begin(map_index + 1))
          fail($sformatf("next map start %0d after map %0d, expected %0d",
                         next_map_start, map_index, map_begin(map_index + 1)));
        health_taken[epoch * 1000 + map_index] = health_word;
        status_map <= map_index;
        status_due <= 1'b1;
        map_index  <= map_index + 1;
      end
    end
  end

  // A front-end reset returns the toggle to 0, which is no descriptor
  always @(desc_req_toggle) if (!rst_fe) begin
    int k;
    #1;
    k = int'(descriptor.map_number);
    descriptors_seen++;
    $display("epoch %0d map %0d start %0d test %0d health %08h", epoch, k,
             descriptor.start_index, descriptor.test_map, descriptor.health_word);
    if (!health_taken.exists(epoch * 1000 + k))
      fail($sformatf("descriptor of map %0d before its map start", k));
    else if (descriptor.health_word !== health_taken[epoch * 1000 + k])
      fail($sformatf("health word of map %0d %08h, expected %08h from its map start",
                     k, descriptor.health_word, health_taken[epoch * 1000 + k]));
    if (descriptor.test_map !== expected_test(epoch, k))
      fail($sformatf("test bit of map %0d (epoch %0d): %0d, expected %0d",
                     k, epoch, descriptor.test_map, expected_test(epoch, k)));
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_fe);
    bus_write      = 1'b1;
    bus_address    = address;
    bus_write_data = data;
    @(negedge clk_fe);
    bus_write      = 1'b0;
  endtask

  // The write is taken at the end of cycle 'arrival'
  task automatic test_write(input longint arrival, input bit value);
    while (t < arrival - 1) @(negedge clk_fe);
    reg_write(ADDR_TEST_CONTROL, {31'b0, value});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk_fe);
    rst_reg = 1'b0;
    repeat (140) @(negedge clk_fe);

    // A short map set, active from the front-end reset
    reg_write(ADDR_GRID_SIZE,  32'h0000_0101);
    reg_write(ADDR_SNAPSHOTS,  32'd1);
    reg_write(ADDR_SPACING,    32'd1);
    reg_write(ADDR_MAP_PERIOD, 32'(PERIOD));
    repeat (10) @(negedge clk_fe);
    rst_fe = 1'b0;

    // Epoch 1
    test_write(last_arrival(2),     1'b1);
    test_write(last_arrival(4) + 1, 1'b0);
    test_write(last_arrival(6) + 1, 1'b1);
    test_write(last_arrival(8),     1'b0);
    test_write(last_arrival(9) + 1, 1'b1);
    wait (descriptors_seen == 11);
    repeat (20) @(negedge clk_fe);

    // Epoch 2, front-end reset with the bit at 1
    rst_fe = 1'b1;
    repeat (5) @(negedge clk_fe);
    rst_fe = 1'b0;
    test_write(last_arrival(1), 1'b0);
    wait (descriptors_seen == 13);
    repeat (20) @(negedge clk_fe);

    if (starts_seen != 13)
      fail($sformatf("coverage: %0d map starts, expected 13", starts_seen));
    if (errors == 0) $display("PASS tb_testmap");
    else             $display("FAIL tb_testmap: %0d errors", errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL tb_testmap: time-out with %0d descriptors", descriptors_seen);
    $finish;
  end

endmodule
