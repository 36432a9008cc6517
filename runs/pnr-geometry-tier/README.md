# Whole Device, Geometry Copy per Tier

## Run

`make synth` and `make seeds` at commit 2266b08, whose RTL is that of this
tree: release 2.0 with the apply taken by PDM period, the beamformer's
broadcast through one register per tier of four lanes, the snapshot and
setup decisions from registered next-state terms, and the last stage of
the focus setup repeated once per tier, so that the geometry stream
reaches each lane's copy from its own tier's register with no cycle
moved. The map store is that of release 2.0. The floorplan leaves free
the capture FIFO's write side and every flip-flop alone in its control
set within its region (71 in this netlist, none split between regions).
Every pass has its 3,600 s limit. Simulations and a CI run shared the
machine, load average 9 to 13.

```
netlist    41f135fa3ddef2a4129e81403efdb000c9198c96501f3e9b8618f7e8a4a0806a  build/synth/acam_top.json
binary     a64ba3295c6e7cc3f5f5f9f6b4b78b44c18d29982c2061ffdb8385c1dcfe01a4  /usr/local/bin/nextpnr-ecp5
passes     ECO_PASSES 6, ECO_TIMEOUT 3600 s, ECO_MARGIN 0.0 ns, PASS_TIMEOUT 3600 s
LUT and flip-flop pairs in regions apart: 0, flip-flops alone in their control set: 71, cells left free: 71
```

The netlist has 18,137 LUT4, 8,475 CCU2C, 43,785 flip-flops, 133 DP16KD
and 126 MULT18X18D. All four seeds legalised within minutes in every pass.

## Results

Seeds 4, 2 and 3 meet every clock, hold, the I/O and buffer checks and
the crossing check in pass 3, and seed 1 meets hold but misses clk_bf by
0.3%. Clocks in MHz against 50, 125, 100 and 62.5 MHz.

| Seed | clk_bf pass 1 | pass 2 | pass 3 | clk_fe | clk_mem | clk_host | clk_bf margin | Spares | Buffers | Result            |
|------|---------------|--------|--------|--------|---------|----------|---------------|--------|---------|-------------------|
| 4    | 125.68        | 137.19 | 137.23 | 70.00  | 118.62  | 137.57   | 9.8%          | 69     | 7       | met               |
| 1    | 128.01        | 138.77 | 124.67 | 66.17  | 124.25  | 135.04   | −0.3%         | 70     | 6       | clk_bf missed     |
| 2    | 128.80        | 134.70 | 143.62 | 69.76  | 113.05  | 138.54   | 14.9%         | 72     | 13      | met               |
| 3    | 131.42        | 127.63 | 127.06 | 64.24  | 116.46  | 135.19   | 1.6%          | 71     | 2       | met               |

```
route 1, pack 0, timing and crossings 1, hold 0 (pass3), io 0, buffers 0    seed 1
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0    seeds 2, 3, 4
sha256     59ffa0d511333e447ba3ad47d184036ffb25c9a76ffcd8f715e3d559c954e337  build/pnr/seed4/acam_top.bit
```

The worst hold slack is 0.016 ns on every seed. The routed crossing check
with the crossing list of the netlist (765 of 765 inputs classified) found
717 of 717 listed inputs on every seed and passed, with beam.next_map at
1.57 to 2.36 ns against 16 ns. It was run on the finished folders,
because the flow of commit 2266b08 predates its call in flow/pnr.sh.

The change pass routes the whole design again, and clk_bf moved by up to
14 MHz between passes 2 and 3 (seed 1 from 138.77 to 124.67 MHz, seed 2
from 134.70 to 143.62 MHz). The final limits lie in the lanes and the map
store:

```
seed 1
routing  5.73  8.02 Net beam.store.emit_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z (66,78) -> (38,77)
setup    0.00  8.02 Sink beam.store.header_queue[0]_TRELLIS_FF_Q_142.CE
0.57 ns logic, 7.45 ns routing
seed 3
routing  2.21  6.07 Net beam.g_lane[4].lane_unit.generator.delay_limited_LUT4_Z_D[2] (37,32) -> (37,36)
setup    0.04  7.87 Sink beam.g_lane[4].lane_unit.generator.phase_multiplier.multiplier.B10
1.16 ns logic, 6.71 ns routing
```

In pass 1 the limits were the beamformer's control, which the floorplan
places freely: the snapshot and setup decision (seed 4), the geometry
setup counters 62 columns from the setup state (seed 2) and the
descriptor capture strobe into the descriptor register (seed 3, 7.21 ns
of routing).

Out of context, `flow/ooc.py --seed N beamformer` on this RTL gave
166.3 MHz on seed 2 and 165.1 MHz on seed 3 against 166.7 MHz, limited
inside a lane's delay generator (a step table into its base register,
and the rounded delay into its limit).

The placement of seed 4 is in placement.png.

## Not covered

Seed 1 misses clk_bf, so the whole device meets every clock and hold on
three of the four seeds. The flash images were not built from this
seed 4 bitstream, and make full was not run on this RTL. tb-full,
tb-capture-full, the calibration procedure and the acceptance runs were
not run again on it.
