// ============================================================================
// CCU2C.sv   Model of the two-bit carry cell
// ============================================================================

module CCU2C #(
    parameter logic [15:0] INIT0     = 16'h0000,
    parameter logic [15:0] INIT1     = 16'h0000,
    parameter              INJECT1_0 = "YES",
    parameter              INJECT1_1 = "YES"
) (
    input  logic CIN,
    input  logic A0, B0, C0, D0,
    input  logic A1, B1, C1, D1,
    output logic S0, S1,
    output logic COUT
);

  // Each half is a LUT4 for propagate and the LUT2 of its INIT for generate.
  // The injection strings differ in length, "NO" against "YES".
  logic inject_0, inject_1;
  logic propagate_0, generate_0, carry_0;
  logic propagate_1, generate_1;

  /* verilator lint_off WIDTHEXPAND */
  assign inject_0 = INJECT1_0 == "YES";
  assign inject_1 = INJECT1_1 == "YES";
  /* verilator lint_on WIDTHEXPAND */

  assign propagate_0 = INIT0[{D0, C0, B0, A0}];
  assign generate_0  = inject_0 ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign S0          = propagate_0 ^ (inject_0 ? 1'b0 : CIN);
  assign carry_0     = propagate_0 ? CIN : generate_0;

  assign propagate_1 = INIT1[{D1, C1, B1, A1}];
  assign generate_1  = inject_1 ? 1'b0 : INIT1[{2'b00, B1, A1}];
  assign S1          = propagate_1 ^ (inject_1 ? 1'b0 : carry_0);
  assign COUT        = propagate_1 ? carry_0 : generate_1;

endmodule
