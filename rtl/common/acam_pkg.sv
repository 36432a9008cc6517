// ============================================================================
// acam_pkg.sv   Shared sizes, formats and configuration types
// ============================================================================

package acam_pkg;

  // Shared constants, not every unit uses every one
  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Array and chain sizes
  // ==========================================================================

  localparam int NUM_MICS       = 64;
  localparam int NUM_LINES      = 32;
  localparam int NUM_PDM_CLOCKS = 8;
  localparam int NUM_FE_UNITS   = 4;
  localparam int MICS_PER_UNIT  = 16;
  localparam int NUM_LANES      = 12;
  localparam int NUM_BANDS      = 2;

  localparam int MAX_COLS       = 80;
  localparam int MAX_ROWS       = 60;
  localparam int MAX_SNAPSHOTS  = 64;

  localparam int HISTORY        = 144;
  localparam int RING_SAMPLES   = 256;

  // ==========================================================================
  // Sample formats
  // ==========================================================================

  localparam int CIC_WIDTH      = 20;
  localparam int FIR_IN_WIDTH   = 18;
  localparam int CAPTURE_WIDTH  = 16;
  localparam int MIX_WIDTH      = 18;
  localparam int BB_WIDTH       = 18;
  localparam int BB_LIMIT       = 65535;
  localparam int COEF_WIDTH     = 18;
  localparam int DROOP_TAPS     = 15;
  localparam int BAND_TAPS      = 32;
  localparam int CARRIER_BITS   = 10;

  localparam int FREQ_WIDTH     = 17;
  localparam int GEOM_WIDTH     = 18;
  localparam int GRID_WIDTH     = 18;
  localparam int TAU_WIDTH      = 36;
  localparam int DELAY_WIDTH    = 18;
  localparam int BEAM_WIDTH     = 18;
  localparam int ACC_WIDTH      = 36;
  localparam int MAP_WORD_WIDTH = 32;

  localparam logic [23:0] PAIR_OFFSET = 24'd43691;
  /* verilator lint_on UNUSEDPARAM */

  // ==========================================================================
  // Imaging register set
  // ==========================================================================

  typedef struct packed {
    logic [FREQ_WIDTH-1:0]        band0_freq;
    logic [FREQ_WIDTH-1:0]        band1_freq;
    logic [6:0]                   cols;
    logic [5:0]                   rows;
    logic signed [GRID_WIDTH-1:0] u0;
    logic signed [GRID_WIDTH-1:0] du;
    logic signed [GRID_WIDTH-1:0] v0;
    logic signed [GRID_WIDTH-1:0] dv;
    logic [6:0]                   delay_base;
    logic [6:0]                   snapshots;
    logic [7:0]                   spacing;
    logic [15:0]                  period;
    logic [3:0]                   power_shift;
    logic [14:0]                  focus_curvature;
    logic                         calibration;
  } imaging_config_t;

  // Map descriptor handed from the scheduler to the beamformer
  typedef struct packed {
    imaging_config_t              settings;
    logic [31:0]                  map_number;
    logic [31:0]                  start_index;
    logic                         history_ok;
    logic [31:0]                  health_word;
    logic                         test_map;
  } map_descriptor_t;

endpackage
