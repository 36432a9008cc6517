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
Specification, Section 16). Release 2.1 of the upgrade image adds a health
monitor of the 64 microphones that runs while the camera images and a
board self-test of the SDRAM, the video port and the microphone lines,
entered by register (Design Specification, Section 17). VERSION reads
0x00010000 in the shipping image and 0x00020000 in both upgrade releases,
and FEATURES (0x0009) reads 3 in release 2.1 and 0 in the others.

Test command: `make -j8 ci JOBS=4`

## Documents

| Document              | Content                                                                    |
|-----------------------|----------------------------------------------------------------------------|
| doc/spec.rst          | arithmetic, formats, schedules, registers, resets, budgets, hold, upgrade, health and self-test plan |
| doc/interface.rst     | pins, SPI, registers, video frames, IRQ, request ordering, calibration     |
| doc/design_review.rst | review findings R1 to R20 and S1 to S7 with their tests                    |
| doc/pins.rst          | pin and bank plan, clock and reset plan, PDM skew budget                   |
| doc/floorplan.rst     | regions of the floorplan and the reason for each                           |
| doc/sdram_budget.rst  | SDRAM interface timing and traffic budgets                                 |
| doc/flash.rst         | multi-boot flash layout, boot rule, frozen shipping image, checks          |
| doc/acceptance.rst    | reference array, stimulus, the six acceptance runs                         |
| doc/testbench.rst     | top-level testbench, its cases, the calibration procedure run, gate level  |

## Targets

| Target                        | What it runs                                                                                   | In CI |
|-------------------------------|------------------------------------------------------------------------------------------------|-------|
| make check                    | pin plan against the Trellis database, generated filters, documents                            | yes   |
| make lint                     | Verilator -Wall, Icarus and Yosys on the whole image                                           | yes   |
| make fourstate                | control outputs after reset in Icarus                                                          | yes   |
| make unit                     | unit testbenches of the host, front end, calibration unit, health monitor, memory and SDRAM self-test, beamformer | yes   |
| make unit-mem-faults          | seven planted memory-domain faults, each caught by its bench                                    | yes   |
| make model-test               | model unit tests and design-review tests                                                       | yes   |
| make tb-short                 | model check of the cases, 34 short cases against the model, drift seeds of tb_drift/seeds.txt  | yes   |
| make crossings                | every clock crossing of the synthesized netlist placed in a class, an unclassified one fails   | yes   |
| make names                    | every cell of the health monitor and the register file under its own instance name, which the floor plan places by | yes   |
| make crossings-cases          | crossing check on a safe case and planted crossings that must fail                             | yes   |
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
| make health-acceptance        | health monitor model on the 200 positions of three runs, healthy and with eleven board faults | no    |
| make selftest-whole           | SDRAM self-test unit harness over the whole array at stride 0, time against the specification | no    |
| make tb-sdram-faults          | SDRAM self-test at the top level on six more planted board faults                              | no    |
| make tb-ungated               | tb_selftest_reset on a copy without the memory-ready gate of the self-test commands, which must fail | no    |
| make tb-full                  | full-size map (80 × 60, both bands, 64 snapshots)                                              | no    |
| make tb-capture-full          | the whole 1.98 s capture window with imaging running                                           | no    |
| make gate, gate-fault         | synthesized netlist through a short case, and with a planted fault                             | no    |
| make ooc                      | every unit alone out of context                                                                | no    |
| make pnr, seeds               | whole-device place and route with hold change passes, one seed (4) or four; fails if any fails | no    |
| make io-check                 | port registers and routed pad delays of the committed seed                                     | no    |
| make golden-rebuild           | the shipping image rebuilt from the commit in flow/golden.txt, checksum compared               | no    |
| make flash-release            | factory and upgraded flash from the rebuilt shipping image and the seed 4 upgrade image        | no    |
| make full                     | acceptance, health-acceptance, tb-full, tb-capture-full, gate, pnr of the upgrade, golden-rebuild, flash-release | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

The figures below come from the commit named in each row; the records
under runs/ give the commands and report lines.

### Release 2.1, health monitor and self-test

