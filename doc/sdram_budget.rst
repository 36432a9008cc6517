==============================================
ACAM Image: SDRAM Interface and Traffic Budget
==============================================

1. Interface
============

The SDRAM is a 256 Mbit SDR device, 16 bits wide, with 4 banks of 8,192
rows of 512 columns, clocked at 100 MHz. Command, address, DQM, write data
and the DQ output enable leave the FPGA from I/O-cell output registers
clocked on the rising edge of clk_mem. SDRAM_CLK is forwarded through an
ODDRX1F clocked by clk_sdram, so the pin rises on the rising edge of
clk_sdram. Read data are taken by the I/O-cell input registers on a rising
edge of clk_mem and enter the memory domain there, so no transfer between
clocks follows the capture.

clk_sdram is the CLKOS2 output of the system PLL. It runs at 100 MHz like
clk_mem (CLKOS) and lags it by 25 fine phase steps of one eighth of the
500 MHz VCO period, 6.25 ns in all (CLKOS2_CPHASE 5 and CLKOS2_FPHASE 1
against CLKOS_CPHASE 2). The lag is the parameter SDRAM_CLOCK_STEPS of
``acam_pll``. Section 2.4 explains the choice. Because the lag is taken from
the VCO, it does not depend on the duty cycle of clk_mem, which the earlier
forwarding from the falling edge of clk_mem did.

The controller places two fabric registers ahead of the I/O cells, so a
command chosen in cycle c reaches the pin at the clk_mem edge c + 2. A read
burst issued that way returns its first word in the input register at edge
c + 2 + CL + 1, where CL is the CAS latency. The controller runs with CL = 2
and burst length 8, programmed in the mode register with sequential order.

Every device figure used below is assumed for a common -7 speed class part
and must be replaced by the data sheet of the fitted device. The figures are
listed in the next table.

=============  ==========  =======  ===================================
Parameter      Assumed     Cycles   Use
=============  ==========  =======  ===================================
tCK            10 ns       1        clk_mem period
tRCD           15 ns       2        ACTIVE to READ or WRITE
tRP            15 ns       2        PRECHARGE to ACTIVE or REFRESH
tRAS           42 ns       5        ACTIVE to PRECHARGE
tRC            63 ns       7        ACTIVE to ACTIVE, one bank
tRRD           14 ns       2        ACTIVE to ACTIVE, two banks
tWR            2 clocks    2        last write word to PRECHARGE
tRFC           66 ns       7        REFRESH to any command
tMRD           2 clocks    2        LOAD MODE to ACTIVE
tREF           64 ms       —        8,192 rows, 7.8125 µs per row
tAC (CL = 2)   6.0 ns max  —        clock to read data valid
tAC (CL = 3)   5.4 ns max  —        clock to read data valid
tOH            2.7 ns min  —        read data hold after clock
tLZ            1.0 ns min  —        clock to read data driven
tHZ            5.4 ns max  —        clock to read data high impedance
tIS            1.5 ns min  —        input setup, command, address, DQ
tIH            0.8 ns min  —        input hold, command, address, DQ
tCH, tCL       2.5 ns min  —        clock high and low time
=============  ==========  =======  ===================================

The data sheet gives tAC as a maximum and tOH as a minimum. A faster part,
or the same part at a faster corner, drives each word sooner after its clock
edge and holds it no shorter, which only widens the read window. Every check
below therefore takes the maximum tAC with the minimum tOH.

The FPGA figures are listed in the next table for LVCMOS33 pins of the
LFE5U-85F at speed grade 8. The maxima are the cell delays of the grade 8
timing model that nextpnr-ecp5 uses. Neither that model nor the family data
sheet gives a fast-corner delay, so every minimum is assumed at half of its
maximum. The skew between the two clock nets is assumed, because nextpnr
models the global clock network as ideal. The I/O-cell wiring is taken from
the routed design (Section 2.6). The traces are taken as at most 75 mm long.

=======================================  ======  ======  ====================
Figure                                   Min     Max     Source
=======================================  ======  ======  ====================
ODDRX1F clock to output                  0.37    0.74    timing model
Output register clock to output          0.51    1.02    timing model
Tristate register clock to output        0.38    0.76    timing model
I/O-cell wiring, output register to      0.05    0.10    routed design
buffer
I/O-cell wiring, tristate register to    0.02    0.05    routed design
buffer
Output buffer, pad driven                1.10    2.19    timing model
Output buffer, pad enabled or released   1.27    2.54    timing model
Input buffer                             0.49    0.97    timing model
I/O-cell wiring, buffer to register      0.02    0.05    routed design
Input register setup                     —       0.32    timing model
Input register hold                      —       0.26    timing model
clk_sdram against clk_mem at the cells   −0.30   +0.30   assumed
Board trace, every signal                0.20    0.50    assumed
=======================================  ======  ======  ====================

