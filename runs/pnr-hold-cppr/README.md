# Whole-Device Record, Hold With the Common Clock Path Removed, Seeds 1 to 4

## Run

`make synth` made the netlist from the RTL of the shipping image (sha256
d1808b39...c7f8f4, the netlist of the make full run of commit a71e957).
flow/pnr.sh placed and routed it on seeds 4, 1, 2 and 3 side by side, one
core each: nextpnr-ecp5 0.11.1, static placer, router2 with `--tmg-ripup`,
the floorplan of flow/floorplan.py, no allow-fail or allow-unconstrained
option. Seeds 4, 1 and 2 ran the flow of commit 8905421 and seed 3 that of
commit 350c95e, which differ only in the line that prints each change
pass's buffers.

The hold check charges each register pair the share of the assumed 0.42 ns
device skew that belongs to the levels of the clock tree below the point
where their clock paths part (Design Specification, Section 15.2). Pass 1
carries no spares. Where it misses, pass 2 places the netlist again with
spares sized from pass 1's links, and change passes follow
(Section 15.5).

## Results

Every seed meets every clock, hold, the crossing check, the I/O check and
the hold-buffer check. Seed 1 routes.

| Seed | Result pass | Spares | Buffers | clk_fe 50 MHz | clk_bf 125 MHz | clk_mem 100 MHz | clk_host 62.5 MHz |
|------|-------------|--------|---------|---------------|----------------|-----------------|-------------------|
| 4    | 3           | 66     | 2       | 74.20         | 126.20         | 109.82          | 137.32            |
| 1    | 3           | 67     | 1       | 67.99         | 140.45         | 125.58          | 125.93            |
| 2    | 1           | 0      | 0       | 74.11         | 132.19         | 130.17          | 138.45            |
| 3    | 3           | 67     | 7       | 72.18         | 133.67         | 117.36          | 138.35            |

Every pass is listed below with its spares, the links that its check
listed (misses and links at risk of a shorter route), the buffers that it
holds, its routed clocks, and the inputs that miss with the common path
removed and with the whole figure on every pair. Every pass routed.

| Seed | Pass | Spares | Links listed | Buffers | clk_fe | clk_bf | clk_mem | clk_host | Misses | Whole figure |
|------|------|--------|--------------|---------|--------|--------|---------|----------|--------|--------------|
| 4    | 1    | 0      | 2            | 0       | 61.79  | 125.20 | 127.02  | 132.80   | 2      | 4,296        |
| 4    | 2    | 66     | 2            | 0       | 68.14  | 130.55 | 115.07  | 133.90   | 2      | 4,295        |
| 4    | 3    | 66     | 0            | 2       | 74.20  | 126.20 | 109.82  | 137.32   | 0      | 4,270        |
| 1    | 1    | 0      | 3            | 0       | 76.74  | 131.06 | 124.36  | 138.14   | 1      | 4,378        |
| 1    | 2    | 67     | 1            | 0       | 63.31  | 128.70 | 126.36  | 126.81   | 1      | 4,388        |
| 1    | 3    | 67     | 0            | 1       | 67.99  | 140.45 | 125.58  | 125.93   | 0      | 4,372        |
| 2    | 1    | 0      | 0            | 0       | 74.11  | 132.19 | 130.17  | 138.45   | 0      | 4,277        |
| 3    | 1    | 0      | 3            | 0       | 72.57  | 135.37 | 119.43  | 137.19   | 2      | 4,252        |
| 3    | 2    | 67     | 7            | 0       | 71.23  | 142.55 | 119.89  | 136.37   | 3      | 4,228        |
| 3    | 3    | 67     | 0            | 7       | 72.18  | 133.67 | 117.36  | 138.35   | 0      | 4,220        |

