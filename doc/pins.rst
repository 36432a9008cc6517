===============================================
ACAM Pins, Clocks and Resets
===============================================

1. Pin and Bank Plan
====================

The device sits in the CABGA381 package, whose 205 user I/O are spread over
seven banks. The microphone flex is powered at 1.8 V and enters banks 7 and
6 on the left side. The SDRAM takes banks 2 and 3 on the right side and the
host interfaces take banks 0 and 1 on the top side, all at 3.3 V. Bank 8
carries the configuration flash and holds no user signal. Every ball and its
bank were taken from the Trellis I/O database of the LFE5U-85F, and
``scripts/check_pins.py`` checks ``constraints/acam.lpf`` against that
database. The bank use is given below.

====  ======  =====  ========================================  ====  =====
Bank  Side    VCCIO  Interface                                 Used  Balls
====  ======  =====  ========================================  ====  =====
0     top     3.3 V  CLK25, RESET_N, SPI, IRQ, TRIGGER         8     27
1     top     3.3 V  video port                                11    33
2     right   3.3 V  SDRAM data, DQM                           18    34
3     right   3.3 V  SDRAM clock, command, address             21    33
6     left    1.8 V  PDM clock groups 4 to 7                   20    33
7     left    1.8 V  PDM clock groups 0 to 3                   20    32
8     bottom  3.3 V  configuration flash                       0     13
====  ======  =====  ========================================  ====  =====

1.1 Microphone flex
-------------------

PDM clock output k drives lines 4k to 4k + 3. The five balls of a group lie
within a square of three by three balls in one bank, so the clock and its
four data lines leave the package together. The groups are listed below.

=====  ====  =======  ===========================================
Group  Bank  PDM_CLK  PDM_DATA line: ball
=====  ====  =======  ===========================================
0      7     B3       0: A2, 1: A3, 2: B1, 3: C2
1      7     C4       4: B4, 5: B5, 6: C3, 7: C5
2      7     D2       8: C1, 9: D1, 10: E1, 11: D3
3      7     E4       12: D5, 13: E5, 14: F4, 15: F5
4      6     K2       16: H1, 17: J1, 18: K1, 19: K3
5      6     L4       20: K4, 21: L5, 22: M4, 23: M5
6      6     L2       24: L1, 25: L3, 26: M1, 27: M3
7      6     N2       28: N1, 29: N3, 30: P1, 31: P2
=====  ====  =======  ===========================================

The PCLK, GPLL and VREF balls of banks 6 and 7 are left free, as are E3,
G5, H3, J5, N4, N5 and P5.

1.2 SDRAM
---------

The data bus and its masks are in bank 2 by byte lane, and the clock,
command and address are in bank 3. The balls are listed below, bit 0 first.

==============  ====  =========================================================
Signal          Bank  Balls
==============  ====  =========================================================
SDRAM_DQ[7:0]   2     D18, E18, E17, E16, F16, F17, F18, G18
SDRAM_DQ[15:8]  2     C20, D19, E19, E20, F19, F20, G20, H20
SDRAM_DQM[1:0]  2     G16, H18
SDRAM_CLK       3     L17
SDRAM_CKE       3     M17
SDRAM_CS_N      3     M18
SDRAM_RAS_N     3     N16
SDRAM_CAS_N     3     N17
SDRAM_WE_N      3     N18
SDRAM_BA[1:0]   3     P17, P18
SDRAM_A[12:0]   3     N19, N20, P19, P20, R16, R17, R18, R20, T18, T19, T20,
                      U19, U20
==============  ====  =========================================================

1.3 Host interfaces
-------------------

The oscillator, reset and SPI port are in bank 0 and the video port in bank
1, as listed below.

==========  ====  ==========================================
Signal      Bank  Balls
==========  ====  ==========================================
CLK25       0     A6 (ULC_GPLL1T_IN)
RESET_N     0     C6
SPI_SCLK    0     A7
SPI_CS_N    0     A8
SPI_MOSI    0     B8
SPI_MISO    0     C8
IRQ         0     E6
TRIGGER     0     D6
VID_PCLK    1     A14
VID_D[7:0]  1     A12, A13, B13, C13, D13, E13, C14, D14
VID_FV      1     E14
VID_LV      1     A15
==========  ====  ==========================================

1.4 I/O settings
----------------

Every port carries an IOBUF constraint with its standard. The settings per
signal group are given below.