All figures are in ns. The skew term includes the static phase error
between the two PLL outputs and their jitter.

2. Timing Budget
================

2.1 Paths
---------

The cell figures add up to the paths in the next table. The read return is
the SDRAM_CLK output path and its trace plus the DQ trace and input path,
that is the delay from a clk_sdram edge at the I/O cell to the return of
the data driven on that edge, less the SDRAM access time. Its minimum sets
the hold of the read capture and its maximum the setup.

===================================================  =====  =====
Path                                                 Min    Max
===================================================  =====  =====
Clock out, clk_sdram to SDRAM_CLK pad                1.52   3.03
Command out, clk_mem to pad (address, DQM, DQ)       1.66   3.31
Enable out, clk_mem to DQ pad driven or released     1.67   3.35
DQ in, pad to input register                         0.51   1.02
Read return, clock out and DQ in with both traces    2.43   5.05
===================================================  =====  =====

All figures are in ns. Each minimum is half of its maximum, rounded.

2.2 Command, address and write data
-----------------------------------

A command launched at the clk_mem edge t = 0 is valid at the device from
3.31 + 0.50 = 3.81 ns until the next command arrives, 10 + 1.66 + 0.20 =
11.86 ns. The forwarded clock edge that samples it arrives 6.25 ns later
plus the clock path and the skew, between 7.67 ns and 10.08 ns. Write data
share the output path of the command. The margins are given in the next
table.

======================  =====================================  =========
Check                   Arithmetic                             Margin
======================  =====================================  =========
Setup at the device     7.67 − 3.81 − tIS 1.5                  2.36 ns
Hold at the device      11.86 − 10.08 − tIH 0.8                0.98 ns
First write word        7.67 − (3.35 + 0.50) − tIS 1.5         2.32 ns
======================  =====================================  =========

The first word of a write burst leaves with its output enable, whose path
is the slowest. Every margin takes each spread at its worst independently.
The clock and the command leave from cells of one bank with the same output
standard, so their real spread is smaller.

2.3 Read capture
----------------

The device samples a READ command at T0, between 6.25 + 1.52 + 0.20 =
7.97 ns and 6.25 + 3.03 + 0.50 = 9.78 ns after the edge that launched it.
Word i of the burst is valid at the input register from T0 + (CL − 1 + i) ·
tCK + tAC plus the DQ trace and input path until T0 + (CL + i) · tCK + tOH
plus the same, and the register samples it on the clk_mem edge (CL + 1 + i)
· tCK after the launch. With the read return R, word 0 is valid from 6.25 +
R + (CL − 1) · tCK + tAC until 6.25 + R + CL · tCK + tOH. The next table
gives the window for word 0 at each CAS latency. Setup subtracts the skew
and the register setup from the capture edge, and hold subtracts the skew
and the register hold from the end of the window.

=====  ==================  ===================  =======  =======  =======
CL     Valid from          Valid until          Capture  Setup    Hold
=====  ==================  ===================  =======  =======  =======
2      6.25 + 5.05 + 10    6.25 + 2.43 + 20     30 ns    2.08 ns  0.82 ns
       + 6.0 = 27.30 ns    + 2.7 = 31.38 ns
3      6.25 + 5.05 + 20    6.25 + 2.43 + 30     40 ns    2.68 ns  0.82 ns
       + 5.4 = 36.70 ns    + 2.7 = 41.38 ns
=====  ==================  ===================  =======  =======  =======

The capture therefore holds for a read return from 30 + 0.30 + 0.26 − 6.25
− 20 − 2.7 = 1.61 ns to 30 − 0.30 − 0.32 − 6.25 − 10 − 6.0 = 7.13 ns at
CL = 2, against the assumed range of 2.43 ns to 5.05 ns. The hold margin is
set by tOH and the minimum read return and does not change with the CAS
latency, so CL = 3 buys setup margin only, at the cost of one cycle of read
latency and one of read-to-write turnaround. The controller therefore runs
with CL = 2 (CAS_LATENCY parameter).

2.4 SDRAM clock phase
---------------------

The lag of clk_sdram moves the command window at the device and the read
window at the input registers against each other. A later SDRAM_CLK gives
the command more setup and less hold, and the read data more hold and less
setup. The smallest of the four margins is largest at 25 steps, where the
command hold and the read hold are nearly equal, as the next table shows.

