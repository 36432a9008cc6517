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
