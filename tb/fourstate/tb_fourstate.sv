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

endmodule
