// ============================================================================
// map_bank.sv   One band of one map buffer, 4800 x 36
// ============================================================================

module map_bank (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [12:0] wr_addr,
  input  logic [35:0] wr_data,
  input  logic        rd_en,
  input  logic [12:0] rd_addr,
  output logic [35:0] rd_data
);

  // Ten 512-word EBRs with their output registers on. The read request is
  // registered here, beside the EBRs, and every EBR but the one last read
  // holds its output register cleared, so the bank word is the OR of the
  // ten outputs and no select net reaches the data bits. The EBR select is
  // decoded from the request in the cycle before the EBR latches the read,
  // so the clear is low at both edges that follow the read address. A
  // request gives its word four cycles later, and the last word read is
  // held until the next read.
  localparam int EBRS   = 10;
  localparam int HALVES = 2;

  logic [35:0]             ebr_data [EBRS];
  logic                    read_enable;
  logic [8:0]              read_addr;
  logic [EBRS-1:0]         read_select;
  logic [EBRS-1:0]         write_hit;
  logic [HALVES-1:0][8:0]  write_addr;
  logic [HALVES-1:0][35:0] write_data;
  logic [35:0]             merged;

  // Request and write registers, kept so that Yosys does not merge the four
  // banks' copies into one register driving all forty EBRs. Each half of
  // the bank has its own write address and data.
  (* keep *)
  always_ff @(posedge clk) begin
    read_enable <= rd_en;
    read_addr   <= rd_addr[8:0];
    if (rd_en)
      for (int e = 0; e < EBRS; e++)
        read_select[e] <= rd_addr[12:9] == 4'(e);
    for (int e = 0; e < EBRS; e++)
      write_hit[e] <= wr_en && wr_addr[12:9] == 4'(e);
    for (int h = 0; h < HALVES; h++) begin
      write_addr[h] <= wr_addr[8:0];
      write_data[h] <= wr_data;
    end
  end

  for (genvar e = 0; e < EBRS; e++) begin : g_ebr
    ebr_512x36 words (
      .wr_clk   (clk),
      .wr_en    (write_hit[e]),
      .wr_addr  (write_addr[e / (EBRS / HALVES)]),
      .wr_data  (write_data[e / (EBRS / HALVES)]),
      .rd_clk   (clk),
      .rd_en    (read_enable && read_select[e]),
      .rd_addr  (read_addr),
      .rd_clear (!read_select[e]),
      .rd_data  (ebr_data[e])
    );
  end

  always_comb begin
    merged = '0;
    for (int e = 0; e < EBRS; e++)
      merged = merged | ebr_data[e];
  end

  always_ff @(posedge clk)
    rd_data <= merged;

endmodule
