======================================================
ACAM Ultrasonic Leak Camera FPGA: Design Specification
======================================================

1. Design
=========

The image turns 64 PDM MEMS microphones into two 80 × 60 band-power maps
every 40 ms and keeps a pre-trigger record of all 64 decimated channels in
SDRAM. It runs in an LFE5U-85F, speed grade 8, CABGA381, from one 25 MHz
oscillator. The host reads maps and captures through an 8-bit video port and
controls the device through SPI registers. Port-level behaviour is given in
the ACAM Interface Specification. This document fixes the arithmetic,
formats, schedules and internal interfaces, and derives the main sizes.

Every arithmetic step below is defined exactly. The RTL and the C++ model
implement the same integer operations, so maps and capture records agree bit
for bit. The notation used throughout is as follows.

=================  ============================================================
Notation           Meaning
=================  ============================================================
``a >>> s``        arithmetic shift right (floor division by 2^s)
``rnd(a, s)``      ``(a + 2^(s-1)) >>> s`` for s > 0, ``a`` for s = 0
``sat(a, L)``      ``a`` limited to the range −L to +L
``usat(a, L)``     ``a`` limited to the range 0 to L
``frac_b(a)``      the low b bits of ``a`` as an unsigned number
=================  ============================================================

Channel m (0 to 63) is microphone m. It is carried on PDM line
L = m >>> 1 and is the rising-edge microphone of that line when m is even and
the falling-edge microphone when m is odd. Line L is clocked by PDM clock
output L >>> 2 and processed by front-end unit m >>> 4. Beamformer lane
m mod 12 owns the microphone.

2. Clocks and Rates
===================

The clocks come from two EHXPLLL fed by the 25 MHz oscillator. The system
PLL has a 500 MHz VCO and makes every clock but clk_host, which has a PLL of
its own with a 625 MHz VCO. The clocks are listed below.

=========  =========  ===========  ===========================================
Clock      Frequency  PLL output   Contents
=========  =========  ===========  ===========================================
clk_fe     50 MHz     system       PDM capture, front end, ring write ports,
                      CLKOS3 /10   capture source, map scheduler, SPI slave,
                                   registers
clk_bf     125 MHz    system       ring read ports, generators, lanes, adder
                      CLKOP /4     tree, power integration, map buffers
clk_mem    100 MHz    system       SDRAM controller, arbiter, writers, reader
                      CLKOS /5
clk_sdram  100 MHz    system       SDRAM_CLK output cell only, 6.25 ns after
                      CLKOS2 /5    clk_mem
clk_host   62.5 MHz   host         video port
                      CLKOP /10
=========  =========  ===========  ===========================================

clk_sdram is not a clock domain. It clocks only the ODDRX1F that forwards
SDRAM_CLK, and the SDRAM read data are captured on clk_mem. Clock settings,
site placement and the lock are given in the ACAM Pins, Clocks and Resets
document, Section 3.1.

The rates of the chain follow from the PDM clock, as the next table shows.

=====================  =================  ====================================
Point                  Rate               Relation
=====================  =================  ====================================
PDM clock              3.125 MHz          clk_fe / 16
CIC output (input      130,208.33 Hz      PDM / 24, 384 clk_fe cycles
sample)
Baseband sample        16,276.04 Hz       input / 8, 3,072 clk_fe cycles,
                                          7,680 clk_bf cycles
Map period             39.998 ms          651 baseband samples (default)
=====================  =================  ====================================

The PDM clock is made as data. A 4-bit phase counter in clk_fe counts 0 to
15. The PDM clock outputs are high while the counter is 0 to 7 and low while
it is 8 to 15. Counter value 0 of PDM period k is the rising edge that starts
period k. Period 0 is the first period after the release of the front-end
reset, and the outputs are held low during that reset. The output register
leaves the front-end reset low, so in period 0 the pins rise at counter
value 1 and stay high for seven cycles.

3. Front End
============

3.1 PDM capture
---------------

Each PDM line is registered in its I/O cell on every clk_fe edge. The bit of
the rising-edge microphone of period k is the I/O register value taken when
the phase counter equals the rise phase, and the bit of the falling-edge
microphone is the value taken when the counter equals the fall phase, both
within period k. The phases are set in the PDM_PHASE register. The rise phase
must lie in 1 to 8 and the fall phase in 9 to 15. A PDM bit b is used as the
value 2b − 1.

The falling-edge microphone samples its modulator 8 clk_fe cycles (160 ns)
after its partner. Both are assigned to the same PDM index k, so channel m
odd is 160 ns late against channel m − 1. That offset is 1/384 of a baseband
sample and is removed in the delay generators (Section 5.1).

3.2 CIC decimator
-----------------

The CIC has N = 4 integrators at the PDM rate and 4 combs at the input
sample rate, with R = 24 and M = 1. All registers are 20 bits wide and wrap.
Integrators and combs start at zero on the front-end reset. Input sample j
(the CIC output) is formed after PDM index 24j + 23 has entered the
integrators. Its value y_j is exactly the convolution of the ±1 sequence,
taken as zero before index 0, with the kernel (1 + z^−1 + … + z^−23)^4, whose
gain is 24^4 = 331,776. The result is rounded to 18 bits for the FIR:
``c_j = rnd(y_j, 2)``, which lies within ±82,944.

3.3 Droop FIR
-------------

The droop FIR has 15 symmetric 18-bit coefficients h_d. Its output is the
capture word and the mixer input:

``d_j = sat( rnd( Σ_{i=0}^{14} h_d[i] · c_{j−i}, 17 ), 32767 )``

with c taken as zero before index 0. The accumulation is exact (40 bits).
The coefficients are chosen so that a PDM sine of amplitude A at a frequency
between 20 and 50 kHz gives a droop FIR output of amplitude 32,768 · A, so the
16-bit capture word is full scale at PDM full scale. The CIC droop over that
range is −1.36 dB at 20 kHz and −8.86 dB at 50 kHz. The coefficients, their
generator and the flatness they reach are given in Section 3.7. A saturation
increments the front-end saturation counter.

3.4 Band oscillators and mixers
-------------------------------

Each band b (0 or 1) has a frequency word F_b of 17 bits. The band centre is
f_b = F_b · 130,208.33 / 2^18 Hz, so the resolution is 0.497 Hz and 20 to
50 kHz is F = 40,265 to 100,663. One oscillator per band serves all 64
channels. Its 18-bit phase accumulator θ_b starts at zero on the front-end
reset and advances by F_b after every input sample, so input sample j of every
channel is mixed with the same phase θ_b(j) = frac_18(Σ F_b). The
oscillator uses the F_b that is active for input sample j (Section 4.4).

The carrier table holds 1,024 entries ``COS[i] = round(131071 · cos(2πi/1024))``
and ``SIN[i] = round(131071 · sin(2πi/1024))``, rounded half away from zero.
The mixer uses index ``i = θ_b(j) >>> 8`` and forms

``mI_b,j = rnd( d_j · COS[i], 15 )``  and  ``mQ_b,j = rnd( −d_j · SIN[i], 15 )``,

each within ±131,067 and 18 bits wide. The same table is used by the carrier
rotation (Section 5.3).

3.5 Band filters and decimation
-------------------------------

Each band has a 32-tap low-pass filter h_b of 18-bit coefficients whose sum
is exactly 2^17, decimating by 8. Baseband sample n of band b and channel m
is formed from input samples up to 8n + 7:

``xI_b,n = sat( rnd( Σ_{i=0}^{31} h_b[i] · mI_b,8n+7−i, 17 ), 65535 )``

and likewise ``xQ`` from ``mQ``, with m taken as zero before input sample 0.
The limit of ±(2^16 − 1) keeps one guard bit, so the difference of two
samples fits 18 bits. A saturation increments the front-end saturation
counter. The same coefficients serve both bands. A passband tone at the band
centre with droop FIR amplitude a gives a baseband magnitude of 2a, so PDM
full scale corresponds to a baseband magnitude of 65,536 and the limit.

The filter passes ±2.0 kHz about the band centre and stops from ±14.28 kHz,
where the first alias of the passband falls after decimation. Linear
interpolation of the envelope (Section 5.2) loses at most
20·log10(cos(π · 2.0 / 16.276)) = −0.66 dB at the passband edge, which is the
specified limit of 0.7 dB.

3.6 Time-sharing
----------------

Each front-end unit serves 16 channels with three multipliers at 50 MHz, so
every channel has 24 cycles of each multiplier per input sample. The droop
FIR takes 15 products, the mixers 4 and the band filters 16 per channel and
input sample. The order of accumulation inside a unit is free, because every
sum is exact before its single rounding.

The two EBRs of a unit never see a read and a write of one word at one
edge. The droop FIR delay line is written in cycles 4 to 19 of an input
sample and read for the filter in cycles 23 to 278. The band accumulators
are read and written with their stream field one apart, so the two
addresses always differ. Both schedules are fixed by the input sample
cycle.

3.7 Coefficients
----------------

The coefficients are generated by scripts/design_filters.py, which also
writes the carrier table, and are stored in rtl/generated and model/generated.
The droop FIR is a least-squares fit over 20 to 50 kHz and the band filter an
equiripple low-pass whose passband budget is the 0.04 dB left by the
interpolation loss. The quantised taps are listed below for the first half
of each filter, and the others follow from h_d[14 − i] = h_d[i] and
h_b[31 − i] = h_b[i].

====  ========  ========
i     h_d[i]    h_b[i]
====  ========  ========
0     −276      −175
1     175       −355
2     −1,800    −627
3     1,871     −926
4     −7,698    −1,163
5     12,567    −1,216
6     −37,470   −939
7     100,497   −200
8               1,090
9               2,944
10              5,279
11              7,908
12              10,565
13              12,939
14              14,726
15              15,686
====  ========  ========

The figures of the quantised coefficients are given below.

============================================  ===================
Figure                                        Value
============================================  ===================
CIC and droop FIR flatness, 20 to 50 kHz      0.0026 dB
CIC and droop FIR peak outside the band       −0.002 dB
CIC and droop FIR gain at DC                  −3.34 dB
Band filter passband ripple, ±2.0 kHz         0.037 dB
Band filter attenuation, 14.28 to 65.1 kHz    60.9 dB
Σ|h| of droop FIR and band filter             224,211 and 153,476
============================================  ===================

Because the chain gain stays at or below 0 dB at every frequency, only
in-band signals near PDM full scale can saturate the droop FIR. An all-ones
PDM input gives a droop FIR output of 22,297.

The oscillator phase is continuous across a band change: θ_b(0) = 0 and
θ_b(j + 1) = θ_b(j) + F_b(j), where F_b(j) is the frequency active for input
sample j.

4. History Rings and Map Schedule
=================================

4.1 Ring layout
---------------

Each microphone has one ring in one EBR organised as 512 words of 36 bits.
Word address {b, n[7:0]} holds baseband sample n of band b with xI in bits 35
to 18 and xQ in bits 17 to 0, each in two's complement. A ring holds 256
samples per band (15.7 ms). The write port is on clk_fe and the read port on
clk_bf.

4.2 Written count
-----------------

The front end writes sample n of every channel and both bands within
baseband period n + 1. When the last of those 128 writes has been made, the
written count W becomes n + 1. W is 32 bits in clk_fe and crosses to clk_bf as
a 16-bit Gray code through two flops, and the beamformer compares it modulo
2^16.
After a front-end reset W is 0.

4.3 Map schedule
----------------

Maps start at fixed baseband indices counted from the front-end reset.
Map k starts at ``m_k = H + k · P``, where H = 144 is the history length and P
is the map period (MAP_PERIOD, default 651). Snapshot s of map k is taken at
``n_s = m_k + S · s`` for s = 0 to N − 1, where S is the snapshot spacing
(SNAPSHOT_SPACING, default 10) and N the snapshot count (SNAPSHOTS, default 64,
at most 64). A register set is legal only when ``S · (N − 1) + 2 ≤ P``, so the
last snapshot's reach ends before the next map starts.

A snapshot reaches samples n_s − 128 to n_s + 1 (Section 5.2). It is released
to the beamformer when ``W ≥ n_s + 2``. It is late when the beamformer starts
it with ``W > n_s + 64``, and a late snapshot makes its map invalid. The writer
then still stays more than 60 samples behind the oldest sample in use.

4.4 Register apply and band change
----------------------------------

The imaging registers and the geometry (Section 9) have a shadow copy written
by the host and an active copy used by the chain. An apply command copies the
whole shadow set into the active set at the next map start m_k. The front
end mixes input sample 8·m_k, formed from PDM periods 192·m_k to
192·m_k + 23, from PDM period 192·m_k + 27 on. The map scheduler commits the
set in cycle 3 of PDM period 192·m_k + 11 (phase counter value 3), 254
clk_fe cycles before the map start, and copies the geometry during the
following 128 cycles.

A write or an apply command arrives in the clk_fe cycle in which the
register file takes it. A shadow register reaches the scheduler four cycles
after its write, and the scheduler delays the apply command by the same
four cycles, so the commit sees exactly the writes and applies that arrived
by the last cycle of PDM period 192·m_k + 10. The decision is therefore made
by PDM period, as the table below shows for every clk_fe cycle of arrival.

==============================================  =============================
Arrival of an apply command or shadow write     Takes effect with
==============================================  =============================
PDM period 192·m_k + 10 or earlier              the set of map k
PDM period 192·m_k + 11 or later                the set of map k + 1
==============================================  =============================

A shadow write that arrives between an apply command and the end of PDM
period 192·m_k + 10 joins that apply, and one that arrives later is left for
the next apply. The model takes a register event at the start of its PDM period and
takes the set at the start of PDM period 192·m_k + 11, so an arrival in
period p is its event of period p + 1 and model and RTL agree for every
arrival cycle.

The geometry follows the same rule. The copy reads word i in cycle C + 1 + i
of the commit C, so the register file holds every host write of a geometry
word for five cycles before it writes the shadow EBR. A write that arrives
by cycle C − 4, the last cycle of PDM period 192·m_k + 10, therefore reaches
the EBR by cycle C + 1 and joins the set. A later one would reach it while
the copy still reads, and it stays held until the copy has read word 127 in
cycle C + 128. The copy is timed from calibration_take, which is asserted in
cycle C + 1 and through a front-end reset up to its release. The reset copy
is thus held in the same way and takes the writes that arrived by the fifth
cycle before the release, like the rest of the reset set. A host read of a
held word returns the written value. Geometry words reach the device at
least 319 clk_fe cycles apart (32 SCLK periods at 5 MHz less one cycle of
synchronizer uncertainty), and a write is held for at most 133 cycles, so
one held word is enough. A held write that falls due in the cycle of a host
read waits one cycle for the shared EBR port. A read comes at least 24 SCLK
periods after a write, so this only happens after a copy.

From the map start on the mixers use the new F_b for input samples 8·m_k
and later, and the beamformer uses the new set for map k and later. This is the one baseband index for both
mixers and generators at which bands change. The next map starts at
m_(k+1) = m_k + P, with P taken from the set active for map k.

When a set is applied whose snapshots do not fit its period
(S · (N − 1) + 2 > P), the snapshot count is reduced to ⌊(P − 2)/S⌋ + 1 and
the map header shows the reduced count. The upgrade image also limits the
count by the worst-case beamformer schedule (Section 16.4). After a
front-end reset the shadow set is active for map 0 without an apply.

The map scheduler keeps the index B of the last history break. B is 0 after
the front-end reset and becomes m_k when an apply at m_k changes F_0 or F_1.
Map k is valid only if ``m_k − B ≥ H`` and it is complete, so every sample
that it reads, and the filter history of those samples, was made after the
reset with one set of band frequencies. The history length H = 144 covers the
reach of 129 samples and 15 samples of filter settling (the CIC, droop FIR
and band filter together span 1.8 baseband samples). The first map after a
front-end reset, map 0, starts at index 144 and is valid. With P = 651 the
first map after a band change is invalid and the next one is valid.

A change of grid, geometry, snapshot count or shift breaks no history,
because every map is made with one active set.

The device does not define the word that one port of an EBR reads at the
edge at which the other port writes that word, so neither geometry EBR uses
such a read. In the shadow EBR of the register file the host port writes
and the scheduler port reads for the copy. When both ports address one word
in a write cycle, a registered compare passes the written word to the
scheduler in place of the block output. This covers a held write that
reaches the EBR in the first cycle of a copy and also the clear after
rst_reg, whose 128 writes meet the 128 reads of the copy that follows the
reset, so the active geometry of map 0 is zero
only through this bypass. In the active EBR of the scheduler the copy
writes in clk_fe and the beamformer reads in clk_bf. The beamformer takes
the read data only while it reads the geometry for a descriptor, between
the request and its acknowledge. A commit waits for the acknowledge, and
its copy ends at least 126 clk_fe cycles before the map start that sends
the next request. After a front-end reset the copy begins two clk_fe cycles
after the release, when fe_reset has already returned the beamformer setup
to idle. The only reads that meet a copy write are therefore the idle reads
of word 0, whose data is dropped. In simulation the register file stops
when the scheduler port takes a block word in a collision cycle or when a
geometry write arrives while another is held, and the scheduler stops when
a copy write falls while a descriptor is outstanding.

5. Beamformer
=============

5.1 Delay generation
--------------------

The beamformer forms for every pixel the delay of each microphone in
baseband samples, in signed fixed point with 24 fraction bits, from the
active registers listed below.

=============  ======  =========  ============================================
Register       Width   Unit       Meaning
=============  ======  =========  ============================================
gx_m, gy_m     18 s    2^−14      microphone position times f_bb / c, in
                                  samples per unit direction cosine
u0, du         18 s    2^−16      direction cosine of column 0 and its step
v0, dv         18 s    2^−16      direction cosine of row 0 and its step
D              7 u     1          delay base in samples
=============  ======  =========  ============================================

For microphone m the increments and start are

| ``A_m = (gx_m · du) >>> 6``
| ``B_m = (gy_m · dv) >>> 6``
| ``C_m = D · 2^24 + ((gx_m · u0) >>> 6) + ((gy_m · v0) >>> 6) + E_m``

where E_m = 43,691 (1/384 sample) for odd m and 0 for even m. The delay of
pixel (r, c) is exactly ``τ_m = C_m + r · B_m + c · A_m``, 36 bits signed,
which the generators reach by stepping in integer arithmetic, so the order of
stepping does not matter. The delay delivered to the lane is

``t_m = usat( rnd(τ_m, 14), 131071 )``,

unsigned with 10 fraction bits and at most 127.999 samples.

For a source in direction (u, v) a microphone at position (x, y) hears the
wavefront (x·u + y·v)/c earlier than the array origin. The delay
τ = D + (x·u + y·v)·f_bb/c aligns it with the origin delayed by D samples.

5.2 Read position and interpolation
-----------------------------------

For snapshot index n_s the read position is ``n_s − t_m/1024``. With
``q = −t_m``, the lane reads samples ``a = n_s + (q >>> 10)`` and a + 1 and
uses the fraction ``f = frac_10(q)``. Each of xI and xQ is interpolated as

``x = x[a] + rnd( f · (x[a+1] − x[a]), 10 )``,

which stays within ±65,535. The ring address of sample a is {b, a[7:0]}.

5.3 Carrier rotation
--------------------

The carrier phase follows the delay. With the active F_b of the map, the
product ``P = F_b · t_m`` (34 bits, unit 2^−25 cycle) gives the table index
``i = frac_10(P >>> 15)``. The interpolated sample is rotated by the
conjugate phasor:

| ``yI = rnd( xI · COS[i] + xQ · SIN[i], 17 )``
| ``yQ = rnd( xQ · COS[i] − xI · SIN[i], 17 )``

Each product fits one MULT18X18D. The derivation: the mixer gives a channel
heard d seconds early the factor e^{j2π f_b d}, and rotating by
e^{−j2π f_b τ} removes it up to a phase common to all microphones.

5.4 Beam, power and accumulation
--------------------------------

The beam of a slot is the exact sum of the 64 rotated samples, reduced to
18 bits: ``bI = sat( rnd( Σ yI, 6 ), 131071 )``, and ``bQ`` likewise. The
power is ``p = rnd( bI² + bQ², s )`` with s the power shift (POWER_SHIFT,
default 6). The accumulator of pixel (r, c) and band b is 36 bits unsigned.
Snapshot 0 stores p and every later snapshot stores
``usat( acc + p, 2^36 − 1 )``. A saturation of bI and one of bQ count
separately, and an accumulator saturation counts when acc + p exceeds
2^36 − 1. Each increments the beamformer saturation counter and the
saturation count of the map (header word 12).

5.5 Map word
------------

The map word of a pixel is ``w = usat( rnd(acc, 4), 2^32 − 1 )``. One LSB of
w is 2^(s+4) squared beam units, and the header of each map carries the
exponent s + 4. A source at PDM full scale gives a beam magnitude near 2^16,
a power of 2^26 per snapshot with the default s = 6, an accumulator near 2^32
after 64 snapshots and a map word near 2^28. The largest beam the formats
allow, 2^17 on both I and Q, gives 2^35 in the accumulator and 2^31 in the
map word, so neither wraps at the default shift.

5.6 Slot order and lanes
------------------------

A map is computed slot by slot in the order snapshot, band, row, column. A
slot is one (snapshot, band, pixel) and takes six clk_bf cycles. Lane k
holds microphones k, k + 12, k + 24 and so on, six for lanes 0 to 3 and five
for lanes 4 to 11, and in cycle j of a slot it takes its j-th microphone. The
ring of that microphone reads x[a] in cycle j − 1 and x[a + 1] in cycle j, so
each ring port is busy two cycles of six. Twelve partial beams are summed by
a pipelined adder tree. One snapshot of the full grid is 9,600 slots, or
57,600 cycles (460.8 µs) of issue against 614.4 µs between snapshots. A slot
reaches its accumulator 39 cycles after its last issue cycle, so the last
write of a full-grid snapshot falls in cycle 57,639 counted from its first
issue cycle.

5.7 Map buffers and drain
-------------------------