=========================  ========  =====  ====  ========  ==========
Signals                    Standard  Drive  Slew  Pull      Hysteresis
=========================  ========  =====  ====  ========  ==========
PDM_CLK                    LVCMOS18  —      fast  —         —
PDM_DATA                   LVCMOS18  —      —     down      —
SDRAM_CLK                  LVCMOS33  12 mA  fast  none      —
SDRAM command, address     LVCMOS33  8 mA   fast  none      —
SDRAM_DQ                   LVCMOS33  8 mA   fast  down      —
VID_PCLK, VID_D, FV, LV    LVCMOS33  8 mA   fast  none      —
SPI_MISO                   LVCMOS33  8 mA   slow  none      —
IRQ                        LVCMOS33  4 mA   slow  none      —
CLK25                      LVCMOS33  —      —     none      —
RESET_N, SPI_CS_N          LVCMOS33  —      —     up        on
SPI_SCLK, MOSI, TRIGGER    LVCMOS33  —      —     down      on
=========================  ========  =====  ====  ========  ==========

The drive of the 1.8 V outputs stays at the device default, because the
open bitstream flow sets DRIVE on 3.3 V pins only. The weak pull-down on the
PDM lines holds a line with no microphone at a constant level, and on DQ it
holds the idle bus away from mid-rail. RESET_N and SPI_CS_N are pulled to
their inactive level.

2. I/O Count
============

The interfaces need the following I/O.

===================  ===============================================  =====
Interface            Signals                                          I/O
===================  ===============================================  =====
Microphone flex      32 PDM_DATA, 8 PDM_CLK                           40
SDRAM                16 DQ, 13 A, 2 BA, 2 DQM, CLK, CKE, CS_N,        39
                     RAS_N, CAS_N, WE_N
Video port           8 D, PCLK, FV, LV                                11
SPI and control      SCLK, CS_N, MOSI, MISO, IRQ, TRIGGER             6
Oscillator, reset    CLK25, RESET_N                                   2
Total                                                                 98
===================  ===============================================  =====

The plan uses 98 of the 205 I/O. The left banks keep 25 balls free, the
right banks 28 and the top banks 41.

3. Clock Plan
=============

3.1 PLLs
--------

Two EHXPLLL make the five clocks from the 25 MHz oscillator. The system PLL
makes the clocks of the imaging chain and the SDRAM. CLKOP is fed back, so
its VCO runs at 25 MHz × 5 × 4 = 500 MHz. Its settings are given below.

=======  =======  =========  =========  ==================
Output   Divider  Frequency  Domain     Phase
=======  =======  =========  =========  ==================
CLKI     1        25 MHz     —          —
CLKFB    5        —          —          —
CLKOP    4        125 MHz    clk_bf     CPHASE 2
CLKOS    5        100 MHz    clk_mem    CPHASE 2
CLKOS2   5        100 MHz    clk_sdram  CPHASE 5, FPHASE 1
CLKOS3   10       50 MHz     clk_fe     CPHASE 2
=======  =======  =========  =========  ==================

ecppll picks a 625 MHz VCO for a 125 MHz primary output, on which 100 MHz
and 50 MHz cannot be divided exactly, so the 500 MHz VCO is set by hand.
The coarse phase of a divide-by-4 primary output and the loop-filter
attributes are those that ecppll gives. clk_sdram drives only SDRAM_CLK.
It lags clk_mem by SDRAM_CLOCK_STEPS = 25 fine steps of one eighth of the
2 ns VCO period, which is three coarse steps and one fine step, 6.25 ns in
all. The lag is set by the SDRAM interface budget (ACAM Image: SDRAM
Interface and Traffic Budget, Section 2.4).

clk_host is made by a second EHXPLLL, because all four outputs of the
system PLL are in use. Its settings are those that ecppll gives for
62.5 MHz, as listed below.

=======  =======  =========  =========  ==================
Output   Divider  Frequency  Domain     Phase
=======  =======  =========  =========  ==================
CLKI     2        25 MHz     —          —
CLKFB    5        —          —          —
CLKOP    10       62.5 MHz   clk_host   CPHASE 4
=======  =======  =========  =========  ==================

The host PLL VCO runs at 25 MHz / 2 × 5 × 10 = 625 MHz. The phase of clk_host
to the other clocks is free, because every path from clk_host to another
domain passes an asynchronous FIFO or a handshake. The only constraint is
``FREQUENCY PORT "CLK25" 25.0 MHz``, from which nextpnr derives 125, 100,
100 and 50 MHz on the system PLL and 62.5 MHz on the host PLL.