The health monitor and the board self-test of the Design Specification,
Section 17, are built at full size in the upgrade image, with the model,
the stimulus faults, the SDRAM model faults and the test-frame check of the
testbench. With both functions idle the short cases, the acceptance runs
and the full-size map equal those of release 2.0, and with the monitor on
every case equals the model, header word 15 and the health registers
included. The image is closed on seeds 4, 1, 2 and 3 with every clock and
hold met (runs/seeds-392c364), its upgraded flash is built and decoded
(runs/flash-2.1), and make full passes from a clean checkout
(runs/full-2.1). It closed once synthesis kept the health monitor and
the register file whole so that the floor plan finds their cells by name
(runs/pnr-synth-units); the flattened netlist of commit 09b20ea did not
route on any seed (runs/release-2.1).

| Item                                           | State     | Figure                                                                                                  | Commit  |
|------------------------------------------------|-----------|---------------------------------------------------------------------------------------------------------|---------|
| Model tests                                    | met       | 113 of 113, among them test_health (15) and test_faults (8)                                              | 6ea7140 |
| Acceptance runs on the release 2.1 model       | met       | the six runs as in release 2.0 (runs/health-acceptance)                                                 | bf62bc8 |
| Health model on the acceptance positions       | met       | healthy arrays never flagged or failed, eleven board faults caught on 200 of 200 positions; one healthy microphone 0.16 dB inside the −3 dB limit (known issue 23) | bf62bc8 |
| Health monitor unit test                       | met       | tb_health_monitor against its own reference, 38 required cases, 26 planted faults caught                | 605bbcb |
| SDRAM self-test against planted board faults   | met       | 22 of 22 harness cases with the lines named, whole array 68,722,932 cycles (0.687 s) against 68,727,889 (runs/sdram-selftest) | 69dfd85 |
| Top-level short cases against the model        | met       | 34 cases and 4 drift seeds, 13 of them new: six health, four self-test, two test-frame cases and tb_imaging_off | 6fd2eb4 |
| SDRAM fault cases at the top level             | met       | six more faults in make tb-sdram-faults, all named                                                       | 69dfd85 |
| Review findings R17 to R20                     | met       | R17 to R20 covered: every bank-line fault without the precharge sends an ACTIVE to an open bank, and tb_selftest_reset writes its second commands right after the first STATUS read and fails on a copy without the memory-ready gate (known issue 26) | 77f4eae |
| Imaging disabled and enabled again             | met       | tb_imaging_off with no map dropped; the frozen images drop one or two (runs/imaging-off)                | 9cf4159 |
| Planted faults caught                          | met       | 12 of 12, among them a health count from the partner microphone, the stuck limit off by one and the SDRAM test's expected word from the next address | 09b20ea |
| Full-size map in simulation                    | met       | tb-full equal to the model in make full (runs/full-2.1)                                                 | 392c364 |
| Whole capture window in simulation             | met       | 258,048 records, 258,045 offloaded and 66 maps equal to the model, capture offload 59.523 MB/s against 59.52 | 392c364 |
| Gate-level smoke test and its planted fault    | met       | tb_gate on the netlist of the kept units equal to the model, the planted LUT caught with 2 mismatches in make full | 392c364 |
| Every unit out of context, a third above       | met       | every unit met, the whole beamformer at 167.6 MHz against 166.7, health_monitor 106.7 and sdram_ctrl 149.0 against 66.7 and 133.3 | 69dfd85 |
| Clock crossings of the netlist classified      | met       | 954 of 954 inputs and 68 of 68 dual-clock EBRs, none unsafe; routed bounds met on every seed          | 392c364 |
| Pins, I/O standards, PLL settings as shipping  | met       | make release-pins against release 1.0.1: pins, I/O standards, PLL settings and 24 top ports equal      | 636a356 |
| RTL line coverage of the short cases           | met       | 95.9% (3,211 of 3,347 lines); health_monitor 100%, level_monitor 100%, pdm_health 99.5%, sdram_test 91.0% | b05d2b8 |
| Synthesized resources                          | met       | 21,140 LUT4, 8,817 CCU2C, 47,202 FF, 726 DPR16X4, 138 DP16KD, 127 MULT18X18D of 156 (runs/seeds-392c364) | 392c364 |
| Whole device, every clock and hold             | met       | seeds 4, 1, 2 and 3 meet every clock and hold in their third pass, clk_bf 133.46, 135.23, 133.78 and 129.77 MHz (margins 6.8, 8.2, 7.0 and 3.8%), crossing, I/O and buffer checks passed (runs/seeds-392c364) | 392c364 |
| Upgraded flash with 2.1 primary                | met       | 2.1 primary with 897,867 bytes (28.5%) of its region free, shipping golden, check and five boot decodes pass, every planted faulty install reported (runs/flash-2.1) | 392c364 |
| make full from a clean checkout                | met       | passed in 173 min 35 s: acceptance, health acceptance, tb-full, tb-capture-full, gate, gate-fault, seed 4 closed, golden rebuild and both flash images byte-equal to runs/flash-2.1 (runs/full-2.1) | 392c364 |
| CI from a clean checkout, empty HOME           | met       | passed in 15 min 43 s beside make full, with make names; 14 min 53 s at f5bccd0                           | b1e1345 |