The accumulators are double-buffered. When the last slot of a map is written
the buffers swap, and the finished buffer is drained to the map FIFO as one
map record while the next map accumulates. The drain offers the 16 header
words one per clk_bf cycle and the map words one every five cycles. The
first two map words are fetched while the header is offered and follow it
on consecutive cycles, so a full record of 9,616 words takes at least
16 + 2 + 5 · 9,598 = 48,008 cycles (0.38 ms) from its first word to its last.
The drain feeds the map FIFO through a two-word buffer and stops offering
while both words are held.
A map that is invalid or was abandoned is not drained and increments the
dropped-map counter. A map that must start while no buffer is free, because
the map FIFO has been stalled for a whole map period, is dropped the same
way. A late snapshot makes its map invalid, and the map is still computed
so that the schedule does not shift. A map whose descriptor arrives while
imaging is disabled is acknowledged, uses up its number and is neither made
nor counted. The map record is 16 header words followed by the map words of
band 0 and then band 1, each in pixel order r · cols + c. The header words
are listed below.

====  =======================================================================
Word  Content
====  =======================================================================
0     0x4D415030 ("MAP0")
1     map number k
2     map start index m_k
3     cols in bits 6:0, rows in bits 13:8, snapshot count in bits 22:16,
      power shift in bits 27:24
4     F_0
5     F_1
6     u0, sign-extended
7     du, sign-extended
8     v0, sign-extended
9     dv, sign-extended
10    delay base D in bits 6:0, snapshot spacing S in bits 15:8
11    map period P
12    saturation count of the map (beam and accumulator)
13    map word exponent s + 4
14    0 in the shipping image; in the upgrade image FOCUS_CURVATURE h in bits
      14:0 and the calibration bit of the set in bit 16 (Section 16.1)
15    0 in the shipping image and release 2.0; in release 2.1 the health
      summary of the period of map k − 1 (Section 17.3)
====  =======================================================================

6. Capture
==========

6.1 Record and source
---------------------

A capture record holds the 64 droop FIR outputs d_j of one input sample j,
channel 0 first, as 16-bit words. The capture source in clk_fe stages each
record and pushes it into the capture FIFO as 64 words, tagging the first word
of each record. A record is pushed whole or not at all. When the FIFO lacks
room for a whole record, the record is dropped and the capture drop counter
increments.

The host arms the capture by command. A command that reaches the capture
source during PDM period p acts on the record of input sample ⌊(p + 1)/24⌋,
the sample that holds period p + 1, because that is the first sample taken
after the command. Records of earlier samples still in the pipeline are
pushed as before. The arm record is tagged, and its input sample index j_a
is kept in CAPTURE_ARM_INDEX. A trigger, from the command register or a
rising edge on TRIGGER when enabled, tags the record of its sample in the
same way, or the record after the arm record if that is later, so an arm and
a trigger in one command write give an arm record followed by a trigger
record. Triggers before the arm, while post-triggering or while frozen are
ignored. Once the memory side is frozen the source stops pushing records.
Drops are counted only while armed or post-triggering.

The registers show an arm once its record has been formed. The front end
reads input sample j from PDM period 24j + 27 on (Section 4.4), and the
record of sample j is complete 285 clk_fe cycles after that period starts.
An arm that reaches the capture source in the first cycle of PDM period
24j − 1, one cycle after its arrival, acts on sample j and waits 28 PDM
periods and 285 cycles for its record, which is the latest case.
CAPTURE_ARM_INDEX takes j at the end of the cycle in which the record is
complete, 14.70 µs after the arrival of the command, and the first word of
the record enters the capture FIFO two cycles later. The capture writer
sets the armed state when it takes that word, at most seven clk_mem cycles
after the write (two synchronizer flops, the pointer conversion, the empty
flag and two output registers). memory_status_cross resends its word
continuously and brings the state to clk_fe within 150 ns, one round trip
of its handshake and one transfer. STATUS bits 9:8 therefore show the arm
at most 14.96 µs after the arrival of the command, while the capture FIFO
has room for the record. The ACAM Interface Specification, Section 4.4
gives this as 15 µs.

6.2 Capture ring
----------------

The capture writer in clk_mem writes records to a ring of 258,048 records of
128 bytes (33,030,144 bytes, 1.98 s) in the SDRAM. On the arm record it
restarts the ring at record 0 and clears the valid count V. V counts records
written since the arm and saturates at the ring depth. On the trigger record
it starts the post-trigger count. When CAPTURE_POST records, the trigger
record included, have been written, writing stops and the window is frozen.
The post-trigger count is latched at the trigger record and limited to 1 to
258,047. CAPTURE_TRIGGER reads 0 while idle or armed and V minus the records
since the trigger while post-triggering. The frozen window holds
the last V records, and its oldest record is at ring index
(w − V) mod 258,048, where w is the write index. The trigger record is at
window offset V minus the latched post-trigger count. A new arm command unfreezes and restarts.

6.3 Offload
-----------

While frozen, the host requests capture frames by window offset and length
in lines of five records. The window is checked when the frame would start,
after any waiting maps, and a request that starts or ends outside it, or
that arrives while not frozen, is refused. One request can wait, and a
second that arrives while it waits is refused. An arm during a capture frame
does not stop the frame, so the host must wait for the frame-sent event
before it arms again. A capture frame is limited to 3,400 lines, so it occupies the
video port for less than one map period at any legal blanking (Section 12.6).

A frame of L lines from window offset o is accepted when o + 5·L ≤ V. The
offset counts records while a frame carries whole lines, so a window whose
length is not a multiple of five is not covered by frames laid end to end
from offset 0. A full window of 258,048 records is 51,609 lines and three
records. Frames in whole-line steps from offset 0 read 258,045 records, and
the last three records, the newest of the window, are read only by a frame
that starts at offset 258,043 and repeats two records already sent.

7. SDRAM
========

The SDRAM is 256 Mbit, 16 bits wide, with 4 banks of 8,192 rows of 512
columns. A word address is 24 bits: bank in bits 23:22, row in bits 21:9 and
column in bits 8:0. The memory map is given below.

==============  ========================  ===================================
Word address    Size                      Content
==============  ========================  ===================================
0x000000        8 slots of 32,768 words   map slot k mod 8 holds map k
0x040000        16,515,072 words          capture ring, record r at
                                          0x040000 + 64 · r
==============  ========================  ===================================

A map slot holds the map record with each 32-bit word stored low half first,
and the slot is chosen by header word 1. The controller runs CAS latency 2,
keeps rows open after a burst, issues bursts of eight words and refreshes
every 768 clk_mem cycles (7.68 µs). It serves the capture stream first, then
the frame reader, then the map stream, and a request passed over four times
is served next. The shipping image serves the map stream ahead of the frame
reader (Section 12.5). A map is ready when its last word is written. When all
eight slots hold unsent maps, the oldest unsent map is overwritten and
counted as dropped, and a map aimed at the slot being sent is dropped. A
slot is being sent from the start of its frame until the frame reader has
passed the last word of the frame to the host FIFO or abandoned the frame.
A record cut short by a beamformer reset is discarded without being counted
as a map. The timing and traffic budgets are given in the ACAM Image: SDRAM
Interface and Traffic Budget. In the test mode of release 2.1 the SDRAM
self-test is a fourth client, served alone while it runs (Section 17.8).

8. Host Frames
==============

The video port sends frames of lines of exactly 640 bytes (320 SDRAM
words), each 16-bit word low byte first. A map frame is one header line,
whose first 64 bytes are the map header and the rest zero, followed by the
map words packed into lines, the last line padded with zeros. A full map is
61 lines. A capture frame is one header line and L lines of five records.
The capture header words are listed below.

====  =======================================================================
Word  Content
====  =======================================================================
0     0x43415030 ("CAP0")
1     window offset of the first record
2     line count L
3     valid records V
4     trigger offset, V minus word 5
5     post-trigger count, CAPTURE_POST limited to 1 to 258,047 and latched
      at the trigger record
6     input sample index of the oldest record, j_a + (records since arm − V)
7     input sample index of the first record of the frame
8     capture drop count
9–15  0
====  =======================================================================

Waiting maps are sent in map order as soon as they are ready. A capture frame
is started only when no map is waiting. The host port buffers a whole line
before it raises LV. In test mode the frame reader of release 2.1 also
sends test frames (Section 17.9).

The line buffer is one EBR in clk_host with two halves. The fill side
writes only a half that is not marked ready, and the send side reads a half
for a line only while it is marked ready, so a word read for a line is
never written in the same cycle. The fill can meet a read of its word only
while the send side is idle or blanking, and that read never reaches D[7:0].
In simulation the video port stops when a line read meets a write of its
word.

9. Registers
============

The registers are 32 bits wide at 16-bit word addresses and live in clk_fe.
The imaging registers, the geometry and the calibration tables are shadowed
(Sections 4.4 and 16.1), and a read returns the shadow value. The register
map is given below.

======  =====================  ====  ==========  =============================
Addr    Name                   Type  Reset       Content
======  =====================  ====  ==========  =============================
0x0000  ID                     RO    0x4143414D  "ACAM"
0x0001  VERSION                RO    0x00020200  upgrade image, release 2.2
                                                 (the shipping image reads
                                                 0x00010000)
0x0002  STATUS                 RO    —           bit 0 PLLs locked, 1 front
                                                 end ready, 2 beamformer
                                                 ready, 3 memory ready, 4
                                                 host ready, 5 SDRAM
                                                 initialised, 6 apply
                                                 pending, 9:8 capture
                                                 state (0 idle, 1 armed, 2
                                                 post-trigger, 3 frozen)
0x0003  SOFT_RESET             RW    0           bit 0 fe, 1 bf, 2 mem, 3 host;
                                                 a domain is held in reset
                                                 while its bit is 1
0x0004  IRQ_STATUS             W1C   0           bit 0 map ready, 1 capture
                                                 frozen, 2 map dropped, 3
                                                 capture frame sent, 4 capture
                                                 request refused, 5 saturation,
                                                 6 health set published, 7
                                                 SDRAM test ended (Section 17)
0x0005  IRQ_ENABLE             RW    0           as IRQ_STATUS
0x0006  CONTROL                RW    0x3         bit 0 imaging enable, 1 map
                                                 frames enable, 2 TRIGGER pin
                                                 enable
0x0007  COMMAND                WO    —           bit 0 apply, 1 arm capture, 2
                                                 trigger, 3 capture frame
                                                 request, 4 SDRAM test start, 5
                                                 test frame request
0x0008  PDM_PHASE              RW    0x0E06      bits 3:0 rise phase, 11:8 fall
                                                 phase
0x0009  FEATURES               RO    0x00000003  release 2.1 (Section 17.1)
0x0010  BAND0_FREQ             SH    50332       F_0 (25.000 kHz), 40265–100663
0x0011  BAND1_FREQ             SH    80531       F_1 (40.000 kHz), 40265–100663
0x0012  GRID_SIZE              SH    0x3C50      bits 6:0 cols (1–80), 13:8
                                                 rows (1–60)
0x0013  GRID_U0                SH    −32390      u0
0x0014  GRID_DU                SH    820         du
0x0015  GRID_V0                SH    24190       v0
0x0016  GRID_DV                SH    −820        dv
0x0017  DELAY_BASE             SH    8           D (0–127)
0x0018  SNAPSHOTS              SH    64          N (1–64)
0x0019  SNAPSHOT_SPACING       SH    10          S (1–255)
0x001A  MAP_PERIOD             SH    651         P (16–4095)
0x001B  POWER_SHIFT            SH    6           s (0–15)
0x001C  FOCUS_CURVATURE        SH    0           bits 17:0 h (Section 16.2)
0x001D  CALIBRATION            SH    0           bit 0 calibration enable
                                                 (Section 16.3)
0x0020  CAPTURE_POST           RW    65104       post-trigger records
                                                 (1–258047, 0.5 s)
0x0021  CAPTURE_FRAME_START    RW    0           window offset in records
0x0022  CAPTURE_FRAME_LINES    RW    1           lines (1–3400)
0x0023  VIDEO_LINE_BLANK       RW    32          PCLK cycles between lines
                                                 (16–64)
0x0024  VIDEO_FRAME_BLANK      RW    256         PCLK cycles between frames
                                                 (16–4095)
0x0028  HEALTH_CONTROL         RW    0           release 2.1 (Section 17.1)
0x0029  HEALTH_LIMITS          RW    0x04000401  release 2.1 (Section 17.1)
0x002C  TEST_CONTROL           RW    0           release 2.1 (Section 17.1)
0x0040  MAP_COUNT              RO    0           maps written to SDRAM
0x0041  MAP_DROPPED            RO    0           maps dropped
0x0042  FE_SATURATION          RO    0           front-end saturations
0x0043  BF_SATURATION          RO    0           beamformer saturations
0x0044  CAPTURE_VALID          RO    0           V
0x0045  CAPTURE_TRIGGER        RO    0           trigger offset V − post
0x0046  CAPTURE_ARM_INDEX      RO    0           j_a
0x0047  CAPTURE_DROPS          RO    0           dropped records
0x0048  SAMPLE_COUNT           RO    0           written count W
0x0049  ACTIVE_MAP             RO    0           number of the map in progress
0x004A  HEALTH_MAP to          RO    0           release 2.1, health read set
        HEALTH_COPY1                             (Section 17.3)
0x0052  TEST_STATUS to         RO    0           release 2.1, SDRAM test
        TEST_ERRORS                              results (Section 17.8)
0x0100  GEOMETRY               SH    0           gx_m at 0x0100 + 2m, gy_m at
                                                 0x0101 + 2m, 18 bits signed
0x0200  CAL_WEIGHT             SH    unity       wr of microphone m, band b at
                                                 0x0200 + 4m + 2b, wi at
                                                 0x0201 + 4m + 2b, 18 bits
                                                 signed, unit 2^−15, reset
                                                 32768 and 0 (Section 16.1)
0x0400  HEALTH_FIGURES         RO    0           release 2.1, figure f of
                                                 microphone m at 0x0400 +
                                                 8m + f (Section 17.2)
======  =====================  ====  ==========  =============================

A value outside the stated range is limited to it when applied. Counters wrap
at 2^32. The shipping image and release 2.0 read the registers of release
2.1 as 0 and ignore writes to them.

10. Resets
==========

Each clock domain has its own reset, asserted asynchronously and released
synchronously. The sources are the lock of both PLLs, RESET_N and one
soft-reset bit per domain. The SPI slave and the register file have a reset
of their own from the PLL locks and RESET_N only, so the host can always
reach the soft-reset bits. A domain in reset accepts nothing at any port it
owns and shows not-ready to its peers. A reset is carried across every FIFO
and count that the domain shares: both pointers clear together under a
handshake, and the peer stays not-ready until both sides are idle. What
each reset abandons is listed below.

==========  ==================================================================
Reset       Abandons and what the other domains see
==========  ==================================================================
fe          All filter state, W and the schedule restart at zero. The next
            map is map 0 at index 144. The beamformer abandons the map in
            progress and the pending ones and counts them as dropped. The
            capture FIFO is cleared and the capture writer discards a
            partial record. An armed or post-triggering capture returns to
            idle and must be armed again, while a frozen window stays frozen. A
            record cut off in a full ring reduces V by one, because its slot
            is partly overwritten.
bf          The map in progress, any map being drained and every map that
            starts while the reset is held are abandoned and counted as
            dropped. The map FIFO is cleared and the map writer
            discards the partial map, whose slot is not marked ready. After
            release the beamformer starts with the next map whose
            configuration it receives.
mem         SDRAM is re-initialised. CKE is low from the reset until 128
            cycles before the end of the 200 µs initialisation wait, so the
            SDRAM spends the wait powered down, its contents are abandoned,
            and the precharge, eight refreshes and mode load that follow
            are a new initialisation. Every map slot and the capture window
            become invalid and capture state returns to idle, and a map
            waiting in a slot is neither sent nor counted as dropped. All
            three FIFOs are cleared. A map record in the map FIFO or being
            written when the reset begins is lost and is not counted in
            MAP_DROPPED, and the rest of a record whose drain was under way
            is discarded by the map writer after the release. The drain
            stalls while the map FIFO is cleared, so maps finished while
            the reset is held wait in the two map buffers and are written
            and sent after the release, and a map that must start while
            neither buffer is free is dropped and counted (Section 5.7).
            The video port ends the frame in progress at a line boundary
            with FV low.
host        The frame in progress is abandoned with FV and LV low, and the
            map it carried is not sent again. The host FIFO is cleared.
==========  ==================================================================

The counters behind MAP_COUNT, MAP_DROPPED, FE_SATURATION and
BF_SATURATION, and CAPTURE_ARM_INDEX and CAPTURE_DROPS, are reset by
rst_reg alone. rst_reg reaches the counters of clk_bf and clk_mem through
the reset synchronizers count_reset and count_reset_mem, and those counters
cross to clk_fe in beam_status_cross and map_status_cross, which are reset
by the same synchronizers and rst_reg. No soft reset therefore clears
them. memory_status_cross carries the SDRAM initialised flag, the capture
state, V and the trigger offset, and follows a memory reset. The register
changes that each soft reset causes, and the IRQ events that follow, are
listed in the ACAM Interface Specification, Section 7.

RESET_N, or a loss of lock in either PLL, resets every domain and the
registers together. SOFT_RESET resets to 0, so every domain leaves that
reset at once and the chain runs on the reset values of the registers with
the geometry cleared (ACAM Interface Specification, Section 6). Release 2.1
adds the effects on the health monitor and the self-test of Section 17.10.

11. Internal Interfaces
=======================

The top level contains the units listed below, each in one clock domain
except where a memory has ports in two.

===================  ========  ===============================================
Unit                 Domain    Function
===================  ========  ===============================================
acam_pll             —         two EHXPLLL, five clocks and lock
acam_resets          all       reset synchronizers and soft resets
pdm_io               fe        I/O-cell registers on PDM lines and clocks
fe_timing            fe        phase counter, PDM strobes, input and baseband
                               indices
fe_nco               fe        two band oscillators
fe_unit (×4)         fe        capture phases, CIC, droop FIR, mixers, band
                               filters for 16 channels
map_scheduler        fe        map starts, apply, history break, active set,
                               written count
capture_source       fe        record staging, arm and trigger tags
spi_slave, reg_file  fe        SPI protocol, registers
beamformer           bf (fe)   rings (write port on clk_fe), generators,
                               lanes, adder tree, power, map buffers, drain
async_fifo (×3)      two       capture fe→mem, map bf→mem, host mem→host
sdram_ctrl           mem       SDRAM timing, refresh, arbitration, capture
                               writer, map writer, frame reader
video_port           host      line buffering from the host FIFO, PCLK, FV, LV
pdm_health           fe        release 2.1, PDM figures and line flags
level_monitor        fe        release 2.1, band levels before the weight
sdram_test           mem       release 2.1, SDRAM self-test client
===================  ========  ===============================================

The streams between units are defined below.

==================  ========  ================================================
Stream              Width     Content
==================  ========  ================================================
ring write, one     1+6+1+8   valid, microphone, band, sample index bits 7:0,
per fe_unit         +18+18    xI, xQ; in clk_fe
capture word, one   1+4+16    valid, channel within the unit, d; in clk_fe,
per fe_unit                   with the input sample index from fe_timing
capture FIFO        18        bits 15:0 word, 17:16 tag on the first word of
                              a record (01 record, 10 arm record, 11 trigger
                              record) and 00 on the other 63
map FIFO            34        bits 31:0 word, 32 first word of a map record,
                              33 last word
host FIFO           18        bits 15:0 word, 17:16 mark (01 first word of a
                              map or test frame, 11 first word of a capture
                              frame, 10 last word of a frame, 00 any other)
==================  ========  ================================================

12. Derivations
===============

12.1 Front-end multipliers
--------------------------

A unit has 3 multipliers × 384 cycles per input sample = 1,152 products for
16 channels, or 72 per channel. The chain needs 35 (15 droop FIR, 4 mixer, 16
band filter), so 51% of the products are used.

12.2 Beamformer load
--------------------

One snapshot of the full grid is 4,800 pixels × 2 bands = 9,600 slots of 6
cycles, 57,600 clk_bf cycles or 460.8 µs, against the snapshot spacing of
10 × 7,680 = 76,800 cycles (614.4 µs). A map uses 64 × 57,600 = 3,686,400 of
651 × 7,680 = 4,999,680 cycles, a busy fraction of 73.7%. The required rate
is 64 microphones × 9,600 slots × 64 snapshots × 25 maps/s = 983.04 M
channel-taps/s, 65.5% of the 12 lanes' peak of 1.5 G taps/s.

12.3 Ring depth
---------------

A snapshot reaches 130 samples (n_s − 128 to n_s + 1). It starts no later
than W = n_s + 64 and writes its last slot within 7.51 baseband periods
(Section 5.6), so the writer has reached at most sample n_s + 72 when it
ends. Sample n_s − 128 is overwritten by sample n_s + 128, which leaves 56
samples (3.4 ms) of margin in the 256 samples of a ring.

12.4 Map buffers
----------------

One accumulator set is 4,800 × 2 × 36 bits = 345,600 bits. Each band takes 10
EBR of 512 × 36, so a set is 20 EBR and the double buffer 40. The drain moves
16 + 9,600 words of 32 bits per map, 38.5 kB or 0.96 MB/s. At its fastest
(Section 5.7) a drain takes 1% of the 40 ms map period, so a buffer is free
again long before the map after next needs it unless the map FIFO is held
off for most of a period. The map FIFO holds 512 words, and a full FIFO holds
back the drain, so the header words that arrive on consecutive cycles cannot
overflow it.

12.5 SDRAM traffic
------------------

The traffic with every stream at once is given below. The capture offload is
limited by the video port, whose data rate is 62.5 MB/s × 640 / 672 =
59.5 MB/s with the default line blanking. Map frames and capture frames
share the port, so the two reads together never exceed that rate, and the
total counts it once.

A map is not written at its average rate. The drain offers a map word every
five clk_bf cycles (Section 5.7), four words or 16 bytes every 16 clk_mem
cycles, 100 MB/s. The map writer collects four words and writes them as one
burst of eight, and alone on the bus it keeps pace with the drain (ACAM
Image: SDRAM Interface and Traffic Budget, Section 4.1). It then writes a
burst every 16 cycles and the 2,404 bursts of a full record in about
38,400 cycles (0.38 ms). The map write peak is therefore 100 MB/s, and the
average 0.96 MB/s.