CLK25 is placed on A6, whose function in the I/O database is ULC_GPLL1T_IN.
From A6 the pad reaches the PLL at site EHXPLL_UL through the dedicated
reference path (PIO pad, JREFCLK1, PLLREFCS, CLKI) without general routing.
With CLK25 moved to C9, a plain bank 0 ball, the design of a single PLL
reached CLKI through fourteen general routing wires across the top edge.
Only one PLL can use the dedicated path, and with two PLLs in the design the
placer may give the site to either of them. The system PLL therefore carries
the attribute ``BEL = "X1/Y4/EHXPLL_UL"``, so the clocks of the PDM capture
and SDRAM budgets keep the dedicated reference. The host PLL is placed at
EHXPLL_LL and takes CLK25 through general routing, which adds delay and
jitter to clk_host alone. ``check_pins.py`` requires the CLK25 ball to be
the true pin of a GPLL input pair.

Each PLL has its own LOCK output. The device uses their AND as ``locked``,
so a domain leaves reset only when both PLLs are locked (Section 5.1).

3.2 PDM clocks
--------------

The PDM clock is made in clk_fe as data and never becomes a clock net. Each
of the eight PDM_CLK pins has its own output register in its I/O cell, and
all eight load the one signal ``pdm_clk_level`` on the same clk_fe edge. The
register delays the pin by one clk_fe cycle, so ``pdm_clk_level`` must be
high while the phase counter is 15 or 0 to 6. The pins are then high while
the counter is 0 to 7, and each rising PDM edge leaves the I/O cell on the
clk_fe edge at which the counter becomes 0. The output register leaves the
front-end reset low, so in period 0 the pins rise at counter value 1 and
stay high for seven cycles.

3.3 Forwarded clocks
--------------------

SDRAM_CLK and VID_PCLK are forwarded through ODDRX1F cells, which share the
I/O cell path and buffer of the data outputs. VID_PCLK is inverted, so the
pin rises on the falling edge of clk_host and the data, launched on the
rising edge, change half a period before each rising PCLK edge. SDRAM_CLK is
clocked by clk_sdram and is not inverted, so the pin rises 6.25 ns after the
clk_mem edge that launches command, address and write data. The
relationships are given below, with 0.5 ns assumed for the clock-to-out
mismatch between an ODDRX1F and an output register plus trace mismatch.

==========  =========  =============  ============  ==========  ==========
Clock       Frequency  Source         Clock edge    Setup at    Hold at
                                      after launch  receiver    receiver
==========  =========  =============  ============  ==========  ==========
SDRAM_CLK   100 MHz    clk_sdram      6.25 ns       5.75 ns     3.25 ns
VID_PCLK    62.5 MHz   clk_host,      8.0 ns        7.5 ns      7.5 ns
                       inverted
==========  =========  =============  ============  ==========  ==========

In the routed design both cells drive their buffers through 0.100 ns of
I/O-cell wiring (Section 4), so the mismatch inside the device is the
0.28 ns between the clock-to-output delays of an ODDRX1F (0.74 ns) and an
output register (1.02 ns) in the timing model, and 0.22 ns of the 0.5 ns is
left for the traces. The SDRAM interface budget replaces the 0.5 ns with
the full spread of each path and leaves 2.36 ns of setup and 0.98 ns of
hold at the device after tIS and tIH (ACAM Image: SDRAM Interface and
Traffic Budget, Section 2.2). Read
data reach the FPGA 6.25 ns plus the read return of pads and traces plus the
SDRAM access time after a clk_mem edge. They are captured by the DQ input
registers on clk_mem, so no clock crossing follows the capture. The read
window is budgeted in Section 2.3 of the same document.

4. I/O Cell Registers
=====================

Every registered port has its register in the I/O cell. The registers, their
clocks and their values in reset are given below. A value given for reset is
forced asynchronously while the domain reset is asserted.

=================================  ==============  ==========  ===============
Pins                               Register        Clock       In reset
=================================  ==============  ==========  ===============
PDM_DATA                           IFS1P3DX        clk_fe      0
PDM_CLK                            OFS1P3DX        clk_fe      0
SDRAM_A, SDRAM_BA, SDRAM_CKE       OFS1P3DX        clk_mem     0
SDRAM_CS_N, RAS_N, CAS_N, WE_N     OFS1P3BX        clk_mem     1
SDRAM_DQM                          OFS1P3BX        clk_mem     1
SDRAM_DQ output data               OFS1P3DX        clk_mem     0
SDRAM_DQ output enable             OFS1P3BX        clk_mem     high impedance
SDRAM_DQ input data                IFS1P3DX        clk_mem     0
SDRAM_CLK                          ODDRX1F         clk_sdram   running
VID_D, VID_FV, VID_LV              OFS1P3DX        clk_host    0
VID_PCLK                           ODDRX1F         clk_host    running
=================================  ==============  ==========  ===============

