================================================
ACAM Ultrasonic Leak Camera: Top-Level Testbench
================================================

1. Design
=========

The top-level testbench runs the device top level ``acam_top`` in Verilator
against four C++ models of the parts around it: a microphone array on the
PDM lines, an SDR SDRAM, an SPI host and a video receiver. A harness loads a
test case, programs the registers over SPI, drives the PDM stream and
compares every map and capture frame at the video port with the bit-exact
model. Every check that fails is counted and any count fails the run.

The design is built from every ``.sv`` file under ``rtl/`` except the
silicon PLL, with the simulation PLL of ``tb/sim/`` and the I/O primitive
models of ``tb/prims/``. The file list is generated at each build, so new
RTL files need no change to the testbench. Verilator runs with
``--timing``, so the simulation PLL makes its clocks with delays, and with
``--pins-inout-enables``, so the harness sees the output enable of every
SDRAM_DQ pin.

The harness advances time in femtoseconds from one event to the next. An
event is either a time slot of the design (a clock edge) or a time that a
C++ agent asked for (a data-valid delay, an SPI bit). At each step the agents
that are due drive their pins, the design is evaluated, and every agent then
looks at the pins. Agents detect edges themselves and take the data values
from before the edge, as a real receiver registers them.

2. Clocks and Resets
====================

The simulation PLL replaces ``rtl/clk/acam_pll.sv`` with the same ports and
makes the same five clocks. It asks the harness for each half period and
start offset through DPI, on every edge, so a frequency can move during a
run. One lock output, which stands for the lock of both PLLs, follows the
harness on each CLK25 edge. The clock plan of a run is printed at its start.
The settings are listed below.

=========  ==========  ===============================  =======================
Clock      Nominal     Normal cases                     Drift case
=========  ==========  ===============================  =======================
clk_bf     125 MHz     nominal, edges aligned at 0      offset 10 to 100 ppm of
clk_mem    100 MHz                                      random sign, phase
clk_host   62.5 MHz                                     random in one period
clk_fe     50 MHz
clk_sdram  100 MHz     clk_mem delayed by 6.25 ns       clk_mem delayed by
                                                        6.25 ns
CLK25      25 MHz      nominal                          nominal
=========  ==========  ===============================  =======================

clk_sdram takes the half period of clk_mem at every edge and starts
SDRAM_CLOCK_STEPS × 250 ps after it, the phase step of the silicon PLL at
its nominal VCO period. The parameter has the same default (25) in both PLL
files, and ``make tb-sdram-sweep`` fails when either file carries another
value.

The drift case runs once for every seed listed in
``tests/cases/tb_drift/seeds.txt``, and each run prints its seed.
``make tb-drift-fresh`` makes ``TB_FRESH_RUNS`` further runs (4 by default)
with seeds drawn from ``/dev/urandom`` and prints each seed with its result.
A seed that fails in any run is added to ``seeds.txt`` and is never removed,
so CI repeats every drift failure that has been seen. ``make tb-short
TB_SEED=n`` runs every case, the drift case included, with seed n alone.

Each run starts with RESET_N low, PLL lock at 1 µs and RESET_N high at 2 µs.
The harness reads ID and VERSION, sets the front-end soft reset, writes the
registers of the case and the 128 geometry words in one auto-increment frame,
reads them back, and releases the front-end reset. The first PDM clock edge
after that release is period 0 of the model. An apply command follows,
which only re-applies the case values.

3. Agents
=========

3.1 Microphone-array emulator
-----------------------------

The emulator drives PDM_DATA from ``pdm.bin``. Channel m is on line m >> 1,
the even channel is the rising-edge microphone and the odd one the
falling-edge microphone, and line L is clocked by PDM_CLK[L >> 2]. Its
timing is given below, taken from the worst case of the PDM capture budget
of ACAM Pins, Clocks and Resets, Section 7.

=============================  =======  ======================================
Parameter                      Default  Meaning
=============================  =======  ======================================
``tb_mic_valid_ns``            80       data valid after the own clock edge
``tb_mic_hold_ns``             3        release after the partner's edge
PDM clock skew limit           0.5 ns   all eight clocks, same period index
Restart gap                    640 ns   more than two PDM periods without an
                                        edge
=============================  =======  ======================================

Between the release of one microphone and the data of the other the line is
high impedance. The emulator drives a new random level there, so a sample
taken in that gap gives wrong bits. A gap of more than two periods on the
PDM clocks is a front-end reset. The next rising edge is period 0 of the
front end, and the emulator continues with the ``pdm.bin`` word of the
period at which the case released the reset, which is also the word the
model gives to front-end period 0.

3.2 SPI master
--------------

The master works in mode 0 at 5 MHz by default (``tb_spi_hz``). A write
frame is the command 0x02, a 16-bit word address and 32-bit data words, MSB
first. A read frame is 0x03, the address and as many 32-bit words as are
read. MISO is taken as it stood 22 ns before each rising SCLK edge, the
assumed MISO pad and board delay plus the host setup time, from a record of
its changes. The address increments after each word while CS_N stays low.
``tb_spi_read_gap`` adds dummy bits between the address and the read data;
it is 0 by default. Chip select is high for one half period between frames.
Two environment variables set the timing of a run without a case setting:
``TB_SPI_MISO_DELAY_NS`` the MISO delay (22 ns by default) and
``TB_SPI_HIGH_NS`` the SCLK high time (half the period by default, the low
time making up the rest).

3.3 SDRAM model
---------------

The model is a 256-Mbit x16 SDR SDRAM of 4 banks, 8,192 rows and 512 columns
that stores written words sparsely. It decodes commands on the rising edge
of SDRAM_CLK at the pin, honours CKE as clock suspend or power down, and
returns read data after the programmed CAS latency. The cell models have no
delay, so the model adds the read return R (the SDRAM_CLK output path and
the DQ return path) to its read data, and narrows the window by the setup
and hold of the DQ input registers with the clock skew. Read data for an
edge are driven from R + tAC + setup after the previous edge until
R + tOH − hold after their own edge, and the bus holds a random value in
between. An
ideal input register in the simulation then fails where the real one would.
The figures below are assumed for a common -7 speed class part at 100 MHz
and are not taken from a named data sheet.

=================  ==============  ============================================
Check              Limit           Applies to
=================  ==============  ============================================
tCK                7.5 ns          every rising edge
tRCD               15 ns           ACTIVE to READ or WRITE
tRP                15 ns           PRECHARGE to ACTIVE, REFRESH, MODE
tRC                60 ns           ACTIVE to ACTIVE, same bank
tRAS               37 ns           ACTIVE to PRECHARGE, at most 120 µs
tRRD               14 ns           ACTIVE to ACTIVE, other bank
tWR                14 ns           last write data to PRECHARGE
tRFC               66 ns           REFRESH to any command
tMRD               2 clocks        MODE to any command
tAC                6.0, 5.4 ns     read data valid, CAS latency 2 and 3
tOH                2.7 ns          read data hold
Read return R      3.7 ns          read data window
                                   (``tb_sdram_clock_delay_ns``)
Setup, hold        0.62, 0.56 ns   DQ input register with the clock skew
Refresh            7.8125 µs       average, at most 8 refreshes owed
Initialisation     100 µs          then PRECHARGE ALL, two REFRESH, MODE, in
                                   this order
=================  ==============  ============================================

A case sets R with ``tb_sdram_clock_delay_ns``, and
``TB_SDRAM_READ_RETURN_NS`` in the environment overrides both the default
and the case. The model prints the figures in use at the start of a run.

A memory reset holds CKE low without refresh, so the contents are lost
once CKE has been low for longer than the refresh allowance (nine refresh
intervals). The next command must then be PRECHARGE ALL, which starts a new
initialisation of two REFRESH and MODE in order. The stored words are
discarded, refresh accounting restarts at MODE, and the open-row time of that
precharge is not checked. Any other command after such a period counts as a
refresh violation. The controller holds CKE low through its initialisation
wait after every memory reset, so every memory reset is followed by such a
period.

The model also counts ACTIVE to an open bank, READ or WRITE to an idle
bank, any command to a bank closing by auto precharge, REFRESH or MODE with
a bank open, reserved mode bits, CAS latency other than 2 or 3, SELF REFRESH
entry, write data beats without the DQ output enable, and DQ driven by the
controller while the SDRAM drives it. Burst length 1, 2, 4, 8 or full page,
sequential or interleaved order and single-location write bursts follow
the mode register.

Note that clk_sdram lags clk_mem by 6.25 ns, so the clk_mem edge that
captures a word comes 3.75 ns after the SDRAM_CLK edge of that word and
13.75 ns after the edge before it. At CAS latency 2 the capture therefore
passes for R from 3.75 − 2.7 + 0.56 = 1.61 ns to 13.75 − 6.0 − 0.62 =
7.13 ns, the limits of the SDRAM interface budget (ACAM Image: SDRAM
Interface and Traffic Budget, Section 2.3). ``make tb-sdram-sweep`` runs
``tb_basic`` at the seven read returns of Section 2.7 of that document,
which include points 0.06 ns inside and outside each limit.

The key ``sdram_fault`` of a case plants one board fault between the
controller and the device, in the forms listed below. The device sees the
faulty address, bank and data lines, and the controller reads the faulty
data lines. Address pins are named A0 to A12, BA0 and BA1, and a short is
a wired AND unless its setting ends in ``:or``.

==============================  ==============================================
Setting                         Fault
==============================  ==============================================
``dq_stuck0:N``,                DQ N (0 to 15) held at 0 or at 1
``dq_stuck1:N``
``dq_short:N:M``                DQ N and DQ M joined
``addr_stuck0:P``,              pin P held at 0 or at 1
``addr_stuck1:P``
``addr_short:P:Q``              pins P and Q joined
``bank_open:B``                 bank line B (0, 1, BA0 or BA1) open, read low
                                by the device
==============================  ==============================================

MODE REGISTER SET needs both bank lines low, which BA0 or BA1 stuck at 1
prevents. The model counts such a command as the violation "MODE with a
bank line high" and still loads its mode register from A0 to A12, so the
self-test goes on and names the line (ACAM Design Specification, Section
17.8). It also keeps its own count of every ACTIVE to an open bank, which
the self-test checks require to be 0. The harness counts a self-test run
at each write of 0x0001 to word 0 of bank 0, row 0, the first burst of
the test, which no map or capture record begins with.

3.4 Video receiver
------------------

The receiver samples VID_D, VID_FV and VID_LV on each rising VID_PCLK edge.
It assembles lines and frames and parses map frames and capture frames by
their header tag, with 16-bit words low byte first and 32-bit words low half
first. Its checks are listed below.

====================  ========================================================
Check                 Rule
====================  ========================================================
Line length           exactly 640 bytes
LV outside FV         LV is never high while FV is low
Line blanking         at least VIDEO_LINE_BLANK PCLK cycles with LV low
Frame tail            VID_FV falls exactly VIDEO_LINE_BLANK PCLK cycles
                      after the last VID_LV fall of a frame
Frame blanking        at least VIDEO_FRAME_BLANK PCLK cycles with FV low
Map frame             1 + ceil(2 · rows · cols / 160) lines, zero padding
Capture frame         1 + L lines, L from header word 2
Header line           zero after the 16 header words
====================  ========================================================