### Between releases 2.0 and 2.1

The tree adds a crossing check of the synthesized netlist and a routed
bound for every classified crossing, a second reading of CCU2C and DP16KD,
checks that no block RAM read in a port collision is used, the apply
taken by the PDM period in which it lands, committed checks of review
findings R15 and R16, the cause of the legaliser stall with a floorplan
check and a time limit on every pass, and three changes for clk_bf: a
broadcast register per tier of four lanes, the snapshot and setup
decisions from registered next-state terms, and a copy of the geometry
stream per tier, all of them carried into release 2.1. At commit 2266b08,
before release 2.1, seeds 4, 2 and 3 met every clock and hold and seed 1
missed clk_bf by 0.3% (known issues 2 and 3). Its bitstream was never put
into a flash image.

| Item                                           | State     | Figure                                                                                                  | Commit  |
|------------------------------------------------|-----------|---------------------------------------------------------------------------------------------------------|---------|
| Clock crossings of the netlist classified      | met       | 765 of 765 inputs and 68 of 68 dual-clock EBRs, none unsafe; five planted crossings each fail by name (runs/crossings) | aa675c8 |
| Routed bound of every classified crossing      | met       | 717 of 717 listed inputs found on seeds 1 to 4 of release 2.0, worst handshake path 3.39 ns against 16 ns (runs/crossings) | b3911b7 |
| Primitive models read twice                    | partly    | CCU2C equal to the Yosys model on 294,912 samples; DP16KD equal under the Yosys mapping of five memories; DP16KD output registers, MULT18X18D and ODDRX1F not read twice (known issue 13) | 7fb2f6f |
| Block RAM port collisions                      | met       | no collision read used in the geometry, weight, scheduler and line RAMs; four planted copies stop their checks (runs/ebr-collisions) | 2e2160d |
| R15 and R16 committed checks                   | met       | weight i on the copy bus in cycle L + 3 + i and the commit cycle pinned, each failing on its planted copy (runs/apply-timing) | e179081 |
| Apply at every clk_fe cycle of its PDM period  | met       | tb_apply_sweep and tb_apply_sweep_late, 38 maps equal to the model; 9 and 8 mismatches on the earlier scheduler (runs/apply-timing) | 1b60e31 |
| Legaliser stall                                | met       | cause found (a LUT and its flip-flop constrained to regions apart), floorplan check and pass limits seen to fail on planted cases (runs/legaliser) | 9cc3686 |
| Beamformer out of context, a third above       | missed    | control change alone 167.4, 168.0 and 169.2 MHz on seeds 1 to 3 (runs/ooc-beamformer-control); with the geometry tier 166.3 on seed 2 and 165.1 on seed 3 against 166.7 (runs/pnr-geometry-tier) | 0d5e4ca, 2266b08 |
| Whole device, every clock and hold, four seeds | missed    | seeds 4, 2 and 3 meet every clock, hold, crossing, I/O and buffer check; seed 1 meets hold and misses clk_bf at 124.67 MHz (runs/pnr-geometry-tier) | 2266b08 |
| Whole device, clk_bf at 131.3 MHz on two seeds | met       | seed 4 137.23 MHz (9.8%), seed 2 143.62 MHz (14.9%), seed 3 127.06 MHz (1.6%) (runs/pnr-geometry-tier) | 2266b08 |
| Planted faults caught                          | met       | 9 of 9 in the CI run, fault 9 the setup start term taken from the present state, caught by unit-bf      | 0112b8a |
| CI from a clean checkout, empty HOME           | met       | passed in 12 min 43 s with no other run on the machine; 18 min 6 s at 0112b8a beside four place-and-route seeds | 0e9389d |

