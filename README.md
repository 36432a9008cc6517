# ACAM ultrasonic leak camera FPGA image

The production image of a 64-microphone ultrasonic leak-detection camera on an
LFE5U-85F (speed grade 8, CABGA381). It turns 64 PDM microphones into two
80 × 60 band-power maps 25 times a second, keeps a 1.98 s pre-trigger capture
of all 64 decimated channels in SDRAM, and talks to the host through an 8-bit
video port and SPI registers. The RTL is SystemVerilog; model/ holds the
bit-exact C++17 model, the point-source stimulus generator and the acceptance
run.

Test command: `make -j8 ci JOBS=4`

## Documents

| Document              | Content                                                                |
|-----------------------|------------------------------------------------------------------------|
| doc/spec.rst          | arithmetic, formats, schedules, registers, resets, budgets, hold       |
| doc/interface.rst     | pins, SPI, registers, video frames, IRQ, request ordering              |
| doc/design_review.rst | review findings R1 to R9 and S1 to S6 with their tests                 |
| doc/pins.rst          | pin and bank plan, clock and reset plan, PDM skew budget               |
| doc/floorplan.rst     | regions of the floorplan and the reason for each                       |
| doc/sdram_budget.rst  | SDRAM interface timing and traffic budgets                             |
| doc/flash.rst         | multi-boot flash layout, boot rule, frozen shipping image, checks      |
| doc/acceptance.rst    | reference array, stimulus, 200-position acceptance                     |
| doc/testbench.rst     | top-level testbench, its cases and the gate-level test                 |

## Targets

| Target                   | What it runs                                                                              | In CI |
|--------------------------|-------------------------------------------------------------------------------------------|-------|
| make check               | pin plan against the Trellis database, generated filters, documents                       | yes   |
| make lint                | Verilator -Wall, Icarus and Yosys on the whole image                                      | yes   |
| make fourstate           | control outputs after reset in Icarus                                                     | yes   |
| make unit                | unit testbenches of the host, front end, memory, beamformer                               | yes   |
| make model-test          | model unit tests and design-review tests                                                  | yes   |
| make tb-short            | top-level testbench, 14 short cases and the drift seeds of tests/cases/tb_drift/seeds.txt | yes   |
| make prims-check         | project primitive models against a reference and Yosys's I/O models                       | yes   |
| make synth, pack         | synth_ecp5 of the whole image, nextpnr packing                                            | yes   |
| make flash, flash-faults | factory and upgraded flash, decoded with a refresh, faulty images                         | yes   |
| make golden-cases        | frozen-image rebuild on a stand-in release, and bad records that must fail                | yes   |
| make mutants             | planted faults from tests/cases/mutants.tsv                                               | yes   |
| make hold-cases          | hold check, both skew rules, and hold change pass on eleven small routed cases            | yes   |
| make io-cases            | I/O placement check on trimmed routed runs with known verdicts                            | yes   |
| make tb-sdram-sweep      | read return swept across the SDRAM budget                                                 | no    |
| make tb-drift-fresh      | drift case on new seeds, each printed                                                     | no    |
| make acceptance          | 200 source positions through the model                                                    | no    |
| make tb-full             | full-size map (80 × 60, both bands, 64 snapshots)                                         | no    |
| make tb-capture-full     | the whole 1.98 s capture window with imaging running                                      | no    |
| make gate, gate-fault    | synthesized netlist through a short case, and with a planted fault                        | no    |
| make ooc                 | every unit alone out of context                                                           | no    |
| make pnr, seeds          | whole-device place and route with hold change passes, one seed (4) or four                | no    |
| make io-check            | port registers and routed pad delays of the committed seed                                | no    |
| make golden-rebuild      | the shipping image rebuilt from the commit in flow/golden.txt, checksum compared          | no    |
| make flash-release       | factory and upgraded flash from the rebuilt shipping image and RELEASE_UPGRADE            | no    |
| make full                | acceptance, tb-full, tb-capture-full, gate, pnr, golden-rebuild and flash-release         | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

Release 1.0 of the shipping image. The image routed on the committed
seed 4 of commit a71e957 meets every clock, hold against the assumed
device clock skew and the I/O placement check, and seeds 2 and 3 do the
same; its factory flash is built from that image. The field upgrade is not
part of this release and is not built. The figures below come from the
commit named in each row; the records under runs/ give the commands and
report lines. The RTL and the model are those of commit f4e3a97; the later
commits change the flow, the checks and the documents. Release 1.0 closed
hold with the whole assumed clock skew on every register pair. The flow now
removes the common part of the launch and capture clock paths, and with it
all four seeds meet every clock and hold, seed 1 included
(runs/pnr-hold-cppr).