=====================  =========  ==========
Stream                 Average    Peak
=====================  =========  ==========
Capture write          16.67      16.67 MB/s
Capture offload read   16.67      59.5 MB/s
Map write              0.96       100 MB/s
Map read               0.96       59.5 MB/s
Total                  35.3       176.2 MB/s
=====================  =========  ==========

The average is 25% of the 140 MB/s that the SDRAM gives at 70% efficiency,
but the peak is 126% of it and 88% of the 200 MB/s bus. The peak lasts
only while a map is written, and the map FIFO can hold back the drain, so
the budget holds if the map write gives way and the two streams that
cannot wait keep their rates. The capture writer is served first and the
frame reader second, ahead of the map writer, because the 1,024-word host
FIFO covers only 34 µs of video.

The memory-domain traffic test runs a case with every record drained at
the peak rate (one word every five clk_bf cycles, a record every 4.92 ms)
under a 400-line capture frame, with the capture re-armed under the frame
so that it writes at full rate. The results are given below for the
arbitration of the shipping image, which serves the map writer ahead of the
frame reader (commit a5e1485), and for that of the upgrade image (commit
de426bd).

=====================================  ===================  ===================
Figure                                 Map writer first     Frame reader first
=====================================  ===================  ===================
Video port waits inside a frame        691 clk_host cycles  0
Map write of a record under a frame    63.3 MB/s            63.4 MB/s
Efficiency with work outstanding       70.0%                70.6%
Capture records dropped                0                    0
=====================================  ===================  ===================

With the shipping arbitration the budget does not hold at the map write
peak, because a capture offload that meets the drain of a full-size map
while the capture is armed stalls the video port. The shipping image is
frozen and keeps that order. The upgrade image writes the record under the
frame in 0.61 ms of the 40 ms map period (ACAM Image: SDRAM Interface and
Traffic Budget, Section 4.3). Refresh takes 8,192 auto-refresh commands in
64 ms, at most 1% of the bus.

12.6 Video port
---------------

A line takes 640 + 32 = 672 PCLK cycles (10.75 µs) with the default line
blanking. A map frame of 61 lines and 256 cycles of frame blanking takes
41,248 cycles (0.66 ms), so two band maps 25 times a second use 1.7% of the
port. A capture frame is limited to 3,400 lines and its header line. At the
largest legal blanking (64 cycles per line, 4,095 per frame) it takes
3,401 × 704 + 4,095 = 2,398,399 cycles (38.4 ms), less than one map period,
so at most one map arrives during a capture frame and it is sent before the
next one. At most two of the eight map slots are therefore ever waiting.

12.7 Capture depth
------------------

The SDRAM holds 33,554,432 bytes. The map area takes 8 × 64 KiB, which leaves
33,030,144 bytes, or 258,048 records of 128 bytes. At 130,208.33 records per
second that is 1.982 s, against the required 1.5 s. The capture stream is
64 × 2 bytes × 130,208.33 Hz = 16.67 MB/s.

12.8 Device resources
---------------------

The plan per unit is given below. The LUT figures are the requirement's
estimates and are not targets.

======================================  ======  ====  ======
Unit                                    LUT     EBR   MULT18
======================================  ======  ====  ======
PDM capture and CIC (4)                 6,000   0     0
FIR, heterodyne, band decimation (4)    7,200   12    12
History rings                           4,000   64    0
Delay and phasor generators (12)        10,800  12    12
Beamformer lanes and adder tree (12)    13,200  0     72
Power integration and map buffers       1,500   40    2
SDRAM controller and arbitration        2,500   6     0
Host port, registers, clocks            3,000   4     0
Total                                   48,200  138   98
======================================  ======  ====  ======

The device has 83,640 LUT4, 208 EBR and 156 MULT18X18D, so the plan uses
66% of the EBR and 63% of the multipliers.

12.9 I/O count
--------------

The pins are 32 PDM data inputs and 8 PDM clock outputs, 39 SDRAM pins (13
address, 2 bank, 16 data, 2 mask, 6 control, 1 clock) and 19 host pins (clock
input, RESET_N, TRIGGER, PCLK, 8 data, FV, LV, 4 SPI and IRQ). That is 98 of
the 205 user I/O of the package. The architecture's pin table counts 20 host
pins and 99 in all, but its own list of host signals has 19 entries, so the
count from the list is used.

13. Model and Testbench Files
=============================

The model, the stimulus generator and the testbench exchange the files
listed below. A test case is a folder holding them.

===============  ==============================================================
File             Content
===============  ==============================================================
case.cfg         one setting per line, ``name = value``: every register of
                 Section 9 by name (decimal or 0x hex), the stimulus settings
                 and the run length ``maps = n``; ``#`` starts a comment
geometry.csv     ``mic,x_m,y_m``, 64 rows, positions in metres; the model turns
                 them into gx, gy with c = 343.0 m/s
pdm.bin          one little-endian 64-bit word per PDM period k from 0, bit m
                 the PDM bit of channel m in that period
maps.hex         expected map records (Section 5.7), one 32-bit word per line
                 in hex, records in map order, each preceded by a line
                 ``# map k valid`` or ``# map k dropped``
capture.hex      expected capture records, one line per record: the input
                 sample index j in decimal, then 64 words of 4 hex digits
health.hex       expected health sets of release 2.1 (Section 17.12)
===============  ==============================================================

The geometry registers are ``gx_m = round(x_m · f_bb / c · 2^14)`` and
likewise gy_m, with f_bb = 3.125 MHz / 192 and ties rounded away from zero.
The stimulus settings of case.cfg (names beginning with ``stim_``) are given
in the ACAM Stimulus and Acceptance document, Section 3.2, and the testbench
settings (names beginning with ``tb_``) in the ACAM Top-Level Testbench
document.

14. Clock Crossings
===================

The four domains are treated as asynchronous. A crossing is any flip-flop,
EBR or multiplier input whose combinational fan-in holds a register, EBR or
multiplier output of another clock, a PLL lock output or an input pin, and
any EBR whose ports are on two clocks. ``scripts/check_crossings.py`` finds
every crossing in the synthesized netlist and places it in one of the
classes of Section 14.1. An input that fits no class fails the check, which
``make crossings`` runs in CI. The crossings of the upgrade image are listed
in Section 14.2 and their routed-delay bounds are given in Section 14.3.
Every register input that the hold check cannot time must be a crossing or
fit one of the classes of Section 14.5.

A Gray code is recognised by the name of its register alone, so every
simulation also checks that each such source (the write and read pointers
of async_fifo and written_gray of map_scheduler) changes by at most one bit
per edge of its clock, except for the step to 0 at a FIFO clear or a
front-end reset. ``make gray-checks`` fails when a Gray source of the
crossing list has no such check or a check has no source.

14.1 Classes
------------

Each class is decided from the netlist as stated below. The first four are
structural. The last three hold only the crossings that
``scripts/crossing_rules.txt`` names, each with the section that makes it
safe.

==============================  ==============================================
Class                           Rule in the netlist
==============================  ==============================================
Synchronizer first stage        A flop without an enable, fed by exactly one
                                launch of another domain or a pin, whose only
                                load is the data input of a second flop of its
                                clock without an enable. The chain length is
                                counted along such links. Several first stages
                                of one register vector must carry a Gray code
                                or flags from different domains, or be named
                                as independent flags.
Gray code bit                   A first stage of a multi-bit synchronizer whose
                                launching register carries a Gray code (its
                                RTL name holds ``gray``).
Reset synchronizer              The asynchronous clear of a flop in a release
                                chain: flops of one clock sharing that clear,
                                the first taking a constant and each next one
                                the output of the one before.
Data enabled by a synchronized  A data register whose enable leads back, within
flag                            three registers of its clock, to a
                                synchronizer fed from the data's own domain,
                                and whose every launching register is written
                                only under the same request (its enable leads
                                back, within three registers, to the request
                                or to the acknowledge returned into its
                                domain).
Quasi-static setting            A named input that changes only under a reset
                                handshake or the shadow and apply rule.
Port input                      A named input pin register with its interface
                                budget.
Dual-clock memory               A named EBR with the count or pointer that
                                keeps its reads behind its writes.
==============================  ==============================================

14.2 Crossing table
-------------------

The crossings of the upgrade netlist are listed below, grouped by the
register or memory that they reach. The inputs column counts flop and
hard-block inputs, and a memory row counts EBRs. The register names are
those of the netlist.

===========  ============================================  ======  ==================  ==========================================
Crossing     Registers                                     Inputs  Class               Bound or reason
===========  ============================================  ======  ==================  ==========================================
fe → bf      ring EBRs of the lanes                        64      dual-clock          a sample is read only after W has passed
                                                                   memory              it (Section 4.2)
fe → bf      beam.written_cross (W)                        16      Gray code bit       8 ns skew
fe → bf      scheduler.geometry EBR                        1       dual-clock          written only in the copy after a commit,
                                                                   memory              which waits for the descriptor
                                                                                       acknowledge (Section 4.4)
fe → bf      beam.next_map (map descriptor) and seven      281     data, flag          16 ns
             registers that read its test map bit                  beam.request_sync
fe → bf      beam.request_cross, beam.fe_reset_cross,      5       first stage,        none
             imaging_enable_cross, resets.soft_bf_cross,           2 flops
             beam_status_cross acknowledge
fe → bf      count_reset and beam_status_cross source      5       reset               none
             reset, both from the register reset                   synchronizer
bf → fe      beam_status_cross (counters)                  64      data, flag          40 ns
                                                                   request_sync
bf → fe      scheduler.ack_meta, beam_status_cross         3       first stage,        none
             request, domain_ready_cross bit 0                     2 flops
bf → fe      beam_status_cross destination reset           2       reset               none
                                                                   synchronizer
bf → mem     map_fifo write pointer                        10      Gray code bit       8 ns skew
bf → mem     map_fifo storage EBR                          1       dual-clock          a word is read only below the write
                                                                   memory              pointer
bf → mem     map_fifo.wr_clear_sync1                       1       first stage,        none
                                                                   2 flops
mem → bf     map_fifo read pointer                         10      Gray code bit       8 ns skew
mem → bf     map_fifo.rd_request_sync1, rd_ack_sync1       2       first stage,        none
                                                                   2 flops
fe → mem     capture_fifo write pointer                    11      Gray code bit       10 ns skew
fe → mem     capture_fifo storage EBR                      1       dual-clock          a word is read only below the write
                                                                   memory              pointer
fe → mem     capture_settings_cross, frame_request_cross,  130     data, flag          20 ns
             test_start_cross, test_frame_cross                    request_sync
fe → mem     capture_fifo.wr_clear_sync1,                  14      first stage,        none
             map_frames_enable_cross, test_mode_cross,             2 flops
             resets.soft_mem_cross, four requests and six
             acknowledges of handshakes
fe → mem     count_reset_mem, map_ready_cross and          7       reset               none
             map_status_cross source resets                        synchronizer
mem → fe     capture_fifo read pointer                     11      Gray code bit       10 ns skew
mem → fe     memory_status_cross (SDRAM initialised,       67      data, flag          40 ns
             capture state, V, trigger offset)                     request_sync
mem → fe     map_status_cross (MAP_COUNT, memory part of   64      data, flag          40 ns
             MAP_DROPPED)                                          request_sync
mem → fe     test_results_cross (self-test results)        139     data, flag          40 ns
                                                                   request_sync
mem → fe     capture.frozen_sync1, capture_fifo request    14      first stage,        none
             and acknowledge, six requests and four                2 flops
             acknowledges of handshakes,
             domain_ready_cross bit 1
mem → fe     map_ready_cross and map_status_cross          4       reset               none
             destination resets                                    synchronizer
mem → host   host_fifo write pointer                       11      Gray code bit       10 ns skew
mem → host   host_fifo storage EBR                         1       dual-clock          a word is read only below the write
                                                                   memory              pointer
mem → host   host_fifo.wr_clear_sync1, capture_sent_cross  2       first stage,        none
             acknowledge                                           2 flops
mem → host   capture_sent_cross source reset               2       reset               none
                                                                   synchronizer
host → mem   host_fifo read pointer                        11      Gray code bit       10 ns skew
host → mem   host_fifo.rd_request_sync1, rd_ack_sync1,     3       first stage,        none
             capture_sent_cross request                            2 flops
host → mem   capture_sent_cross destination reset          2       reset               none
                                                                   synchronizer
fe → host    video.blanking_crossing                       24      data, flag          32 ns
                                                                   request_sync
fe → host    resets.soft_host_cross, blanking request      2       first stage,        none
                                                                   2 flops
fe → host    blanking destination reset                    2       reset               none
                                                                   synchronizer
host → fe    blanking acknowledge, domain_ready_cross      2       first stage,        none
             bit 2                                                 2 flops
host → fe    blanking source reset                         2       reset               none
                                                                   synchronizer
RESET_N,     rst_reg, rst_fe, rst_bf, rst_mem, rst_host    15      reset               none
lock → all   release chains                                        synchronizer,
                                                                   3 stages
RESET_N,     clear of resets.soft_bf_cross,                6       quasi-static        released while rst_reg still holds
lock → bf,   soft_mem_cross, soft_host_cross                       setting             SOFT_RESET at 0, so the flops keep their
mem, host                                                                              reset value (Section 10)
lock → fe    STATUS bit 0 read register                    1       quasi-static        the lock changes only while rst_reg holds
                                                                   setting             the register file in reset (Section 10)
pins → fe    pdm_data_q (PDM_DATA)                         32      port input          ACAM Pins, Clocks and Resets, Section 7
pins → fe    spi.pin_crossing (SCLK, CS_N, MOSI)           3       first stage,        independent flags, oversampled (ACAM
                                                                   2 flops             Interface Specification, Section 3.3)
pins → fe    registers.trigger_crossing (TRIGGER)          1       first stage,        ACAM Interface Specification, Section 6
                                                                   2 flops
pins → mem   sdram_dq_in (SDRAM_DQ)                        16      port input          ACAM Image: SDRAM Interface and Traffic
                                                                                       Budget, Section 2.3
===========  ============================================  ======  ==================  ==========================================

The inputs add up to the 997 inputs of the crossing list that
``scripts/check_crossings.py`` writes for the netlist, and the memory rows to
its 68 dual-clock EBRs. The map descriptor is taken by a registered strobe
that follows the synchronized request, so its flag lies one register
before the enable. The seven registers that read the test map bit decide
from the held descriptor under the same request. The shadow and apply rule
reaches the beamformer only through this descriptor and the geometry EBR
(Section 4.4), so no setting of the imaging set crosses on its own.

14.3 Routed-delay bounds
------------------------

A Gray pointer may change on consecutive source edges and is sampled on
any destination edge, so the skew between its bits, in both directions,
must stay below the shorter of the two periods. Data held stable under a
request and acknowledge must arrive within two destination periods. A
level or reset that passes a synchronizer has no bound.

The bounds are checked on every routed run by ``scripts/check_cdc.py``,
which ``flow/pnr.sh`` runs with the crossing list that
``scripts/check_crossings.py`` writes from the netlist of the run. The
list names the sink cell and the launching cells of each input as the
synthesized netlist does, and the routed design keeps these names. The
path of an input is the longest chain of routed arcs from any of its
listed launching cells to its pin, with the slow-corner delay of every
LUT on the way, a hold buffer (Section 15.5) included. The LUT delays are
those of the Trellis timing database from which nextpnr builds its chip
database, and clock-to-output and setup times are not added. The rule of
each class is given below.

==================================  ========================================
Class                               Routed rule
==================================  ========================================
Gray code bit                       Longest path of each bit below the
                                    shorter of the two periods, which also
                                    holds the skew below it
Data enabled by a synchronized      Longest path below two destination
flag                                periods
Synchronizer first stage, reset     No bound, the path is reported
synchronizer, quasi-static setting
Port input                          Not checked here, the interface budget
                                    of Section 14.2 applies
Dual-clock memory                   Not checked here, the read rule of
                                    Section 14.2 applies
==================================  ========================================

A listed input whose sink cell is missing from the routed design, whose
sink or launching flop is on another clock than the list gives, or that
has no routed path from its listed launching cells fails the check, and
so does a list without the cell columns or an unclassified input. The check also keeps
its earlier search of the synchronizer cells by the names ``gray_sync``,
``meta_sync_reg`` and ``cdc_data``, with the same output lines.

14.4 Shipping image
-------------------

The netlist of release 1.0.1 has the same crossings except the map
descriptor, which is 226 bits wide there. Its 749 crossing inputs and 68
dual-clock EBRs are all classified.

14.5 Inputs without a launch of their own domain
------------------------------------------------

The hold check (Section 15.1) times a register input only against launches
of its own clock and edge, so an input that no such launch reaches is never
timed by it. ``scripts/check_crossings.py`` finds these inputs in the
synthesized netlist with the hold check's cell models and places each in
one of the classes below. An input that fits none fails ``make crossings``
and is named. The check holds no count, only these rules.

==========================  ==================================================
Class                       Rule in the netlist
==========================  ==================================================
Crossing                    The input is in the crossing list of Section 14.2
                            and takes the bound of its class there.
Driven only by a constant   The input is tied to 0 or 1, or every path into
                            it starts at a constant.
Behind an input register    Every launch is an I/O register whose own input
                            is a port input of Section 14.2, whose interface
                            budget then applies.
Open RAM bit                A write data bit of a distributed RAM left open
                            by synthesis, whose stored bit is never read.
==========================  ==================================================

The model follows the packed design that the hold check reads. Flops
marked ``syn_useioff`` and ``ODDRX1F`` cells are I/O registers and neither
launch nor capture. A constant enable or clear of a flop, and a constant
block RAM input or multiplier operand bit, become settings and are not
inputs. A constant data input of a flop, and a constant multiplier sign,
enable or reset, are inputs routed from a constant net. A distributed RAM
is packed as one slice per data bit, so an open data bit is an input too.
An input reached from another edge of its own clock is not a crossing and
fits no class.

The upgrade netlist of this release has 2,067 such inputs: 909 crossings,
956 driven only by a constant, 144 behind an input register and 58 open
RAM bits. The inputs of the release 2.1 upgrade netlist are counted below
by class.
``scripts/hold_reconcile.py`` (``make hold-reconcile``, outside CI)
matched them to the inputs that the hold check reports on seed 4, and the
third column counts those routed inputs. A
distributed RAM address bit counts once in the netlist and four times in
the routed design, once per slice.

==================================  ===========  ======  ==================================
Class                               Synthesized  Routed  Inputs
==================================  ===========  ======  ==================================
Crossing                            874          874     734 handshake data, 80 Gray code
                                                         bits, 48 first stages, 6 reset
                                                         synchronizer and 6 quasi-static
                                                         clears
Driven only by a constant           827          1,607   508 multiplier sign, enable and
                                                         reset, 260 RAM address bits, 58
                                                         flop data inputs, one RAM data bit
Behind an input register            144          144     128 behind PDM_DATA (ACAM Pins,
                                                         Clocks and Resets, Section 7), 16
                                                         behind SDRAM_DQ (ACAM Image: SDRAM
                                                         Interface and Traffic Budget,
                                                         Section 2.3)
Open RAM bit                        58           58      bits 2 and 3 of the generator step
                                                         RAMs, 10 in the health monitor and
                                                         the SDRAM self-test
Hold check clock error              0            68      the health band-power multiplier
Total                               1,903        2,751
==================================  ===========  ======  ==================================

Of the other 80 crossings, 48 are port inputs, which are I/O registers
that the hold check leaves out, and 32 also have a launch of their own
domain (24 reset synchronizer stages, 7 handshake data bits and one
quasi-static clear). The reset tree reaches the list only through the 12
crossing clears.

The 68 routed inputs without a synthesized match belong to the multiplier
``health.band_power.square``, which is clocked by clk_fe. It is placed in a
DSP block beside a clk_bf multiplier of lane 8, and nextpnr-ecp5 moved its
registers to the CLK1 port of the block, while the hold check takes CLK0
for every multiplier. Its 36 operand inputs were therefore timed against
clk_bf launches, which never reach them, and the 32 flops that take its
product against no launch. With the clock read from the multiplier's own
settings the hold check counts 2,683 inputs, every one matched, and every
domain keeps its worst slack (runs/crossings).

The shipping netlist of release 1.0.1 gives 1,477 inputs (676 crossings,
673 constant, 64 behind PDM_DATA, 16 behind SDRAM_DQ and 48 open RAM
bits), which match all 2,185 routed inputs of its seed 4.


15. Hold Check
==============

15.1 Method
-----------

Hold is checked on the routed design by ``scripts/check_hold.py`` from three
files that ``flow/post_route.py`` writes during the nextpnr-ecp5 run,
``hold_cells.csv``, ``hold_arcs.csv`` and ``hold_clocks.csv``. Every routed arc is written with
nextpnr's own delay and with the sum of the fast-corner pip delays along its
routed tree, and the script takes the cell figures from the Trellis timing
database, from which nextpnr-ecp5 builds its own chip database. For every
root clock the check finds the earliest arrival at every register input from
any register output on the same clock, through routed nets, LUTs, carry
chains, the distributed RAM write wiring and unregistered multipliers, and
requires

    t_CK,launch + t_CO + Σ t_route + Σ t_cell ≥ t_CK,capture + t_H + t_skew

where t_CK is the routed clock delay to the register as nextpnr reports it,
t_CO, t_route and t_cell are fast-corner figures and t_H is the slow-corner
hold time of the input. On a promoted global net t_CK is zero, and t_skew is
the share of the primary clock skew that belongs to the part of the tree
that the launching and capturing registers do not share (Section 15.2). A
clock that passes a LUT or clock buffer with one live input is traced to its
root, so a clock delayed in logic is checked against its source with the
delay included. The check fails when any register input misses its
requirement, and also when the dump is missing, cut short or unparsed, holds
a cell type that it has no model for, or has a clock pin on a global net
whose routed clock path cannot be read.

Because t_skew belongs to a register pair and not to an input, every input
is first given its earliest arrival with the whole device figure. An input
that misses under it, or lies within the listing margin of Section 15.5, is
then searched backwards from the capture over every launch of its domain,
each pair with its own t_skew, and the launch that leaves the least slack
decides. ``--whole-skew`` applies the device figure to every pair, as the
release of commit a71e957 did, and is kept for comparison.

