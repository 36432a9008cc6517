# First Whole-Device Runs of the Upgrade Image

## Run

`make synth` at commit c6c2952 (netlist sha256 eb2afb29…65de92, 18,133
LUT4, 8,468 CCU2C, 43,226 FF, 133 DP16KD, 126 MULT18X18D), then
flow/pnr.sh of the same commit on seeds 1 to 4 side by side, first with the
floorplan of the shipping image (`make seeds`) and then without it
(floorplan argument empty). The machine ran other place-and-route jobs and
simulations beside them, load average 11 to 16.

```
pass1: ACAM_REPORT_DIR=build/pnr/seed4/pass1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1
       --lpf constraints/acam.lpf --json build/synth/acam_top.json --placer static --router router2
       --tmg-ripup --seed 4 --post-route flow/post_route.py ...
```

## Results

With the floorplan, the static placer reached its strict legalisation of
46,229 cells on all four seeds within 14 minutes and then did not leave it
in the next 40 minutes, where the shipping image legalises 40,824 cells at
once. The runs were stopped. Each lane now holds 9 MULT18X18D and 1,873
flip-flops instead of 7 and 1,576, and the floorplan binds every lane's
multipliers to the DSP row of its region; which constraint the legaliser
cannot meet was not found.

Without the floorplan every seed legalised and placed. The placer's
estimates and the router's state when the runs were stopped are below.

| Seed | clk_fe est. | clk_bf est. | clk_mem est. | clk_host est. | Router state at the end |
|------|-------------|-------------|--------------|---------------|-------------------------|
| 1    | 64.55       | 108.71      | 123.32       | 141.50        | iteration 14, 12,026 overused wires |
| 2    | 60.50       | 95.07       | 131.15       | 152.18        | iteration 28, 14,011 overused wires |
| 3    | 62.37       | 94.51       | 109.13       | 149.95        | iteration 13, 16,072 overused wires |
| 4    | 54.51       | 139.06      | 125.33       | 128.14        | iteration 28, 17,148 overused wires |

Clocks in MHz against 50, 125, 100 and 62.5 MHz. The placement without the
floorplan has 514,000 of half-perimeter wire on seed 4 against 349,000 for
the shipping image with its floorplan, and router2 had not brought the
overuse down to the few hundred wires at which the shipping runs converge.

## Later runs

The stall was repeated once on seed 4 with the c6c2952 netlist rebuilt to
the same checksum (38 minutes in "Strict legalising 46229 cells" before it
was stopped). Leaving the flip-flops of the small clock and reset sets
unconstrained, or dropping the memory region, did not end it within 17 and
10 minutes. The netlist of commit 0e161af, which differs from c6c2952 only
in the SDRAM arbiter, has practically the same region fill, and the same
floorplan legalised it within minutes on every seed.

| Region | LUT sites | FF    | RAMW | EBR | MULT | Use |
|--------|-----------|-------|------|-----|------|-----|
| fe0    | 3,724     | 2,043 | 20   | 2   | 3    | 69% |
| fe3    | 3,658     | 2,016 | 20   | 2   | 3    | 72% |
| lane0  | 1,600     | 1,873 | 46   | 7   | 9    | 62% |
| lane4  | 1,505     | 1,855 | 46   | 6   | 9    | 61% |
| store  | 2,285     | 2,414 | 0    | 40  | 2    | 15% |
| memory | 3,072     | 1,860 | 16   | 3   | 0    | 34% |

That table is the floorplan script's report for the 0e161af netlist
(sha256 4efaa73c…d7ca723). The static placer's legaliser searches at
random around each cell's solver position and has no exit for a cluster
that finds no legal site, so a region that is hard to fill can hold it
for a very long time. Out of context, the beamformer's own floorplan
stalled for that reason: it held nine multipliers per lane in strips with
eight DSP sites (runs/ooc). flow/floorplan.py binds every multiplier
itself and leaves one bound outside its region unconstrained, so that
cause cannot occur on the whole device, and the cause of the c6c2952 stall
is not found.

flow/pnr.sh on the 0e161af netlist, seeds 1 to 4 side by side with the
shipping floorplan, load average 11 to 14:

| Seed | Pass | clk_fe | clk_bf | clk_mem | clk_host | Hold misses | Spares |
|------|------|--------|--------|---------|----------|-------------|--------|
| 1    | 1    | 68.54  | 133.51 | 130.11  | 144.11   | 9           | 76     |
| 1    | 2    | 76.65  | 130.57 | 117.92  | 124.84   | 2           |        |
| 2    | 1    | 73.55  | 128.92 | 116.12  | 144.86   | 4           | 72     |
| 2    | 2    | 73.17  | 131.84 | 122.68  | 141.12   | not checked |        |
| 3    | 1    | 67.22  | 129.45 | 128.37  | 127.76   | 8           | 75     |
| 3    | 2    | 71.60  | 130.16 | 128.25  | 135.30   | 11          |        |
| 4    | 1    | 67.84  | 131.32 | 119.96  | 136.28   | 6           | 72     |
| 4    | 2    | 75.27  | 133.53 | 125.13  | 124.44   | 5           |        |

Every pass routed and met every clock. The runs were stopped in their
change passes when the RTL of the release moved on (the R16 fix and the
long clk_bf routes), and their result is not kept. Seed 1, which never
routed for release 1.0 with the whole skew on every pair, routed here in
both passes.

## Not covered

The cause of the c6c2952 stall is not found, so a later netlist can meet
it again. The closed runs of the upgrade image are recorded in
runs/release-2.0.