A frame that ends inside a line or before its stated line count is marked
abandoned. An abandoned frame is allowed only within two map periods of a
soft reset.

The receiver follows every VIDEO_LINE_BLANK write of a case, and the value
32 after RESET_N. The line-blank and tail checks take the value in effect
at the LV fall and accept either value for a write within 1 µs of it. A
frame whose FV falls within 2 µs of a host reset or of the fall of RESET_N
ends at once and has no tail check. A frame cut short by a memory reset
must keep the tail of exactly L when its last line ended more than 2 µs
after the SOFT_RESET write, and any tail of at least L otherwise, because
the port may already have been waiting for a line (ACAM Interface
Specification, Section 5.5). ``make tb-selftest`` shows the check failing
on six hand-made frames.

A frame whose first header word differs from the test frame tag
0x54535430 on at most two VID_D lines is taken as a test frame, so a frame
broken by a stuck or shorted line is judged rather than dropped. The map
and capture tags differ from it on five and four lines. A test frame must
have 61 lines. Header words 0 and 2 to 15, the line padding, the walking
one line and the 59 PRBS-15 lines are compared with the ACAM Design
Specification, Section 17.9, and the receiver reports the VID_D lines on
which any byte differs. The key ``video_fault`` (``stuck0:N`` or
``stuck1:N``) forces VID_D[N] at the receiver. A test frame that differs
is a failure without a forced line, and one that passes with a forced line
is also a failure. The harness then compares every complete test frame
byte for byte, header word 1 included, which counts the test frames since
the last memory reset.

4. Test Cases
=============

4.1 Case folder
---------------

A case is a folder ``tests/cases/tb_<name>/`` holding ``case.cfg`` and,
where the case has timed actions, ``events.txt``. The geometry is the
reference array of ``tests/cases/geometry.csv`` unless the folder holds its
own. The files are those of the ACAM Design Specification, Section 13,
read by the model and by the harness alike. Keys that begin with ``tb_`` are
read by the harness only.

Each line of ``events.txt`` is a PDM period and an action: ``W address
value`` writes a register, ``C bits`` writes COMMAND, ``T level`` sets the
TRIGGER pin and ``R ns`` holds RESET_N low for ns nanoseconds
(Section 4.4). The model applies an action at the start of its period. The
harness ends the SPI frame of a ``W`` or ``C`` event 20 ns after that period
starts. With the clocks of the normal cases its last write then lands in
cycle 5 of PDM period p − 1, and the model, which takes a request in the
period after its arrival (ACAM Design Specification, Section 4.4), takes it
at the start of period p. A ``T`` event sets the pin 300 ns before its
period. The run fails when a frame ends more than two PDM periods late. The cases place an
arm or a trigger 12 periods into a capture record, and an apply away from
the start of PDM period 192 · m_k, which are the instants at which the
model takes them.

The key ``tb_event_shift`` lists pairs of a period and a number of clk_fe
cycles. The SPI frame of the event at that period then ends that many
cycles later than the rule above, or earlier when the number is negative,
while the model still takes the event at its period. With the clocks of the
normal cases the register write of a frame falls on a fixed clk_fe cycle, so
a case can place it on one cycle of the RTL.

The harness build binds a write probe (``tb/top/write_probe.sv``) into the
top level. It prints every register write and every commit of the map
scheduler with its front-end PDM period and its cycle in that period, the
phase counter value. After the run ``probe_check.py`` compares those lines
with two keys of the case, and the case fails on any difference. The key
``tb_expect_landing`` gives an address and then ``period:cycle`` for each
write of it that must land in that cycle, and may name more addresses in
turn. The key ``tb_expect_commit_offset`` gives an address and an offset in
clk_fe cycles, and every write of the address within 16 cycles of a commit
must land at that offset from it. An event of period p shifted by c − 5
cycles lands in cycle c of PDM period p − 1.

4.2 Expectations
----------------

Before each run ``acam_stimulus`` writes ``pdm.bin`` from the case, and
``acam_model`` writes ``maps.hex``, ``capture.hex`` and ``frames.bin``. The
model runs a second time on the same stimulus with the SOFT_RESET writes
removed. The checks that every case applies are listed below.

================================  ============================================
Check                             Pass criterion
================================  ============================================
Map records                       every complete map frame equals a valid map
                                  of the model with the same number and start
                                  index, all words, in map order
Missing maps                      every valid map of the model arrives, except
                                  one closing within three map periods of a
                                  soft reset
Map across a reset                a map near a soft reset that the model drops
                                  passes only if it equals the same map of the
                                  reset-free run
Capture frames                    in request order, header and every record
                                  equal the model frame; records also equal
                                  ``capture.hex`` where it holds them
Register port                     ID, VERSION and every read-back as written
Access after a reset              ID read in the first SPI frame after each
                                  soft-reset release, then STATUS shows the
                                  domain ready within 2 ms, and after RESET_N
                                  the checks of Section 4.4
SDRAM, video, PDM agents          no violation counted
Stimulus                          the run ends before ``pdm.bin`` runs out
Map count                         at least ``tb_min_maps`` maps checked
================================  ============================================

A run ends 500 µs after the last expected frame, after the last event, or
when the stimulus runs out. It then reads the status and counter registers
and prints them.

A case can also state what the specification makes of it, in the keys
below. ``tb/top/model_check.py`` checks them on the model output alone,
before any RTL runs, so a case whose events no longer fall where its
comment says fails even where the RTL would match the model. ``make
tb-model-check`` runs this check on the short cases, and ``tb-short`` and
``tb-upgrade`` include it.

===========================  =================================================
Key                          Model check (and harness check where marked)
===========================  =================================================
``tb_expect_valid``          numbers of the valid maps, in order, and no other
``tb_expect_word3``          header word 3 of each valid map, in order
``tb_expect_word14``         header word 14 of each valid map, in order
``tb_expect_peak``           band, row and column of the peak, within one
                             pixel on every valid map (harness too)
``tb_expect_fe_saturation``  1 when the model counts front-end saturations,
                             0 when it counts none (harness: FE_SATURATION
                             not 0 when set)
``tb_compare_image``         ``shipping``: the shipping model gives the same
                             maps on the same stimulus and events, header
                             word 14 excepted (harness fails the case
                             otherwise)
``tb_expect_map_dropped``    harness only: MAP_DROPPED at the end of the run
===========================  =================================================

Release 2.1 adds the harness keys listed below. A period P is a PDM period
of the case as in ``events.txt``.

=============================  ==============================================
Key                            Harness check
=============================  ==============================================
``tb_health_read``             ``P``, ``P:k`` or ``P:none``, each at a hold
                               written in period P: the frames after the
                               hold read 0x004A to 0x0051 and 0x0400 to
                               0x05FF, and all 520 words equal the model's
                               set of the map that HEALTH_MAP names, which
                               must be k, or with ``none`` all read 0
``tb_expect_test_status``      ``P:value:mask`` pairs: TEST_STATUS read in
                               period P equals the value under the mask
``tb_test_results``            ``P``: from period P TEST_STATUS is polled
                               every 200 µs until the test is done, within
                               ``tb_test_limit_ms`` (40 ms by default), and
                               the six result registers must give what the
                               ACAM Design Specification, Section 17.8, makes
                               of ``sdram_fault``: verdict, phase bits, line
                               masks and the first failing word
``tb_expect_test_frames``      complete test frames received
``tb_expect_test_runs``        self-test runs seen at the SDRAM pins
``tb_test_writes_after``       ``P``: no self-test run begins before period P
``tb_expect_capture_idle``     pairs of periods: no capture write burst
                               between each pair
``tb_expect_failure``          a planted fault, with the kind of the error
                               that must catch it (Section 4.8)
``tb_expect_failure_detail``   text that one error of that kind must hold
=============================  ==============================================

When a case reads a published set, IRQ_STATUS bit 6 must be set at the end
of the run, and bit 7 when it has ``tb_test_results``. At power-up the
harness reads FEATURES (3 on the upgrade image, 0 on the shipping image),
HEALTH_CONTROL, HEALTH_LIMITS and TEST_CONTROL at their reset values and
0x004A to 0x0057 as 0. These are not read again after RESET_N, where the
register port has no room before the release event of the case.

The key ``tb_expect_register`` lists ``P:address:value:mask`` items. The
register is read in a frame that starts in period P, or after the frames
already waiting, and the word read must equal the value under the mask. A
period that the run never reaches fails the case like any other check.

The key ``tb_expect_kept`` lists ``address:count:P1,P2,...[:mask]`` items.
The block of ``count`` registers from the address is read in a frame
starting in each listed period, and every read must equal the earliest one
under the mask, so a register that a soft reset changes fails. The key
``tb_expect_capture`` lists ``request:whole|cut|none`` items, the requests
numbered from 0 among the capture frames of the model. A ``cut`` request
must arrive cut short, a ``whole`` one whole, and a ``none`` request must
send no frame, so its model frame is skipped. Requests not named keep the
rule of the capture frame check above. The harness and the model check
both fail a request number that the model does not serve.

The model check gains the keys listed below. Header word 15 is checked
with ``tb_expect_word15`` like any other header word.

=========================  ==================================================
Key                        Model check
=========================  ==================================================
``tb_expect_flags``        ``stuck:list density:list copy:list``: the
                           microphones with each flag in every published
                           set, a microphone marked ``?`` allowed either way,
                           in both figure 6 and the flag words
``tb_expect_flags<k>``     the same for the set of map k alone
``tb_expect_level``        ``band:mic:dB:tolerance`` items: the level of the
                           microphone against the median of the microphones
                           without a flag or a stated level, in every set
=========================  ==================================================

Whenever a case enables the monitor or states one of these keys, the
check also derives O, R, A, L, the flags, HEALTH_MAP, the summary and the
flag words of every set in ``health.hex`` from ``pdm.bin`` by the
definitions of the ACAM Design Specification, Sections 17.2 to 17.4, and
reports any word that differs. The levels are not derived there, because
they need the band outputs. A case that changes MAP_PERIOD cannot be
derived and fails the check.

4.3 Short cases
---------------

The short cases use an 8 × 6 grid, 4 snapshots spaced 8 samples and a map
period of 40 samples (2.458 ms), set by registers on the product RTL. The
first map starts 144 samples (8.85 ms) after the front-end reset, which sets
most of the run length. The cases of the field upgrade use 2 snapshots and a
map period of 16 samples, so a history break drops 9 maps and costs 144
samples like the start. An apply in PDM period 192 · m_k + 10 or earlier
takes effect at map k (ACAM Design Specification, Section 4.4), and these
cases place applies at that period, two periods after it and inside a map.
The cases are listed below.

========================  ============================================================
Case                      Action and pass criterion
========================  ============================================================
tb_basic                  four maps of both bands equal the model
tb_stall                  a 200-line capture frame is requested while maps flow and
                          holds the video port for two map periods, every map and the
                          capture frame equal the model
tb_refused                capture requests starting or ending outside the frozen
                          window are refused with IRQ_STATUS bit 4 and send nothing,
                          the legal request that follows equals the model
tb_reset_fe               front-end reset in map 1: the map in progress is dropped,
                          ID answers right after the release, maps 0 to 2 after the
                          restart equal the model
tb_reset_bf               beamformer reset in map 1: map 1 is dropped, ID answers
                          right after, later maps equal the model
tb_bf_swap                beamformer resets shortly before, at and after the swaps of
                          maps 1 to 3, only complete maps are sent
