# ACAM ultrasonic leak camera FPGA image

The production image of a 64-microphone ultrasonic leak-detection camera on an
LFE5U-85F (speed grade 8, CABGA381). It turns 64 PDM microphones into two
80 × 60 band-power maps 25 times a second, keeps a 1.98 s pre-trigger capture
of all 64 decimated channels in SDRAM, and talks to the host through an 8-bit
video port and SPI registers. The RTL is SystemVerilog; model/ holds the
bit-exact C++17 model, the point-source stimulus generator and the acceptance
run.

Two images share the pins and clocks. The shipping image is the golden
fallback of the multi-boot flash and is frozen at its release commit. The
upgrade image, built from this tree, adds focusing at a host-set distance
and one complex calibration weight per microphone and band (Design
Specification, Section 16), a health monitor of the 64 microphones and a
board self-test (Section 17). Release 2.2 takes every host write,
geometry included, by the PDM period in which it lands, ends every capture
frame request exactly once in IRQ_STATUS bit 3 or 4 across every reset,
bit 3 only for a frame that the video port has sent whole, keeps every RO
counter through the soft resets, judges microphone health over three sets
with the calibration weights, and checks the lockstep and Gray-code rules
in every simulation (Section 18). VERSION
reads 0x00010000 in the shipping image, 0x00020000 in releases 2.0 and
2.1 and 0x00020200 in release 2.2, and FEATURES (0x0009) reads 3 from
release 2.1 on.

Test command: `make -j12 ci JOBS=4`

## Documents

| Document              | Content                                                                    |
|-----------------------|----------------------------------------------------------------------------|
| doc/spec.rst          | arithmetic, formats, schedules, registers, resets, budgets, hold, upgrade, health and self-test plan |
| doc/interface.rst     | pins, SPI, registers, video frames, IRQ, request ordering, calibration     |
| doc/design_review.rst | review findings R1 to R28 and S1 to S7 with their tests                    |
| doc/pins.rst          | pin and bank plan, clock and reset plan, PDM skew budget                   |
| doc/floorplan.rst     | regions of the floorplan and the reason for each                           |
| doc/sdram_budget.rst  | SDRAM interface timing and traffic budgets                                 |
| doc/flash.rst         | multi-boot flash layout, boot rule, frozen shipping image, checks          |
| doc/acceptance.rst    | reference array, stimulus, the six acceptance runs                         |
| doc/testbench.rst     | top-level testbench, its cases, the calibration procedure run, gate level  |
| doc/release_history.md | figures of releases 1.0 to 2.1 and the commits that gave them            |

## Targets

