// ============================================================================
// tile_chain.sv   Register chain held in one logic tile
// ============================================================================

module tile_chain (
  input  logic CLK25,
  input  logic TRIGGER,
  output logic IRQ
);

  // Eight flip-flops of tile (40,30), sites in tile_chain.sites
  logic stage0;
  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;
  logic stage6;

  always_ff @(posedge CLK25) begin
    stage0 <= TRIGGER;
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    stage6 <= stage5;
    IRQ    <= stage6;
  end

endmodule
