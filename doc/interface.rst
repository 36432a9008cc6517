=========================================
ACAM Interface Specification
=========================================

1. Design
=========

The host controls the camera through an SPI register port and receives maps
and captures through an 8-bit parallel video port. An interrupt line reports
events, a trigger input starts the post-trigger part of a capture, and
RESET_N resets the whole device. The SPI slave and the register file run on
clk_fe (50 MHz) and the video port on clk_host (62.5 MHz). Arithmetic, map
and capture record contents and internal schedules are fixed in the ACAM
Design Specification. This document gives what is seen at the pins and in
the registers.

2. Pins
=======

The host pins are listed below. All are LVCMOS33 in banks 0 and 1 on the top
side of the package. Ball assignments follow the ACAM Pins, Clocks and
Resets document.

============  ====  ====  ======  ===========================  ===================
Signal        Ball  Bank  Dir     Settings                     Function
============  ====  ====  ======  ===========================  ===================
RESET_N       C6    0     in      pull-up, hysteresis          device reset, low
SPI_SCLK      A7    0     in      pull-down, hysteresis        SPI clock, mode 0
SPI_CS_N      A8    0     in      pull-up, hysteresis          SPI select, low
SPI_MOSI      B8    0     in      pull-down, hysteresis        SPI data in
SPI_MISO      C8    0     out/Z   8 mA, slow, no pull          SPI data out
IRQ           E6    0     out     4 mA, slow, no pull          interrupt, high
TRIGGER       D6    0     in      pull-down, hysteresis        capture trigger
VID_PCLK      A14   1     out     8 mA, fast, no pull          pixel clock
VID_D[7:0]    A12,  1     out     8 mA, fast, no pull          video data
              A13,
              B13,
              C13,
              D13,
              E13,
              C14,
              D14
VID_FV        E14   1     out     8 mA, fast, no pull          frame valid, high
VID_LV        A15   1     out     8 mA, fast, no pull          line valid, high
============  ====  ====  ======  ===========================  ===================

SPI_MISO is driven only while CS_N is low and is high impedance otherwise,
so the host must provide a pull resistor if it needs a defined idle level.

The routed run of commit a71e957, seed 4 (runs/pnr-seeds-a71e957) places
the registers of the host pins as listed below. ``make io-check`` takes the
figures from the run with ``scripts/check_io.py``, and Sections 3.3 and 5.1
use them. The routed delay is the net between the pad buffer and the
register, or the I/O-cell wiring for a register in the I/O cell. Every
fabric register of the table is clocked by clk_fe.

=====================  ===========================  ============  ============
Signal                 Register                     Placed in     Routed
=====================  ===========================  ============  ============
SPI_SCLK, SPI_CS_N,    first synchronizer flop      fabric        2.32 to
SPI_MOSI                                                          5.28 ns
TRIGGER                first synchronizer flop      fabric        5.72 ns
SPI_MISO data          output flop                  fabric        6.73 ns
SPI_MISO enable        enable flop and one LUT      fabric        3.46 ns
IRQ                    output flop                  fabric        7.03 ns
RESET_N                none, reset synchronizers    fabric        6.23 to
                                                                  6.39 ns
VID_D, VID_FV, VID_LV  output register, clk_host    own SIOLOGIC  0.100 ns
VID_PCLK               ODDRX1F, clk_host            own SIOLOGIC  0.100 ns
=====================  ===========================  ============  ============

3. SPI Register Port
====================

3.1 Frames
----------

The port is an SPI mode-0 slave (CPOL 0, CPHA 0). The device samples MOSI
and the host samples MISO on rising SCLK edges. The host changes MOSI after
falling edges, and the device changes MISO after rising edges. Every
field is sent most significant bit first. A frame starts when CS_N falls and
ends when CS_N rises. It consists of the fields below.

=========  =====  ============================================================
Field      Bits   Content
=========  =====  ============================================================
command    8      0x02 write, 0x03 read
address    16     word address of the first register
data       32·n   one word per register, n ≥ 0
=========  =====  ============================================================

The address advances by one after every data word, so a burst covers
consecutive registers, for example all 128 geometry words in one frame. The
address wraps from 0xFFFF to 0x0000. A write takes effect at the 32nd rising
edge of its word. A read word is fetched at the last rising edge before it,
which is the last address bit for the first word and the last bit of the
previous word for every later word. A word cut short by CS_N is discarded.
A frame with any other command is ignored and MISO stays low. During the
command and address fields, and during every field of a write frame, MISO
is driven low. MOSI is ignored during the data field of a read frame.

3.2 Waveform
------------

The read of one register is shown below, one character per SCLK half
period. Bit c7 is the command MSB, a15 the address MSB and d31 the MSB of
the word read.

.. code-block:: text

   CS_N  ‾‾\___________________________________________ ... ______/‾‾‾
   SCLK  ____/‾\_/‾\_ ... _/‾\_/‾\_ ... _/‾\_/‾\_/‾\_ ... _/‾\_______
   MOSI  ---< c7 >< c6 > ... < a1 >< a0 >-------------- ... ----------
   MISO  Z---- 0 ------- ... ---- 0 -----< d31 >< d30 > ... < d0 >Z---
                                     ^
                   read fetched, d31 driven after this rise

3.3 Timing
----------

The pins are oversampled in clk_fe (T = 20 ns) through two-flop
synchronizers, and the slave acts on the clk_fe edge after an SCLK edge has
passed both. A word arrives in the clk_fe cycle that begins two edges after
the first clk_fe edge that samples its 32nd rising SCLK edge high. Each
MISO bit is put out as soon as the rising edge that took the previous bit
has been acted on, so the path from SCLK through the synchronizers to MISO
has a whole SCLK period and not only the low time.
The first bit of a word waits two more cycles, until the register file
returns the word fetched on that edge. The host must keep the limits below,
and the device keeps the MISO times.

==========  ================================================  ======  ======
Symbol      Parameter                                         Min     Max
==========  ================================================  ======  ======
f_SCLK      SCLK frequency                                    —       5 MHz
t_HIGH      SCLK high time                                    30 ns   —
t_LOW       SCLK low time                                     30 ns   —
t_LEAD      CS_N fall to first SCLK rise                      20 ns   —
t_LAG       last SCLK fall to CS_N rise                       20 ns   —
t_CSH       CS_N high between frames                          40 ns   —
t_SU        MOSI setup to SCLK rise                           10 ns   —
t_HD        MOSI hold after SCLK rise                         30 ns   —
t_V         MISO valid after SCLK rise, bits 30 to 0          —       87 ns
t_VW        MISO valid after the SCLK rise that ends the      —       127 ns
            address or the previous word, bit 31
t_HO        MISO held after SCLK rise                         39 ns   —
t_EN        MISO driven after CS_N fall                       —       87 ns
t_DIS       MISO released after CS_N rise                     —       87 ns
==========  ================================================  ======  ======

The limits are derived from the figures below. The routed figures are the
worst of Section 2 with the input buffer (0.97 ns) and the flop clock to
output (0.40 ns) of the timing model added. The MISO buffer into its load,
the input skew and the host setup time are assumed, not measured. Of the
assumed skew, 2.96 ns is the spread of the routed input paths.

===============================================================  =========
Term                                                             Value
===============================================================  =========
Input buffer and routing to the first synchronizer (routed)      6.25 ns
Skew between the SCLK, CS_N and MOSI input paths (assumed)       up to 9 ns
Flop setup and hold window with clock jitter (assumed)           1.0 ns
Synchronizer sampling uncertainty                                T = 20 ns
Two synchronizer stages and the acting register                  2T = 40 ns
Register file read and load of the word                          2T = 40 ns
MISO flop clock to output and routing to the buffer (routed)     7.13 ns
MISO buffer, LVCMOS33 8 mA slow slew, 15 pF (assumed)            12 ns
Host MISO setup before SCLK rise (assumed)                       10 ns
===============================================================  =========

