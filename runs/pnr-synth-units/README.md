# Release 2.1 Place and Route with the Health Monitor and Register File Kept Whole

## Question

Every seed of the release 2.1 netlist of commit 09b20ea diverged in pass 1
routing at the map store's centre (runs/release-2.1). The congested nets
there were register-file read and interrupt logic and health read-out
logic. In that netlist, which Yosys flattens before mapping, 2,323 LUT4,
333 CCU2C and 2,512 flip-flops carry the prefix `health.`, although the
health monitor synthesized alone has 1,796 LUT4, 248 CCU2C and 2,250
flip-flops. Among them are 195 flip-flops and 138 carry cells whose source
lines lie in the register file, named after health nets, so the floor plan
put part of the register file in the health region and left the rest free.

## Netlists

| Netlist | Synthesis                                                                 | LUT4   | CCU2C | FF     | `health.` LUT sites in region | Pairs apart |
|---------|---------------------------------------------------------------------------|--------|-------|--------|-------------------------------|-------------|
| N0      | commit 09b20ea, flattened before mapping (sha256 0ba2f0b8…edb9f4)         | 20,889 | 8,774 | 46,835 | 3,539                         | 1           |
| N1      | health_monitor and reg_file kept whole through `synth_ecp5`, flattened after | 21,140 | 8,817 | 47,202 | 2,725                         | 0           |

In N1 every cell of the two units carries its own unit's name: `registers.`
holds 1,453 LUT4, 344 CCU2C and 1,344 flip-flops. The two units are no
longer optimised across their ports, so the ring words that the health
monitor and the calibration unit both register are no longer merged (136
more flip-flops in `calibration.queues`), and the netlist grows by 251 LUT4
and 367 flip-flops. The RTL is unchanged.

N1 here is the netlist of `flow/synth.tcl` at commit 392c364 with its
`$scopeinfo` cells removed by a script; the committed flow removes them in
Yosys and keeps the instance line in each cell's source attribute. Cells,
parameters, connections and net bits of the two are identical (compared
cell by cell).

## Floor plans

| Floor plan | Change from commit e6bd6c4                                              |
|------------|-------------------------------------------------------------------------|
| F0         | none: health region columns 31 to 80, rows 71 to 93                     |
| F2         | health region widened to the map store's rectangle, columns 31 to 124   |
| F0R, F2R   | as F0 and F2, with `registers.` confined to columns 88 to 124, rows 71 to 93 |

## Runs

Ten runs of pass 1 ran side by side from 05:02 on 24 December 2026 with
the options of `flow/pnr.sh` pass 1 (`--placer static --router router2
--tmg-ripup`, one thread, no pass limit), then a router2 heatmap run of
B4 that was stopped once B4 had routed. The runs still routing at 05:31
were stopped.

| Run | Netlist | Floor plan | Seed | Least overused wires (iteration) | Result                                           |
|-----|---------|------------|------|----------------------------------|--------------------------------------------------|
| A4  | N0      | F2         | 4    | 133 (61)                         | diverged, 3,246 at iteration 132, stopped        |
| A1  | N0      | F2         | 1    | 42 (96)                          | diverged, 1,626 at iteration 283, stopped        |
| B4  | N1      | F0         | 4    | 0 (194)                          | routed, every clock met                          |
| B1  | N1      | F0         | 1    | 0 (156)                          | routed, every clock met                          |
| C4  | N1      | F2         | 4    | 0 (104)                          | routed, every clock met                          |
| C1  | N1      | F2         | 1    | 239 (34)                         | diverged, 3,700 at iteration 99, stopped         |
| D4  | N1      | F0R        | 4    | 174 (64)                         | 358 at iteration 99, stopped                     |
| D1  | N1      | F0R        | 1    | 139 (71)                         | 406 at iteration 116, stopped                    |
| E4  | N1      | F2R        | 4    | 122 (56)                         | 159 at iteration 73, stopped                     |
| E1  | N1      | F2R        | 1    | 600 (24)                         | stopped at iteration 24                          |

Clocks of the routed runs (nextpnr's estimate after routing, before the
hold passes of `flow/pnr.sh`):

| Run | clk_fe (50 MHz) | clk_bf (125 MHz) | clk_mem (100 MHz) | clk_host (62.5 MHz) |
|-----|-----------------|------------------|-------------------|---------------------|
| B4  | 69.09           | 133.26           | 103.39            | 130.14              |
| B1  | 72.82           | 130.38           | 120.73            | 139.66              |
| C4  | 73.82           | 129.79           | 112.78            | 138.47              |

```
B4: Info:     iter=194 wires=1048303 overused=0 overuse=0 tmgfail=0 archfail=0
B4: Info: Routing complete.
B4: Info: Max frequency for clock   '$glbnet$clk_bf': 133.26 MHz (PASS at 125.00 MHz)
B4: Elapsed (wall clock) time (h:mm:ss or m:ss): 18:48.23
B4: Maximum resident set size (kbytes): 3484012
```

## Decision

The netlist, not the health region, decided the outcome: with N1 both
seeds routed on the unchanged floor plan, and with N0 neither routed even
with the region widened. Confining the register file (F0R, F2R) made
routing worse on all four runs, so it stays free. Commit 392c364 keeps the
health monitor and the register file whole in synthesis with floor plan F0;
the crossing check reads a flattened cell's own source line past the
instance line. `placement.png` shows B4 (health monitor red, register file
and video port magenta, scheduler yellow, lanes and store blue, front end
orange, memory green).

`scripts/check_names.py` (make names, in CI from commit c88aaca)
passes on N1 and fails on N0:

```
N1: PASS every cell of the health monitor and the register file carries its own instance name
N0:   stray   333  rtl/host/reg_file.sv named under health., for example health.any_published_LUT4_A_Z_LUT4_D_C_LUT4_C_1_Z_TRELLIS_FF_Q
N0: FAIL 618 cells of a kept unit under another name or of another unit under a kept unit's name
```

Not run: seeds 2 and 3 of N1, the hold passes, and the post-route checks;
those belong to the closure runs of the committed netlist
(runs/release-2.1).
