// ============================================================================
// fanout.sv   LUTs that each feed three registers, for the hold change pass
// ============================================================================
// Each LUT output x[i] feeds three registers with different clock enables,
// so the packer pairs it with one of them, and which one can change when
// hold buffers are added. The engineering change pass must keep or move
// such pairs together.

module fanout (
  input  logic CLK25,
  input  logic TRIGGER,
  output logic IRQ
);

  logic [255:0] a, b0, b1, b2, x;

  assign x = a ^ {a[0], a[255:1]};

  always_ff @(posedge CLK25) begin
    a  <= {a[254:0] ^ b0[255:1] ^ b1[255:1] ^ b2[255:1], TRIGGER};
    b0 <= x;
    if (TRIGGER) b1 <= x;
    if (!TRIGGER) b2 <= x;
  end

  assign IRQ = a[255];

endmodule