=====  =======  =============  ============  ==========  =========  =======
Steps  Lag      Command setup  Command hold  Read setup  Read hold  Least
=====  =======  =============  ============  ==========  =========  =======
23     5.75 ns  1.86           1.48          2.58        0.32       0.32
24     6.00 ns  2.11           1.23          2.33        0.57       0.57
25     6.25 ns  2.36           0.98          2.08        0.82       0.82
26     6.50 ns  2.61           0.73          1.83        1.07       0.73
27     6.75 ns  2.86           0.48          1.58        1.32       0.48
=====  =======  =============  ============  ==========  =========  =======

All margins are in ns, at CL = 2. Forwarding SDRAM_CLK from the falling edge
of clk_mem, as the image did before clk_sdram was added, puts the lag at
5.0 ns plus or minus the duty-cycle error of clk_mem (50 % ± 5 %, assumed).
With the figures above that gives a command setup of 0.61 ns and a read hold
of −0.93 ns, so the capture failed for a read return below 3.36 ns. The
earlier budget had assumed the clock output at 3.0 to 4.5 ns and reached
1.4 ns of setup and 1.3 ns of hold, because its minimum was only a third
below its maximum. The phase has to be set again from the routed figures
and the data sheets of the fitted parts (Section 2.6). A step of 250 ps
moves the command hold and the read hold by 0.25 ns in opposite directions.

SDRAM_CLK is high for the high time of clk_sdram, at least 4.5 ns with a
duty cycle of 45 % or more, against tCH and tCL of 2.5 ns.

2.5 Bus turnaround
------------------

The device releases DQ tHZ after the clock edge of the last word of a read
burst. With the clock path at its slowest, that is 9.78 + 90 + 5.4 =
105.18 ns after the READ leaves its output register at CL = 2, or 105.68 ns
at the FPGA pad. A WRITE chosen 11 clocks after the READ leaves at 110 ns and
drives the pad from 111.67 ns at the earliest. The controller therefore
keeps READ to WRITE at BL + CL + 1 = 11 clocks. WRITE to READ needs only
the burst length. A READ 8 clocks after the WRITE leaves at 80 ns, when the
DQ output enable also drops, so the FPGA releases the pad by 83.35 ns. The
device samples that READ at 87.97 ns at the earliest and drives DQ no
sooner than tLZ after the following edge, at 98.97 ns.

2.6 Figures from the routed design
----------------------------------

The routed figures of the interface come from the routed run of commit
a71e957, seed 4 (runs/pnr-seeds-a71e957). ``make io-check`` lists them with
``scripts/check_io.py``, which fails if any register of Section 1 is not in
the I/O cell of its own pad or if the PLL placement or phase differs. They
are given in the next table beside the figure that the budget uses.

==========================================  ====================  ============
Routed figure                               Routed run            Budget
==========================================  ====================  ============
Registers in the I/O cell of their own pad  39 of 39 IOLOGIC      all 39
Wiring, output register or ODDRX1F to       0.100 ns              0.10 ns
buffer
Wiring, tristate register to buffer         0.050 ns              0.05 ns
Wiring, buffer to input register            0.050 ns              0.05 ns
Fabric nets into the output and tristate    0.681 to 2.684 ns     clk_mem
registers                                                         paths
Fabric nets from the input registers        0.732 to 2.210 ns     clk_mem
                                                                  paths
Clock of the ODDRX1F                        clk_sdram, CLKOS2     clk_sdram
Clock of the other 38 I/O cells             clk_mem, CLKOS        clk_mem
System PLL site                             EHXPLL_UL             EHXPLL_UL
CLK25 to CLKI of the system PLL             0.250 ns              dedicated
                                                                  input
clk_sdram lag behind clk_mem                25 steps, 6.25 ns     25 steps
==========================================  ====================  ============

The 39 cells are the ODDRX1F, the 22 command, address, CKE and DQM
registers and the 16 DQ cells, each holding the output, enable and input
register of its bit. The tristate wiring is 0.05 ns shorter than the 0.10 ns
taken from the earlier routed run of the SDRAM I/O alone, so the enable path
of Section 2.1 is 3.35 ns and not 3.40 ns. The first write word gains
0.05 ns of setup (Section 2.2) and the FPGA releases DQ 0.05 ns sooner
(Section 2.5). Every other path of Section 2.1 is unchanged, so the read
window, the command margins and the phase choice of Section 2.4 stand. The
fabric nets run between registers of clk_mem and are part of the clk_mem
timing of the routed run. The clock skew cannot be taken from the routed
design, because nextpnr gives the global clock nets no delay, so it stays
assumed. If the routed or data sheet figures move the read hold and the
command hold apart, SDRAM_CLOCK_STEPS is set again with the table of
Section 2.4.

