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
Specification, Section 16). VERSION reads 0x00010000 in the shipping image
and 0x00020000 in the upgrade image.

Test command: `make -j8 ci JOBS=4`

## Documents

| Document              | Content                                                                    |
|-----------------------|----------------------------------------------------------------------------|
| doc/spec.rst          | arithmetic, formats, schedules, registers, resets, budgets, hold, upgrade  |
| doc/interface.rst     | pins, SPI, registers, video frames, IRQ, request ordering, calibration     |
| doc/design_review.rst | review findings R1 to R16 and S1 to S7 with their tests                    |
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
| make unit                     | unit testbenches of the host, front end, calibration unit, memory, beamformer                  | yes   |
| make model-test               | model unit tests and design-review tests                                                       | yes   |
| make tb-short                 | model check of the cases, 19 short cases against the model, drift seeds of tb_drift/seeds.txt  | yes   |
| make crossings                | every clock crossing of the synthesized netlist placed in a class, an unclassified one fails   | yes   |
| make crossings-cases          | crossing check on a safe case and planted crossings that must fail                             | yes   |
| make prims-check              | project primitive models against a reference and Yosys's I/O models                            | yes   |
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
| make tb-full                  | full-size map (80 × 60, both bands, 64 snapshots)                                              | no    |
| make tb-capture-full          | the whole 1.98 s capture window with imaging running                                           | no    |
| make gate, gate-fault         | synthesized netlist through a short case, and with a planted fault                             | no    |
| make ooc                      | every unit alone out of context                                                                | no    |
| make pnr, seeds               | whole-device place and route with hold change passes, one seed (4) or four; fails if any fails | no    |
| make io-check                 | port registers and routed pad delays of the committed seed                                     | no    |
| make golden-rebuild           | the shipping image rebuilt from the commit in flow/golden.txt, checksum compared               | no    |
| make flash-release            | factory and upgraded flash from the rebuilt shipping image and the seed 4 upgrade image        | no    |
| make full                     | acceptance, tb-full, tb-capture-full, gate, pnr of the upgrade, golden-rebuild, flash-release  | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

The figures below come from the commit named in each row; the records
under runs/ give the commands and report lines.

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
   4). The pass that adds the spares places the whole netlist again, so
   the clocks move by several percent from pass to pass (release 2.0 seed
   4: clk_bf 135.24, 128.75 and 129.12 MHz in passes 1 to 3), and the
   margin is within that spread. The seed 4 limit of release 2.0 runs from
   a map store drain register through the map FIFO's full flag into a
   header queue word, with 6.99 ns of routing, and those of seeds 1 and 2
   are the grid broadcast register into a lane's own copy, one net of
   7.3 to 7.5 ns across the die.
3. Out of context the whole beamformer misses its clk_bf target of
   166.7 MHz at 165.3 MHz (commit 800b30d, seed 2), and at 162.5 to
   165.8 MHz on seeds 1 to 3 of commit 0e161af. Every miss lies in the map
   store's drain, on a different path per seed, with about 1.3 ns of logic
   and 4.7 to 5.5 ns of routing across the store (runs/ooc). Three
   floorplans of the beamformer alone were tried. A fourth attempt,
   commit 0164a44, registered the store's bank requests, drain fetch,
   header strobes and last-pixel flags from next-state values, cycle for
   cycle as before: out of context its seed 3 reached 166.4 MHz, limited
   by the beamformer's snapshot and setup decision, and seeds 1 and 2 did
   not end within the unit's 1,800 s. In the whole device the registered
   fetch put the map FIFO's ready in front of five LUTs, seed 4 missed
   clk_bf at 124.08 MHz in pass 2 and did not route in pass 3, and seed 1
   stalled in legalisation (runs/pnr-store-0164a44), so the store went
   back to the RTL of 800b30d. Every other unit meets its target.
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
5. With the floorplan of the shipping image the netlist of commit c6c2952
   held the static placer in its strict legalisation for over 40 minutes
   on every seed, and once more on seed 4 when rebuilt to the same
   checksum, while the netlists of commits 0e161af and 800b30d legalised
   within minutes on all four seeds. The netlist of commit 0164a44 met it
   on seed 1 in pass 2, for over 80 minutes, after its first pass had
   legalised at once. The cause is not found, so a later netlist can meet
   it again (runs/pnr-upgrade, runs/pnr-store-0164a44).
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
8. R15 has no check that weight i is on the copy bus in cycle L + 3 + i,
   and the design review gives 2 collisions for a copy from cycle 327 where
   tb_calibration_unit counts 1 (and 2 from cycle 326). tb_calibration_commit
   places its CALIBRATION write two cycles before the commit with a
   harness shift of −5 cycles that was measured once on a copy of the RTL
   which printed the commit cycle, and is not a committed check. The three
   review cases run in make tb-review, outside CI, at 107 to 192 s each.
9. An apply that arrives within PDM period 192·m_k + 11 takes effect at
    map k or k + 1 depending on its clk_fe cycle, and the model places it at
    k + 1 (Design Specification, Section 4.4), so the top-level cases keep
    their apply commands out of that period. Writes between an apply
    command and its map start are never tested.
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
    writes, without the spares and the hold buffers of the routed image;
    the buffers are checked in the routed configuration only, as identity
    LUTs with their input routed. It uses the project's own models of
    DP16KD, MULT18X18D, CCU2C and ODDRX1F, because the installed Yosys has
    none, so a misreading shared by a model and the RTL is not caught;
    prims-check is a second reading of the same block descriptions and does
    not yet cover CCU2C.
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
    change pass has a wall-clock limit of 3,600 s (ECO_TIMEOUT), so a slow
    or busy machine can stop a pass that would have finished.
19. CI of commit b9f3d26 took 29 min 55 s in its landing run, 22 min of it
    in the planted faults, because the two drawn RTL faults each ran all
    nineteen short cases in series. They are now judged by tb_basic, which
    fails on both. The landing run of commit 0340234 passed in 12 min
    14 s with no other run on the machine, and a clean checkout of commit
    407d64a passed in 17 min 9 s beside make full (load average 15 to 19).
