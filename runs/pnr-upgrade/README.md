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

## Not covered

No seed of the upgrade image was routed, so its clocks, hold, crossings,
I/O placement and hold buffers are not known, and no placement picture is
kept. A floorplan for the upgrade, which the routed result needs, was not
made.
