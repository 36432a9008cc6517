// ============================================================================
// tb_health_monitor_top.sv   Health monitor with front-end timing
// ============================================================================

module tb_health_monitor_top (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // PDM lines and capture phases
  input  logic [31:0]       pdm_data_q,
  input  logic [3:0]        rise_phase,
  input  logic [3:0]        fall_phase,

  // ring write buses of the four units
  input  logic [3:0]        ring_valid,
  input  logic [3:0][5:0]   ring_mic,
  input  logic [3:0]        ring_band,
  input  logic [3:0][7:0]   ring_index,
  input  logic [3:0][17:0]  ring_xi,
  input  logic [3:0][17:0]  ring_xq,

  // map schedule
  input  logic              map_start,
  input  logic [31:0]       map_number,
  input  logic [31:0]       next_map_start,

  // registers
  input  logic              enable,
  input  logic              hold,
  input  logic [31:0]       limits,
  input  logic              read,
  input  logic [15:0]       read_address,
  output logic [31:0]       read_data,
  output logic              published,
  output logic [31:0]       header_word,

  // timing, for the bench to check its own schedule
  output logic [3:0]        phase,
  output logic              running,
  output logic              sample_start,
  output logic [8:0]        sample_cycle,
  output logic [31:0]       sample_index,
  output logic [31:0]       baseband_index
);

  /* verilator lint_off PINCONNECTEMPTY */
  fe_timing timing (
    .clk_fe            (clk_fe),
    .rst_fe            (rst_fe),
    .phase             (phase),
    .pdm_clk_level     (),
    .integrate         (),
    .running           (running),
    .sample_start      (sample_start),
    .sample_cycle      (sample_cycle),
    .sample_index      (sample_index),
    .baseband_index    (baseband_index),
    .next_sample_index (),
    .history_count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  health_monitor dut (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .pdm_data_q     (pdm_data_q),
    .rise_phase     (rise_phase),
    .fall_phase     (fall_phase),
    .ring_valid     (ring_valid),
    .ring_mic       (ring_mic),
    .ring_band      (ring_band),
    .ring_index     (ring_index),
    .ring_xi        (ring_xi),
    .ring_xq        (ring_xq),
    .sample_start   (sample_start),
    .sample_cycle   (sample_cycle),
    .baseband_index (baseband_index),
    .running        (running),
    .map_start      (map_start),
    .map_number     (map_number),
    .next_map_start (next_map_start),
    .enable         (enable),
    .hold           (hold),
    .limits         (limits),
    .read           (read),
    .read_address   (read_address),
    .read_data      (read_data),
    .published      (published),
    .header_word    (header_word)
  );

  // The bench timing block stands for the front end
  health_phase_check health_phase (
    .clk_fe                (clk_fe),
    .rst_fe                (rst_fe),
    .monitor_phase         (dut.pdm.phase),
    .monitor_period_done   (dut.pdm.period_done),
    .front_end_phase       (timing.phase),
    .front_end_period_done (timing.period_done)
  );

endmodule
