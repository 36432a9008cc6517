# Release 2.1 Place and Route, First Attempts

## Run

A clean clone of commit 09b20ea (netlist sha256 0ba2f0b8…edb9f4, 20,889
LUT4, 8,774 CCU2C, 46,835 flip-flops, 138 DP16KD, 127 MULT18X18D) ran
`make pnr` on seeds 1, 2 and 3 and `make full` (seed 4) side by side from
01:26, with a CI run and other simulations on the machine (load average
up to 30 in the first hour). Every seed legalised in pass 1 with the health
region of runs/pnr-health-region, and every seed was stopped by the
3,600 s pass limit in routing.

| Seed | Least overused wires (iteration) | Last iteration | Overused | Failing timing arcs |
|------|----------------------------------|----------------|----------|---------------------|
| 1    | 929 (22)                         | 68             | 10,885   | 2,584               |
| 2    | 1,627 (22)                       | 62             | 14,750   | 2,712               |
| 3    | 768 (28)                         | 73             | 12,520   | 3,334               |
| 4    | 1,541 (27)                       | 63             | 10,004   | 2,284               |

```
FAIL time limit: pass 1: stopped after 3600 s in routing, last line: Info:     iter=63 wires=1093723 overused=10004 overuse=10160 tmgfail=2284 archfail=NA
```

## Cause

The router does not converge. Overuse falls to about 800 to 1,600 wires
by iteration 22 to 28 and then grows again on every seed. It is not the
timing-driven ripup: seed 4 routed without `--tmg-ripup` fell to 1,435 at
iteration 20 and rose to 3,270 by iteration 45 (seed 2: 2,649 at 38). Nor
is it the placer's clock estimate: the netlist of commit 09c17cf, which
routed on three seeds before, is estimated after placement at
102.74 MHz for clk_bf and 56.85 MHz for clk_fe, against 117.74 and 55.68
MHz here.

A run of seed 4 with router2's congestion heatmap shows one hotspot
(congestion.png, iteration 29, darker is more congested, the die's
columns across and rows down). It lies at columns 72 to 80 and rows 72 to
80, at the centre of the map store, whose 40 block RAMs take the middle of
EBR row 82, and at the right end of the health region (columns 31 to 80).
The most congested nets there are register-file and interrupt logic
(`IRQ_TRELLIS_FF_Q_DI_LUT4_*`, `test_stride_LUT4_*`,
`registers.v0_reg_TRELLIS_FF_Q_CE`), health read-out logic and a map
store bank read enable. The health monitor and the wider register read
multiplexer of release 2.1 have crowded the store's centre.

## A narrower health region

The health region was then cut to columns 31 to 60, clear of the store's
centre (commit 205241a), and the same netlist ran the full flow on seeds 1
to 4 from 03:22 beside a CI run. The region then filled 49% of its tiles
by control set and 67% of its LUTs, and routing diverged sooner and from
a higher floor, so the runs were stopped and the region restored to
columns 31 to 80 (commit 909f1a1).

| Seed | Least overused wires (iteration) | Last iteration | Overused |
|------|----------------------------------|----------------|----------|
| 1    | 3,688 (14)                       | 31             | 9,763    |
| 2    | 5,401 (12)                       | 26             | 10,476   |
| 3    | 3,986 (13)                       | 29             | 9,427    |
| 4    | 3,074 (15)                       | 35             | 9,660    |

The health monitor is dense in wiring as well as at the store's centre:
its sixteen distributed-RAM banks of block bits, the per-unit queues of
the ring words and its read-out multiplexers need more room than a third
of the store's rows gives them. A register-file region of its own
(columns 81 to 106) was started on seeds 1 and 3 and stopped before
routing with the others, so it is untested.

## Not run

No 2.1 bitstream, hold pass, routed crossing check, I/O or buffer check or
flash image exists. Seeds 4 and 3 of the 09b20ea netlist with the region
to column 80 were routed again without the pass limit from 03:53 on a
quieter machine (load 5 to 11). Seed 4 repeated the first run iteration
for iteration (9,054 overused at iteration 61), and seed 3 reached 11,820
at iteration 72, so the divergence is not an effect of the load. Both
were stopped at 04:44 with the session.

## Outcome

The cause was the netlist: flattened before mapping, Yosys named part of
the register file after health monitor nets, so the floor plan split the
register file between the health region and free placement. With the two
units kept whole through synthesis, the same floor plan routed on every
seed (runs/pnr-synth-units), and the netlist of commit 392c364 closed on
seeds 4, 1, 2 and 3 (runs/seeds-392c364).
