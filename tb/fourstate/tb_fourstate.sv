// ============================================================================
// tb_fourstate.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/1fs

module tb_fourstate;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        CLK25    = 1'b0;
  logic        RESET_N  = 1'b0;
  logic [31:0] PDM_DATA = '0;
  logic        SPI_SCLK = 1'b0;
  logic        SPI_CS_N = 1'b1;
  logic        SPI_MOSI = 1'b0;
  logic        TRIGGER  = 1'b0;

  wire  [7:0]  PDM_CLK;
  wire         SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
  wire  [1:0]  SDRAM_BA, SDRAM_DQM;
  wire  [12:0] SDRAM_A;
  wire  [15:0] SDRAM_DQ;
  wire         VID_PCLK, VID_FV, VID_LV, SPI_MISO, IRQ;
  wire  [7:0]  VID_D;

  acam_top dut (.*);

  always #20ns CLK25 = !CLK25;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Data pins of the SDRAM and the video port may carry unknown data from
  // an undriven DQ bus, so only their framing and command pins are checked.
  wire [31:0] controls = {PDM_CLK, SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N,
                          SDRAM_WE_N, SDRAM_BA, SDRAM_DQM, VID_PCLK, VID_FV, VID_LV, IRQ,
                          SDRAM_A[12:4]};

  localparam realtime CHECK_FROM = 3us;
  localparam realtime CHECK_TO   = 20us;

  int unknown_samples = 0;
  int samples         = 0;

  always @(posedge dut.clk_fe) begin
    if ($realtime >= CHECK_FROM && $realtime < CHECK_TO) begin
      samples++;
      if ((^controls) === 1'bx || SPI_MISO !== 1'bz) begin
        unknown_samples++;
        if (unknown_samples <= 5)
          $display("ERROR %t: controls %b MISO %b", $realtime, controls, SPI_MISO);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #500ns RESET_N = 1'b1;
    #(CHECK_TO);
    if (samples == 0) begin
      $display("FAIL tb_fourstate: no samples taken");
      $fatal(1);
    end
    if (unknown_samples != 0) begin
      $display("FAIL tb_fourstate: %0d of %0d samples with an unknown control output",
               unknown_samples, samples);
      $fatal(1);
    end
    $display("PASS tb_fourstate: %0d samples from %t to %t, every control output known",
             samples, CHECK_FROM, CHECK_TO);
    $finish;
  end

  // ==========================================================================
  // Block RAM collision checks
  // ==========================================================================

  // Icarus has no bind, so the checks are instantiated on the hierarchy
  reg_file_collisions registers_collisions (
    .clk_fe              (dut.registers.clk_fe),
    .rst_reg             (dut.registers.rst_reg),
    .geometry_write      (dut.registers.geometry_write),
    .geometry_index      (dut.registers.geometry_index),
    .geometry_write_data (dut.registers.geometry_write_data),
    .shadow_geo_addr     (dut.registers.shadow_geo_addr),
    .shadow_geo_data     (dut.registers.shadow_geo_data),
    .clear_active        (dut.registers.clear_active),
    .copy_issue          (dut.registers.copy_issue),
    .weight_access       (dut.registers.weight_access),
    .weight_write_high   (dut.registers.weight_write_high),
    .weight_write_low    (dut.registers.weight_write_low),
    .weight_write_index  (dut.registers.weight_write_index),
    .weight_read_index   (dut.registers.weight_read_index)
  );

  map_scheduler_collisions scheduler_collisions (
    .clk_fe         (dut.scheduler.clk_fe),
    .rst_fe         (dut.scheduler.rst_fe),
    .geo_write      (dut.scheduler.geo_write),
    .geo_write_addr (dut.scheduler.geo_write_addr),
    .channel_idle   (dut.scheduler.channel_idle)
  );

  video_port_collisions video_collisions (
    .clk_host          (dut.video.clk_host),
    .rst_host          (dut.video.rst_host),
    .sending_line      (dut.video.send_state == dut.video.SEND_LINE),
    .ram_write         (dut.video.ram_write),
    .ram_write_address (dut.video.ram_write_address),
    .ram_read_address  (dut.video.ram_read_address)
  );

  // ==========================================================================
  // Lockstep and Gray code checks
  // ==========================================================================

  front_end_lockstep front_lockstep (
    .clk_fe              (dut.front.clk_fe),
    .rst_fe              (dut.front.rst_fe),
    .phase               (dut.front.timing.phase),
    .running             (dut.front.running),
    .sample_cycle        (dut.front.sample_cycle),
    .sample_index        (dut.front.sample_index),
    .baseband_index      (dut.front.baseband_index),
    .history_count       (dut.front.timing.history_count),
    .unit_phase          ({dut.front.units[3].unit_phase, dut.front.units[2].unit_phase,
                           dut.front.units[1].unit_phase, dut.front.units[0].unit_phase}),
    .unit_running        ({dut.front.units[3].unit_running, dut.front.units[2].unit_running,
                           dut.front.units[1].unit_running, dut.front.units[0].unit_running}),
    .unit_sample_cycle   ({dut.front.units[3].unit_sample_cycle, dut.front.units[2].unit_sample_cycle,
                           dut.front.units[1].unit_sample_cycle, dut.front.units[0].unit_sample_cycle}),
    .unit_sample_index   ({dut.front.units[3].unit_sample_index, dut.front.units[2].unit_sample_index,
                           dut.front.units[1].unit_sample_index, dut.front.units[0].unit_sample_index}),
    .unit_baseband_index ({dut.front.units[3].unit_baseband_index, dut.front.units[2].unit_baseband_index,
                           dut.front.units[1].unit_baseband_index, dut.front.units[0].unit_baseband_index}),
    .unit_history_count  ({dut.front.units[3].unit_history_count, dut.front.units[2].unit_history_count,
                           dut.front.units[1].unit_history_count, dut.front.units[0].unit_history_count}),
    .ring_valid          (dut.front.ring_valid),
    .ring_mic            (dut.front.ring_mic),
    .ring_band           (dut.front.ring_band),
    .ring_index          (dut.front.ring_index),
    .ring_last           (dut.front.ring_last),
    .written             (dut.front.written),
    .capture_valid       (dut.front.capture_valid),
    .capture_channel     (dut.front.capture_channel)
  );

  calibration_unit_order calibration_order (
    .clk_fe        (dut.calibration.clk_fe),
    .rst_fe        (dut.calibration.rst_fe),
    .fe_ring_valid (dut.calibration.fe_ring_valid),
    .fe_ring_mic   (dut.calibration.fe_ring_mic),
    .fe_ring_band  (dut.calibration.fe_ring_band),
    .fe_ring_index (dut.calibration.fe_ring_index),
    .fe_written    (dut.calibration.fe_written),
    .take          (dut.calibration.take),
    .ring_valid    (dut.calibration.ring_valid),
    .ring_mic      (dut.calibration.ring_mic),
    .ring_band     (dut.calibration.ring_band),
    .ring_index    (dut.calibration.ring_index),
    .written       (dut.calibration.written)
  );

  level_monitor_order health_order (
    .clk_fe     (dut.health.band_power.clk_fe),
    .rst_fe     (dut.health.band_power.rst_fe),
    .ring_valid (dut.health.band_power.ring_valid),
    .ring_mic   (dut.health.band_power.ring_mic),
    .ring_band  (dut.health.band_power.ring_band),
    .take       (dut.health.band_power.take),
    .step       (dut.health.band_power.step[3:1]),
    .channel    (dut.health.band_power.channel)
  );

  health_phase_check health_phase (
    .clk_fe                (dut.clk_fe),
    .rst_fe                (dut.rst_fe),
    .monitor_phase         (dut.health.pdm.phase),
    .monitor_period_done   (dut.health.pdm.period_done),
    .front_end_phase       (dut.front.timing.phase),
    .front_end_period_done (dut.front.timing.period_done)
  );

  gray_code_check #(.WIDTH(16), .NAME("written_gray")) written_gray_check (
    .clock    (dut.scheduler.clk_fe),
    .clearing (dut.scheduler.rst_fe),
    .code     (dut.scheduler.written_gray)
  );

  gray_code_check #(.WIDTH(11), .NAME("wr_gray")) capture_write_gray (
    .clock    (dut.capture_fifo.wr_clk),
    .clearing (dut.capture_fifo.wr_clearing && dut.capture_fifo.rd_ack_sync2),
    .code     (dut.capture_fifo.wr_gray)
  );

  gray_code_check #(.WIDTH(11), .NAME("rd_gray")) capture_read_gray (
    .clock    (dut.capture_fifo.rd_clk),
    .clearing (dut.capture_fifo.rd_acknowledging),
    .code     (dut.capture_fifo.rd_gray)
  );

  gray_code_check #(.WIDTH(10), .NAME("wr_gray")) map_write_gray (
    .clock    (dut.map_fifo.wr_clk),
    .clearing (dut.map_fifo.wr_clearing && dut.map_fifo.rd_ack_sync2),
    .code     (dut.map_fifo.wr_gray)
  );

  gray_code_check #(.WIDTH(10), .NAME("rd_gray")) map_read_gray (
    .clock    (dut.map_fifo.rd_clk),
    .clearing (dut.map_fifo.rd_acknowledging),
    .code     (dut.map_fifo.rd_gray)
  );

  gray_code_check #(.WIDTH(11), .NAME("wr_gray")) host_write_gray (
    .clock    (dut.host_fifo.wr_clk),
    .clearing (dut.host_fifo.wr_clearing && dut.host_fifo.rd_ack_sync2),
    .code     (dut.host_fifo.wr_gray)
  );

  gray_code_check #(.WIDTH(11), .NAME("rd_gray")) host_read_gray (
    .clock    (dut.host_fifo.rd_clk),
    .clearing (dut.host_fifo.rd_acknowledging),
    .code     (dut.host_fifo.rd_gray)
  );

endmodule
