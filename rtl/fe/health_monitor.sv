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
  input  logic [3:0][7:0]   ring_index,
  input  logic [3:0][17:0]  ring_xi,
  input  logic [3:0][17:0]  ring_xq,

  // front-end schedule
  input  logic              sample_start,
  input  logic [8:0]        sample_cycle,
  input  logic [31:0]       baseband_index,
  input  logic              running,

  // map schedule
  input  logic              map_start,
  input  logic [31:0]       map_number,
  input  logic [31:0]       next_map_start,

  // HEALTH_CONTROL and HEALTH_LIMITS
  input  logic              enable,
  input  logic              hold,
  input  logic [31:0]       limits,

  // register read port
  input  logic              read,
  input  logic [15:0]       read_address,
  output logic [31:0]       read_data,

  output logic              published,
  output logic [31:0]       header_word
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{pdm_data_q, rise_phase, fall_phase, ring_valid, ring_mic, ring_band,
                    ring_index, ring_xi, ring_xq, sample_start, sample_cycle, baseband_index,
                    running, map_start, map_number, next_map_start, enable, hold, limits,
                    read, read_address, rst_fe};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_fe) begin
    read_data   <= '0;
    published   <= 1'b0;
  end

  assign header_word = '0;

endmodule
