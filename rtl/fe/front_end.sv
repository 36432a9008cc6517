// ============================================================================
// front_end.sv   Timing, band oscillators and four front-end units
// ============================================================================

module front_end (
  input  logic              clk_fe,
  input  logic              rst_fe,

  // PDM lines from the I/O-cell registers
  input  logic [31:0]       pdm_data_q,
  input  logic [3:0]        rise_phase,
  input  logic [3:0]        fall_phase,
  output logic              pdm_clk_level,

  // band frequencies from the map scheduler
  input  logic [1:0][16:0]  band_freq,

  // calibration weights from the register file
  input  logic              cal_write,
  input  logic [5:0]        cal_mic,
  input  logic              cal_band,
  input  logic [17:0]       cal_real,
  input  logic [17:0]       cal_imag,

  // ring writes, one bus per unit
  output logic [3:0]        ring_valid,
  output logic [3:0][5:0]   ring_mic,
  output logic [3:0]        ring_band,
  output logic [3:0][7:0]   ring_index,
  output logic [3:0][17:0]  ring_xi,
  output logic [3:0][17:0]  ring_xq,
  output logic              written,

  // capture words, one bus per unit
  output logic [3:0]        capture_valid,
  output logic [3:0][3:0]   capture_channel,
  output logic [3:0][15:0]  capture_data,
  output logic [31:0]       capture_index,

  // schedule for the map scheduler
  output logic              running,
  output logic              sample_start,
  output logic [8:0]        sample_cycle,
  output logic [31:0]       sample_index,
  output logic [31:0]       baseband_index,
  output logic [31:0]       next_sample_index,

  output logic [3:0]        saturation_count
);

  logic [1:0][17:0] carrier_cos;
  logic [1:0][17:0] carrier_sin;
  logic [3:0]       ring_last;
  logic [3:0][1:0]  unit_saturation;

  /* verilator lint_off PINCONNECTEMPTY */
  fe_timing timing (
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .phase          (),
    .pdm_clk_level  (pdm_clk_level),
    .integrate      (),
    .running        (running),
    .sample_start   (sample_start),
    .sample_cycle   (sample_cycle),
    .sample_index   (sample_index),
    .baseband_index (baseband_index),
    .next_sample_index (next_sample_index),
    .history_count  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fe_nco nco (
    .clk_fe       (clk_fe),
    .rst_fe       (rst_fe),
    .running      (running),
    .sample_cycle (sample_cycle),
    .band_freq    (band_freq),
    .carrier_cos  (carrier_cos),
    .carrier_sin  (carrier_sin)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : units
    logic [3:0]  unit_phase;
    logic        unit_integrate;
    logic        unit_running;
    logic [8:0]  unit_sample_cycle;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] unit_sample_index;
    logic [31:0] unit_baseband_index;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  unit_history_count;

    // Local copy of the timing block, identical cycle for cycle
    /* verilator lint_off PINCONNECTEMPTY */
    fe_timing unit_timing (
      .clk_fe            (clk_fe),
      .rst_fe            (rst_fe),
      .phase             (unit_phase),
      .pdm_clk_level     (),
      .integrate         (unit_integrate),
      .running           (unit_running),
      .sample_start      (),
      .sample_cycle      (unit_sample_cycle),
      .sample_index      (unit_sample_index),
      .baseband_index    (unit_baseband_index),
      .next_sample_index (),
      .history_count     (unit_history_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    fe_unit #(
      .UNIT (2'(unit))
    ) fe (
      .clk_fe           (clk_fe),
      .rst_fe           (rst_fe),
      .pdm_lines        (pdm_data_q[8 * unit +: 8]),
      .phase            (unit_phase),
      .rise_phase       (rise_phase),
      .fall_phase       (fall_phase),
      .integrate        (unit_integrate),
      .running          (unit_running),
      .sample_cycle     (unit_sample_cycle),
      .sample_index     (unit_sample_index[3:0]),
      .baseband_index   (unit_baseband_index[7:0]),
      .history_count    (unit_history_count),
      .carrier_cos      (carrier_cos),
      .carrier_sin      (carrier_sin),
      .cal_write        (cal_write),
      .cal_mic          (cal_mic),
      .cal_band         (cal_band),
      .cal_real         (cal_real),
      .cal_imag         (cal_imag),
      .capture_valid    (capture_valid[unit]),
      .capture_channel  (capture_channel[unit]),
      .capture_data     (capture_data[unit]),
      .ring_valid       (ring_valid[unit]),
      .ring_mic         (ring_mic[unit]),
      .ring_band        (ring_band[unit]),
      .ring_index       (ring_index[unit]),
      .ring_xi          (ring_xi[unit]),
      .ring_xq          (ring_xq[unit]),
      .ring_last        (ring_last[unit]),
      .saturation_count (unit_saturation[unit])
    );
  end

  // The units run in lockstep, so the last write of every unit is the same cycle
  assign written       = &ring_last;
  assign capture_index = sample_index;

  assign saturation_count = {2'b0, unit_saturation[0]} + {2'b0, unit_saturation[1]}
                          + {2'b0, unit_saturation[2]} + {2'b0, unit_saturation[3]};

endmodule