t_V is at most 6.25 + 1.0 + 20 + 40 + 7.13 + 12 = 86.38 ns, and t_EN and
t_DIS follow the same path from CS_N, whose enable flop reaches the buffer
sooner than the data flop. t_VW adds the register file, 126.38 ns. The host
takes MISO on the next rising edge, so a read needs an SCLK period of at
least 126.38 + 10 = 136.38 ns, whatever the duty cycle. The worst case at
5 MHz is the first bit of a word, with 200 − 136.38 = 63.62 ns of margin.
The routed, pad, board and host figures of that path add up to 35.38 ns,
and they would have to grow to 2.8 times that before the margin is used
up. MISO changes
no sooner than the two synchronizer stages less the flop window after the
rising edge, 39 ns, which covers the hold time of any host.

Each SCLK level must be seen by the synchronizer at least once, which needs
T plus the window plus the input skew, 30 ns, for t_HIGH and t_LOW. The
slave takes MOSI on the clk_fe edge that first samples SCLK high, so MOSI
must reach its flop no later than SCLK does, and its setup time is the skew
plus the window, 9 + 1.0 = 10 ns. That edge comes up to T plus the window
after the rising edge, so the hold time is 21 ns plus the skew, given as
30 ns. The edge can fall anywhere in T + 1.0 + 2 · 9 = 39 ns against MOSI,
so a shorter setup time cannot be made up by the hold time. A mode-0 host
changes MOSI on the falling edge, so t_SU equals t_LOW and t_HD equals
t_HIGH, and both are met. t_LEAD, t_LAG and t_CSH keep the order of CS_N
and SCLK edges through the synchronizers and let the slave see CS_N high
at least once. At 5 MHz any duty cycle from 15 % to
85 % is allowed.

The earlier slave put each bit out after the falling edge, so the MISO path
had only t_LOW. It needed t_LOW ≥ 90 ns, left 10 ns on the low time at 5 MHz
with a duty cycle of 50 %, and failed when the MISO pad figure grew from
12 ns to 36 ns. The unit testbench of the slave and the register file runs
the corners in the next table. Each pin has its own pad delay, MISO is
checked against the host setup of 10 ns and hold of 2 ns at every rising
edge of a read, and the last four runs must fail.

=====================  ===========================================  ==========
Run                    Host timing and pads (ns)                    Result
=====================  ===========================================  ==========
nominal                5 MHz, 50 %, pads 2.5 in, 12 out             passes
limits, high           t_HIGH 30.13, t_LOW 169.87, CS_N at limits   passes
limits, low            t_HIGH 169.89, t_LOW 30.11, CS_N at limits   passes
skewed                 t_HIGH 30.07, SCLK pad 6.0, CS_N and MOSI    passes
                       0.5, MISO 36, clk_fe offset 13.3
skewed, late           t_LOW 30.07, SCLK pad 0.5, CS_N and MOSI     passes
                       6.0, MISO 36, clk_fe offset 7.9
short high             t_HIGH 18, t_LOW 182                         fails
short low              t_HIGH 182, t_LOW 18                         fails
short period           t_HIGH 50, t_LOW 50                          fails
short CS_N high        t_CSH 15                                     fails
=====================  ===========================================  ==========

The short period fails on bit 31 of the read words, as t_VW predicts. The
top-level testbench takes MISO as it stood 22 ns before each rising edge,
the assumed pad and board delay plus the host setup. It leaves out the
routed 7.13 ns of Section 2, which the skewed unit runs cover with a MISO
pad of 36 ns. TB_SPI_MISO_DELAY_NS
in the environment sets that delay and TB_SPI_HIGH_NS the SCLK high time.

3.4 Reset and first access
--------------------------

rst_reg ends on the third rising clk_fe edge after RESET_N is high and both
PLLs are locked, 40 to 60 ns after the later of the two. The SPI pins are
sampled through reset, and the slave takes a frame only after it has seen
CS_N high since the end of rst_reg. Because CS_N passes two synchronizer
flops, the level that decides is the one at the clk_fe edge one period
before rst_reg ends, which is the second rising edge after RESET_N rises. A
frame whose CS_N falls after that edge is taken, and this includes every
frame that starts in the first clk_fe cycle after rst_reg ends. A frame
whose CS_N fell before that edge is ignored up to the next CS_N high.

The host does not see clk_fe, so the deciding edge is known only to lie 20
to 40 ns after RESET_N rises. The window is one clk_fe period wide, because
the phase of clk_fe against the pin is free. It is widened on each side by
the flop window of Section 3.3 and by the skew between the RESET_N and CS_N
input paths, taken as the 9 ns assumed there for the SPI pins. The limits
that follow are given below.

==========  ================================================  ======  ======
Symbol      Parameter                                         Min     Max
==========  ================================================  ======  ======
t_RSF       RESET_N rise to CS_N fall, frame taken            50 ns   —
t_RSI       RESET_N rise to CS_N fall, frame ignored          —       10 ns
==========  ================================================  ======  ======

t_RSF is 40 ns plus the 1.0 ns window and the 9 ns skew, rounded up, and
t_RSI is 20 ns less the same terms. A CS_N fall between the two may be
taken or ignored. In the top-level testbench, whose clocks and pads have no
delay, a frame whose CS_N falls 19 ns before the edge that ends rst_reg is
taken and one whose CS_N falls 21 ns or 100 ns before it is ignored.

MISO is high impedance while rst_reg is asserted, and RESET_N releases it
at once in a frame in progress, whose cut word is discarded. A frame still
in progress when rst_reg ends is not taken. MISO stays high impedance until
CS_N rises, MOSI is ignored, and a write in that frame has no effect. The
next frame is taken as usual.

4. Registers
============

4.1 Access
----------

The registers are 32 bits wide at 16-bit word addresses. The access types
are defined below.

====  =====================================================================
Type  Behaviour
====  =====================================================================
RO    read only, writes are ignored
RW    read and write
W1C   a 1 written to a bit clears it, 0 leaves it
WO    write only, reads return 0
SH    shadowed imaging register, copied into the active set by the apply
      command at a map start, read returns the shadow value
====  =====================================================================

Registers holding a whole number keep all 32 bits written and read them back
unchanged. Registers made of bit fields keep only their fields and read the
other bits as 0. Signed 18-bit registers (GRID_U0, GRID_DU, GRID_V0,
GRID_DV, GEOMETRY, CAL_WEIGHT) keep bits 17:0 and read back sign-extended. Reads of
unmapped addresses return 0 and writes to them are ignored. No read has a
side effect.

4.2 Register map
----------------

The register map is listed below. Reset values are those after RESET_N or
the lock of both PLLs. The soft resets of the four clock domains leave every
register unchanged except the RO registers and IRQ_STATUS bits that Section
7 lists for each of them.

======  ===================  ====  ==========  ================================
Addr    Name                 Type  Reset       Content
======  ===================  ====  ==========  ================================
0x0000  ID                   RO    0x4143414D  "ACAM"
0x0001  VERSION              RO    0x00020200  upgrade image, release 2.2
                                               (Section 10)
0x0002  STATUS               RO    —           bit 0 PLLs locked, 1 front end
                                               ready, 2 beamformer ready, 3
                                               memory ready, 4 host ready, 5
                                               SDRAM initialised, 6 apply
                                               pending (an apply whose set is
                                               not yet in effect), 9:8 capture
                                               state (0 idle, 1 armed, 2
                                               post-trigger, 3 frozen)
0x0003  SOFT_RESET           RW    0           bit 0 fe, 1 bf, 2 mem, 3 host,
                                               domain held in reset while 1
0x0004  IRQ_STATUS           W1C   0           bit 0 map ready, 1 capture
                                               frozen, 2 map dropped, 3
                                               capture frame sent, 4 capture
                                               request refused, 5 saturation,
                                               6 health set published, 7
                                               SDRAM test ended
