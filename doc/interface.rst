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
is driven low.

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
passed both. Each MISO bit is put out as soon as the rising edge that took
the previous bit has been acted on, so the path from SCLK through the
synchronizers to MISO has a whole SCLK period and not only the low time.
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
t_SU        MOSI setup to SCLK rise                           5 ns    —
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
T plus the window plus the input skew, 30 ns, for t_HIGH and t_LOW. MOSI is
sampled up to T plus the window after the rising edge, so its hold time is
21 ns plus the skew, given as 30 ns. A mode-0 host changes MOSI on the
falling edge, so t_HD equals t_HIGH and is met. t_LEAD, t_LAG and t_CSH
keep the order of CS_N and SCLK edges through the synchronizers and let
the slave see CS_N high at least once. At 5 MHz any duty cycle from 15 % to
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
register unchanged.

======  ===================  ====  ==========  ================================
Addr    Name                 Type  Reset       Content
======  ===================  ====  ==========  ================================
0x0000  ID                   RO    0x4143414D  "ACAM"
0x0001  VERSION              RO    0x00020000  upgrade image (the shipping
                                               image reads 0x00010000)
0x0002  STATUS               RO    —           bit 0 PLLs locked, 1 front end
                                               ready, 2 beamformer ready, 3
                                               memory ready, 4 host ready, 5
                                               SDRAM initialised, 9:8 capture
                                               state (0 idle, 1 armed, 2
                                               post-trigger, 3 frozen)
0x0003  SOFT_RESET           RW    0           bit 0 fe, 1 bf, 2 mem, 3 host,
                                               domain held in reset while 1
0x0004  IRQ_STATUS           W1C   0           bit 0 map ready, 1 capture
                                               frozen, 2 map dropped, 3
                                               capture frame sent, 4 capture
                                               request refused, 5 saturation
0x0005  IRQ_ENABLE           RW    0           bits as IRQ_STATUS
0x0006  CONTROL              RW    0x3         bit 0 imaging enable, 1 map
                                               frames enable, 2 TRIGGER pin
                                               enable
0x0007  COMMAND              WO    —           bit 0 apply, 1 arm capture, 2
                                               trigger, 3 capture frame
                                               request
0x0008  PDM_PHASE            RW    0x00000E06  bits 3:0 rise phase, 11:8 fall
                                               phase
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
0x0100  GEOMETRY             SH    0           gx_m at 0x0100 + 2m, gy_m at
                                               0x0101 + 2m, m = 0 to 63
0x0200  CAL_WEIGHT           SH    unity       wr of microphone m, band b at
                                               0x0200 + 4m + 2b, wi at
                                               0x0201 + 4m + 2b, reset 32768
                                               and 0
======  ===================  ====  ==========  ================================

VERSION tells the upgrade image from the shipping image, which the device
runs as its golden fallback after a failed install. The shipping image has
no FOCUS_CURVATURE, CALIBRATION or CAL_WEIGHT registers, so it reads them as
0 and ignores writes to them. Their arithmetic and apply rules are given in
the ACAM Design Specification, Sections 16.1 to 16.3.

The RO counters and STATUS reflect their sources in other clock domains
through the crossings of the top level, a few cycles late. Counters wrap at
2^32.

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
192·m_k + 10 takes effect at map k, and an arm or trigger acts on the record
of the input sample that holds the PDM period after its arrival (ACAM Design
Specification, Sections 4.4 and 6.1). A
command to a clock domain that is in reset, or whose crossing has not yet
come out of reset, is dropped. STATUS shows which domains are ready.

4.5 Geometry
------------

The 128 geometry words are held in one block RAM at word index
address − 0x0100 (gx_m at index 2m, gy_m at 2m + 1). The map scheduler reads
the same index through its own port with one cycle of latency. A scheduler
read of a word in the cycle that the host writes it returns the new value.
After rst_reg the RAM is cleared in the first 128 clk_fe cycles. No SPI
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
15    0
====  =================================================================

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
4     trigger offset V − CAPTURE_POST
5     CAPTURE_POST
6     input sample index of the oldest record
7     input sample index of the first record of the frame
8     capture drop count
9–15  0
====  =================================================================

5.5 Frames cut short
--------------------

A frame ends early when the memory domain is reset or its frame source
restarts. The line on the port is then completed, at most one more line
that is already buffered is sent, and VID_FV falls L cycles later. A frame
cut short therefore has fewer lines than its header implies and must be
discarded by the host. Words that arrive outside a frame are dropped until
the first word of the next frame. A host reset ends the frame at once, as
given in Section 7.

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
SOFT_RESET fe    registers kept, STATUS bit 1 low until released
SOFT_RESET bf    registers kept, STATUS bit 2 low until released
SOFT_RESET mem   registers kept, STATUS bits 3 and 5 low, the frame on the
                 video port ends as in Section 5.5
SOFT_RESET host  VID_FV, VID_LV and VID_D low at once, the frame is abandoned
                 and not sent again, STATUS bit 4 low until released
===============  ============================================================

After a host reset the port waits VIDEO_FRAME_BLANK cycles with VID_FV low
and then sends the next frame whose first word it receives. A word offered
by the host FIFO in the first clk_host cycle after the reset ends is taken.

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
Geometry write during the copy at a   Each word is taken whole. A word that
map start                             lands from the first cycle of PDM
                                      period 192·m_k + 11 up to its own copy
                                      cycle still joins the set of map k, so
                                      the host writes the geometry again
                                      only after ACTIVE_MAP has advanced
                                      twice after the apply command.
CAL_WEIGHT or CALIBRATION write       CALIBRATION is taken with the set,
against an apply                      and the weight tables are copied up
                                      to 131 clk_fe cycles after the map
                                      start (ACAM Design Specification,
                                      Section 16.4). The host writes neither
                                      between an apply command and the end
                                      of that copy. The geometry rule above
                                      meets this, because an SPI write
                                      frame lands at least 11.2 µs after
                                      the read that shows the second
                                      advance of ACTIVE_MAP. A write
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
write                                 When every other slot holds an unsent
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

1. Read VERSION and go on only if it reads 0x00020000.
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

The host tells the images apart by VERSION, as listed below.

==========  =================  ==============================================
VERSION     Image              After an install and a start
==========  =================  ==============================================
0x00010000  shipping           the upgrade did not load, the install is
                               repeated
0x00020000  upgrade            the upgrade runs
==========  =================  ==============================================

The primary and golden copies of the shipping image are the same image and
read the same value.