2.7 Simulation
--------------

The SDRAM model of the top-level testbench adds the read return to its
output times, because the cell models have no delay, and narrows the read
window by the register setup and hold with the skew, 0.62 ns before and
0.56 ns after. An ideal input register in the simulation then fails where
the budget does. The read return is 3.7 ns by default. A case sets it with
TB_SDRAM_CLOCK_DELAY_NS, and TB_SDRAM_READ_RETURN_NS in the environment
overrides both. ``make tb-sdram-sweep`` runs tb_basic at the points of the
next table and fails if a point inside the limits fails or a point outside
them passes.

==============  =================================  ========
Read return     Point                              Result
==============  =================================  ========
1.55 ns         0.06 ns below the lower limit      fails
1.67 ns         0.06 ns above the lower limit      passes
2.43 ns         assumed minimum                    passes
3.70 ns         default                            passes
5.05 ns         assumed maximum                    passes
7.07 ns         0.06 ns below the upper limit      passes
7.19 ns         0.06 ns above the upper limit      fails
==============  =================================  ========

Both failing points fail on the map frames read back from the SDRAM. The
sweep also checks that ``rtl/clk/acam_pll.sv`` and ``tb/sim/acam_pll.sv``
carry the 25 steps that its points were derived for.

3. Controller Timing
====================

The controller issues one command per cycle from one request in service.
Rows are left open after a burst, each bank keeps its own row, and the
ACTIVE for the next request can be issued during the data phase of the
previous one when it targets another bank. A request is taken in one cycle
and its grant reaches the client in the next. The engine holds a taken
request for at least three cycles, so the client drops it before the next
take, and a simulation assertion checks that no take meets a grant still on
its way. The cycle counts of the next table are enforced by per-bank and bus
timers, each a thermometer code whose lowest bit is the busy flag.

=====================================  ============  ======================
Constraint                             Cycles        Source
=====================================  ============  ======================
ACTIVE to column command               2             tRCD
ACTIVE to PRECHARGE                    5             tRAS
ACTIVE to ACTIVE, one bank             7             tRC
ACTIVE to ACTIVE, two banks            2             tRRD
PRECHARGE to ACTIVE or REFRESH         2             tRP
REFRESH to any ACTIVE                  7             tRFC
Column command to column command       8             burst length
READ to WRITE                          11            Section 2.3
READ to PRECHARGE                      8             no burst truncation
WRITE to PRECHARGE                     9             burst length and tWR
=====================================  ============  ======================

After reset the controller waits 20,000 cycles (200 µs) with both byte lanes
masked and CKE low until the last 128 cycles of the wait, precharges all
banks, issues eight refreshes and loads the mode register. A refresh falls due every 768 cycles (7.68 µs), so
8,192 refreshes take 62.9 ms of the 64 ms allowed. A due refresh blocks new
commands, precharges all open banks once their timers allow and then
refreshes. Up to three due refreshes are kept.

4. Traffic Budget
=================

4.1 Demand
----------

The streams and their rates are listed in the next table. The capture
offload is a capture frame sent at the full video rate, 640 data bytes of
every 672 PCLK cycles at 62.5 MHz. Map frames share the video port with
capture frames, so at the peak the map read is part of the offload rate.

A map is not written at its average rate. The drain offers a map word every
five clk_bf cycles (Design Specification, Section 5.7), four words every 16
cycles, which is 100 MB/s. The map writer collects four 32-bit words and
writes them as one burst of eight. Alone on the bus a burst takes it 15
cycles, four to take the words and eleven from its request to the last
data cycle (Section 3), and refresh and row changes raise that to at most
15.5 cycles on average. The writer therefore keeps pace with the drain and
writes a burst every 16 cycles, and a record of 2,404 bursts takes about
38,400 cycles (0.38 ms) of each 40 ms map period. When other streams hold
the writer back, the map FIFO holds back the drain.

======================  ==========  ==========  ============================
Stream                  Rate        Peak        Derivation
======================  ==========  ==========  ============================
Capture write           16.67 MB/s  16.67 MB/s  64 × 2 B × 130,208 Hz
Capture offload read    59.52 MB/s  59.52 MB/s  62.5 MB/s × 640 / 672
Map write               0.96 MB/s   100 MB/s    19,232 words per 40 ms,
                                                16 B per 16 cycles at peak
Map read                0.96 MB/s   0           as written, shares the port
Total                   78.11 MB/s  176.2 MB/s  39.1 % and 88.1 % of 200 MB/s
======================  ==========  ==========  ============================

