# Release 2.0 of the Upgrade Image, Seeds 4, 1, 2 and 3

## Run

`make synth` and flow/pnr.sh on seeds 1 to 4 side by side at commit
800b30d, with the flow of release 1.0.1 unchanged: the floorplan of the
shipping image, nextpnr on one thread with a fixed environment, hold
checked with the common part of the launch and capture clock paths
removed, spares sized from the first pass's links and placed afresh in
pass 2, then change passes. The machine ran simulations and
out-of-context runs beside them, load average 12 to 14.

```
netlist    01cc056c8c712c3ae12e98fe03de70fc6685ea2fcbb280f8a1375ba2ab55bd84  build/synth/acam_top.json
nextpnr    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
pass1: ACAM_REPORT_DIR=build/pnr/seed4/pass1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1
       --lpf constraints/acam.lpf --json build/synth/acam_top.json --placer static --router router2
       --tmg-ripup --seed 4 --pre-place flow/floorplan.py --post-route flow/post_route.py ...
spared     459606bd03f0105bc8328d110fdc33891cf747ac069be9396d67c5d579cd911b  build/pnr/seed4/acam_top.spares.json
result     pass3
sha256     7ea54d14f257e4d6ceeb97d7df02090dc79a08ddfc3996ed4ca7404cabadfc34  build/pnr/seed4/acam_top.config
sha256     4b006b32fc3625244eddba057e69c139d4c22b5c38cf5f5ea9567b9301f7b7be  build/pnr/seed4/acam_top.bit
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0
```

The netlist has 18,206 LUT4, 8,473 CCU2C, 43,374 flip-flops, 133 DP16KD
and 126 MULT18X18D. Commit 800b30d holds the R16 fix and two changes for
clk_bf: the four step tables of each generator read through their own
copy of the table index, and the map store and the beamformer's clock
crossings reset from a local copy of rst_bf released one cycle later.

## Results

Every seed meets every clock, hold with the common clock path removed,
the crossing check with its Gray-pointer skew bounds, the I/O placement
check and the hold-buffer check, each in its third pass.

| Seed | Spares | Buffers | clk_fe | clk_bf | clk_mem | clk_host | clk_bf margin | Worst hold slack |
|------|--------|---------|--------|--------|---------|----------|---------------|------------------|
| 4    | 72     | 8       | 69.74  | 129.12 | 126.42  | 144.70   | 3.3%          | 0.016 ns clk_bf  |
| 1    | 73     | 11      | 74.83  | 129.40 | 133.08  | 138.43   | 3.5%          | 0.016 ns clk_bf  |
| 2    | 80     | 9       | 76.85  | 127.08 | 132.12  | 142.31   | 1.7%          | 0.016 ns clk_bf  |
| 3    | 67     | 7       | 66.30  | 128.06 | 123.26  | 143.72   | 2.4%          | 0.016 ns clk_bf  |

Clocks in MHz against 50, 125, 100 and 62.5 MHz. The first passes missed
hold on 7, 7, 10 and 1 inputs and the second on 7, 7, 7 and 6, and every
pass met every clock, with clk_bf between 126.36 and 135.24 MHz. Seed 1
routes in every pass.

The clk_bf limit of seed 4 runs from a map store drain register through
the map FIFO's full flag into a header queue word, and those of seeds 1
and 2 are the grid broadcast register into a lane's own copy, one net
across the die:

```
seed 4
clk-to-q  0.40  0.40 Source beam.store.drain_start_..._TRELLIS_FF_Q.Q
routing   1.65  2.05 Net map_fifo.wr_full_LUT4_B_Z_LUT4_C_1_Z[0] (88,78) -> (64,79)
routing   5.22  7.45 Net beam.store.drain_start_..._LUT4_D_1_Z[3] (64,79) -> (59,83)
setup     0.00  7.74 Sink beam.store.header_queue[1]_TRELLIS_FF_Q_133.DI
0.75 ns logic, 6.99 ns routing
seed 2
routing   7.47  7.87 Net beam.grid_u0[0] (62,44) -> (95,44)
setup     0.00  7.87 Sink beam.g_lane[11].grid_u0_k_TRELLIS_FF_Q_1.M
```

Crossings of seed 4:

```
beam.written_cross.meta_sync_reg   clk_fe->clk_bf   bits 16 skew 1.01 ns max 1.54 ns bound  8.0 ns ok
capture_fifo.wr_gray_sync1         clk_fe->clk_mem  bits 11 skew 0.95 ns max 1.46 ns bound 10.0 ns ok
map_fifo.rd_gray_sync1             clk_mem->clk_bf  bits 10 skew 0.25 ns max 0.77 ns bound  8.0 ns ok
map_fifo.wr_gray_sync1             clk_bf->clk_mem  bits 10 skew 0.35 ns max 0.73 ns bound  8.0 ns ok
```

The placement of seed 4 is in placement.png.

`make flash-release` then built both release flashes from the frozen
shipping image and this seed 4 bitstream. The upgraded flash holds the
upgrade image at address 0 (0x000000 to 0x221f6f, 133 EBR, CRC good) and
the shipping image as the golden image. Its primary region of 3,145,728
bytes keeps 909,457 bytes (28.9%) free behind the upgrade image, and the
install payload is that whole region. Power-up and a refresh of the
upgraded flash load the upgrade image, and the corrupted, erased and
interrupted installs load the golden image.

## Not covered

The clk_bf margin of 1.7% to 3.5% lies within the spread of the passes,
in which clk_bf moved by up to 6.5 MHz on one seed. The skew shares by
tree level are assumed. The rebuild of seed 4 from a clean checkout of
commit d43a0a5 gave the same bitstream on the same machine
(runs/full-2.0), and a clean clone of commit 0340234 gave it again on a
second machine of the same kind (runs/full-2.0). The gate-level test
simulates the netlist without the spares and buffers of this routed
image.