tb_reset_mem              memory reset while capture records are written: the SDRAM
                          is initialised again without violation, later maps and a
                          new capture equal the model
tb_reset_host             host reset inside a 200-line capture frame: the frame ends
                          with FV and LV low, the next capture frame and later maps
                          equal the model
tb_reset_pin              RESET_N low for 20 µs inside a 200-line capture frame
                          while maps flow: the checks of Section 4.4 pass, and maps 0
                          to 2 after the release and a new capture frame equal the
                          model
tb_drift                  drifting clocks with random phases, one run per listed
                          seed: maps and a capture frame equal the model
tb_grid                   grid written and applied in map 1: maps 0 and 1 keep the old
                          grid, map 2 on use the new one, all equal the model
tb_band                   band applies early in map 0, 60 periods before the start of
                          map 2 and 5 periods before the start of map 3, each taking
                          effect at that start: maps 1 to 6 are not sent, maps 0, 7
                          and 8 equal the model
tb_map_period             MAP_PERIOD changed while maps run: a write in map 1
                          without an apply leaves map 2 at 40 samples, 56 samples
                          applied in map 2 hold from map 3, 20 samples applied in
                          map 4 hold from map 5 with the snapshot count cut to 3, 40
                          samples applied in map 7 hold from map 8, and all ten maps
                          equal the model
tb_capture                arm, trigger, a trigger during post-triggering (ignored),
                          re-arm and a TRIGGER pin edge soon after: three offloaded
                          frames equal the model record for record
tb_apply_sweep            an apply lands in cycle 0, 1, ..., 7 of PDM period
                          192 · m_j + 11 of every other map and in cycle 15 of PDM
                          period 192 · m_j + 10, with a v0 write in the last cycle
                          before the next cut or a u0 write in the first cycle after
                          it: each apply takes effect at map j + 1 (at map j for
                          period 192 · m_j + 10), the writes join the set of their
                          side of the cut, every write is found in its cycle by the
                          write probe, and all 19 maps equal the model
tb_apply_sweep_late       the same with cycles 8 to 15 of PDM period 192 · m_j + 11
                          and cycle 0 of PDM period 192 · m_j + 10
tb_focus                  full grid, source at 0.350 m: maps 0 to 4 focused at
                          0.350 m, 1 m (applied at the apply point of map 1), 1 m
                          again (applied just past that of map 2), infinity and
                          0.5 m (applied inside map 3), none dropped, all equal the
                          model
tb_calibration            mismatched array with ideal tables: new tables applied at
                          the apply point of map 2, tables and focus just past that
                          of map 11, and a band 0 change inside map 21 with the
                          tables loaded each break the history, maps 0, 1, 11, 21
                          and 31 are sent and equal the model
tb_calibration_mark       two tones, mismatched array: an unchanged weight and
                          CALIBRATION rewritten with a focus change inside map 1
                          break no history, a weight changed and restored early in
                          map 3 breaks it once, a band 1 weight written in map 13
                          waits for an apply, and with CALIBRATION 0 applied at the
                          apply point of map 15 drops map 15, maps 0 to 3, 13 and
                          14 are sent and equal the model
tb_full_scale             a tone in each band, together at the top level, with band 0
                          weights at 4 − 2^−15 and band 1 weights at the corners of
                          the format: both bands saturate, FE_SATURATION counts, no
                          component wraps, the band 0 peak stays on the source
tb_unity                  calibration on with unity weights and focus 0: maps equal
                          the model and the shipping model, header word 14 excepted
tb_geometry_edges         a write of geometry word 0, 64 or 127 lands in one map
                          after its apply, in the first cycle of PDM period
                          192 · m_k + 11, in the commit cycle, beside or in the
                          copy cycle of the word or in the last cycle of the
                          copy, and the next apply follows it: every write takes
                          effect at map k + 1, the write probe finds each in its
                          cycle, and all 17 maps equal the model
tb_capture_request_reset  capture frame requests written during two memory resets
                          are dropped and refused at once with IRQ_STATUS bit 4,
                          with bits 3 and 4 clear after the release once that
                          refusal is cleared, and requests written
                          after the release are refused with bit 4 and send no
                          frame, because the reset returns the capture to idle.
                          A capture frozen before the resets and one frozen
                          after them each give one frame equal to the model
tb_capture_cut_mem        a memory reset cuts a 30-line capture frame five
                          lines in: FV falls L cycles after the last LV fall,
                          the request ends in IRQ_STATUS bit 4 alone, and a
                          capture frozen after the release gives one whole
                          frame equal to the model that ends in bit 3
tb_capture_cut_waiting    the same with a second request waiting behind the
                          frame: both end in bit 4 and no frame follows for
                          the waiting one
tb_capture_cut_host       a host reset abandons a capture frame: its request
                          ends in bit 4
tb_cut_line_blank45,      a memory reset cuts a capture frame with
tb_cut_line_blank58       VIDEO_LINE_BLANK 45 or 58: FV falls exactly L
                          cycles after the last LV fall
tb_capture_port_cut_host  a host reset in the middle of line 20 cuts a 20-line
                          capture frame that the frame reader has already
                          passed to the host FIFO, with VIDEO_LINE_BLANK 47:
                          IRQ_STATUS bits 3 and 4 stay clear while the frame
                          is on the port, the request ends in bit 4 alone,
                          and the same request after the release gives one
                          whole frame equal to the model that ends in bit 3
tb_capture_port_cut_mem   the same with a memory reset in the middle of line
                          17 and VIDEO_LINE_BLANK 22: the frame is cut with
                          FV falling L cycles after the last LV fall, the
                          request ends in bit 4 alone, and a capture frozen
                          after the release gives one whole frame that ends
                          in bit 3
tb_capture_refused_once   host resets swept across the window check of a
                          waiting request that does not fit the window (see
                          below): every request ends exactly once, a 30-line
                          request cut by a memory reset then ends in bit 4
                          alone, and a memory reset with no request open
                          sets neither bit
tb_testframe_host         host resets held 12 µs and 32 µs abandon test
                          frames five lines in: header word 1 of the next
                          whole frames reads 1 and 3
tb_keep_mem               after map 0 is sent and map 1 dropped, a memory
                          reset of 100 µs leaves MAP_COUNT at 1 and
                          MAP_DROPPED at 1, and MAP_COUNT counts on from 1
tb_keep_bf                a beamformer reset with imaging off and no map in
                          progress leaves MAP_DROPPED and BF_SATURATION
                          unchanged and raises no IRQ event
tb_keep_fe                a front-end reset with the window frozen keeps
                          CAPTURE_ARM_INDEX, CAPTURE_DROPS, CAPTURE_VALID and
                          the frozen state, and a capture frame after it
                          carries header words 6 and 7 equal to the model
tb_keep_registers         every register of the map, the 512 health figure
                          words and IRQ_STATUS read before, during and after
                          host, beamformer and memory resets, with MAP_COUNT,
                          MAP_DROPPED, FE_SATURATION and BF_SATURATION
                          nonzero, the capture frozen and a health set held:
                          each keeps its value except where the ACAM
                          Interface Specification, Section 7 lists a change
tb_keep_registers_fe      the same for a front-end reset
========================  ============================================================

The commit of map k falls in cycle 3 of PDM period 192 · m_k + 11, and
geometry word i is copied i + 1 cycles later, so the copy ends in cycle 131
counted from the start of that period. A geometry write that lands anywhere
in those 132 cycles is left for map k + 1 like every other shadow write
(ACAM Design Specification, Section 4.4). An SPI write frame of one word
takes 11.2 µs, so only one write can land in the copy of one commit, and
each point of a sweep costs a map of 16 samples (0.98 ms). The written
value alternates between the word of the reference array plus 20,000 and
minus 20,000, so that a write taken one map early changes the map.
``tests/cases/make_geometry_sweep.py`` writes tb_geometry_edges, with 15
points in 17 maps, and the three cases of the whole copy, with cycles 0 to
131 of one word each, which ``make tb-geometry-sweep`` runs outside CI.
They are listed below.

=========================  ====  ======  ===================================
Case                       Word  Points  Cycles from the start of the period
=========================  ====  ======  ===================================
tb_geometry_edges          0     5       0, 3, 4, 5, 131
\                          64    6       0, 3, 67, 68, 69, 131
\                          127   4       0, 3, 130, 131
tb_geometry_sweep_word0    0     132     0 to 131, 134 maps
tb_geometry_sweep_word64   64    132     0 to 131, 134 maps
tb_geometry_sweep_word127  127   132     0 to 131, 134 maps
=========================  ====  ======  ===================================

tb_capture_request_reset holds the capture frame request to the rule that
a command to a clock domain in reset is dropped, and a dropped capture
frame request refused at once (ACAM Interface Specification, Section 4.4). A memory reset also returns the capture to
idle (ACAM Design Specification, Section 10), so a request taken after the
release is refused until a new capture has frozen. ``tb_expect_register``
reads IRQ_STATUS and STATUS between the events, and the bits 3 and 4 that
a read finds set are cleared by the next write of 0x18 to IRQ_STATUS. The
events and checks are listed below by PDM period.

============  ===============================  ==============================
Period        Event                            Check
============  ===============================  ==============================
2412, 4812    arm, trigger, CAPTURE_POST 50
7000          request of the frozen window     capture frame equal to the
                                               model, IRQ_STATUS bit 3 set and
                                               bit 4 clear in period 8000
9000          memory reset, window frozen      STATUS bits 3, 8 and 9 clear
                                               in period 9300
9500          request in the reset             bit 4 set and bit 3 clear in
                                               period 9800
9900          bit 4 cleared
10000         release                          bits 3 and 4 clear in the frame
                                               after the first STATUS read
10200         request 64 µs after the release  bit 4 set in period 10500, no
                                               frame
11412         arm
13000         memory reset while recording
13300         request in the reset             bit 4 set and bit 3 clear in
                                               period 13600
13700         bit 4 cleared
14000         release
14107         request in the frame right       bit 4 set in period 14500,
              after the first STATUS read      STATUS bit 3 set and bits 8 and
                                               9 clear in period 14600, no
                                               frame
16212, 18012  arm, trigger
20000         request of the new window        capture frame equal to the
                                               model, bit 3 set and bit 4
                                               clear in period 21000
============  ===============================  ==============================

The request after the second release is shifted so that its frame waits
for the STATUS read, as in tb_selftest_reset, and the write probe requires
it in cycle 3 of PDM period 14106. The model refuses a request made during
a memory reset, but the harness takes the refusal bits from the case and
compares only the frames with the model, which sends none for such a
request.

The frame reader passes the last word of a capture frame to the host FIFO
while the FIFO and the line buffer of the video port still hold about four
lines of it. tb_capture_port_cut_host and tb_capture_port_cut_mem reset a
domain after that point, in periods 8722 and 8597, and read IRQ_STATUS
300 µs after the release or after STATUS shows the memory domain ready.
tb_capture_port_cut_host also reads it in period 8620, while the frame is
still on the port. After the memory reset the port completes line 17 and
sends line 18, so the frame has 19 lines. The harness checks that the
frame is cut short and checks its tail, but not its line count.