### Release 2.0, the upgrade image

Focusing and calibration are built at full size in all twelve generators
and on the ring writes of all four front-end units, bit-exact with the
model, and the acceptance runs meet their bar. The image of commit 800b30d
meets every clock and hold on seeds 4, 1, 2 and 3 with the floorplan and
flow of the shipping image, and its seed 4 bitstream is the primary image
of the upgraded flash (runs/release-2.0). Out of context the whole
beamformer misses its clk_bf target by 0.8% (known issue 3). make full
passed from a clean checkout of commit 9410c3c, whose RTL is that of
800b30d (runs/full-2.0).

| Item                                           | State     | Figure                                                                                                  | Commit  |
|------------------------------------------------|-----------|---------------------------------------------------------------------------------------------------------|---------|
| Model tests                                    | met       | 90 of 90 pass                                                                                           | 8a4c885 |
| Acceptance (a), far field, focus off           | met       | 200 of 200 on both images, result files equal                                                           | 61911ad |
| Acceptance (b), 0.350 m and 1.000 m, focused   | met       | 200 of 200 focused, 190 of 200 with focus off (runs/acceptance-upgrade)                                 | 61911ad |
| Acceptance (c), mismatched array, calibrated   | met       | 200 of 200 (193 on the true pixel), 200 of 200 uncalibrated (158 on the true pixel)                     | 61911ad |
| Top-level short cases against the model        | met       | 19 of 19 and 4 drift seeds pass, in the clean-checkout CI run                                           | d43a0a5 |
| Review cases at the schedule bound, in a front-end reset, CALIBRATION at a commit | met | make tb-review: 3 of 3 equal to the model (runs/review-cases)                    | 800b30d |
| Calibration procedure end to end               | met       | capture read from the RTL at the video port gives the model's 256 weights; tb_cal_image equal to model  | 800b30d |
| Full-size map in simulation                    | met       | equal to the model                                                                                      | 800b30d |
| Whole capture window in simulation             | met       | 258,048 records, 258,045 offloaded and 66 maps equal to the model, every rate within 1% of its budget  | 800b30d |
| Gate-level smoke test and its planted fault    | met       | synthesized netlist equal to the model on tb_gate; one changed LUT gives 2 map mismatches               | 800b30d |
| RTL line coverage of the short cases           | met       | 95.6% (2,477 of 2,590 lines), 90% needed                                                                | 800b30d |
| Planted faults caught                          | met       | 8 of 8, among them the focus term's sign, weights one microphone off and the band tables swapped; caught again in the CI run of 378a3b3, the two drawn RTL faults by tb_basic alone | 9645c7b, 378a3b3 |
| Generator growth, LUT sites                    | met       | +6.8% even lanes, +4.5% odd lanes, 10% allowed (runs/growth-upgrade)                                    | c6c2952 |
| Heterodyne unit growth, LUT sites              | met       | +3.0%, RTL unchanged; weights in one shared calibration unit (150 LUT sites, 2 MULT18X18D, 1 EBR)      | c6c2952 |
| Synthesized resources                          | met       | 18,206 LUT4, 8,473 CCU2C, 43,374 FF, 133 DP16KD, 126 MULT18X18D of 156                                  | 800b30d |
| Nearest focus, delay error at 50 kHz           | met       | 0.054 of a period at 0.350 m, 1/16 allowed (model test focus_error_table)                               | 6c93817 |
| Video port under a map drained at full rate    | met       | 0 waits inside a frame with the frame reader ahead of the map writer (691 before)                       | 8cf25f0 |
| Pins, I/O standards, PLL settings as shipping  | met       | make release-pins against release 1.0.1: 197 constraints, 48 PLL settings, 24 top ports equal            | 6c93817 |
| Every unit out of context, a third above       | missed    | every unit met but the whole beamformer, clk_bf 165.3 MHz against 166.7 on seed 2; a fourth attempt, not adopted, reached 166.4 (runs/ooc) | 800b30d |
| Clock crossings of the netlist classified      | met       | 765 of 765 inputs and 68 of 68 dual-clock EBRs classified, none unsafe (runs/crossings)                | aa675c8 |
| Whole device, every clock, hold, crossings, I/O, buffers | met | seeds 4, 1, 2, 3 all met; clk_bf 129.12, 129.40, 127.08, 128.06 MHz (runs/release-2.0)     | 800b30d |
| Hold spares and buffers, seed 4                | met       | 72 spares, 8 buffers, worst slack 0.016 ns                                                              | 800b30d |
| Seed 4 rebuilt from a clean checkout           | met       | netlist, every pass and the bitstream (sha256 4b006b32…b7be) byte-equal, on the release machine and on a second machine of the same kind (runs/full-2.0) | d43a0a5, 0340234 |
| Upgraded flash with the closed upgrade image   | met       | make flash-release: upgrade image primary, 909,457 bytes (28.9%) of the primary region free, boot decodes pass | 800b30d |
| make full from a clean checkout                | met       | passed in 167 min, seed 4 bitstream, golden rebuild and both flash images byte-equal to the records; on a second machine passed in 104 min 54 s with every checksum equal (runs/full-2.0) | 9410c3c, 0340234 |
| CI from a clean checkout, empty HOME           | met       | landing run passed in 12 min 14 s with no other run on the machine; 17 min 9 s beside make full (load 15 to 19) | 0340234, 407d64a |

