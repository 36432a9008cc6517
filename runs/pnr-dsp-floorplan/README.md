# Whole-Device Record, Registered DSP Blocks and First Floorplan

## Runs

Three sets of whole-device runs were made with flow/pnr.sh (nextpnr-ecp5
0.11.1, static placer, router2, no allow-fail or allow-unconstrained
option).

| Set | Netlist | Floorplan | Seeds |
|-----|---------|-----------|-------|
| A | commit 3869471, per-unit front-end timing copies | none | 2, 3 |
| B | commit 9e0e8e2 with a beamformer revision in progress (registered MULT18X18D and EBR output registers, not committed) | region plan of lanes, front-end units, map store and memory domain, each with its DSP and EBR rows | 1 to 4, and 2 without the floorplan |

The runs did not write down the netlist checksum or the command line.
`make synth` of commit 3869471 gives the set A netlist, sha256
3242ca1ef0ea5ef94ae4b7f883256215fafa7e870f3c6676b4bdb01d10edeb80 with
46,661 flip-flops as below. The set B netlist came from uncommitted RTL,
so its checksum cannot be recovered. Set A ran the nextpnr command of
flow/pnr.sh of commit 3869471 (as in runs/pnr-seed2, with its seed), and
set B added `--pre-place` with its region script, so its exact command
line is not known.

## Set A

Neither seed routed. After 21 router2 iterations seed 2 still had 3,472
overused wires and had stopped falling (3,809 at iteration 15), and seed 3
had 6,843 after 14, so both were stopped. The placement estimates were
61.8 and 57.4 MHz for clk_fe, 73.4 and 67.3 MHz for clk_bf and 98.4 and
114.4 MHz for clk_mem. The netlist had 46,661 flip-flops, 24,207 of them in
the twelve lanes, most of them operand, product and delay registers around
the multipliers.

## Set B

Registering the multipliers and ring reads inside their blocks cut the
netlist to 37,209 flip-flops and 18,334 LUT4. With the floorplan, every seed
routed without overuse in 73 to 118 router2 iterations, about 15 minutes
each. Without the floorplan, seed 2 still had 11,774 overused wires after 11
iterations and was stopped. The routed figures are listed below.

| Seed | clk_fe 50 MHz | clk_bf 125 MHz | clk_mem 100 MHz | clk_host 62.5 MHz |
|------|---------------|----------------|-----------------|-------------------|
| 1    | 74.57         | 109.21         | 103.65          | 135.76            |
| 2    | 73.81         | 116.39         | 103.82          | 135.12            |
| 3    | 68.81         | 110.46         | 108.37          | 128.07            |
| 4    | 70.25         | 111.97         | 99.83           | 119.39            |

clk_fe and clk_host met on every seed and clk_mem on three of four. The
clk_bf critical path was the same on all four seeds, the map admission
logic of the beamformer and not a lane:

```
Source beam.map.Q -> beam.store.context_first (carry) -> beam.issue_band
  -> beam.ahead_released -> beam.maps_open (four LUTs) -> beam.maps_open.DI
```

Its nine logic levels take 1.5 to 2.4 ns of logic and the rest is routing
between the map store and the control block. placement.png shows seed 1
(orange front end, blue beamformer, green memory domain, magenta registers
and video, yellow scheduler, cyan capture source).

The hold check (Design Specification, Section 15) flagged 4,127 register
inputs on seed 1, 3,730 of them in the same tile as their launching register,
all against the assumed 0.42 ns device skew. The worst is a distributed RAM
write address in a lane generator at -0.158 ns.

## Fix that followed

The map descriptor and the map copy are loaded from registered strobes in
four copies instead of from the start decisions (226 enables each), the
header of a drained buffer is copied a cycle after the drain starts with
each header word registered a word ahead, and the map store fetches pixels
one ahead of the word on offer. The result is commit 24f13e4
(runs/pnr-seeds-24f13e4).
