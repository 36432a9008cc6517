# Release 2.2 Closure

## Run

The netlist of commit 37408fa (sha256 4b88efb6…906d), synthesized with the
flow of release 2.1, has 21,089 LUT4, 8,821 CCU2C, 47,240 flip-flops, 726
DPR16X4, 138 DP16KD and 127 MULT18X18D. Its RTL differs from release 2.1
in the register file (the held geometry write, the dropped and refused
capture frame request, VERSION) and in the top level (the clearings of
waiting test commands removed). flow/pnr.sh ran seeds 4, 1, 2 and 3 side
by side from 15:40 on 24 December 2026, beside make full and other
simulations (load average 11 to 23).

## Routing of pass 1

Pass 1 diverged on all four seeds. Overuse fell to 331 to 550 wires by
iteration 24 to 32 and then grew again, with the timing failures, as in
the release 2.1 runs before the health monitor and the register file were
kept whole (runs/release-2.1).

```
seed 4  iter=32  wires=1053089 overused=331 overuse=331 tmgfail=0
seed 4  iter=84  wires=1075622 overused=2007 overuse=2022 tmgfail=697
seed 1  iter=50  wires=1071573 overused=2036 overuse=2058 tmgfail=110
seed 2  iter=59  wires=1067098 overused=1529 overuse=1536 tmgfail=87
seed 3  iter=55  wires=1079263 overused=3142 overuse=3177 tmgfail=608
```

A run of seed 4 with router2's congestion heatmap repeated the first run
iteration for iteration. At its least overused iteration (32) the hotspot
(congestion.png, darker is more congested, the die's columns across and
rows down)
lies at columns 105 to 110 and rows 53 to 66, where lane 11 meets the
memory region, and the most congested nets are the register file's read
multiplexer and write decode (`registers.capture_state_LUT4_*` carry
chains, `registers.bus_write_LUT4_*`, `bus_write_data[19]`), `rst_reg`
and lane 11 products. In the routed release 2.1 image of seed 4 the
register file lay at columns 63 to 106 and rows 60 to 76 (10th to 90th
percentile), free of any region.

## Attempts

| Run   | Change from the release flow                                    | Seeds | Outcome |
|-------|-----------------------------------------------------------------|-------|---------|
| alt   | `--router2-alt-weights`                                         | 4, 1  | overuse fell steadily and then held at 427 to 585 from iteration 175 to 272 on seed 4, 1,035 at iteration 160 on seed 1; stopped |
| reg   | register file confined to columns 81 to 124, rows 71 to 93      | 4, 1  | 437 to 600 until iteration 60, then diverged (3,679 and 4,025 at iterations 98 and 88) |
| heap  | heap placer, density 0.8                                        | 4, 1  | the placer stopped at once: "Failed to expand region of 138 DP16KDs", because the floor plan binds the block RAMs |
| reg2  | register file confined to columns 60 to 104, rows 56 to 82, where release 2.1 placed it | 4, 1, 2, 3 | least overuse 131 to 289 by iteration 40 to 60, lower than the release flow, then diverged on every seed (922, 1,609, 1,116 and 867 at iterations 90, 80, 70 and 102); stopped |
| notmg | pass 1 without `--tmg-ripup`, release floor plan and reg2     | 4, 1 and 4, 3 | least overuse 323 to 936 by iteration 20 to 40, then diverged on all four (1,490 to 2,274 by iteration 50 to 80); stopped |
| altR  | `--router2-alt-weights` with reg2                               | 4, 3  | overuse falling steadily, 1,886 and 1,750 at iterations 70 and 80, when the full runs below took their place |

Routing diverges without the timing-driven ripup as well, so the cause is
congestion alone. The netlist differs from that of release 2.1 by 38
flip-flops, −32 LUT4 and 4 CCU2C in the register file and a few cells in
the top level, so the four converging seeds of release 2.1 and the four
diverging seeds here show how close to its routing limit the image is,
rather than a fault of the new logic.