Pass 1 of each seed is the placement and routing of runs/pnr-seeds-f4e3a97
(the same clocks to the hundredth), because both place the netlist without
spares. The eleven misses of passes 1 and 2 are all direct register
connections one or two tiles long that cross from column 67 to column 68
or 69, the line between the left and right quadrants, so each pair parts
at the centre and keeps the whole figure. Eight lie in the sin_delay and
cos_delay shift registers of lanes 1 and 9, two in the map store's address
registers and one in lane 10's copy of a grid register. On seed 4:

```
  slack -0.018 ns  arrival  0.784 ( 0.868 at nextpnr figures)  required  0.802  posedge clk_bf  parts at centre, 1 tiles apart
      beam.g_lane[1].lane_unit.sin_delay[3]_TRELLIS_FF_Q_5.Q  (TRELLIS_FF)
      beam.g_lane[1].lane_unit.sin_delay[3]_TRELLIS_FF_Q_9.M  (TRELLIS_FF)
hold_eco: 80310 cells kept at their earlier bels; 2 of 66 spare LUTs made hold buffers on 2 listed links and moved beside their loads
```

The worst hold slack of the result pass of seed 4, per domain:

```
domain          skew   slack  covers  level
posedge clk_bf  0.30   0.016   0.316  spine       beam.g_lane[0].lane_unit.g_ring[4].g_present.ring.memory.ADB12
posedge clk_fe  0.42   0.018   0.438  centre      front.units[1].fe.comb_stage[2].delay.0.2$DPRAM_COMB2.WD
posedge clk_host 0.18  0.220   0.400  row branch  video.line_ram.0.0_DIA11_TRELLIS_FF_Q.M
posedge clk_mem 0.30   0.207   0.507  spine       memory.engine.request_address_..._TRELLIS_FF_Q.M
```

clk_bf on seed 4 runs from lane 11's step_round_i register through the
rotation adder into its multiplier, 1.14 ns of logic and 6.78 ns of
routing, 4.42 ns of it from (94,59) to (100,58). Seed 4 keeps 1.0% of
clk_bf margin, against 3.4% in the result of commit a71e957.

## Before and after

The table sets this run beside runs/pnr-seeds-a71e957, which charged the
whole figure to every pair and carried 6,000 spares from the first pass.

| Figure                                | Whole figure (a71e957)     | Common path removed     |
|---------------------------------------|----------------------------|-------------------------|
| First-pass misses, seeds 1 to 4       | 4,024 to 4,807             | 0 to 2                  |
| Spare LUT4 sites                      | 6,000 on every seed        | 0 to 67                 |
| Buffers in the result                 | 4,598 to 5,304             | 0 to 7                  |
| Whole-design routes after the first   | 3 to 5                     | 0 or 2                  |
| Seed 1                                | first change pass unrouted | meets every clock, pass 3 |
| clk_bf on seed 4                      | 129.25 MHz                 | 126.20 MHz              |

## Cause and fix

The whole 0.42 ns figure made every direct connection inside a tile (which
covers 0.357 ns) a miss, and seed 1's first change pass, with 5,442
buffers, did not route where lane 11, the register file and the map
scheduler meet. With the common path removed such a pair is charged
0.06 ns, and only pairs that straddle the centre still miss, by up to
0.018 ns. One whole placement with spares (pass 2) and one change pass
close them, and seed 1 now routes with one buffer.

## Not checked

The per-level shares of the skew are assumed, not taken from a data sheet
or a measurement. Pass 2 places afresh, so its clocks differ from pass 1's
as another seed's would; seed 4 lost clk_bf margin that way (125.20 MHz in
pass 1, 130.55 in pass 2, 126.20 after the change pass). The change-pass
buffer line of commit 8905421 printed "buffers none" for seeds 4 and 1; the
buffer counts above come from the hold_eco lines of the console logs and
from scripts/check_buffers.py run on each pass folder. flow/pnr.sh of
commit 583fd0d, run again on the folder of seed 4, kept all three passes
by their stamps, printed "pass 3: route 0, hold 0, hold buffers: 2 spares
in use" and passed every check again. No bitstream of
this run was compared with the shipping image, which stays frozen at
commit a71e957, and make full, the flash images and the units out of
context were not run again.
