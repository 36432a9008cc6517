# Whole-Device Place and Route Record, Seed 2

## Run

`make pnr SEED=2` (flow/pnr.sh) was run on the netlist that `make synth`
made from the RTL of commit 3ca55e3, which later commits leave unchanged:
nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`, the static
placer, router2, no allow-fail or allow-unconstrained option. The annealing
refinement after the static placer took 224 s and router2 941 s. Routing converged and ecppack
packed the bitstream, but nextpnr exits with an error because three clocks
miss. summary.txt and crossings.txt beside this record hold the figures and
placement.png shows the placement (orange front end, blue beamformer, green
memory domain, magenta registers and video, yellow scheduler, cyan capture
source).

The run did not write down the netlist checksum or the command line.
`make synth` of commit 3ca55e3 gives the netlist sha256
e577e415545970222a6c5fddeda96b89ea6ae5728018cb9f7410f39de5623e9b (45,962
flip-flops before nextpnr moves port registers into I/O cells). From
flow/pnr.sh of commit 82152db:

```
ACAM_REPORT_DIR=build/pnr/seed2 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/acam.lpf
  --json build/synth/acam_top.json --placer static --router router2 --seed 2
  --post-route flow/post_route.py --textcfg build/pnr/seed2/acam_top.config
  --report build/pnr/seed2/report.json -l build/pnr/seed2/nextpnr.log
```

## Results

The device use and the clock figures are given below.

| Resource   | Used   | Available |
|------------|--------|-----------|
| LUT4       | 43,146 | 83,640    |
| FF         | 45,842 | 83,640    |
| EBR        | 131    | 208       |
| MULT18X18D | 98     | 156       |
| I/O        | 98     | 365 sites |

| Clock    | Target    | Achieved   | State  |
|----------|-----------|------------|--------|
| clk_fe   | 50.0 MHz  | 47.49 MHz  | missed |
| clk_bf   | 125.0 MHz | 73.69 MHz  | missed |
| clk_mem  | 100.0 MHz | 93.09 MHz  | missed |
| clk_host | 62.5 MHz  | 127.02 MHz | met    |

Every Gray pointer and the written count meet their skew bound with wide
margin (the worst is 2.11 ns against 8.0 ns for the written count into
clk_bf), and the longest path between any two clock domains is 3.41 ns, so
the request-and-acknowledge crossings also meet their two-period bound.
nextpnr-ecp5 reports no hold analysis, so hold was not checked.

## Causes

Every failing path is more than 90% routing. The placement shows why: with
no floorplan the placer spreads the clk_fe logic over the whole die. Part of
the front end lies beside the PDM pins on the left and part along the bottom
edge, while the register file, scheduler and capture source sit near the
SDRAM on the right.

```
clk_fe   21.06 ns = 1.29 logic + 19.76 routing
         front.timing.sample_cycle[2]  (93,73) -> (30,73)      10.78 ns
         ... -> front.nco.carrier_sin CE
clk_bf   13.57 ns = 0.75 logic + 12.81 routing
         beam.g_lane[3].lane_unit.stage_phase[0][12]  (90,66) -> (89,68)  9.36 ns
clk_mem  10.74 ns = 1.48 logic + 9.27 routing
         memory.capture.word_count -> ... -> memory.capture.buffer[0] CE
         (109,50) -> (104,23) -> (98,4)                           3.78 ns
```

The clk_fe path is the sample-cycle broadcast from the timing block to a
front-end unit 63 columns away. The clk_bf path covers two tiles in 9.36 ns,
a detour through the congested middle of the die, where router2 needed 127
iterations to clear its last overused wire. The clk_mem path is the
capture-writer burst buffer enable, whose loads the placer spread over
46 rows.

## Before and after

The first whole-device runs (static placer, seed 1) on the RTL before the
beamformer and memory fixes never finished routing: router1 left 156,000
of 183,533 arcs after an hour and router2 grew from 16,700 to 20,300 overused
wires over 13 iterations.

| Figure                          | Before fixes       | This run          |
|---------------------------------|--------------------|-------------------|
| Routing                         | did not converge   | converged         |
| clk_bf, placer estimate         | 89.4 MHz           | 94.9 MHz          |
| clk_mem, placer estimate        | 85.3 MHz           | 108.2 MHz         |
| clk_bf, routed                  | none               | 73.69 MHz         |
| clk_mem, routed                 | none               | 93.09 MHz         |

## Not checked

Seed 1 on the same netlist was still routing with about 4,000 overused wires
when this record was written, and seeds 3 and 4 were not run. The gate-level
smoke test on this netlist was not run.