| Target                        | What it runs                                                                                   | In CI |
|-------------------------------|------------------------------------------------------------------------------------------------|-------|
| make check                    | pin plan against the Trellis database, generated filters, documents                            | yes   |
| make lint                     | Verilator -Wall, Icarus and Yosys on the whole image                                           | yes   |
| make fourstate                | control outputs after reset in Icarus                                                          | yes   |
| make unit                     | unit testbenches of the host, front end, calibration unit, health monitor, memory and SDRAM self-test, beamformer | yes   |
| make unit-mem-faults          | seven planted memory-domain faults, each caught by its bench                                    | yes   |
| make model-test               | model unit tests and design-review tests                                                       | yes   |
| make tb-short                 | model check of the cases, 50 short cases against the model, drift seeds of tb_drift/seeds.txt  | yes   |
| make assert-plants            | planted lockstep, phase, order and binary-pointer faults, each stopping its bench               | yes   |
| make gray-checks              | Gray code checks bound to every Gray source of the crossing list, and none elsewhere           | yes   |
| make crossings                | every clock crossing classified and every input without a launch of its own domain explained   | yes   |
| make names                    | every cell of the health monitor and the register file under its own instance name, which the floor plan places by | yes   |
| make crossings-cases          | crossing check on two safe cases and planted crossings that must fail                          | yes   |
| make floorplan-cases          | floorplan check before placement on the netlist, a planted overfull region and split pair, pass limit | yes   |
| make prims-check              | CCU2C and I/O models against Yosys's, DP16KD under the Yosys memory mapping, every netlist setting covered | yes   |
| make synth, pack              | synth_ecp5 of the whole image, nextpnr packing                                                 | yes   |
| make flash, flash-faults      | factory and upgraded flash, decoded with a refresh, faulty images                              | yes   |
| make golden-cases             | frozen-image rebuild on a stand-in release, and bad records that must fail                     | yes   |
| make release-pins-cases       | pin, I/O standard and PLL comparison, seen to fail on three planted changes                    | yes   |
| make mutants                  | planted faults from tests/cases/mutants.tsv                                                    | yes   |
| make hold-cases               | hold check, both skew rules, and hold change pass on eleven small routed cases                 | yes   |
| make io-cases                 | I/O placement check on trimmed routed runs with known verdicts                                 | yes   |
| make growth-cases             | growth count on the shipping front-end unit and two planted changes                            | yes   |
| make release-pins             | pins, I/O standards and PLL settings against the frozen shipping release                       | no    |
| make growth                   | generator, heterodyne, focus setup and calibration unit counts against the shipping image      | no    |
| make tb-sdram-sweep           | read return swept across the SDRAM budget                                                      | no    |
| make tb-drift-fresh           | drift case on new seeds, each printed                                                          | no    |
| make tb-coverage              | RTL line coverage of the short cases, 90% needed                                               | no    |
| make tb-review                | cases of review findings R12, R14 and R16 at the top level against the model                  | no    |
| make tb-cal-procedure         | reference capture from the RTL, weights computed, loaded over SPI, maps against the model      | no    |
| make acceptance               | the six acceptance runs of 200 source positions through the model                              | no    |
| make health-acceptance        | health judgement on the mismatched array at 0.350 m and 1.000 m, 11 seeds per position, three sets | no    |
| make selftest-whole           | SDRAM self-test unit harness over the whole array at stride 0, time against the specification | no    |
| make tb-sdram-faults          | SDRAM self-test at the top level on six more planted board faults                              | no    |
| make tb-geometry-sweep        | geometry words 0, 64 and 127 written at every cycle of the copy, against the model             | no    |
| make tb-capture-held          | tb_capture_request_reset on a copy that holds the request through the reset, which must fail   | no    |
| make tb-ungated               | tb_selftest_reset on a copy without the memory-ready gate of the self-test commands, which must fail | no    |
| make tb-full                  | full-size map (80 × 60, both bands, 64 snapshots)                                              | no    |
| make tb-capture-full          | the whole 1.98 s capture window with imaging running                                           | no    |
| make gate, gate-fault         | synthesized netlist through a short case, and with a planted fault                             | no    |
| make ooc                      | every unit alone out of context                                                                | no    |
| make pnr, seeds               | whole-device place and route with hold change passes, one seed (3) or four; fails if any fails | no    |
| make hold-reconcile           | routed inputs without a launch of their own domain matched to the crossing list                | no    |
| make io-check                 | port registers and routed pad delays of the committed seed                                     | no    |
| make golden-rebuild           | the shipping image rebuilt from the commit in flow/golden.txt, checksum compared               | no    |
| make flash-release            | factory and upgraded flash from the rebuilt shipping image and the committed seed's upgrade image | no    |
| make full                     | acceptance, health-acceptance, tb-full, tb-capture-full, gate, pnr of the upgrade, golden-rebuild, flash-release | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

The figures below come from the commit named in each row; the records
under runs/ give the commands and report lines.

### Release 2.2

Release 2.2 is the upgrade image of this tree (Design Specification,
Section 18). Every host write, geometry included, is taken by the PDM
period in which it lands, a capture frame request made during a memory
reset is dropped and refused at once, the health judgement meets its
margins on the mismatched array at both near ranges, and the lockstep and
Gray-code rules are checked in every simulation. Every capture frame
request ends exactly once in IRQ_STATUS bit 3 or 4 across every reset, bit
3 only once the video port has sent the frame whole, and the RO counters
keep their values through the soft resets. Synthesis keeps every
floorplanned unit whole, and the floor plan finds each by its instance
path. The image is closed on seeds 1, 3 and 4 with every clock, hold,
crossing, I/O and buffer check met, clk_bf reaches 131.3 MHz on seeds 1
and 4, and seed 1, now the committed seed, is built into the upgraded
flash (known issue 3 for seeds 2 and 3). Routing needs router2's alternate
weights and takes 1.4 to 2.0 hours a pass, and make full has not been run
on this tree as one command; its parts passed apart.

