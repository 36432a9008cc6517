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
