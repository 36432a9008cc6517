====================================
ACAM Image: Design Review Findings
====================================

1. Findings
===========

The architecture was checked before design work against the requirements
alone, by working concrete cases through its rates, buffer depths, clock
crossings, resources and pins. Each finding below comes with its failing
case. A second reading of the plan added cases S1 to S4. S5 and S6 came from
the interface budget and the reset tests after design work had begun, and S5
changes the architecture's clock plan. R10 to R14 came from a reading of
the field upgrade plan (Design Specification, Section 16, and the parts of
the model that already carry it) before its RTL was written. R15 and R16
came from a reading of the shared calibration unit, its copy engine in the
register file and its take and load pulses after they were built. R17 to
R20 came from a reading of the release 2.1 plan (Design Specification,
Section 17, and the Interface Specification, Sections 4.7, 4.8, 5.6, 11
and 12) before its RTL and model were written. R21 to R28 came from a
reading of the release 2.2 plan (Design Specification, Section 18) before
its RTL and model were changed. The table gives the case,
its severity, the fix and the test or run that covers it.
A test named here is in the repository or is still to be written, and its
state in the latest run is given in Section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A ring EBR has one read port but a tap needs x[n] and x[n + 1]. Two
       cycles per tap make a snapshot 921.6 µs long against 614.4 µs between
       snapshots.
     - High
     - The ring reads x[n] in cycle j − 1 and x[n + 1] in cycle j of the
       six-cycle slot, so each port is busy two cycles of six (Design
       Specification, Section 5.6).
     - Lane test of back-to-back slots with every microphone at its own
       delay (tb/unit/bf); full-size map in simulation with its map period
       (make tb-full).
   * - R2
     - The 36-bit accumulator wraps: one square reaches 2^35 and 64
       snapshots 2^41, so a source at about −12 dBFS wraps its own pixel.
     - High
     - Power rounded right by POWER_SHIFT (default 6), saturating
       accumulation, snapshot count at most 64, map word and its LSB stated
       (Sections 5.4 and 5.5).
     - Model test test_r2_full_scale; RTL full-scale beam test (tb/unit/bf).
   * - R3
     - A single map buffer drained during the next map sends truncated,
       torn or stale maps after a grid change or a beamformer reset.
     - High
     - Double-buffered accumulators, drain during the next map, a header
       per map and a valid flag set only for a complete map (Section 5.7).
     - Top-level cases for a grid change in mid-map and a beamformer reset
       mid-map and during the swap (tb/top).
   * - R4
     - A reset of one domain leaves the far side of a Gray-pointer FIFO or
       count untouched, so the reader sees stale words and later records
       shift.
     - High
     - Every FIFO and shared count is cleared on both sides under a
       handshake, peers stay not-ready until both sides are idle, and
       streams restart on record, map and frame boundaries (Section 10).
     - FIFO reset test (tb/unit/mem); top-level reset of each domain in
       mid-traffic with an access in the first cycle after it (tb/top).
   * - R5
     - A trigger soon after re-arm freezes a window spliced from two events,
       with no marker.
     - High
     - Valid-record count since the arm, frozen with the trigger offset;
       triggers ignored while post-triggering or frozen; post count below
       the ring depth (Section 6).
     - Capture writer test with trigger after re-arm, trigger during
       post-trigger and post count at its limit (tb/unit/mem); top-level
       capture case (tb/top).
   * - R6
     - The device boots address 0, so an upgrade behind a golden image never
       runs, and a flash with one image has no fallback.
     - High
     - Shipping image at address 0 and again as golden at a fixed 64 KiB
       aligned address with the jump page; a field install rewrites only
       the primary region.
     - make flash and make flash-faults: factory and upgraded flash built
       with ecpmulti, layout decoded, a corrupted primary shown to select
       the golden image by the documented boot rule (ACAM Configuration
       Flash, Section 6), in CI on stand-in images; make flash-release
       with the frozen shipping image and the routed upgrade image.
   * - R7
     - A band change reaches the mixers at once but the generators only at
       the next map, so half a map is steered for the wrong carrier.
     - Medium
     - One baseband index, the map start, for mixers and generators; maps
       whose history straddles the change are invalid (Section 4.4).
     - Model test test_r7_band_change; top-level band change case (tb/top).
   * - R8
     - Focusing by second differences on τ and two stepped phases costs 17%
       of a generator against the 10% growth limit.
     - Medium
     - Carrier phase formed as frac(F_b · t) on one multiplier per
       generator, so only τ is stepped (Section 5.3).
     - Upgrade build with per-unit utilisation (not built yet).
   * - R9
     - Operands exceed 18 × 18: the interpolation difference needs 19 bits
       and the CIC output 20 bits.
     - Medium
     - Band output limited to ±(2^16 − 1), CIC output rounded to 18 bits,
       every operand at most 18 bits signed (Sections 3.2 and 3.5).
     - Model test test_r9_full_scale_inputs; front-end unit test at full
       scale (tb/unit/fe); synthesis report of MULT18X18D per product.
   * - S1
     - Gray-pointer skew bounds of one destination period exceed the source
       period. SDRAM bursts step the host FIFO pointer every 10 ns, so a
       13 ns skew lets clk_host sample a code that is neither the old nor
       the new pointer and the fill level wraps.
     - High
     - The skew of every Gray pointer, in both directions, is bounded below
       the shorter of its two clock periods (Section 14).
     - Routed-delay check of every synchroniser input (make pnr,
       scripts/check_cdc.py).
   * - S2
     - A capture frame of the whole window holds the video port for 528 ms
       or more while a map arrives every 40 ms, so the eight slots fill and
       maps are lost with no rule for which.
     - High
     - A capture frame is limited to 3,400 lines (38.3 ms of port time at the largest legal blanking) and
       waiting maps are sent before the next capture frame (Sections 6.3, 8
       and 12.6).
     - Top-level case with a capture frame requested while maps flow
       (tb/top).
   * - S3
     - After a front-end reset the rings keep pre-reset samples, so a map
       that starts at once reads them and is marked valid.
     - High
     - The schedule restarts at index 144 after the reset, which covers the
       reach of 129 samples and the filter settling, and the model keeps
       the ring contents across the reset (Section 4.4).
     - Top-level front-end reset with a loud source, compared with the
       model (tb/top).
   * - S4
     - The map pixel is 36 bits in the accumulator and 32 bits in SDRAM with
       no defined conversion, so a loud pixel can wrap to black.
     - Medium
     - Map word = accumulator rounded right by 4 and saturated to 32 bits;
       the exponent s + 4 is in each map header (Section 5.5).
     - Model test test_r2_full_scale with the shift at 0.
   * - S5
     - SDRAM_CLK forwarded from the falling edge of clk_mem lags it by
       5.0 ns less the duty-cycle error, 4.5 ns at 45 %. Word 0 of a CL 2
       read then holds until 4.5 + R + 20 + tOH 2.7 ns, where R is the read
       return, against the capture edge at 30 ns plus 0.30 ns skew and
       0.26 ns register hold. The hold margin is R − 3.36 ns, so the read
       capture fails for R below 3.36 ns and by 0.93 ns at the assumed
       minimum R of 2.43 ns.
     - High
     - SDRAM_CLK forwarded without inversion from clk_sdram, CLKOS2 of the
       system PLL, 25 steps of 250 ps (6.25 ns) behind clk_mem. The hold
       margin becomes R − 1.61 ns, 0.82 ns at R = 2.43 ns, and the capture
       holds for R from 1.61 to 7.13 ns. The four outputs of the system
       PLL were all in use, so clk_host moved to a second EHXPLLL, which
       replaces the one-PLL clock plan of the architecture (ACAM Image:
       SDRAM Interface and Traffic Budget, Section 2.4).
     - make tb-sdram-sweep: tb_basic at read returns from 1.55 to 7.19 ns,
       which must pass inside the limits and fail on read data outside
       them.
   * - S6
     - A memory reset shorter than the refresh allowance was followed by a
       200 µs initialisation wait with CKE high and no refresh. The SDRAM
       stayed clocked without refresh through the wait, and a row opened
       before the reset stayed open beyond tRAS max (120 µs, assumed). A
       20 µs RESET_N pulse gave 59 refresh-interval violations and one
       tRAS-max violation in the SDRAM model, and a 15 µs soft memory
       reset failed in the same way.
     - Medium
     - CKE held low from the reset until the last 128 cycles of the wait,
       so the device spends the wait powered down, its contents are
       abandoned, and the precharge, refreshes and mode load that follow
       are a new initialisation (Section 10).
     - tb_reset_pin (20 µs RESET_N pulse in mid-traffic) and tb_reset_mem
       (154 µs memory reset while capture records are written), with no
       SDRAM model violation.
   * - S7
     - A map record drained at the map store's full rate (a word every
       five clk_bf cycles, 100 MB/s) while a capture frame is read out at
       the video rate. The arbiter served the map writer ahead of the frame
       reader, the host FIFO ran empty and the video port waited 691
       clk_host cycles inside a frame, which the Interface Specification
       does not allow.
     - Medium
     - The frame reader is served ahead of the map writer, with the
       starvation limit kept (ACAM Image: SDRAM Interface and Traffic
       Budget, Section 4.3). The shipping image keeps the old order.
     - unit-mem case sdram-peak, which fails with 691 waits on the old
       order and passes with 0.
   * - R10
     - make growth counts the whole front-end unit as the heterodyne unit,
       but the architecture plans PDM capture and CIC as a unit of their
       own. Synthesized alone (synth_ecp5 -nowidelut), the shipping fe_unit
       takes 1,134 LUT4, 952 CCU2C and 20 DPR16X4 (3,158 sites), and its
       capture and CIC part alone 670 LUT4, 852 CCU2C and 20 DPR16X4 (2,494
       sites). The FIR, mixers and band filters are therefore 664 sites, so
       a tenth is 66 sites, not the 315 that the check allows. A bare
       calibration datapath (operand selects on the mixer multiplier, the
       pair accumulator with its rounding offset, the limit to ±65,535)
       synthesizes to 132 LUT4 and 46 CCU2C, 224 sites without its control.
       That is +34% of the heterodyne part, which make growth passes as
       +7.1%. The accumulator and the two selects alone take 72 sites.
     - High
     - The count is cut at the CIC output (cic_rounded) in both builds and
       keeps the limit. The weights moved out of the heterodyne units into
       one calibration unit on the ring write path, shared by the four
       front-end units (150 LUT sites, 2 MULT18X18D, 1 EBR, Design
       Specification, Section 16.3), reported like focus_setup.
     - make growth with the cut, shown to fail on the planned datapath
       before the fix; upgrade build with per-unit utilisation.
   * - R11
     - The focus setup hands the generator only the upper 23 bits of
       D · 2^24 + E_m − 2^13 · K_m, and the E_m adder of the odd lanes is
       removed, so bits 12:0 of E_m = 43,691 (2,731 · 2^−24 samples) are
       lost on every odd microphone. With FOCUS_CURVATURE 0, the default
       grid and the reference array, microphone 5 at pixel (0, 0) gets
       t_m = 7,915 against 7,916 in the shipping image, and 25,581 of the
       153,600 odd-microphone delays of a map move by one LSB. Maps are
       then not bit-equal to the shipping image (Section 16).
     - Medium
     - Hand over the start base whole (bits 35:0), or keep the odd-lane
       constant 2,731 in bits 12:0, which 2^13 · K_m never reaches, and
       state it in Section 16.2.
     - tb_unity and tb_focus against the model; generator unit test at
       h = 0 comparing t_m of all 64 microphones over the default grid
       with the shipping generator.
   * - R12
     - Section 16.2 cites a Section 16.4 for the snapshot schedule that the
       specification does not contain. Sections 4.3 and 4.4 and the
       Interface Specification, Section 4.3 still reduce the count to
       ⌊(P − 2)/S⌋ + 1 and make a late snapshot invalidate its map, while the model and map_scheduler apply the worst-case bound
       (12 · (R · C + 48) cycles a snapshot, 8 samples of carry, 62 samples
       of lag). For an 80 × 60 grid with S = 1, N = 10 and P = 100 the
       specification gives 10 snapshots in header word 3 and the model
       and RTL give 9. The 48-pixel allowance is derived nowhere against
       the 45-cycle accumulator latency of the upgrade.
     - Medium
     - Write Section 16.4 with the bound, its constants and their
       derivation (45 cycles to the accumulator and about 4 of state
       changes use about 50 of the 576 cycles of a snapshot, and the
       160-cycle geometry setup about 210 in the snapshot that meets it),
       and correct Sections 4.3 and 4.4, the Interface Specification and
       the known-issues list.
     - test_schedule_bound; tb_map_scheduler; tb_schedule_bound, a
       top-level case at the bound (80 × 60, S = 1, N = 10, P = 100) with
       header word 3 checked; full-size upgrade run in which no snapshot is
       late.
   * - R13
     - The weights belong to a band index, not to the frequency at which
       they were measured, and a band change keeps them with calibration
       on and no mark. With the model's assumed mismatch (delay within
       ±2 µs, gain slope within ±0.5 dB per 15 kHz, draw of seed 1),
       weights taken at 25 kHz (F_0 = 50,332) and kept after F_0 moves to
       80,531 (40 kHz) leave the worst microphone 12.6° and 0.71 dB from
       the array mean (39.9° without calibration), against steps of
       0.0017° and 0.00027 dB when measured at 40 kHz. Nothing in the maps
       or registers shows it.
     - Medium
     - The calibration procedure states that weights hold only for the F_b
       at which they were measured, and that a band change with
       calibration on carries the new weights in the same apply.
     - Model test: weights from a 25 kHz reference applied after a move to
       40 kHz against weights measured at 40 kHz, with the residual
       phases listed.
   * - R14
     - The model takes the shadow set at a front-end reset only when an
       apply is pending, while Sections 4.4 and 16.1 and map_scheduler
       (active set loaded from the shadow throughout rst_fe) take it at
       every reset, tables included, and clear the calibration mark. A host
       that loads its registers during a front-end reset, as the Interface
       Specification, Section 6 describes, and writes GRID_SIZE 0x0608,
       CALIBRATION 1 and CAL_WEIGHT[0] 16,384 before clearing SOFT_RESET
       bit 0 gets maps of 80 × 60 pixels with calibration off from the
       model and of 8 × 6 pixels with calibration on by the specification.
       The model also keeps the old mark, so its next apply breaks the
       history and drops a map that the specification makes valid.
     - High
     - MapScheduler::reset takes the limited shadow set, weights and mark
       included, at every front-end reset, as the specification states.
     - Model test that loads grid, CALIBRATION and weights during a
       front-end reset and checks map 0 and the next apply;
       tb_reset_fe_load with the same writes against the model.
   * - R15
     - Section 16.3 gives the copy timing apart from Section 16.4 and the
       RTL. It issues the load in cycle 0 of input sample 8m_k (RTL and
       Section 16.4 in cycle 1) and after a front-end reset in cycle 0 with
       the table in place by cycle 132 (RTL in cycle 320, last copy word in
       cycle 450). It puts weight i on the copy bus in cycle L + 2 + i
       (RTL L + 3 + i, measured on reg_file), ends the reads in cycle 328
       (RTL 327) and the first read of sample 0 in cycle 3,188 (RTL 3,193).
       Its rule that any load from cycle 318 of input sample 8m_k − 1 to
       cycle 622 of input sample 8m_k ends before the reads is wrong at the
       low end. A load in cycle 318 puts the copy on the bus from cycle 321,
       where it takes the table address from the band 1 reads of channel 15.
       tb_calibration_unit with its copy moved to cycle 321 of a write
       sample counts 7 copy cycles that met a read (cycles 321 to 327), 4
       wrong words (mics 15, 31, 47 and 63, band 1) and two extra
       saturations. The reads of the last slot fill cycles 312 to 327, so a
       copy from cycle 327 still fails with 1 collision, the cycle in which
       both ports of the read of microphone 63, band 1 take the copy
       address, and one from cycle 328 passes.
     - Medium
     - State the copy timing once, in Section 16.4, as the RTL makes it:
       load in cycle 1 of input sample 8m_k and in cycle 320 after a reset,
       weight i on the bus in cycle L + 3 + i plus one cycle per host access
       before it, and no load before cycle 325 of input sample 8m_k − 1.
       Remove the other figures from Section 16.3 and give the last copy
       word as 131 cycles after the map start in the Interface
       Specification, Section 8.
     - tb_calibration_unit with the copy on the bus from cycle 327 of a
       write sample, which must fail, and from cycle 328, which must pass.
       A scheduler and register file test that checks the copy bus cycles
       of a load at a map start and after a front-end reset.
   * - R16
     - The calibration mark is set one cycle after a CALIBRATION write, but
       the value reaches shadow_config four cycles after it. With the
       commit in cycle C (cycle 129 of input sample 8m_k − 1), a write of
       CALIBRATION from 0 to 1 that lands in cycle C − 3 to C is missing
       from the set, while its mark is sampled by the take in cycle C + 1
       and cleared. The load at the map start then copies with copy_enable
       taken from calibration_reg, which is 1, so the rings are weighted
       from m_k while header word 14 of every map reports calibration 0 and
       the model, which follows the set, makes unweighted maps. The next
       apply carries no mark and loads nothing. This contradicts the
       Interface Specification, Section 8 (a write that breaks the host
       rule marks, so the next apply is a history break that takes it) and
       Section 16.4 (the front end keeps the weights of the active set).
       Only a host that writes after its apply command meets it. The RTL
       has the same window at a front-end release, where the set is taken
       in the last reset cycle, the take in cycle 1 after it cleared the
       mark of a write in cycles −4 to 0 and the load in cycle 320 read
       calibration_reg. No SPI write can land there, because it lands at
       least 560 cycles away from the SOFT_RESET write that ends the
       reset.
     - Low
     - Take the copy enable from the set that the scheduler took
       (staged.calibration, on a calibration_enable port) instead of
       calibration_reg, and delay the CALIBRATION mark four stages, to one
       cycle after its value reaches shadow_config, because the take
       samples the mark one cycle after the commit samples the set. Three
       stages leave cycle C − 3 open. Hold the take through a front-end
       reset and end it in the release cycle, so the rule does not rest on
       the SPI frame timing there. A write is then either in the set with
       its mark or left with its mark for the next apply. A CAL_WEIGHT
       write needs no delay, because its mark arrives when the word is
       already in the table, which only a load 254 or more cycles after
       the take reads (Design Specification, Section 16.4).
     - Register file and scheduler test with CALIBRATION written in each
       cycle from C − 4 to C + 1, checking the set taken, the mark left for
       the next apply, the copy enable and header word 14, and a top-level
       case against the model.
   * - R17
     - Section 17.4 sets the copy flag when a channel agrees with its
       partner on more than 15/16 of a period, which holds only while an
       undriven edge keeps the partner's level on every sample. At the
       default phases the line floats for 95 to 114.5 ns before that
       sample, and the PDM pull-down of 30 to 150 µA on 10 to 30 pF of line
       (assumed) reaches the input threshold 42 ns to 1.17 µs after the
       release, so a board can keep the level on only some samples. With
       the partner's 1 kept on a fraction x of them, the missing channel
       agrees with its partner on (1 + x)/2 of the samples and has a ones
       density of x/2, so for x from 1/2 to 7/8 neither the copy nor the
       density flag is set, and no run comes near 1,024 samples. Two
       microphones on one edge (select strap open) differ on about 40% of
       the samples, where the driven edge reads either, and the undriven
       channel then agrees with its partner on about 80% and is not
       flagged either.
     - High
     - The figure A counts the samples with b = 1 where the partner bit q is
       0, and the copy flag is set when A < T >>> c. Under the pull-down an
       undriven edge reads 1 only where the line was driven high, so A is 0
       for a missing microphone whatever the line holds and under
       contention, while a healthy microphone has A near 0.2 T against T/16.
       The generator makes the missing microphone with x at 1, at 0 and
       drawn from 1/2 to 7/8, and the contention case (Design
       Specification, Sections 17.2, 17.4 and 17.5).
     - Model test of the missing microphone at x = 0, 1/2, 3/4, 7/8 and 1
       and of the contention case on the 200 positions of far-shipping,
       each flagged copy on every position, the healthy array never
       flagged with its smallest A reported, and the agreement flag of the
       plan shown to miss x = 3/4; top-level case of each form against the
       model.
   * - R18
     - Section 17.6 and the Interface Specification, Section 11.2 judge
       sensitivity only in a band whose median mean square reaches 2^18, so
       the 66 acceptance positions at −60 dBFS are never judged, while the
       model test must show a 6 dB low microphone and one with no acoustic
       input detected over all 200. For a −60 dBFS tone in a band at
       48.5 kHz the healthy mean square is 6,634, the 6 dB low one 3,413
       (−2.9 dB) and the silent one 2,339 (−4.5 dB), so a −3 dB limit on the
       mean square misses the 6 dB low microphone even where the band is
       judged. The section also put the quantisation noise of 460, measured
       at 48 kHz, at 40 kHz and gave a floor of 3,800 at 48.5 kHz against
       2,339.
     - High
     - The host judges the excess X = E_b / P − F_b over the floor F_b of
       the same microphone and band, measured once with no acoustic source
       as the mean of 16 sets, with the limits unchanged. A band is judged
       when the median excess reaches the mean floor. A 6 dB low microphone
       then reads −6.0 dB and a silent one near 0 at every level, 7.3
       standard deviations of one set from the −3 dB limit at −60 dBFS
       (Design Specification, Section 17.6; Interface Specification,
       Sections 11.2 and 12).
     - Model test on the 200 positions with the floors of the same cases run
       without the source: the 6 dB low and the silent microphone failed on
       every position, and the healthy array of far-shipping, near-off and
       mismatch-off never failed. The same test must fail with the rule of
       2^18 on the median.
   * - R19
     - Phase 1 of the SDRAM test writes the bursts at 2^21 (bank 0, row
       4,096), 2^22 (bank 1) and 2^23 (bank 2), and the engine keeps every
       row open. With BA1 stuck at 0, or open and read as 0, the ACTIVE of
       the burst at 2^23 reaches bank 0 while row 4,096 is still open
       there, because the engine believes bank 2 to be closed. The device
       does not allow an ACTIVE to an open bank, and the SDRAM model of the
       testbench counts one, so the planted bank-line fault fails on a
       protocol violation and on a board leaves the words read, and the
       line named, undefined. BA0 stuck at 0 does the same at 2^22, and in
       phases 2 and 3 the first burst of each bank meets the open last row
       of the bank before it unless a refresh fell between.
     - Medium
     - The test precharges all banks before every burst whose bank differs
       from that of the burst before it, through a precharge request that
       the engine gains for the test. Every ACTIVE then meets closed banks,
       and a bank-line fault only makes two bursts one location, so BA0 and
       BA1 are named in bits 22 and 23 (Design Specification, Section 17.8).
     - SDRAM model with BA0 and BA1 each stuck at 0 and at 1, and with the
       two shorted: the line named and no ACTIVE to an open bank. With BA0
       or BA1 stuck at 1 the MODE of the initialisation carries the bank
       line high, so exactly one violation, the MODE with a bank line high,
       is counted there and the line is still named (Design Specification,
       Section 17.8). In the other cases no violation is counted. The same
       cases without the precharge must count an ACTIVE to an open bank.
   * - R20
     - Section 17.10 and the Interface Specification, Section 12 say that a
       test start written while the memory domain is in reset is dropped,
       by the rule of the Interface Specification, Section 4.4. The request
       and acknowledge crossing that the plan reuses, with its pending flag
       in clk_fe as for the capture frame request, keeps its source side
       not ready while either side is in reset and holds the command, so it
       is sent in the first cycles after the release. In test mode, a host
       that writes SOFT_RESET 4, COMMAND bit 4 and SOFT_RESET 0, and then
       starts again once STATUS shows the memory ready, has its second
       start refused (TEST_STATUS bit 9) while a test that it takes as
       dropped runs. A test frame request written in the reset is likewise
       sent after it. The capture frame request of release 2.0 is held in
       the same way and then refused, because the capture is no longer
       frozen.
     - Medium
     - The register file drops an SDRAM test start or a test frame request
       while STATUS bit 3 is low and clears one still pending when the bit
       falls. A start written after the bit rises is taken and waits in
       state 1 until the SDRAM is initialised (Design Specification,
       Section 17.10; Interface Specification, Sections 4.4 and 12).
     - Top-level case in test mode with COMMAND bits 4 and 5 written during
       a memory reset and again in the first cycle after STATUS bit 3
       rises: no test and no test frame from the first, and a test that
       waits for the initialisation and a test frame from the second. It
       must fail on a register file that keeps the pending command.
   * - R21
     - Section 18.1 holds a geometry write from the first cycle of PDM
       period 192·m_k + 11 "until the copy ends". In normal operation
       that window is 132 clk_fe cycles (the commit in cycle 3 and word
       127 read in cycle 131), and an SPI data word takes at least 320
       cycles at 5 MHz, so one held word is enough, and a read frame
       fetches no word sooner than about 245 cycles after a write. The
       end of the window is undefined in two cases. A map start with no
       pending apply, or with the descriptor channel busy, makes no
       commit and no copy (commit needs pending, channel_idle and
       !copy_busy), so a word held there waits for the copy of a later
       apply and lands after it. That map is then made with the old word
       where the model has the new one, and GEOMETRY reads back the old
       word meanwhile. During a front-end reset copy_busy is held at 1
       and stays 1 for 128 cycles after the release, so a hold that
       follows it takes every geometry write of the reset. The load of
       R14 (tb_reset_fe_load) writes all 128 words there, and a buffer of
       one word keeps one of them.
     - High
     - The window opens in cycle 0 of PDM period 192·m_k + 11 only while
       the scheduler runs outside rst_fe. It closes in cycle 3 of that
       period when no commit is made and after the copy reads word 127
       when one is. The held word is written in the next cycle. rst_reg
       clears the held word, so the clear after RESET_N is not
       overwritten, and the bypass of the clear against the copy after
       rst_reg stays. A second geometry write while one is held stops
       the simulation (Design Specification, Section 4.4).
     - Unit test of the held write (make unit-host) with a write in each
       cycle of the window at a map start with and without a commit, a
       read-back in the first SPI frame after it, and 128 writes during a
       front-end reset. The top-level geometry sweep also runs with no
       apply pending, and tb_reset_fe_load (make tb-review) runs on the
       changed RTL.
   * - R22
     - Section 18.1 makes VERSION read 0x00020200. The host procedures
       of releases 2.0 and 2.1 go on only when VERSION reads exactly
       0x00020000 (Interface Specification, Sections 9.1, 11.1 and 12,
       step 1 of each), so calibration, the health procedure and the
       self-test all stop on a unit updated to release 2.2. The table of
       the Interface Specification, Section 10 has no row for
       0x00020200, so host software of release 2.1 cannot tell whether
       the install loaded. Section 17.1 kept 0x00020000 for this reason.
       The stated encoding also does not hold for the released images,
       because release 2.1 reads 0x00020000 and not 0x00020100.
     - High
     - VERSION reads 0x00020200, because a host must be able to tell
       the release from VERSION alone. The Interface Specification,
       Section 10 gains its row and states the encoding with releases
       2.0 and 2.1 as the one exception, and the procedures of Sections
       9.1, 11.1 and 12 accept 0x00020000 with the FEATURES bits they
       need or any later minor release. Host software of releases 2.0
       and 2.1 stops at step 1 on a unit of release 2.2 and is updated
       with the image, which Section 10 states.
     - tb_basic reset values (VERSION 0x00020200) in make tb-short, and
       the step 1 gates of Sections 9.1, 11.1 and 12 read against the
       register values of releases 2.0, 2.1 and 2.2.
   * - R23
     - The health change of Section 18.1 rests on the remedy of Section
       17.6, an excess scaled by the squared magnitude of the weight of
       its microphone. Two cases break it. A weight formed by the
       Interface Specification, Section 9.2 brings a microphone to the
       array mean, so a microphone that was already 6 dB low when the
       unit was calibrated gets a weight of magnitude near 2, its scaled
       excess equals the median and it passes. Section 9.2 leaves out
       only a microphone below a quarter of the mean. A microphone that
       the host has zeroed (Interface Specification, Section 11.3) has a
       scaled excess of 0. It reads as silent in every set, can never be
       seen to recover, gives a level of minus infinity in dB and pulls
       the median M_b down. With 33 of 64 zeroed the median is 0 and no
       band is judged.
     - High
     - A microphone with w = 0 is judged on its unscaled excess and is
       left out of M_b. The scale is limited to the mismatch that the
       stimulus allows (the squared magnitude within ±2 dB, against draw
       limits of ±1.95 dB), so a 6 dB low microphone still reads −4 dB
       or lower. The verdict is stated for a unit calibrated after a
       fault appeared (Interface Specification, Section 11.2).
     - The combined health run of Section 18.1 (make health-acceptance)
       with each planted fault present before the calibration, and with
       one and with 33 zeroed microphones. Every fault must be failed
       with its margin reported, and the same run must fail with the
       scale left unlimited.
   * - R24
     - Section 18.1 drops a capture frame request taken while STATUS bit
       3 is 0, where release 2.1 refuses it after the release with
       IRQ_STATUS bit 4. Every other request ends in bit 3 (frame sent)
       or bit 4 (refused), and a request waits without any answer while
       a map is waiting (Interface Specification, Section 8), so a host
       cannot tell a dropped request from a waiting one by time. A host
       that writes SOFT_RESET 4, then COMMAND bit 3, then SOFT_RESET 0
       waits for an interrupt that never comes.
     - Medium
     - The register file sets IRQ_STATUS bit 4 in clk_fe when it drops
       a capture frame request, so every request still gets exactly one
       answer. Otherwise the Interface Specification, Sections 4.4 and 8
       must state that a dropped request is never answered and that the
       host reads STATUS bit 3 before each request.
     - tb_capture_request_reset (make tb-short) checks IRQ_STATUS bits
       3 and 4 and the IRQ pin after the dropped request and after a
       request taken in the first SPI frame after STATUS bit 3 rises.
       The case must fail on the copy that holds the request
       (tb-capture-held).
   * - R25
     - The lockstep assertions of Section 18.1 compare the calibration
       unit's channel, band and index with the front-end units, but the
       calibration unit takes those from unit 0.
       A comparison with unit 0 compares a signal with its own source
       and cannot fail for an offset in unit 0, and an offset in units 1
       to 3 reaches neither side of it. The health monitor's phase
       counter and the front end's are cleared by one reset, so an offset
       that appears only after a front-end reset alone (a counter cleared
       a cycle late) is missed by every run without tb_reset_fe. A unit
       bench of the health monitor or the calibration unit has no
       front-end unit to compare with, so the assertion there is empty.
     - Medium
     - The four front-end units are compared with each other every
       cycle, and the monitor and the calibration unit with each of
       them. An assertion without its reference in a unit run fails at
       time 0 instead of passing.
     - assert-plants with +1 and −1 cycle offsets on each of units 0 to
       3 and on the monitor, and one offset that appears only after a
       front-end reset, each run under tb_reset_fe and each caught.
   * - R26
     - The Gray assertion of Section 18.1 requires at most one bit to
       change per edge. The FIFO pointers clear together under the reset
       handshake of R4 (wr_gray to 0 while the reader waits in its
       acknowledge state), and written_gray returns to 0 at a front-end
       reset. A pointer at 700 has Gray code 0x3E2 and clears six bits in
       one edge. An assertion on every edge therefore fails tb_reset_fe
       and tb_reset_mem, and one masked for the whole reset of either
       domain also hides a multi-bit change that reaches a destination
       still running.
     - Medium
     - The clear is exempt only in the cycles where the destination
       ignores the code (the reader in its acknowledge state, the
       beamformer behind fe_reset_cross), and the assertion checks that
       the destination is in that state at the clear.
     - The Gray assertion active in tb_reset_fe, tb_reset_mem and the
       FIFO reset test with no failure, and failing on a planted binary
       pointer in mid-traffic and on a clear planted while the reader
       runs.
   * - R27
     - Section 18.1 keeps every floorplanned unit whole and checks it by
       make names. check_names.py decides a cell's home from its source
       file and the instance line of the kept unit. The twelve lanes and
       the four front-end units are instances of one file each, made in
       a generate loop with one instance line, so a cell of lane 3 named
       under lane 4, which lie in different regions, passes the check.
       Keeping units whole also stops packing across their ports. Section
       17.12 counts 251 LUT4 and 367 flip-flops for the two units kept so
       far, and the plan counts resources again but measures neither the
       control-set fill of the lane regions (64% against the 75% limit of
       flow/floorplan.py) nor clk_bf, whose margin was 1.0% to 3.5% and
       which reached 127.06 MHz on seed 3 against the 131.3 MHz of
       Section 18.2.
     - Medium
     - The check judges a cell by its instance path before flattening
       (the kept module it was mapped in), not by its file. The region
       fill and an out-of-context beamformer run on the kept netlist are
       made before the release closure, and units whose cells do not
       stray stay flattened.
     - make names with a planted case that moves one flip-flop of lane 3
       under lane 4 and must fail, the floorplan.py fill report of the
       kept netlist, and make ooc of the beamformer on seeds 1 to 3.
   * - R28
     - Section 18.1 reconciles the register inputs without a launch in
       their own domain with the crossing table in make crossings.
       check_hold.py finds those inputs (2,451 in the upgrade netlist) on
       the routed design, whose clocks it traces through LUTs and whose
       cells include hold buffers and spares, and it only prints the
       count. make crossings runs in CI on the synthesized netlist, where
       none of these exist, so the 1,686 inputs between the two counts
       are never compared input by input. The class "another that the
       netlist shows" admits any input.
     - Medium
     - flow/pnr.sh compares the inputs that check_hold.py reaches with no
       launch of their own domain against the crossing list of the run,
       and the run fails on an input that is in neither the list nor a
       closed class (constant net, input pin). The open class is removed.
     - crossings-cases with a planted input from another domain that
       appears only after the hold change pass, and the comparison on
       seed 4 of the release run with its counts in runs/.

