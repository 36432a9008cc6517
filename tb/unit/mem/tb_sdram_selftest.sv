// ============================================================================
// tb_sdram_selftest.sv   Memory domain under the SDRAM self-test
// ============================================================================

module tb_sdram_selftest #(
    parameter int CAS_LATENCY = 2
) (
    input  logic         clk_mem,
    input  logic         clk_sdram,
    input  logic         rst_mem,

    input  logic         test_mode,
    input  logic         test_start,
    input  logic [2:0]   test_stride,
    input  logic         test_frame_request,
    output logic [138:0] test_results,

    input  logic [10:0]  host_free,
    output logic         host_write,
    output logic [17:0]  host_data,
    output logic         sdram_initialised,
    output logic [31:0]  map_dropped,

    output logic         SDRAM_CLK,
    output logic         SDRAM_CKE,
    output logic         SDRAM_CS_N,
    output logic         SDRAM_RAS_N,
    output logic         SDRAM_CAS_N,
    output logic         SDRAM_WE_N,
    output logic [1:0]   SDRAM_BA,
    output logic [12:0]  SDRAM_A,
    output logic [1:0]   SDRAM_DQM,
    inout  wire  [15:0]  SDRAM_DQ
);

    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba, dqm;
    logic [12:0] addr;
    logic [15:0] dq_out, dq_in;

    logic        capture_read, map_read;
    logic [1:0]  capture_state;
    logic        capture_frozen;
    logic [31:0] capture_valid_count, capture_trigger, capture_records;
    logic [31:0] map_count, map_discarded;
    logic        map_ready, map_frame_sent, capture_frame_sent, capture_frame_refused;

    // ========================================================================
    // Controller with idle imaging and capture clients
    // ========================================================================

    sdram_ctrl #(
        .CAS_LATENCY (CAS_LATENCY)
    ) dut (
        .clk_mem               (clk_mem),
        .rst_mem               (rst_mem),
        .rst_count             (rst_mem),
        .capture_valid         (1'b0),
        .capture_data          (18'd0),
        .capture_active        (1'b1),
        .capture_read          (capture_read),
        .map_valid             (1'b0),
        .map_data              (34'd0),
        .map_active            (1'b1),
        .map_read              (map_read),
        .host_active           (1'b1),
        .host_free             (host_free),
        .host_write            (host_write),
        .host_data             (host_data),
        .frame_request         (1'b0),
        .frame_start           (32'd0),
        .frame_lines           (32'd1),
        .frame_arm_index       (32'd0),
        .frame_drop_count      (32'd0),
        .capture_post          (32'd65104),
        .map_frames_enable     (1'b1),
        .test_mode             (test_mode),
        .test_start            (test_start),
        .test_stride           (test_stride),
        .test_frame_request    (test_frame_request),
        .test_results          (test_results),
        .sdram_initialised     (sdram_initialised),
        .capture_state         (capture_state),
        .capture_frozen        (capture_frozen),
        .capture_valid_count   (capture_valid_count),
        .capture_trigger       (capture_trigger),
        .capture_records       (capture_records),
        .map_count             (map_count),
        .map_dropped           (map_dropped),
        .map_discarded         (map_discarded),
        .map_ready             (map_ready),
        .map_frame_sent        (map_frame_sent),
        .port_capture_sent     (1'b0),
        .capture_frame_sent    (capture_frame_sent),
        .capture_frame_refused (capture_frame_refused),
        .sdram_cke             (cke),
        .sdram_cs_n            (cs_n),
        .sdram_ras_n           (ras_n),
        .sdram_cas_n           (cas_n),
        .sdram_we_n            (we_n),
        .sdram_ba              (ba),
        .sdram_addr            (addr),
        .sdram_dqm             (dqm),
        .sdram_dq_out          (dq_out),
        .sdram_dq_oe           (dq_oe),
        .sdram_dq_in           (dq_in)
    );

    // ========================================================================
    // I/O cells
    // ========================================================================

    sdram_io io (
        .clk_mem (clk_mem), .clk_sdram (clk_sdram), .rst_mem (rst_mem),
        .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .ba (ba), .addr (addr), .dqm (dqm), .dq_out (dq_out), .dq_oe (dq_oe), .dq_in (dq_in),
        .SDRAM_CLK (SDRAM_CLK), .SDRAM_CKE (SDRAM_CKE), .SDRAM_CS_N (SDRAM_CS_N),
        .SDRAM_RAS_N (SDRAM_RAS_N), .SDRAM_CAS_N (SDRAM_CAS_N), .SDRAM_WE_N (SDRAM_WE_N),
        .SDRAM_BA (SDRAM_BA), .SDRAM_A (SDRAM_A), .SDRAM_DQM (SDRAM_DQM), .SDRAM_DQ (SDRAM_DQ)
    );

endmodule