0x0005  IRQ_ENABLE           RW    0           bits as IRQ_STATUS
0x0006  CONTROL              RW    0x3         bit 0 imaging enable, 1 map
                                               frames enable, 2 TRIGGER pin
                                               enable
0x0007  COMMAND              WO    —           bit 0 apply, 1 arm capture, 2
                                               trigger, 3 capture frame
                                               request, 4 SDRAM test start, 5
                                               test frame request
0x0008  PDM_PHASE            RW    0x00000E06  bits 3:0 rise phase, 11:8 fall
                                               phase
0x0009  FEATURES             RO    0x00000003  bit 0 microphone health, 1
                                               board self-test
0x0010  BAND0_FREQ           SH    50332       F_0 (25.000 kHz)
0x0011  BAND1_FREQ           SH    80531       F_1 (40.000 kHz)
0x0012  GRID_SIZE            SH    0x3C50      bits 6:0 cols, 13:8 rows
0x0013  GRID_U0              SH    −32390      u0
0x0014  GRID_DU              SH    820         du
0x0015  GRID_V0              SH    24190       v0
0x0016  GRID_DV              SH    −820        dv
0x0017  DELAY_BASE           SH    8           D
0x0018  SNAPSHOTS            SH    64          N
0x0019  SNAPSHOT_SPACING     SH    10          S
0x001A  MAP_PERIOD           SH    651         P
0x001B  POWER_SHIFT          SH    6           s
0x001C  FOCUS_CURVATURE      SH    0           bits 17:0 focus curvature h
0x001D  CALIBRATION          SH    0           bit 0 calibration enable
0x0020  CAPTURE_POST         RW    65104       post-trigger records (0.5 s)
0x0021  CAPTURE_FRAME_START  RW    0           window offset in records
0x0022  CAPTURE_FRAME_LINES  RW    1           lines of five records
0x0023  VIDEO_LINE_BLANK     RW    32          PCLK cycles between lines
0x0024  VIDEO_FRAME_BLANK    RW    256         PCLK cycles between frames
0x0028  HEALTH_CONTROL       RW    0           bit 0 monitor enable, 1 hold
0x0029  HEALTH_LIMITS        RW    0x04000401  bits 3:0 density shift, 11:8
                                               copy shift, 31:16 run limit
0x002C  TEST_CONTROL         RW    0           bit 0 test mode, 10:8 array
                                               stride
0x0040  MAP_COUNT            RO    0           maps written to SDRAM
0x0041  MAP_DROPPED          RO    0           maps dropped
0x0042  FE_SATURATION        RO    0           front-end saturations
0x0043  BF_SATURATION        RO    0           beamformer saturations
0x0044  CAPTURE_VALID        RO    0           valid records V
0x0045  CAPTURE_TRIGGER      RO    0           trigger offset V − post
0x0046  CAPTURE_ARM_INDEX    RO    0           input sample index j_a
0x0047  CAPTURE_DROPS        RO    0           dropped records
0x0048  SAMPLE_COUNT         RO    0           written count W
0x0049  ACTIVE_MAP           RO    0           number of the map in progress
0x004A  HEALTH_MAP           RO    0           map number of the read set
0x004B  HEALTH_SUMMARY       RO    0           summary of the read set
0x004C  HEALTH_STUCK0        RO    0           stuck flags, 0 to 31
0x004D  HEALTH_STUCK1        RO    0           stuck flags, 32 to 63
0x004E  HEALTH_DENSITY0      RO    0           density flags, 0 to 31
0x004F  HEALTH_DENSITY1      RO    0           density flags, 32 to 63
0x0050  HEALTH_COPY0         RO    0           copy flags, 0 to 31
0x0051  HEALTH_COPY1         RO    0           copy flags, 32 to 63
0x0052  TEST_STATUS          RO    0           SDRAM test state and verdict
0x0053  TEST_FAIL_ADDRESS    RO    0           first failing word address
0x0054  TEST_FAIL_DATA       RO    0           its expected and read words
0x0055  TEST_DATA_LINES      RO    0           failing DQ lines
0x0056  TEST_ADDRESS_LINES   RO    0           failing address bits
0x0057  TEST_ERRORS          RO    0           failing words
0x0100  GEOMETRY             SH    0           gx_m at 0x0100 + 2m, gy_m at
                                               0x0101 + 2m, m = 0 to 63
0x0200  CAL_WEIGHT           SH    unity       wr of microphone m, band b at
                                               0x0200 + 4m + 2b, wi at
                                               0x0201 + 4m + 2b, reset 32768
                                               and 0
0x0400  HEALTH_FIGURES       RO    0           figure f of microphone m at
                                               0x0400 + 8m + f, m = 0 to 63
======  ===================  ====  ==========  ================================

VERSION tells the shipping image, which the device runs as its golden
fallback after a failed install, from the releases of the upgrade image.
Releases 2.0 and 2.1 read the same VERSION, and FEATURES tells them apart
(Section 10). The shipping image has no FOCUS_CURVATURE, CALIBRATION or
CAL_WEIGHT registers, so it reads them as 0 and ignores writes to them.
Their arithmetic and apply rules are given in the ACAM Design
Specification, Sections 16.1 to 16.3. The shipping image and release 2.0
likewise have none of the registers from FEATURES to HEALTH_FIGURES that
release 2.1 adds, nor COMMAND bits 4 and 5 and IRQ_STATUS bits 6 and 7.
They are given in Sections 4.7 and 4.8 and in the ACAM Design
Specification, Section 17.

The RO counters and STATUS reflect their sources in other clock domains
through the crossings of the top level, a few cycles late. Counters wrap at
2^32. MAP_COUNT, MAP_DROPPED, FE_SATURATION, BF_SATURATION,
CAPTURE_ARM_INDEX and CAPTURE_DROPS are cleared only by RESET_N and the
lock.

4.3 Limits
----------

A value outside its range is limited to the nearest end of the range where
it is used. The stored value and its read-back are not changed. The ranges
are listed below.

======================  ===================  ==============================
Register                Range                Note
======================  ===================  ==============================
PDM_PHASE rise          1 to 8
PDM_PHASE fall          9 to 15
BAND0_FREQ, BAND1_FREQ  40,265 to 100,663    20.000 to 50.000 kHz
GRID_SIZE cols          1 to 80
GRID_SIZE rows          1 to 60
DELAY_BASE              0 to 127
SNAPSHOTS               1 to 64
SNAPSHOT_SPACING        1 to 255
MAP_PERIOD              16 to 4,095
POWER_SHIFT             0 to 15
FOCUS_CURVATURE         0 to 31,567          nearest focus 0.350 m
CAPTURE_POST            1 to 258,047
CAPTURE_FRAME_LINES     1 to 3,400
VIDEO_LINE_BLANK        16 to 64
VIDEO_FRAME_BLANK       16 to 4,095
HEALTH_LIMITS shifts    1 to 8               density and copy shift
HEALTH_LIMITS run       16 to 65,535         run limit U
TEST_CONTROL stride     0 to 6               taken at the test start
======================  ===================  ==============================

The imaging set is limited on its way to the map scheduler and reaches it
three clk_fe cycles after the write, with all its fields from one cycle.
When the snapshots of an applied set do not fit its period
(S·(N − 1) + 2 > P), the scheduler reduces the snapshot count to
⌊(P − 2)/S⌋ + 1, and word 3 of every map header reports the count used.
The upgrade image also limits the count by the worst-case beamformer
schedule (ACAM Design Specification, Section 16.4), so no snapshot is late.
CAPTURE_FRAME_START has no limit here. A request outside the window is
refused when the frame would start.

4.4 Commands
------------