The peak is above the 138 MB/s that the bus delivers at the efficiency of
Section 4.2. It lasts only while a record is written, and a map writer that
is held back only holds back the drain, so the budget holds as long as the
map writer gives way to the capture writer and the frame reader, which
cannot wait. Section 4.3 sets the order that does this.

4.2 Capacity
------------

The bus carries 200 MB/s at 100 MHz. Refresh takes at most a PRECHARGE,
tRP, the REFRESH and tRFC, 11 cycles, plus up to three rows reopened at 3
cycles each, so 20 of 768 cycles (2.6 %). A burst to an open row costs its
8 data cycles. A burst after a row change in its bank adds the PRECHARGE,
tRP, the ACTIVE and tRCD, up to 6 cycles, and a write after a read adds 3
cycles of turnaround.

The traffic test of the memory domain runs a capture frame of 400 lines at
the video rate together with map records at eight times their real rate,
and re-arms the capture under the frame, so capture records are written at
the full rate at the same time, with refresh. Its results on commit
de426bd are given in the next table.

=====================================  ===================
Figure                                 Result
=====================================  ===================
Measured window                        445,637 cycles
Data cycles                            41.2 %
Cycles with work outstanding           266,204
Efficiency with work outstanding       69.0 %
Capture write                          15.91 MB/s
Map write                              7.69 MB/s
Frame read                             58.89 MB/s
Capture FIFO level, highest            13 of 1,024 words
Map FIFO level, highest                1 of 512 words
Video port waits inside a frame        0 cycles
Capture records dropped                0
Refresh interval, mean and longest     767.9 and 776 cycles
=====================================  ===================

At 69.0 % efficiency the bus delivers about 138 MB/s, 1.8 times the rate
column of Section 4.1. The capture writer, which has the highest priority,
never held more than 13 words in its FIFO, so the 1,024-word FIFO (16
records, 123 µs) keeps a reserve of about eighty times its use. A run with
CL = 3, made while the map writer was still served ahead of the frame
reader, gave the same stream rates and efficiency.

4.3 Arbitration
---------------

Requests are single bursts of eight words. The capture writer has the
highest priority, then the frame reader, then the map writer. A client that
is passed over four times in a row (STARVE_LIMIT) takes the next grant, and
of two such clients the one of higher priority goes first, so no client
waits longer than five bursts of the others and one refresh.
The frame reader requests a burst only while the host FIFO has room for it
and for one more burst beyond every word already granted, so the host FIFO
never overflows.

The order follows from which streams can wait. The video port must not
wait for data inside a frame, and the 1,024-word host FIFO covers only
34 µs of video. The map writer can wait, because a full map FIFO holds back
the drain, and a map is lost only when the drain is held off for a whole
map period. Even with the other two clients requesting without a break,
each map burst waits at most five bursts of the others and one refresh, and
a burst takes at most 17 cycles (Section 4.2). A burst of the map writer
then takes at most 5 × 17 + 20 + 17 = 122 cycles, so a record is written
within 2,404 × 122 cycles (2.9 ms), well inside the 40 ms map period. The
shipping image serves the map writer ahead of the frame reader and keeps
that order.

The traffic test also runs with every record drained at the peak, one word
every five clk_bf cycles and a record every 4.92 ms, and ends 2 ms after
the 400-line capture frame, which a drain meets (case sdram-peak of
``make unit-mem``). The next table gives its results with the map writer
ahead of the frame reader (commit a5e1485) and with the order above
(commit de426bd).

=====================================  ===================  ===================
Figure                                 Map writer first     Frame reader first
=====================================  ===================  ===================
Video port waits inside a frame        691 clk_host cycles  0
Map write of a record under the frame  60,764 cycles        60,704 cycles
Map write rate under the frame         63.30 MB/s           63.36 MB/s
Efficiency with work outstanding       70.0 %               70.6 %
Capture FIFO level, highest            15 of 1,024 words    16 of 1,024 words
Capture records dropped                0                    0
=====================================  ===================  ===================

The record under the frame is written in 0.61 ms. The test fails a record
that takes longer than a map period or that is not written as 2,404 bursts.

5. Memory Map and Depth
=======================

The word address is bank in bits 23:22, row in bits 21:9 and column in bits
8:0. The map area holds eight slots of 32,768 words from word 0, and the
capture ring holds 258,048 records of 64 words from word 0x040000, so both
fill the 16,777,216 words of the device exactly. A record lies in one row,
and a row holds eight records. The ring holds 258,048 / 130,208.33 = 1.98 s
of capture, against the 1.5 s required.
