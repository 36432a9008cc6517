// ============================================================================
// tb_map_scheduler_beamformer.sv   Snapshot bound against the beamformer schedule
// ============================================================================

`timescale 1ns / 1ps

module tb_map_scheduler_beamformer;

  import acam_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_fe    = 1'b0;
  logic clk_bf    = 1'b0;
  logic rst_fe    = 1'b1;
  logic rst_bf    = 1'b1;
  logic rst_count = 1'b1;

  always #10 clk_fe = ~clk_fe;
  always #4  clk_bf = ~clk_bf;

  // ==========================================================================
  // Timing, scheduler and beamformer
  // ==========================================================================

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

  imaging_config_t shadow_config = '0;
  logic            apply         = 1'b0;
  logic [6:0]      shadow_geo_addr;
  logic [17:0]     shadow_geo_data = '0;
  logic            calibration_take;
  logic            calibration_load;
  logic [1:0][16:0] band_freq;
  map_descriptor_t descriptor;
  logic            desc_req_toggle;
  logic            desc_ack_toggle;
  logic [15:0]     written_gray;
  logic [6:0]      geo_rd_addr;
  logic [17:0]     geo_rd_data;
  logic [31:0]     written_count;
  logic [31:0]     active_map;
  logic [31:0]     history_break;
  logic            apply_pending;
  logic            map_skipped;

  logic            map_fifo_write;
  logic [33:0]     map_fifo_data;
  logic [31:0]     maps_completed;
  logic [31:0]     maps_dropped;
  logic [31:0]     saturations;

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

  // Last ring write of the front end falls in cycle 311 of sample 8n + 7
  assign written = running && sample_cycle == 9'd311 && sample_index[2:0] == 3'd7;

  map_scheduler scheduler (
    .clk_fe           (clk_fe),
    .rst_fe           (rst_fe),
    .running          (running),
    .sample_start     (sample_start),
    .sample_cycle     (sample_cycle),
    .sample_phase     (sample_index[2:0]),
    .baseband_index   (baseband_index),
    .written          (written),
    .shadow_config    (shadow_config),
    .apply            (apply),
    .shadow_geo_addr  (shadow_geo_addr),
    .shadow_geo_data  (shadow_geo_data),
    .calibration_mark (1'b0),
    .calibration_take (calibration_take),
    .calibration_load (calibration_load),
    .calibration_enable (),
    .band_freq        (band_freq),
    .descriptor       (descriptor),
    .desc_req_toggle  (desc_req_toggle),
    .desc_ack_toggle  (desc_ack_toggle),
    .written_gray     (written_gray),
    .clk_bf           (clk_bf),
    .geo_rd_addr      (geo_rd_addr),
    .geo_rd_data      (geo_rd_data),
    .written_count    (written_count),
    .active_map       (active_map),
    .history_break    (history_break),
    .apply_pending    (apply_pending),
    .map_skipped      (map_skipped)
  );

  // The rings are never written, so every map is made of zeros
  beamformer bf (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .clk_bf          (clk_bf),
    .rst_bf          (rst_bf),
    .rst_count       (rst_count),
    .ring_valid      ('0),
    .ring_mic        ('0),
    .ring_band       ('0),
    .ring_index      ('0),
    .ring_xi         ('0),
    .ring_xq         ('0),
    .written_gray    (written_gray),
    .descriptor      (descriptor),
    .desc_req_toggle (desc_req_toggle),
    .desc_ack_toggle (desc_ack_toggle),
    .geo_rd_addr     (geo_rd_addr),
    .geo_rd_data     (geo_rd_data),
    .imaging_enable  (1'b1),
    .map_fifo_write  (map_fifo_write),
    .map_fifo_data   (map_fifo_data),
    .map_fifo_ready  (1'b1),
    .maps_completed  (maps_completed),
    .maps_dropped    (maps_dropped),
    .saturations     (saturations)
  );

  // ==========================================================================
  // Sets at the bound
  // ==========================================================================

  // The snapshot cost that the bound charges, 12 R C + ALLOWANCE cycles
  localparam int ALLOWANCE = 576;

  typedef struct {
    int rows, cols, snapshots, spacing, period, kept;
  } set_t;

  // Full grid at S = 1 held by the lag limit, full grid at P = 61 held by
  // the end of the map, whose last snapshot meets the next descriptor, and
  // 40 x 20 at P = 40 held by the end of the map. Each asks for one
  // snapshot more than the bound keeps. Map k uses set map_set[k].
  set_t sets [3] = '{
    '{60, 80, 10, 1, 100,  9},
    '{60, 80,  9, 1,  61,  8},
    '{40, 20, 31, 1,  40, 30}
  };

  task automatic set_shadow(int index);
    shadow_config            = '0;
    shadow_config.band0_freq = 17'd50332;
    shadow_config.band1_freq = 17'd80531;
    shadow_config.cols       = 7'(sets[index].cols);
    shadow_config.rows       = 6'(sets[index].rows);
    shadow_config.delay_base = 7'd8;
    shadow_config.snapshots  = 7'(sets[index].snapshots);
    shadow_config.spacing    = 8'(sets[index].spacing);
    shadow_config.period     = 16'(sets[index].period);
    shadow_config.power_shift = 4'd6;
  endtask

  // ==========================================================================
  // Snapshot starts
  // ==========================================================================

  // A snapshot starts on the entry to the issue state. The turnaround is
  // counted from the previous issue's last cycle when the snapshot was
  // already released by then, so it is the beamformer's own overhead. A
  // map setup can hold one snapshot of a map for its whole span, and the
  // written count reaches the beamformer through its crossing, so the sum
  // of the three worst cases must fit the allowance.
  int      errors          = 0;
  int      starts          = 0;
  int      worst_ahead     = -1000;
  longint  worst_lag       = 0;
  int      worst_turn      = 0;
  int      turns           = 0;
  int      setup_span      = 0;
  int      worst_setup     = 0;
  int      worst_cross     = 0;
  logic [15:0] seen_count  = '0;
  longint  cycle_bf        = 0;
  longint  issue_end       = 0;
  logic    issue_seen      = 1'b0;
  logic [1:0] state_before = '0;
  longint  release_cycle [longint];

  always @(posedge clk_fe)
    if (written)
      release_cycle[longint'(written_count) + 1 - 2] = cycle_bf;

  always @(posedge clk_bf) begin
    cycle_bf <= cycle_bf + 1;
    state_before <= bf.map_state;

    // Setup span and count crossing
    if (bf.setup_state != 2'd0) begin
      setup_span <= setup_span + 1;
      if (setup_span + 2 > worst_setup)
        worst_setup <= setup_span + 2;
    end else begin
      setup_span <= 0;
    end
    seen_count <= bf.written_count;
    if (bf.written_count != seen_count && release_cycle.exists(longint'(bf.written_count) - 2)
        && int'(cycle_bf - release_cycle[longint'(bf.written_count) - 2]) > worst_cross)
      worst_cross <= int'(cycle_bf - release_cycle[longint'(bf.written_count) - 2]);

    if (state_before == 2'd2 && bf.map_state != 2'd2) begin
      issue_end  <= cycle_bf;
      issue_seen <= 1'b1;
    end

    if (state_before != 2'd2 && bf.map_state == 2'd2) begin
      int   ahead;
      int   turn;
      longint index;
      ahead = int'($signed(16'(bf.written_count - bf.map_index[15:0])));
      index = longint'(bf.map_index);
      starts <= starts + 1;
      if (ahead > worst_ahead)
        worst_ahead <= ahead;
      if (ahead > 64) begin
        $display("ERROR snapshot at index %0d started late, W - n = %0d", index, ahead);
        errors <= errors + 1;
      end
      if (release_cycle.exists(index) && cycle_bf - release_cycle[index] > worst_lag)
        worst_lag <= cycle_bf - release_cycle[index];

      // Turnaround of back-to-back snapshots
      if (issue_seen && release_cycle.exists(index) && release_cycle[index] <= issue_end) begin
        turn = int'(cycle_bf - issue_end);
        turns <= turns + 1;
        if (turn > worst_turn)
          worst_turn <= turn;

      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Map starts, from the periods of the sets as applied
  localparam int MAPS = 4;

  longint map_start_index [MAPS] = '{144, 244, 305, 345};
  int     map_set         [MAPS] = '{0, 1, 2, 2};

  task automatic wait_index(longint index, int cycle);
    while (!(running && longint'(baseband_index) == index && sample_index[2:0] == 3'd7
             && int'(sample_cycle) == cycle))
      @(posedge clk_fe);
  endtask

  initial begin
    set_shadow(0);
    repeat (8) @(posedge clk_fe);
    rst_count <= 1'b0;
    rst_bf    <= 1'b0;
    rst_fe    <= 1'b0;

    // Apply each new set 300 cycles ahead of its first map
    for (int k = 1; k < MAPS; k++) begin
      if (map_set[k] != map_set[k - 1]) begin
        wait_index(map_start_index[k] - 1, 84);
        @(negedge clk_fe);
        set_shadow(map_set[k]);
        apply = 1'b1;
        @(negedge clk_fe);
        apply = 1'b0;
      end
    end

    // Run until the last map has been drained
    while (maps_completed + maps_dropped < MAPS)
      @(posedge clk_fe);
    repeat (20) @(posedge clk_fe);

    if (maps_dropped != 0 || maps_completed != MAPS) begin
      $display("ERROR counters: completed %0d dropped %0d, expected %0d and 0", maps_completed,
               maps_dropped, MAPS);
      errors++;
    end
    $display("snapshots %0d, worst W - n at a start %0d, worst start after release %0d cycles",
             starts, worst_ahead, worst_lag);
    $display("worst turnaround %0d cycles over %0d back-to-back snapshots, setup %0d, crossing %0d, allowance %0d",
             worst_turn, turns, worst_setup, worst_cross, ALLOWANCE);
    if (turns == 0 || worst_setup == 0 || worst_turn + worst_setup + worst_cross > ALLOWANCE) begin
      $display("ERROR turnaround, setup and crossing exceed the allowance or were not seen");
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_map_scheduler_beamformer");
    else
      $display("FAIL tb_map_scheduler_beamformer");
    $finish;
  end

  // Descriptors carry the counts the bound keeps
  always @(posedge clk_bf)
    if (bf.map_state == 2'd0 && bf.next_valid) begin
      int k;
      k = -1;
      for (int i = 0; i < MAPS; i++)
        if (longint'(bf.next_map.start_index) == map_start_index[i])
          k = i;
      if (k >= 0 && int'(bf.next_map.settings.snapshots) != sets[map_set[k]].kept) begin
        $display("ERROR map at index %0d has %0d snapshots", bf.next_map.start_index,
                 bf.next_map.settings.snapshots);
        errors <= errors + 1;
      end
    end

  initial begin
    #60ms;
    $display("ERROR time-out");
    $display("FAIL tb_map_scheduler_beamformer");
    $finish;
  end

endmodule