A write to COMMAND with a bit set issues that command once. Several bits in
one write issue several commands. Apply and capture frame request leave the
register file one clk_fe cycle after the write, arm one cycle after it and
trigger two cycles after it, so a trigger never arrives ahead of an arm
written with it or before it. An apply that arrives by the end of PDM period
192·m_k + 10 takes effect at map k. An arm or trigger acts on the record of
the input sample that holds the PDM period after the one in which it
reaches the capture source, one cycle (arm) or two cycles (trigger) after
its arrival (ACAM Design Specification, Sections 4.4 and 6.1). STATUS bits
9:8 and CAPTURE_ARM_INDEX show an arm only once its record has been
formed, and at most 15 µs after the arrival of the command (ACAM Design
Specification, Section 6.1), so a read soon after the command may still
show the state before it. A command to a clock domain
that is in reset, or whose crossing has not yet come out of reset, is
dropped. STATUS shows which domains are ready.

Capture frame request (bit 3), SDRAM test start (bit 4) and test frame
request (bit 5) leave the register file one clk_fe cycle after the write
and reach the memory domain through request and acknowledge crossings. The
register file drops each of them while STATUS bit 3 (memory ready) reads 0.
A dropped command has no effect, neither during the reset nor after its
release. A command written once STATUS bit 3 reads 1 is taken as usual.
The host must therefore read STATUS bit 3 as 1 before it writes any of the
three bits after a memory reset or RESET_N. Test start and test frame
request are also refused outside test mode, as given in Section 4.8.

Every capture frame request ends in IRQ_STATUS bit 3 (frame sent) or bit 4
(refused), across every reset. Bit 3 is set only after the video port has
sent the last line of the frame whole. A dropped request sends no frame
and is refused at once. So is a request that arrives while the previous
one still waits to enter its crossing, and one written in the last cycle
in which STATUS bit 3 reads 1. When STATUS bit 3 falls, every request taken earlier
and not yet ended is refused, whether it waits, its frame is in progress or
cut short, or its end is still on its way to the register file. A capture
frame that a host reset abandons is refused, whether the frame reader was
still reading it or the video port was sending it. Each request ends once,
in whatever cycle a reset arrives.

The shipping image and releases 2.0 and 2.1 of the upgrade image hold a
capture frame request written during a memory reset until the release and
then refuse it with IRQ_STATUS bit 4, because the capture is no longer
frozen, and they end a request that a memory or host reset cuts with
neither bit. The shipping image also sets bit 3 once the frame reader has
passed the last word of the frame to the host FIFO, while up to about five
lines are still to be sent, so a frame that a reset then cuts on the port
ends in bit 3. A host that reads STATUS bit 3 as 1 before each request never
writes one during a reset, and the C++ model refuses such a request at
once as release 2.2 does.

4.5 Geometry
------------

The 128 geometry words are held in one block RAM at word index
address − 0x0100 (gx_m at index 2m, gy_m at 2m + 1). The map scheduler reads
the same index through its own port with one cycle of latency. A host write
reaches the RAM five clk_fe cycles after it arrives, or after the copy of a
set if one is running then. A GEOMETRY write that arrives by the end of PDM
period 192·m_k + 10 is therefore in the set of map k and a later one is
not, as for the other shadow registers (ACAM Design Specification, Section
4.4). A read returns the written value at once. A scheduler read of a word
in the cycle that the write reaches the RAM returns the new value. After
rst_reg the RAM is cleared in the first 128 clk_fe cycles. No SPI
frame can complete a data word sooner than 56 SCLK periods after the reset
ends (11.2 µs at 5 MHz), so the clear, which takes 2.56 µs, never meets a
host write.

4.6 Calibration weights
-----------------------

The 256 CAL_WEIGHT words are held in one block RAM as 128 words of weight
index (address − 0x0200) >>> 1, the real part over the imaginary part.
Every CAL_WEIGHT word reads as its reset value, 32768 for a real part and 0
for an imaginary part, from the first clk_fe cycle after rst_reg, because
the clear of Section 4.5 also writes unity into the table and reads return
unity until it ends. A write is taken whole one cycle after its word
completes, once the stored part has been read to decide the calibration
mark. The mark, the copy to the front end and their timing are fixed in
the ACAM Design Specification, Sections 16.1 and 16.3.

4.7 Health registers
--------------------

The health monitor of release 2.1 counts the PDM samples and sums the band
power of every microphone over every map period (ACAM Design Specification,
Sections 17.2 to 17.4). HEALTH_CONTROL and HEALTH_LIMITS hold its fields
below, and every other bit reads 0.

==============  =====  =====  =========================================
Register        Bits   Reset  Content
==============  =====  =====  =========================================
HEALTH_CONTROL  0      0      monitor enable, taken at each map start
HEALTH_CONTROL  1      0      hold, no set is published while it is 1
HEALTH_LIMITS   3:0    1      density shift d
HEALTH_LIMITS   11:8   4      copy shift c
HEALTH_LIMITS   31:16  1,024  run limit U in PDM samples
==============  =====  =====  =========================================

The read set is the set of the last published period. HEALTH_MAP holds the
number k of its map, HEALTH_SUMMARY its summary in the layout of header
word 15 (Section 5.3), and each pair of flag words one flag of every
microphone, microphone m in bit m mod 32 of the word at the pair's address
plus m >>> 5. The figures of microphone m lie at 0x0400 + 8m + f as listed
below.

=====  ==========================  =====================================
f      Figure                      Format
=====  ==========================  =====================================
0      ones count O                bits 19:0
1      transition count R          bits 19:0
2      unpartnered ones count A    bits 19:0
3      longest run L               bits 15:0, saturating at 65,535
4      level E_0, band 0           floating word
5      level E_1, band 1           floating word
6      flags                       bit 0 stuck, 1 density, 2 copy
7      none                        reads 0
=====  ==========================  =====================================

A floating word holds the exponent e in bits 31:27 and the mantissa M in
bits 26:0, and the level is E = M · 2^e, exact while e is 0 and within
2^−26 of the exact sum otherwise. The mean square of band b over the period
is E / P, with P the map period of map k (header word 11), and its level is
10 · log10(E / (P · 2^32)) dBFS.

A set is published in the cycle of a map start, so a read frame without the
hold may take words from two sets. A host that sets the hold, reads and
clears it gets one set, and HEALTH_MAP names it. While no set has been
published since the last front-end reset or RESET_N, HEALTH_SUMMARY bit 7
is 0 and every health register but HEALTH_CONTROL and HEALTH_LIMITS reads
0. The set of map 0 also has HEALTH_MAP at 0, so bit 7 tells it from no
set.

4.8 Self-test registers
-----------------------

TEST_CONTROL holds the test mode of release 2.1 (ACAM Design Specification,
Sections 17.7 to 17.9) in bit 0 and the stride s of the whole-array phases
in bits 10:8. The stride is taken when a test starts. The SDRAM test
results cross from clk_mem as one word, and TEST_STATUS holds its state and
verdict as listed below.

=====  ================================================================
Bits   Content
=====  ================================================================
1:0    state: 0 none, 1 waiting for the memory to go idle, 2 running,
       3 done
3:2    phase running, or the last one begun: 0 data lines, 1 address
       lines, 2 array pattern, 3 array inverse
4      data-line phase failed
5      address-line phase failed
6      array phase failed
7      passed, that is done with bits 4, 5, 6 and 8 at 0
8      aborted by leaving test mode
9      the last SDRAM test start was refused, cleared by the next one
       accepted
10     imaging stopped, the last map start was a test map
11     the last test frame request was refused, cleared by the next one
       accepted
=====  ================================================================

The other result registers are listed below. They read 0 after RESET_N and
during and after a memory reset, and a start command clears them.

==================  ==========  ================================================
Register            Bits        Content
==================  ==========  ================================================
TEST_FAIL_ADDRESS   23:0        word address of the first word that differed
TEST_FAIL_ADDRESS   29:28       its phase
TEST_FAIL_ADDRESS   31          1 when a word has differed
TEST_FAIL_DATA      15:0        expected word of the first failure
TEST_FAIL_DATA      31:16       word read
TEST_DATA_LINES     15:0        bit n set when a word of phase 0 differed on
                                DQ[n]