| Item                                            | State   | Figure                                                                                                  | Commit  |
|-------------------------------------------------|---------|---------------------------------------------------------------------------------------------------------|---------|
| Geometry taken as it stood at the commit        | met     | make tb-geometry-sweep: 396 writes of words 0, 64 and 127 over every clk_fe cycle from PDM period 192·m + 11 to the end of the copy, maps equal to the model; tb_geometry_edges in tb-short; 11, 5, 69 and 132 map mismatches on the release 2.1 RTL; tb_geometry_take 412 unit cases failing on release 2.1 | d95aa2a |
| Capture frame request in a memory reset         | met     | dropped and refused at once with IRQ_STATUS bit 4, as the Interface Specification, Section 4.4 states; tb_capture_request_reset passes, and make tb-capture-held fails on a copy that holds the request (IRQ_STATUS 0x02 against 0x10 in period 9800) | 1beba03 |
| Capture frame requests cut by a reset           | met     | every open request refused with bit 4 when STATUS bit 3 falls, a frame abandoned by a host reset refused; tb_capture_cut_mem, tb_capture_cut_waiting and tb_capture_cut_host fail on e7b882d with IRQ_STATUS 0x00 and pass (runs/soft-resets-2.2) | c6ba0eb |
| Capture frames cut on the video port            | met     | bit 3 only once the port has sent the last line whole, bit 4 for a frame that a host or memory reset cuts on the port; tb_capture_port_cut_host and tb_capture_port_cut_mem read IRQ_STATUS 0x08 on d21ec45 where 0x10 is due, and pass (runs/capture-ends-2.2) | 1765693 |
| Each capture frame request ended once           | met     | refusals raised in one cycle counted, a request refused by its window check not abandoned again; tb_capture_refused_once, host resets in 20 ns steps across the check, stops on d21ec45 at 'a capture frame request ended that was not open' and passes | 1765693 |
| Registers kept through soft resets              | met     | MAP_COUNT, MAP_DROPPED, BF_SATURATION, CAPTURE_ARM_INDEX and CAPTURE_DROPS kept, no event raised by a reset that drops nothing; tb_keep_mem, tb_keep_bf, tb_keep_fe, and tb_keep_registers and tb_keep_registers_fe, which read every register before, during and after each soft reset, fail on e7b882d and pass | c6ba0eb |
| Test frame count through a host reset           | met     | one count for the abandoned frame; tb_testframe_host reads header word 1 as 1 and 3, against 1,232 and 4,449 on e7b882d | c6ba0eb |
| VID_FV after a frame cut by a memory reset      | met     | L cycles after the last VID_LV fall; tb_cut_line_blank45 and tb_cut_line_blank58 and a new receiver check, 90 and 116 cycles on e7b882d | c6ba0eb |
| Port statements of the documents                | met     | filter taps, arrival cycle of a write, t_SU 10 ns, MOSI in a read frame, when an arm shows (15 µs), header words 4 and 5, maps across a memory reset, the slot being sent, a waiting test frame request, the arm and trigger record, the first PDM period, the map writer rate; the model's frame line limit corrected to 3,400 | 63d430e |
| Top-level clearing of a waiting test command    | met     | removed, with the reason in the Design Specification, Section 17.10; make tb-ungated fails on a copy without the register file's gate | d38f1c1 |
| VERSION that names the release                  | met     | 0x00020200, encoding in the Interface Specification, Section 10, host procedures updated; tb_basic checks it | d38f1c1 |
| Health verdicts with margin, calibrated unit    | met     | make health-acceptance: mismatched array at 0.350 m and 1.000 m, every level, both bands, 11 seeds, three sets; 0 of 100,800 healthy verdicts failed, 22,000 of 22,000 fault verdicts right, smallest margins 1.41 dB healthy and 1.70 dB faulty (runs/health-acceptance) | 16c0478 |
| Health verdicts, uncalibrated unit              | met     | no weak verdict given, and the silent verdict only where the median reaches twice the mean floor; 0 of 100,800 healthy failed, 19,666 of 19,666 given fault verdicts right, margins 8.14 and 3.84 dB | 16c0478 |
| Lockstep and Gray-code checks in every run      | met     | front-end units, timing copies, calibration tags and written pulse, health monitor phase and band order, every Gray source of the crossing list; make assert-plants stops on each planted fault, make gray-checks in CI | 22a7f36 |
| Floor plan by instance path over every unit     | met     | every floorplanned unit, the map FIFO included, kept whole through mapping; make names: 78,660 cells of 13 units under their own instance paths, and fails on the netlist of 392c364; the map FIFO held in the mapfifo region (runs/pnr-units-whole) | 5dfaf79 |
| Hold and crossing lists reconciled              | met     | make crossings explains 2,067 of 2,067 netlist inputs without a launch of their own domain (2,063 at c6ba0eb) and fails on a planted falling-edge input; make hold-reconcile matched 2,185 of 2,185 routed inputs of the shipping image (runs/crossings) | a1f92b5 |
| Release 2.1 on a second machine                 | met     | make -j6 -k full JOBS=4 from a clean clone of d39b691 exited 0 after 2 h 43 min 18 s, netlist, bitstreams and both flash images equal to the recorded ones (runs/full-2.1) | 46cbe9d |
| Memory-domain planted faults in CI              | met     | make unit-mem-faults: 7 of 7 caught, four at a time                                                      | 88efd8d |
| Model tests                                     | met     | 114 of 114 in CI                                                                                         | 63d430e |
| Top-level short cases against the model         | met     | 50 cases and 4 drift seeds in CI, among them the fourteen soft-reset cases                                | a1f92b5 |
| Planted faults caught                           | met     | 12 of 12 in make mutants                                                                                 | a1f92b5 |
| Calibration procedure end to end                | met     | make tb-cal-procedure: 65,540 capture records, weights equal to the model's in 256 words, tb_cal_image equal to the model (runs/cal-procedure) | 16c0478 |
| RTL line coverage of the short cases            | met     | make tb-coverage: 96.8% (3,310 of 3,420 lines) against 90%, clean clone, 3,087 s at -j3 (runs/capture-ends-2.2) | a1f92b5 |
| Synthesized resources                           | met     | 21,541 LUT4, 8,848 CCU2C, 47,437 FF, 726 DPR16X4, 138 DP16KD, 127 MULT18X18D; 21,499, 8,859 and 47,412 before the capture frame end fixes (8bde81b), 21,140, 8,817 and 47,202 in release 2.1 (runs/capture-ends-2.2) | 2c670ef |
| Acceptance runs                                 | met     | far field 200 of 200 on both images, near focused 200, near with focus off 190, mismatched calibrated 200 and uncalibrated 200 (runs/capture-ends-2.2) | a1f92b5 |
| Full-size map in simulation                     | met     | tb-full: 3 maps equal to the model, map period 39.9974 ms, clean clone, 580 s (runs/capture-ends-2.2) | a1f92b5 |
| Whole capture window in simulation              | met     | tb-capture-full: 258,048 records, 258,045 offloaded and 66 maps equal to the model, capture offload 59.523 MB/s against 59.52, 12,124 s (runs/capture-ends-2.2) | 2c670ef |
| Gate-level smoke test and its planted fault     | met     | tb_gate on the synthesized netlist c12ec010… equal to the model, the planted LUT caught with 2 mismatches, clean clone (runs/capture-ends-2.2) | a1f92b5 |
| Four-state run                                  | met     | make fourstate in CI: every control output known after reset                                            | a1f92b5 |
| Shipping image rebuilt                          | met     | make golden-rebuild: commit 33b1cde gives its recorded bitstream 10417f1b…2e77, 4,141 s (runs/capture-ends-2.2) | a1f92b5 |
| Beamformer out of context, a third above        | met     | with router2's alternate weights, as the whole device routes: 170.1, 169.0 and 169.7 MHz on seeds 1, 2 and 3 against 166.7, seed 4 not routed within the unit's 1,800 s limit; with the default weights 167.6 MHz on seed 2 only (runs/ooc, known issue 4) | 8bd1f66 |
| Pins, I/O standards, PLL settings as shipping   | met     | make release-pins against release 1.0.1: 197 constraint items, 48 PLL settings and 24 top ports equal  | c6ba0eb |
| Whole device, pass 1 on four seeds              | met     | netlist c12ec010… of the capture frame end fixes, 128 spares: every clock met on seeds 1 to 4, clk_bf 138.58, 146.63, 134.26 and 141.30 MHz, clk_mem 105.39 to 113.33 MHz, hold missed on 1 to 6 inputs (runs/capture-ends-2.2) | 2c670ef |
| Whole device, every clock, hold, crossing, I/O and buffer check, four seeds | partly | met on seeds 1, 3 and 4 after one change pass with 3, 5 and 7 buffers; seed 2's first change pass met every clock but left one input short of hold, and its second had not ended (known issue 3, runs/capture-ends-2.2) | 2c670ef |
| clk_bf at 131.3 MHz on the committed seed and one other | met | 133.78 MHz on seed 1 (committed) and 133.90 MHz on seed 4; seed 3, committed before, closed at 130.62 MHz (runs/capture-ends-2.2) | 2c670ef |
| Upgraded flash with the 2.2 primary             | met     | make flash-release SEED=1: check and every boot decode pass, 897,867 bytes (28.5%) of the primary region free, factory.bin eaf85b4d…2d66 as in release 2.1, upgraded.bin 764756f0…a437 (runs/capture-ends-2.2) | 2c670ef |
| make full from a clean checkout                 | open    | not run as one command; its targets passed apart on the RTL of 2c670ef: acceptance, health-acceptance, tb-full, gate, gate-fault and golden-rebuild in a clean clone, tb-capture-full, pnr of seeds 1, 3 and 4 and flash-release in the working tree (runs/capture-ends-2.2) | 2c670ef |
| Hold and crossing lists on a routed image       | met     | make hold-reconcile on the closed images of seeds 1, 3 and 4: 2,847 of 2,847 routed inputs matched each, 2,067 of 2,067 synthesized inputs found routed (runs/capture-ends-2.2) | 2c670ef |
| CI from a clean checkout, empty HOME            | met     | make -j12 ci JOBS=4 in a clean clone with an empty HOME passed in 748 s at f582230 beside one place-and-route run, and in 1,216 s at a1f92b5 beside four and tb-capture-full; .ci/run passed in 19 min 1 s at dcf3c1e | f582230 |