tb_capture_refused_once makes two requests of one frozen window of 201
records in each of sixteen repetitions, 432 PDM periods apart. That spacing
is 18 refresh intervals of the SDRAM controller, so the frame reader takes
the same cycles in every repetition. The first request asks for 8 lines
from offset 0 and the second for 1 line from offset 211, so the second
waits behind the first frame and is refused at its window check. The check
ends six clk_mem cycles after the frame reader has ended the first frame,
210 ns into PDM period 7836 + 432k in repetition k.
A host reset reaches the frame reader 70 or 80 ns after it lands. The reset
of repetition k is shifted by k − 9 clk_fe cycles (``tb_event_shift``), so
it lands 290 − 20k ns before the end of the check, and the write probe
requires each reset in its cycle (``tb_expect_landing``). The resets of
repetitions 0 to 7 reach the frame reader before it has finished the first
frame, those of 8 and 9 after that and before the last cycle of the check,
the one of repetition 10, which lands in cycle 6 of PDM period 12156, in
that last cycle, and those of 11 to 15 after the check. A check in
``acam_top`` stops the run with ``a capture frame request ended that was
not open`` when a request ends twice. If the run went on, the count of
open requests would stay one too low, and the memory reset that cuts the
30-line request would refuse nothing, so IRQ_STATUS would read 0 in period
16800 instead of 0x10.

The cases of the health monitor and the board self-test are given in
Section 4.8.

4.4 RESET_N pulse
-----------------

An ``R`` event drops RESET_N 300 ns before its period, 8.2 µs after the
harness has started a write frame of two words to IRQ_ENABLE and CONTROL
(0x3F and 0x1), so the pin falls inside the first data word. The pin rises
a quarter of a clk_fe period after a clk_fe edge, so the third rising edge
after it, at which rst_reg ends (ACAM Interface Specification, Section 3.4),
is known exactly. The checks of the pulse are listed below.

===================  =========================================================
Check                Pass criterion
===================  =========================================================
Traffic at the fall  an SPI frame and a video frame in progress and at least
                     one map frame sent
Outputs              VID_FV, VID_LV, VID_D and IRQ low 100 ns after the fall
                     and at the rise
First access         ID read in a frame whose CS_N falls 1 ns after the
                     clk_fe edge that ends rst_reg (``tb_pin_access_ns``)
Register values      ID to VIDEO_FRAME_BLANK except STATUS, MAP_COUNT to
                     ACTIVE_MAP except SAMPLE_COUNT, and the 128 geometry
                     words at their reset values, so neither word of the cut
                     frame has taken effect
Front end            PDM clocks restart, because SOFT_RESET is 0 after the
                     pulse
Domains              STATUS bits 2 to 5 set within 2 ms
===================  =========================================================

The harness then loads the case again as at power-up with the front end
held, and a later ``W 0x0003 0`` event of the case releases it. The model
takes the pulse as all four soft-reset bits set at its period, which that
write clears. The model keeps the registers over a soft reset while RESET_N
clears them, so a case writes again after the release every register that
an earlier event changed and a later step needs. MISO is a two-state signal
in Verilator, so its high impedance during the pulse is not checked.

4.5 Full-size cases
-------------------

``tb_full`` runs the product settings (80 × 60, both bands, 64 snapshots,
map period 651 samples) for three maps. It passes when the maps equal the
model and map frames leave the video port within 1% of the 39.998 ms map
period. The measured period is printed as ``RESULT map period``.

``tb_capture_full`` captures the whole window at the real ring depth with
the same imaging running. One COMMAND write arms and triggers, and with
CAPTURE_POST at its limit of 258,047 the ring of 258,048 records fills and
freezes after 1.98 s. Sixteen capture frames then offload 51,609 lines
(258,045 records) of the window, fifteen of 3,400 lines and one of 609, at
intervals of 40.96 ms. The last three records of the window are not read,
because 258,048 records are not a whole number of lines (ACAM Design
Specification, Section 6.3). The run takes 8.32 million PDM periods (2.66 s)
of stimulus. Every map and record is checked against the model, and the
rates below are reported against the SDRAM traffic budget of the ACAM SDRAM
Interface and Traffic Budget, Section 4.1, with the budget figures taken
from the clocks and the registers of the case.

=====================  =======================================  ==========
Figure                 Measured as                              Pass
=====================  =======================================  ==========
Capture write          SDRAM write bursts to the capture ring,  within 1%
                       first to last record
Capture offload read   SDRAM read bursts from the ring, over    reported
                       the time capture frames are sent
Offload at the port    capture frame bytes over the time the    at least
                       frames are sent                          99%
Map write, map read    SDRAM bursts of the map area per map,    within 1%
                       at the measured map rate
Map rate               map frames at the video port             within 1%
All streams at once    sum of the four SDRAM streams            reported
=====================  =======================================  ==========

The case setting ``tb_report_rates`` prints the figures and
``tb_check_rates`` applies the pass column. The harness sorts SDRAM column
commands by the row that each bank has open, and the map area is bank 0,
rows 0 to 511. With ``tb_progress_ms`` set it
prints the simulated time, the wall time, the capture records written and
the frames received at that interval, so a run that is stopped shows how
far it got.

4.6 Calibration procedure
-------------------------

``make tb-cal-procedure`` runs the calibration procedure of the ACAM
Interface Specification, Section 9, through the testbench. The reference
capture case ``tb_cal_capture`` has a mismatched array (``stim_mismatch``,
seed 1) hear two tones at the reset band centres at −21 dBFS each from a
source 1 m out on the array axis. It arms and triggers in one COMMAND
write, freezes a window of 65,601 records and offloads 65,540 of them in
four capture frames, 0.7 s of simulated time. ``calibration_procedure.py``
takes the records from the frames as the host receives them
(``received.bin``), checks that they are consecutive, at least 65,536 and
below 8,192 in magnitude, and ``acam_calibrate`` computes the 256 weights.
The imaging case ``tb_cal_image`` is then staged with those weights written
in one SPI burst in map 1, followed by CALIBRATION 1 and an apply, and
images the same array from a new direction. The run passes when both cases
pass against the model and the weights from the RTL frames equal those from
the model frames word for word.

``make tb-cal-procedure-model`` runs the host steps on the model alone. It
also compares the weights from the model frames with the inverse of the
drawn mismatch at the band centres, which they must match within 0.05 dB
and 0.3°. In the run of Section 7 they differ by at most 0.0016 dB and
0.011°, and with the reference source given at 0.5 m instead of 1 m they
differ by 0.81 dB and 42°, which fails.

4.7 Cases of review findings
----------------------------

Three cases test review findings R12, R14 and R16 of the ACAM Design
Review at the top level. Each takes about three minutes, above the two
minutes allowed a short case, so ``make tb-review`` runs them with their
own model check and they stay out of ``tb-short``. They are listed below.

=====================  =======  ===================================================
Case                   Finding  Action and pass criterion
=====================  =======  ===================================================
tb_schedule_bound      R12      80 × 60 grid with S = 1, N = 10 and P = 100: the
                                worst-case schedule keeps 9 snapshots, header
                                word 3 of maps 0 to 2 reads 0x06093C50, every
                                map equals the model and MAP_DROPPED stays 0, so
                                no snapshot was late
tb_reset_fe_load       R14      SOFT_RESET bit 0 set in map 1 of a 4 × 3 grid,
                                then GRID_SIZE 0x0608, CALIBRATION 1 and
                                CAL_WEIGHT[0] 16,384 written before it is
                                cleared: maps 0 to 3 after the release are 8 × 6
                                with header word 14 at 0x10000, the apply in map 1
                                after the release drops no map, and every map
                                equals the model
tb_calibration_commit  R16      CALIBRATION written from 0 to 1 in cycle C − 2 of
                                the commit of an apply for map 1, after the apply
                                command: the write misses the set and keeps its
                                mark, so maps 1 to 4 are sent with calibration
                                off and unweighted rings, and the next apply, in
                                map 4, breaks the history at map 5 and turns
                                calibration on. Maps 0 to 4, 8 and 9 equal the
                                model, with header word 14 at 0 up to map 4 and
                                0x10000 after
=====================  =======  ===================================================

The commit of map k falls in cycle C, cycle 130 of input sample window
8 m_k − 1 (ACAM Design Specification, Section 16.4), which is cycle 3 of
PDM period 192 · m_k + 11 as the harness counts periods. The write of
tb_calibration_commit is therefore an event of period 36,877
(192 · 192 + 13), which the model leaves out of the set taken in period
36,875, with ``tb_event_shift = 36877 -20``, so that the register write
falls in cycle C − 2. The case lists ``tb_expect_commit_offset = 0x001D
-2``, so the write probe checks that offset in every run, and the case
fails when the commit or the harness timing moves. With the commit one
cycle later the probe finds the write at C − 3 and the case fails.

A write in cycles C − 3 to C misses the set but its mark is taken with it
(ACAM Design Review, R16). On that RTL tb_calibration_commit fails with
the faults of the finding: maps 1 to 3 are dropped for a history break at
map 1, map 4 differs from the model from its first map word with header
word 14 at 0 because its rings are weighted, and maps 5 to 7 are sent
because the next apply carries no mark. The same case with the write moved
to cycle C + 1 (``tb_event_shift = 36877 -2`` on that RTL) passes. The case must pass
once the fix of R16 is in, because the fix leaves every write of cycles
C − 3 to C out of the set with its mark, as the model does.

4.8 Health and self-test cases
------------------------------

The cases of release 2.1 use the short-case grid and map period of Section
4.3 with a tone at 25 kHz and −14 dBFS. The key ``board_fault`` of
``acam_stimulus`` places microphone and line faults in ``pdm.bin``
(ACAM Design Specification, Section 17.5), so the testbench plays them
without change. A health case writes the hold in a chosen period, reads
the set under it and clears it after the read. The twelve cases below run
in ``tb-short``.

=======================  ====================================================
Case                     Action and pass criterion
=======================  ====================================================
tb_health_lines          lines 5 and 10 stuck at 0 and at 1: stuck, density
                         and copy on microphones 10, 11, 20 and 21 alone, the
                         set of map 0 equal to the model, header word 15 of
                         maps 1 and 2 carrying four microphones of each flag
tb_health_missing        microphone 33 holding every partner 1, 40 holding
                         none, 7 holding a drawn fraction and 26 with its
                         select strap open: each flagged copy, 40 also stuck
                         and density, no other microphone flagged, and the
                         set of map 0 equal to the model. The density flag
                         of 7 and 26 may go either way
tb_health_level          microphone 45 6 dB low and 50 with no acoustic
                         input: no line flag, in every set the band 0 level
                         of 45 within 1 dB of −6.0 dB and that of 50 within
                         6 dB of −49.7 dB of the array median, and the set
                         of map 0 equal to the model
tb_health_run            line 5 stuck at 0 with U at 35,328, then 50,689 from
                         map 2: the stuck flag set at L = U in period 0 and
                         clear at L = U − 1 in period 2, both sets equal to
                         the model
tb_health_band           weights, CALIBRATION 1 and a band 0 move to 30 kHz
                         applied in period 1: the set of map 2 equal to the
                         model, so the levels follow the band change and
                         ignore the weights, maps 0 and 1 sent
tb_health_reset          front-end reset in period 1: all 520 words read 0
                         under a hold after the release, and the set of map 0
                         after the restart, whose run counts from the
                         release, equal to the model
tb_selftest_sdram        SDRAM test at stride 6 on a healthy device: done in
                         phase 3, passed, every failure field 0, IRQ_STATUS
                         bit 7 set, no violation
