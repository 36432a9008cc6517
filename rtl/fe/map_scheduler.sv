// ============================================================================
// map_scheduler.sv   Map starts, register apply and written count
// ============================================================================

module map_scheduler
  import acam_pkg::*;
(
  input  logic              clk_fe,
  input  logic              rst_fe,

  // schedule from fe_timing
  input  logic              running,
  input  logic              sample_start,
  input  logic [8:0]        sample_cycle,
  input  logic [2:0]        sample_phase,
  input  logic [31:0]       baseband_index,
  input  logic              written,

  // register file
  input  imaging_config_t   shadow_config,
  input  logic              apply,
  output logic [6:0]        shadow_geo_addr,
  input  logic [17:0]       shadow_geo_data,
  input  logic              calibration_mark,
  output logic              calibration_take,
  output logic              calibration_load,
  output logic              calibration_enable,

  // health monitor and test mode
  input  logic              test_mode,
  input  logic [31:0]       health_word,
  output logic              map_start,
  output logic [31:0]       map_start_number,
  output logic [31:0]       next_map_start,
  output logic              test_map_status,

  // front end
  output logic [1:0][16:0]  band_freq,

  // beamformer
  output map_descriptor_t   descriptor,
  output logic              desc_req_toggle,
  input  logic              desc_ack_toggle,
  output logic [15:0]       written_gray,

  input  logic              clk_bf,
  input  logic [6:0]        geo_rd_addr,
  output logic [17:0]       geo_rd_data,

  // status
  output logic [31:0]       written_count,
  output logic [31:0]       active_map,
  output logic [31:0]       history_break,
  output logic              apply_pending,
  output logic              map_skipped
);

  // ==========================================================================
  // Map timing
  // ==========================================================================

  // The commit falls in cycle 3 of PDM period 192 m + 11, 254 cycles before
  // the map start. The shadow set and the delayed apply seen there both end
  // with the register writes of the last cycle of PDM period 192 m + 10.
  localparam logic [8:0] COMMIT_CYCLE = 9'd130;

  logic [31:0] next_start;
  logic [31:0] next_map;
  logic        commit_point;

  assign map_start    = sample_start && sample_phase == 3'd0 && baseband_index == next_start;
  assign commit_point = running && sample_cycle == COMMIT_CYCLE && sample_phase == 3'd7
                        && baseband_index + 32'd1 == next_start;

  // ==========================================================================
  // Descriptor handshake
  // ==========================================================================

  logic ack_meta;
  logic ack_sync;
  logic channel_idle;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
    end else begin
      ack_meta <= desc_ack_toggle;
      ack_sync <= ack_meta;
    end
  end

  assign channel_idle = desc_req_toggle == ack_sync;

  // ==========================================================================
  // Limits applied with the set
  // ==========================================================================

  imaging_config_t staged;
  imaging_config_t bounded;
  imaging_config_t limited;
  imaging_config_t active;

  always_comb begin
    bounded = staged;
    if (staged.cols == 7'd0)
      bounded.cols = 7'd1;
    else if (staged.cols > 7'd80)
      bounded.cols = 7'd80;
    if (staged.rows == 6'd0)
      bounded.rows = 6'd1;
    else if (staged.rows > 6'd60)
      bounded.rows = 6'd60;
    if (staged.snapshots == 7'd0)
      bounded.snapshots = 7'd1;
    else if (staged.snapshots > 7'd64)
      bounded.snapshots = 7'd64;
    if (staged.spacing == 8'd0)
      bounded.spacing = 8'd1;
    if (staged.period < 16'd16)
      bounded.period = 16'd16;
    else if (staged.period > 16'd4095)
      bounded.period = 16'd4095;
  end

  // An illegal set keeps its period and loses snapshots. Times are counted
  // in pixel times of 12 clk_bf cycles, 640 to a baseband sample. The
  // snapshot cost R C + 48 is summed one row per cycle and the step terms
  // are formed in two more cycles. The lag of the worst-case schedule is
  // then stepped one snapshot per cycle, so the bound takes at most 126 of
  // the 254 cycles between commit and map start.
  localparam logic [18:0] COST_ALLOWANCE = 19'd48;
  localparam logic [18:0] CARRY_LAG      = 19'd5120;
  localparam logic [18:0] LAG_LIMIT      = 19'd39680;

  logic        fit_restart;
  logic        cost_busy;
  logic [1:0]  prepare;
  logic [5:0]  cost_rows;
  logic [18:0] cost;
  logic [18:0] spacing_time;
  logic [12:0] end_gap;

  logic        fit_busy;
  logic [6:0]  fit_count;
  logic [15:0] fit_reach;
  logic [15:0] fit_next;
  logic [18:0] fit_step;
  logic [18:0] fit_lag_bound;
  logic [21:0] fit_room;
  logic [18:0] fit_lag;
  logic [18:0] lag_raw;
  logic [18:0] lag_next;
  logic        fits;

  // Snapshot n + 1 fits when S n + 2 <= P, its lag stays within the limit
  // and its slots end within the room to the next map's release plus the
  // carried lag. fit_room holds that room less the cost for the candidate.
  assign fit_next = fit_reach + {8'd0, bounded.spacing};
  assign lag_raw  = fit_lag + fit_step;
  assign lag_next = lag_raw[18] ? '0 : lag_raw;
  assign fits     = fit_count < bounded.snapshots && fit_next <= bounded.period
                    && fit_lag <= fit_lag_bound && 22'(lag_next) <= fit_room;

  always_ff @(posedge clk_fe) begin
    if (rst_fe || fit_restart) begin
      cost_busy <= 1'b1;
      prepare   <= 2'd0;
      cost_rows <= '0;
      cost      <= COST_ALLOWANCE;
      fit_busy  <= 1'b1;
      fit_count <= 7'd1;
      fit_reach <= 16'd2;
      fit_lag   <= CARRY_LAG;
    end else if (cost_busy) begin
      cost         <= cost + 19'(bounded.cols);
      cost_rows    <= cost_rows + 6'd1;
      cost_busy    <= cost_rows + 6'd1 != bounded.rows;
      prepare      <= cost_rows + 6'd1 == bounded.rows ? 2'd1 : 2'd0;
      spacing_time <= 19'({bounded.spacing, 9'd0}) + 19'({bounded.spacing, 7'd0});
      end_gap      <= bounded.period[12:0] + 13'd8 - 13'(bounded.spacing);
    end else if (prepare == 2'd1) begin
      prepare  <= 2'd2;
      fit_step <= cost - spacing_time;
      fit_room <= 22'({end_gap, 9'd0}) + 22'({end_gap, 7'd0}) - 22'(cost);
    end else if (prepare == 2'd2) begin
      prepare       <= 2'd3;
      fit_lag_bound <= LAG_LIMIT - fit_step;
    end else if (fit_busy) begin
      if (fits) begin
        fit_count <= fit_count + 7'd1;
        fit_reach <= fit_next;
        fit_lag   <= lag_next;
        fit_room  <= fit_room - 22'(spacing_time);
      end else begin
        fit_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    limited           = bounded;
    limited.snapshots = fit_count;
  end

  // ==========================================================================
  // Apply
  // ==========================================================================

  logic [1:0] apply_delay;
  logic pending;
  logic committed;
  logic reset_set;
  logic commit;
  logic copy_busy;
  logic [6:0] copy_addr;
  logic history_settled;
  logic history_ok;
  logic bands_change;
  logic [31:0] offer_map;
  logic [31:0] offer_start;
  logic offer_history;
  logic staged_mark;
  logic history_cut;
  logic [31:0] start_after;

  assign commit       = commit_point && pending && channel_idle && !copy_busy;
  assign fit_restart  = commit;
  assign bands_change = staged.band0_freq != active.band0_freq
                     || staged.band1_freq != active.band1_freq;
  assign history_ok   = history_settled || next_start - history_break >= 32'(HISTORY);
  assign history_cut  = committed && (bands_change || staged_mark);
  assign start_after  = next_start + 32'(committed ? limited.period : active.period);

  // After a reset the shadow set is taken at once, so the oscillators start
  // on the register values, and the rest of it and the geometry follow at
  // map 0 as if applied.
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      staged          <= shadow_config;
      active          <= shadow_config;
      apply_delay     <= '0;
      pending         <= 1'b0;
      committed       <= 1'b1;
      reset_set       <= 1'b1;
      copy_busy       <= 1'b1;
      copy_addr       <= '0;
      next_start      <= 32'(HISTORY);
      next_map        <= '0;
      active_map      <= '0;
      history_break   <= '0;
      history_settled <= 1'b0;
      desc_req_toggle <= 1'b0;
      offer_map       <= '0;
      offer_start     <= '0;
      offer_history   <= 1'b0;
      map_skipped     <= 1'b0;
    end else begin
      map_skipped <= 1'b0;

      // The apply takes two more stages, as many as the shadow set behind
      // its register, so that an apply and a write landing in the same
      // cycle are taken at the same commit.
      apply_delay <= {apply_delay[0], apply};
      if (apply_delay[1])
        pending <= 1'b1;

      if (commit) begin
        staged    <= shadow_config;
        committed <= 1'b1;
        reset_set <= 1'b0;
        pending   <= apply_delay[1];
        copy_busy <= 1'b1;
        copy_addr <= '0;
      end

      if (copy_busy) begin
        copy_addr <= copy_addr + 7'd1;
        if (copy_addr == 7'd127)
          copy_busy <= 1'b0;
      end

      if (map_start) begin
        if (committed) begin
          active    <= limited;
          committed <= 1'b0;
          reset_set <= 1'b0;
        end
        if (history_cut) begin
          history_break   <= next_start;
          history_settled <= 1'b0;
        end else if (history_ok) begin
          history_settled <= 1'b1;
        end

        if (channel_idle) begin
          offer_map       <= next_map;
          offer_start     <= next_start;
          offer_history   <= !history_cut && history_ok;
          desc_req_toggle <= ~desc_req_toggle;
        end else begin
          map_skipped <= 1'b1;
        end

        active_map <= next_map;
        next_map   <= next_map + 32'd1;
        next_start <= start_after;
      end
    end
  end

  // ==========================================================================
  // Test maps and health word
  // ==========================================================================

  // The bit takes the three stages of the apply behind its register, so a
  // TEST_CONTROL write and an apply in the same cycle reach the same map.
  logic [2:0]  test_delay;
  logic        test_sample;
  logic        offer_test;
  logic [31:0] offer_health;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      test_delay      <= '0;
      test_sample     <= 1'b0;
      test_map_status <= 1'b0;
      offer_test      <= 1'b0;
      offer_health    <= '0;
    end else begin
      test_delay <= {test_delay[1:0], test_mode};

      if (commit_point)
        test_sample <= test_delay[2];

      if (map_start) begin
        test_map_status <= test_sample;
        if (channel_idle) begin
          offer_test   <= test_sample;
          offer_health <= health_word;
        end
      end
    end
  end

  assign map_start_number = next_map;
  assign next_map_start   = start_after;

  // ==========================================================================
  // Calibration take and load
  // ==========================================================================

  // The mark is sampled in the take cycle, where the register file clears
  // it. The take follows the cycle in which the set was taken, at a commit
  // and at the end of a reset alike, because the register file delays the
  // mark of a CALIBRATION write to one cycle after its value. The reset set
  // carries no mark, because the reset is a break anyway. The tables are
  // loaded 320 cycles after a reset, which leaves the register file time to
  // reset its own tables and ends the copy before any SPI write frame can
  // follow the release.
  localparam logic [8:0] RESET_LOAD_CYCLE = 9'd320;

  logic       apply_take;
  logic [8:0] reset_wait;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      apply_take       <= 1'b0;
      reset_wait       <= '0;
      staged_mark      <= 1'b0;
      calibration_take <= 1'b1;
      calibration_load <= 1'b0;
    end else begin
      apply_take       <= commit;
      calibration_take <= commit;

      if (apply_take)
        staged_mark <= calibration_mark;

      if (reset_wait != RESET_LOAD_CYCLE)
        reset_wait <= reset_wait + 9'd1;

      calibration_load <= reset_wait == RESET_LOAD_CYCLE - 9'd1
                          || (map_start && committed && staged_mark);
    end
  end

  // The set taken at a reset is no host apply, so it shows no pending state
  assign apply_pending    = pending || |apply_delay || (committed && !reset_set);

  // A commit needs an idle channel and nothing else requests, so the active
  // set only changes at a map start that also offers its descriptor.
  assign descriptor.settings    = active;
  assign descriptor.map_number  = offer_map;
  assign descriptor.start_index = offer_start;
  assign descriptor.history_ok  = offer_history;
  assign descriptor.health_word = offer_health;
  assign descriptor.test_map    = offer_test;
  assign band_freq[0]     = active.band0_freq;
  assign band_freq[1]     = active.band1_freq;
  assign shadow_geo_addr  = copy_addr;

  // The copy is weighted by the set taken, whose bit the map header shows
  assign calibration_enable = staged.calibration;

  // ==========================================================================
  // Active geometry
  // ==========================================================================

  // The register file answers one cycle after the address
  logic       geo_write;
  logic [6:0] geo_write_addr;
  logic [17:0] geometry [128];

  always_ff @(posedge clk_fe) begin
    if (rst_fe)
      geo_write <= 1'b0;
    else
      geo_write <= copy_busy;
    geo_write_addr <= copy_addr;
  end

  always_ff @(posedge clk_fe)
    if (geo_write)
      geometry[geo_write_addr] <= shadow_geo_data;

  always_ff @(posedge clk_bf)
    geo_rd_data <= geometry[geo_rd_addr];

  // ==========================================================================
  // Written count
  // ==========================================================================

  logic [31:0] written_next;

  assign written_next = written_count + 32'd1;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      written_count <= '0;
      written_gray  <= '0;
    end else if (written) begin
      written_count <= written_next;
      written_gray  <= written_next[15:0] ^ {1'b0, written_next[15:1]};
    end
  end

endmodule