### Release 1.0.1, the shipping image

Release 1.0.1 is the RTL and netlist of release 1.0 placed and routed with
the reproducible flow and the hold check with the common clock path
removed, at commit 33b1cde. Its seed 4 bitstream is the frozen golden
image, whose checksum flow/golden.txt and the Configuration Flash document
state.

| Item                                      | State     | Figure                                                                                                  | Commit  |
|-------------------------------------------|-----------|---------------------------------------------------------------------------------------------------------|---------|
| Netlist equal to release 1.0              | met       | sha256 d1808b39…c7f8f4, so function, model runs and simulations of a71e957 stand                        | 33b1cde |
| Every clock, hold, crossings, I/O, buffers | met      | seeds 4, 1, 2, 3 all met; clk_bf 126.20, 140.45, 132.19, 133.67 MHz (runs/release-1.0.1)                | 33b1cde |
| Hold spares and buffers, seed 4           | met       | 66 spares, 2 buffers, worst slack 0.016 ns                                                              | 33b1cde |
| Seed 4 repeated                           | met       | byte-equal configuration on one machine with and beside other jobs (runs/pnr-determinism)               | 4fad685 |
| Frozen image rebuilt from a clean checkout | met       | fresh clone at 33b1cde, its own make synth pnr: sha256 10417f1b…2e77 as recorded (runs/golden-1.0.1)     | 33b1cde |
| Frozen image rebuilt within make full     | met       | clean clone of d43a0a5: golden-rebuild of 33b1cde gives sha256 10417f1b…2e77 again (runs/full-2.0)      | d43a0a5 |
| Clock crossings of the netlist classified | met       | 749 of 749 inputs and 68 of 68 dual-clock EBRs classified, none unsafe (runs/crossings)                | aa675c8 |
| Factory flash from the frozen image       | met       | make flash-release: primary and golden BOOTADDR 0, 29.1% of the primary region free, boot decodes pass  | 800b30d |

### Release 1.0

The figures of release 1.0 (commit a71e957) are kept in runs/pnr-seeds-a71e957
and runs/full-a71e957: 200 of 200 acceptance positions, tb-full and
tb-capture-full equal to the model, every clock and hold met on seeds 4, 2
and 3 with the whole 0.42 ns skew on every register pair, 6,000 spares and
4,598 hold buffers on seed 4, and seed 1 unrouted. make full passed once
from a clean checkout; on a second machine seed 4 differed and missed hold
after pass 7 (runs/pnr-determinism).

## Known issues

1. Hold is checked with the common part of the launch and capture clock
   paths removed (Design Specification, Section 15.2). The 0.42 ns device
   skew and its share by tree level (the levels that a pair does not
   share, over seven, rounded up to 10 ps) are assumed, and neither is
   confirmed against a data sheet on this machine. Under that rule the
   first pass misses on 0 to 3 inputs per seed of the shipping image and
   on 1 to 10 of the upgrade image, and a second placement with 66 to 80
   spares and one change pass close them (runs/release-1.0.1,
   runs/release-2.0).