tb_selftest_reset        test start and test frame request during a memory
                         reset: TEST_STATUS 0 in the reset, both dropped. The
                         same commands in the frame after the first STATUS
                         read of the release wait in state 1 with no
                         refusal, and exactly one test and one test frame
                         (count 0) follow them
tb_selftest_exit         test mode entered in map 1 and left in map 3: maps 2
                         and 3 are test maps, the armed capture returns to
                         idle and a later arm is dropped, a test frame is
                         sent with TEST_STATUS bit 10 set, maps 0, 1, 4, 5
                         and 6 equal the model and a new capture equals the
                         model
tb_selftest_addr_stuck0  BA1 stuck at 0: bit 23 alone named, the first failure
                         at word 2^23 of phase 1, no ACTIVE to an open bank
tb_testframe_pass        one test frame of 61 lines, equal to the
                         specification, TEST_STATUS bit 11 clear
tb_testframe_stuck       VID_D[7] stuck at 0 at the receiver: the test frame
                         check fails on VID_D7 alone, and no other check
=======================  ====================================================

A case with ``tb_expect_failure`` plants a fault that one check must
catch. It passes only as a completed run whose every error is of the named
kind, one of them holding ``tb_expect_failure_detail``. A crash, a run cut
short or a clean pass fails it. tb_testframe_stuck is such a case.

The harness reads ID and then STATUS in the two SPI frames after every
soft-reset release (Section 4.2). STATUS bit 3 rises about 0.1 µs after
the release write lands, while the release frame is still running, so no
write can land in the first cycle after the rise, and the STATUS read is
the first to show the bit. tb_selftest_reset writes its second commands in
the frame right after that read, as a host that polls STATUS would. Its
event is shifted so that the frame waits for the read, and the write probe
requires the COMMAND write in cycle 3 of PDM period 1706, 1,710 clk_fe
cycles (34.2 µs) after the release write in cycle 5 of period 1599. The
SDRAM is initialised about 200 µs after the release, so the test is still
waiting in state 1 when TEST_STATUS is read in period 1800.

``make tb-sdram-faults`` runs the other planted SDRAM faults outside CI,
because each is a whole test at stride 6 of about 70 s. Every case expects
the results that Section 17.8 of the specification gives for its fault and
no protocol violation. They are listed below.

=======================  ====================================================
Case                     Fault and pass criterion
=======================  ====================================================
tb_selftest_dq_stuck0    DQ5 stuck at 0: data mask 0x0020, first failure word
                         5 of phase 0
tb_selftest_dq_stuck1    DQ12 stuck at 1: data mask 0x1000, first failure
                         word 0 of phase 0, 0x1001 read
tb_selftest_dq_short     DQ6 and DQ9 shorted: data mask 0x0240, first failure
                         word 6 of phase 0
tb_selftest_addr_stuck1  A5 stuck at 1: phase 0 passed, address mask
                         0x00004020, first failure word 32 of phase 1
tb_selftest_addr_short   A7 and A8 shorted: phase 0 passed, address mask
                         0x00030180, first failure word 128 of phase 1
tb_selftest_bank_open    BA0 open: phase 0 passed, bit 22 alone named, no
                         ACTIVE to an open bank
=======================  ====================================================

``make tb-ungated`` runs tb_selftest_reset outside CI on a copy of the RTL
whose register file passes a test command written while STATUS bit 3 is
low. The command then waits for its crossing through the reset and reaches
the memory domain after the release. The target passes only when the run completes and reads TEST_STATUS
0x00000A01 where 0x001 is expected (a test waiting and both second
commands refused), every error is one of the two TEST_STATUS checks and
the writes land as listed. A build of about a minute and a run of about
100 s keep it out of CI.

``make tb-capture-held`` runs tb_capture_request_reset outside CI in the
same way, on a copy whose register file passes a capture frame request
written while STATUS bit 3 is low and does not refuse it, as release 2.1
did. The request waits
through the reset and is refused after the release. The target passes only
when the run completes, the case reports at least one error, and the writes
land as listed where the case lists them. A missing case, a run cut short
and a clean pass each fail the target.

5. Targets
==========

The make targets of the testbench are listed below. Outputs and logs go to
``build/tb/``.

======================  =============================================================
Target                  Runs
======================  =============================================================
tb-short                the short cases, the drift case once per listed seed; fails
                        when ``rtl/top/acam_top.sv`` is absent or no seed is listed
tb-review               the cases of review findings R12, R14 and R16 (Section 4.7)
                        with their model check, outside CI
tb-geometry-sweep       geometry words 0, 64 and 127 written in every cycle of the
                        copy (Section 4.3) with their model check, outside CI
tb-sdram-faults         the six planted SDRAM faults of Section 4.8 with their model
                        check, outside CI
tb-ungated              ``tb_selftest_reset`` on a copy without the memory-ready gate
                        of the self-test commands, which must fail (Section 4.8),
                        outside CI
tb-capture-held         ``tb_capture_request_reset`` on a copy without the
                        memory-ready gate of the capture frame request, which must
                        fail (Section 4.8), outside CI
tb-full                 ``tb_full``, and reports the simulated map period
tb-capture-full         ``tb_capture_full``, and reports the rates of Section 4.5
tb-model-check          the model alone against the expectations of the short cases
                        (Section 4.2), also part of tb-short
tb-cal-procedure        the calibration procedure through the RTL (Section 4.6),
                        outside CI
tb-cal-procedure-model  the host steps of the procedure on the model alone
tb-drift-fresh          the drift case with fresh seeds, each printed
tb-sdram-sweep          ``tb_basic`` at seven read returns of the SDRAM model
                        (Section 3.3), fails if a point inside the limits fails or
                        one outside them passes
tb-selftest             the SDRAM and video checks on hand-made bad inputs, each of
                        which must be flagged, and one legal sequence that must not
tb-coverage             the short cases on a line-coverage build, and the RTL line
                        coverage per file; fails below 90% and when a design
                        file with procedural code has no line data
tb-standin              the agents against a small stand-in top level: PDM
                        loop-back through video frames, register read-back, an
                        SDRAM write and read exerciser
tb-replay               the harness comparisons, with the stand-in replaying the
                        model frames, once clean and once with one bit inverted,
                        which must fail
assert-plants           the five planted faults of the lockstep and Gray code
                        checks, each of which must stop its bench (Section 11)
gray-checks             the Gray code sources of the crossing list against the
                        bound Gray code checks (Section 11)
======================  =============================================================

6. Limits
=========

The post-trigger count at its limit of 258,047 records is run only by
``tb_capture_full``, outside CI. The RESET_N case uses one pulse length,
and an SPI frame still in progress when rst_reg ends is not run, because
the first access after the reset needs chip select high at that moment. The
output-cell and board delays are zero in the primitive models except for
the read return and the capture window of the SDRAM model and the MISO
delay of the SPI master.

The model reads the SDRAM test results as 0 and puts no test frame in
``frames.bin``, so the harness derives both from the ACAM Design
Specification, Sections 17.8 and 17.9, rather than from the model. A health
set is read only under a hold that a case event writes, and the SDRAM test
result registers other than TEST_STATUS only once the test is done.

7. Verification Status
======================

The RTL and the model are the same from commit f4e3a97 to a71e957. The
short cases were run by CI on commit f31d97c, the coverage run on commit
080daa8, and tb_full, tb_capture_full and the gate-level test by ``make
full`` on a clean checkout of commit a71e957. The case results are listed
below.

===============  ======  =====================================================
Case             Result  Note
===============  ======  =====================================================
tb_basic         pass
tb_stall         pass
tb_refused       pass
tb_reset_fe      pass
tb_reset_bf      pass
tb_reset_mem     pass
tb_reset_host    pass
tb_reset_pin     pass    fails on the engine before CKE was held low through
                         the initialisation wait (review finding S6)
tb_drift         pass    4 of 4 listed seeds
tb_grid          pass
tb_bf_swap       pass
tb_band          pass
tb_map_period    pass
tb_capture       pass
tb_full          pass    map period 39.9974 ms at the video port
tb_capture_full  pass    258,048 records, every rate within 1% of the budget
                         (runs/full-a71e957), 2.65 s simulated in 98 min
===============  ======  =====================================================

The sweep cases ``tb_apply_sweep`` and ``tb_apply_sweep_late`` came later.
At commit 768dfda each equals the model in all 19 maps and finds its 17
listed writes in their cycles, in 112 s beside two other cases
(runs/apply-timing).

The cases of the field upgrade and the calibration procedure were checked
on the model alone (``make tb-model-check`` and ``make
tb-cal-procedure-model``) at the commit that adds this paragraph, where
the model has calibration and no focus term yet and the RTL has neither
feature. All 19 short cases pass the model check, and the procedure's
weights match the drawn mismatch within 0.0016 dB and 0.011°. The RTL runs
of these cases wait for the upgrade RTL. On the RTL of that commit every
case run as the upgrade image fails at the VERSION read (0x00010000 against
0x00020000) and at the weight table read-back, because the register file is
still that of the shipping image. The reference capture case ``tb_cal_capture``
passes on that RTL run as the shipping image, and the weights computed from
the frames that the testbench received equal those from the model frames,
all 256 words (runs/cal-procedure). The model check was seen to fail on
three bad inputs: a wrong word 14 expectation in ``tb_calibration``, a weight
rewrite in ``tb_calibration_mark`` that changes the stored value by one,
which drops maps 2 and 3, and the shipping comparison applied to
``tb_calibration_mark``, whose tables are not unity, which reports a
difference.

The new checks were each seen to fail on a bad input. With chip select
falling 100 ns or 21 ns before rst_reg ends, the first frame after RESET_N
is ignored and the ID check fails, while at 19 ns before the end the frame
is still taken. The deciding edge is therefore the clk_fe edge one period
before the end of rst_reg (ACAM Interface Specification, Section 3.4). A
copy of the RTL with the reset value of VIDEO_FRAME_BLANK changed fails the
register check after RESET_N. A copy of the map scheduler that takes the
next map start from the old period gives five maps that the model does not
make in ``tb_map_period``. ``tb_reset_mem`` with the rate checks switched on
fails them, because its capture stops for the reset, and ``tb-short`` fails
when no drift seed is listed.

The cases of release 2.1 (Section 4.8) were run by ``tb-short`` on commit
1948378, where every other short case and the four drift seeds also pass,
and by ``tb-sdram-faults`` on commit 8c61d4b, two or three at a time on a
shared machine. tb_selftest_reset and tb_selftest_exit were run again, one
at a time, on commit 3f0e501. Their results are listed below.

=======================  ======  =========  ======  ===============================
Case                     Result  Simulated  Wall    Note
=======================  ======  =========  ======  ===============================
tb_health_lines          pass    19.6 ms    63 s    set of map 0: 0 of 520 words
                                                    differ
tb_health_missing        pass    19.6 ms    67 s    likewise
tb_health_level          pass    19.6 ms    65 s    likewise
tb_health_run            pass    24.1 ms    96 s    sets of maps 0 and 2 equal
tb_health_band           pass    24.1 ms    94 s    set of map 2 equal
tb_health_reset          pass    32.0 ms    108 s   520 words 0 before the first
                                                    publication, then equal
