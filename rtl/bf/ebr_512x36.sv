// ============================================================================
// ebr_512x36.sv   512 x 36 block RAM, registered read port
// ============================================================================

module ebr_512x36 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        rd_clear,
  output logic [35:0] rd_data
);

  // Yosys maps inferred memories without the output register, so the
  // DP16KD is placed here in its 36-bit pseudo-dual-port mode with that
  // register on. A read address gives its word two rd_clk cycles later,
  // and the word is held while rd_en is low. rd_clear clears the output
  // register at the next edge. It must be low at the two edges after a read
  // address, because whether it also clears the read latch is not relied
  // upon.
  //
  // nextpnr times RSTB against CLKA in this mode, so rd_clear may only be
  // driven when both clocks are the same net.
  //
  // REGMODE_A is set as well because nextpnr looks up the clock-to-output
  // time of DOA[17:0] under it, although both halves leave through the
  // read port registers in this mode.
  DP16KD #(
    .DATA_WIDTH_A        (36),
    .DATA_WIDTH_B        (36),
    .REGMODE_A           ("OUTREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) memory (
    // write port, ADA[3:0] are the byte enables
    .CLKA (wr_clk), .CEA (1'b1), .WEA (1'b1), .OCEA (1'b0), .RSTA (1'b0),
    .CSA0 (1'b0),   .CSA1 (1'b0), .CSA2 (1'b0),
    .ADA0 (wr_en), .ADA1 (wr_en), .ADA2 (wr_en), .ADA3 (wr_en), .ADA4 (1'b0),
    .ADA5 (wr_addr[0]), .ADA6 (wr_addr[1]), .ADA7 (wr_addr[2]), .ADA8 (wr_addr[3]), .ADA9 (wr_addr[4]),
    .ADA10(wr_addr[5]), .ADA11(wr_addr[6]), .ADA12(wr_addr[7]), .ADA13(wr_addr[8]),
    .DIA0 (wr_data[0]), .DIA1 (wr_data[1]), .DIA2 (wr_data[2]), .DIA3 (wr_data[3]),
    .DIA4 (wr_data[4]), .DIA5 (wr_data[5]), .DIA6 (wr_data[6]), .DIA7 (wr_data[7]),
    .DIA8 (wr_data[8]), .DIA9 (wr_data[9]), .DIA10(wr_data[10]), .DIA11(wr_data[11]),
    .DIA12(wr_data[12]), .DIA13(wr_data[13]), .DIA14(wr_data[14]), .DIA15(wr_data[15]),
    .DIA16(wr_data[16]), .DIA17(wr_data[17]),
    .DIB0 (wr_data[18]), .DIB1 (wr_data[19]), .DIB2 (wr_data[20]), .DIB3 (wr_data[21]),
    .DIB4 (wr_data[22]), .DIB5 (wr_data[23]), .DIB6 (wr_data[24]), .DIB7 (wr_data[25]),
    .DIB8 (wr_data[26]), .DIB9 (wr_data[27]), .DIB10(wr_data[28]), .DIB11(wr_data[29]),
    .DIB12(wr_data[30]), .DIB13(wr_data[31]), .DIB14(wr_data[32]), .DIB15(wr_data[33]),
    .DIB16(wr_data[34]), .DIB17(wr_data[35]),

    // read port
    .CLKB (rd_clk), .CEB (rd_en), .WEB (1'b0), .OCEB (1'b1), .RSTB (rd_clear),
    .CSB0 (1'b0),   .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
    .ADB5 (rd_addr[0]), .ADB6 (rd_addr[1]), .ADB7 (rd_addr[2]), .ADB8 (rd_addr[3]), .ADB9 (rd_addr[4]),
    .ADB10(rd_addr[5]), .ADB11(rd_addr[6]), .ADB12(rd_addr[7]), .ADB13(rd_addr[8]),
    .DOA0 (rd_data[0]), .DOA1 (rd_data[1]), .DOA2 (rd_data[2]), .DOA3 (rd_data[3]),
    .DOA4 (rd_data[4]), .DOA5 (rd_data[5]), .DOA6 (rd_data[6]), .DOA7 (rd_data[7]),
    .DOA8 (rd_data[8]), .DOA9 (rd_data[9]), .DOA10(rd_data[10]), .DOA11(rd_data[11]),
    .DOA12(rd_data[12]), .DOA13(rd_data[13]), .DOA14(rd_data[14]), .DOA15(rd_data[15]),
    .DOA16(rd_data[16]), .DOA17(rd_data[17]),
    .DOB0 (rd_data[18]), .DOB1 (rd_data[19]), .DOB2 (rd_data[20]), .DOB3 (rd_data[21]),
    .DOB4 (rd_data[22]), .DOB5 (rd_data[23]), .DOB6 (rd_data[24]), .DOB7 (rd_data[25]),
    .DOB8 (rd_data[26]), .DOB9 (rd_data[27]), .DOB10(rd_data[28]), .DOB11(rd_data[29]),
    .DOB12(rd_data[30]), .DOB13(rd_data[31]), .DOB14(rd_data[32]), .DOB15(rd_data[33]),
    .DOB16(rd_data[34]), .DOB17(rd_data[35])
  );

endmodule
