// ============================================================================
// health_monitor.sv   Microphone health figures, sets and read port
// ============================================================================

module health_monitor (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // PDM lines and capture phases
  input  logic [31:0]       pdm_data_q,
  input  logic [3:0]        rise_phase,
  input  logic [3:0]        fall_phase,

  // ring writes before the calibration unit
  input  logic [3:0]        ring_valid,
  input  logic [3:0][5:0]   ring_mic,
  input  logic [3:0]        ring_band,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][7:0]   ring_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][17:0]  ring_xi,
  input  logic [3:0][17:0]  ring_xq,

  // front-end schedule, of which only the baseband index is needed because
  // the monitor keeps its own copy of the PDM phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              sample_start,
  input  logic [8:0]        sample_cycle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       baseband_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              running,
  /* verilator lint_on UNUSEDSIGNAL */

  // map schedule
  input  logic              map_start,
  input  logic [31:0]       map_number,
  input  logic [31:0]       next_map_start,

  // HEALTH_CONTROL and HEALTH_LIMITS
  input  logic              enable,
  input  logic              hold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       limits,
  /* verilator lint_on UNUSEDSIGNAL */

  // register read port
  input  logic              read,
  input  logic [15:0]       read_address,
  output logic [31:0]       read_data,

  output logic              published,
  output logic [31:0]       header_word
);

  // ==========================================================================
  // Period limits
  // ==========================================================================

  // HEALTH_LIMITS and the period length are taken at the map start and the
  // derived limits settle two cycles later, long before the last block of
  // the period is counted.
  logic        limits_due;
  logic        derive_due;
  logic [11:0] period_length;
  logic [3:0]  density_shift;
  logic [3:0]  copy_shift;
  logic [15:0] run_limit;
  logic [19:0] period_samples;
  logic [20:0] density_high;
  logic [20:0] density_low;
  logic [19:0] copy_limit;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      limits_due <= 1'b0;
      derive_due <= 1'b0;
    end else begin
      limits_due <= map_start;
      derive_due <= limits_due;
    end

    if (map_start) begin
      period_length <= 12'(next_map_start - baseband_index);
      density_shift <= (limits[3:0] == 4'd0) ? 4'd1 : (limits[3:0] > 4'd8) ? 4'd8 : limits[3:0];
      copy_shift    <= (limits[11:8] == 4'd0) ? 4'd1 : (limits[11:8] > 4'd8) ? 4'd8 : limits[11:8];
      run_limit     <= (limits[31:16] < 16'd16) ? 16'd16 : limits[31:16];
    end

    if (limits_due)
      period_samples <= {period_length, 7'd0} + {1'b0, period_length, 6'd0};

    if (derive_due) begin
      density_high <= {1'b0, period_samples} + {1'b0, period_samples >> density_shift};
      density_low  <= {1'b0, period_samples} - {1'b0, period_samples >> density_shift};
      copy_limit   <= period_samples >> copy_shift;
    end
  end

  // ==========================================================================
  // Sets and publication
  // ==========================================================================

  logic        period_counted;
  logic [31:0] period_map;
  logic        write_set;
  logic        read_set;
  logic        any_published;
  logic        publish;
  logic [31:0] summary;

  logic [63:0] stuck_flags;
  logic [63:0] density_flags;
  logic [63:0] copy_flags;
  logic [6:0]  stuck_count;
  logic [6:0]  density_count;
  logic [6:0]  copy_count;

  logic [31:0] read_map;
  logic [31:0] read_summary;
  logic [63:0] read_stuck;
  logic [63:0] read_density;
  logic [63:0] read_copy;

  assign summary = {period_map[7:0], 1'b0, copy_count, 1'b0, density_count, 1'b1, stuck_count};

  // The period that ends here was counted and the monitor is still enabled
  assign header_word = (period_counted && enable) ? summary : 32'd0;
  assign publish     = map_start && period_counted && enable && !hold;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      period_counted <= 1'b0;
      period_map     <= '0;
      write_set      <= 1'b0;
      read_set       <= 1'b1;
      any_published  <= 1'b0;
      published      <= 1'b0;
      read_map       <= '0;
      read_summary   <= '0;
      read_stuck     <= '0;
      read_density   <= '0;
      read_copy      <= '0;
    end else begin
      published <= publish;
      if (map_start) begin
        period_counted <= enable;
        period_map     <= map_number;
      end
      if (publish) begin
        read_set      <= write_set;
        write_set     <= read_set;
        any_published <= 1'b1;
        read_map      <= period_map;
        read_summary  <= summary;
        read_stuck    <= stuck_flags;
        read_density  <= density_flags;
        read_copy     <= copy_flags;
      end
    end
  end

  // ==========================================================================
  // Halves
  // ==========================================================================

  logic [8:0]  figure_word;
  logic [22:0] figure;
  logic [7:0]  level_word;
  logic [31:0] level;

  pdm_health pdm (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .pdm_data_q     (pdm_data_q),
    .rise_phase     (rise_phase),
    .fall_phase     (fall_phase),
    .map_start      (map_start),
    .next_map_start (next_map_start),
    .write_set      (write_set),
    .density_high   (density_high),
    .density_low    (density_low),
    .copy_limit     (copy_limit),
    .run_limit      (run_limit),
    .read_word      (figure_word),
    .read_figure    (figure),
    .stuck_flags    (stuck_flags),
    .density_flags  (density_flags),
    .copy_flags     (copy_flags),
    .stuck_count    (stuck_count),
    .density_count  (density_count),
    .copy_count     (copy_count)
  );

  level_monitor band_power (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .ring_valid     (ring_valid),
    .ring_mic       (ring_mic),
    .ring_band      (ring_band),
    .ring_xi        (ring_xi),
    .ring_xq        (ring_xq),
    .baseband_index (baseband_index),
    .map_start      (map_start),
    .next_map_start (next_map_start),
    .write_set      (write_set),
    .read_word      (level_word),
    .read_level     (level)
  );

  // ==========================================================================
  // Read port
  // ==========================================================================

  // 0x0400 + 8m + f, with the flags of f = 6 kept in the word of L
  assign figure_word = {read_set, read_address[8:3], read_address[2] ? 2'd3 : read_address[1:0]};
  assign level_word  = {read_set, read_address[8:3], read_address[0]};

  typedef enum logic [2:0] {
    READ_NONE,
    READ_REGISTER,
    READ_COUNT,
    READ_RUN,
    READ_LEVEL,
    READ_FLAGS
  } read_source_t;

  read_source_t read_source;
  logic [31:0]  register_value;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      read_source    <= READ_NONE;
      register_value <= '0;
    end else begin
      read_source    <= READ_NONE;
      register_value <= '0;
      if (read && any_published) begin
        if (read_address[15:9] == 7'b0000_010) begin
          case (read_address[2:0])
            3'd0, 3'd1, 3'd2: read_source <= READ_COUNT;
            3'd3:             read_source <= READ_RUN;
            3'd4, 3'd5:       read_source <= READ_LEVEL;
            3'd6:             read_source <= READ_FLAGS;
            default:          read_source <= READ_NONE;
          endcase
        end else begin
          read_source <= READ_REGISTER;
          case (read_address)
            16'h004a: register_value <= read_map;
            16'h004b: register_value <= read_summary;
            16'h004c: register_value <= read_stuck[31:0];
            16'h004d: register_value <= read_stuck[63:32];
            16'h004e: register_value <= read_density[31:0];
            16'h004f: register_value <= read_density[63:32];
            16'h0050: register_value <= read_copy[31:0];
            16'h0051: register_value <= read_copy[63:32];
            default:  register_value <= '0;
          endcase
        end
      end
    end
  end

  always_comb
    case (read_source)
      READ_REGISTER: read_data = register_value;
      READ_COUNT:    read_data = {12'd0, figure[19:0]};
      READ_RUN:      read_data = {16'd0, figure[15:0]};
      READ_LEVEL:    read_data = level;
      READ_FLAGS:    read_data = {29'd0, figure[22:20]};
      default:       read_data = '0;
    endcase

endmodule