tb_selftest_sdram        pass    21.2 ms    71 s    TEST_STATUS 0x0000048F
tb_selftest_reset        pass    21.7 ms    86 s    one test, first burst 4,399 µs
tb_selftest_exit         pass    29.4 ms    136 s   maps 0, 1 and 4 to 6 equal
tb_selftest_addr_stuck0  pass    21.2 ms    73 s    TEST_ADDRESS_LINES 0x00800000
tb_testframe_pass        pass    5.5 ms     18 s    0 of 39,040 bytes differ
tb_testframe_stuck       pass    5.0 ms     18 s    fails as planted, 18,965 bytes
                                                    differ on VID_D7 alone
tb_selftest_dq_stuck0    pass    21.2 ms    67 s    TEST_DATA_LINES 0x0020
tb_selftest_dq_stuck1    pass    21.2 ms    67 s    TEST_DATA_LINES 0x1000
tb_selftest_dq_short     pass    21.2 ms    69 s    TEST_DATA_LINES 0x0240
tb_selftest_addr_stuck1  pass    21.2 ms    64 s    TEST_ADDRESS_LINES 0x00004020
tb_selftest_addr_short   pass    21.2 ms    67 s    TEST_ADDRESS_LINES 0x00030180
tb_selftest_bank_open    pass    21.2 ms    64 s    TEST_ADDRESS_LINES 0x00400000
=======================  ======  =========  ======  ===============================

On commit 1948378 tb_selftest_exit failed after test mode was left. The
beamformer took the descriptor of a test map, which is not made, twice in
consecutive cycles, so maps 4 to 6 never arrived. Commit 9cf4159 takes
such a descriptor once, and the case passes. On commit 3f0e501 ``make
tb-ungated`` passes, because tb_selftest_reset fails on the planted copy
with TEST_STATUS 0x00000A01 in period 1800 and no error outside its two
TEST_STATUS checks, and the target fails when the unchanged RTL is run in
place of the copy.
On commit d38f1c1, which removes the clearing of a waiting test command at
the top level, the copy needs only the register-file plant, and ``make
tb-ungated`` passes with the same TEST_STATUS 0x00000A01 in period 1800.
``make tb-capture-held`` has not been run on its case, which the
repository does not hold yet, and it fails while the case is missing.

The file list of the coverage build is that of the testbench, so every new
RTL file is counted with the others. Line coverage counts only procedural
code. A file of types, instances and continuous assignments therefore has
no line data, and the summary lists it as structural, while a file with
procedural code and no line data, such as a module that nothing
instantiates, fails the run. On ``tb_basic`` alone nine files are
structural (acam_pkg, ebr_512x36, acam_resets, dsp_multiplier, front_end,
clock_forward, pdm_io, sdram_io and video_io), and the others reach 89.2%.

The short cases reach 96.7% of the RTL lines (3,292 of 3,405) against the
90% required, on the RTL and cases of commit c6ba0eb. The files below 90%
are listed below with what would reach their missed lines.

===============================  ======  =====================================
File                             Lines   Missed lines and what reaches them
===============================  ======  =====================================
rtl/mem/map_writer.sv            89.9%   map discard and drop, reached by
                                         eight unsent maps with map frames
                                         disabled, or a beamformer reset while
                                         a map record is in the map FIFO
rtl/bf/carrier_rom.sv            0.0%    the table function, which runs only
                                         at elaboration
rtl/generated/carrier_table.svh  50.0%   the sine lookup, which no unit calls
===============================  ======  =====================================

The cases of review findings (Section 4.7) were run on the RTL of commit
0e161af (runs/review-cases), two at a time on a shared machine. Their
results are listed below.

=====================  ======  =========  ======  ===================================
Case                   Result  Simulated  Wall    Note
=====================  ======  =========  ======  ===================================
tb_schedule_bound      pass    30.4 ms    180 s   9 snapshots kept, MAP_DROPPED 0
tb_reset_fe_load       pass    26.6 ms    164 s   maps 0 to 3 after the release 8 × 6,
                                                  calibration on
tb_calibration_commit  fail    41.8 ms    192 s   R16 open, 8 failures, passes with
                                                  the write in cycle C + 1
=====================  ======  =========  ======  ===================================

The model check of these cases fails on an expectation of ten snapshots in
tb_schedule_bound and on tb_reset_fe_load with its writes moved after the
release, and the MAP_DROPPED check fails on tb_reset_fe_load expecting no
dropped map. With the harness of these cases ``tb-short`` passes all 19
short cases and the 4 listed drift seeds (commit 95b3093).

The cases of the geometry copy and of the capture frame request in a
memory reset were run on the RTL of commit d39b691, whose map scheduler,
register file and top level still let a geometry word join the set up to
its copy cycle and hold a capture frame request through a memory reset,
with the harness of commit 0b8fa58. ``make -j2 tb-short`` ran every short
case in 32 min and passed all but these two, and ``make -j3
tb-geometry-sweep`` ran the three cases of the whole copy in 10 min. The
results are listed below.

=========================  ======  =========  ======  ===========================
Case                       Result  Simulated  Wall    Note
=========================  ======  =========  ======  ===========================
tb_geometry_edges          fail    29.4 ms    143 s   maps 1 to 3, 6 to 9 and 12
                                                      to 15 differ, one for each
                                                      write up to the copy cycle
                                                      of its word
tb_capture_request_reset   fail    10.9 ms    60 s    IRQ_STATUS 0x12 in the
                                                      frame after the first
                                                      STATUS read of the first
                                                      release, the only error
tb_geometry_sweep_word0    fail    144.4 ms   591 s   maps 1 to 5 differ, cycles
                                                      0 to 4
tb_geometry_sweep_word64   fail    144.4 ms   584 s   maps 1 to 69 differ, cycles
                                                      0 to 68
tb_geometry_sweep_word127  fail    144.4 ms   604 s   all 132 written maps differ
=========================  ======  =========  ======  ===========================

On that RTL a write of word i therefore joins map k up to cycle i + 4 of
PDM period 192 · m_k + 11, its copy cycle, and never later. The write probe
found every listed write in its cycle in all four geometry cases. In the
model each of the 396 writes of the sweep cases and the 15 of
tb_geometry_edges changes its map when the same write is moved into PDM
period 192 · m_k + 10, so every point can fail. On the RTL of commit 00bf732,
whose register file drops a capture frame request while STATUS bit 3 is
low and refuses it at once, the geometry edges, the three cases of the whole copy in
``make tb-geometry-sweep`` and the capture case pass,
and ``make tb-capture-held`` fails the capture case on the copy that holds
the request, with IRQ_STATUS 0x02 against 0x10 in period 9800. ``make tb-cal-procedure`` passed
on the same RTL with the harness that lands a register write one PDM
period before the model takes it (runs/cal-procedure).

The cases of requests, frames and registers through a soft reset of one
domain were run on the RTL of commit e7b882d, which left a request cut by
a memory or host reset without an end, cleared counters at soft resets,
counted test frames through a host reset and let FV fall 2L after a cut
frame, with the harness of this tree. Every one fails there, as listed
below, and passes on the RTL of commit 8bde81b, where ``tb-short`` passed
every case and drift seed in 22 min 12 s at ``-j3`` on a shared machine.

======================  ======  =========  ======  ==================================
Case                    Result  Simulated  Wall    Failure on the earlier RTL
======================  ======  =========  ======  ==================================
tb_capture_cut_mem      fail    9.5 ms     31 s    IRQ_STATUS 0x00 in period 10050,
                                                   expected 0x10, FV 64 cycles after
                                                   the last LV fall, expected 32
tb_capture_cut_waiting  fail    9.5 ms     32 s    the same two errors
tb_capture_cut_host     fail    7.6 ms     30 s    IRQ_STATUS 0x00 in period 9400
tb_cut_line_blank45     fail    6.0 ms     26 s    FV 90 cycles after the last LV
                                                   fall, expected 45
tb_cut_line_blank58     fail    6.0 ms     22 s    116 cycles, expected 58
tb_testframe_host       fail    6.4 ms     25 s    header word 1 of the next frames
                                                   1,232 and 4,449, expected 1 and 3
tb_keep_mem             fail    23.2 ms    77 s    MAP_COUNT 0 during and after the
                                                   reset, 1 in period 59000,
                                                   expected 2
tb_keep_bf              fail    16.8 ms    56 s    MAP_DROPPED 0 in the reset,
                                                   IRQ_STATUS 0x04 after it
tb_keep_fe              fail    5.7 ms     20 s    CAPTURE_ARM_INDEX 0 after the
                                                   reset, header word 6 0 against
                                                   the model's 25
tb_keep_registers       fail    44.2 ms    164 s   MAP_DROPPED and BF_SATURATION 0
                                                   in resets, MAP_COUNT 0 after the
                                                   memory reset, IRQ_STATUS 0x64
                                                   against 0x40
tb_keep_registers_fe    fail    29.5 ms    107 s   CAPTURE_ARM_INDEX 0 in and after
                                                   the reset
======================  ======  =========  ======  ==================================

The three cases of capture frames cut on the port and of a request ended
twice were run on the RTL of commit d21ec45, which raised bit 3 once the
frame reader had passed the last word of a capture frame to the host FIFO
and refused a request twice when a host reset met its refusing window
check. Each fails there, as listed below, and passes on the RTL of commit
2c670ef.

========================  ======  =========  ======  ================================
Case                      Result  Simulated  Wall    Failure on the earlier RTL
========================  ======  =========  ======  ================================
tb_capture_port_cut_host  fail    7.7 ms     47 s    IRQ_STATUS 0x08 in period 8620,
                                                     expected 0x00, and 0x08 in
                                                     period 9720, expected 0x10
tb_capture_port_cut_mem   fail    9.8 ms     40 s    IRQ_STATUS 0x08 in period
                                                     10800, expected 0x10
tb_capture_refused_once   fail    7.6 ms     37 s    the run stops in repetition 10
                                                     with ``a capture frame request
                                                     ended that was not open``
========================  ======  =========  ======  ================================

A host write at 5 MHz lands no sooner than 11.4 µs after the one before, so
the shortest host reset of tb_testframe_host is 12 µs. No documented
stimulus makes CAPTURE_DROPS nonzero, so the register cases check it only
at 0.

8. Gate-Level Smoke Test
========================

``make gate`` simulates the netlist that ``make synth`` writes in the same
harness, through ``tests/cases/tb_gate`` (two maps on the 8 × 6 grid with
two snapshots and the shortest legal map period), against the model. The
netlist is written as Verilog by Yosys. ``tb/gate`` holds a stand-in EHXPLLL
that takes its clocks from the harness through the same DPI calls as the
simulation PLL, and a TRELLIS_IO stand-in without the high-impedance
compare that Verilator refuses at the top level.
``tb/gate/prepare_netlist.py`` fails on any cell type without a model.

``make gate-fault`` flips one INIT bit of a LUT in the band-filter read
address of front-end unit 0 and passes only if the harness then reports
map mismatches. The gate build and run take about 20 minutes (in the
``make full`` run of commit a71e957, 8 minutes to build and 11.5 to
simulate 12.88 ms), so ``gate`` and ``gate-fault`` run in ``make full``.
There the netlist passed with no failure, and the planted fault gave two
map mismatches.

8.1 Cell Models
---------------

