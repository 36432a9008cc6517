// ============================================================================
// quadrant_chain.sv   Register chain across the centre of the clock tree
// ============================================================================

module quadrant_chain (
  input  logic CLK25,
  input  logic TRIGGER,
  output logic IRQ
);

  // Stages alternate between tiles (67,45) and (68,45), either side of the
  // line between the upper left and upper right quadrants (sites in
  // quadrant_chain.sites)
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
