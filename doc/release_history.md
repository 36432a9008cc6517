# ACAM Image Release History

The releases of the image before the current one, with the figures of each
and the commit that gave them. The records under runs/ give the commands
and report lines. Known issues named here by number are those of the
README of the release's own commit.

## Release 2.1, health monitor and self-test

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

## Between releases 2.0 and 2.1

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

## Release 2.0, the upgrade image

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

## Release 1.0.1, the shipping image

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

## Release 1.0

The figures of release 1.0 (commit a71e957) are kept in runs/pnr-seeds-a71e957
and runs/full-a71e957: 200 of 200 acceptance positions, tb-full and
tb-capture-full equal to the model, every clock and hold met on seeds 4, 2
and 3 with the whole 0.42 ns skew on every register pair, 6,000 spares and
4,598 hold buffers on seed 4, and seed 1 unrouted. make full passed once
from a clean checkout; on a second machine seed 4 differed and missed hold
after pass 7 (runs/pnr-determinism).