The figures are listed below.

==================================  ========  ===============================
Figure                              Value     Source
==================================  ========  ===============================
Primary clock skew, device          0.42 ns   assumed, from the speed grade 8
                                              class of the device data sheet
t_CO, flip-flop                     0.328 ns  Trellis database, fast corner
t_CO, distributed RAM write to F    0.706 ns  Trellis database, fast corner
t_CO, EBR without output register   4.07 ns   Trellis database, fast corner
LUT, input to output                0.153 ns  Trellis database, fast corner
t_H, flip-flop DI and M             0.232 ns  Trellis database, slow corner
t_H, flip-flop CE                   0.116 ns  Trellis database, slow corner
t_H, flip-flop LSR                  0         Trellis database, slow corner
t_H, distributed RAM write          0.278 ns  largest, WAD1, slow corner
t_H, EBR input                      0.323 ns  largest, WEB, slow corner
==================================  ========  ===============================

15.2 Primary Clock Tree
-----------------------

nextpnr-ecp5 routes a promoted clock with its own global router before the
main router. The DCC drives the centre switch, which feeds the four quadrant
wires, and each clock pin is then reached through a spine row, a row tap and
the row branch into its tile. A slice clock pin therefore lies seven pips
from its DCC wherever the slice is placed. The joins from a quadrant wire to
its spine row, down the spine to a row tap and along a row branch to a tile
have no pip in the chip database, and nextpnr-ecp5 gives wires no delay, so
the long wires of the tree contribute nothing. The Trellis timing database
has no pip class for the global wires, and nextpnr's database builder gives
such pips its default of 50 ps at both corners. All 1,080,449 pips of the
LFE5U-85F database that touch a global wire (DCC, centre, quadrant, spine,
tap and branch wires) carry that figure.

The pips from a DCC to a slice clock pin are listed below, with a global on
the upper left quadrant as the example.

===================  =====================================  ======  ======
Level                Pip                                    Early   Late
===================  =====================================  ======  ======
DCC to centre        G_CLKO_TDCC0 → G_VPFS0000              50 ps   50 ps
centre to quadrant   G_VPFS0000 → G_ULPCLK2                 50 ps   50 ps
spine row            G_HPRX0200 → G_VPTX0200                50 ps   50 ps
row tap              G_VPTX0200 → L_HPBX0200 or R_HPBX0200  50 ps   50 ps
branch into tile     G_HPBX0200 → CLK0                      50 ps   50 ps
slice clock select   CLK0 → MUXCLK1                         50 ps   50 ps
slice clock pin      MUXCLK1 → CLK1_SLICE                   24 ps   34 ps
total                                                       324 ps  334 ps
===================  =====================================  ======  ======

An EBR clock pin is reached through G_HPBX0200 → JCLK0 (50 ps) and
JCLK0 → JCLKA_EBR (0), 250 ps in total. The tree was walked pip by pip after
routing on two placed designs, and each clock pin gave the figures above:

- the shift_global case (Section 15.4), 1,024 registers over 39 columns and
  20 rows on the global from CLK25,
- the system and host PLLs, the domain resets, the SPI slave and the
  register file on the image pins, with a 1,024-register chain on clk_bf,
  2,464 slice and two EBR clock pins over 55 columns and 55 rows on the four
  PLL clocks.

The chip database therefore gives two registers on one global the same clock
arrival wherever they are placed, apart from 74 to 84 ps between a slice and
an EBR clock pin, and it holds no figure for the skew of the physical tree.
A clock arrival per register taken from the routed tree would give zero skew
between any two slice registers, so it is not used.

Instead the device figure is shared out over the seven levels of the tree.
Two registers on one global see the same wires and switches from the DCC
down to the level at which their clock paths part, so skew between them can
only arise below that point. ``flow/post_route.py`` writes the routed path
of every clock pin on a global net to ``hold_clocks.csv``, one pip per
level. The three joins without a pip are taken from the Trellis global
table, from which the chip database is built, and each must be found routed
on the same net. The check compares the paths of the launching and the
capturing register from the DCC down and charges the pair the device figure
times the number of levels that they do not share, divided by seven and
rounded up to the next 10 ps. The level named is the last wire or switch
that the two paths share: a pair parts at the centre when it takes two
quadrant wires, at a spine when it leaves the spine for two rows, and at the
slice clock select when it shares one tile clock wire. Two registers of one
slice share the whole path and are charged as a pair that parts at the
slice clock select.

The figures are listed below. Every one is assumed.

==================  =============================================  ==========  =======
Paths part at       Pair                                           Levels not  Skew
                                                                   shared
==================  =============================================  ==========  =======
slice clock select  one tile, one tile clock wire, any two slices  1           0.06 ns
tile                one tile, two tile clock wires                 2           0.12 ns
row branch          two tiles on one side of one row tap           3           0.18 ns
row tap             one row, the two sides of one row tap          4           0.24 ns
spine               two rows served by one spine                   5           0.30 ns
quadrant wire       two spines of one quadrant                     6           0.36 ns
centre              two quadrants                                  7           0.42 ns
none                two globals or DCCs, or a clock off the tree   all         0.42 ns
==================  =============================================  ==========  =======

An even share per level is taken as the conservative split because the
centre switch, the quadrant wires and the spines span most of the die and
are expected to carry most of its skew, while a row branch spans at most 14
columns and a slice clock select lies inside one tile. Any split weighted
towards the long wires would give the lower levels less than their even
share. A register clocked on fabric routing or through logic keeps the
whole figure, and its own routed clock delay is in t_CK. A clock pin on a
global net whose path is missing from the dump, does not end at a tile
branch or names a join not routed on the net stops the check with an
error, so no pair is ever charged less for want of its path. No data-sheet
figure for the skew within a quadrant, a row or a tile is available.

15.3 Hold in nextpnr-ecp5
-------------------------

nextpnr-ecp5 0.11.1 analyses hold after routing without any option. It logs
"Hold/min time violation" only when it finds one, counts each as an error,
and writes nothing about hold into the JSON report. On this design its
analysis cannot find a violation. It gives every promoted global net zero
insertion delay, the shortest flip-flop clock-to-output time (0.328 ns)
exceeds the largest hold time of any fabric, EBR or multiplier input
(0.323 ns), and it treats the PLL outputs as unrelated clocks. Between
related clocks it applies the clock-to-clock delay with the wrong sign, so a
late capture clock passes and a late launch clock is flagged. Its silence is
therefore not taken as evidence, and only ``scripts/check_hold.py`` decides.

15.4 Planted Cases
------------------

``tests/cases/hold/run_cases.sh`` places and routes the cases below and
fails unless nextpnr and the check give the listed verdicts, the check both
with the common clock path removed and with ``--whole-skew``. The registers
of quadrant_chain and tile_chain are bound to the sites listed beside them.
The eco cases run passes 2 and 3 of Section 15.5 after the first run, with
every link within 0.3 ns of a miss and every link at risk of a shorter
route. The margin is wider than the flow's, because the cases run one
change pass where the flow runs up to six, and it makes the pass on the
shift chain buffer several hundred links.

The cases and their verdicts are listed below.

==============  ===========================================  ========  =====  ======
Case            Fault                                        nextpnr   Check  Whole
                                                                              figure
==============  ===========================================  ========  =====  ======
xor_global      none, a LUT between registers                silent    pass   pass
xor_fabric      clock left on fabric routing                 flagged   fail   fail
shift_global    none, direct register connections            silent    fail   fail
shift_eco       none, shift_global after a change pass       silent    pass   fail
late_capture    capture clock delayed by five LUTs           silent    fail   fail
late_launch     none, launch clock delayed by five LUTs      flagged   pass   pass
fanout_eco      none, LUTs feeding three registers each,     silent    pass   pass
                after a change pass
eco_bad_link    a change link to a cell that the netlist     stops     error  error
                does not have
quadrant_chain  none, direct connections one tile apart      silent    fail   fail
                across the line between two quadrants
tile_chain      none, direct connections between the four    silent    pass   fail
                slices of one tile
clock_cut       tile_chain with one clock pin's routed path  silent    error  error
                removed from the dump
==============  ===========================================  ========  =====  ======

The check misses xor_fabric by 1.27 ns and late_capture by 2.78 ns, and
nextpnr flags late_launch with a clock-to-clock delay of −0.90 ns.
quadrant_chain alternates its registers between tiles (67,45) and (68,45),
on either side of the line between the upper quadrants, so its pairs part at
the centre and keep the whole figure. Two of its connections cover 0.400 and
0.402 ns of skew and miss by up to 0.020 ns under both rules. tile_chain
holds its eight registers in the four slices of tile (40,30), whose pairs
part at the slice clock select. Its shortest connection covers 0.357 ns,
which leaves 0.297 ns of slack against 0.06 ns and misses by 0.063 ns
against the whole figure, where six of its seven inputs fail. shift_global,
spread over 39 columns, misses on 694 inputs under the whole figure and on
one with the common path removed, a connection one tile apart across the
centre (−0.013 ns). The change pass of shift_eco lists its links by their
slack with the common path removed, so connections whose slack under that
rule exceeds the margin are not buffered, and 183 of them, 177 in one tile,
still miss the whole figure.
``scripts/check_buffers.py`` passes on the configuration of each eco case
and fails on a copy with one buffer's INIT word changed.

15.5 Hold Fix
-------------

``flow/pnr.sh`` closes hold by engineering change passes after the first
place and route, with spare LUTs, as follows.

1. ``flow/spares.py`` adds 128 spare LUT4 cells (``FIRST_SPARES``; INIT
   0xAAAA, Z = A, input and output open) to the synthesized netlist, and
   the first pass places and routes that netlist with the floorplan. An
   open spare takes a LUT site and no routing. If the pass meets hold it is
   the result and no spare is used.
2. Otherwise the check lists (``check_hold.py --eco --eco-bound``) the
   first link of every minimum path that misses, the launching register and
   output and the cell and input that it reaches, and after them the first
   link of every path that would miss if each of its connections took the
   shortest route that any connection of the same kind has in that run. Two
   connections are of one kind when their drivers sit at the same site of
   their tiles (slice, and register or LUT) and drive from the same output,
   their loads likewise, and the load's tile lies at the same offset from
   the driver's. A change pass routes the whole design again, and a
   connection may then take a shorter route than it had; the shortest route
   of its kind in the same design is the evidence of what it may take. The
   links at risk are listed by their slack at those routes, so that a pass
   that runs out of spares has buffered the links that miss now and those
   at most risk.
3. Where the first pass lists more links than it has spares, pass 2 places
   and routes afresh the synthesized netlist with as many spares as those
   links and a quarter more, at least 64 more, and its check lists its own
   links as in step 2. The first pass cannot be carried over then, because
   added cells change the names that the packer gives the carry chain cells
   it makes: with the 66 spares of seed 4, 1,199 of the 5,246 cells named
   ``$nextpnr_CCU2C_n`` held another chain's logic than without them. Every
   later pass packs the same netlist as the pass it starts from, so the
   packer makes the same cells with the same names in each. Up to release
   2.2 the first pass had no spares and pass 2 was always run; the first
   passes of release 2.2 listed 3 to 10 links, and each pass took 2 to 3
   hours (runs/release-2.2), so the spares moved into the first pass.
4. In the next pass ``flow/hold_eco.py`` binds every cell to its bel of the
   previous pass before placement, then makes one spare into a buffer for
   each link listed so far: the spare's input takes the driver's net and
   its output every input of the listed cell on that net. Inputs that a
   slice shares between its registers or its RAM (clock enable, set/reset,
   write enable) take one buffer for every such input on the net, so cells
   that shared a control net still share one. Each spare in use moves to
   the free LUT site nearest the cell that it feeds. Nothing is left to the
   placer, and the router routes the whole design again. Keeping the
   earlier routes of the nets that a pass leaves alone was tried and
   dropped: with those routes fixed an arc of a changed net had no path
   left, and with them free to be ripped up router2's overuse grew from one
   iteration to the next.
5. The check runs again, and change passes go on while inputs miss and the
   pass before was routed, up to six of them. A clock that a
   pass misses does not stop the passes, because the next pass routes the
   whole design again. They stop at the first pass that meets hold, whose
   clocks are then the result whether or not they meet; no pass is run to
   route the clocks again. A change pass that has not finished within four
   hours (``ECO_TIMEOUT``) is stopped and fails the run. The list of each
   pass is the list of the pass before with the new links after it, so
   every spare keeps the link it had and a link that names a buffer of an
   earlier pass still finds it. Each change pass reports the buffers that
   it made. The last pass gives the bitstream and every figure.
   ``scripts/check_buffers.py`` confirms in the routed configuration that
   every spare in use is a LUT whose INIT is the identity of one input,
   with that input routed.

Pass 2, where it runs, is a placement of its own, so its links differ from
those of the first pass as those of another seed would. Under the whole figure the first
passes of seeds 1 to 4 (commit a71e957) missed on 4,024 to 4,807 inputs,
19% apart, and the change passes that followed added 0.5% to 1.3% to the
links of their first, so a quarter more covers both. The floor of 64 covers
a first pass with few links. When the spares run out, ``flow/hold_eco.py``
reports the links left without a buffer, and those still miss, so the run
fails the check.

A LUT adds at least 0.153 ns at the fast corner and its routing, more than
the 0.063 ns by which the shortest direct connection misses the whole
figure. The buffers change no logic; they are LUTs of the identity function
on paths between registers of one clock.

15.6 Results
------------