| Item                                      | State     | Figure                                                                                                         | Commit  |
|-------------------------------------------|-----------|----------------------------------------------------------------------------------------------------------------|---------|
| Model tests incl. R2, R7, R9, S3, S4      | met       | 59 of 59 pass                                                                                                  | f31d97c |
| Acceptance, peak within one pixel         | met       | 200 of 200 positions, 95% needed                                                                               | a71e957 |
| Top-level short cases against the model   | met       | 14 of 14 and 4 drift seeds pass                                                                                | f31d97c |
| Unit testbenches                          | met       | host, front end, memory, beamformer pass                                                                       | f31d97c |
| CI from a clean checkout, empty HOME      | met       | passes in 14 min 34 s (14 min 0 s at f31d97c)                                                                  | db67dc1 |
| Full-size map in simulation               | met       | equal to the model, period 39.9974 ms                                                                          | a71e957 |
| Whole capture window in simulation        | met       | 258,048 records, every rate within 1% of budget                                                                | a71e957 |
| RTL line coverage of the short cases      | met       | 95.3% (2,240 of 2,351 lines), 90% needed                                                                       | 080daa8 |
| Gate-level smoke test on the netlist      | met       | tb_gate equal to the model; a planted LUT fault gives 2 map mismatches                                         | a71e957 |
| Control outputs known after reset         | met       | tb_fourstate, 850 samples                                                                                      | f31d97c |
| Planted faults caught                     | met       | 3 of 3                                                                                                         | f31d97c |
| I/O count                                 | met       | 98 of 205                                                                                                      | f94d03e |
| Units out of context, a third above clock | met       | every unit; whole beamformer 167.6 MHz on seed 2 (169.2 on seed 3, 154.2 missed on seed 1)                     | f4e3a97 |
| SDRAM read capture budget                 | met       | holds for a read return of 1.61 to 7.13 ns against 2.43 to 5.05 ns assumed; sweep passes inside, fails outside | ba5a839 |
| SPI MISO margin at 5 MHz                  | met       | 63.62 ns with the routed figures of seed 4 and assumed pad figures                                             | a71e957 |
| Port registers in their I/O cells         | met       | 90 of 90 on seeds 4, 2 and 3, routed figures of seed 4 in the interface budgets                                | a71e957 |
| Routed Gray-pointer skew bounds           | met       | worst 1.20 ns against 8.0 and 10.0 ns on seeds 4, 2 and 3                                                      | a71e957 |
| clk_fe 50 MHz, whole device               | met       | 62.46 MHz seed 4; 60.44 on seed 2, 69.89 on seed 3                                                             | a71e957 |
| clk_bf 125 MHz, whole device              | met       | 129.25 MHz seed 4; 135.70 on seed 2, 125.55 on seed 3                                                          | a71e957 |
| clk_mem 100 MHz, whole device             | met       | 123.53 MHz seed 4; 129.85 on seed 2, 117.98 on seed 3                                                          | a71e957 |
| clk_host 62.5 MHz, whole device           | met       | 131.54 MHz seed 4; 133.12 on seed 2, 138.95 on seed 3                                                          | a71e957 |
| Hold, 0.42 ns skew on every pair          | met       | worst slack 0.001 ns on seed 4, 0.004 ns on seeds 2 and 3, after 3, 4 and 5 hold change passes                 | a71e957 |
| Seed 1, 0.42 ns skew on every pair        | missed    | first hold change pass unrouted (router2 stopped after 3600 s)                                                 | a71e957 |
| Hold, common clock path removed           | met       | seeds 4, 1, 2, 3: 2, 1, 0, 7 buffers, 66, 67, 0, 67 spares, every clock met (runs/pnr-hold-cppr)               | 8905421 |
| Seed 1, common clock path removed         | met       | clk_bf 140.45 MHz, hold after pass 2 and one change pass with 1 buffer                                         | 8905421 |
| Multi-boot flash layout                   | met       | routed seed 4 image of a71e957 as primary and golden, both BOOTADDR 0, boot and refresh decoded                | 1c3a362 |
| Frozen shipping image rebuilt             | not run   | flow/golden.txt not yet set, golden-rebuild fails on it, mechanics pass on a stand-in release                  | 1c3a362 |
| make full from a clean checkout           | missed    | passed once in 99 min 15 s; at 4afe9ff on a second machine seed 4 differed and missed hold after pass 7        | a71e957 |
| Seed 4 place and route repeated           | met       | byte-equal configuration in 3 whole-flow and 9 first-pass runs on one machine, with or beside other jobs       | 4fad685 |
| Field upgrade (focusing, calibration)     | not built |                                                                                                                |         |

Resources after routing on seed 4 (runs/pnr-seeds-a71e957): 41,487 LUT4
sites of logic, carry and distributed RAM and 6,000 spare LUT4 sites
(4,598 of them hold buffers), 37,694 FF, 131 EBR and 98 MULT18X18D of
83,640, 83,640, 208 and 156. With the common clock path removed, seed 4
carries 66 spare LUT4 sites, 2 of them hold buffers (runs/pnr-hold-cppr).

## Known issues

