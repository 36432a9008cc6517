// ============================================================================
// tb_map_scheduler_top.sv   Scheduler with timing and shadow geometry
// ============================================================================

module tb_map_scheduler_top
  import acam_pkg::*;
(
  input  logic        clk_fe,
  input  logic        rst_fe,
  input  logic        clk_bf,

  // shadow set, field by field
  input  logic [16:0] shadow_band0,
  input  logic [16:0] shadow_band1,
  input  logic [6:0]  shadow_cols,
  input  logic [5:0]  shadow_rows,
  input  logic [17:0] shadow_u0,
  input  logic [6:0]  shadow_delay_base,
  input  logic [6:0]  shadow_snapshots,
  input  logic [7:0]  shadow_spacing,
  input  logic [15:0] shadow_period,
  input  logic [3:0]  shadow_power_shift,
  input  logic        apply,
  input  logic        calibration_mark,

  input  logic        geo_write,
  input  logic [6:0]  geo_write_addr,
  input  logic [17:0] geo_write_data,

  // beamformer side
  input  logic        desc_ack_toggle,
  input  logic [6:0]  geo_rd_addr,
  output logic [17:0] geo_rd_data,
  output logic        desc_req_toggle,
  output logic [16:0] desc_band0,
  output logic [16:0] desc_band1,
  output logic [6:0]  desc_cols,
  output logic [5:0]  desc_rows,
  output logic [17:0] desc_u0,
  output logic [17:0] desc_du,
  output logic [6:0]  desc_snapshots,
  output logic [7:0]  desc_spacing,
  output logic [15:0] desc_period,
  output logic [31:0] desc_map_number,
  output logic [31:0] desc_start_index,
  output logic        desc_history_ok,
  output logic [15:0] written_gray,

  // front end and status
  output logic [1:0][16:0] band_freq,
  output logic        running,
  output logic        sample_start,
  output logic [8:0]  sample_cycle,
  output logic [31:0] sample_index,
  output logic [31:0] baseband_index,
  output logic        written,
  output logic [31:0] written_count,
  output logic [31:0] active_map,
  output logic [31:0] history_break,
  output logic        apply_pending,
  output logic        map_skipped,
  output logic        calibration_take,
  output logic        calibration_load,
  output logic        calibration_enable
);

  logic [3:0]      phase;
  logic            pdm_clk_level;
  logic            integrate;
  logic [4:0]      history_count;
  imaging_config_t shadow_config;
  map_descriptor_t descriptor;
  logic [6:0]      shadow_geo_addr;
  logic [17:0]     shadow_geo_data;
  logic [17:0]     shadow_geometry [128];

  fe_timing timing (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .phase          (phase),
    .pdm_clk_level  (pdm_clk_level),
    .integrate      (integrate),
    .running        (running),
    .sample_start   (sample_start),
    .sample_cycle   (sample_cycle),
    .sample_index   (sample_index),
    .baseband_index (baseband_index),
    .history_count  (history_count)
  );

  // Last ring write of the front end falls in cycle 311 of sample 8n + 7
  assign written = running && sample_cycle == 9'd311 && sample_index[2:0] == 3'd7;

  always_comb begin
    shadow_config             = '0;
    shadow_config.band0_freq  = shadow_band0;
    shadow_config.band1_freq  = shadow_band1;
    shadow_config.cols        = shadow_cols;
    shadow_config.rows        = shadow_rows;
    shadow_config.u0          = shadow_u0;
    shadow_config.du          = shadow_u0 + 18'd1;
    shadow_config.v0          = shadow_u0 + 18'd2;
    shadow_config.dv          = shadow_u0 + 18'd3;
    shadow_config.delay_base  = shadow_delay_base;
    shadow_config.snapshots   = shadow_snapshots;
    shadow_config.spacing     = shadow_spacing;
    shadow_config.period      = shadow_period;
    shadow_config.power_shift = shadow_power_shift;
  end

  always_ff @(posedge clk_fe) begin
    if (geo_write)
      shadow_geometry[geo_write_addr] <= geo_write_data;
    shadow_geo_data <= shadow_geometry[shadow_geo_addr];
  end

  map_scheduler scheduler (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .running         (running),
    .sample_start    (sample_start),
    .sample_cycle    (sample_cycle),
    .sample_phase    (sample_index[2:0]),
    .baseband_index  (baseband_index),
    .written         (written),
    .shadow_config   (shadow_config),
    .apply           (apply),
    .shadow_geo_addr (shadow_geo_addr),
    .shadow_geo_data (shadow_geo_data),
    .calibration_mark (calibration_mark),
    .calibration_take (calibration_take),
    .calibration_load (calibration_load),
    .calibration_enable (calibration_enable),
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
    .history_break   (history_break),
    .apply_pending   (apply_pending),
    .map_skipped     (map_skipped)
  );

  assign desc_band0       = descriptor.settings.band0_freq;
  assign desc_band1       = descriptor.settings.band1_freq;
  assign desc_cols        = descriptor.settings.cols;
  assign desc_rows        = descriptor.settings.rows;
  assign desc_u0          = descriptor.settings.u0;
  assign desc_du          = descriptor.settings.du;
  assign desc_snapshots   = descriptor.settings.snapshots;
  assign desc_spacing     = descriptor.settings.spacing;
  assign desc_period      = descriptor.settings.period;
  assign desc_map_number  = descriptor.map_number;
  assign desc_start_index = descriptor.start_index;
  assign desc_history_ok  = descriptor.history_ok;

endmodule