TEST_ADDRESS_LINES  23:3        bit i set when the burst at word address 2^i
                                read wrong in phase 1
TEST_ERRORS         31:0        words that differed, saturating at 2^32 − 1
==================  ==========  ================================================

Bits 3 to 8 of TEST_ADDRESS_LINES are the column lines A3 to A8, bits 9 to
21 the row lines A0 to A12 and bits 22 and 23 the bank lines BA0 and BA1,
so a pin An for n from 3 to 8 shows in two bits. Every field of one
register comes from one transfer. While a test runs, two registers may come
from two transfers, and once the state is 3 they stay until the next start
command, a memory reset or RESET_N, except bit 11, which follows the test
frame requests.

5. Video Port
=============

5.1 Signals
-----------

VID_PCLK runs continuously at 62.5 MHz, also during every reset. VID_D,
VID_FV and VID_LV leave I/O-cell registers on the rising edge of clk_host,
which is the falling edge of VID_PCLK, and are sampled by the host on the
rising edge of VID_PCLK. With the 0.5 ns clock-to-out and trace mismatch
assumed in the ACAM Pins, Clocks and Resets document, the data are valid
7.5 ns before and 7.5 ns after every rising PCLK edge at the receiver. The
routed design gives every one of these cells 0.100 ns of wiring to its
buffer (Section 2), so 0.28 ns of the 0.5 ns is the difference between the
clock-to-output delays of an output register and an ODDRX1F in the timing
model, and 0.22 ns is left for the traces. One
byte is sent per PCLK cycle. Each 16-bit word is sent low byte first, and
VID_D is 0 whenever VID_LV is low.

5.2 Lines and frames
--------------------

A line is exactly 640 bytes (320 words) with VID_LV high for 640
consecutive PCLK cycles. The port starts a line only when all its words are
in its line buffer, so a line never stalls. A line that ends with the last
word of a frame before word 320 is completed with zero bytes. The timing of
a frame is given below in PCLK cycles, with L the value of VIDEO_LINE_BLANK
and F the value of VIDEO_FRAME_BLANK.

=================================  ==========================================
Interval                           Length
=================================  ==========================================
VID_FV rise to first VID_LV rise   L
VID_LV high                        640
VID_LV low between lines           L, longer when the next line is not yet
                                   buffered
last VID_LV fall to VID_FV fall    L
VID_FV low between frames          F, longer when no frame is waiting
=================================  ==========================================

A change of VIDEO_LINE_BLANK takes effect at the next interval of length L
that starts after it has crossed to clk_host, about 10 PCLK cycles after the
write. A change of VIDEO_FRAME_BLANK also applies to an interval already in
progress. A frame of n lines, with every line buffered in time, takes
640·n + L·(n + 1) cycles from the rise of VID_FV to its fall. The shortest
line pitch is 656 cycles (10.5 µs). A full map frame of 61 lines takes at
least 40,032 cycles (0.64 ms). The longest capture frame of 3,400 lines
takes 2,284,832 cycles (36.6 ms) with the default blanking and 2,393,664
cycles (38.3 ms) with L = 64, the largest legal line blank, so it stays
below one map period at every legal setting.

5.3 Map frames
--------------

A map frame carries one map record (ACAM Design Specification, Section 5.7)
as 61 lines when the grid is full. Its layout is given below. Each 32-bit
word is sent as four bytes, bits 7:0 first.

=======  ============================================================
Line     Content
=======  ============================================================
0        bytes 0 to 63: header words 0 to 15, bytes 64 to 639: 0
1 to n   map words of band 0, then band 1, each in pixel order
         r · cols + c, 160 words per line, the last line padded with 0
=======  ============================================================

The header words are listed below.

====  =================================================================
Word  Content
====  =================================================================
0     0x4D415030 ("MAP0")
1     map number k
2     map start index m_k
3     cols in bits 6:0, rows in 13:8, snapshot count in 22:16, power
      shift in 27:24
4     F_0
5     F_1
6     u0, sign-extended
7     du, sign-extended
8     v0, sign-extended
9     dv, sign-extended
10    delay base D in bits 6:0, snapshot spacing S in bits 15:8
11    map period P
12    saturation count of the map
13    map word exponent s + 4
14    0 in the shipping image; in the upgrade image FOCUS_CURVATURE in
      bits 14:0 and the calibration bit of the map in bit 16
15    0 in the shipping image and release 2.0; in release 2.1 the health
      summary of the period of map k − 1, laid out as below
====  =================================================================

The health summary of release 2.1 is laid out as listed below. It is 0
while the monitor is off, so a release 2.0 host sees word 15 at 0.

=====  ==============================================================
Bits   Content
=====  ==============================================================
6:0    microphones flagged stuck, 0 to 64
7      1 when the word carries a summary
14:8   microphones flagged for density, 0 to 64
15     0
22:16  microphones with the copy flag, 0 to 64
23     0
31:24  bits 7:0 of the number of the map whose period it covers
=====  ==============================================================

The number of map lines is n = ⌈2 · cols · rows / 160⌉.

5.4 Capture frames
------------------

A capture frame answers one capture frame request. It holds one header line
and L lines of five records, L being the limited CAPTURE_FRAME_LINES. Each
record is 64 words of 16 bits, channel 0 first. The header line holds the
header words below in bytes 0 to 63 and zeros after them.

====  =================================================================
Word  Content
====  =================================================================
0     0x43415030 ("CAP0")
1     window offset of the first record
2     line count L
3     valid records V
4     trigger offset, V minus word 5
5     post-trigger count, CAPTURE_POST limited to 1 to 258,047 and latched
      at the trigger record
6     input sample index of the oldest record
7     input sample index of the first record of the frame
8     capture drop count
9–15  0
====  =================================================================

5.5 Frames cut short
--------------------

A frame ends early when the memory domain is reset or its frame source
restarts. The line on the port is then completed, at most one more line
that is already buffered is sent, and VID_FV falls L cycles after the last
VID_LV fall, or as soon as the end reaches the port when the port has
already waited longer for a line. A frame cut short therefore has fewer
lines than its header implies and must be discarded by the host. Words that arrive outside a frame are dropped until
the first word of the next frame. A host reset ends the frame at once, as
given in Section 7.

5.6 Test frames
---------------

In test mode COMMAND bit 5 requests a test frame, which is sent like a full
map frame of 61 lines and follows the timing of Section 5.2. It waits while
a map is waiting, like a capture frame. Its content is given below and
defined bit for bit in the ACAM Design Specification, Section 17.9.

=======  ============================================================
Line     Content
=======  ============================================================
0        header words 0 to 15 in bytes 0 to 63 and zeros after them,
         word 0 0x54535430 ("TST0"), word 1 the count of earlier test
         frames begun since the memory reset, word 2 the line count 60,
         words 3 to 15 zero
1        walking one, byte i = 2^(i mod 8)
2 to 60  PRBS-15 (x^15 + x^14 + 1), bit d of byte i on VID_D[d],
         beginning FF 7F 00 20 00 18 00 0A 80 07 20 02 98 01 AA 80
=======  ============================================================

A receiver compares every byte of lines 1 to 60. A byte that differs in bit
d names VID_D[d], and two lines shorted together show as differences on
both in the PRBS lines.

6. IRQ, TRIGGER and RESET_N
===========================

IRQ is high while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. It follows the registers within two clk_fe cycles and is low
during rst_reg. An event sets its IRQ_STATUS bit one cycle after it reaches
clk_fe, and an event in the same cycle as a write that clears its bit leaves
the bit set.

TRIGGER acts on its rising edge when CONTROL bit 2 is 1. The pin is sampled
in clk_fe through two flops. It must stay high for at least 40 ns and low for
at least 40 ns. The trigger reaches the capture source three to four clk_fe
cycles after the edge and tags the next capture record. An edge during
rst_reg is ignored, and an edge after rst_reg ends is taken.