Earlier releases and their figures are in doc/release_history.md.

## Known issues

1. Hold is checked with the common part of the launch and capture clock
   paths removed (Design Specification, Section 15.2). The 0.42 ns device
   skew and its share by tree level (the levels that a pair does not
   share, over seven, rounded up to 10 ps) are assumed, and neither is
   confirmed against a data sheet on this machine. Under that rule the
   first pass misses on 0 to 3 inputs per seed of the shipping image and
   on 1 to 10 of the upgrade image, and a second placement with spares and
   one or more change passes close them (runs/release-1.0.1,
   runs/release-2.0, runs/seeds-392c364).
2. The shipping image keeps 1.0% of clk_bf margin on seed 4 (126.20 MHz,
   runs/release-1.0.1). clk_bf moves by several percent from pass to pass
   of flow/pnr.sh, because the pass that adds the spares places the whole
   netlist again and every change pass routes the whole design again (up
   to 14 MHz between passes 2 and 3, runs/pnr-geometry-tier).
3. Release 2.2 is closed on seeds 1, 3 and 4. On seed 2 the first change
   pass met every clock but left one clk_bf input 0.089 ns short of hold
   with the assumed skew, and its second change pass (10 buffers) had not
   ended when this tree was committed. Seed 3 closed with clk_bf at 130.62
   MHz, under the 131.3 MHz that the release asks of the committed seed
   and one other, so seed 1 (133.78 MHz) replaced it as the committed seed
   beside seed 4 (133.90 MHz). clk_bf moved from 134.26 MHz in pass 1 of
   seed 3 to 130.62 MHz in its change pass, which routes the whole design
   again. make full has not been run on this tree as one command. With
   the flow of release 2.1, pass 1 routing of the release 2.2 netlist
   diverged on all four seeds, at a hotspot
   where lane 11 meets the memory region and the freely placed register
   file's read multiplexer and write decode. Of seven flow changes tried
   (runs/release-2.2), only the registers region with router2's alternate
   weights routed, and it is the default flow. Router2 then swings between
   a few and several hundred overused wires for hundreds of iterations and
   needs 1,600 to 3,900 iterations, 4,463 to 9,270 s, a pass (seed 4 the
   slowest), so every pass takes one to three hours on one core, and more
   threads did not shorten a pass. Pass 1 now carries the spares, so a run
   of pass 1 and one change pass took 3 h 28 min, 3 h 41 min and 3 h 59
   min on seeds 1, 3 and 4 of this netlist, with 1,850 to 3,041 router
   iterations a pass (runs/pnr-units-whole, runs/release-2.2,
   runs/soft-resets-2.2, runs/capture-ends-2.2). The hotspot itself is
   not removed: a routed map of wire use (pass 1 of seed 4, commit
   37408fa) is densest at columns 80
   to 103 and rows 56 to 87, where lanes 10 and 11, the registers region
   and the store meet. A run whose build folder is kept goes on from its
   last finished pass.
