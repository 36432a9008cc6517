# ACAM ultrasonic leak camera FPGA image

The production image of a 64-microphone ultrasonic leak-detection camera on an
LFE5U-85F (speed grade 8, CABGA381). It turns 64 PDM microphones into two
80 × 60 band-power maps 25 times a second, keeps a 1.98 s pre-trigger capture
of all 64 decimated channels in SDRAM, and talks to the host through an 8-bit
video port and SPI registers. The RTL is SystemVerilog; model/ holds the
bit-exact C++17 model, the point-source stimulus generator and the acceptance
run.

Test command: `make -j4 ci JOBS=4`

## Documents

| Document              | Content                                                                |
|-----------------------|------------------------------------------------------------------------|
| doc/spec.rst          | arithmetic, formats, schedules, registers, resets, budgets, hold check |
| doc/interface.rst     | pins, SPI, registers, video frames, IRQ, request ordering              |
| doc/design_review.rst | review findings R1 to R9 and S1 to S6 with their tests                 |
| doc/pins.rst          | pin and bank plan, clock and reset plan, PDM skew budget               |
| doc/floorplan.rst     | regions of the floorplan and the reason for each                       |
| doc/sdram_budget.rst  | SDRAM interface timing and traffic budgets                             |
| doc/flash.rst         | multi-boot flash layout and checks                                     |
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
| make flash, flash-faults | factory and upgraded flash with ecpmulti, decoded, faulty images                          | yes   |
| make mutants             | planted faults from tests/cases/mutants.tsv                                               | yes   |
| make hold-cases          | hold check against five small routed cases                                                | yes   |
| make tb-sdram-sweep      | read return swept across the SDRAM budget                                                 | no    |
| make tb-drift-fresh      | drift case on new seeds, each printed                                                     | no    |
| make acceptance          | 200 source positions through the model                                                    | no    |
| make tb-full             | full-size map (80 × 60, both bands, 64 snapshots)                                         | no    |
| make tb-capture-full     | the whole 1.98 s capture window with imaging running                                      | no    |
| make gate, gate-fault    | synthesized netlist through a short case, and with a planted fault                        | no    |
| make ooc                 | every unit alone out of context                                                           | no    |
| make pnr, seeds          | whole-device place and route, one seed or four                                            | no    |
| make flash-release       | factory flash from the routed image of the committed seed                                 | no    |
| make full                | acceptance, tb-full, tb-capture-full, gate, pnr and flash-release                         | no    |

Build outputs go to build/, which may be a link to a cache folder.

## Status

The image is not released: every clock meets on all four seeds of commit
f4e3a97, but hold is not shown against the assumed device clock skew. The
figures below come from the commit named in each row; the records under
runs/ give the commands and report lines.

| Item                                      | State     | Figure                                                                                                         | Commit  |
|-------------------------------------------|-----------|----------------------------------------------------------------------------------------------------------------|---------|
| Model tests incl. R2, R7, R9, S3, S4      | met       | 59 of 59 pass                                                                                                  | 93af82c |
| Acceptance, peak within one pixel         | met       | 200 of 200 positions, 95% needed (model unchanged since)                                                       | d5e7203 |
| Top-level short cases against the model   | met       | 14 of 14 and 4 drift seeds pass                                                                                | 93af82c |
| Unit testbenches                          | met       | host, front end, memory, beamformer pass                                                                       | 93af82c |
| CI from a clean checkout, empty HOME      | met       | passes in 26 min 0 s on a loaded machine (13 min 51 s at 2c18fab)                                              | 93af82c |
| Full-size map in simulation               | met       | equal to the model, period 39.9974 ms                                                                          | 24f13e4 |
| Whole capture window in simulation        | met       | 258,048 records, every rate within 1% of budget                                                                | 274f983 |
| RTL line coverage of the short cases      | met       | 95.5% (2,215 of 2,319 lines), 90% needed                                                                       | 24f13e4 |
| Gate-level smoke test on the netlist      | met       | tb_gate equal to the model; a planted LUT fault gives 2 map mismatches                                         | 24f13e4 |
| Control outputs known after reset         | met       | tb_fourstate, 850 samples                                                                                      | 24f13e4 |
| Planted faults caught                     | met       | 3 of 3                                                                                                         | 93af82c |
| I/O count                                 | met       | 98 of 205                                                                                                      | f94d03e |
| Units out of context, a third above clock | partly    | every unit but the whole beamformer (138.9 of 166.7 MHz)                                                       | 24f13e4 |
| SDRAM read capture budget                 | met       | holds for a read return of 1.61 to 7.13 ns against 2.43 to 5.05 ns assumed; sweep passes inside, fails outside | ba5a839 |
| SPI MISO margin at 5 MHz                  | met       | 74.5 ns with assumed pad figures                                                                               | ba5a839 |
| Routed Gray-pointer skew bounds           | met       | worst 1.57 ns against 8.0 ns over seeds 1 to 4                                                                 | f4e3a97 |
| clk_fe 50 MHz, whole device               | met       | 72.57 MHz seed 3; 76.74, 74.11, 61.79 on seeds 1, 2, 4                                                         | f4e3a97 |
| clk_bf 125 MHz, whole device              | met       | 135.37 MHz seed 3; 131.06, 132.19, 125.20 on seeds 1, 2, 4                                                     | f4e3a97 |
| clk_mem 100 MHz, whole device             | met       | 119.43 MHz seed 3; 124.36, 130.17, 127.02 on seeds 1, 2, 4                                                     | f4e3a97 |
| clk_host 62.5 MHz, whole device           | met       | 137.19 MHz seed 3; 132.80 or more on seeds 1, 2, 4                                                             | f4e3a97 |
| Hold, assumed 0.42 ns device skew         | missed    | worst -0.158 ns on seed 3, every seed fails                                                                    | f4e3a97 |
| Multi-boot flash layout                   | met       | routed seed 3 image as primary and golden, decoded                                                             | 5fb2490 |
| Field upgrade (focusing, calibration)     | not built |                                                                                                                |         |

