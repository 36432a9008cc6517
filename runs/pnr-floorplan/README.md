# Floorplan Trial Record

## Run

Two placements of the seed 2 netlist (runs/pnr-seed2, RTL of commit 3ca55e3)
were tried with region constraints set in a nextpnr pre-place script, to
test whether keeping each domain beside its pins cures the routing-bound
paths of clk_fe and clk_mem. Both used the static placer and router2 on
seed 2, as the recorded run did.

| Trial         | Regions (nextpnr tile columns)                                        |
|---------------|-----------------------------------------------------------------------|
| three columns | front end, scheduler, capture source, registers and SPI in 2 to 46;  |
|               | beamformer and map FIFO in 18 to 110; memory domain and video in 86 to 124 |
| front end     | front end, scheduler and capture source in 2 to 46, the rest free    |

The netlist is the one of runs/pnr-seed2 (sha256 e577e415...5623e9b, from
`make synth` of commit 3ca55e3). The trials ran the nextpnr command of that
record with `--pre-place` and the region script added; the script was not
kept, so its name and the exact command line are not known.

## Results

The placer estimates after placement are given below beside those of the
unconstrained run.

| Clock    | Unconstrained | Three columns | Front end only |
|----------|---------------|---------------|----------------|
| clk_fe   | 55.88 MHz     | 65.07 MHz     | 55.64 MHz      |
| clk_bf   | 94.89 MHz     | 78.68 MHz     | 61.35 MHz      |
| clk_mem  | 108.19 MHz    | 62.06 MHz     | 75.80 MHz      |
| clk_host | 149.66 MHz    | 97.16 MHz     | 85.35 MHz      |

Confining the front end raises its own estimate only when the rest of the
design is confined too, and every other clock loses more than clk_fe gains.
The three-column run still had 12,689 overused wires after 13 router2
iterations, against 5,873 for the unconstrained run at iteration 8, so the
regions also crowd the routing. Both trials were stopped before routing
finished, and the region script was not kept in the flow.

## Next

The routed clk_fe path is one broadcast (the sample cycle of the front-end
timing block) to four units that the placer puts far apart. Per-unit
registered copies of that broadcast, rather than a coarse floorplan, are the
fix to try next, together with a floorplan derived from the routed placement
of the seed that converged.