4. Out of context the whole beamformer meets its clk_bf target of 166.7
   MHz on seeds 1, 2 and 3 (170.1, 169.0 and 169.7 MHz) with router2's
   alternate weights, which the unit run uses as the whole device does,
   and seed 4 does not route within the unit's 1,800 s limit: after 1,110
   iterations it had no overuse and 10 arcs failing timing (runs/ooc,
   commit 8bd1f66). With the default weights it met only on seed 2 (167.6
   MHz), each other seed limited in the map store drain. Release 2.2 does
   not change the beamformer.
5. flow/floorplan.py fails before placement on a LUT and its flip-flop
   constrained to regions apart, or on a region whose flip-flops need more
   than 75% of its tiles by control set (runs/legaliser). It does not
   foresee a stall from single-flip-flop control sets in a region below
   that bar, such as the pass 2 stall of commit 0164a44 on seed 1 with
   five of them in lane 10 at 64%; every pass stops at its time limit and
   fails the run with its stage instead.
6. The shipping image keeps two faults that the upgrade image fixes. A
   map record drained at the map store's full rate while a capture frame
   is read out makes the video port wait inside the frame (review finding
   S7), and its model decides a late snapshot from a fixed 48-cycle
   allowance of the beamformer's schedule, so a case within a few cycles
   of the late limit is not bit-exact. The upgrade image limits the
   snapshot count at the apply instead (Design Specification,
   Section 16.4), so model and RTL never see a late snapshot. The
   shipping image also keeps three soft-reset faults that release 2.2
   fixes (runs/soft-resets-2.2): a capture frame request that a memory or
   host reset cuts ends in neither IRQ_STATUS bit 3 nor bit 4, MAP_COUNT,
   MAP_DROPPED, BF_SATURATION, CAPTURE_ARM_INDEX and CAPTURE_DROPS read 0
   during or after a soft reset of their domain and raise bits 2 and 5 at
   its edges, and VID_FV falls 2L after the last line of a frame cut by a
   memory reset. It also sets IRQ_STATUS bit 3 once its frame reader has
   passed the last word of a capture frame to the host FIFO, about five
   lines before the port has sent the frame, so a frame that a host or
   memory reset then cuts on the port ends in bit 3 (runs/capture-ends-2.2).