The installed Yosys (0.69) has behavioural models of LUT4, TRELLIS_FF,
CCU2C, TRELLIS_DPR16X4 and the I/O flip-flops. It declares DP16KD,
MULT18X18D and ODDRX1F as black boxes, with their parameters and ports and
no behaviour, so the gate-level test takes those three from ``tb/prims``.
The RTL simulation uses the ``tb/prims`` models of the primitives that the
RTL instantiates. The model of each cell and its second reading are listed
below.

==========================  ==============  ===============================  ================
Cell                        Gate level      Second reading                   Check
==========================  ==============  ===============================  ================
LUT4, TRELLIS_FF,           Yosys           none                             none
TRELLIS_DPR16X4
CCU2C                       Yosys           project model, same trace        prims-ccu2c
DP16KD                      project         Yosys memory mapping (NOREG),    prims-ebr,
                                            data-sheet reference (all)       prims-reference
MULT18X18D                  project         data-sheet reference             prims-reference
ODDRX1F                     project         none                             none
IFS1P3DX, OFS1P3DX,         Yosys           project model, same trace        prims-io
OFS1P3BX, BB
==========================  ==============  ===============================  ================

``make gate GATE_PRIMS=yosys`` builds the same test in ``build/gate-yosys``
with the Yosys DP16KD in place of the project model. Every block RAM output
is then undriven, so that run must fail. It was run once, on the netlist of
release 2.0, and failed at the first register read-back from a block RAM
(runs/prims-yosys).

8.2 Primitive Checks
--------------------

``make prims-check`` runs in CI. It needs the synthesized netlist, whose
settings it checks (Section 8.3), and runs the checks listed below. Each
must pass, and each planted copy of a model must fail.

================  ==============================================  ================================
Part              Comparison                                      Planted copy that must fail
================  ==============================================  ================================
prims-reference   DP16KD and MULT18X18D models against a          none in the target
                  reference written from the block descriptions
prims-io          I/O flip-flop and pad models against the        none in the target
                  Yosys models, one trace
prims-ccu2c       CCU2C model against the Yosys model, one        second half carries CIN
                  trace of 294,912 samples                        instead of the first carry
prims-ebr         DP16KD model under the Yosys mapping of five    lane 0 byte enable writes
                  test memories against the memories themselves   every lane, collisions
                                                                  not counted
prims-configs     every DP16KD and CCU2C setting of the netlist   none in the target
                  against the settings run above
================  ==============================================  ================================

The CCU2C trace holds 64 settings. The first is the INIT pair of every
CCU2C in the netlists (0x96AA and 0x96AA, INJECT1_0 and INJECT1_1 "NO"),
the next three have the same INITs with the other injection settings, and
the rest have INITs and settings drawn from a fixed hash. Each setting sees
all 512 input combinations and then 4,096 random ones. The two models give
the same trace.

The test memories of ``tests/cases/prims/ebr_memories.sv`` are synthesized
by ``synth_ecp5``. Yosys maps them onto DP16KD through its own description
of the block, in which READBEFOREWRITE returns the old word on the writing
port, NORMAL leaves the output of the writing port unchanged, RESETMODE
ASYNC clears the read data at once, ADx[1:0] (18 bits) and ADA[3:0]
(36 bits) enable bytes, and INITVAL holds 18-bit words in 20-bit slots.
The mapped netlist, on the project model and the Yosys LUT and flip-flop
models, is compared with the source memory 0.5 ns after every edge and
during each asynchronous reset. Addresses are drawn from 10 or 12 words,
so that a read often meets a write of the same word in one cycle. The test
memories are listed below.

=================  ===========  ===========================  =====================================
Memory             Size         Ports                        Mapping
=================  ===========  ===========================  =====================================
ram_dual_shared    1024 × 18    A writes, A and B read,      two DP16KD 18-bit READBEFOREWRITE,
                                one clock                    70 flip-flops and 64 LUT4 around them
ram_dual_split     1024 × 18    both write and read,         one DP16KD 18-bit READBEFOREWRITE
                                two clocks
ram_wide_shared    512 × 36     A writes, B reads,           one DP16KD 36-bit, 89 flip-flops and
                                one clock                    47 LUT4 around it
ram_wide_split     512 × 36     A writes, B reads,           one DP16KD 36-bit
                                two clocks
rom_table          1024 × 18    A reads                      one DP16KD 18-bit READBEFOREWRITE
=================  ===========  ===========================  =====================================

The two readings differ at a collision between the ports. The Yosys
description gives a result for a read and a write of one word in one cycle
only on one port (WRITEMODE). When the two ports share a clock and the
memory must return the old word, Yosys delays each write by one cycle and
bypasses the read around the block, which is the logic listed in the table
above. The project model returned the old word there, a result that the
block is not described to give. The Yosys reading is the right one,
because the block's modes are defined per port and nothing defines the
other port's view of the same edge. The project model now counts every edge
at which one port reads or writes a word that the other port writes and
reports the first one of each instance as undefined. It still returns the
old word, because Verilator cannot carry an unknown word through the
gate-level test. Three direct instances on one clock (36-bit NOREG, 36-bit
OUTREG and 18-bit READBEFOREWRITE with both ports writing) must count exactly
the collisions that the bench predicts, 846, 846 and 479 in 200 µs. In the
gate-level test of the release 2.0 netlist the model reported collisions in
four inferred blocks (registers.geometry_ram, registers.weight_ram,
scheduler.geometry and video.line_ram), which the synthesis left without
read-first logic. The test passed with the old word (runs/prims-yosys).
None of those reads is used, for the reasons given in the ACAM Design
Specification (Sections 4.4, 8 and 16.3). A checker module of each of the
three modules in ``tb/sim`` stops the simulation if one is
(runs/ebr-collisions). The checkers are kept out of ``rtl/`` because Yosys
carries source lines into cell names, so any line added there changes the
netlist. Verilator builds take them by ``bind`` statements. Icarus has no
``bind``, so ``tb_fourstate``, ``tb_spi_regs`` and ``tb_video_port``
instantiate them on the hierarchy, and the gate-level build leaves them out.
``make unit`` runs a
planted copy of each module against its check, and each must stop: the
register file without the geometry bypass and with the weight copy taken in
a held write (``tb_spi_regs``), the video port with the fill let into a half
that is being sent (``tb_video_port``), and the map scheduler with the commit
moved to cycle 300 (``tb_map_scheduler``).

Yosys maps no OUTREG setting, so the output registers of DP16KD have only
the data-sheet reading of ``tb/gate/tb_prims.sv``. That reference drives
RSTB of the 36-bit OUTREG block, as 40 instances of the netlist do. RSTB
clears the output register ahead of OCEB. Whether it also clears the read
latch is not described, so the output is not compared again until a read
without RSTB has reached it.

8.3 Netlist Settings
--------------------

``tb/prims/check/prim_configs.py`` lists the DP16KD settings (parameters
and the control pins that are driven rather than tied) and the CCU2C
settings of a netlist. It fails on a setting that no check runs, taking
the CCU2C settings from the trace and the DP16KD settings from the mapped
test memories and from a table of the reference bench. With the reference
entry of the 36-bit OUTREG block changed to RSTB tied low, it reports the
104 instances of that setting as not covered and fails. The settings of the
netlists of release 2.0 (commit 0340234) and release 1.0.1 are listed
below.

=================================================  ==========  =========  ==========================
DP16KD setting                                     Release     Release    Checked by
                                                   2.0         1.0.1
=================================================  ==========  =========  ==========================
18/18 NOREG, RESETMODE ASYNC, READBEFOREWRITE      11          10         mapping, reference
36/36 NOREG, RESETMODE ASYNC, NORMAL               6           5          mapping, reference
18/18 OUTREG, RESETMODE SYNC, NORMAL               12          12         reference
36/36 OUTREG, RESETMODE SYNC, NORMAL               104         104        reference
=================================================  ==========  =========  ==========================

Every instance has CSDECODE "0b000" with CSx tied low, GSR "DISABLED" and
RSTA tied low. RSTB is tied low except on 40 of the 36-bit OUTREG
instances, and the NOREG instances never use their asynchronous reset. The
CCU2C of both netlists are all of one setting, 8,473 and 8,250 cells.

8.4 Limits
----------

The smoke test has these limits. DP16KD with output registers, MULT18X18D
and ODDRX1F have no reading from the installed tools, so a misreading
shared by the project model, its reference and the RTL passes. ODDRX1F has
no check at all. The CCU2C trace uses known inputs only, so the two models
may still differ on unknown values. The test clocks never share an edge
between different clocks, so a collision between ports on two clocks that
meet is not run. Timing, global set and reset and unknown values are not
simulated at gate level. The case sends no capture frame and has no reset
in mid-traffic, no drift and no band or grid change, so the capture writer
and frame reader are not exercised at gate level.

9. Unit Benches of Release 2.1
==============================

9.1 Health monitor
------------------

``make unit-fe`` runs tb_health_monitor, a Verilator bench of
health_monitor with its two halves and fe_timing, against a C++ reference
written from the definitions of the ACAM Design Specification, Sections
17.2 to 17.4. The bench drives pdm_data_q with the bit of each microphone
in the cycle of its capture phase and with random levels in every other
cycle, so a monitor that samples at the wrong phase fails. It places the
ring words in the front-end sample cycles, pulses the map starts, changes
the enable, hold and limits, and reads the registers through the read
port in chosen cycles. A seed option draws other stimulus, and seeds 1 to
8 pass. The run is made of the segments listed below.

==============  ===========================================================
Segment         Content
==============  ===========================================================
basic           default limits, enable and hold against the map starts,
                reads, periods of 16 to 31 samples, front-end reset in
                mid-period
limits          limits at and beyond their clamps, other capture phases,
                RESET_N
early reset     front-end reset early in the period after the first
                publication
late enable     monitor enabled from map 2, a period that ends in the reset
reset after     front-end reset in the cycle after the publication at the
publication     start of map 2
longest period  P = 4,095: T at 786,240, L saturated, E at the top of its
                range (full run only)
many maps       262 maps, so the map number wraps in the summary (full run
                only)
==============  ===========================================================

Every run must reach 36 listed cases, among them L = U − 1 and L = U, each
limit written beyond its clamp, A = T >>> c and T >>> c − 1 on even and
odd microphones, E at 2^27 − 1 and 2^27, a hold set before, in and after
the map start cycle, reads in the publication cycle and during the
front-end reset, and a front-end reset in the cycle after a publication.
The full run must reach four more. A case not reached
fails the run. The full run simulates 29.7 million cycles in about 1.5
minutes.

The target also builds a copy of the monitor with 26 planted faults,
selected at run time, and requires each to fail a short run with an error
of its own check. The bench's timing check must fail with the map starts
moved one cycle, and its case count with the hold procedures left out.
The bench drives only the ring write order of the present fe_unit and runs
periods of 16 to 31 samples and of 4,095 only.

A front-end reset in the cycle after a publication must follow the ACAM
Design Specification, Sections 17.3 and 17.10. The publication pulse is
still seen in that cycle, because ``published`` is a register that the
reset clears only at the next edge, so IRQ_STATUS bit 6 is set. The set
just published is cleared with the rest, and every figure, flag word,
HEALTH_MAP and HEALTH_SUMMARY reads 0 from the reset on, until the start of
map 1 publishes period 0. A copy of the monitor whose set and pulse
registers take the reset asynchronously fails the segment alone, with
``ERROR published: reset after publication cycle 541106: 0, expected 1``,
while the other segments pass.

