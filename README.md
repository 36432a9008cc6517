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
geometry included, by the PDM period in which it lands, drops and refuses
a capture frame request made during a memory reset, judges microphone
health over three sets with the calibration weights, and checks the
lockstep and Gray-code rules in every simulation (Section 18). VERSION
reads 0x00010000 in the shipping image, 0x00020000 in releases 2.0 and
2.1 and 0x00020200 in release 2.2, and FEATURES (0x0009) reads 3 from
release 2.1 on.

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
| make tb-short                 | model check of the cases, 36 short cases against the model, drift seeds of tb_drift/seeds.txt  | yes   |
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
| make pnr, seeds               | whole-device place and route with hold change passes, one seed (4) or four; fails if any fails | no    |
| make hold-reconcile           | routed inputs without a launch of their own domain matched to the crossing list                | no    |
| make io-check                 | port registers and routed pad delays of the committed seed                                     | no    |
| make golden-rebuild           | the shipping image rebuilt from the commit in flow/golden.txt, checksum compared               | no    |
| make flash-release            | factory and upgraded flash from the rebuilt shipping image and the seed 4 upgrade image        | no    |
| make full                     | acceptance, health-acceptance, tb-full, tb-capture-full, gate, pnr of the upgrade, golden-rebuild, flash-release | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

The figures below come from the commit named in each row; the records
under runs/ give the commands and report lines.

### Release 2.2

Release 2.2 is being built from this tree. Its figures are added here as
its runs end.

Earlier releases and their figures are in doc/release_history.md.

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