Every output reaches its pin one cycle after it is presented to the
wrapper, and every input is available one cycle after the edge that samples
the pin.

The routed run of commit a71e957, seed 4 (runs/pnr-seeds-a71e957) places
all 90 registers and DDR cells in the I/O cell of their own pad (79 IOLOGIC
and 11 SIOLOGIC sites), with the DQ output, output-enable and input
registers of each bit sharing one I/O cell. ``make io-check`` lists every
port of the image with ``scripts/check_io.py`` and fails if a register of
the table above is anywhere else. The routed figures are given below, with
the wiring inside the I/O cell between register and buffer and the range
of the fabric nets that feed the output registers or leave the input
registers.

================================  ===========  =========  ========  ============
Pins                              Cells        Clock      Wiring    Fabric nets
================================  ===========  =========  ========  ============
PDM_DATA                          32 IOLOGIC   clk_fe     0.050     0.87 to 2.60
PDM_CLK                           8 IOLOGIC    clk_fe     0.100     1.70 to 3.44
SDRAM command, address, DQM       22 IOLOGIC   clk_mem    0.100     0.68 to 2.45
SDRAM_DQ output                   16 IOLOGIC   clk_mem    0.100     1.12 to 2.57
SDRAM_DQ output enable            same cells   clk_mem    0.050     0.81 to 2.68
SDRAM_DQ input                    same cells   clk_mem    0.050     0.73 to 2.21
SDRAM_CLK                         1 IOLOGIC    clk_sdram  0.100     —
VID_D, VID_FV, VID_LV             10 SIOLOGIC  clk_host   0.100     1.80 to 4.23
VID_PCLK                          1 SIOLOGIC   clk_host   0.100     —
================================  ===========  =========  ========  ============

All figures are in ns. The fabric nets run between registers of one clock
and are part of the routed timing of that clock. The same run places the
system PLL at EHXPLL_UL, with CLK25 reaching CLKI in 0.250 ns through the
dedicated input, and the host PLL at EHXPLL_LL, reached in 5.603 ns
through general routing. The packed design carries CLKOS2_CPHASE 5 and
CLKOS2_FPHASE 1 against CLKOS_CPHASE 2, the 25-step lag of Section 3.1.

5. Reset Plan
=============

5.1 Sources and synchronizers
-----------------------------

The hard reset is asserted while RESET_N is low or either PLL is not
locked, because ``locked`` is the AND of the LOCK outputs of the system and
host PLLs. A loss of lock in the host PLL therefore resets the whole device.
The hard reset sets every reset synchronizer at once, without a clock. Each
domain reset is released by a three-stage synchronizer (``cdc_reset``) in
its own clock on the third rising edge after its sources clear. The resets
are listed below.

=============  ========  =============================================
Reset          Clock     Sources
=============  ========  =============================================
rst_reg        clk_fe    RESET_N, locked
rst_fe         clk_fe    RESET_N, locked, soft_reset_fe
rst_bf         clk_bf    RESET_N, locked, soft_reset_bf in two flops
rst_mem        clk_mem   RESET_N, locked, soft_reset_mem in two flops
rst_host       clk_host  RESET_N, locked, soft_reset_host in two flops
rst_count_bf   clk_bf    rst_reg
rst_count_mem  clk_mem   rst_reg
=============  ========  =============================================

rst_reg serves the SPI slave and the register file, so a soft reset never
blocks access to the SOFT_RESET register. The soft-reset bits come from
that register in clk_fe. soft_reset_fe acts on the front-end synchronizer
directly. The other three bits pass a two-flop synchronizer (``cdc_sync``,
cleared by the hard reset) in the destination clock, whose output sets the
domain synchronizer. rst_count_bf and rst_count_mem clear the counters of
clk_bf and clk_mem that the registers show, so those counters keep their
values through a soft reset of their domain.

5.2 Pulse width and latency
---------------------------

A soft-reset bit must be held at 1 for at least one clk_fe cycle (20 ns).
That is longer than the slowest destination period (16 ns) plus the
flip-flop setup and hold window, so at least one destination edge samples
the bit cleanly. The guarantees that follow are given below, in cycles of
the destination clock.

=========  ============================  ===============  =================
Reset      Asserted for at least         Assert latency   Release latency
=========  ============================  ===============  =================
rst_fe     bit width + 3 cycles (≥ 4)    at once          3 cycles
rst_bf     4 cycles (32 ns)              ≤ 3 cycles       5 to 6 cycles
rst_mem    4 cycles (40 ns)              ≤ 3 cycles       5 to 6 cycles
rst_host   4 cycles (64 ns)              ≤ 3 cycles       5 to 6 cycles
=========  ============================  ===============  =================