RESET_N low resets every domain and every register (ACAM Pins, Clocks and
Resets, Section 5). It must be held low for at least 100 ns. The reset
synchronizers assert without a clock, and IRQ and the video outputs come
from registers that rst_reg and rst_host clear asynchronously. IRQ, VID_FV,
VID_LV and VID_D are therefore low, and MISO is high impedance, within the
pad and reset-net delay after RESET_N falls, before any clock edge. They
stay so until rst_reg (IRQ, MISO) and rst_host (video) end, on the third
rising edge of clk_fe and of clk_host after RESET_N rises with both PLLs
locked. VID_PCLK keeps running. IRQ_ENABLE resets to 0, so IRQ stays low
after the reset until the host enables an event.

SOFT_RESET resets to 0, so every domain leaves reset together with the
register file. The PDM clocks start, and the front end and the beamformer
run on the reset values of Section 4.2 with the geometry cleared. Maps made
from that set are sent as usual until the host writes and applies its own.
A host that wants none of them writes SOFT_RESET bit 0 first, loads the
registers and then clears the bit.

7. Resets at the Ports
======================

The effect of each reset at the host ports is given below. What each reset
abandons inside the chain is fixed in the ACAM Design Specification,
Section 10.

===============  ============================================================
Reset            Seen at the ports
===============  ============================================================
RESET_N, lock    all registers return to their reset values, IRQ low, MISO
                 high impedance, VID_FV, VID_LV and VID_D low
SOFT_RESET fe    STATUS bit 1 low until released. SAMPLE_COUNT and
                 ACTIVE_MAP restart from 0. An armed or post-triggering
                 capture returns to idle, with STATUS bits 9:8 and
                 CAPTURE_TRIGGER at 0, and CAPTURE_VALID falls by one when a
                 record is cut in a full ring. Maps that the reset abandons
                 are counted in MAP_DROPPED.
SOFT_RESET bf    STATUS bit 2 low until released. Maps that the reset
                 abandons are counted in MAP_DROPPED.
SOFT_RESET mem   STATUS bits 3 and 5 low, and STATUS bits 9:8, CAPTURE_VALID
                 and CAPTURE_TRIGGER at 0, from the reset on. The frame on
                 the video port ends as in Section 5.5. COMMAND bits 3 to 5
                 are dropped while bit 3 is low, and every open capture
                 frame request is refused with IRQ_STATUS bit 4 when it
                 falls (Section 4.4). A map that finds no free map buffer
                 while the reset holds back the drain is counted in
                 MAP_DROPPED.
SOFT_RESET host  VID_FV, VID_LV and VID_D low at once. The frame is
                 abandoned and not sent again, a capture frame so abandoned
                 is refused with IRQ_STATUS bit 4, and STATUS bit 4 is low
                 until released.
===============  ============================================================

A change that a soft reset causes raises no IRQ event, except bit 2 for
the maps that it drops and bit 4 for the capture frame requests that it
refuses.

After a host reset the port waits VIDEO_FRAME_BLANK cycles with VID_FV low
and then sends the next frame whose first word it receives. A word offered
by the host FIFO in the first clk_host cycle after the reset ends is taken.

In release 2.1 RESET_N also ends test mode, a front-end reset clears the
health read set until the first period after it is published and
TEST_STATUS bit 10 until map 0 starts, and a memory reset abandons an SDRAM
test and returns its results to 0. Test mode stays requested through a
soft reset of any domain. The ACAM Design Specification, Section 17.10,
gives each case.

8. Concurrent Requests
======================

The outcome where two requests meet on one register or resource is given
below.

====================================  ========================================
Case                                  Outcome
====================================  ========================================
Shadow register write or apply        Both are decided by the PDM period in
command against the commit at a map   which the register file takes them. A
start                                 write or apply that lands by the last
                                      clk_fe cycle of PDM period
                                      192·m_k + 10 is in the set of map k,
                                      and one that lands later is left for
                                      the next commit, for every cycle of
                                      arrival and as the model places it
                                      (ACAM Design Specification, Section
                                      4.4). A write that lands between an
                                      apply command and its map start thus
                                      joins that apply only before PDM
                                      period 192·m_k + 11. Every field of one
                                      register comes from one write. A set
                                      is certain to be in effect once
                                      ACTIVE_MAP has advanced twice after
                                      the apply command.
Geometry write during the copy at a   Each word is taken whole and by the
map start                             rule above. A word that lands from
                                      the first cycle of PDM period
                                      192·m_k + 11 on is held until the
                                      copy has ended and is left for the
                                      next commit (Section 4.5).
CAL_WEIGHT or CALIBRATION write       CALIBRATION is taken with the set,
against an apply                      and the weight tables are copied up
                                      to 131 clk_fe cycles after the map
                                      start (ACAM Design Specification,
                                      Section 16.4). The host writes neither
                                      between an apply command and the end
                                      of that copy. Waiting until
                                      ACTIVE_MAP has advanced twice after
                                      the apply command meets this, because
                                      an SPI write frame lands at least
                                      11.2 µs after the read that shows the
                                      second advance. A write
                                      that breaks the rule is taken whole.
                                      CALIBRATION is then either in the set
                                      with its mark, or left out with its
                                      mark kept, so that the next apply is
                                      a history break that takes it. The
                                      copy follows the calibration bit of
                                      the set, and the rings are weighted
                                      exactly when header word 14 says so.
                                      A CAL_WEIGHT word is copied old or
                                      new, and when its mark was not taken
                                      with the set, the next apply is a
                                      history break that copies it again.
Second apply before the first has     The applies merge. The set copied is
taken effect                          the shadow set at the commit.
Trigger against re-arm                Arm is applied first. A trigger after
                                      the arm tags the record of its own
                                      sample, or the record after the arm
                                      record if that is later. A trigger
                                      before any arm, while post-triggering
                                      or while frozen is ignored.
Trigger and arm in one COMMAND write  An arm record followed at once by the
                                      trigger record.
Host read of a map slot against its   A slot being sent is never written.
write                                 A slot is being sent from the start of
                                      its frame until the frame reader has
                                      passed the last word of the frame to
                                      the host FIFO or abandoned the frame.
                                      When every other slot holds an unsent
                                      map, the oldest unsent map is
                                      overwritten and counted as dropped.
Capture offload against the write     A capture frame starts only while the
pointer                               capture is frozen and the requested
                                      lines lie inside the window, otherwise
                                      it is refused (IRQ_STATUS bit 4). An
                                      arm during a capture frame restarts the
                                      ring at once, so records of that frame
                                      not yet read may hold new data. The
                                      host re-arms only after IRQ_STATUS
                                      bit 3.
Capture frame request while a map     Waiting maps are sent first and the
waits                                 request waits. A second request while
                                      one waits is refused.
Soft reset bit against a transfer     The transfer is abandoned by the rule
in progress                           of Section 7 and the ACAM Design
                                      Specification, Section 10. Commands
                                      to the domain are dropped until it is
                                      ready again.
SPI access in the first cycle after   rst_reg: taken if CS_N falls after the
each reset ends                       clk_fe edge one period before the end
                                      of rst_reg, so also in that first
                                      cycle (Section 3.4). fe, bf,
                                      mem, host: registers are always
                                      accessible, and a command is taken
                                      once STATUS shows the domain ready.
====================================  ========================================


9. Calibration Procedure
========================

The host calibrates the array from a capture of a reference source. It
computes one complex weight per microphone and band from the captured
channels, loads the 256 CAL_WEIGHT words, sets CALIBRATION bit 0 and
applies. The capture word is not calibrated (ACAM Design Specification,
Section 16.3), so the capture shows the raw channels whether calibration
is on or off, and a unit can be calibrated again at any time.

9.1 Reference capture
---------------------

The steps below give the reference capture.

1. Read VERSION and go on only if it reads 0x00020000 or a value from
   0x00020200 to 0x0002FFFF.
