// ============================================================================
// acam_top.sv   Ultrasonic leak camera image, device top level
// ============================================================================

// Status outputs of the units that no register shows are left open
/* verilator lint_off PINCONNECTEMPTY */

module acam_top
  import acam_pkg::*;
(
  input  logic        CLK25,
  input  logic        RESET_N,

  input  logic [31:0] PDM_DATA,
  output logic [7:0]  PDM_CLK,

  output logic        SDRAM_CLK,
  output logic        SDRAM_CKE,
  output logic        SDRAM_CS_N,
  output logic        SDRAM_RAS_N,
  output logic        SDRAM_CAS_N,
  output logic        SDRAM_WE_N,
  output logic [1:0]  SDRAM_BA,
  output logic [12:0] SDRAM_A,
  output logic [1:0]  SDRAM_DQM,
  inout  wire  [15:0] SDRAM_DQ,

  output logic        VID_PCLK,
  output logic [7:0]  VID_D,
  output logic        VID_FV,
  output logic        VID_LV,

  input  logic        SPI_SCLK,
  input  logic        SPI_CS_N,
  input  logic        SPI_MOSI,
  output logic        SPI_MISO,

  output logic        IRQ,
  input  logic        TRIGGER
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_fe, clk_bf, clk_mem, clk_sdram, clk_host, locked;
  logic rst_reg, rst_fe, rst_bf, rst_mem, rst_host;
  logic [3:0] soft_reset;

  acam_pll pll (
    .clk25     (CLK25),
    .clk_bf    (clk_bf),
    .clk_mem   (clk_mem),
    .clk_sdram (clk_sdram),
    .clk_host  (clk_host),
    .clk_fe    (clk_fe),
    .locked    (locked)
  );

  acam_resets resets (
    .RESET_N         (RESET_N),
    .locked          (locked),
    .clk_fe          (clk_fe),
    .clk_bf          (clk_bf),
    .clk_mem         (clk_mem),
    .clk_host        (clk_host),
    .soft_reset_fe   (soft_reset[0]),
    .soft_reset_bf   (soft_reset[1]),
    .soft_reset_mem  (soft_reset[2]),
    .soft_reset_host (soft_reset[3]),
    .rst_reg         (rst_reg),
    .rst_fe          (rst_fe),
    .rst_bf          (rst_bf),
    .rst_mem         (rst_mem),
    .rst_host        (rst_host)
  );

  // ==========================================================================
  // Host registers
  // ==========================================================================

  logic        bus_write, bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic        spi_miso, spi_miso_oe;

  imaging_config_t shadow_config;
  logic [6:0]  shadow_geo_addr;
  logic [17:0] shadow_geo_data;
  logic        apply_pulse, arm_pulse, trigger_pulse, frame_request_pulse;
  logic        test_start_pulse, test_frame_pulse;
  logic        health_enable, health_hold, test_mode;
  logic [31:0] health_limits;
  logic [2:0]  test_stride;
  logic [31:0] health_read_data;
  logic        health_published;
  logic [138:0] test_results_fe;
  logic        test_map_status;
  logic        imaging_enable, map_frames_enable;
  logic [3:0]  rise_phase, fall_phase;
  logic [17:0] capture_post;
  logic [31:0] capture_frame_start;
  logic [11:0] capture_frame_lines;
  logic [7:0]  video_line_blank;
  logic [15:0] video_frame_blank;

  logic [6:0]  status_flags;
  logic [2:0]  domain_ready;
  logic [7:0]  irq_events;
  logic [1:0]  capture_state_fe;
  logic [31:0] map_count_fe, map_dropped_fe, fe_saturation, bf_saturation_fe;
  logic [31:0] capture_valid_fe, capture_trigger_fe, capture_arm_index, capture_drops;
  logic [31:0] written_count, active_map;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        calibration_mark;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        calibration_take, calibration_load, calibration_enable;
  logic        cal_write, cal_band;
  logic [5:0]  cal_mic;
  logic [17:0] cal_real, cal_imag;

  spi_slave spi (
    .clk_fe         (clk_fe),
    .rst_reg        (rst_reg),
    .spi_sclk       (SPI_SCLK),
    .spi_cs_n       (SPI_CS_N),
    .spi_mosi       (SPI_MOSI),
    .spi_miso       (spi_miso),
    .spi_miso_oe    (spi_miso_oe),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  assign SPI_MISO = spi_miso_oe ? spi_miso : 1'bz;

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
    .cal_write           (cal_write),
    .cal_mic             (cal_mic),
    .cal_band            (cal_band),
    .cal_real            (cal_real),
    .cal_imag            (cal_imag),
    .trigger_pin         (TRIGGER),
    .apply_pulse         (apply_pulse),
    .arm_pulse           (arm_pulse),
    .trigger_pulse       (trigger_pulse),
    .frame_request_pulse (frame_request_pulse),
    .test_start_pulse    (test_start_pulse),
    .test_frame_pulse    (test_frame_pulse),
    .soft_reset          (soft_reset),
    .imaging_enable      (imaging_enable),
    .map_frames_enable   (map_frames_enable),
    .pdm_rise_phase      (rise_phase),
    .pdm_fall_phase      (fall_phase),
    .capture_post        (capture_post),
    .capture_frame_start (capture_frame_start),
    .capture_frame_lines (capture_frame_lines),
    .video_line_blank    (video_line_blank),
    .video_frame_blank   (video_frame_blank),
    .health_enable       (health_enable),
    .health_hold         (health_hold),
    .health_limits       (health_limits),
    .test_mode           (test_mode),
    .test_stride         (test_stride),
    .status_flags        (status_flags),
    .capture_state       (capture_state_fe),
    .irq_events          (irq_events),
    .map_count           (map_count_fe),
    .map_dropped         (map_dropped_fe),
    .fe_saturation       (fe_saturation),
    .bf_saturation       (bf_saturation_fe),
    .capture_valid       (capture_valid_fe),
    .capture_trigger     (capture_trigger_fe),
    .capture_arm_index   (capture_arm_index),
    .capture_drops       (capture_drops),
    .sample_count        (written_count),
    .active_map          (active_map),
    .health_read_data    (health_read_data),
    .test_results        (test_results_fe),
    .test_map_status     (test_map_status),
    .irq                 (IRQ)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic [31:0] pdm_data_q;
  logic        pdm_clk_level;
  logic [1:0][16:0] band_freq;

  logic [3:0]       fe_ring_valid, ring_valid;
  logic [3:0][5:0]  fe_ring_mic, ring_mic;
  logic [3:0]       fe_ring_band, ring_band;
  logic [3:0][7:0]  fe_ring_index, ring_index;
  logic [3:0][17:0] fe_ring_xi, fe_ring_xq, ring_xi, ring_xq;
  logic             fe_written, written;

  logic [3:0]       capture_word_valid;
  logic [3:0][3:0]  capture_word_channel;
  logic [3:0][15:0] capture_word_data;
  logic [31:0]      capture_index;

  logic        fe_running, sample_start;
  logic [8:0]  sample_cycle;
  logic [31:0] baseband_index, next_sample_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sample_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  fe_saturation_step;
  logic        cal_saturation;

  pdm_io pdm_pins (
    .clk_fe        (clk_fe),
    .rst_fe        (rst_fe),
    .pdm_clk_level (pdm_clk_level),
    .pdm_data      (pdm_data_q),
    .PDM_DATA      (PDM_DATA),
    .PDM_CLK       (PDM_CLK)
  );

  front_end front (
    .clk_fe           (clk_fe),
    .rst_fe           (rst_fe),
    .pdm_data_q       (pdm_data_q),
    .rise_phase       (rise_phase),
    .fall_phase       (fall_phase),
    .pdm_clk_level    (pdm_clk_level),
    .band_freq        (band_freq),
    .ring_valid       (fe_ring_valid),
    .ring_mic         (fe_ring_mic),
    .ring_band        (fe_ring_band),
    .ring_index       (fe_ring_index),
    .ring_xi          (fe_ring_xi),
    .ring_xq          (fe_ring_xq),
    .written          (fe_written),
    .capture_valid    (capture_word_valid),
    .capture_channel  (capture_word_channel),
    .capture_data     (capture_word_data),
    .capture_index    (capture_index),
    .running          (fe_running),
    .sample_start     (sample_start),
    .sample_cycle     (sample_cycle),
    .sample_index     (sample_index),
    .baseband_index   (baseband_index),
    .next_sample_index (next_sample_index),
    .saturation_count (fe_saturation_step)
  );

  // Weights on the ring writes, between the front end and the rings
  calibration_unit calibration (
    .clk_fe        (clk_fe),
    .rst_fe        (rst_fe),
    .cal_write     (cal_write),
    .cal_mic       (cal_mic),
    .cal_band      (cal_band),
    .cal_real      (cal_real),
    .cal_imag      (cal_imag),
    .fe_ring_valid (fe_ring_valid),
    .fe_ring_mic   (fe_ring_mic),
    .fe_ring_band  (fe_ring_band),
    .fe_ring_index (fe_ring_index),
    .fe_ring_xi    (fe_ring_xi),
    .fe_ring_xq    (fe_ring_xq),
    .fe_written    (fe_written),
    .ring_valid    (ring_valid),
    .ring_mic      (ring_mic),
    .ring_band     (ring_band),
    .ring_index    (ring_index),
    .ring_xi       (ring_xi),
    .ring_xq       (ring_xq),
    .written       (written),
    .saturation    (cal_saturation)
  );

  always_ff @(posedge clk_fe) begin
    if (rst_reg) fe_saturation <= '0;
    else         fe_saturation <= fe_saturation + 32'(fe_saturation_step) + 32'(cal_saturation);
  end

  // ==========================================================================
  // Map scheduler
  // ==========================================================================

  map_descriptor_t descriptor;
  logic        desc_req_toggle, desc_ack_toggle;
  logic [15:0] written_gray;
  logic [6:0]  geo_rd_addr;
  logic [17:0] geo_rd_data;
  logic        apply_pending;
  logic        map_start;
  logic [31:0] map_start_number, next_map_start;
  logic [31:0] health_word;

  map_scheduler scheduler (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .running         (fe_running),
    .sample_start    (sample_start),
    .sample_cycle    (sample_cycle),
    .sample_phase    (sample_index[2:0]),
    .baseband_index  (baseband_index),
    .written         (written),
    .calibration_mark (calibration_mark),
    .calibration_take (calibration_take),
    .calibration_load (calibration_load),
    .calibration_enable (calibration_enable),
    .test_mode       (test_mode),
    .health_word     (health_word),
    .map_start       (map_start),
    .map_start_number (map_start_number),
    .next_map_start  (next_map_start),
    .test_map_status (test_map_status),
    .shadow_config   (shadow_config),
    .apply           (apply_pulse),
    .shadow_geo_addr (shadow_geo_addr),
    .shadow_geo_data (shadow_geo_data),
    .band_freq       (band_freq),
    .descriptor      (descriptor),
    .desc_req_toggle (desc_req_toggle),
    .desc_ack_toggle (desc_ack_toggle),
    .written_gray    (written_gray),
    .clk_bf          (clk_bf),
    .geo_rd_addr     (geo_rd_addr),
    .geo_rd_data     (geo_rd_data),
    .written_count   (written_count),
    .active_map      (active_map),
    .history_break   (),
    .apply_pending   (apply_pending),
    .map_skipped     ()
  );

  // ==========================================================================
  // Health monitor
  // ==========================================================================

  // The monitor reads the band outputs ahead of the calibration weights
  health_monitor health (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .pdm_data_q     (pdm_data_q),
    .rise_phase     (rise_phase),
    .fall_phase     (fall_phase),
    .ring_valid     (fe_ring_valid),
    .ring_mic       (fe_ring_mic),
    .ring_band      (fe_ring_band),
    .ring_index     (fe_ring_index),
    .ring_xi        (fe_ring_xi),
    .ring_xq        (fe_ring_xq),
    .sample_start   (sample_start),
    .sample_cycle   (sample_cycle),
    .baseband_index (baseband_index),
    .running        (fe_running),
    .map_start      (map_start),
    .map_number     (map_start_number),
    .next_map_start (next_map_start),
    .enable         (health_enable),
    .hold           (health_hold),
    .limits         (health_limits),
    .read           (bus_read),
    .read_address   (bus_address),
    .read_data      (health_read_data),
    .published      (health_published),
    .header_word    (health_word)
  );

  // ==========================================================================
  // Beamformer
  // ==========================================================================

  logic        imaging_enable_bf;
  logic        map_fifo_write, map_fifo_ready;
  logic [33:0] map_fifo_data;
  logic [31:0] maps_dropped_bf, bf_saturation_bf;

  logic rst_count_bf;

  // Counters survive a beamformer reset and clear with the registers only
  cdc_reset #(.STAGES(3)) count_reset (
    .clk     (clk_bf),
    .rst_in  (rst_reg),
    .rst_out (rst_count_bf)
  );

  cdc_sync imaging_enable_cross (
    .clk      (clk_bf),
    .rst      (rst_count_bf),
    .async_in (imaging_enable),
    .sync_out (imaging_enable_bf)
  );

  beamformer beam (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .clk_bf          (clk_bf),
    .rst_bf          (rst_bf),
    .rst_count       (rst_count_bf),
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
    .imaging_enable  (imaging_enable_bf),
    .map_fifo_write  (map_fifo_write),
    .map_fifo_data   (map_fifo_data),
    .map_fifo_ready  (map_fifo_ready),
    .maps_completed  (),
    .maps_dropped    (maps_dropped_bf),
    .saturations     (bf_saturation_bf)
  );

  // ==========================================================================
  // Capture source
  // ==========================================================================

  logic        capture_fifo_write, capture_fifo_ready, capture_fifo_wr_active;
  logic [17:0] capture_fifo_data;
  logic [10:0] capture_fifo_free;
  logic        memory_frozen_fe;
  logic [3:0]  capture_channel_unpacked [4];
  logic [15:0] capture_data_unpacked    [4];

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      capture_channel_unpacked[unit] = capture_word_channel[unit];
      capture_data_unpacked[unit]    = capture_word_data[unit];
    end
  end

  capture_source capture (
    .clk_fe        (clk_fe),
    .rst_fe        (rst_fe),
    .rst_reg       (rst_reg),
    .word_valid    (capture_word_valid),
    .word_channel  (capture_channel_unpacked),
    .word_data     (capture_data_unpacked),
    .sample_index  (capture_index),
    .next_sample_index (next_sample_index),
    .arm           (arm_pulse),
    .trigger       (trigger_pulse),
    .memory_frozen (memory_frozen_fe),
    .test_mode     (test_mode),
    .fifo_ready    (capture_fifo_ready),
    .fifo_active   (capture_fifo_wr_active),
    .fifo_free     (capture_fifo_free),
    .fifo_write    (capture_fifo_write),
    .fifo_data     (capture_fifo_data),
    .arm_index     (capture_arm_index),
    .drop_count    (capture_drops),
    .source_state  ()
  );

  // ==========================================================================
  // Stream FIFOs
  // ==========================================================================

  logic        capture_rd_valid, capture_rd_en, capture_rd_active;
  logic [17:0] capture_rd_data;
  logic        map_rd_valid, map_rd_en, map_rd_active;
  logic [33:0] map_rd_data;
  logic        host_wr_en, host_wr_active, host_rd_valid, host_rd_en, host_rd_active;
  logic [17:0] host_wr_data, host_rd_data;
  logic [10:0] host_wr_free;

  async_fifo #(.WIDTH(18), .DEPTH(1024)) capture_fifo (
    .wr_clk    (clk_fe),
    .wr_rst    (rst_fe),
    .wr_en     (capture_fifo_write),
    .wr_data   (capture_fifo_data),
    .wr_ready  (capture_fifo_ready),
    .wr_active (capture_fifo_wr_active),
    .wr_free   (capture_fifo_free),
    .rd_clk    (clk_mem),
    .rd_rst    (rst_mem),
    .rd_en     (capture_rd_en),
    .rd_valid  (capture_rd_valid),
    .rd_data   (capture_rd_data),
    .rd_active (capture_rd_active),
    .rd_level  ()
  );

  async_fifo #(.WIDTH(34), .DEPTH(512)) map_fifo (
    .wr_clk    (clk_bf),
    .wr_rst    (rst_bf),
    .wr_en     (map_fifo_write),
    .wr_data   (map_fifo_data),
    .wr_ready  (map_fifo_ready),
    .wr_active (),
    .wr_free   (),
    .rd_clk    (clk_mem),
    .rd_rst    (rst_mem),
    .rd_en     (map_rd_en),
    .rd_valid  (map_rd_valid),
    .rd_data   (map_rd_data),
    .rd_active (map_rd_active),
    .rd_level  ()
  );

  async_fifo #(.WIDTH(18), .DEPTH(1024)) host_fifo (
    .wr_clk    (clk_mem),
    .wr_rst    (rst_mem),
    .wr_en     (host_wr_en),
    .wr_data   (host_wr_data),
    .wr_ready  (),
    .wr_active (host_wr_active),
    .wr_free   (host_wr_free),
    .rd_clk    (clk_host),
    .rd_rst    (rst_host),
    .rd_en     (host_rd_en),
    .rd_valid  (host_rd_valid),
    .rd_data   (host_rd_data),
    .rd_active (host_rd_active),
    .rd_level  ()
  );

  // ==========================================================================
  // Memory domain
  // ==========================================================================

  logic        map_frames_enable_mem;
  logic [81:0] capture_settings_mem;
  logic        frame_request_mem, frame_request_pending, frame_request_ready;
  logic [43:0] frame_request_data;
  logic        sdram_initialised;
  logic [1:0]  capture_state_mem;
  logic        capture_frozen_mem;
  logic [31:0] capture_valid_mem, capture_trigger_mem;
  logic [31:0] map_count_mem, map_dropped_mem;
  logic        map_ready_mem, capture_frame_sent_mem, capture_frame_refused_mem;
  logic        capture_sent_host, capture_sent_mem;
  logic        frame_refused_fe, capture_frame_done_fe;
  logic        test_mode_mem, test_start_mem, test_frame_mem;
  logic [2:0]  test_stride_mem;
  logic [138:0] test_results_mem;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_addr;
  logic [15:0] sdram_dq_out, sdram_dq_in;

  // Map counters survive a memory reset and clear with the registers only
  logic rst_count_mem;

  cdc_reset #(.STAGES(3)) count_reset_mem (
    .clk     (clk_mem),
    .rst_in  (rst_reg),
    .rst_out (rst_count_mem)
  );

  cdc_sync map_frames_enable_cross (
    .clk      (clk_mem),
    .rst      (rst_mem),
    .async_in (map_frames_enable),
    .sync_out (map_frames_enable_mem)
  );

  // Capture settings are resent continuously, so the memory side always
  // holds a copy no older than one handshake.
  logic        capture_settings_ready;
  logic [81:0] capture_settings_fe;
  assign capture_settings_fe = {capture_post, capture_arm_index, capture_drops};

  cdc_bus #(.WIDTH(82)) capture_settings_cross (
    .src_clk   (clk_fe),
    .src_rst   (rst_reg),
    .src_valid (capture_settings_ready),
    .src_data  (capture_settings_fe),
    .src_ready (capture_settings_ready),
    .dst_clk   (clk_mem),
    .dst_rst   (rst_mem),
    .dst_valid (),
    .dst_data  (capture_settings_mem)
  );

  // Every capture frame request that the register file takes is counted
  // open until IRQ_STATUS bit 3 or 4 ends it. A memory reset clears the
  // request on the memory side and any end still in a crossing, so when
  // STATUS bit 3 falls each open request is refused with bit 4. A request
  // that finds the memory domain not ready, or one still held here, is
  // refused at once.
  logic       capture_request_take, capture_request_refuse;
  logic       memory_ready_previous, capture_requests_cut;
  logic [2:0] capture_requests_open, capture_requests_ended;

  assign capture_request_take   = frame_request_pulse && domain_ready[1] && !frame_request_pending;
  assign capture_request_refuse = frame_request_pulse && !capture_request_take;
  assign capture_requests_ended = 3'(capture_frame_done_fe) + 3'(frame_refused_fe);

  always_ff @(posedge clk_fe) begin
    if (rst_reg) begin
      frame_request_pending <= 1'b0;
      capture_requests_open <= '0;
      memory_ready_previous <= 1'b0;
      capture_requests_cut  <= 1'b0;
    end else begin
      memory_ready_previous <= domain_ready[1];
      capture_requests_cut  <= capture_request_refuse
                            || (memory_ready_previous && !domain_ready[1] && capture_requests_open != '0);
      if (!domain_ready[1]) begin
        frame_request_pending <= 1'b0;
        capture_requests_open <= '0;
      end else begin
        if (capture_request_take)                             frame_request_pending <= 1'b1;
        else if (frame_request_pending && frame_request_ready) frame_request_pending <= 1'b0;
        capture_requests_open <= capture_requests_open + 3'(capture_request_take) - capture_requests_ended;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_fe) begin
    if (!rst_reg && domain_ready[1]
        && 4'(capture_requests_open) + 4'(capture_request_take) < 4'(capture_requests_ended))
      $error("acam_top: a capture frame request ended that was not open");
    if (!rst_reg && domain_ready[1] && capture_request_take && capture_requests_open == 3'd7)
      $error("acam_top: more than seven capture frame requests open");
  end
`endif

  cdc_bus #(.WIDTH(44)) frame_request_cross (
    .src_clk   (clk_fe),
    .src_rst   (rst_reg),
    .src_valid (frame_request_pending && frame_request_ready),
    .src_data  ({capture_frame_start, capture_frame_lines}),
    .src_ready (frame_request_ready),
    .dst_clk   (clk_mem),
    .dst_rst   (rst_mem),
    .dst_valid (frame_request_mem),
    .dst_data  (frame_request_data)
  );

  // ==========================================================================
  // Self-test crossings
  // ==========================================================================

  cdc_sync test_mode_cross (
    .clk      (clk_mem),
    .rst      (rst_mem),
    .async_in (test_mode),
    .sync_out (test_mode_mem)
  );

  logic       test_start_pending, test_start_ready;
  logic [2:0] test_start_stride;
  logic       test_frame_pending, test_frame_ready;

  always_ff @(posedge clk_fe) begin
    if (rst_reg)                                       test_start_pending <= 1'b0;
    else if (test_start_pulse)                         test_start_pending <= 1'b1;
    else if (test_start_pending && test_start_ready)   test_start_pending <= 1'b0;

    if (rst_reg)                                       test_frame_pending <= 1'b0;
    else if (test_frame_pulse)                         test_frame_pending <= 1'b1;
    else if (test_frame_pending && test_frame_ready)   test_frame_pending <= 1'b0;

    if (rst_reg)               test_start_stride <= '0;
    else if (test_start_pulse) test_start_stride <= test_stride;
  end

  cdc_bus #(.WIDTH(3)) test_start_cross (
    .src_clk   (clk_fe),
    .src_rst   (rst_reg),
    .src_valid (test_start_pending && test_start_ready),
    .src_data  (test_start_stride),
    .src_ready (test_start_ready),
    .dst_clk   (clk_mem),
    .dst_rst   (rst_mem),
    .dst_valid (test_start_mem),
    .dst_data  (test_stride_mem)
  );

  cdc_bus #(.WIDTH(1)) test_frame_cross (
    .src_clk   (clk_fe),
    .src_rst   (rst_reg),
    .src_valid (test_frame_pending && test_frame_ready),
    .src_data  (1'b1),
    .src_ready (test_frame_ready),
    .dst_clk   (clk_mem),
    .dst_rst   (rst_mem),
    .dst_valid (test_frame_mem),
    .dst_data  ()
  );

  // Results are resent continuously, so every register reads one transfer
  logic test_results_ready;

  cdc_bus #(.WIDTH(139)) test_results_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_mem),
    .src_valid (test_results_ready),
    .src_data  (test_results_mem),
    .src_ready (test_results_ready),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_valid (),
    .dst_data  (test_results_fe)
  );

  sdram_ctrl memory (
    .clk_mem               (clk_mem),
    .rst_mem               (rst_mem),
    .capture_valid         (capture_rd_valid),
    .capture_data          (capture_rd_data),
    .capture_active        (capture_rd_active),
    .capture_read          (capture_rd_en),
    .map_valid             (map_rd_valid),
    .map_data              (map_rd_data),
    .map_active            (map_rd_active),
    .map_read              (map_rd_en),
    .host_active           (host_wr_active),
    .host_free             (host_wr_free),
    .host_write            (host_wr_en),
    .host_data             (host_wr_data),
    .frame_request         (frame_request_mem),
    .frame_start           (frame_request_data[43:12]),
    .frame_lines           ({20'b0, frame_request_data[11:0]}),
    .frame_arm_index       (capture_settings_mem[63:32]),
    .frame_drop_count      (capture_settings_mem[31:0]),
    .capture_post          ({14'b0, capture_settings_mem[81:64]}),
    .rst_count             (rst_count_mem),
    .map_frames_enable     (map_frames_enable_mem),
    .test_mode             (test_mode_mem),
    .test_start            (test_start_mem),
    .test_stride           (test_stride_mem),
    .test_frame_request    (test_frame_mem),
    .test_results          (test_results_mem),
    .sdram_initialised     (sdram_initialised),
    .capture_state         (capture_state_mem),
    .capture_frozen        (capture_frozen_mem),
    .capture_valid_count   (capture_valid_mem),
    .capture_trigger       (capture_trigger_mem),
    .capture_records       (),
    .map_count             (map_count_mem),
    .map_dropped           (map_dropped_mem),
    .map_discarded         (),
    .map_ready             (map_ready_mem),
    .map_frame_sent        (),
    .port_capture_sent     (capture_sent_mem),
    .capture_frame_sent    (capture_frame_sent_mem),
    .capture_frame_refused (capture_frame_refused_mem),
    .sdram_cke             (sdram_cke),
    .sdram_cs_n            (sdram_cs_n),
    .sdram_ras_n           (sdram_ras_n),
    .sdram_cas_n           (sdram_cas_n),
    .sdram_we_n            (sdram_we_n),
    .sdram_ba              (sdram_ba),
    .sdram_addr            (sdram_addr),
    .sdram_dqm             (sdram_dqm),
    .sdram_dq_out          (sdram_dq_out),
    .sdram_dq_oe           (sdram_dq_oe),
    .sdram_dq_in           (sdram_dq_in)
  );

  sdram_io sdram_pins (
    .clk_mem     (clk_mem),
    .clk_sdram   (clk_sdram),
    .rst_mem     (rst_mem),
    .cke         (sdram_cke),
    .cs_n        (sdram_cs_n),
    .ras_n       (sdram_ras_n),
    .cas_n       (sdram_cas_n),
    .we_n        (sdram_we_n),
    .ba          (sdram_ba),
    .addr        (sdram_addr),
    .dqm         (sdram_dqm),
    .dq_out      (sdram_dq_out),
    .dq_oe       (sdram_dq_oe),
    .dq_in       (sdram_dq_in),
    .SDRAM_CLK   (SDRAM_CLK),
    .SDRAM_CKE   (SDRAM_CKE),
    .SDRAM_CS_N  (SDRAM_CS_N),
    .SDRAM_RAS_N (SDRAM_RAS_N),
    .SDRAM_CAS_N (SDRAM_CAS_N),
    .SDRAM_WE_N  (SDRAM_WE_N),
    .SDRAM_BA    (SDRAM_BA),
    .SDRAM_A     (SDRAM_A),
    .SDRAM_DQM   (SDRAM_DQM),
    .SDRAM_DQ    (SDRAM_DQ)
  );

  // ==========================================================================
  // Video port
  // ==========================================================================

  logic [7:0] vid_d;
  logic       vid_fv, vid_lv;

  video_port video (
    .clk_host      (clk_host),
    .rst_host      (rst_host),
    .rd_valid      (host_rd_valid),
    .rd_data       (host_rd_data),
    .rd_en         (host_rd_en),
    .fifo_flush    (!host_rd_active),
    .clk_fe        (clk_fe),
    .rst_reg       (rst_reg),
    .line_blank    (video_line_blank),
    .frame_blank   (video_frame_blank),
    .vid_d         (vid_d),
    .vid_fv        (vid_fv),
    .vid_lv        (vid_lv),
    .frame_sent    (),
    .frame_cut     (),
    .capture_sent  (capture_sent_host)
  );

  // A capture frame request ends in bit 3 only once the port has sent its
  // frame whole
  cdc_pulse #(.PENDING(3)) capture_sent_cross (
    .src_clk   (clk_host),
    .src_rst   (rst_host),
    .src_pulse (capture_sent_host),
    .src_ready (),
    .dst_clk   (clk_mem),
    .dst_rst   (rst_mem),
    .dst_pulse (capture_sent_mem)
  );

  video_io video_pins (
    .clk_host (clk_host),
    .rst_host (rst_host),
    .vid_d    (vid_d),
    .vid_fv   (vid_fv),
    .vid_lv   (vid_lv),
    .VID_PCLK (VID_PCLK),
    .VID_D    (VID_D),
    .VID_FV   (VID_FV),
    .VID_LV   (VID_LV)
  );

  // ==========================================================================
  // Status towards the registers
  // ==========================================================================

  logic [66:0]  memory_status_mem, memory_status_fe;
  logic         memory_status_ready;
  logic [63:0]  map_status_mem, map_status_fe;
  logic         map_status_ready;
  logic [63:0]  beam_status_bf, beam_status_fe;
  logic         beam_status_ready;
  logic         map_ready_fe;
  logic [1:0]   capture_state_previous;
  logic [1:0]   test_state_previous;
  logic [31:0]  dropped_previous, saturation_previous;

  // The SDRAM and capture status follow a memory reset, while the map
  // counters, which survive it, cross under the register reset alone and
  // keep their value through a soft reset of either side. So do the
  // beamformer counters.
  assign memory_status_mem = {sdram_initialised, capture_state_mem, capture_valid_mem, capture_trigger_mem};
  assign map_status_mem    = {map_count_mem, map_dropped_mem};

  cdc_bus #(.WIDTH(67)) memory_status_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_mem),
    .src_valid (memory_status_ready),
    .src_data  (memory_status_mem),
    .src_ready (memory_status_ready),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_valid (),
    .dst_data  (memory_status_fe)
  );

  cdc_bus #(.WIDTH(64)) map_status_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_count_mem),
    .src_valid (map_status_ready),
    .src_data  (map_status_mem),
    .src_ready (map_status_ready),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_valid (),
    .dst_data  (map_status_fe)
  );

  assign beam_status_bf = {maps_dropped_bf, bf_saturation_bf};

  cdc_bus #(.WIDTH(64)) beam_status_cross (
    .src_clk   (clk_bf),
    .src_rst   (rst_count_bf),
    .src_valid (beam_status_ready),
    .src_data  (beam_status_bf),
    .src_ready (beam_status_ready),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_valid (),
    .dst_data  (beam_status_fe)
  );

  cdc_sync #(.WIDTH(3)) domain_ready_cross (
    .clk      (clk_fe),
    .rst      (rst_reg),
    .async_in ({!rst_host, !rst_mem, !rst_bf}),
    .sync_out (domain_ready)
  );

  // capture_source synchronises the frozen flag itself
  assign memory_frozen_fe = capture_frozen_mem;

  cdc_pulse map_ready_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_mem),
    .src_pulse (map_ready_mem),
    .src_ready (),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_pulse (map_ready_fe)
  );

  cdc_pulse #(.PENDING(7)) frame_refused_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_mem),
    .src_pulse (capture_frame_refused_mem),
    .src_ready (),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_pulse (frame_refused_fe)
  );

  cdc_pulse #(.PENDING(3)) capture_frame_cross (
    .src_clk   (clk_mem),
    .src_rst   (rst_mem),
    .src_pulse (capture_frame_sent_mem),
    .src_ready (),
    .dst_clk   (clk_fe),
    .dst_rst   (rst_reg),
    .dst_pulse (capture_frame_done_fe)
  );

  assign capture_state_fe   = memory_status_fe[65:64];
  assign capture_valid_fe   = memory_status_fe[63:32];
  assign capture_trigger_fe = memory_status_fe[31:0];
  assign map_count_fe       = map_status_fe[63:32];
  assign map_dropped_fe     = map_status_fe[31:0] + beam_status_fe[63:32];
  assign bf_saturation_fe   = beam_status_fe[31:0];

  assign status_flags = {apply_pending, memory_status_fe[66], domain_ready[2], domain_ready[1], domain_ready[0],
                         !rst_fe, locked};

  always_ff @(posedge clk_fe) begin
    if (rst_reg) begin
      capture_state_previous <= '0;
      test_state_previous    <= '0;
      dropped_previous       <= '0;
      saturation_previous    <= '0;
    end else begin
      capture_state_previous <= capture_state_fe;
      test_state_previous    <= test_results_fe[1:0];
      dropped_previous       <= map_dropped_fe;
      saturation_previous    <= fe_saturation + bf_saturation_fe;
    end
  end

  assign irq_events = {
    test_results_fe[1:0] == 2'd3 && test_state_previous != 2'd3,
    health_published,
    (fe_saturation + bf_saturation_fe) != saturation_previous,
    frame_refused_fe || capture_requests_cut,
    capture_frame_done_fe,
    map_dropped_fe != dropped_previous,
    capture_state_fe == 2'd3 && capture_state_previous != 2'd3,
    map_ready_fe
  };

endmodule

/* verilator lint_on PINCONNECTEMPTY */