2. clk_bf keeps 1.0% of margin on seed 4 of release 1.0.1 (126.20 MHz)
   and 1.7% to 3.5% on the four seeds of release 2.0 (129.12 MHz on seed
   4), within the several percent by which it moves from pass to pass,
   because the pass that adds the spares places the whole netlist again.
   Of three attempts to reach 131.3 MHz (5%) on two seeds, the third met
   it and left seed 1 short of the clock. The registered map store of
   commit 0164a44 met on seeds 2 and 3 at 130.75 and 125.02 MHz
   (runs/pnr-store-0164a44). Commit f5be149 registered both
   outcomes of the map FIFO's ready and added the tier broadcast, and met
   every check on seed 2 only, at 125.75 MHz, with the new store logic and
   the FIFO's ready as its limits (runs/pnr-store-tier-f5be149). Commit
   2266b08, the RTL of this tree, returned the store to release 2.0 and
   added a geometry copy per tier, and met 131.3 MHz on seeds 4 and 2
   (137.23 and 143.62 MHz) and every check on seed 3 (127.06 MHz), while
   seed 1 met hold and missed clk_bf at 124.67 MHz, limited by a map store
   header strobe with 7.45 ns of routing (runs/pnr-geometry-tier). The
   change pass routes the whole design again, and clk_bf moved by up to
   14 MHz between passes 2 and 3. In pass 1 the limits were the
   beamformer's control (the snapshot and setup decision, the geometry
   setup counters and the descriptor capture strobe), which the floorplan
   places freely.
3. Out of context the whole beamformer of release 2.1 meets its clk_bf
   target of 166.7 MHz at 167.6 MHz on seed 2 (make ooc at commit
   69dfd85), 0.5% above it. The RTL of commit 2266b08 reached 166.3 MHz on
   seed 2 and 165.1 MHz on seed 3, limited inside a lane's delay generator,
   and release 2.0 165.3 MHz (runs/ooc, runs/pnr-geometry-tier). Seeds 1
   and 3 were not run out of context on the release 2.1 RTL.
4. make full of commit 4afe9ff on a second machine of the same kind gave a
   different first pass of seed 4, and make pnr failed with hold missed
   after pass 7. On this machine the first pass and the whole flow are
   byte for byte the same with any thread count, processor count or load
   tried (runs/pnr-determinism), and make full of commit 0340234 on a
   second machine gave the netlist, seed 4 bitstream and flash images of
   the release machine (runs/full-2.0), so the cause of the earlier
   difference is not found. That run recorded neither the netlist
   checksum nor the tool binary, which flow/pnr.sh now writes to
   record.txt.
5. The netlist of commit c6c2952 held the static placer's strict
   legalisation on every seed. Seven LUTs of front-end unit 0 carry a
   capture FIFO net name, so they were constrained to the memory region
   while the flip-flops they feed, packed with them into one logic cell,
   were constrained to fe0, and the legaliser has no exit for a cell with
   no legal site. flow/floorplan.py now leaves such a LUT free, and fails
   before placement on a split pair or on a region whose flip-flops need
   more than 75% of its tiles by control set (a narrowed lane legalised at
   77% and not at 82%, one seed). c6c2952 then legalises within seconds
   on seeds 2 and 4, and pass 1 of 800b30d is byte-equal (runs/legaliser).
   The pass 2 stall of 0164a44 on seed 1 has a second cause that the check
   does not foresee: five single-flip-flop control sets in lane 10, which
   is at 64%. Leaving such sets free legalised that pass in 5 s, and was
   not adopted because it changes the constraints of every netlist. Every
   pass of flow/pnr.sh now stops after 3,600 s (PASS_TIMEOUT, ECO_TIMEOUT)
   and fails the run with its stage, so a stall fails the run instead of
   holding it.
6. make full was run once on a second machine, from commit 0340234, and
   its repeatability there is not shown (runs/full-2.0).