7. The review cases tb_schedule_bound, tb_reset_fe_load and
   tb_calibration_commit run in make tb-review, outside CI, at 98 to 141 s
   each (runs/apply-timing). A write probe checks in every run that
   tb_calibration_commit lands its CALIBRATION write two cycles before
   the commit, and tb_calibration_take checks weight i on the copy bus in
   cycle L + 3 + i and pins the commit cycle.
8. The calibration unit takes channel, band and index from front-end unit
   0 and its written pulse is a fixed 22-cycle delay of the front end's,
   so it relies on the four units running in lockstep, and only the
   schedule keeps the weight copy out of the read window. The lockstep
   checks compare every unit and the calibration tags with unit 0 in every
   simulation and stop on a planted offset, but the calibration index has
   no planted fault of its own, because the front end holds it for a whole
   input sample (ACAM Design Review, R25).
9. The assumed microphone mismatch (−1.6 to +1.6 dB and −30° to +36° at
   the band centres) moves no peak by more than one pixel, so the 95% bar
   of acceptance run (c) shows no gain from calibration; the count of
   peaks on the true pixel (193 against 158) does. The acceptance loads
   the tables directly, and only tb_cal_image loads them over SPI. Clock
   skew between microphones and reflections are not modelled.
10. The heterodyne count moves by up to 3% between synthesis runs with its
    RTL unchanged, because the whole image is mapped at once. The RTL tests
    of the focus term reach 15,781 of its largest value of 15,783, which
    only the model test reaches.
11. The gate-level smoke test simulates the netlist that `make synth`
    writes, without the spares and the hold buffers of the routed image.
    The buffers are checked in the routed configuration only, as identity
    LUTs with their input routed. The installed Yosys declares DP16KD,
    MULT18X18D and ODDRX1F as black boxes with no behaviour, so the test
    takes those three from tb/prims and the Yosys models of LUT4,
    TRELLIS_FF, CCU2C and TRELLIS_DPR16X4. make prims-check reads two
    primitives twice: CCU2C against the Yosys model on every input of the
    netlist setting and 63 others, and DP16KD without output registers
    cycle by cycle under the Yosys mapping of five test memories. DP16KD
    with output registers and MULT18X18D are compared only with a
    reference written from the block descriptions, and ODDRX1F is not
    checked, so a misreading of those that the RTL shares is not caught.
    `make gate GATE_PRIMS=yosys` fails at the first block RAM read-back,
    because the Yosys DP16KD drives no output (runs/prims-yosys).
