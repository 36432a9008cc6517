# Floorplanned Units Kept Whole Through Mapping

## Run

Commit 36cb02c kept every unit that the floor plan places whole through
synth_ecp5 and flattened it after mapping: the front end with its four
units and timing copies, the twelve lanes, the map store, the health
monitor, the register file, the memory controller, the capture and host
FIFOs and the video port. The floor plan found each unit by its exact
instance path, and make names, rewritten to judge every cell by the
instance positions in its source attribute, passed on that netlist and
failed with 60,666 stray cells on the netlist of commit 392c364. The RTL
was that of release 2.1.

A clean clone of commit 9935019 (the same flow) ran `make synth` and
flow/pnr.sh on seeds 4 and 2 side by side, beside other simulations.

## Results

The netlist grew by 302 LUT4, 83 CCU2C and 152 flip-flops, to 47,391 packed
logic sites against 46,891, because registers are no longer merged across
the units' ports. It legalised on the first attempt with no region above
75% by control set, and the placer's clock estimates fell.

| Seed 4, pass 1 before routing | 392c364    | 9935019    |
|-------------------------------|------------|------------|
| clk_bf                        | 120.15 MHz | 113.52 MHz |
| clk_mem                       | 117.99 MHz | 106.89 MHz |
| clk_fe                        | 60.93 MHz  | 60.91 MHz  |
| clk_host                      | 145.35 MHz | 149.37 MHz |

Routing of pass 1 diverged on both seeds, as the flattened netlist of
commit 09b20ea did (runs/release-2.1). Seed 4 came down to 46 overused
wires at iteration 105 and then grew again, and seed 2 turned at iteration
30. Both runs were stopped before the pass limit.

```
seed 4  iter=105 wires=1062699 overused=46 overuse=46 tmgfail=0
seed 4  iter=256 wires=1101184 overused=4560 overuse=4614 tmgfail=4114
seed 2  iter=30  wires=1059915 overused=348 overuse=348 tmgfail=0
seed 2  iter=99  wires=1100744 overused=5045 overuse=5108 tmgfail=2833
```

Release 2.2 therefore keeps the synthesis flow of commit 392c364, with the
health monitor and the register file kept whole, and the flow of 36cb02c
is not merged. Where the overuse sat was not read, because the runs were
stopped before nextpnr wrote its congestion figures.

## Release 2.2 with the registers region and router2's alternate weights

The flow of commit 36cb02c, applied to the RTL of release 2.2 (commit
605b089 with that commit's synthesis and floor plan, FLOORPLAN_REGISTERS=1
and `--router2-alt-weights`), gave a netlist of 21,414 LUT4, 8,872 CCU2C
and 47,392 flip-flops (sha256 ff876dde…faefc), 325, 51 and 152 more than
the release 2.2 netlist, and make names passed on it over every kept unit.
Seeds 4, 1, 2 and 3 ran from 21:07 on 24 December 2026 beside the release
2.2 runs (runs/release-2.2). Pass 1 routed on seeds 4 and 1, and seeds 2
and 3 were at 2 and 88 overused wires after 2,260 and 2,118 iterations
when these figures were taken (23:12).

| Seed | Router2 iterations | Router2 time | clk_bf                | clk_mem    | Hold misses |
|------|--------------------|--------------|-----------------------|------------|-------------|
| 4    | 2,220              | 6,116 s      | 120.08 MHz, missed    | 109.94 MHz | 1           |
| 1    | 2,454              | 6,253 s      | 132.22 MHz            | 106.41 MHz | 5           |

The clk_bf miss of seed 4 is a path from the map FIFO's read-request
synchronizer to the beamformer's map FIFO ready, 1.65 ns of logic and 6.67
ns of routing: the map FIFO is not floorplanned. The flow was not adopted
in release 2.2, because seed 4, the committed seed, misses clk_bf in pass 1
where the release 2.2 flow met it at 139.47 MHz; a region for the map FIFO
or a register on its ready was not tried.

## Release 2.2 with the map FIFO kept whole and placed

Commit 5dfaf79 applied that flow to the release 2.2 tree of commit
df71a9f (registers region and router2's alternate weights by default) and
kept the map FIFO whole as well, found by its instance path `map_fifo.`
and held in a region of its own, mapfifo (columns 100 to 124, rows 60 to
82, EBR row 70), the corner where the store's right end meets the memory
region. make synth gave a netlist of 21,401 LUT4, 8,876 CCU2C, 47,392
flip-flops, 726 DPR16X4, 138 DP16KD and 127 MULT18X18D (sha256
2fee7a0b…7f32), 312 LUT4, 55 CCU2C and 152 flip-flops more than the
netlist of commit 37408fa. make names passed:

```
78660 cells judged by their instance and source lines
  map_fifo         307 cells under its own instance path
PASS every cell of a kept unit carries its own instance path, and no other cell does
```

The same commit moved the spares into pass 1 (Design Specification,
Section 15.5): flow/pnr.sh adds 128 spare LUTs to the netlist before pass 1
and starts the change passes from it, where before pass 2 placed the
netlist again with spares. flow/pnr.sh ran seeds 4, 1, 2 and 3 side by
side from 01:03 on 25 December 2026, beside the runs of runs/release-2.2
(load average 7 to 23). Pass 1 routed on every seed and met every clock:

| Seed | Router2 iterations | Router2 time | Pass 1 ends | clk_bf     | clk_mem    | clk_fe    | clk_host   | Hold misses (links) |
|------|--------------------|--------------|-------------|------------|------------|-----------|------------|---------------------|
| 4    | 3,916              | 9,270 s      | 03:56       | 136.69 MHz | 106.10 MHz | 75.97 MHz | 157.38 MHz | 1 (1)               |
| 1    | 1,643              | 4,711 s      | 02:43       | 142.49 MHz | 117.23 MHz | 73.36 MHz | 153.47 MHz | 4 (7)               |
| 2    | 2,020              | 5,331 s      | 02:50       | 134.41 MHz | 114.30 MHz | 74.46 MHz | 157.18 MHz | 3 (5)               |
| 3    | 1,630              | 4,463 s      | 02:39       | 136.04 MHz | 116.39 MHz | 71.25 MHz | 148.43 MHz | 5 (9)               |

With the map FIFO placed, the worst clk_bf path of seed 4 in pass 1 runs
from the beamformer's setup state through its geometry address to the
geometry slot count, 1.12 ns of logic and 6.20 ns of routing, not through
the map FIFO. make crossings on the netlist explains 2,055 of 2,055 inputs without
a launch of their own domain, and scripts/hold_reconcile.py matched 2,835
of 2,835 routed inputs on pass 1 of seeds 1, 2 and 3 and again on their
closed images (runs/release-2.2). gate and gate-fault
passed on the netlist (the planted LUT caught with 2 mismatches).
floorplan-cases and hold-cases passed with the spares in pass 1, and a
clean clone of commit 9c92d15 passed CI in 1,799 s beside the eight
place-and-route runs (load average 15 to 23).

The flow is that of release 2.2 (merged in commit 5f26694), and one change
pass closed seeds 1, 2 and 3 (runs/release-2.2).