2. Place a source at a known position s from the array origin, for example
   on the array axis (u = v = 0). It may be near the array, because the
   ideal response below uses its exact distance. The source sends a steady tone at the
   centre f_b = F_b · 130,208.33 / 2^18 Hz of each band that is to be
   calibrated, both tones at once or one band at a time.
3. Set the level so that the capture words of every channel stay below
   8,192 in magnitude (−12 dBFS) and at least 40 dB above the noise.
4. Arm the capture, trigger it and offload at least N = 65,536 consecutive
   records (0.503 s) as capture frames. Word 7 of each frame header gives
   the input sample index of the frame's first record, which places every
   record of the offload on one time axis.

9.2 Weights
-----------

For microphone m at position p_m and band b, the host forms the complex
response of the capture at the band centre with a Hann window h over the
N records d_m[0] to d_m[N − 1]:

``Z_m,b = Σ_{k=0}^{N−1} h[k] · d_m[k] · e^{−j2π f_b k / 130,208.33}``

The ideal array hears the source ``Δ_m = (|s| − |s − p_m|) / c`` earlier
at microphone m than at the origin, which is (x_m · u + y_m · v) / c for a
far-field source in direction (u, v), with c the speed of sound. An odd
microphone is sampled 160 ns after its partner (ACAM Design Specification,
Section 3.1), and the beamformer removes that offset itself, so it is part
of the ideal response:

``A_m,b = g_m · e^{j2π f_b (Δ_m + δ_m)}``,  with δ_m = 160 ns for odd m and
0 for even m. The gain g_m is 1 for a far-field source and
``|s| / |s − p_m|`` for a source at a finite distance, whose level falls as
the inverse of the distance.

The response relative to the ideal array is R_m,b = Z_m,b / A_m,b, and the
array mean is R̄_b, the mean of R_m,b over the microphones in use. The
weight that brings microphone m to the array mean is

``w_m,b = R̄_b / R_m,b``,

so a perfect array gets unity weights and a calibrated array responds to
the reference source with R̄_b at every microphone. A microphone whose
magnitude ``|R_m,b|`` is below a quarter of ``|R̄_b|`` would need a gain
above 4,
which the format cannot hold. It is reported as faulty, left out of the
mean and given the weight 0, and the mean and the other weights are then
formed again without it. The parts are rounded to the register format with
ties away from zero and limited to the 18-bit range:

| ``wr = max(−131,072, min(131,071, round(32,768 · Re w_m,b)))``
| ``wi = max(−131,072, min(131,071, round(32,768 · Im w_m,b)))``

A weight above unity lowers the input level at which its channel
saturates by its gain. Saturations are counted in FE_SATURATION.

9.3 Loading
-----------

The host writes wr of microphone m and band b to 0x0200 + 4m + 2b and wi to
0x0201 + 4m + 2b, for example as one burst of 256 words from 0x0200, then
writes 1 to CALIBRATION and issues an apply. The apply is a history break,
so the first map after it is dropped, and the calibration is in effect once
ACTIVE_MAP has advanced twice after the apply command. Writing 0 to
CALIBRATION and applying turns calibration off and keeps the tables.

The weights hold only for the band centres at which they were measured,
because the mismatch of a microphone changes with frequency (a delay
mismatch turns its phase in proportion to f_b). A host that changes F_0 or
F_1 with calibration on therefore writes the weights measured at the new
centre in the same apply, or writes 0 to CALIBRATION in it. Weights taken at
25 kHz and kept after band 0 moves to 40 kHz leave the worst microphone
12.4° and 0.52 dB from the array mean under the model's assumed mismatch
(model test weights_kept_across_band_change).

10. Configuration Images
========================

The configuration flash holds the shipping image as the golden fallback
and the shipping image or the field upgrade as the primary image at flash
address 0 (ACAM Configuration Flash, Section 4). Once the host has
installed the upgrade in the primary region, a power cycle, a low pulse on
PROGRAMN or the REFRESH command starts it, whichever image runs at the
time, because both images send a refresh back to address 0. When the
primary fails to load (an interrupted or corrupted install), the device
loads the golden shipping image instead, and a later refresh tries the
primary again.

VERSION holds the major release in bits 31:16, the minor release in bits
15:8 and the patch in bits 7:0, so release 2.2 reads 0x00020200. The
shipping image and releases 2.0 and 2.1 predate that rule. Releases 2.0 and
2.1 both read 0x00020000, and the host tells them apart by FEATURES. The
values of every image are listed below.

==========  ==========  ====================  ================================
VERSION     FEATURES    Image                 After an install and a start
==========  ==========  ====================  ================================
0x00010000  0           shipping              the upgrade did not load, the
                                              install is repeated
0x00020000  0           upgrade, release 2.0  release 2.0 runs
0x00020000  0x00000003  upgrade, release 2.1  release 2.1 runs
0x00020200  0x00000003  upgrade, release 2.2  release 2.2 runs
==========  ==========  ====================  ================================

Host software that tests VERSION for exactly 0x00020000, as the steps of
Sections 9.1, 11.1 and 12 did up to release 2.1, stops on release 2.2. It
must take the test given in those steps now, which accepts every release of
the upgrade image from 2.0 on.

The primary and golden copies of the shipping image are the same image and
read the same value.

11. Microphone Health Procedure
===============================

The host of release 2.1 finds failed microphones from the health figures,
warns the user and takes each one out of the beam by zeroing its
calibration weights. The monitor runs beside imaging, and its figures come
before the calibration weight, so a microphone with a zero weight is still
watched and can be restored when it recovers.

11.1 Start and reading
----------------------

The steps below start the monitor and read one set.

1. Read VERSION and FEATURES and go on only if VERSION reads 0x00020000
   or a value from 0x00020200 to 0x0002FFFF and FEATURES has bit 0 set.
2. Write HEALTH_LIMITS if the defaults are not wanted, then write 1 to
   HEALTH_CONTROL. The first period starts at the next map start, so the
   first set is published at the map start after it, within two map
   periods, and sets IRQ_STATUS bit 6.
3. Write 3 to HEALTH_CONTROL (enable and hold), read 0x004A to 0x0051 in
   one burst of eight words and 0x0400 to 0x05FF in one burst of 512 words
   (3.3 ms at 5 MHz), and write 1 to HEALTH_CONTROL. Go on only if
   HEALTH_SUMMARY bit 7 is 1.

11.2 Judgement
--------------

The host judges the microphones over three consecutive sets, those of maps
k, k + 1 and k + 2, read as in Section 11.1 after three publications in a
row. A window is started again when a set is missed, when HEALTH_MAP does
not advance by one, or when an apply changes the bands or the calibration
in between. The rules below are applied to each window. They are those
that the model tests and ``make health-acceptance`` check (ACAM Design
Specification, Sections 17.6 and 17.12).

1. A microphone with its stuck, density or copy flag set in each of the
   three sets has a line fault. A copy flag alone marks a channel whose
   edge no microphone drives. The line may then carry a missing microphone
   or two microphones on one edge, whose driven edge carries the output of
   both, so both microphones of that line are failed. A microphone flagged
   in one or two of the sets is not failed and is left out of rules 2 and
   3 for that window.
2. For each band b, the excess of microphone m in one set is
   ``X = g_m,b · (E_b / P − F_b)``, where F_b is the floor of that
   microphone and band (Section 12) and g_m,b is the gain of the weight
   w_m,b measured for it by Section 9.2, ``g = (wr² + wi²) / 2^30``. The
   measured weight is used even while Section 11.3 holds the microphone at
   0. On a unit that was never calibrated, and for a band whose centre
   differs from the one at which the weights were measured, every g is 1
   and the band is judged as uncalibrated. X̄_b is the mean of the three
   excesses, and M_b is the median of X̄_b over the microphones judged. A
   microphone whose measured weight is 0 was failed by the calibration and
   is left out.