12. All SDRAM, pad, board and PLL phase figures of the interface budgets
    are assumed; the routed figures come from seed 4 of release 1.0.
    clk_host comes from a second EHXPLLL whose reference reaches it through
    5.6 ns of general routing (review finding S5). The top-level testbench
    samples MISO without the routed delay of the MISO flop and its routing,
    which the skewed unit runs cover with a 36 ns pad.
13. The 1.8 V PDM clock outputs keep the device default drive strength,
    because the flow ignores DRIVE on 1.8 V pins.
14. tb_reset_mem holds the memory reset for 154 µs, above the 70 µs refresh
    allowance, so only tb_reset_pin covers a short memory reset in CI.
15. nextpnr-ecp5's own hold analysis cannot flag a violation on this
    design (Design Specification, Section 15.3), so only
    scripts/check_hold.py decides hold. make crossings explains every
    input of the synthesized netlist without a launch of its own domain
    (2,067 of 2,067 on the netlist of release 2.2), but the routed match,
    make hold-reconcile, runs outside CI and flow/pnr.sh. It matched 2,185
    of 2,185 routed inputs of the shipping image and 2,683 of 2,683 of pass
    1 of seed 4 of the netlist of commit 37408fa, and 2,835 of 2,835 of the
    closed images of seeds 1, 2 and 3 of the netlist of commit 5dfaf79, and
    2,847 of 2,847 of the closed images of seeds 1, 3 and 4 of release 2.2
    (runs/crossings, runs/release-2.2, runs/pnr-units-whole,
    runs/capture-ends-2.2).
16. The hold change passes list the links at risk of a shorter route by
    the shortest route of the same kind in the same run, an estimate. Each
    pass has a wall-clock limit (PASS_TIMEOUT, ECO_TIMEOUT, 14,400 s by
    default), so a slow or busy machine can stop a pass that would have
    finished; two pass 1 runs of release 2.2 needed more than 9,000 s.
    Pass 1 carries 128 spares, and the pass 2 that flow/pnr.sh runs when
    pass 1 lists more links than that has not run on any netlist since
    the spares moved into pass 1 (the first passes of release 2.2 listed
    1 to 10 links, those of the soft-reset netlist 3 to 14); make
    hold-cases runs its spare sizing on a small case.
17. The block RAM model of the gate-level test returns the old word when
    one port reads a word that the other port writes at the same edge, and
    the device leaves that read undefined. No such read is used in the
    design (Design Specification, Sections 3.6, 4.4, 8 and 16.3), and the
    RTL stops the simulation if one is (runs/ebr-collisions). The
    beamformer memories were checked only by simulation, which showed no
    collision in them, and were not traced cycle by cycle.
18. The routed crossing check adds arc and LUT delays without the
    clock-to-output and setup times, and gives no bound to synchronizer
    first stages, reset stages and quasi-static settings, whose routed
    paths it only reports (up to 4.85, 10.74 and 9.48 ns on release 2.0).
    The netlist check still recognises a Gray code by the name of its
    source register. make gray-checks binds a simulation check to every
    such source, which stops any run in which it steps more than one bit
    per edge, so a binary pointer under a Gray name is caught only where a
    simulation moves it. The flag
    and request searches stop three registers back, so a deeper handshake
    fails the check (runs/crossings).
19. The health judgement (Interface Specification, Section 11.2) is held
    to its bar only on the window of maps 0 to 2 of each stream, with the
    floors and weights of one quiet stream and one reference capture and
    the committed mismatch draw. Without measured floors (the rule of
    2^18) it misses both level faults in 660 of 2,000 faulted windows,
    the positions at −60 dBFS, and that judgement is printed and not held
    to the bar. An uncalibrated unit gives no weak verdict, and the silent
    limit is held only loosely: −9 dB still passes on seeds 0 to 10
    (runs/health-acceptance).
20. The shipping image and release 2.0 acknowledge a descriptor that is
    not made (imaging disabled) twice, so the acknowledge oscillates, the
    scheduler skips map starts and a stale map is set up and dropped after
    the enable (MAP_DROPPED 2 on release 2.0 in tb_imaging_off). Release
    2.1 takes such a descriptor once (runs/imaging-off). The frozen images
    keep the fault.
