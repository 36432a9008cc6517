// ============================================================================
// tb_geometry_take.sv   Geometry writes against the set take
// ============================================================================

`timescale 1ns / 1ps

module tb_geometry_take;

  import acam_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_fe  = 1'b0;
  logic clk_bf  = 1'b0;
  logic rst_reg = 1'b1;
  logic rst_fe  = 1'b1;

  // clk_bf only returns the acknowledge here, so it runs slow to cut the run time
  always #10 clk_fe = ~clk_fe;
  always #13 clk_bf = ~clk_bf;

  int cycle = 0;

  always @(posedge clk_fe)
    cycle <= cycle + 1;

  // ==========================================================================
  // Register file, timing and scheduler
  // ==========================================================================

  localparam logic [15:0] ADDR_COMMAND    = 16'h0007;
  localparam logic [15:0] ADDR_GRID_SIZE  = 16'h0012;
  localparam logic [15:0] ADDR_SNAPSHOTS  = 16'h0018;
  localparam logic [15:0] ADDR_SPACING    = 16'h0019;
  localparam logic [15:0] ADDR_MAP_PERIOD = 16'h001A;
  localparam logic [15:0] ADDR_GEOMETRY   = 16'h0100;

  logic            bus_write      = 1'b0;
  logic            bus_read       = 1'b0;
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
    .bus_read            (bus_read),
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
    .health_word        (32'd0),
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

  // ==========================================================================
  // Observed events
  // ==========================================================================

  int fe_release_cycle = 0;
  int commit_cycle     = -1;
  int errors           = 0;
  int checks           = 0;
  int cases            = 0;

  always @(negedge clk_fe)
    if (scheduler.commit)
      commit_cycle = cycle;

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

  // Called at a negedge, so the access lands in that cycle
  task automatic bus_put(input logic [15:0] address, input logic [31:0] data);
    bus_address    = address;
    bus_write_data = data;
    bus_write      = 1'b1;
    @(negedge clk_fe);
    bus_write      = 1'b0;
  endtask

  task automatic bus_get(input logic [15:0] address, output logic [31:0] data);
    bus_address = address;
    bus_read    = 1'b1;
    @(negedge clk_fe);
    bus_read    = 1'b0;
    data        = bus_read_data;
  endtask

  task automatic wait_at(input longint sample, input int at);
    do @(negedge clk_fe);
    while (!(running && longint'(sample_index) == sample && int'(sample_cycle) == at));
  endtask

  function automatic logic [31:0] extend(input logic [17:0] word);
    return 32'($signed(word));
  endfunction

  // Host view of the shadow geometry
  logic [17:0] shadow [128];

  // ==========================================================================
  // Write against a commit
  // ==========================================================================

  // One map with its apply and a write of one word in cycle C + offset of
  // the commit C. The words that the copy took are compared with the shadow
  // set as it stood before the write, unless the write arrived by C - 4.
  task automatic write_case(input int word, input int offset, input logic [17:0] value);
    longint      start;
    int          write_cycle;
    int          wrong;
    int          first_wrong;
    logic [31:0] read_word;
    logic [17:0] expected [128];
    string       name;

    name  = offset < 0 ? $sformatf("word %0d at C-%0d", word, -offset)
                       : $sformatf("word %0d at C+%0d", word, offset);
    start = longint'(scheduler.next_start);

    wait_at(8 * start - 8, 0);
    bus_put(ADDR_COMMAND, 32'd1);

    expected = shadow;
    if (offset <= -4)
      expected[word] = value;

    wait_at(8 * start - 1, 130 + offset);
    write_cycle = cycle;
    bus_put(ADDR_GEOMETRY + 16'(word), extend(value));
    shadow[word] = value;

    // A host read while the word may still be held
    @(negedge clk_fe);
    bus_get(ADDR_GEOMETRY + 16'(word), read_word);
    check({name, ": read back at once"}, read_word, extend(value));

    wait_at(8 * start - 1, 300);
    check({name, ": commit in cycle 3 of PDM period 192 m + 11"}, commit_cycle - fe_release_cycle,
          16 * (192 * start + 11) + 3);
    check({name, ": write cycle from the commit"}, write_cycle - commit_cycle, offset);

    wrong       = 0;
    first_wrong = -1;
    for (int i = 0; i < 128; i++)
      if (scheduler.geometry[i] !== expected[i]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = i;
      end
    checks++;
    if (wrong != 0) begin
      errors++;
      $display("ERROR %s: %0d words copied off the set, first word %0d is %0d, expected %0d",
               name, wrong, first_wrong, $signed(scheduler.geometry[first_wrong]),
               $signed(expected[first_wrong]));
    end

    check({name, ": shadow word after the copy"}, registers.geometry_ram[word], value);
    bus_get(ADDR_GEOMETRY + 16'(word), read_word);
    check({name, ": read back after the copy"}, read_word, extend(value));
    cases++;

    wait_at(8 * start, 200);
  endtask

  // ==========================================================================
  // Write against a front-end reset
  // ==========================================================================

  // The release is cycle 0 and the reset set takes the writes of cycle -5
  // and earlier. The copy reads word i in cycle i.
  task automatic reset_case(input int word, input int offset, input logic [17:0] value);
    logic [17:0] expected [128];
    int          wrong;
    string       name;

    name = offset < 0 ? $sformatf("word %0d at release-%0d", word, -offset)
                      : $sformatf("word %0d at release+%0d", word, offset);

    expected = shadow;
    if (offset <= -5)
      expected[word] = value;

    @(negedge clk_fe);
    rst_fe = 1'b1;
    for (int relative = -12; relative <= (offset > 0 ? offset : 0); relative++) begin
      if (relative == 0) begin
        rst_fe           = 1'b0;
        fe_release_cycle = cycle;
      end
      bus_write = relative == offset;
      if (relative == offset) begin
        bus_address    = ADDR_GEOMETRY + 16'(word);
        bus_write_data = extend(value);
      end
      @(negedge clk_fe);
    end
    bus_write = 1'b0;
    shadow[word] = value;

    repeat (200) @(negedge clk_fe);
    wrong = 0;
    for (int i = 0; i < 128; i++)
      if (scheduler.geometry[i] !== expected[i])
        wrong++;
    check({name, ": words copied off the set"}, wrong, 0);
    check({name, ": shadow word after the copy"}, registers.geometry_ram[word], value);
    cases++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Offsets run from the last cycle of PDM period 192 m + 10, which must
  // join the set, through the first cycle after the copy. A planted fault
  // can be run on a part of the range.
  int first_offset = -4;
  int last_offset  = 129;
  int words [3]    = '{0, 64, 127};

  initial begin
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));

    repeat (4) @(negedge clk_fe);
    rst_reg = 1'b0;

    // Short maps after the table clear, and a distinct word everywhere
    repeat (140) @(negedge clk_fe);
    bus_put(ADDR_MAP_PERIOD, 32'd16);
    bus_put(ADDR_SNAPSHOTS, 32'd1);
    bus_put(ADDR_SPACING, 32'd1);
    bus_put(ADDR_GRID_SIZE, 32'h0101);
    for (int i = 0; i < 128; i++) begin
      shadow[i] = 18'(i * 1031 + 7) ^ 18'h2_0000;
      bus_put(ADDR_GEOMETRY + 16'(i), extend(shadow[i]));
      repeat (7) @(negedge clk_fe);
    end

    repeat (20) @(negedge clk_fe);
    rst_fe           = 1'b0;
    fe_release_cycle = cycle;

    foreach (words[w])
      for (int offset = first_offset; offset <= last_offset; offset++)
        write_case(words[w], offset, 18'(40000 + 300 * w + offset) ^ 18'h2_AAAA);

    // The last write must reach the next set
    write_case(1, -100, 18'd5);

    // The copy after a front-end reset
    foreach (words[w])
      for (int offset = -6; offset <= 128; offset++)
        reset_case(words[w], offset, 18'(90000 + 300 * w + offset));
    write_case(1, -100, 18'd6);

    if (errors == 0)
      $display("PASS tb_geometry_take: %0d cases, %0d checks", cases, checks);
    else
      $display("FAIL tb_geometry_take: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