The release latency counts from the fall of the soft-reset bit. A hard
reset asserts every domain reset within the propagation delay of the reset
net and holds it until three edges of the domain clock after RESET_N is high
and both PLLs are locked. RESET_N is not filtered, so a glitch on the pin
resets the whole device. The board must hold RESET_N low for at least
100 ns (assumed, well above the minimum asynchronous set pulse of a
flip-flop).

6. PDM Clock Skew Budget
========================

The eight PDM clocks leave their I/O cells on one clk_fe edge, so their skew
at the microphones is the spread of the paths from that edge to each
microphone's clock input. The terms are listed below. Each figure is
assumed, from the typical class of the device family data sheet or of the
flex, and none is measured.

==============================================================  ========
Term                                                            Skew
==============================================================  ========
clk_fe arrival at the eight output registers, one die edge      0.30 ns
Output register and LVCMOS18 buffer mismatch, same settings     0.30 ns
Load mismatch between clocks, eight microphone inputs each      0.20 ns
Flex trace length mismatch, up to 150 mm at 6.7 ps/mm           1.00 ns
Microphone input threshold spread on a 2 ns clock edge          0.50 ns
Total, linear sum                                               2.30 ns
==============================================================  ========

The trace term assumes no length matching on the flex at all, so any
microphone may be 150 mm further from the connector than another. At
50 kHz, 2.3 ns is a carrier phase error of 360° × 50 kHz × 2.3 ns = 0.041°,
against the 0.35° step of the carrier table, and 1/26 of the 60 ns delay
LSB of the beamformer. For two microphones 50 mm apart (assumed) it tilts
the beam by 343 m/s × 2.3 ns / 50 mm = 1.6 × 10⁻⁵ in direction cosine,
which is 0.13% of the default pixel step of 0.0125. The skew therefore
causes no visible steering error, and the flex needs no length matching.
In the routed design the eight output registers sit in the I/O cells of
their own pads with the same 0.100 ns of wiring to the buffer (Section 4),
so the routing adds nothing to the second term.

7. PDM Data Capture Budget
==========================

Each PDM line carries the rising-edge microphone after the rising clock
edge and the falling-edge microphone after the falling edge. The I/O
register samples the line on every clk_fe edge. The sample of phase p is
the one taken on the clk_fe edge at which the phase counter becomes p, that
is 20 ns × p after the edge that launches the rising PDM edge. The figures
of the round trip are listed below. All are assumed except the input
register setup, which is the sum of the LVCMOS18 input buffer (1.24 ns) and
the register setup (0.32 ns) of the timing model and the routed wiring
between them (0.050 ns, Section 4). It leaves out the clock insertion delay
of the input register, which nextpnr does not give.

==================================================  =====  =====
Term                                                Min    Max
==================================================  =====  =====
Output register to pin, LVCMOS18, loaded flex       2.5    7.0
Flex, one way, 0 to 150 mm                          0.0    1.0
Microphone data valid after its clock edge          18     80
Microphone high impedance after the next edge       3      16
Input register setup at the pin                     1.61   —
Input register hold at the pin                      3.0    —
clk_fe jitter                                       0.2    —
==================================================  =====  =====

All figures are in ns. For the rising-edge microphone, the data are valid
at the pin from 7.0 + 1.0 + 80 + 1.0 = 89.0 ns at the latest. They stay
valid until the microphone releases the line after the falling edge, at
160 + 2.5 + 0 + 3 + 0 = 165.5 ns at the earliest. A sample at 20 ns × p
needs the data stable from 1.81 ns before to 3.2 ns after it, so the phases
5 to 8 capture correctly. Phase 6, at 120 ns, leaves the largest worst-case
margin, 29.2 ns of setup and 42.3 ns of hold. The falling-edge microphone's window
lies 160 ns later, from 249.0 ns to 325.5 ns, so phases 13 to 15 capture
correctly and phase 14 has the same margins. The defaults are given below.

===========  =======  ============  ============  ============
Microphone   Default  Valid phases  Setup margin  Hold margin
===========  =======  ============  ============  ============
rising edge  6        5 to 8        29.2 ns       42.3 ns
falling      14       13 to 15      29.2 ns       42.3 ns
===========  =======  ============  ============  ============

The PDM_PHASE register therefore resets to 0x00000E06 (rise phase 6 in bits
3:0, fall phase 14 in bits 11:8).