21. The C++ model does not model the SDRAM self-test or the test frame.
    The results are checked against expectations derived from the Design
    Specification, Section 17.8, by the unit harness's reference and by
    the top-level harness, and test frames against the receiver's own
    generator. A microphone may need a start-up time after the PDM clocks
    restart at a front-end reset, which the specification does not cover.
22. The health monitor keeps its own copy of the front end's PDM phase
    counter and takes the band words in the fixed order of today's
    front-end units, so it relies on both being cleared by one reset and
    on the four units running in lockstep. The phase and order checks run
    in every simulation and stop on planted offsets, and the unit bench now
    resets the front end in the cycle after a publication. A read in the
    cycle of a publication returns the old set.
23. The health monitor exceeds the estimate of the Design Specification,
    Section 17.12: 1,796 LUT4, 248 CCU2C, 2,250 flip-flops and 5 block RAMs
    against about 900 LUT and 4 block RAMs, because pdm_health keeps a
    second copy of its sets for the one-cycle host read.
24. Three findings of the ACAM Design Review on release 2.2 are covered in
    part. R21: no case writes geometry at a map start without a commit.
    R22: the VERSION gates of the host procedures (Interface
    Specification, Sections 9.1, 11.1 and 12) are written but not run
    against the values of the three releases. R25: see known issue 8.
25. make names finds every cell of the thirteen floorplanned units under its
    own instance path, but the twelve lanes share one instance statement,
    as do the four front-end units, so it does not check the index of a
    lane or a front-end unit in a cell's path (ACAM Design Review, R27).
    Keeping the units whole costs 312 LUT4, 55 CCU2C and 152 flip-flops
    against the netlist that kept only the health monitor and the
    register file whole (runs/pnr-units-whole).
26. Release 2.2 with the soft-reset fixes and the capture frame ends at the
    video port reads VERSION 0x00020200, as the images of commits 5dfaf79
    and d21ec45 without them did, so a host cannot tell the three apart.
    The upgraded flashes of those commits (c8e779bc…1bb3 and 9816c96d…78b9)
    are replaced by the one of this tree.
27. A capture frame whose end (IRQ_STATUS bit 3) is still in one of its
    two crossings, from the video port to the frame reader or from there
    to the register file, when a host or memory reset begins is refused
    with bit 4 instead, although the port sent it whole. The reset clears
    the crossing, and the frame reader (host reset) or the register side
    (memory reset) refuses every request still open. The window is a few
    clock cycles after the last VID_LV fall of the frame, found by
    reasoning and not simulated.
28. The register cases of the soft resets check CAPTURE_DROPS only at 0,
    because no documented stimulus makes it nonzero. During a front-end
    reset ACTIVE_MAP reads 0, as the Interface Specification, Section 7
    states, while the C++ model keeps the old number; the harness does
    not compare that register. tb_keep_registers takes 152 to 164 s on a
    shared machine, above the two minutes that the testbench allows a
    short case, and stays in CI.
29. Four statements of the documents were found wrong and are not yet
    corrected. The sdram-peak unit run drains one map word every six
    clk_bf cycles, not five, so the record written under a frame in
    0.61 ms (Design Specification, Section 12.5, SDRAM budget, Section
    4.3, runs/sdram-map-burst) was measured at that pace; at five cycles
    the writer takes 70,298 clk_mem cycles. While capture records are
    written the map writer does not keep pace with the drain (94.2 MB/s
    in that run), as the SDRAM budget now states. A row of the Design
    Specification, Section 17.12 (IRQ_STATUS bit 4 clear after the
    release) reads as if the request were not refused at once, and the
    Interface Specification, Section 6 says a TRIGGER edge tags the next
    capture record, looser than the rule of Section 4.4.
30. make tb-replay fails at commit e7b882d and on this tree, because the
    stand-in top level reads register 0x0051 as 0x2b after reset and the
    replay of the upgrade image checks VERSION and FEATURES, which the
    stand-in does not give. It is outside CI, and the failure was found
    while the soft-reset cases were written; it is not fixed.
31. Out of context the memory domain (sdram_ctrl) reaches 130.7 MHz against
    its bar of 133.3 MHz, a third above clk_mem, and the RTL of commit
    d21ec45 reached 133.1 MHz on the same run (runs/capture-ends-2.2). Its
    limiting paths run through the frame reader's frame start and host FIFO
    reservation and the arbiter, seven LUT levels with about 5.8 ns of
    routing. In the whole device clk_mem meets its 100 MHz on every seed,
    but the closed images keep only 1 to 14% to spare (101.00 MHz on seed
    4, 103.11 MHz on seed 1).