1. Hold is checked with the common part of the launch and capture clock
   paths removed (Design Specification, Section 15.2). The 0.42 ns device
   skew and its share by tree level (the levels that a pair does not
   share, over seven, rounded up to 10 ps) are assumed, and neither is
   confirmed against a data sheet on this machine. Under that rule the
   first pass misses on 0 to 2 inputs per seed, every one a pair that
   crosses the centre of the tree, and a second placement with 66 or 67
   spares and one change pass close them. The shipping image of
   Release 1.0 was closed under the earlier rule, with the whole figure on
   every pair, 6,000 spares and 4,598 buffers.
2. Under the earlier rule the first change pass of seed 1 did not route:
   overuse stayed where lane 11, the register file and the map scheduler
   meet, and router2 was stopped after an hour (runs/pnr-seeds-a71e957).
   With the common clock path removed seed 1 meets every clock and hold
   with one buffer (runs/pnr-hold-cppr).
3. clk_bf keeps 1.0% of margin on seed 4 with the common clock path
   removed (126.20 MHz), on a path with 6.78 ns of routing from lane 11's
   rounding register into its rotation multiplier, against 3.4% under the
   earlier rule (129.25 MHz). The pass that adds the spares places the
   whole netlist again and every change pass routes it again, so the
   clocks move by several percent from pass to pass (seed 4: clk_bf
   125.20, 130.55 and 126.20 MHz in passes 1 to 3), and the margin is
   within that spread.
4. The field upgrade (focusing at a host-set distance and per-microphone
   gain and phase calibration) is not built, so its image, its per-unit
   growth against the 10% limit (R8) and its flash install are not shown.
   The upgraded flash image carries a stand-in.
5. The gate-level smoke test simulates the netlist that `make synth`
   writes, without the spares and the hold buffers of the routed image;
   the buffers are checked in the routed configuration only, as identity
   LUTs with their input routed. It uses the project's own models of
   DP16KD, MULT18X18D and ODDRX1F, because the installed Yosys has none, so
   a misreading shared by a model and the RTL is not caught; prims-check is
   a second reading of the same block descriptions. The gate case is two
   maps on an 8 × 6 grid with no capture frame, reset or drift, so it runs
   in make full and not in CI.
6. All SDRAM, pad, board and PLL phase figures of the interface budgets
   are assumed; the routed figures come from seed 4. clk_host comes from a
   second EHXPLLL whose reference reaches it through 5.6 ns of general
   routing, which changes the architecture's one-PLL clock plan (review
   finding S5). The top-level testbench samples MISO without the routed
   7.13 ns of the MISO flop and its routing, which the skewed unit runs
   cover with a 36 ns pad.
7. The 1.8 V PDM clock outputs keep the device default drive strength,
   because the flow ignores DRIVE on 1.8 V pins.
8. The acceptance array has identical microphones: no gain or phase
   mismatch, clock skew, near field or reflections, so 200 of 200 overstates
   the real margin. Only the first valid map of each position is judged.
9. The model decides a late snapshot from an estimate of the beamformer's
   schedule (a fixed 48-cycle pipeline allowance), so a case within a few
   cycles of the late limit is not bit-exact.
10. The frozen shipping image is not recorded yet. flow/golden.txt reads
    `commit not-yet-set` and `sha256 not-yet-set`, so make golden-rebuild,
    make flash-release and make full fail until the release commit and the
    checksum of its routed bitstream are written there (Configuration
    Flash, Section 6).
11. tb_reset_mem holds the memory reset for 154 µs, above the 70 µs refresh
    allowance, so only tb_reset_pin covers a short memory reset in CI.
12. nextpnr-ecp5's own hold analysis cannot flag a violation on this
    design (Design Specification, Section 15.3), so only
    scripts/check_hold.py decides hold.
13. scripts/check_hold.py finds 2,185 register inputs on seed 4 with no
    launch in their own clock domain (fed from another clock, a port or a
    constant). They are left to the crossing check and the interface
    budgets and were not examined one by one.
14. The hold change passes list the links at risk of a shorter route by
    the shortest route of the same kind in the same run, an estimate: on
    the small shift-chain case under the whole figure one pass left three
    inputs whose new routes were shorter than any of their kind, and on
    the whole device under that figure every seed needed more than one
    change pass. With the common clock path removed one change pass closed
    each seed that missed.
15. make full of commit 4afe9ff on a second machine of the same kind gave
    a different first pass of seed 4 (clk_fe 63.23, clk_bf 133.28, clk_mem
    121.17, clk_host 128.11 MHz, 4,950 hold misses), and make pnr failed
    with hold missed after pass 7. On this machine the first pass is byte
    for byte the same with any thread count, processor count or load tried
    (runs/pnr-determinism), so the cause is not found. The run recorded
    neither the netlist checksum nor the tool binary, which flow/pnr.sh
    now writes to record.txt. From the second machine's first pass six
    change passes did not close hold, so the closure of seed 4 rests on
    the one first pass recorded here.