Every unit placed and routed out of context misses the check by 0.061 to
0.063 ns. Out of context the clock ports are undriven and carry no routing,
so the units have no tree at all, and every pair keeps the whole device
figure (Section 15.2). The figures below were taken with the whole figure
on every pair, before the skew was shared by level, and were not run
again. The shortest
route from a flip-flop output to the M input of a flip-flop in the same tile
is 0.261 ns (0.310 ns at nextpnr's figures), so the earliest arrival is
0.589 ns against 0.652 ns required, and such a connection covers 0.357 ns of
skew. Every failing input lies within two tiles of the register that
launches it, and every path between registers three or more tiles apart
covers the assumed skew. The results are listed below by the distance
between the launching and the failing register.

==============  ================  ===========  ===========  =====  ======  ======  ======
Unit            Clocks            Worst slack  Covers skew  Fails  Same    One     Two
                                                                   tile    apart   apart
==============  ================  ===========  ===========  =====  ======  ======  ======
spi_slave       clk_fe            −0.063 ns    0.357 ns        32      28       3       1
reg_file        clk_fe            −0.063 ns    0.357 ns       320     297      22       1
video_port      clk_fe, clk_host  −0.063 ns    0.357 ns         4       4       0       0
capture_source  clk_fe            −0.061 ns    0.359 ns         4       3       1       0
map_scheduler   clk_fe, clk_bf    −0.063 ns    0.357 ns         9       6       0       3
async_fifo      wr_clk, rd_clk    −0.063 ns    0.357 ns        13      13       0       0
sdram_ctrl      clk_mem           −0.063 ns    0.357 ns        40      30       4       6
fe_unit         clk_fe            −0.063 ns    0.357 ns       125     101      17       7
lane            clk, clk_fe       −0.063 ns    0.357 ns       158     132      19       7
front_end       clk_fe            −0.063 ns    0.357 ns       375     309      46      20
==============  ================  ===========  ===========  =====  ======  ======  ======

The units were run on seed 1 with the commands of ``flow/ooc.py`` and the
hold dump, and front_end, which ``flow/ooc.py`` does not list, with the
static placer and router2. map_scheduler has no register-to-register path
on clk_bf.

On the whole device the first pass misses on 0 to 2 inputs per seed with
the common clock path removed, against 4,252 to 4,378 with the whole figure
on every pair (runs/pnr-hold-cppr). Every miss is a direct connection of
one or two tiles across the line between the left and right quadrants
(column 67 to 68 or 69), whose pair parts at the centre. Seed 2 meets the
check in the first pass. Seeds 4, 1 and 3 meet it after pass 2 with 66 or
67 spares and one change pass with 2, 1 and 7 buffers, and every seed meets
every clock in its result pass. The worst slack of each domain is listed
below with the skew charged on its worst path.

======  ======  ================  ================  ================  ================  =======
Seed    Pass    clk_fe            clk_bf            clk_mem           clk_host          Buffers
======  ======  ================  ================  ================  ================  =======
4       3       0.018 (0.42) ns   0.016 (0.30) ns   0.207 (0.30) ns   0.220 (0.18) ns   2
1       3       0.047 (0.36) ns   0.016 (0.30) ns   0.117 (0.42) ns   0.227 (0.18) ns   1
2       1       0.044 (0.36) ns   0.016 (0.30) ns   0.131 (0.30) ns   0.224 (0.18) ns   0
3       3       0.018 (0.42) ns   0.016 (0.30) ns   0.095 (0.42) ns   0.224 (0.18) ns   7
======  ======  ================  ================  ================  ================  =======

The worst clk_bf input on every seed is an address input of a ring block
RAM, 0.016 ns above its 0.30 ns share. With the whole figure on every pair
(commit a71e957, runs/pnr-seeds-a71e957) the first pass missed on 4,024 to
4,807 inputs, seeds 4, 2 and 3 needed 4,598 to 5,304 buffers and three to
five change passes, and the first change pass of seed 1 did not route.

15.7 Not Covered
----------------

I/O registers are left out and are covered by the interface budgets (ACAM
Pins, Clocks and Resets, Sections 3.3 and 7, and ACAM Image: SDRAM
Interface and Traffic Budget, Section 2). Paths between different root
clocks are crossings and are bounded by the crossing check (Section 14).
Paths between the rising and falling edge of one clock are not checked, and
the design has none. A clock made in logic with two or more live inputs
becomes a domain of its own, and the design has none. Each LUT is taken at
its fastest input, and the carry chain at the faster of its even and odd
halves. The 0.42 ns device figure and its shares by level (Section 15.2)
are assumed and are the only source of every failure in Section 15.6, and
no data-sheet figure for the skew within a quadrant, a row or a tile is
used.

16. Field Upgrade
=================

The upgrade image adds focusing at a host-set distance and one complex
calibration weight per microphone and band to the shipping image, on the
same pins and clocks. With FOCUS_CURVATURE and CALIBRATION at their reset
value of 0 it makes maps and captures bit-equal to those of the shipping
image on the same stimulus. The shipping image stays in the flash as the
golden fallback (ACAM Configuration Flash), so a unit whose install failed
runs the shipping image, and the host tells the two apart by VERSION.

16.1 Registers, versions and apply
----------------------------------

The upgrade adds the registers below to the map of Section 9. All are
shadowed, and a read returns the shadow value.

======  ===============  ====  ======  ======================================
Addr    Name             Type  Reset   Content
======  ===============  ====  ======  ======================================
0x001C  FOCUS_CURVATURE  SH    0       bits 17:0 h, unsigned, unit 2^−20 per
                                       baseband sample (Section 16.2)
0x001D  CALIBRATION      SH    0       bit 0 calibration enable
0x0200  CAL_WEIGHT       SH    unity   weight of microphone m and band b,
                                       real part at 0x0200 + 4m + 2b,
                                       imaginary part at 0x0201 + 4m + 2b,
                                       18 bits signed, unit 2^−15
======  ===============  ====  ======  ======================================

A CAL_WEIGHT word resets to 32768 for a real part and to 0 for an imaginary
part, so every weight is unity after RESET_N. A CAL_WEIGHT word keeps bits
17:0 and reads back sign-extended, like GEOMETRY. FOCUS_CURVATURE and
CALIBRATION keep only their fields.

VERSION reads 0x00010000 in the shipping image, 0x00020000 in releases
2.0 and 2.1 of the upgrade image and 0x00020200 in release 2.2 (Section
17.1). The shipping image has none of the registers above, so it reads
them as 0 and ignores writes to them, and a host that only knows the
shipping registers gets the shipping function from either image.

FOCUS_CURVATURE and CALIBRATION belong to the imaging set, and the 256
CAL_WEIGHT words are carried with it like the geometry. An apply takes the
whole set at the next map start m_k by the rule of Section 4.4. The
beamformer uses the new FOCUS_CURVATURE from map k on. Header word 14 of a
map carries h of its set in bits 14:0 and the calibration bit of its set in
bit 16, where the shipping image sends 0 (Section 5.7). The front end uses
the new CALIBRATION and weights from baseband sample m_k on, in both bands
of every channel. Baseband sample m_k − 1, whose band output is formed
before the map start, is the last one written with the old set. After a
front-end reset the shadow set, tables included, is active for map 0
without an apply.

A write that changes the stored value of CALIBRATION or of a CAL_WEIGHT word
marks the calibration as changed. The set taken by the next apply carries
the mark and clears it, and when the mark was set the map start m_k at
which that set takes effect is a history break exactly like a band change:
B becomes m_k, and maps whose ring or filter history straddles m_k are
invalid. With P = 651 the first map after the apply is therefore dropped
and the next one is valid. A write of the value already stored does not
mark, but a write that changes a word and a later write that restores it
both mark, so such a pair still breaks the history once. A front-end reset
clears the mark with the set that it takes. A change of FOCUS_CURVATURE is
like a change of grid and breaks no history. The active weights change only
at a history break, so no valid map is ever made from samples of two
calibration sets.

A write to FOCUS_CURVATURE or CALIBRATION that lands between an apply
command and its map start joins that apply only when it lands by the last
cycle of PDM period 192·m_k + 10, as for the other shadow registers
(Section 4.4). The weight tables are copied at the load, so the host rule
of the ACAM Interface Specification, Section 8, still applies to them.

16.2 Focusing
-------------

A source at distance R from the array origin in direction (u, v) reaches
microphone m earlier than the origin by (R − d_m)/c, where
d_m = √(R² − 2R(x_m·u + y_m·v) + ρ_m²) and ρ_m is the distance of the
microphone from the origin. To second order in 1/R, the delay of Section 5.1
gains the Fresnel term

``φ_m = h · (G_m² − ρ_m²)``,   with   ``h = c / (2 · R · f_bb)``,

where ``G_m = (x_m·u + y_m·v) · f_bb / c`` is the far-field term and G_m,
ρ_m and φ_m are in baseband samples. FOCUS_CURVATURE holds h in units of
2^−20 per sample, so a focus distance of R metres takes the value
11,048.8 / R, rounded, and 0 focuses at infinity.

The term is formed for every pixel and microphone from the exactly stepped
delay of Section 5.1 by two products, and the constant h·ρ_m² is folded
into the start delay when the map is set up. No quantity that carries the
term is stepped, so no error accumulates along a row or over the map, and
each pixel carries only the rounding of its own products.

With h the applied FOCUS_CURVATURE, the start delay and the delivered delay
of Section 5.1 are replaced by the following, and A_m, B_m and E_m are
unchanged:

| ``rq_m = (gx_m² >>> 20) + (gy_m² >>> 20)``
| ``K_m  = (h · rq_m) >>> 17``
| ``C_m  = D · 2^24 + ((gx_m · u0) >>> 6) + ((gy_m · v0) >>> 6) + E_m − 2^13 · K_m``
| ``Q_m  = frac_12( (D · 2^24 + E_m − 2^13 · K_m + 2^16) >>> 17 )``
| ``τ_m  = C_m + r · B_m + c · A_m``, 36 bits signed
| ``g    = frac_18( (τ_m >>> 11) − 2^6 · Q_m )``, read as 18 bits signed
| ``s    = (g · g) >>> 18``
| ``Φ    = (h · s) >>> 17``
| ``t_m  = usat( ((τ_m >>> 13) + Φ + 1) >>> 1, 131071 )``

The formats are listed below. Every product fits one MULT18X18D.

========  ======  ===============  ===========================================
Quantity  Width   Unit             Meaning
========  ======  ===============  ===========================================
h         15 u    2^−20 / sample   FOCUS_CURVATURE after the limit, at most
                                   31,567
rq_m      16 u    2^−8 sample²     ρ_m²
K_m       13 u    2^−11 sample     h · ρ_m², at most 7,891
Q_m       12 u    2^−7 sample      D + E_m − h · ρ_m² modulo 32 samples,
                                   rounded to nearest
g         18 s    2^−13 sample     G_m within 2^−8 + 2^−13 samples, modulo 32
                                   samples
s         17 u    2^−8 sample²     G_m²
Φ         14 u    2^−11 sample     h · G_m², at most 15,783
sum       24 s    2^−11 sample     (τ_m >>> 13) + Φ + 1, never wraps
========  ======  ===============  ===========================================

With h = 0, K_m and Φ are 0, so C_m and t_m are those of Section 5.1 bit for
bit. The sum is formed in 24 bits, so t_m saturates at 0 and 131,071 exactly
as Section 5.1 states, also where τ_m lies within 2^13 of its largest value.
For a physical direction G_m² ≤ ρ_m², so φ_m is never positive and focusing
lowers a delay by at most h · ρ_m², which is 0.24 samples for the reference
array at the nearest focus and leaves the default delay base D = 8 ample
room. g wraps only where the magnitude of G_m reaches 16 samples. With
u² + v² ≤ 1 that magnitude is at most ρ_m, and ρ_m stays below 11.4 samples for any geometry the
registers can hold, so g never wraps on a physical pixel.

Only truncations and the rounding of Q_m enter the products. Q_m and the
shift of τ_m place g within 2^−8 + 2^−13 samples of G_m, which moves φ_m by
at most 2h times that times the magnitude of G_m. The truncations of rq_m, s, K_m and Φ lose at
most 2h·2^−8, h·2^−8, 2^−11 and 2^−11 samples. At the nearest focus over the
default grid and the reference array the products therefore add at most
1.8·10^−3 samples to the rounding of t_m, which is itself at most 2^−11
samples, and the delivered delay lies within 2.3·10^−3 samples
(0.007 of a 50 kHz period) of the second-order delay.

The nearest focus distance is set by the error of the second-order delay
against the exact spherical delay. Over the default grid (Section 9) and the
reference array (ACAM Acceptance, Section 2), the delivered t_m must stay
within 1/16 of the period at 50 kHz, which is 1.25 µs or 0.0203 baseband
samples, of the exact delay of a source at distance R in the direction of
the pixel. That holds down to 0.350 m, so FOCUS_CURVATURE is limited to
31,567 when applied, like the other registers of Section 9, and a read
still returns the value written. The errors are listed below in periods
of 50 kHz, largest over all pixels and microphones, as computed by
``scripts/focus_figures.py``.

=========  ===============  ====================  =====================
Distance   FOCUS_CURVATURE  Second-order delay    Delivered delay t_m
=========  ===============  ====================  =====================
0.350 m    31,567           0.052                 0.054
0.500 m    22,098           0.025                 0.028
1.000 m    11,049           0.006                 0.009
2.000 m    5,524            0.002                 0.004
=========  ===============  ====================  =====================

For comparison, far-field delays (FOCUS_CURVATURE 0) err by up to 0.75
periods for a source at 0.350 m and by 0.26 periods at 1 m. The delivered
delay first misses the bound near 0.325 m (FOCUS_CURVATURE 33,960), so the
limit leaves about 0.008 periods of margin. The model test
``test_focus_error_table`` recomputes the table from the model's own delay
generator.

The two products lengthen the generator by six cycles. The read position
leaves the generator eleven cycles after the slot input instead of five,
and the phasor follows three cycles later as before. The generator
registers are listed below with the cycle, counted from the slot input, in
which each holds its value.

=====  ======================================================================
Cycle  Register contents
=====  ======================================================================
1      start delay or step, previous τ_m and Q_m from the tables
2      τ_m (g is formed from it into the first multiplier)
5      g · g (s goes into the second multiplier)
8      h · s
9      ((τ_m >>> 13) + Φ + 1) >>> 1
10     t_m
11     read position
12     F_b · t_m
14     phasor
=====  ======================================================================

A slot therefore reaches its accumulator 45 cycles after its last issue
cycle instead of 39, so the last write of a full-grid snapshot falls in
cycle 57,645 counted from its first issue cycle as cycle 1 (Section 16.4).
The slot order, the six-cycle slot and the issue rate of Section 5.6 are
unchanged, and the latency is the same with focusing on or off. The
beamformer unit testbench checks the 45 cycles on every slot, and its
full-grid runs check cycle 57,645 with focusing off and at the nearest
focus. The lanes have no reset, so
a slot issued before a beamformer reset shorter than the pipeline could
still reach an accumulator after the release. The beamformer therefore
ignores beams for 63 cycles after its reset ends, which is longer than the
pipeline and shorter than the setup of the next map.

The start delays of a map are formed while its geometry is read
(Section 5.1). The focus setup unit of the beamformer computes K_m, the
upper 23 bits of D · 2^24 + E_m − 2^13 · K_m and Q_m for each microphone
as its gx_m and gy_m pass, on two multipliers of its own. One multiplier
squares gx_m and gy_m on consecutive cycles, and the other forms h · rq_m.
K_m enters the generator only through the start base, so the base and Q_m
are handed to the generator of the microphone together with gy_m, eight
cycles after gy_m enters the focus setup. The bits of the start base below
2^13 are those of E_m alone and are fixed per lane.

Counted from the last cycle in which the geometry is read (address 127),
gy_63 with its base and Q_63 reaches the generators in cycle 12, through the
lane copy and lane registers. The generator writes Q_m into its offset
table in that cycle, and the last start delay is written in cycle 21
against cycle 13 in the shipping image, within the 32 settling cycles that
follow the geometry read. The setup of a map uses the FOCUS_CURVATURE of
its descriptor, and its slots use the same value from the copy of the map
in progress, which changes only at a map start after every slot of the
previous map has been written. A change of FOCUS_CURVATURE therefore takes
effect for whole maps at the map start of Section 4.4, like a change of
grid.

16.3 Calibration
----------------

Each band output sample x = (xI, xQ) of microphone m and band b, formed by
the band filter (Section 3.5), is multiplied by the active weight
w = (wr, wi) of that microphone and band before it is written to the ring
(Section 4.1):

| ``yI = sat( rnd( xI · wr − xQ · wi, 15 ), 65535 )``
| ``yQ = sat( rnd( xI · wi + xQ · wr, 15 ), 65535 )``

and y is written in place of x. The weight format is given below.

==============================  ============================================
Property                        Value
==============================  ============================================
Parts                           wr and wi, 18 bits signed, unit 2^−15
Unity                           wr = 32768, wi = 0
Range of a part                 −131,072 to 131,071 (−4 to 4 − 2^−15)
Gain at every phase             0 to 4 (up to +12.04 dB)
Largest gain                    5.657 at odd multiples of 45°
Gain step at unity              2^−15 (0.00027 dB)
Phase step at unity             2^−15 rad (0.0017°)
Phase step at gain 0.25         2^−13 rad (0.0070°)
==============================  ============================================

Each product is below 2^33 in magnitude and their sum below 2^34, so the
sum is exact in 35 bits and nothing wraps before the rounding. Each
saturated component increments the front-end saturation counter
(FE_SATURATION) and raises the saturation event, like the saturations of
the droop FIR and the band filter.

With CALIBRATION bit 0 at 0 every weight acts as unity. Because
rnd(x · 2^15, 15) = x and each part of x lies within ±65,535, y then
equals x exactly and never saturates, so the ring holds the band output unchanged and the maps equal
those of the shipping image. The same holds for unity weights with
calibration on. The capture word d_j is never calibrated, so captures are
identical with calibration on and off.

A weight above unity lowers the level at which its channel saturates by
its gain. A full-scale band output x = (65,535, 0) with w = (131,071, 0)
gives rnd(65,535 · 131,071, 15) = 262,139 and is written as yI = 65,535
with one saturation counted. The largest sum of the format comes from
x = (−65,535, 65,535) and w = (−131,072, −131,072): xI · wr − xQ · wi =
17,179,607,040 = 2^34 − 2^18, rounded 524,280, written as yI = 65,535 and
counted, while yQ = 0.

The weights are applied by one calibration unit, which the four front-end
units share, on the ring write path between the front end and the history
rings (Section 4.1). The heterodyne units are those of the shipping image.
The unit holds the 128 active weights in one EBR with two ports of 18 bits,
the real part of microphone m and band b in word 4m + 2b and the imaginary
part in word 4m + 2b + 1, so one copy cycle writes both parts of a weight.
The shadow tables are held in one EBR of the register file. They are copied
to the unit, one weight per cycle, after every front-end reset and at every
map start that is a history break because of the calibration mark, and the
copy ends more than 2,000 clk_fe cycles before the front end forms baseband
sample m_k.

The front-end units write bands 0 and 1 of a channel two cycles apart in
each slot of 16 cycles, all four in the same cycles. The calibration unit
takes the eight words of a slot one at a time, units 0 to 3 in band 0 and
then in band 1, and holds each for two cycles on two MULT18X18D. The first
cycle forms xI · wr and xQ · wi and the second xI · wi and xQ · wr, because
the two ports read the parts of the weight in opposite order. One carry
chain subtracts the pair for yI and adds it for yQ, its cells inverting the
second product themselves. The cycles are listed below for input sample
8n + 7, which forms baseband sample n, with channel c, unit u and band b.

==========================  ============================  ==========
Event                       Cycle of the input sample     Range
==========================  ============================  ==========
Front-end ring write        69 + 16c + 2b                 69 to 311
Weight reads                72 + 16c + 2u + 8b, and next  72 to 327
Calibrated ring write       79 + 16c + 2u + 8b            79 to 333
written                     333                           —
==========================  ============================  ==========

Each ring write therefore reaches its ring 10 + 2u + 6b cycles later than in
the shipping image (10 to 22 cycles), and written comes 22 cycles later, so
the written count W (Section 4.2) and the release of snapshots move by
0.44 µs. The weights are read only in input samples 8n + 7, while the copy
falls in input sample 8m_k or right after a front-end reset, before the
first band output in input sample 7, so a copy write never meets a read.
A saturated component gives one pulse on the saturation output of the
unit, which is added to the front-end saturation count.

The unit takes channel, band and index from unit 0 and forms written by a
fixed delay, so it is right only while the four front-end units run in
lockstep. Every simulation compares each calibrated write with the word
that was taken and asserts written only with the last calibrated write of
unit 3. A second check compares the timing copies and the ring writes of
units 1 to 3 with unit 0 in every cycle.

The unit is counted by ``flow/unit_counts.py`` (``make growth``) under its
own name (calibration_unit) with no limit, like the focus setup unit. Its
count is listed below beside the growth of four fe_unit of a trial that
weighted inside every heterodyne unit on the free cycles of the mixer
multiplier, each synthesized alone against the shipping fe_unit with the
same flow. The unit adds 2 EBR to the plan of Section 12.8 and brings the
upgrade to 126 of the 156 MULT18X18D.

======================================  =====  =====  =====  =====  ===  ====
Structure                               LUT4   CCU2C  Sites  FF     EBR  MULT
======================================  =====  =====  =====  =====  ===  ====
Calibration unit                        96     27     150    578    1    2
Weighting in four fe_unit, trial        488    112    712    2,656  4    0
======================================  =====  =====  =====  =====  ===  ====

A table word holds wr in bits 35 to 18 and wi in bits 17 to 0 of one
weight, at index 2m + b in the register file. A reset cannot clear an EBR, so after rst_reg the register file
writes unity into all 128 words during the 128 clk_fe cycles in which it
clears the geometry, and every read of the table, by the host or by the
copy, returns unity until that clear has ended. A read in the first cycle
after rst_reg therefore returns unity. The clear never meets a host write
(ACAM Interface Specification, Section 4.5).

A read of a table word at the edge that writes it is not used. The only
writes are the clear and the held host write. Reads in the clear are
replaced by unity. The copy gives way in the cycle of the held write, and
a host access never falls in that cycle, because bus accesses come from
separate rising edges of SCLK, at least two clk_fe cycles apart. In simulation the
register file stops when a read taken by the copy or the host meets a write
of its word, and the register test loads the copy in the cycle of a held
write to show that weight 0 then leaves with the written part.

The map scheduler takes the set with a calibration_take pulse, which
clears the mark unless a mark reaches it in the same cycle (Section 16.4),
and starts the copy with a calibration_load pulse. The register file then
sends weight i = 2m + b on the copy bus (cal_write, cal_mic, cal_band,
cal_real, cal_imag) in cycle L + 3 + i after the load in cycle L, and the
calibration unit writes it one cycle later, so the last word is written in
cycle L + 131. The copy is enabled by the calibration bit of the set taken,
which the scheduler gives the register file as calibration_enable, and
never by the CALIBRATION register. With that bit at 0 unity is sent for
every weight. A host access to the table holds the copy for one cycle, and
a host write for two. The calibration unit reads its weights only in cycles
72 to 327 of an input sample 8n + 7. A copy therefore lies after the last read of
sample m_k − 1 and ends more than 2,000 cycles before the first read of
sample m_k when L falls between cycle 324 of input sample 8m_k − 1 and
cycle 628 counted from the start of input sample 8m_k. A copy whose first
write falls in cycle 327 of a sample meets a read, and one from cycle 328
does not (ACAM Design Review, R15). The load cycles are those of
Section 16.4: cycle 1 of input sample 8m_k for a set that carried the mark,
so the tables are in place by cycle 132, and cycle 320 after a front-end
reset, so they are in place by cycle 451 and the first weight read of
sample 0 follows in cycle 3,193.

16.4 Schedule and latency
-------------------------

The slot order and issue rate of the beamformer are those of Section 5.6.
Only the generator latency changes: a slot reaches its accumulator 45
cycles after its last issue cycle, six more than in the shipping image
(Section 16.2). A snapshot issues for 12 R C cycles, and the next snapshot
issues once the last slot of the previous one has been written.

The upgrade image decides lateness at the apply. Instead of estimating the
beamformer's progress, the map scheduler limits the snapshot count of an
applied set so that its worst-case schedule starts every snapshot in time,
and the model applies the same limit. A set that is applied in range is
therefore never late, in the model or in the RTL, and the map header
(word 3) reports the count that was kept. The worst-case schedule is
counted in pixel times of 12 clk_bf cycles, 640 to a baseband sample. It
charges every snapshot the cost c = R C + 48 and lets snapshot 0 start the
carry allowance A = 5,120 (eight samples) after its release. The start of
snapshot s then lags its release by

| ``L_0 = A``
| ``L_s = max(0, L_(s−1) + c − 640 · S)``

and snapshot s is kept when, together with every snapshot before it,

| ``S · s + 2 ≤ P``
| ``L_s ≤ 39,680``
| ``L_s + c ≤ 640 · (P + 8 − S · s)``

The count kept is the largest N' ≤ N for which snapshots 1 to N' − 1 are
kept, and it is at least 1. The second condition holds the start of every
snapshot within 62 samples of its release at W = n_s + 2, so W ≤ n_s + 64
when it starts and no snapshot is late (Section 4.3). The third holds the
last write of the map within eight samples of the next map's release, which
is the carry that the next map was allowed for its snapshot 0. The first
is the period rule of Section 4.4.

The allowance of 48 pixel times (576 cycles) covers what the beamformer
adds to the issue time of a snapshot. Its terms are listed below, measured
by ``tb_map_scheduler_beamformer`` on the shipping beamformer and with the
six cycles of Section 16.2 added for the upgrade. A map setup is charged to
every snapshot, although it holds only one snapshot of a map.

==================================================  ========  =======
Term (clk_bf cycles)                                Shipping  Upgrade
==================================================  ========  =======
Last issue to last accumulator write                39        45
Flush to the next issue                             3         3
Map setup (geometry read and settling)              161       161
Written count from its write to the beamformer      3         3
Total                                               206       212
Allowance                                           576       576
==================================================  ========  =======

The limit and its three cases are shown by the sets below. Each was also
applied with one snapshot more, which is cut to the same count, and run
through the scheduler and the beamformer RTL (``tb_map_scheduler_beamformer``)
and the model (``test_schedule``). No snapshot was late and no map was
dropped. The worst start measured is W = n_s + 54.

=========================  ======  ====  ======================
Set                        P       Kept  Limited by
=========================  ======  ====  ======================
80 × 60, S = 1             100     9     start lag (L_s)
80 × 60, S = 1             61      8     end of the map
20 × 40, S = 1             40      30    end of the map
80 × 60, S = 10            632     64    none
80 × 60, S = 10            631     63    period
=========================  ======  ====  ======================

The map scheduler sums c one row per cycle, forms the step and room terms
in two more cycles and then steps L_s one snapshot per cycle, so the count
is known at most 126 of the 254 cycles after the set is taken and before the
map start.

Cycles of the front-end timing are counted as cycle c of the input sample
window j, the clk_fe cycle in which sample j is started plus c. Map k
starts in cycle 0 of window 8 m_k. The apply is decided in cycle 130 of
window 8 m_k − 1, where the set is taken, 254 cycles before the map start.
That cycle is cycle 3 of PDM period 192 m_k + 11 (Section 4.4).
Baseband sample n is formed, weighted and written to the rings in window
8 n + 7, so the tables of map k can be loaded after the last write of
sample m_k − 1, in cycle 333 of window 8 m_k − 1, and must be in place by
window 8 m_k + 7. The first window after the front-end reset starts in
cycle 433 after the release, counting the first cycle out of reset as
cycle 0. The map scheduler gives the register file the pulses below, each
one cycle long.

================  ======================================  =====================
Pulse             Cycle                                   Purpose
================  ======================================  =====================
calibration_take  every cycle of the front-end reset and  clear the mark with
                  cycle 0 after it                        the set of the reset
calibration_take  cycle 131 of window 8 m_k − 1, one      sample and clear the
                  cycle after the apply is decided        mark with the set
                                                          taken
calibration_load  cycle 320 after the front-end reset     load the tables of
                                                          the reset's set
calibration_load  cycle 1 of window 8 m_k, after the map  load the tables of a
                  start of a set that carried the mark    set that carried the
                                                          mark
================  ======================================  =====================

The set is taken from shadow_config in the cycle before calibration_take,
which is cycle 130 of window 8 m_k − 1 at a commit and the last cycle of
the reset after a front-end reset. The scheduler samples calibration_mark
in the cycle of calibration_take, and the take clears the mark unless a
mark reaches it in that cycle. A CALIBRATION write reaches shadow_config
through four registers, four cycles after it lands, and its mark is delayed
to reach calibration_mark one cycle later, so a take samples exactly the
marks of the writes that the set holds. The boundaries are listed below,
with the commit in cycle C and the release of the front-end reset in
cycle 0.

============================  ======================  =======================
Write                         In the set, mark taken  Left out, mark kept
============================  ======================  =======================
CALIBRATION against a commit  cycle C − 4 or earlier  cycle C − 3 or later
CALIBRATION against a reset   cycle −5 or earlier     cycle −4 or later
CAL_WEIGHT against a commit   cycle C − 1 or earlier  cycle C or later
============================  ======================  =======================

A CAL_WEIGHT write reaches calibration_mark two cycles after it lands, when
the word is already in the table, and the table is read only by a load at
least 254 cycles after the take. A weight whose mark is taken is therefore
always in the copy, and its mark needs no delay. The calibration bit of the
set taken stays in the scheduler until the next commit, so the copy that it
enables always follows the set, and the rings are weighted exactly when
header word 14 shows calibration on.

A copy of the 128 weights, one per cycle from the cycle after the load,
ends in cycle 129 of window 8 m_k for map k, 2,559 cycles before window
8 m_k + 7 starts. After a reset it ends in cycle 448, 2,673
cycles before window 7 starts at cycle 3,121, and before cycle 560, the
earliest at which an SPI write frame can follow the release of RESET_N or
of SOFT_RESET bit 0.
The 320 cycles before the load leave the register file time to return its
own tables to unity after RESET_N.

A set that carried the mark makes its map start m_k a history break like a
band change, so B becomes m_k (Section 4.4). The set taken at a front-end
reset carries no mark, because the reset sets B to 0 in any case. A set
taken without the mark loads no tables, and the front end keeps the weights
it has, which are those of the active set because every change of a weight
marks. The tables are copied from the shadow tables at the load and not at
the take, so a CAL_WEIGHT write between the take and the end of the copy
can reach the rings one apply before the set that carries its mark. Such a
write, like any calibration write between an apply command and the end of
its copy, is excluded by a host rule (ACAM Interface Specification,
Section 8).

16.5 Resources and growth
-------------------------

The delay and phasor generators and the heterodyne units may each grow by
at most a tenth in LUTs over the shipping image. Growth is counted by
``flow/unit_counts.py`` (``make growth``). It synthesizes the shipping image
from its release commit 4afe9ff and the upgrade from the working tree with
the same flow (``synth_ecp5 -nowidelut``), keeping the hierarchy of the
counted units and flattening the rest, and it fails when a unit grows by
more than 10%. Resources are counted per instance of a unit, with its
submodules, in LUT sites: one per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4, which packs into two slices of RAM and the slice that
writes them and is counted by nextpnr as six TRELLIS_COMB. Generators are
counted as two groups, even and odd lanes, and a group grows by the LUT
sites of its largest upgrade instance over the mean of its shipping
instances. The heterodyne units and both generator groups are held to the
limit. PDM capture and CIC, the whole front-end unit and the focus setup
unit are reported without one.

The shipping image has no separate heterodyne module and its RTL is
frozen, so every front-end unit (fe_unit) is cut at its CIC output in both
builds. The wire cic_rounded is kept through synthesis, and every cell in
its transitive fan-in within the unit, through flip-flops and memories, is
counted as PDM capture and CIC. The other cells of the unit form the
heterodyne unit, which is the requirements' group of droop FIR, heterodyne
and band decimation and holds the calibration products of Section 16.3. A
cell that feeds both parts lies in the fan-in and is counted with the CIC.
The cut asks nothing of the upgrade RTL except that fe_unit keeps the wire
cic_rounded. The count fails when the wire is missing or when the two parts
do not add up to the whole unit as yosys counts it. Counted by ``make
growth`` at commit 0b71294, a shipping heterodyne unit takes 638.8 LUT
sites and its capture and CIC 2,516, so a tenth of the heterodyne unit is
about 64 sites. A shipping generator takes 662 LUT sites on an even lane
and 689 on an odd one, so a tenth is about 66 sites.

Note that the mapping of a unit moves by a few LUT sites when other logic
of the design changes. In the planted cases below the heterodyne unit lost
15 sites (2.3%) to a change inside the CIC alone, and an upgrade tree
whose fe_unit equals the shipping one counted it up to 2.7% larger, so a
result within about 3% of the limit is not settled by one run.
``make growth-cases`` counts fe_unit as the top in the shipping tree
against copies with one planted change each, and it fails unless every
verdict is the expected one. Its results at commit 0b71294 are listed
below.

============  ===========================================  =====  ======  =======
Case          Change                                       Sites  Growth  Verdict
============  ===========================================  =====  ======  =======
unchanged     none                                         645    +0.0%   pass
band_path     two 36-bit adders after the band filter      734    +13.8%  fail
cic_path      two 40-bit adders ahead of cic_rounded       630    −2.3%   pass
cut_renamed   cic_rounded renamed                          —      —       error
============  ===========================================  =====  ======  =======

The sites are those of the heterodyne unit. In the cic_path case the
capture and CIC part grows by 114 sites, none of which reach the
heterodyne unit.

Two structures for the focus term were synthesized as single generators
(``synth_ecp5 -nowidelut``, LANE 0) against the shipping generator, as
listed below. The second-difference structure is the one that the
architecture planned for the upgrade (ACAM Design Review, R8): per
microphone a first difference of τ is stepped along the row by a constant
second difference, and a sequencer outside the generators supplies the
delay and the first difference at the start of every row. Its trial
generator holds only the first-difference state, the second-difference
table and their adder, and takes neither the sequencer nor the setup of
the differences into account. The product structure is that of
Section 16.2.

=============================  =====  =====  =======  =====  ======  ====
Generator                      LUT4   CCU2C  DPR16X4  Sites  Growth  MULT
=============================  =====  =====  =======  =====  ======  ====
Shipping                       274    65     43       662    —       1
Second difference, trial       308    81     49       764    +15.4%  1
Products, trial                273    76     45       695    +5.0%   3
=============================  =====  =====  =======  =====  ======  ====

The second-difference generator is over the limit before its row starts
are paid for, because the first difference per microphone needs a state
table of its own (eight DPR16X4) beside a second-difference table and a
32-bit adder. The products are therefore used, which is a change from the
architecture's structure. They move the arithmetic into multipliers, which
are outside the growth limit: Q_m needs one 12-bit table and one 12-bit
subtraction, and the rounding adder of Section 5.1 takes Φ in place of its
constant. On an odd lane the start base now arrives whole from the focus
setup, so the adder that added E_m to D · 2^24 is gone. The six cycles of
products add a delay line of the upper 23 bits of τ_m and of the slot tags
(about 280 flip-flops per generator). Short grids need no pacing, because
nothing is stepped per row that the shipping generator does not step.

The upgrade adds two MULT18X18D to every generator and two in the focus
setup unit, 26 in all, for 124 of the 156 in the device (79%) against 98
in the shipping image and the 110 of the requirements' estimate. EBR use
is unchanged by focusing. The focus setup unit sits outside the generators
and is reported under its own name (focus_setup), with no limit, because
the shipping image has no counterpart.

The whole-image counts are given below per instance, as printed by
``make growth`` for the shipping build at commit 4afe9ff and the upgrade
build at commit c6c2952 (runs/growth-upgrade). The generator rows are the
instances of even and odd lanes, which differ by the pair offset in the
start delay. The heterodyne unit is the part of fe_unit after the CIC
output, and its growth is that of the largest of the four upgrade
instances against the shipping mean. Its RTL is unchanged, so its +3.0% is
the mapping noise described above.

================  ========  =====  ======  =====  ===  ======  =====  ===  ====  ======
Unit              Build     Count  LUT4    CCU2C  DPR  Sites   FF     EBR  MULT  Growth
================  ========  =====  ======  =====  ===  ======  =====  ===  ====  ======
Generator, even   shipping  6      274     65     43   662     374    1    1     —
Generator, even   upgrade   6      273     79     46   707     636    1    3     +6.8%
Generator, odd    shipping  6      275     78     43   689     375    1    1     —
Generator, odd    upgrade   6      274     85     46   720     636    1    3     +4.5%
Heterodyne unit   shipping  4      438.8   100.0  0    638.8   584    2    3     —
Heterodyne unit   upgrade   4      436.0   102.8  0    641.5   584    2    3     +3.0%
Focus setup       upgrade   1      13      26     0    65      279    0    2     —
Calibration unit  upgrade   1      96      27     0    150     578    1    2     —
================  ========  =====  ======  =====  ===  ======  =====  ===  ====  ======

The generator also grows from 374 to 636 flip-flops, mostly the delay line
of the products, which the LUT-site count leaves out.

17. Microphone Health and Board Self-Test
=========================================

Release 2.1 of the upgrade image adds a health monitor for the 64
microphones and a board self-test for production. The monitor counts the
PDM samples of every microphone and sums its band power over every map
period while the camera images, and the host reads the results over SPI.
The self-test is a test mode entered by register, in which the memory
domain tests the SDRAM, the frame reader sends a test frame and the monitor
reports the microphone lines with the imaging chain stopped.

With the monitor off and outside test mode, release 2.1 makes maps and
captures bit-equal to those of release 2.0 on the same stimulus, header
word 15 included. With the monitor on, the map words, header words 0 to 14
and the capture records stay bit-equal, and header word 15, which release
2.0 sends as 0, carries the monitor's summary (Section 17.3). The monitor
only reads the PDM bits and the band outputs, so it adds no cycle to the
ring write path and changes no ring word.

17.1 Registers and versions
---------------------------

Release 2.1 adds the registers below to the map of Section 9. None of them
is shadowed. Their fields and the host procedures are given in the ACAM
Interface Specification, Sections 4.7, 4.8, 11 and 12.

======  ===================  ====  ==========  ================================
Addr    Name                 Type  Reset       Content
======  ===================  ====  ==========  ================================
0x0009  FEATURES             RO    0x00000003  bit 0 microphone health, bit 1
                                               board self-test
0x0028  HEALTH_CONTROL       RW    0           bit 0 monitor enable, bit 1
                                               hold
0x0029  HEALTH_LIMITS        RW    0x04000401  bits 3:0 density shift d, 11:8
                                               copy shift c, 31:16 run limit U
0x002C  TEST_CONTROL         RW    0           bit 0 test mode, bits 10:8
                                               array stride s
0x004A  HEALTH_MAP           RO    0           map number k of the read set
0x004B  HEALTH_SUMMARY       RO    0           summary of the read set, laid
                                               out as header word 15
0x004C  HEALTH_STUCK0,1      RO    0           stuck flags, microphone m in
                                               bit m mod 32 of the word at
                                               0x004C + (m >>> 5)
0x004E  HEALTH_DENSITY0,1    RO    0           density flags, likewise
0x0050  HEALTH_COPY0,1       RO    0           copy flags, likewise
0x0052  TEST_STATUS          RO    0           state, phase and verdict of the
                                               SDRAM test
0x0053  TEST_FAIL_ADDRESS    RO    0           first failing word address
0x0054  TEST_FAIL_DATA       RO    0           its expected and read words
0x0055  TEST_DATA_LINES      RO    0           failing DQ lines
0x0056  TEST_ADDRESS_LINES   RO    0           failing address bits
0x0057  TEST_ERRORS          RO    0           failing words
0x0400  HEALTH_FIGURES       RO    0           figure f of microphone m at
                                               0x0400 + 8m + f
======  ===================  ====  ==========  ================================

COMMAND gains bit 4, which starts the SDRAM test, and bit 5, which requests
a test frame. IRQ_STATUS and IRQ_ENABLE gain bit 6 (health set published)
and bit 7 (SDRAM test ended).

Release 2.1 keeps VERSION at 0x00020000, because the calibration procedure
of release 2.0 went on only when VERSION read exactly that value, so FEATURES
tells releases 2.0 and 2.1 apart. The shipping image and release 2.0 have no
register at 0x0009 and read it as 0. Release 2.2 reads 0x00020200, with the
major release in bits 31:16, the minor release in bits 15:8 and the patch in
bits 7:0, and the host procedures of the ACAM Interface Specification,
Sections 9.1, 11.1 and 12 accept it. The values are listed below.

==========  ==========  ========================================
VERSION     FEATURES    Image
==========  ==========  ========================================
0x00010000  0           shipping image, also the golden fallback
0x00020000  0           upgrade image, release 2.0
0x00020000  0x00000003  upgrade image, release 2.1
0x00020200  0x00000003  upgrade image, release 2.2
==========  ==========  ========================================

Every register of release 2.0 keeps its address, reset value and behaviour.
HEALTH_CONTROL and TEST_CONTROL reset to 0, so a host that knows only the
registers of release 2.0 never starts the monitor or the test mode and gets
the function of release 2.0. The older images read the new registers as 0
and ignore writes to them and to the new COMMAND bits.

17.2 Health figures
-------------------

The monitor takes the PDM bits b(m, p) of Section 3.1, as 0 or 1, for
microphone m and PDM index p counted from the front-end reset. It samples
the PDM lines at the phases of PDM_PHASE like the front end, so it sees the
same bits. It also takes the band outputs x = (xI, xQ) of Section 3.5, as
the front-end units put them on the ring write bus, before the calibration
weight of Section 16.3.

The period of map k covers PDM indices 192 · m_k to 192 · m_(k+1) − 1 and
baseband samples m_k to m_(k+1) − 1. It holds T = 192 · P samples of each
microphone and P band samples, with P the map period of map k. Periods
follow the map schedule in clk_fe whether or not the map is made, so they
continue with imaging disabled and in test mode. Map 0 starts at index 144,
so no period contains PDM index 0.

For microphone m and a period, the figures are defined as follows, with the
partner bit q(m, p) = b(m − 1, p) for odd m and q(m, p) = b(m + 1, p − 1)
for even m, which is the bit of the other microphone of the line captured
just before b(m, p).

- The ones count O is the number of indices p of the period with
  b(m, p) = 1.
- The transition count R is the number of p with b(m, p) ≠ b(m, p − 1).
- The unpartnered ones count A is the number of p with b(m, p) = 1 and
  q(m, p) = 0.
- The longest run L is the largest r(m, p) over the period, with
  r(m, 0) = 1 and r(m, p) = min(r(m, p − 1) + 1, 65,535) when
  b(m, p) = b(m, p − 1), and 1 otherwise. Runs are counted from the
  front-end reset, so a run that began in an earlier period counts in full.
- The level E_b of band b is the sum of xI² + xQ² over the P band samples.

The figures of a microphone are read at 0x0400 + 8m + f, with the index f
and the formats listed below.

=====  ============  =======  ===================  ===========================
f      Figure        Width    Range                Note
=====  ============  =======  ===================  ===========================
0      O             20 u     0 to T               T at most 786,240
1      R             20 u     0 to T
2      A             20 u     0 to T
3      L             16 u     1 to 65,535          saturating
4      E_0           32       0 to 2^45 − 1        floating word, band 0
5      E_1           32       0 to 2^45 − 1        floating word, band 1
6      flags         3 u      —                    bit 0 stuck, 1 density,
                                                   2 copy (Section 17.4)
7      —             —        —                    reads 0
=====  ============  =======  ===================  ===========================

T reaches 192 · 4,095 = 786,240 at the longest map period, below 2^20.
Each term of a level is at most 2 · 65,535² < 2^33 and a period holds at
most 4,095 band samples, so E_b < 2^45 and the sum is exact in 45 bits. It
is read as a floating word with the exponent e in bits 31:27 and the
mantissa M in bits 26:0:

| ``e = max(0, ℓ − 27)``, with ℓ the bit length of E_b (0 for E_b = 0)
| ``M = E_b >>> e``

A level below 2^27 therefore reads as E_b itself, and M · 2^e lies within
2^−26 of E_b, relatively, at any level. The mean square of the period is
E_b / P, and its level is 10 · log10(E_b / (P · 2^32)) dBFS, because a tone
at PDM full scale gives a band magnitude of 65,536 (Section 3.5).

17.3 Publication, hold and the map header
-----------------------------------------

The figures of a period are summed in one of two sets while the other set
is read. At the start of map k + 1, in cycle 0 of input sample window
8 · m_(k+1) (Section 16.4), the set of the period of map k becomes the read
set and the next period starts in the other set. The last PDM bit of the
period is captured 27 PDM periods, about 430 clk_fe cycles, before that map
start and the last band output about 55 cycles before it, so every figure
and flag of the period is final there.

A period is counted when HEALTH_CONTROL bit 0 is 1 at its own map start,
and its set is published only when the bit is still 1 at the map start that
ends it and no front-end reset lies between. The limits of HEALTH_LIMITS
are taken at the map start of a period and hold for the whole period.
IRQ_STATUS bit 6 is set in the cycle after each publication.

While HEALTH_CONTROL bit 1 (hold) is 1, no set is published, and a period
that ends meanwhile is lost to the registers, though its summary still
reaches the map header. A hold that takes effect in the cycle of a map
start or earlier keeps that publication out. Every word of a later SPI
frame is fetched after the hold took effect, so all words read between
setting and clearing the hold come from one set, which HEALTH_MAP names.
The set of a period that ends under the hold is overwritten by the next
period, so the held set is never written.

While no set has been published since the last front-end reset or RESET_N,
HEALTH_SUMMARY bit 7 is 0 and every figure, flag word and HEALTH_MAP
reads 0.

Word 15 of the header of map k carries the summary of the period of map
k − 1, laid out as listed below. HEALTH_SUMMARY has the same layout for the
read set.

=====  =================================================================
Bits   Content
=====  =================================================================
6:0    microphones flagged stuck, 0 to 64
7      1 when the word carries a summary
14:8   microphones flagged for density, 0 to 64
15     0
22:16  microphones with the copy flag, 0 to 64
23     0
31:24  bits 7:0 of the map number k − 1 of the period
=====  =================================================================

The summary is final at the map start m_k, where the descriptor of map k
leaves clk_fe, so it travels to the beamformer with that descriptor and
needs no crossing of its own. The word is 0 unless the period of map k − 1
was counted and ended with the monitor still enabled, as for a
publication, so it is 0 for map 0 after every front-end reset. The map
header carries the summary whatever the hold, so word 15 of map k equals
HEALTH_SUMMARY after the publication at m_k unless the hold kept that set
out.

17.4 Line flags
---------------

The monitor sets three flags per microphone and period from its figures and
the limits of HEALTH_LIMITS, as listed below.

=======  ===============================  =======  ===========================
Flag     Set when                         Default  Meaning at the default
=======  ===============================  =======  ===========================
stuck    L ≥ U                            1,024    no transition over 1,024
                                                   samples (0.33 ms)
density  ``|2 · O − T| > T >>> d``        d = 1    ones density below 1/4 or
                                                   above 3/4
copy     ``A < T >>> c``                  c = 4    fewer than T/16 ones where
                                                   the partner bit is 0
=======  ===============================  =======  ===========================

U is limited to 16 to 65,535 and d and c to 1 to 8 when a period takes
them. The register keeps the value written. T is even, so T >>> 1 is exact.
Note that c of 1 or 2 puts the copy limit above the A of a healthy
microphone, which sets the flag on every line.

A modulator with an input of mean μ gives a ones density of (1 + μ)/2, so
the density flag at d = 1 takes a mean beyond half of full scale, and the
acceptance stimulus has none. Two healthy microphones of one line differ
on a sample with a probability of about (1 − ρ)/2, where ρ is the
correlation of their inputs, which is at most 0.63² / 2 = 0.2 for a tone at
the top level of −4 dBFS, whose amplitude is 0.63 (ACAM Stimulus and
Acceptance, Section 4.3). Half of those samples are a 1 against a partner
0, so a healthy microphone has A near 0.2 · T, about three times the T/16
of the copy flag. An edge that no microphone drives can read 1 only where
the line was driven high before it, so its A is 0 whether the line holds,
decays or does both (Section 17.5). A stable modulator is not expected to
hold one output for 1,024 samples, eight periods of 25 kHz. The model test
of Section 17.12 must show all three on the acceptance positions, with the
largest healthy L and density and the smallest healthy A reported.

The health acceptance run (``make health-acceptance`` at commit bf62bc8)
reads the set of map 0 at each of the 200 positions of the three healthy
runs. No flag is set on any position, and the extremes of the figures are
listed below against the flag limits at the default register value.

=============  =========  ==================  ============
Run            Largest L  Ones density O / T  Smallest A/T
=============  =========  ==================  ============
far-shipping   11         0.4999 to 0.5001    0.188
near-off       11         0.4999 to 0.5001    0.194
mismatch-off   11         0.4999 to 0.5001    0.195
Flag limit     1,024      0.25 to 0.75        0.0625
=============  =========  ==================  ============

The longest healthy run is about 1% of U, the largest density bias
``|2 · O − T| / T`` is 0.0003 against 0.5, and the smallest healthy A is
three times the copy limit.

17.5 Board faults
-----------------

The faults that the monitor is meant to find, and what it shows for each,
are listed below for the microphones 2j and 2j + 1 of line j (Section 1).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Fault
     - PDM bits
     - Shown as
   * - line stuck at 0 or 1 (no microphone, data trace open or shorted,
       clock open)
     - both channels of the line constant
     - stuck, density and copy on both channels
   * - falling-edge microphone missing
     - b(2j + 1, p) ≤ b(2j, p), the partner's level held always, never or
       on some samples
     - copy on channel 2j + 1, also stuck when the level is never held
   * - rising-edge microphone missing
     - b(2j, p) ≤ b(2j + 1, p − 1), likewise
     - copy on channel 2j, likewise
   * - select strap open, both microphones on one edge
     - the driven edge carries both outputs and their contention, the
       undriven edge at most the level driven last
     - copy on the channel of the undriven edge
   * - microphone 6 dB low
     - acoustic input halved, its own noise unchanged
     - level 6 dB below the array (Section 17.6)
   * - no acoustic input
     - its own noise only
     - level at the noise floor (Section 17.6)

A microphone drives its line only in its own half of the PDM period, and
an edge that no microphone drives reads what is left of the level driven
last. At the default phases the partner releases the line 165.5 to 185 ns
after the clock edge that starts its half and the undriven edge is sampled
280 ns after that edge, so the line floats for 95 to 114.5 ns (ACAM Pins,
Clocks and Resets, Section 7). The weak pull-down of the PDM inputs (ACAM
Pins, Clocks and Resets, Section 1.4) discharges it meanwhile. The figures
of that discharge are listed below, all assumed from the typical class of
the device family data sheet and of the flex.

==================================================  ======  =======
Figure                                              Min     Max
==================================================  ======  =======
Pull-down current of a PDM input                    30 µA   150 µA
Line capacitance, two microphones, input and flex   10 pF   30 pF
Fall from 1.8 V to the LVCMOS18 input threshold     0.63 V  1.17 V
==================================================  ======  =======

A high line reaches the threshold C · ΔV / I = 42 ns to 1.17 µs after its
release, against the 95 to 114.5 ns before the sample. A board may
therefore hold the partner's level, lose it on every sample or lose it on
some, and one board can move between these with temperature and supply.
Because the pull-down can only lower the line, an undriven edge reads 1
only where it was driven high, which the partner bit shows as 1, so A is 0
on that channel in every one of these cases and under contention. A copy
flag taken from the agreement b = q alone would miss a line that holds
only part of the time. With the partner's 1 held on a fraction x of the
samples, the missing channel agrees with its partner on (1 + x)/2 of them
and has a ones density of x/2, so for x from 1/2 to 7/8 neither such a
flag at 15/16 nor the density flag would be set (ACAM Design Review, R17).

The stimulus generator of the model reproduces the faults of the table
from a committed seed: a line stuck at 0 and at 1, a missing microphone
whose edge holds every partner 1, none of them and each one with a
probability x drawn from 1/2 to 7/8, two microphones on one edge whose
driven edge reads either bit at random where they differ and whose
undriven edge holds a 1 with the probability x, a microphone 6 dB low and a
microphone with no acoustic input.

A fault of a PDM clock output stops the eight microphones of its four
lines, which then read stuck at 0. With no microphones fitted every line
reads stuck at 0, so in test mode the stuck masks name every line and edge
that has no working microphone.

17.6 Levels under the acceptance stimulus
-----------------------------------------

A tone or band noise at a level of λ dBFS inside the ±2 kHz passband gives
a mean square E_b / P = 2^32 · 10^(λ/10), because a tone at PDM full scale gives a
band magnitude of 65,536 and the chain is flat within 0.04 dB there
(Sections 3.5 and 3.7). The microphone noise of the acceptance stimulus,
−60 dBFS over 20 to 50 kHz, is white at the modulator input. The band
filter has an equivalent noise bandwidth of Σh² / (Σh)² · 130,208 Hz =
12.84 kHz, so that noise adds −63.7 dBFS, a mean square of 1,839.

The quantisation noise of the modulator adds to this and rises steeply
with frequency. The floor F of a microphone with no acoustic input was
measured on the model in the health acceptance run (``make
health-acceptance`` at commit bf62bc8), for each of the 101 frequency
plans of the acceptance positions, as the mean of 16 sets with the
microphone noise alone. The floors at four band centres are listed below,
as the mean over the 64 microphones and the range between microphones,
beside the estimate that this section gave before the measurement.

===========  ==========  ================  ==========
Band centre  Floor F     Between           Estimate
             (mean)      microphones
===========  ==========  ================  ==========
21.5 kHz     1,834       1,796 to 1,867
25 kHz       1,857       1,825 to 1,882    1,841
40 kHz       2,301       2,253 to 2,358    1,946
48.5 kHz     3,731       3,549 to 3,912    2,339
===========  ==========  ================  ==========

The estimate took the quantisation noise as −69.7 dBFS (a mean square of
460) within ±2 kHz of 48 kHz (ACAM Stimulus and Acceptance, Section 4.2)
and scaled it as f^8 to the band centres. That is contradicted at the
higher centres. Above the microphone noise the measured floor rises by
about 20 at 25 kHz, 460 at 40 kHz and 1,890 at 48.5 kHz, so the model
reaches the quantisation noise of the estimate near 40 kHz and four times
that figure at 48.5 kHz. A likely cause is that the band filter passes the
rising quantisation noise over its whole 12.84 kHz noise bandwidth rather
than over ±2 kHz, but the run does not separate the two noises. Every
figure below uses the measured floors.

The expected mean squares at the acceptance levels are listed below for
25 kHz.

==============  ============  ============  ========  ========  ========
Source          Healthy       6 dB low      Relative  No input  Relative
==============  ============  ============  ========  ========  ========
tone −4 dBFS    1.71 · 10^9   4.27 · 10^8   −6.0 dB   1,857     −59.6 dB
noise −14 dBFS  1.71 · 10^8   4.27 · 10^7   −6.0 dB   1,857     −49.6 dB
tone −32 dBFS   2.71 · 10^6   6.79 · 10^5   −6.0 dB   1,857     −31.6 dB
noise −37 dBFS  8.59 · 10^5   2.16 · 10^5   −6.0 dB   1,857     −26.7 dB
−60 dBFS        6,152         2,931         −3.2 dB   1,857     −5.2 dB
==============  ============  ============  ========  ========  ========

At 48.5 kHz the floor of 3,731 makes the −60 dBFS row 8,026, 4,805
(−2.2 dB) and 3,731 (−3.3 dB). In the other rows the healthy and 6 dB low
figures move by less than 0.1 dB and the floor rises by 3.0 dB. With
P = 651 the largest sum of the table, 1.11 · 10^12, has 41 bits and reads
with e = 14, and the smallest, 1.21 · 10^6, has 21 bits and reads exactly.
The relative resolution of 2^−26 lies far below the spread of a noise
figure over one period, about 4%, because the 12.84 kHz noise bandwidth
leaves the 651 band samples nearly independent.

At −60 dBFS the source stands 3.6 dB above the floor at 25 kHz and only
0.6 dB above it at 48.5 kHz, so the mean square of a 6 dB low microphone
lies only 2.2 to 3.2 dB below that of a healthy one, and a limit on the
mean square alone cannot separate them on an array with mismatch. Leaving
such a band unjudged misses both faults at 66 of the 200 acceptance
positions, as the health acceptance run shows with the judgement of a
median of 2^18 (ACAM Design Review, R18), which misses both faults in 660
of its 2,000 faulted windows. The host procedure (ACAM
Interface Specification, Section 11) therefore judges the excess
X = E_b / P − F over the floor F of the same microphone and band, which
the host measures once with no acoustic source (ACAM Interface
Specification, Section 12). Removing the floor makes a 6 dB low microphone
read −6.0 dB and one with no acoustic input read near 0 at every level.

The spread of one set at −60 dBFS comes from the microphone and
quantisation noise that crosses the source. It was estimated with a floor
of 2,339 at 48.5 kHz as 223 against a healthy excess of 4,295, 145 for a
6 dB low microphone and 106 with no acoustic input, with 26 added by a
floor averaged over 16 sets. The measured floor is 1.6 times higher, so
these spreads are low there and the margins are taken from the run below.
At the four higher levels the floor is at most 3,912 against a median of
at least 8.6 · 10^5, so the excess and the mean square give the same
verdict.

A healthy microphone of the mismatched array lies within ±1.6 dB of the
array at the reset band centres (ACAM Stimulus and Acceptance, Section
3.4), and within ±1.95 dB at 48.5 kHz, where the gain slope adds to the
gain. One at 0.350 m lies within ±0.9 dB of the origin from the 1/r law
for a source in the corner of the field. Judged on one set, these add to
the spread of a set at −60 dBFS, and a healthy microphone reads down to
−3.62 dB in the runs below, under the −3 dB limit. The host therefore
judges the mean excess of three consecutive sets, and on a calibrated unit
scales the excess of each microphone and band by the gain ``|w_m,b|²`` of
its measured weight (ACAM Interface Specification, Section 11.2). The weight brings the
microphone to the array mean for a reference source at a known distance,
so the gain takes out the mismatch and leaves the 1/r spread of the
source.

The excess of a microphone with no acoustic input is the floor noise left
after the floor is taken off, whose spread scales with the floor F_b and
not with the source. At −60 dBFS in the upper bands, where M_b is little
above the mean floor, it reads up to −11.3 dB on three sets, against
−9.6 dB for the lowest reading of a 6 dB low microphone, so no silent
limit leaves 1 dB on both sides there. The silent verdict is therefore
given only where M_b is at least twice the mean floor, and its limit lies
at M_b / 12 (−10.8 dB). Elsewhere a microphone with no acoustic input is failed weak
on a calibrated unit.

The health acceptance run (``make health-acceptance``) takes the
mismatched array with the source at 0.350 m or 1.000 m on each of the 200
acceptance positions, which cover every acceptance level in both bands.
Every position runs 11 noise seeds, the range alternating between seeds.
The first seed is the healthy array and the other ten carry the eleven
faults of Section 17.5, each on its own line and moved over the lines and
edges from seed to seed. Each stream gives the sets of maps 0, 1 and 2.
Every frequency plan has its floors from 16 sets without a source and its
weights from the reference capture of the Interface Specification,
Section 9.1. The run takes about 25 minutes on four threads.

The readings X̄ / M of the judged bands on seeds 0 to 10 are listed below
for each judgement, with the margin of the worst reading to its limit.
The streams were simulated at commit 53527d1 and judged at commit 895c84c
(``make health-judge``). ``make health-acceptance`` at commit b730092 made
the same streams byte for byte and passed in 25 min 2 s.

====================  ==============  ======  ======  ===============  ========  ======  ============  ================
Judgement             Healthy         Margin  Margin  6 dB low         No input  Faulty  Healthy       Right fault
                      reading         low     +6 dB                    at most   margin  failed        verdicts
====================  ==============  ======  ======  ===============  ========  ======  ============  ================
release 2.1, 1 set    −3.32 to +3.03  −0.31   2.99    −12.26 to −2.87  −9.04     −3.00   7 of 302,400  65,967 of 66,000
calibrated, 1 set     −2.35 to +1.67  0.66    4.35    −11.77 to −3.45  −7.86     0.35    0 of 302,400  66,000 of 66,000
calibrated, 3 sets    −1.60 to +1.40  1.41    4.62    −9.56 to −4.71   −11.92    1.70    0 of 100,800  22,000 of 22,000
uncalibrated, 3 sets  −2.74 to +2.43  8.14    3.59    −10.16 to −3.66  −12.10    3.84    0 of 100,800  19,666 of 19,666
====================  ==============  ======  ======  ===============  ========  ======  ============  ================

The low margin is taken to the −3 dB limit, or on an uncalibrated unit to
the silent limit where that verdict is given. The faulty margin is taken
from the 6 dB low microphone to the weak limit and to the silent limit
where it is given, and from the microphone with no acoustic input to the
limit that fails it. The release 2.1 row gives the silent verdict in
every judged band with its limit at −12 dB. Every figure is in dB, and
each row counts both bands of every window.

The three-set judgements on two more sets of noise seeds are listed
below. The second set (seeds 11 to 21) was simulated at commit 1f4f2cf,
and its silent microphone failed the silent limit then in force, which
led to the rule for the silent verdict above. Only the third set (seeds
22 to 32, simulated at commit 895c84c) was run after every limit had been
placed.

========  ============  ==============  ======  ======  ==============  ========  ======  ============  ================
Seeds     Judgement     Healthy         Margin  Margin  6 dB low        No input  Faulty  Healthy       Right fault
                        reading         low     +6 dB                   at most   margin  failed        verdicts
========  ============  ==============  ======  ======  ==============  ========  ======  ============  ================
11 to 21  calibrated    −1.45 to +1.39  1.56    4.64    −8.90 to −4.73  −11.45    1.72    0 of 100,800  22,000 of 22,000
11 to 21  uncalibrated  −2.68 to +2.56  8.11    3.46    −9.54 to −3.77  −11.34    3.92    0 of 100,800  19,663 of 19,663
22 to 32  calibrated    −1.87 to +1.46  1.14    4.56    −7.72 to −4.61  −9.87     1.60    0 of 100,800  22,000 of 22,000
22 to 32  uncalibrated  −2.92 to +2.54  8.22    3.48    −8.65 to −3.84  −10.74    4.97    0 of 100,800  19,665 of 19,665
========  ============  ==============  ======  ======  ==============  ========  ======  ============  ================

On a calibrated unit every healthy reading of the three runs lies at
least 1.14 dB inside the limits, every fault is given its verdict in each
of its 2,000 windows, and every faulty reading lies at least 1.60 dB
beyond its limit.
Every line fault is flagged in all three sets, and no healthy microphone
is flagged in any set, with L at most 11, a density bias at most 0.0002
and A/T at least 0.187. The closest healthy reading is that of
microphone 63 under the −60 dBFS tone of position 160 at 0.350 m on seeds
0 to 10 and 22 to 32, and that of microphone 57 under the −4 dBFS tone of
position 20 at 0.350 m on seeds 11 to 21.

On an uncalibrated unit the healthy readings of the three runs reach
−2.92 dB and those of the 6 dB low microphone −3.66 dB, 0.74 dB apart, so
no weak limit leaves 1 dB on both sides, and the procedure gives no weak
verdict there. A 6 dB
low microphone is then not failed until the unit is calibrated, and it
reads at least 2.2 dB above the silent limit wherever that is given. A
microphone with no acoustic input is not failed in the windows without
the silent verdict, 334 of 2,000 in the first run, all of them at
−60 dBFS. The line faults and every verdict given keep margins of at
least 3.4 dB.

The run judges only the window of maps 0 to 2 of each stream, and every
plan has one floor measurement and one reference capture. The judgement
without floors is printed beside the others and is not held to the bar.

17.7 Test mode
--------------

TEST_CONTROL bit 0 enters test mode when written 1 and leaves it when
written 0. The map scheduler samples the bit with the apply decision, in
PDM period 192 · m_k + 11, and the value there decides whether map k is a
test map by the rule of an apply command (Section 4.4). The other parts
follow the bit directly. What each part does in test mode is listed below.

==============  ==============================================================
Part            In test mode
==============  ==============================================================
front end       runs as while imaging with the PDM clocks, the rings and the
                monitor, so the rings stay filled and the figures go on
map scheduler   keeps the schedule and marks every map whose sample saw the
                bit at 1 as a test map in its descriptor
beamformer      acknowledges the descriptor of a test map, which uses up its
                number and is neither made nor counted, as with imaging
                disabled (Section 5.7). Maps begun before are finished,
                drained and written as usual
capture source  from the cycle after the write, pushes no record and drops
                arm and trigger commands
capture writer  returns an armed or post-triggering capture to idle on seeing
                the bit. A frozen window stays frozen and can be offloaded
                until an SDRAM test starts
SDRAM           refreshed as usual, tested on COMMAND bit 4
frame reader    sends the maps begun before the entry, and a test frame on
                COMMAND bit 5
==============  ==============================================================

When the bit returns to 0, a waiting or running SDRAM test ends after its
burst in progress with state done and the aborted flag (Section 17.8), and
the first map whose sample sees 0 is made. The front end and the rings ran
throughout, so that map is valid unless a band
or calibration change breaks its history, and it equals the model. The
capture stays idle until the host arms it. Test mode changes no register
and no health figure.

17.8 SDRAM self-test
--------------------

COMMAND bit 4 starts the test. The memory domain refuses a start, with
TEST_STATUS bit 9, when it does not see test mode or when a test is already
waiting or running. Otherwise the test waits (state 1) until the map
writer is between records and the frame reader between frames, and then
takes the SDRAM (state 2). At that point every map waiting in a slot is
dropped and counted in MAP_DROPPED, a waiting capture frame request is
refused, and the capture window is abandoned, so the capture state becomes
idle and CAPTURE_VALID 0. While the test runs, the arbiter serves only the
test as a fourth client, refresh goes on at its interval and holds off the
test's bursts as it holds off those of any client, a record that reaches the map FIFO waits there and is
written after the test, and no map or capture frame starts. A test frame
reads no SDRAM and may be sent meanwhile.

The test runs its four phases in order, each as bursts of eight words at
word addresses that are multiples of 8. Phase 0 reads each of its bursts
back before it writes the next. Phases 1 to 3 write all their bursts and
then read them back in the same order. The phases are listed below, with a
the word address, j the word of its burst and b the burst of phase 0,
counted from 0.

=====  ===============  ============================  ========================
Phase  Name             Bursts                        Word written and
                                                      expected
=====  ===============  ============================  ========================
0      data lines       four in turn, each at words   2^n for n < 16, the
                        0 to 7 (bank 0, row 0)        complement of 2^(n − 16)
                                                      for n ≥ 16, where
                                                      n = 8 · b + j
1      address lines    22, at 0 and at 2^i for       0xA000 + 16 · i + j,
                        i = 3 to 23, two rounds       then 0x5000 + 16 · i + j
2      array pattern    every burst whose index       p(a) =
                        a >>> 3 is a multiple of 2^s  (a ⊕ (a >>> 8)) mod 2^16
3      array inverse    as phase 2                    the complement of p(a)
=====  ===============  ============================  ========================

In phase 1 the base burst at word 0 counts as i = 0. The first round writes
the bursts at 2^3 up to 2^23 and then the base, and reads the base and 2^3
to 2^23. The second round writes them from 2^23 down to 2^3 and then the
base, and reads in the same order as the first. Because the base is written
last, an address line stuck at either level, or two lines shorted low,
make a burst and the base one location, which then reads the base's words.
Two lines shorted high make the two bursts one location, which holds the
one written later, and the second round reverses that order, so each of the
two bursts fails in one round. p(a) changes with every single address bit,
so a burst that lands on another location fails phase 2 or 3.

The engine keeps the state of every bank as it commanded it, so a faulty
bank line makes the device open a bank other than the one that the engine
believes open. The test therefore precharges all banks before every burst
whose bank differs from that of the burst before it, in every phase,
through a precharge request that the engine gains for the test alone. Each
ACTIVE then meets closed banks, and each READ or WRITE reaches the bank
that its ACTIVE opened, because a bank line carries the same fault in both
commands. Without that precharge, BA1 stuck at 0 turns the ACTIVE of the
burst at 2^23 into an ACTIVE to bank 0 while bank 0 still holds the row of
the burst at 2^21, which the device does not allow and the SDRAM model of
the testbench counts as a violation (ACAM Design Review, R19). The bank
changes five times in a round of phase 1 and four times in a pass of
phases 2 and 3, and each change costs what a change of row costs, so the
times below do not move. A fault that joins a bank line to an address
line can still send a column command to a closed bank, and its mask may
then list lines that need not be faulty.

Every word read is compared with the word expected. The results are listed
below.

=======================  =====================================================
Result                   Content
=======================  =====================================================
state                    0 none, 1 waiting, 2 running, 3 done
phase                    the phase running, or the last one begun
phase failed             one flag per phase group: data lines, address
                         lines, array (phases 2 and 3)
passed                   done with no failure
aborted                  ended by leaving test mode before it was done
first failure            word address, expected and read word of the first
                         word that differed, in test order
data lines               bit n set when any word of phase 0 differed in bit n
address lines            bit i set when the burst at 2^i read wrong in either
                         round of phase 1, for i = 3 to 23
errors                   words that differed in all phases, saturating at
                         2^32 − 1
=======================  =====================================================

The word address bits of phase 1 name the SDRAM pins as listed below.

================  ==========  ===========================================
Word address bit  Bus phase   Pin
================  ==========  ===========================================
3 to 8            column      A3 to A8
9 to 21           row         A0 to A12
22 and 23         bank        BA0 and BA1
================  ==========  ===========================================

Where a fault leaves A10 and the mode word intact, one on pin An for n from
3 to 8 therefore sets bits n and 9 + n, one on A0 to A2, A9, A11 or A12
sets bit 9 + n alone, and one on BA0 or BA1 sets bit 22 or 23. Such a
fault passes phase 0, because every command of that phase sends bank 0,
row 0 and column 0, which the fault moves to one and the same location, and
the device itself steps column bits 0 to 2 through the burst. The test cannot name A10, which also selects auto-precharge in
column commands and all banks in PRECHARGE, nor A0 to A2 as column lines,
because every burst starts at a column that is a multiple of 8 and writes
and reads see the same burst order. A fault on A10, or one that changes the
mode word 0x0023 (A0, A1 or A5 low, or A2, A4 or A6 to A9 high), breaks the
controller's timing or burst mode and fails every phase, and the mask then
lists lines that need not be faulty. A3 high only selects the interleaved
burst order, which equals the sequential one for a burst that starts at a
multiple of 8. A data-line fault corrupts the later phases too, so the
address mask names lines only when phase 0 passed.

A fault that holds BA0 or BA1 high also reaches the MODE REGISTER SET
command of the initialisation, where both bank lines must be low. The
controller cannot avoid this, and what the device then does is not defined.
A device that ignores the bank lines in that command loads the mode word as
sent, and the test names bit 22 or 23 as for a bank line held low. A device
that takes the bank code as the select of another mode register leaves the
mode register undefined, and the test then fails as for a broken mode word.
The SDRAM model of the testbench counts such a command as one protocol
violation and loads its mode register from A0 to A12, so with BA0 or BA1
stuck at 1 the testbench expects exactly one violation and the result of
the first kind of device.

Phases 2 and 3 cover the whole array with s = 0, 2,097,152 bursts each way.
In a row the engine issues a burst every eight cycles (ACAM Image: SDRAM
Interface and Traffic Budget, Section 3). A change of row costs five more cycles
after a write burst (PRECHARGE nine cycles after the WRITE, ACTIVE two
later, WRITE two later) and four after a read burst. A refresh every 768
cycles costs twelve more cycles after a write and eleven after a read,
including the ACTIVE that reopens the row. A write pass over 32,768 rows
then takes (2,097,152 · 8 + 32,768 · 5) / (1 − 12/768) = 17,209,962 cycles
and a read pass (2,097,152 · 8 + 32,768 · 4) / (1 − 11/768) = 17,153,983
cycles, so the whole array takes 68,727,889 clk_mem cycles (0.687 s) over
the four passes. With the allowances of the same budget (Section 4.2), six
cycles per change of row and 20 per refresh, it takes at most 0.697 s.
Phases 0 and 1 add about 1,200 cycles. Each word is read back about 0.17 s
after it was written. A device near room temperature keeps most of its
cells for far longer than the 64 ms that the refresh period guarantees, so
a passing test does not show that refresh works, and the SDRAM model of the
testbench checks the refresh interval instead. The stride s of TEST_CONTROL
takes every 2^s-th burst and keeps every row for s up to 6, as listed
below.

=====  ==========  ============  ===========
s      Bursts      Cycles        Time
=====  ==========  ============  ===========
0      2,097,152   68,727,889    0.687 s
3      262,144     9,114,966     91.1 ms
6      32,768      1,663,351     16.6 ms
=====  ==========  ============  ===========

The figures for s > 0 assume that every row holds 64 >>> s bursts of eight
cycles and one change of row, and the rows are visited in address order
as at s = 0.

17.9 Test frame
---------------

COMMAND bit 5 in test mode requests one test frame. It is framed like a
full map frame, 61 lines of 640 bytes, and is sent when no map is waiting,
like a capture frame request. One request can wait, and a request outside
test mode or while one waits is refused with TEST_STATUS bit 11. The frame
is made by the frame reader in clk_mem and reaches the port through the
host FIFO, so its blanking and line timing are those of every frame. Its
lines are listed below.

=======  =====================================================================
Line     Content
=======  =====================================================================
0        header words 0 to 15 in bytes 0 to 63, zeros after them: word 0
         0x54535430 ("TST0"), word 1 the number of test frames begun since
         the memory reset before this one, a frame cut short included, word
         2 the line count 60, words 3 to 15 zero
1        walking one, byte i = 2^(i mod 8) for i = 0 to 639
2 to 60  37,760 bytes of PRBS-15, continuing from line to line
=======  =====================================================================

The PRBS is the sequence s_n = 1 for n < 15 and s_n = s_(n−14) ⊕ s_(n−15)
for n ≥ 15 (the polynomial x^15 + x^14 + 1), started afresh in every test
frame. Bit d of PRBS byte i, on VID_D[d], is s_(8i+d). Each data line thus
carries its own phase of the sequence, so two shorted lines differ from the
expected bytes. The first 16 bytes are FF 7F 00 20 00 18 00 0A 80 07 20 02
98 01 AA 80 in hex. A line stuck at either level fails line 1 in at least
every eighth byte and the PRBS in about half of its bytes.

17.10 Resets
------------

The effect of each reset on the monitor and the self-test is listed below.
A loss of lock acts as RESET_N, and Section 10 gives the rest.

=======  ===================================  ================================
Reset    Health monitor                       Test mode and self-test
=======  ===================================  ================================
RESET_N  every register to its reset value,   test mode ends, the SDRAM is
         so the monitor stops and the read    initialised again, results read
         set is cleared                       0 (state none)
fe       period in progress abandoned, read   test mode stays requested, and
         set cleared until the start of map   map 0 is a test map when the bit
         1 publishes period 0, runs counted   is 1. A running test and a test
         again from the reset                 frame go on
bf       none                                 none
mem      none                                 a waiting or running test is
                                              abandoned and the SDRAM
                                              initialised again. Results read
                                              0 (state none) from the reset
                                              on, a test frame ends as a
                                              frame cut short, and a waiting
                                              test frame request is dropped,
                                              without TEST_STATUS bit 11
host     none                                 a test frame on the port is
                                              abandoned and not sent again
=======  ===================================  ================================

A host that started a test and reads state 0 knows that it did not end,
because the state of an accepted start leaves 0 within a microsecond of
the command and any SPI read frame takes longer.

The register file drops a capture frame request, an SDRAM test start or a
test frame request that is written while STATUS bit 3 shows the memory
domain not ready, as the ACAM Interface Specification, Section 4.4 requires
of a command to a domain in reset. The request and acknowledge crossing
alone would hold such a command in clk_fe, because its source side is not
ready while either side is in reset, and deliver it in the first cycles
after the release. There a capture frame request is refused, since the
capture is no longer frozen, and a test start runs a test that the host
takes as dropped (ACAM Design Review, R20). A command written once STATUS
bit 3 is high is taken, and a test waits in state 1 until the SDRAM has
been initialised.

The pending flags in front of the test start and test frame crossings are
cleared only by rst_reg, because no command taken while STATUS bit 3 is
high can still be waiting when the bit falls. A memory reset begins with a
SOFT_RESET write, and the bit falls within 0.1 µs of it, while the next
register word lands at least 32 SCLK periods (6.4 µs) later. A crossing is
ready again about 0.1 µs after it takes a command, so a command never waits
behind an earlier one.

The register side counts every capture frame request that it takes as
open until IRQ_STATUS bit 3 or bit 4 ends it, and the pending flag in front
of its crossing, unlike the other two, also clears while STATUS bit 3 is
low. A memory reset clears a request in the frame reader and in the
crossings, and any end still on its way back, so when STATUS bit 3 falls
every open request is refused with bit 4. A request that arrives while the
previous one is still held in front of the crossing, or in the last cycle
in which STATUS bit 3 is high, is refused at once.

A capture frame read whole stays open in the frame reader until the video
port has sent its last line. The first word of a capture frame carries its
own mark in the host FIFO (Section 11), so the port knows the frame and
reports it through capture_sent_cross, and the frame reader then passes
the end to the register side as bit 3. A host reset clears that crossing
and the port, so when the frame reader sees the host FIFO cleared it
refuses every capture frame that it has read and the port has not
reported, as well as one whose reads are still in flight. A memory reset
clears the host FIFO from the other side. The port then drops the capture
marks of everything it holds, because the register side refuses those
requests when STATUS bit 3 falls. A report that a reset overtakes in its
crossing is lost and its request refused, so a frame sent whole in the
last few cycles before a reset can end in bit 4.

The frame reader counts the refusals raised in one cycle and passes them
on one a cycle, and the crossings that carry the ends back count their
pulses (three for capture_frame_cross, seven for frame_refused_cross)
instead of merging them, so each request is ended once. A window check
that refuses a request in the cycle in which a host reset arrives ends the
request there, and the reset does not abandon it a second time. Every
capture frame request thus ends in bit 3 or bit 4 across every reset. RESET_N and a loss of lock reset
the register file, the flags and the count with rst_reg.

17.11 Clock crossings
---------------------

The release adds the signals below between clock domains. Each belongs to
a row of the table of Section 14.2 and takes its class and bound.

============================  =========  =====  ==========================
Signal                        Crossing   Bits   Row of Section 14.2
============================  =========  =====  ==========================
test mode                     fe → mem   1      first stage, 2 flops
                                                (test_mode_cross)
SDRAM test start with s       fe → mem   4      data, flag request_sync
                                                (test_start_cross)
test frame request            fe → mem   1      data, flag request_sync
                                                (test_frame_cross)
test results                  mem → fe   139    data, flag request_sync
                                                (test_results_cross)
header word 15, test map bit  fe → bf    33     data, flag
                                                beam.request_sync (map
                                                descriptor)
============================  =========  =====  ==========================

The results are resent continuously as one word, so every field of one
register comes from one transfer. While a test runs, two registers read
one after the other may come from two transfers. Once the state is done
they change only at the next start command, a memory reset or RESET_N,
except the refusal flag of the test frame requests. A memory reset clears
the results on both sides (Section 10), which is the state none of
Section 17.10. The monitor, its registers and the read set are all in
clk_fe and cross nothing.

17.12 Units, resources and verification
---------------------------------------

The new logic lies outside the delay generators and the heterodyne units,
whose RTL does not change. The monitor takes the PDM lines from pdm_io and
the band outputs from the ring write buses between the front end and the
calibration unit, and the map header gains word 15 in the map store. The
units were first sized from the out-of-context figures of the nearest
existing unit (runs/ooc, commit 0e161af), as listed below. The LUT column
counts logic sites (TRELLIS_COMB) there.

=============  ======  =====  =====  ===  ====  ================================
Unit           Domain  LUT    FF     EBR  MULT  Basis
=============  ======  =====  =====  ===  ====  ================================
pdm_health     fe      700    2,400  2    0     capture_source (563 LUT, 275 FF)
                                                and two buffers of 16 samples of
                                                64 microphones, one filling
                                                while the other is counted
level_monitor  fe      200    450    2    1     calibration_unit (160 LUT, 578
                                                FF, 1 EBR, 2 MULT), one EBR per
                                                set
reg_file       fe      250    250    0    0     health registers, read set
                                                select, floating word, masks
sdram_test     mem     600    350    0    0     capture_writer (552 LUT, 219 FF)
frame_reader   mem     150    60     0    0     test frame: header, walking one,
                                                16-bit PRBS step
crossings      all     150    450    0    0     cdc_bus of 131 bits, descriptor
                                                and header word 15
Total                  2,050  3,960  4    1
=============  ======  =====  =====  ===  ====  ================================

The rows of reg_file and frame_reader are what those units gain. The
level monitor keeps its two sets in two EBR, because the accumulation
reads and writes one 36-bit half of a 45-bit sum in every cycle of the
256 cycles of ring words in an input sample, while an SPI read must be
answered within a few clk_fe cycles from the other set.

The synthesized counts of the new units, each built alone with ``yosys
synth_ecp5 -nowidelut``, are listed below. Sites are counted as LUT4 + 2 ·
CCU2C + 6 · DPR16X4, as in the ACAM Design Review (R10). Packing can add
feed-through sites, so the logic sites of a placed unit may be somewhat
higher. The read multiplexer, floating word and flag masks that the
estimate placed in reg_file are part of health_monitor, which holds both
halves.

==============  ======  =====  =====  =======  =====  =====  ===  ====
Unit            Domain  LUT4   CCU2C  DPR16X4  Sites  FF     EBR  MULT
==============  ======  =====  =====  =======  =====  =====  ===  ====
pdm_health      fe      923    154    34       1,435  965    3    0
level_monitor   fe      472    57     0        586    882    2    1
health_monitor  fe      1,796  248    34       2,496  2,250  5    1
sdram_test      mem     502    32     12       638    382    0    0
==============  ======  =====  =====  =======  =====  =====  ===  ====

The monitor takes 2,496 sites against 1,150 estimated for its two halves
and the register logic, and 2,250 FF against 3,100. pdm_health keeps its
sample blocks in distributed RAM and the state of each line in a block RAM
beside its figures, so it needs fewer flip-flops, more logic and one EBR
more than estimated. The self-test takes 638 sites against 600, and the
whole sdram_ctrl with it 3,464 logic sites and 1,778 FF out of context. The
growth of reg_file, frame_reader and the crossings is not counted on its
own. Out of context the monitor reaches 106.70, 108.32 and 103.07 MHz on
seeds 1 to 3 against 66.7 MHz, and sdram_ctrl 149.0 MHz against 133.3 MHz.
The packed image of commit a394204 uses 46,545 of the 83,640 logic sites,
138 of 208 EBR and 127 of 156 MULT18X18D, one EBR more than the estimate
gave. From commit 392c364 the whole image was synthesized with the health
monitor and the register file kept whole and flattened after mapping, so
that the floor plan found every cell of theirs by name; the two are then
not optimised across their ports, and the packed image used 46,891 logic
sites and 47,082 flip-flops. Release 2.2 keeps every unit that the floor
plan places whole in the same way (Section 18.3, ACAM Whole-Device
Floorplan, Section 4).

The monitor keeps its own copy of the PDM phase counter and takes the band
words in the order of the front-end units, so both rely on one reset and
on lockstep. Every simulation that contains the monitor compares its phase
counter with that of the front end and each band word it sums with the
microphone and band of the unit that wrote it, and stops at the first
difference. Its unit testbench also resets the front end in the cycle
after a publication, with the result given in Sections 17.3 and 17.10.

The model computes every figure, flag and summary of Sections 17.2 to 17.4
and header word 15 bit for bit, and writes them for the testbench as
health.hex, one line ``# health k`` per published period followed by the
512 words of 0x0400 to 0x05FF and the words of 0x004A to 0x0051, in hex.
The checks that the release needs are listed below with the make target
that runs each. ``health-acceptance``, ``tb-sdram-faults``, ``tb-ungated``
and ``tb-capture-held`` run outside CI, and ``selftest-whole`` is a target
of ``tb/unit/mem/Makefile``.

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Check
     - Pass condition
     - Target
   * - model, the mismatched array with the source at 0.350 m and
       1.000 m on the 200 acceptance positions, 11 noise seeds each, three
       sets per seed, with the floors and the reference capture of every
       frequency plan (Section 17.6)
     - no healthy microphone flagged or judged weak, silent or loud by the
       Interface Specification, Section 11.2, every healthy reading at
       least 1 dB inside every limit, on a calibrated and an uncalibrated
       unit
     - ``health-acceptance``
   * - model, each fault of Section 17.5 that the generator makes, on 10
       of the 11 seeds of every position
     - line faults flagged in every set and failed, the missing microphone
       in each of its three forms and the contention case flagged copy,
       on a calibrated unit the 6 dB low microphone judged weak and the
       one with no acoustic input silent, or weak where the silent verdict
       is not given, every reading at least 1 dB beyond its limits
     - ``health-acceptance``
   * - model, figures and flags against their definitions, and the
       judgement over a window, with gains and without the weak verdict
     - test_health and test_faults pass
     - ``model-test``
   * - health monitor unit against the definitions of Sections 17.2 to
       17.4
     - every required case reached with no error, and every planted
       fault of the unit caught
     - ``unit-fe`` (tb_health_monitor)
   * - top level, each generated fault, the missing microphone in each
       form
     - registers, header word 15 and maps equal to the model
     - ``tb-short`` (tb_health_lines, tb_health_missing,
       tb_health_level)
   * - top level, a run of U − 1 and of U samples
     - flag clear and set, equal to the model
     - ``tb-short`` (tb_health_run)
   * - top level, band change, calibration change and front-end reset
       during a period
     - figures equal to the model
     - ``tb-short`` (tb_health_band, tb_health_reset)
   * - SDRAM model faults: one DQ stuck, two DQ shorted, one address line
       stuck, two shorted, one bank line open
     - each detected and named by the data and address masks with no
       protocol violation counted by the SDRAM model, except exactly one
       MODE with a bank line high for BA0 or BA1 stuck at 1 (Section
       17.8), and the healthy model passes
     - ``unit-mem`` (tb_sdram_selftest), ``tb-short``
       (tb_selftest_sdram, tb_selftest_addr_stuck0) and
       ``tb-sdram-faults``
   * - SDRAM test without its precharge at a change of bank, each
       bank-line fault
     - an ACTIVE to an open bank counted in every case
     - ``unit-mem`` (selftest-no-precharge)
   * - top level, SDRAM test start and test frame request written while
       the memory domain is held in reset, and again right after the
       first STATUS read that shows the memory ready
     - the first pair dropped, with no command of the test at the SDRAM
       model, and the second taken, the test waiting in state 1 for the
       initialisation and one test frame sent
     - ``tb-short`` (tb_selftest_reset)
   * - the same case on a register file without the memory-ready gate,
       outside CI
     - the case fails with TEST_STATUS 0xA01
     - ``tb-ungated``
   * - register file, COMMAND bits 3, 4 and 5 written with STATUS bit 3 low
       and high, and copies without the gate of each bit
     - no command leaves while the bit is low, each leaves once while it
       is high, and each copy fails
     - ``unit-host`` (regs21, regs21-plants)
   * - top level, capture frame request written while the memory domain
       is held in reset
     - no capture frame and IRQ_STATUS bit 4 clear after the release
     - ``tb-short`` (tb_capture_request_reset)
   * - the same case on a register file that passes the request while
       STATUS bit 3 is low, outside CI
     - the case fails
     - ``tb-capture-held``
   * - test frame at the receiver
     - passes, and fails with one data line stuck
     - ``tb-short`` (tb_testframe_pass, tb_testframe_stuck)
   * - whole array at s = 0, outside CI
     - time within 1% of 68,727,889 cycles and below the bound of 0.697 s
     - ``selftest-whole``
   * - leaving test mode
     - the first map made after it equal to the model
     - ``tb-short`` (tb_selftest_exit)

18. Release 2.2
===============

Release 2.2 of the upgrade image keeps the function of release 2.1 and
removes the places where the RTL, the model and the Interface
Specification disagree, where a health verdict can fail a working
microphone, and where the floor plan depends on names that Yosys gives to
cells. It is closed on the pins, I/O standards and PLL settings of the
shipping image, which stays frozen.

18.1 Changes
------------

The changes of release 2.2 are listed below, each with the unit it touches
and the test or run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - Area
     - Change
     - Unit
     - Test or run
   * - Geometry at the commit
     - A geometry word that arrives from the first clk_fe cycle of PDM
       period 192·m_k + 11 until the copy of Section 4.4 ends is held and
       written into the shadow copy after the copy, so the set of map k
       is the set as it stood at the end of PDM period 192·m_k + 10, as
       for every other register. The exception of Section 4.4 and of the
       Interface Specification, Section 4.5 is removed.
     - register file, map scheduler
     - top-level geometry sweep against the model over every clk_fe
       cycle of the window, for words 0, 64 and 127, failing on release
       2.1; unit check of the held write
   * - Capture frame request in a memory reset
     - A capture frame request taken while STATUS bit 3 is 0 is dropped,
       as the Interface Specification, Section 4.4 states for every
       command to a domain in reset, and refused at once with IRQ_STATUS
       bit 4, instead of waiting in its crossing and being refused after
       the release.
     - top level, register file
     - tb_capture_request_reset, and the same case failing on a copy
       that holds the request (tb-capture-held)
   * - Waiting test command
     - The top-level clearing of a test command that waits for its
       crossing when STATUS bit 3 falls is reached by a test or removed,
       with the reason stated in Section 17.10.
     - top level
     - a case that fails without the clearing, or the reason
   * - VERSION
     - VERSION reads 0x00020200, major release in bits 31:16, minor in
       bits 15:8 and patch in bits 7:0. Releases 2.0 and 2.1 keep
       0x00020000 and are told apart by FEATURES.
     - register file
     - tb_basic reset values, host procedures of the Interface
       Specification
   * - Health judgement
     - The host's judgement (Interface Specification, Section 11.2) is
       changed as the combined run requires, so that no healthy
       microphone is failed and every planted board fault is, each with
       at least 1 dB to its limit on a calibrated unit.
     - host procedure, model
     - combined health run: mismatched array at 0.350 m and 1.000 m,
       every acceptance level, both bands, 10 noise seeds per position,
       several map periods (Section 17.6)
   * - Lockstep assertions
     - Simulation checks compare, cycle by cycle, the health monitor's
       PDM phase counter and band word order, and the calibration unit's
       channel, band, index and written pulse, with the front-end units.
     - testbench
     - active in every top-level and unit run, each failing on a planted
       one-cycle offset (assert-plants)
   * - Gray assertions
     - Every crossing source that Section 14 classes as a Gray code
       changes at most one bit per edge of its clock.
     - testbench
     - active in every run, failing on a planted binary pointer
   * - Floor plan by instance
     - Every unit that the floor plan constrains is kept whole through
       mapping and flattened after it, and its cells are found by the
       instance path, so that no cell is named after another unit.
     - synthesis flow
     - make names over every floorplanned unit, in CI
   * - Hold and crossing lists
     - Every register input without a launch in its own domain is in the
       crossing table or in a named class (constant, input pin, or
       another that the netlist shows), and make crossings fails on any
       other.
     - crossing check
     - make crossings and a planted unexplained input
       (crossings-cases)
   * - Soft resets of one domain
     - Every capture frame request ends exactly once in IRQ_STATUS bit 3
       or 4 across every reset, bit 3 only for a frame that the video
       port has sent whole (Section 17.10). The RO counters and CAPTURE_ARM_INDEX keep their
       values through every soft reset, which raises no event that no
       map drop or refusal causes. A host reset counts one abandoned test
       frame, and VID_FV falls L cycles after the last line of a frame
       cut by a memory reset (Section 10, Section 17.10, ACAM Interface
       Specification, Sections 4.4, 5.5 and 7).
     - top level, frame reader, map writer, capture source, video port
     - fourteen short cases (ACAM Ultrasonic Leak Camera: Top-Level
       Testbench, Section 4.3), each failing on the earlier RTL

18.2 Closure
------------

The release is closed with make release-pins on seeds 4, 1, 2 and 3. Every
clock, the hold check, the crossing check with its routed bounds, the I/O
check and the buffer check must pass, and clk_bf must reach 131.3 MHz (5%
over its clock) on the committed seed and one other. The whole beamformer
out of context must reach 166.7 MHz on two seeds. Keeping the floorplanned
units whole stops Yosys from merging registers across their boundaries,
which costs logic (Section 17.12 gives 251 LUT4 and 367 flip-flops for the
health monitor and the register file), so the resources are counted again
from the netlist of the release.

18.3 Results
------------

Every change of Section 18.1 is built and passes its test or run.
Synthesis keeps every floorplanned unit whole, the map FIFO included, and
make names finds each of the thirteen units' cells under its own instance
path. The map FIFO, which the first such flow left free, is held in the
mapfifo region where the store meets the memory region: free, its write
side went to the middle of the lanes on seed 4 and missed clk_bf at 120.08
MHz. The resources of the netlist are 21,401 LUT4, 8,876 CCU2C and 47,392
flip-flops, against 21,089, 8,821 and 47,240 with only the health monitor
and the register file kept whole, and 21,140, 8,817 and 47,202 in release
2.1 (runs/pnr-units-whole).

Pass 1 routing of the release 2.2 netlist diverged on all four seeds with
the flow of release 2.1, at a hotspot of the register file's read and
write logic where lane 11 meets the memory region. The register file is
held in the registers region of the floor plan, and every pass routes with
router2's alternate weights; router2 then needs 1,600 to 3,900 iterations
and 4,463 to 9,270 s a pass. The first pass carries 128 spare LUTs,
so that the hold change pass starts from it (Section 15.5). On that flow
pass 1 met every clock on seeds 4, 1, 2 and 3, with clk_bf at 134.41 to
142.49 MHz, and one change pass closed seeds 1, 2 and 3 with every clock,
hold, crossing, I/O and buffer check met and clk_bf at 138.05, 132.86 and
142.05 MHz (runs/release-2.2). The change pass of seed 4 had not ended
when that netlist was replaced by the one below. Before the spares moved
into pass 1, the netlist that kept only the health monitor and the
register file whole closed on seed 4 in its third pass with clk_bf at
137.84 MHz.

The soft-reset changes of Section 18.1 give a netlist of 21,499 LUT4, 8,859
CCU2C and 47,412 flip-flops. On the same flow its pass 1 met every clock on
seeds 2, 3 and 4 (clk_bf 145.03, 126.63 and 127.73 MHz) and missed clk_bf
on seed 1 at 123.61 MHz, on the map store's header queue enable. One change
pass closed seeds 1, 3 and 4 with every clock, hold, crossing, I/O and
buffer check met and clk_bf at 134.61, 133.67 and 139.24 MHz
(runs/soft-resets-2.2). The change pass of seed 2 had not ended when these
figures were taken.

Ending capture frame requests at the video port gives a netlist of 21,541
LUT4, 8,848 CCU2C and 47,437 flip-flops. On the same flow its pass 1 met
every clock on all four seeds (clk_bf 138.58, 146.63, 134.26 and 141.30
MHz) and missed hold on 1 to 6 inputs. One change pass closed seeds 1, 3
and 4 with every clock, hold, crossing, I/O and buffer check met and clk_bf
at 133.78, 130.62 and 133.90 MHz, so the 131.3 MHz bar is met on seeds 1
and 4. Seed 1, with clk_mem at 103.11 MHz, is the committed seed of the
release and is built into the upgraded flash (runs/capture-ends-2.2). The
first change pass of seed 2 left one input short of hold, and its second
had not ended when these figures were taken.

Out of context, with router2's alternate weights as the whole device uses
them, the whole beamformer reaches 170.1, 169.0 and 169.7 MHz on seeds 1,
2 and 3 against 166.7 MHz, and seed 4 does not route within the unit's
limit of 1,800 s (runs/ooc). With the default weights it reached 166.7 MHz
on seed 2 only.