2. Coverage State
=================

The state of each row in the latest run is given below. A row is covered
only where its named test or run was made in full and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 74 12

   * - No.
     - Test or run and its result
     - State
   * - R1
     - tb_lane: 344 back-to-back slots per lane with six distinct delays
       match the reference; tb-full: 80 × 60 map, both bands, 64
       snapshots, equal to the model at a map period of 39.9974 ms
     - covered
   * - R2
     - test_r2_full_scale: peak on the source pixel, no wrap, 5,722
       saturations counted at shift 0; RTL full-scale beam test
     - covered
   * - R3
     - tb_grid, tb_reset_bf, tb_bf_swap: only complete maps reach the
       video port and each equals the model
     - covered
   * - R4
     - FIFO reset test with one-sided resets in mid-traffic; tb_reset_fe,
       tb_reset_bf, tb_reset_mem, tb_reset_host with an ID read in the
       first SPI frame after each release
     - covered
   * - R5
     - capture writer test (trigger after re-arm, during post-trigger,
       post count at its limit on a 2,000-record ring); tb_capture
       against the model
     - covered
   * - R6
     - make flash and make flash-faults on stand-in images in CI; make
       flash-release at commit 800b30d with the frozen shipping image and
       the seed 4 upgrade image: power-up and refresh load the upgrade,
       the corrupted, erased and interrupted installs load the golden
       image
     - covered
   * - R7
     - test_r7_band_change; tb_band against the model
     - covered
   * - R8
     - make growth at c6c2952 (runs/growth-upgrade): generators +6.8% and
       +4.5%, heterodyne units +3.0%, focus setup and calibration unit
       reported beside them
     - covered
   * - R9
     - test_r9_full_scale_inputs; front-end full-scale test; synthesis
       gives 98 MULT18X18D for 98 products
     - covered
   * - S1
     - routed check of every Gray pointer and the written count on the
       whole device (commit a71e957, seeds 4, 2 and 3): worst 1.20 ns
       against bounds of 8.0 and 10.0 ns; the check
       fails on a copy with one bit at 9.5 ns
     - covered
   * - S2
     - tb_stall: a 200-line capture frame across two map periods, every
       map arrives and equals the model; 3,400-line limit in the register
       test
     - covered
   * - S3
     - test_s3_reset_history; tb_reset_fe against the model, which keeps
       the ring contents across the reset
     - covered
   * - S4
     - test_s4_map_word; test_r2_full_scale at shift 0
     - covered
   * - S5
     - tb-sdram-sweep on commit 274f983: tb_basic passes at 1.67, 2.43,
       3.70, 5.05 and 7.07 ns of read return and fails on the map frames
       read back at 1.55 and 7.19 ns
     - covered
   * - S6
     - tb_reset_pin and tb_reset_mem on commit 274f983 pass with no SDRAM
       model violation, and so does tb_reset_mem with the release moved to
       47 PDM periods (15 µs) after the set; before the fix both the 20 µs
       pulse and the 15 µs memory reset failed
     - covered
   * - S7
     - unit-mem case sdram-peak on the upgrade RTL: 0 waits, record
       written in 60,704 clk_mem cycles under the frame; 691 waits on the
       old order
     - covered
   * - R10
     - make growth with the CIC cut at c6c2952 passes with the shared
       calibration unit; the in-unit design of 9ebc2fb counts +28.5%;
       make growth-cases fails on 90 extra sites in the band path
     - covered
   * - R11
     - the start base reaches the generator whole; tb_unity and the
       shipping short cases against the shipping model, tb_focus, and
       tb_lane at h = 0 against the model pass
     - covered
   * - R12
     - Section 16.4 written; test_schedule and
       tb_map_scheduler_beamformer at the bound pass; tb_schedule_bound
       (make tb-review, commit 424e452): header word 3 reads 0x06093C50
       (9 snapshots) in maps 0 to 2 of the model, all three maps equal the
       model at the video port and MAP_DROPPED is 0; the model check fails
       on an expectation of 10 snapshots; tb-full on the upgrade RTL
       (commit c6c2952) equal to the model
     - covered
   * - R13
     - Interface Specification, Section 9.3; model test
       weights_kept_across_band_change (12.4° left after the move)
     - covered
   * - R14
     - model test reset_takes_shadow_set fails on the old model and
       passes; tb_reset_fe_load (make tb-review, commit 424e452): after
       the writes during the front-end reset maps 0 to 3 are 8 × 6 with
       header word 14 at 0x10000, the next apply drops no map, and all
       five maps equal the model; the model check fails with the writes
       moved after the release
     - covered
   * - R15
     - Section 16.3 gives the copy cycles of the RTL and the load window
       from cycle 324; make unit-fe runs tb_calibration_unit with the copy
       on the bus from cycle 327 of a write sample, which fails as
       required (1 copy cycle on a weight read, 1 wrong word, 1 extra
       saturation), and from cycle 328, which passes; from cycle 326 it
       counts 2. tb_calibration_take (commit e179081) checks weight i on
       the copy bus in cycle L + 3 + i in all 22 loads of its run, at map
       starts and after front-end releases, and unit-fe requires a
       register file whose copy starts one cycle late to fail it (128
       weights off in every load); tb_map_scheduler checks the load cycles
     - covered
   * - R16
     - tb_calibration_take in make unit-fe passes 360 checks. CALIBRATION
       written in each cycle from C − 5 to C + 1 of a commit is in the set
       with its mark up to C − 4 and is left with its mark from C − 3, and
       the next apply then loads it. Around a front-end release the
       boundary lies between cycles −5 and −4. CAL_WEIGHT written from
       C − 2 to C + 1 is always in the copy. After every load the copied
       weight follows the calibration bit of the set and of header word 14.
       The same test fails 60 checks on the RTL before the fix, 11 with the
       mark delayed three stages and 14 with the copy enabled by
       calibration_reg, and unit-fe requires the last two to fail.
       tb_calibration_commit (make tb-review) writes CALIBRATION from 0
       to 1 in cycle C − 2 of a commit and failed on the RTL before the
       fix as the finding states (maps 1 to 3 dropped, map 4 weighted
       with header word 14 at 0, maps 5 to 7 sent against the model).
       Since commit 1b60e31 a write probe finds the commit and the write
       in every run and the case requires the write at C − 2, so its
       harness shift (−4 cycles with the commit in cycle 3 of PDM period
       192 m_k + 11) is checked and not measured once. tb_calibration_take
       pins the commit to that cycle, and unit-fe requires it to fail with
       the commit one cycle later.
     - covered
   * - R17
     - make health-acceptance at commit bf62bc8 (outside CI, run by make
       full): on the 200 positions of far-shipping the missing microphone
       holding every partner 1, none of them, a drawn fraction (0.501 to
       0.869) and the fractions 1/2, 3/4 and 7/8, and the contention case,
       are each flagged copy on 200 of 200 positions. The healthy arrays
       of far-shipping, near-off and mismatch-off are never flagged, with
       the smallest A/T 0.188, 0.194 and 0.195. The agreement of the plan
       at x = 3/4 reaches at most 0.8772 and passes 15/16 on no position,
       which the run reports without making it a pass condition.
       test_health (15 tests) and test_faults (8 checks) pass in make
       model-test. tb_health_missing (tb-short, commit 1948378) flags copy
       on the four forms and reads a set equal to the model in all 520
       words. tb_health_lines flags a line stuck at 0 and one stuck at 1
       on both channels, equal to the model
     - covered
   * - R18
     - make health-acceptance at commit bf62bc8: with the floors of 16
       sets per frequency plan, the 6 dB low and the silent microphone are
       failed on 200 of 200 positions (at most −4.88 dB and −9.00 dB
       relative to the median excess) and no healthy microphone of the
       three runs is failed. The same sets judged by the rule of 2^18 on
       the median miss both faults on 66 positions, which the run reports
       beside its verdict rather than as a separate failing run.
       tb_health_level (tb-short, commit 1948378) passes with the 6 dB low
       microphone within 1 dB of −6.0 dB and the silent one within 6 dB of
       −49.7 dB. The healthy margin to the −3 dB limit is only 0.16 dB on
       mismatch-off, against the 1.4 dB that the plan estimated (Design
       Specification, Section 17.6). The measured floor at 48.5 kHz is
       3,731, close to the 3,800 of the plan, so the correction to 2,339
       in the failing case above was wrong. With that floor a 6 dB low
       microphone at −60 dBFS lies only 2.2 dB below a healthy one, which
       strengthens the case for judging the excess. Release 2.2 judges
       three sets with the excess scaled by the weight, and its make
       health-acceptance on the mismatched array at 0.350 m and 1.000 m
       with 11 seeds per position leaves at least 1.14 dB to every limit
       on a calibrated unit (Design Specification, Section 17.6)
     - covered
   * - R19
     - tb_sdram_selftest in make unit-mem passes 22 cases and 207 checks:
       BA0 and BA1 each stuck at 0 and at 1, shorted as wired AND and as
       wired OR, and each open, are named in bits 22 and 23 with no ACTIVE
       to an open bank, and the stuck-at-1 cases count exactly one MODE
       with a bank line high. The same eight cases on the build without
       the precharge (selftest-no-precharge, part of make unit-mem from
       commit 214a3a3) each count an ACTIVE to an open bank, 2 to 12 in a
       run, the first in the first round of phase 1, and the target fails
       when it is pointed at the build with the precharge. Every case can
       produce one, because each fault sends the ACTIVE of the burst at
       2^22 or 2^23 to a bank whose row an earlier burst left open.
       tb_selftest_addr_stuck0 (BA1 stuck at 0, in tb-short) and
       tb_selftest_bank_open (BA0 open, in tb-sdram-faults at commit
       8c61d4b) pass at the top level
     - covered
   * - R20
     - tb_selftest_reset (tb-short, commit 3f0e501) passes: the start and
       the test frame request written during the memory reset are dropped
       and TEST_STATUS reads 0 in the reset. The same commands go out in
       the SPI frame right after the first STATUS read after the release,
       34.2 µs after the release write, and the test waits in state 1 for
       the initialisation, with exactly one test at the SDRAM after them
       and one test frame. No write can land in the first cycle after
       STATUS bit 3 rises, because the bit rises about 0.1 µs after the
       release write, inside the release frame. The write probe pins the
       landing, and the case fails with the frame started two cycles
       later. make tb-ungated (outside CI) runs the case on a copy whose
       register file passes both commands while the bit is low and whose
       top level keeps them waiting through the reset. The case then fails as required
       with TEST_STATUS 0xA01 (both second commands refused), and the
       target fails on the unchanged RTL
     - covered
   * - R21
     - tb_geometry_take (make unit-fe) writes words 0, 64 and 127 at
       every cycle from C − 4 to C + 129 of a commit and from six cycles
       before a front-end release to 128 after it, each read back two
       cycles later, and passes on commit 2258614. It fails 412 cases on
       release 2.1 and the planted early release at C − 3. The register
       file stops the simulation when a geometry write arrives while
       another is held. A map start without a commit is not written in
       the window
     - partly covered
   * - R22
     - VERSION reads 0x00020200 and tb_basic checks the reset value in
       make tb-short. The step 1 gates of the procedures are written in
       the Interface Specification, Sections 9.1, 11.1 and 12, and no
       test runs them against the values of the three releases
     - partly covered
   * - R23
     - The combined health run is reported in the Design
       Specification, Section 17.6
     - see Section 17.6
   * - R24
     - tb_capture_request_reset (make tb-short) reads IRQ_STATUS bit 4
       set in each memory reset after the dropped request and bits 3
       and 4 clear after the release, and passes on commit 1beba03.
       make tb-capture-held fails it on the copy that holds the request,
       with IRQ_STATUS 0x02 against 0x10 in period 9800. tb_regs21
       requires the refusal and fails on a copy without it
     - covered
   * - R25
     - The lockstep checks compare units 1 to 3 with unit 0 and every
       copy of fe_timing with the shared block, run in every top-level
       case, tb_reset_fe included, and make assert-plants shows each
       stop on its planted offset. The calibration index has no plant of
       its own, because the front end holds the index for a whole input
       sample
     - partly covered
   * - R26
     - gray_code_check allows the step to 0 only at a FIFO clear or at
       rst_fe for written_gray, passes in every short case and stops
       tb_async_fifo on a planted binary pointer (make assert-plants).
       make gray-checks fails when the crossing list and the bound
       checks disagree
     - covered
   * - R27
     - Synthesis keeps every floorplanned unit whole, the map FIFO
       included, and the floor plan finds each by its instance path. make
       names judges 78,660 cells of thirteen units and passes, and it
       fails on the netlist of commit 392c364. With the map FIFO held in
       the mapfifo region, pass 1 met every clock on seeds 4, 1, 2 and 3
       (clk_bf 136.69, 142.49, 134.41 and 136.04 MHz) where seed 4 had
       missed clk_bf at 120.08 MHz with the FIFO free. The control-set
       fill of the fullest lane is 63% against 75%. The index of a lane
       or front-end unit in a cell's path is not checked, because each
       group shares one instance statement (runs/pnr-units-whole)
     - partly
   * - R28
     - make crossings rebuilds the list of inputs without a launch of
       their own domain from the netlist and fails on any that no class
       explains (a planted falling-edge register in crossings-cases).
       make hold-reconcile, outside CI, matched 2,185 of 2,185 routed
       inputs of the shipping image and 2,683 of 2,751 of release 2.1,
       the other 68 being the multiplier inputs that the hold check then
       timed on the wrong clock port (runs/crossings)
     - covered

R17 and R18 are covered by the model on the acceptance positions and by
the top-level cases, R19 by the unit bench and R20 by the top-level case
and its planted copy. In release 2.2 the register file alone drops the
commands written in the reset, and its gate is caught by regs21-plants in make unit-host and by make tb-ungated. Release
2.2 removes the clearing of a waiting command at the top level, which no
test reached, because no host write can leave a command waiting when
STATUS bit 3 falls (Design Specification, Section 17.10).
tb_selftest_exit failed until the beamformer fix of commit 9cf4159 and
passes on commit 3f0e501, with maps 0, 1, 4, 5 and 6 equal to the model.
The other short cases of release 2.1 passed on commit 1948378 and were not
run again.

R24, R26 and R28 are covered by the release 2.2 tests named above. R21,
R22 and R25 are partly covered. R27 is partly covered: every floorplanned
unit is kept whole and judged by make names, and the lane and front-end
unit indices within their shared instance statements are not checked
(runs/pnr-units-whole).
