# Release 1.0.1 of the Shipping Image, Seeds 4, 1, 2 and 3

## Run

`make synth` and `make seeds` at commit 33b1cde, which carries the RTL of
release 1.0 (commit a71e957, RTL of f4e3a97) with the flow of
runs/pnr-determinism and runs/pnr-hold-cppr: nextpnr on one thread with a
fixed environment, hold checked with the common part of the launch and
capture clock paths removed, spares sized from the first pass's links and
placed afresh in pass 2, then change passes. The four seeds ran side by
side on one machine (15 cores), beside other place-and-route jobs and
simulations, load average 11 to 16.

```
netlist    d1808b39527a1fa799a94fe1a100e6878193e36ae5ed37aabf64a83611c7f8f4  build/synth/acam_top.json
nextpnr    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
pass1: ACAM_REPORT_DIR=build/pnr/seed4/pass1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1
       --lpf constraints/acam.lpf --json build/synth/acam_top.json --placer static --router router2
       --tmg-ripup --seed 4 --pre-place flow/floorplan.py --post-route flow/post_route.py ...
spared     4e8e9a1f0e02cd6e338560ad9a7aaf33ec6caee6cc1bc35176859861a877ff52  build/pnr/seed4/acam_top.spares.json
result     pass3
sha256     bb87cd038c9de50ae4e9f383688001a7a807a1e1cd6a155a5135fc149af0a63e  build/pnr/seed4/acam_top.config
sha256     10417f1be6731aa056ed3cbe3cfa0db62c714a5f627a59a639833ee362e52e77  build/pnr/seed4/acam_top.bit
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0
```

The netlist is the one of release 1.0, so the shipping function is
unchanged and bit-exact against the shipping model as recorded for
commit a71e957.

## Results

Every seed meets every clock, hold with the common clock path removed,
the crossing check with its Gray-pointer skew bounds, the I/O placement
check and the hold-buffer check.

| Seed | Result pass | Spares | Buffers | clk_fe | clk_bf | clk_mem | clk_host | Worst hold slack |
|------|-------------|--------|---------|--------|--------|---------|----------|------------------|
| 4    | 3           | 66     | 2       | 74.20  | 126.20 | 109.82  | 137.32   | 0.016 ns clk_bf  |
| 1    | 3           | 67     | 1       | 67.99  | 140.45 | 125.58  | 125.93   | 0.016 ns clk_bf  |
| 2    | 1           | 0      | 0       | 74.11  | 132.19 | 130.17  | 138.45   | 0.016 ns clk_bf  |
| 3    | 3           | 67     | 7       | 72.18  | 133.67 | 117.36  | 138.35   | 0.016 ns clk_bf  |

Clocks in MHz against 50, 125, 100 and 62.5 MHz. Seed 4 is the committed
seed, and its bitstream is the frozen shipping image recorded in
flow/golden.txt. The seed figures equal those of runs/pnr-hold-cppr, which
ran the same netlist without the fixed thread count.

| Release      | Hold rule                 | Spares | Buffers, seed 4 | clk_bf, seed 4 | Seed 1   |
|--------------|---------------------------|--------|-----------------|----------------|----------|
| 1.0, a71e957 | 0.42 ns on every pair     | 6,000  | 4,598           | 129.25 MHz     | unrouted |
| 1.0.1        | skew by the parting level | 66     | 2               | 126.20 MHz     | met      |

The placement of seed 4 is in placement.png.

## Not covered

clk_bf keeps 1.0% of margin on seed 4. The skew shares by tree level are
assumed. The rebuild of this image from a clean checkout of commit
33b1cde is recorded in runs/golden-1.0.1.