7. The shipping image keeps two faults that the upgrade image fixes. A
   map record drained at the map store's full rate while a capture frame
   is read out makes the video port wait inside the frame (review finding
   S7), and its model decides a late snapshot from a fixed 48-cycle
   allowance of the beamformer's schedule, so a case within a few cycles
   of the late limit is not bit-exact. The upgrade image limits the
   snapshot count at the apply instead (Design Specification,
   Section 16.4), so model and RTL never see a late snapshot.
8. The review cases tb_schedule_bound, tb_reset_fe_load and
   tb_calibration_commit run in make tb-review, outside CI, at 98 to 141 s
   each (runs/apply-timing). A write probe checks in every run that
   tb_calibration_commit lands its CALIBRATION write two cycles before
   the commit, and tb_calibration_take checks weight i on the copy bus in
   cycle L + 3 + i and pins the commit cycle.
9. An apply command or shadow write is taken by the PDM period in which
   it lands (Design Specification, Section 4.4), as the model places it,
   and tb_apply_sweep and tb_apply_sweep_late check every clk_fe cycle of
   PDM period 192·m_k + 11. A geometry word that lands from the first
   cycle of that period up to its own copy cycle still joins the set of
   map k, where the model leaves it out, so no case writes geometry
   there. The test harness now ends a frame of register writes one PDM
   period later than before, and tb-full, tb-capture-full,
   tb-cal-procedure and gate-fault were not run again with it.
10. The calibration unit takes channel, band and index from front-end unit
    0 and relies on the four units running in lockstep, its written pulse
    is a fixed 22-cycle delay of the front end's, and only the schedule
    keeps the weight copy out of the read window.
11. The assumed microphone mismatch (−1.6 to +1.6 dB and −30° to +36° at
    the band centres) moves no peak by more than one pixel, so the 95% bar of acceptance run (c) shows no
    gain from calibration; the count of peaks on the true pixel (193
    against 158) does. The acceptance loads the tables directly, and only
    tb_cal_image loads them over SPI. Clock skew between microphones and
    reflections are not modelled.
12. The heterodyne count moves by up to 3% between synthesis runs with its
    RTL unchanged, because the whole image is mapped at once. The RTL tests
    of the focus term reach 15,781 of its largest value of 15,783, which
    only the model test reaches.
13. The gate-level smoke test simulates the netlist that `make synth`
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
14. All SDRAM, pad, board and PLL phase figures of the interface budgets
    are assumed; the routed figures come from seed 4 of release 1.0.
    clk_host comes from a second EHXPLLL whose reference reaches it through
    5.6 ns of general routing (review finding S5). The top-level testbench
    samples MISO without the routed delay of the MISO flop and its routing,
    which the skewed unit runs cover with a 36 ns pad.
15. The 1.8 V PDM clock outputs keep the device default drive strength,
    because the flow ignores DRIVE on 1.8 V pins.
16. tb_reset_mem holds the memory reset for 154 µs, above the 70 µs refresh
    allowance, so only tb_reset_pin covers a short memory reset in CI.
17. nextpnr-ecp5's own hold analysis cannot flag a violation on this
    design (Design Specification, Section 15.3), so only
    scripts/check_hold.py decides hold. It finds 2,185 register inputs on
    seed 4 of release 1.0 and 2,451 on the upgrade netlist with no launch
    in their own clock domain, a count that also takes inputs driven only
    by constants. make crossings classifies every input of the synthesized
    netlist with a launch from another domain (765 in the upgrade, 749 in
    the shipping image), and the two counts were not reconciled input by
    input (runs/crossings).
18. The hold change passes list the links at risk of a shorter route by
    the shortest route of the same kind in the same run, an estimate. Each
    pass has a wall-clock limit of 3,600 s (PASS_TIMEOUT for passes 1 and
    2, ECO_TIMEOUT for the change passes), so a slow or busy machine can
    stop a pass that would have finished.
19. CI of commit b9f3d26 took 29 min 55 s in its landing run, 22 min of it
    in the planted faults, because the two drawn RTL faults each ran all
    nineteen short cases in series. They are now judged by tb_basic, which
    fails on both. The landing run of commit 0340234 passed in 12 min
    14 s with no other run on the machine, and a clean checkout of commit
    407d64a passed in 17 min 9 s beside make full (load average 15 to 19).