3. When M_b is at least the mean of g_m,b · F_b over those microphones,
   the limits of the table below apply, the silent one only when M_b is
   at least twice that mean. A microphone that falls under any of them in
   either band is failed.
4. When M_b is below that mean, no source stands at the array and band b is
   not judged. The line flags still hold.
5. A unit whose floors were never measured takes every F_b as 0 and judges
   a band only when M_b reaches 2^18 (−42.1 dBFS). It then cannot tell a
   6 dB low microphone from a working one with a source near −60 dBFS
   (ACAM Design Specification, Section 17.6).

The limits on X̄_b are listed below.

===========  ==================  ================  ==================
Verdict      Limit               Calibrated band   Uncalibrated band
===========  ==================  ================  ==================
weak         X̄_b < M_b / 2       given             not given
silent       X̄_b < M_b / 12      given             given
loud         X̄_b > 4 · M_b       given             given
===========  ==================  ================  ==================

The gain of the measured weight takes out the mismatch of the microphone,
and the mean over three sets takes out most of the spread of one set at
−60 dBFS. The silent limit (−10.8 dB) lies between a 6 dB low microphone
and one with no acoustic input. Where M_b is less than twice the mean
floor, the floor noise left in the excess of a microphone with no
acoustic input brings it within 1 dB of a 6 dB low one, so the silent
verdict is not given and such a microphone is judged weak. On an
uncalibrated band the mismatch of a healthy microphone and the 1/r spread
of a near source bring it within 1 dB of a 6 dB low microphone, so the
weak verdict is not given there. A 6 dB low microphone of an uncalibrated
unit is therefore found only after calibration, and one with no acoustic
input only where the silent verdict is given.

A failed microphone is reported with its number m, its line m >>> 1 and
its edge, rising for even m and falling for odd m. The host zeroes its
weights by Section 11.3 on the verdict of one window.

11.3 Zeroing a weight
---------------------

The host takes microphone m out of every map by writing 0 to both parts of
its weights in both bands, the four words 0x0200 + 4m to 0x0203 + 4m, in
one burst. If CALIBRATION bit 0 is 0, the host writes 1 to it. It then
issues an apply. The change of weights marks the calibration, so the apply
is a history break, the first map after it is dropped and the weights are
in effect once ACTIVE_MAP has advanced twice (Section 9.3). On a unit that
was never calibrated the other weights hold their reset value of unity, so
enabling calibration changes nothing else. When the unit is calibrated
again (Section 9.2), the host leaves the failed microphone out of the
array mean and gives it the weight 0 itself. The rule of Section 9.2
leaves out only a microphone below a quarter of the mean, and a 6 dB low
microphone or a channel that copies its partner responds above that.

Each zeroed microphone lowers the beam of a source by a factor of 63/64 and
its map words by 0.14 dB, which the host may take into account in the
levels that it shows. To restore a microphone the host writes its measured
weights back and applies in the same way.

11.4 Requests that meet
-----------------------

The outcome where health requests meet is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hold against a publication
     - A hold that takes effect in the cycle of a map start or earlier
       keeps that publication out. A later hold keeps the new set. Either
       way every word read under the hold comes from one set.
   * - Read without the hold across a publication
     - Each word is whole, but the words of one frame may come from two
       sets. HEALTH_MAP read before and after tells.
   * - HEALTH_LIMITS written during a period
     - The period in progress keeps the limits taken at its start, and the
       next period takes the new ones.
   * - Monitor enabled during a period
     - Counting starts at the next map start. The bit is taken only at map
       starts, so disabling abandons the period in progress unless the bit
       is 1 again at the map start that ends it. The read set stays.
   * - Front-end reset during a read
     - Words fetched after the reset read 0 until the next publication.
   * - CAL_WEIGHT write of a failed microphone
     - The rules of Section 8 for calibration writes apply unchanged.

12. Board Self-Test Procedure
=============================

In production the host shows that the SDRAM, the video port and the
microphone lines of a board are soldered and working, at speed and in about
a second, with the steps below. The unit runs release 2.1 or a later
release of the upgrade image.

1. Read VERSION and FEATURES and go on only if VERSION reads 0x00020000
   or a value from 0x00020200 to 0x0002FFFF and FEATURES has bit 1 set.
2. Write 1 to TEST_CONTROL, or 0x601 for the stride s = 6 of a quick run.
   Imaging stops at the next map start, where TEST_STATUS bit 10 rises, and
   the capture is stopped at once.
3. Microphone lines: write 1 to HEALTH_CONTROL, wait for the second
   publication after the write (IRQ_STATUS bit 6 twice) and read the set as
   in Section 11.1. A board with every microphone fitted and working shows
   no stuck, density or copy flag. A flag of microphone m names line
   m >>> 1 and its rising edge for even m or falling edge for odd m. A line
   with no microphone, an open data trace or an open clock reads stuck at 0
   on both edges. With no acoustic source at the array, the mean of
   E_b / P over the next 16 sets is the floor F_b of each microphone and
   band, which the host keeps with the calibration tables for each band
   centre that it will use, because the quantisation noise in the floor
   rises with frequency. With a reference tone at the array the levels can
   then be judged as in Section 11.2.
4. SDRAM: write COMMAND bit 4 and wait for IRQ_STATUS bit 7, or poll
   TEST_STATUS until bits 1:0 read 3. A refused start (bit 9), or a state
   back at 0 after a memory reset, ends the step without a result and
   raises no IRQ. The test first waits for a map record
   being written and a frame on the port, then runs for 0.687 s at s = 0
   and 16.6 ms at s = 6. Bit 7 set is a pass. Otherwise the failing DQ
   lines are in TEST_DATA_LINES, the failing address lines in
   TEST_ADDRESS_LINES (Section 4.8) and the first failure in
   TEST_FAIL_ADDRESS and TEST_FAIL_DATA. The address lines are named only
   when the data-line phase passed.
5. Video port: write COMMAND bit 5 and compare the test frame received with
   Section 5.6. A difference in bit d names VID_D[d]. A missing frame points
   at VID_FV, VID_LV or VID_PCLK.
6. Write 0 to TEST_CONTROL. Imaging resumes at the next map start that
   samples the bit, and that map is valid and sent unless an apply in test
   mode changed the bands or the calibration. After an SDRAM test the
   SDRAM holds no map and no capture, so the host arms the capture again.

The outcome where self-test requests meet other requests is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SDRAM test start outside test mode or while a test waits or runs
     - Refused, TEST_STATUS bit 9, state unchanged.
   * - SDRAM test start during a capture frame or while a map record is
       written
     - The test waits (state 1) until the frame has left the frame reader
       and the record is written, then drops the maps waiting in slots
       (MAP_DROPPED) and abandons the capture window.
   * - Capture frame request in test mode
     - Served while the window is frozen and no SDRAM test has started,
       refused (IRQ_STATUS bit 4) once one has.
   * - Arm or trigger in test mode
     - Dropped.
   * - Apply in test mode
     - Taken at its map start as usual, so the front end changes bands
       there, and the maps made after test mode use the set.
   * - Map record drained during the SDRAM test
     - Held in the map FIFO and written after the test, then sent as usual.
   * - Test frame request during the SDRAM test
     - Sent, because it reads no SDRAM.
   * - Second test frame request while one waits
     - Refused, TEST_STATUS bit 11.
   * - TEST_CONTROL bit 0 cleared during a waiting or running test
     - The test ends after its burst in progress, state 3 with bit 8 set.
   * - Stride written during a test
     - Taken by the next start only.
   * - Result read while a test runs
     - Every field of one register is from one transfer. Registers read one
       after the other may come from two.
   * - Access in the first cycle after a memory reset ends
     - The registers answer at once. A start or test frame request written
       while STATUS bit 3 is low is dropped. A start written once it is
       high is taken, and the test waits in state 1 until STATUS bit 5
       shows the SDRAM initialised.
