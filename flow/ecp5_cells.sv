// ============================================================================
// ecp5_cells.sv   Port declarations of instantiated ECP5 primitives
// ============================================================================

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV          = 1,
  parameter CLKFB_DIV         = 1,
  parameter CLKOP_DIV         = 8,
  parameter CLKOS_DIV         = 8,
  parameter CLKOS2_DIV        = 8,
  parameter CLKOS3_DIV        = 8,
  parameter CLKOP_ENABLE      = "ENABLED",
  parameter CLKOS_ENABLE      = "DISABLED",
  parameter CLKOS2_ENABLE     = "DISABLED",
  parameter CLKOS3_ENABLE     = "DISABLED",
  parameter CLKOP_CPHASE      = 0,
  parameter CLKOS_CPHASE      = 0,
  parameter CLKOS2_CPHASE     = 0,
  parameter CLKOS3_CPHASE     = 0,
  parameter CLKOP_FPHASE      = 0,
  parameter CLKOS_FPHASE      = 0,
  parameter CLKOS2_FPHASE     = 0,
  parameter CLKOS3_FPHASE     = 0,
  parameter FEEDBK_PATH       = "CLKOP",
  parameter CLKOP_TRIM_POL    = "RISING",
  parameter CLKOP_TRIM_DELAY  = 0,
  parameter CLKOS_TRIM_POL    = "RISING",
  parameter CLKOS_TRIM_DELAY  = 0,
  parameter OUTDIVIDER_MUXA   = "DIVA",
  parameter OUTDIVIDER_MUXB   = "DIVB",
  parameter OUTDIVIDER_MUXC   = "DIVC",
  parameter OUTDIVIDER_MUXD   = "DIVD",
  parameter PLL_LOCK_MODE     = 0,
  parameter PLL_LOCK_DELAY    = 200,
  parameter STDBY_ENABLE      = "DISABLED",
  parameter REFIN_RESET       = "DISABLED",
  parameter SYNC_ENABLE       = "DISABLED",
  parameter INT_LOCK_STICKY   = "ENABLED",
  parameter DPHASE_SOURCE     = "DISABLED",
  parameter PLLRST_ENA        = "DISABLED",
  parameter INTFB_WAKE        = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
  input  logic PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module IFS1P3DX #(parameter GSR = "ENABLED") (
  input  logic D, SP, SCLK, CD,
  output logic Q
);
endmodule

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (
  input  logic D, SP, SCLK, CD,
  output logic Q
);
endmodule

(* blackbox *)
module OFS1P3BX #(parameter GSR = "ENABLED") (
  input  logic D, SP, SCLK, PD,
  output logic Q
);
endmodule

(* blackbox *)
module ODDRX1F #(parameter GSR = "ENABLED") (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);
endmodule

(* blackbox *)
module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);
endmodule

(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule

(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter RESETMODE        = "SYNC",
  parameter GSR              = "ENABLED"
) (
  input  logic CLK0, CE0, RST0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output logic P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
endmodule

(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter INITVAL_00         = 320'h0,
  parameter INITVAL_01         = 320'h0,
  parameter INITVAL_02         = 320'h0,
  parameter INITVAL_03         = 320'h0,
  parameter INITVAL_04         = 320'h0,
  parameter INITVAL_05         = 320'h0,
  parameter INITVAL_06         = 320'h0,
  parameter INITVAL_07         = 320'h0,
  parameter INITVAL_08         = 320'h0,
  parameter INITVAL_09         = 320'h0,
  parameter INITVAL_0A         = 320'h0,
  parameter INITVAL_0B         = 320'h0,
  parameter INITVAL_0C         = 320'h0,
  parameter INITVAL_0D         = 320'h0,
  parameter INITVAL_0E         = 320'h0,
  parameter INITVAL_0F         = 320'h0,
  parameter INITVAL_10         = 320'h0,
  parameter INITVAL_11         = 320'h0,
  parameter INITVAL_12         = 320'h0,
  parameter INITVAL_13         = 320'h0,
  parameter INITVAL_14         = 320'h0,
  parameter INITVAL_15         = 320'h0,
  parameter INITVAL_16         = 320'h0,
  parameter INITVAL_17         = 320'h0,
  parameter INITVAL_18         = 320'h0,
  parameter INITVAL_19         = 320'h0,
  parameter INITVAL_1A         = 320'h0,
  parameter INITVAL_1B         = 320'h0,
  parameter INITVAL_1C         = 320'h0,
  parameter INITVAL_1D         = 320'h0,
  parameter INITVAL_1E         = 320'h0,
  parameter INITVAL_1F         = 320'h0,
  parameter INITVAL_20         = 320'h0,
  parameter INITVAL_21         = 320'h0,
  parameter INITVAL_22         = 320'h0,
  parameter INITVAL_23         = 320'h0,
  parameter INITVAL_24         = 320'h0,
  parameter INITVAL_25         = 320'h0,
  parameter INITVAL_26         = 320'h0,
  parameter INITVAL_27         = 320'h0,
  parameter INITVAL_28         = 320'h0,
  parameter INITVAL_29         = 320'h0,
  parameter INITVAL_2A         = 320'h0,
  parameter INITVAL_2B         = 320'h0,
  parameter INITVAL_2C         = 320'h0,
  parameter INITVAL_2D         = 320'h0,
  parameter INITVAL_2E         = 320'h0,
  parameter INITVAL_2F         = 320'h0,
  parameter INITVAL_30         = 320'h0,
  parameter INITVAL_31         = 320'h0,
  parameter INITVAL_32         = 320'h0,
  parameter INITVAL_33         = 320'h0,
  parameter INITVAL_34         = 320'h0,
  parameter INITVAL_35         = 320'h0,
  parameter INITVAL_36         = 320'h0,
  parameter INITVAL_37         = 320'h0,
  parameter INITVAL_38         = 320'h0,
  parameter INITVAL_39         = 320'h0,
  parameter INITVAL_3A         = 320'h0,
  parameter INITVAL_3B         = 320'h0,
  parameter INITVAL_3C         = 320'h0,
  parameter INITVAL_3D         = 320'h0,
  parameter INITVAL_3E         = 320'h0,
  parameter INITVAL_3F         = 320'h0
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