Resources after routing on seed 3 (runs/pnr-seeds-f4e3a97): 41,487 LUT4,
37,694 FF, 131 EBR and 98 MULT18X18D of 83,640, 83,640, 208 and 156.

## Known issues

1. clk_bf meets 125 MHz on every seed of commit f4e3a97 but keeps only
   0.2% of margin on seed 4 (125.20 MHz), where a ring block RAM output of
   lane 10 crosses 5.93 ns of routing into the lane logic. The committed
   seed 3 keeps 8.3% (135.37 MHz). The whole beamformer alone routed at
   138.9 MHz out of context against 166.7 MHz on the netlist of commit
   24f13e4, limited by a map bank read address with 6.44 ns of routing, and
   the current revision has not yet been recorded out of context.
2. clk_fe has the least margin on seed 4 (61.79 MHz against 50 MHz); every
   seed meets it.
3. Hold is checked on the routed design by scripts/check_hold.py with an
   assumed 0.42 ns primary clock skew added to every path, because
   nextpnr-ecp5 gives global clock nets zero delay and its database carries
   the same 50 ps placeholder on every global pip. On seed 3 of commit
   f4e3a97, 4,252 register inputs miss, 3,813 of them in the same tile as
   their launching register: direct flip-flop connections cover 0.357 ns
   of skew and miss by 0.063 ns, EBR address inputs miss by 0.104 ns and a
   distributed RAM write address by 0.158 ns. nextpnr's own hold
   analysis, which cannot flag a violation on this design, reports none.
   The skew figure is not confirmed against a data sheet on this machine.
4. The field upgrade (focusing at a host-set distance and per-microphone
   gain and phase calibration) is not built, so its image, its per-unit
   growth against the 10% limit (R8) and its flash install are not shown.
   The upgraded flash image carries a stand-in.
5. The gate-level smoke test uses the project's own models of DP16KD,
   MULT18X18D and ODDRX1F, because the installed Yosys has none, so a
   misreading shared by a model and the RTL is not caught; prims-check is a
   second reading of the same block descriptions. The gate case is two maps
   on an 8 × 6 grid with no capture frame, reset or drift, and takes about
   35 minutes, so it runs in make full and not in CI. The planted-fault run
   (gate-fault) fails as it must on the netlist of commit 24f13e4.
6. All SDRAM, pad, board and PLL phase figures of the interface budgets are
   assumed, and the budgets do not yet use the routed I/O register
   placements and delays of the closing run. clk_host now comes from a
   second EHXPLLL whose reference reaches it through general routing, which
   changes the architecture's one-PLL clock plan (review finding S5).
7. The 1.8 V PDM clock outputs keep the device default drive strength,
   because the flow ignores DRIVE on 1.8 V pins.
8. The acceptance array has identical microphones: no gain or phase
   mismatch, clock skew, near field or reflections, so 200 of 200 overstates
   the real margin. Only the first valid map of each position is judged.
9. The model decides a late snapshot from an estimate of the beamformer's
   schedule, so a case within a few cycles of the late limit is not
   bit-exact.
10. ecpmulti gives the primary image the golden image as its refresh
    address, so a REFRESH from a running primary loads the golden image.
11. tb_reset_mem holds the memory reset for 154 µs, above the 70 µs refresh
    allowance, so only tb_reset_pin covers a short memory reset in CI.
12. make full has not been run from a clean checkout as one command. Its
    parts were run separately on the commits named in the status table.