9.2 SDRAM self-test
-------------------

``make unit-mem`` runs tb_sdram_selftest, a Verilator build of sdram_ctrl
with the I/O primitives, against the SDRAM model and the video receiver
of the top-level testbench (Sections 3.3 and 3.4). A reference derives the
results of each board fault from the ACAM Design Specification, Section
17.8, so the verdict, phase bits, line masks and first failure are checked
for every case. The 22 cases run in three processes and are listed below.

===========  ================================================================
Case         Content
===========  ================================================================
receiver     the test frame check passes a well-formed frame and fails one
             with a forced VID_D line, naming that line alone
control      refusals outside test mode, test frames and their counts, a
             request while one waits, starts while running or waiting,
             leaving test mode in a running and a waiting test, a memory
             reset during a test, a start that waits for the
             initialisation, a repaired board
none         healthy device: passed, with the time at stride 6 within 1% of
             the specification's table
faults       DQ5 stuck at 0, DQ12 stuck at 1, DQ3 and DQ4 shorted, DQ9 and
             DQ14 shorted as wired OR, A7, A4 and A12 stuck at 0, A3 and A11
             stuck at 1, A6 and A8 shorted, A9 and A11 shorted as wired OR,
             BA0 and BA1 each stuck at 0 and at 1, BA0 and BA1 shorted as
             wired AND and as wired OR, BA0 and BA1 each open
===========  ================================================================

Every fault case must give the results of the reference, name exactly the
faulty lines, send no ACTIVE to an open bank and count no protocol
violation, except exactly one MODE with a bank line high when BA0 or BA1
is stuck at 1. All 22 cases and their 207 checks pass. At stride 6 the
test takes 1,664,102 cycles against 1,663,351 in the table, and phases 0
and 1 take 1,171 cycles.

``make unit-mem`` also builds the self-test without its precharge at a
change of bank (``selftest-no-precharge``) and runs the eight bank-line
cases on it. The engine then opens a bank that it believes closed while
the faulty line sends the ACTIVE to a bank whose row is still open, so each
case must count an ACTIVE to an open bank in a completed run. The build and
the runs add about 15 s. The counts are listed below.

=====================  ======  ==========================================
Case                   Count   First ACTIVE to an open bank
=====================  ======  ==========================================
BA0 stuck at 0         10      burst at 2^22 of phase 1, first round
BA0 stuck at 1         10      burst at 2^22 of phase 1, first round
BA0 open               10      burst at 2^22 of phase 1, first round
BA1 stuck at 0         2       burst at 2^23 of phase 1, first round
BA1 stuck at 1         2       burst at 2^23 of phase 1, first round
BA1 open               2       burst at 2^23 of phase 1, first round
BA0, BA1 wired AND     12      burst at 2^22 of phase 1, first round
BA0, BA1 wired OR      10      burst at 2^23 of phase 1, first round
=====================  ======  ==========================================

Phase 1 gives two of them, or four under the wired AND. In phases 2 and 3
a fault adds one at each change of bank in address order between two
banks that it joins, which a BA0 fault and both shorts do twice in each
of the four passes. A BA1 fault joins bank 0 with bank 2 and bank 1 with
bank 3, so the first burst of bank 2 finds the last row of bank 0 already
closed by a refresh made during bank 1.

Two targets of ``tb/unit/mem/Makefile`` run outside CI.
``selftest-whole`` tests the whole array at s = 0 on a healthy device in
about 55 s. It takes 68,722,932 cycles against 68,727,889 in the table
(−0.007%), or 0.687 s against the bound of 0.697 s. ``selftest-plants``
runs 25 planted changes of the bench, each on its case, and requires the
named check to fail. It requires ``selftest-no-precharge`` as well, so all
25 plants and the eight cases without the precharge are caught.

``make unit-mem-faults`` (in CI) plants seven older faults of the memory
domain, in the FIFO, the SDRAM engine, the capture writer and the refresh
setting, and requires each bench to fail. It runs four plants at a time
(FAULT_JOBS) and took 1 min 49 s alone on commit 96385d3, against 4 min
42 s one at a time.

10. Unit Benches of Release 2.2
===============================

10.1 Geometry take
------------------

``make unit-fe`` runs tb_geometry_take, a Verilator bench of reg_file,
fe_timing and map_scheduler with the collision checks bound in. Maps of
16 baseband samples with one snapshot carry an apply each, and in every
map the bench writes one geometry word in cycle C + d of the commit C.
Words 0, 64 and 127 are written at every d from −4 to +129, that is from
the last cycle of PDM period 192·m_k + 10 to the first cycle after the
copy. Two cycles after each write the word is read back, and it must
return the written value. Once the copy has ended all 128 words of the
active geometry are compared with the shadow set as it stood before the
write, with the new word only for d = −4, and the shadow word and a second
read must hold the new value. A final apply checks that the last word
reaches the next set. The same three words are then written from the
sixth cycle before a front-end release to cycle 128 after it, and the
reset copy must hold the new word only for a write five or more cycles
before the release. The run takes about 12 s.

The results on the present RTL and on two others are listed below.

===============================================  ========  ==================
RTL                                              Result    Failing cases
===============================================  ========  ==================
present                                          passes    none of 809
held write released one cycle early (planted)    fails     C − 3 and
                                                           release − 4, each
                                                           of the three words
release 2.1 (commit d39b691)                     fails     412: word i from
                                                           C − 3 to C + 1 + i
                                                           and from
                                                           release − 4 to
                                                           release + i
===============================================  ========  ==================

The planted copy is built and run by the target on d = −4 to −2 and must
fail on word 0 at C − 3. The bench runs clk_bf at 38.5 MHz, because it
only returns the acknowledge of the descriptor handshake. A host read in
the cycle in which a held write falls due, which no SPI frame can make, is
not run.

11. Lockstep and Gray Code Checks
=================================

Several units keep their own copy of front-end state instead of taking it
from the front end. The health monitor counts the PDM phase itself, the
level monitor and the calibration unit take the channel, band and index of
all four front-end units from unit 0, and the calibration unit delays the
front end's written pulse by a fixed 22 cycles. Each unit also carries a
private copy of fe_timing. These copies are right only while every unit
runs in lockstep with the shared timing block. Check modules in
``tb/sim`` compare them cycle by cycle and stop the simulation with
``$fatal`` at the first difference. A Gray code check does the same for
every crossing source that ``scripts/check_crossings.py`` classes as a Gray
code. The checks are listed below.

======================  ================  =========================================
Module                  Bound to          Compares in every cycle out of reset
======================  ================  =========================================
front_end_lockstep      front_end         phase, running, sample cycle, sample and
                                          baseband index and history count of each
                                          unit copy with the shared block. Valid,
                                          last, band and index of units 1 to 3 with
                                          unit 0, and their microphone with
                                          16u + the channel of unit 0. Capture
                                          valid and channel. written only on the
                                          band 1 word of channel 15
calibration_unit_order  calibration_unit  the microphone, band and index of every
                                          calibrated write with those of the word
                                          taken 7 cycles earlier, tracked through
                                          a copy of the unit queues. written only
                                          with the calibrated last word of unit 3
level_monitor_order     level_monitor     the word that each take removes from a
                                          unit queue with the microphone
                                          {step[2:1], channel} and band step[3]
                                          that it is summed as
health_phase_check      acam_top          phase counter and period flag of
                                          pdm_health with those of the front end's
                                          timing block
gray_code_check         async_fifo,       wr_gray, rd_gray and written_gray change
                        map_scheduler     by at most one bit per edge of their
                                          own clock
======================  ================  =========================================

A Gray code may fall to 0 in one step only at a clear. The FIFO pointers
are zeroed only under the clear handshake, while the peer ignores them,
and the written count only under rst_fe, whose crossing fe_reset_cross
holds the beamformer. The check therefore allows a step to 0, and only to
0, at the edge after the clear condition (``wr_clearing && rd_ack_sync2``,
``rd_acknowledging`` or ``rst_fe``). The step under rst_fe is safe only if
fe_reset reaches the beamformer no later than the new code, which the
check does not show. A soft front-end reset comes from a clk_fe register,
so rst_fe rises just after a clk_fe edge and the code falls one clk_fe
period later, after at least two clk_bf edges have sampled rst_fe. RESET_N
and a loss of lock reset clk_bf as well.

Verilator builds take the checks by ``bind``. The checks are in every
top-level build, because the file list takes all of ``tb/sim``, and in
every unit bench that contains a checked module, as listed below.
``tb_fourstate``, ``tb_async_fifo`` and ``tb_health_monitor`` instantiate
them on the hierarchy, because Icarus has no ``bind`` and the health
monitor bench has no front end. The bench timing block stands for the front
end there. The gate-level build leaves them out.

=================================  ======================================
Bench                              Checks
=================================  ======================================
tb-short and every top-level case  all
tb_fourstate                       all
tb_front_end                       front_end_lockstep
tb_calibration_unit                calibration_unit_order
tb_health_monitor                  level_monitor_order, health_phase_check
tb_map_scheduler,                  gray_code_check of written_gray
tb_calibration_take, tb_testmap,
tb_map_scheduler_beamformer
tb_async_fifo, tb_sdram_ctrl       gray_code_check of both pointers
=================================  ======================================

``tb_fourstate`` runs 20 µs, which ends before the first ring write, so it
exercises only the timing, phase and Gray code checks.

``make assert-plants`` runs five planted copies, and each must stop its
bench with the message of the check named below. It takes about 35 s from
a clean build folder and runs in CI.

=============================  ===================  =======================
Planted fault                  Bench                Stopped by
=============================  ===================  =======================
pdm_health phase reset to 1,   tb_fourstate         health_phase_check
one cycle ahead
timing copy of unit 3 taking   tb_fourstate         front_end_lockstep
rst_fe one cycle longer
written taken from stage 20    tb_calibration_unit  calibration_unit_order
of the delay, one cycle early
level monitor taking the       tb_health_monitor    level_monitor_order
units in reverse order
write pointer counted in       tb_async_fifo        gray_code_check
binary
=============================  ===================  =======================

``make gray-checks`` reads the crossing list of ``make crossings`` and the
synthesized netlist. It finds the register of each launching cell of a Gray
code bit by the name holding ``gray`` in the cell's own instance, as the
crossing check recognises it, and the RTL file from the cell's source
line. Yosys keeps the top bit of a code in the binary register that equals
it, so that cell is traced by its net name. Every source must have a bound
``gray_code_check`` and every check a source, or the target fails. It
finds three sources on the netlist of this release, the write and read
pointers of async_fifo (capture_fifo, map_fifo, host_fifo) and written_gray
of map_scheduler. The target also runs two bad inputs, the checks without
the binding of written_gray and with a stray check of ``wr_bin``, and each
must fail.

No check fires on the RTL of commit 5b890e4. On that commit ``tb-short``
passed all 33 short cases and the four listed drift seeds in 20 minutes
at three jobs, ``make unit`` passed in 7 minutes, and ``tb_fourstate``
passed. A top-level build with the phase plant above stopped tb_basic at
2.06 µs in health_phase_check, so the binding into acam_top is live in
Verilator as well. The checks add nothing under ``rtl/``, and the netlist
that ``make synth`` writes is byte-equal before and after them (SHA-256
698ffe98…d74634).