20. The block RAM model of the gate-level test returns the old word when
    one port reads a word that the other port writes at the same edge, and
    the device leaves that read undefined. No such read is used in the
    design (Design Specification, Sections 3.6, 4.4, 8 and 16.3), and the
    RTL stops the simulation if one is (runs/ebr-collisions). The
    beamformer memories were checked only by simulation, which showed no
    collision in them, and were not traced cycle by cycle.
21. The Interface Specification, Section 4.4, says that a command to a
    clock domain in reset is dropped, but a capture frame request made
    during a memory reset waits in its crossing and is refused after the
    reset. This was found by reading the RTL and is not tested.
22. The routed crossing check adds arc and LUT delays without the
    clock-to-output and setup times, and gives no bound to synchronizer
    first stages, reset stages and quasi-static settings, whose routed
    paths it only reports (up to 4.85, 10.74 and 9.48 ns on release 2.0).
    A Gray code is recognised by the name of its source register, and the
    flag and request searches of the netlist check stop three registers
    back, so a deeper handshake fails the check (runs/crossings).
23. The health acceptance run passes with one healthy microphone of the
    mismatched array 0.16 dB inside the −3 dB limit (position 29, a
    −60 dBFS tone in the 48.48 kHz band), where the Design Specification,
    Section 17.6 had expected at least 1.4 dB of room, so another noise
    seed may fail it. The floors that the model measures lie above the
    section's earlier estimates at the higher band centres (3,731 against
    2,339 at 48.5 kHz), and the section now carries the measured ones.
    Only the period of map 0 is judged per position, and mismatch and range
    are not combined in one run (runs/health-acceptance).
24. The shipping image and release 2.0 acknowledge a descriptor that is
    not made (imaging disabled) twice, so the acknowledge oscillates, the
    scheduler skips map starts and a stale map is set up and dropped after
    the enable (MAP_DROPPED 2 on release 2.0 in tb_imaging_off). Release
    2.1 takes such a descriptor once (runs/imaging-off). The frozen images
    keep the fault.
25. `make -C tb/unit/mem faults` had failed since commit 8c78dc2, because
    two planted FIFO faults no longer found their lines. They now follow
    the rewritten lines and all seven faults are caught, but the target
    is not in CI.
26. The top-level clearing of a test command still waiting for its
    crossing when STATUS bit 3 falls is reached by no test. The register
    file already drops every command the host can write during a memory
    reset, so tb_selftest_reset passes without it. The first clk_fe cycle
    after STATUS bit 3 rises cannot be written from the SPI port, so the
    case writes in the frame right after the first STATUS read, 34.2 µs
    after the release (ACAM Design Review, R20).
27. The C++ model does not model the SDRAM self-test or the test frame.
    The results are checked against expectations derived from the Design
    Specification, Section 17.8, by the unit harness's reference and by
    the top-level harness, and test frames against the receiver's own
    generator. A microphone may need a start-up time after the PDM clocks
    restart at a front-end reset, which the specification does not cover.
28. The health monitor keeps its own copy of the front end's PDM phase
    counter and takes the band words in the fixed order of today's
    front-end units, so it relies on both being cleared by one reset and
    on the four units running in lockstep. Its unit testbench drives only
    that order, with period lengths of 16 to 31 and 4,095 samples, and does
    not put a front-end reset in the cycle after a publication. A read in
    the cycle of a publication returns the old set.
29. The new units exceed the estimate of the Design Specification,
    Section 17.12: the health monitor takes 1,796 LUT4, 248 CCU2C, 2,250
    flip-flops and 5 block RAMs against about 900 LUT and 4 block RAMs,
    because pdm_health keeps a second copy of its sets for the one-cycle
    host read.
30. The floor plan finds a unit's cells by the names that Yosys gives them
    when it flattens the design. Only the health monitor and the register
    file are kept whole until after mapping, so in the other units a few
    cells still carry a neighbour's name: in the netlist of commit 392c364,
    82 capture source flip-flops are named after front-end nets and placed
    in the front-end regions, 16 scheduler flip-flops likewise, and 8
    beamformer flip-flops are named after scheduler nets. make names checks
    the names of the two kept units only (it fails with 618 stray cells on
    the flattened netlist of commit 09b20ea), and the floorplan check
    counts only the LUT and flip-flop pairs that fall in regions apart.
