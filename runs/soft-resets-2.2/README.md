# Release 2.2 with the Soft-Reset Fixes

## Faults and fixes

A soft reset of one clock domain in mid-traffic broke four rules of the
ACAM Interface Specification and the ACAM Design Specification at the
ports of the upgrade image of commit e7b882d. Commit 8bde81b fixes each at
its cause:

| Fault | Cause | Fix |
|-------|-------|-----|
| A capture frame request that a memory reset meets ends in neither IRQ_STATUS bit 3 nor bit 4, the waiting one too; one whose frame a host reset abandons likewise | the register side forgot a request once it entered the crossing, and the memory reset cleared it in the frame reader and the crossings without a refusal; the frame reader refused no abandoned frame | acam_top counts each taken request open until bit 3 or 4 and refuses every open one when STATUS bit 3 falls; the two end crossings count up to three pulses instead of merging them; the frame reader refuses an abandoned capture frame |
| MAP_COUNT, MAP_DROPPED, BF_SATURATION, CAPTURE_ARM_INDEX and CAPTURE_DROPS read 0 in or after a soft reset, and bits 2 and 5 rise at its edges | map_writer and capture_source cleared their counters on rst_mem and rst_fe; memory_status_cross and beam_status_cross were reset by rst_mem and rst_bf and drove 0 meanwhile | the counters clear on rst_reg alone (count_reset_mem is new); the map and beamformer counters cross in handshakes reset by the register reset only (map_status_cross is new) |
| Header word 1 of a test frame counts about one per clk_mem cycle of a host reset | the abandon branch of frame_reader set FRAME_DRAIN in every cycle, overriding the step to FRAME_IDLE | the branch leaves a draining frame alone |
| VID_FV falls 2L after the last line of a frame cut by a memory reset | video_port went from SEND_GAP to SEND_LAG at the cut marker and spent a second L | it goes to SEND_IDLE |

The shipping image of commit 33b1cde shares the first, second and fourth
faults and is frozen. It has no test frames.

## Cases

Eleven short cases (commit c6ba0eb) fail on the RTL of e7b882d and pass on
that of 8bde81b; their failures are listed in the ACAM Ultrasonic Leak
Camera: Top-Level Testbench, Section 7. Two of them read every register of
the map before, during and after each of the four soft resets.

```
tb_capture_cut_mem   e7b882d  register value: period 10050: IRQ_STATUS 0x00000000, expected 0x00000010 under mask 0x00000018
tb_capture_cut_mem   e7b882d  frame tail: capture frame of 6 lines, cut short: FV fell 64 PCLK cycles after the last LV fall, expected 32
tb_testframe_host    e7b882d  test frame: frame 1: ... byte 4 read 0xd0 expected 0x01
tb_keep_bf           e7b882d  period 39100: IRQ_STATUS 0x00000004, expected 0x00000000
```

## Checks of the netlist and the short runs

| Check | Result | Commit |
|-------|--------|--------|
| Netlist a204b6f6…, synth_ecp5 | 21,499 LUT4, 8,859 CCU2C, 47,412 FF, 726 DPR16X4, 138 DP16KD, 127 MULT18X18D (98 LUT4, −17 CCU2C and 20 FF against 2fee7a0b…) | 8bde81b |
| make names | 78,761 cells of 13 units under their own instance paths | c6ba0eb |
| make crossings | 991 of 991 inputs classified, 2,063 of 2,063 inputs without a launch of their own domain explained | c6ba0eb |
| CI (`make -j12 ci JOBS=4`, clean clone, empty HOME) | passed in 937 s beside four place-and-route runs and tb-capture-full | c6ba0eb |
| make tb-coverage | 96.7% (3,292 of 3,405 lines), clean clone, 1,466 s | c6ba0eb |
| make tb-full | 3 maps equal to the model, map period 39.9974 ms | 8bde81b |
| make tb-capture-full | 258,048 records, 258,045 offloaded and 66 maps equal to the model, capture offload 59.523 MB/s against 59.52, every stream within its budget, 9,981 s | 8bde81b |
| make acceptance, health-acceptance | all six runs and both health runs pass | 8bde81b |
| make gate, gate-fault | tb_gate 0 failures on the netlist; the planted LUT caught with 2 failures | 8bde81b |
| make golden-rebuild | commit 33b1cde gives 10417f1b…2e77 in 2,564 s | 8bde81b |

## Place and route

flow/pnr.sh ran seeds 1 to 4 of netlist a204b6f6… side by side from 22:24
on 25 December 2026, beside CI, the cases above and the full-size runs
(load average 5 to 21). Pass 1 carried 128 spares.

| Seed | Router2 iterations | Router2 time | Pass 1 wall time | clk_bf | clk_mem | clk_fe | clk_host | Hold misses (links) |
|------|--------------------|--------------|------------------|--------|---------|--------|----------|---------------------|
| 1 | 2,743 | 4,694 s | 1 h 31 min | 123.61 MHz, fails | 119.70 MHz | 73.58 MHz | 153.59 MHz | 5 (9) |
| 2 | 2,950 | 5,178 s | 1 h 39 min | 145.03 MHz | 110.82 MHz | 63.96 MHz | 153.30 MHz | 2 (3) |
| 3 | 3,148 | 5,289 s | 1 h 40 min | 126.63 MHz | 117.84 MHz | 71.17 MHz | 155.04 MHz | 1 (8) |
| 4 | 3,689 | 6,311 s | 1 h 57 min | 127.73 MHz | 103.18 MHz | 79.18 MHz | 162.05 MHz | 9 (14) |

Pass 1 of seed 1 misses clk_bf on the map store's header queue enable:

```
clk-to-q  0.40  0.40 Source beam.store.copy_take_TRELLIS_FF_Q.Q
routing   3.05  3.44 Net beam.store.copy_take[0] (85,87) -> (75,89)
logic     0.18  3.62 Source beam.store.map_fifo_write_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C.F
routing   4.47  8.09 Net beam.store.map_fifo_write_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z (75,89) -> (102,90)
setup     0.00  8.09 Sink beam.store.header_queue[0]_TRELLIS_FF_Q_86.CE
```

This is the path that limited the store in earlier runs (runs/ooc-map-store,
runs/pnr-seeds-a71e957). None of the changed logic lies on it.

## Change pass

flow/pnr.sh made the listed links' spares into hold buffers and routed the
whole design again with the placement of pass 1 (pass 2).

Seed 1 closed at 01:24 on 26 December 2026, 3 h 0 min after its start:
9 of the 128 spares became hold buffers, router2 needed 2,208 iterations
in 5,162 s, and every check of flow/pnr.sh passed. clk_bf rose from
123.61 MHz in pass 1 to 134.61 MHz, above the 131.3 MHz that the release
asks of the committed seed and one other.

```
clk_fe    target   50.0 MHz  achieved   65.24 MHz  met
clk_bf    target  125.0 MHz  achieved  134.61 MHz  met
clk_mem   target  100.0 MHz  achieved  112.45 MHz  met
clk_host  target   62.5 MHz  achieved  152.07 MHz  met
posedge clk_bf    36649   53353    0.552    0.536  0.30   0.016   0.026   0.316  met       spine
posedge clk_fe    18539   45856    0.861    0.837  0.42   0.024   0.289   0.444  met       centre
posedge clk_host    303     637    0.889    0.682  0.30   0.207   0.311   0.507  met       spine
posedge clk_mem    2660    6734    0.933    0.802  0.42   0.131   0.220   0.551  met       centre
943 of 943 classified inputs found routed, 0 not matched
PASS routed crossing bounds, 0 failure(s)
every port has its expected register, every I/O cell register sits at its pad's own site
hold buffers: 9 spares in use, 9 identities with their input routed (2 on B, 4 on C, 3 on D)
route 0, pack 0, timing and crossings 0, hold 0 (pass2), io 0, buffers 0
sha256     e94626b70b0bb65cd087849f1510d8dde8b7da2f80400c377b8978b8f134af17  acam_top.config
sha256     708b848fc1395ad8d0a8d6a5eb42bf34e003f5fa2b43d2cc7d4b9340ae73ad92  acam_top.bit
```

`scripts/hold_reconcile.py` on the closed image of seed 1:

```
PASS 2843 of 2843 routed inputs matched, 2063 of 2063 synthesized inputs found routed
```

placement-seed1-pass2.png shows the closed image of seed 1 (one pixel per
tile, coloured by unit).

Seed 3, the committed seed, closed at 02:23, 4 h 0 min after its start:
8 spares became hold buffers, router2 needed 3,442 iterations in 8,146 s,
and every check passed with clk_bf at 133.67 MHz (126.63 MHz in pass 1).

```
clk_fe    target   50.0 MHz  achieved   69.72 MHz  met
clk_bf    target  125.0 MHz  achieved  133.67 MHz  met
clk_mem   target  100.0 MHz  achieved  114.34 MHz  met
clk_host  target   62.5 MHz  achieved  155.28 MHz  met
posedge clk_bf    36649   53353    0.552    0.536  0.30   0.016   0.026   0.316  met       spine
posedge clk_fe    18539   45856    0.552    0.536  0.30   0.016   0.026   0.316  met       spine
posedge clk_host    303     637    0.889    0.682  0.30   0.207   0.311   0.507  met       spine
posedge clk_mem    2660    6734    0.819    0.674  0.30   0.145   0.257   0.445  met       spine
943 of 943 classified inputs found routed, 0 not matched
PASS routed crossing bounds, 0 failure(s)
every port has its expected register, every I/O cell register sits at its pad's own site
hold buffers: 8 spares in use, 8 identities with their input routed (2 on B, 2 on C, 4 on D)
route 0, pack 0, timing and crossings 0, hold 0 (pass2), io 0, buffers 0
sha256     fe18aa504811f7e65bccbc7da04af9c941e793fc4f83e3cdce2cb1d9bfc22a41  acam_top.config
sha256     8b43bb850ba9f8dc57bb448dd165aa6ab8283fb45ba460c4897c8e6bfee25c28  acam_top.bit
PASS 2843 of 2843 routed inputs matched, 2063 of 2063 synthesized inputs found routed
```

placement-seed3-pass2.png shows it.

Seed 4 closed at 03:08, 4 h 44 min after its start: 14 spares became hold
buffers, router2 needed 4,648 iterations in 9,827 s, and every check
passed with clk_bf at 139.24 MHz (127.73 MHz in pass 1).

```
clk_fe    target   50.0 MHz  achieved   72.46 MHz  met
clk_bf    target  125.0 MHz  achieved  139.24 MHz  met
clk_mem   target  100.0 MHz  achieved  106.81 MHz  met
clk_host  target   62.5 MHz  achieved  154.97 MHz  met
posedge clk_bf    36649   53353    0.552    0.536  0.30   0.016   0.026   0.316  met       spine
posedge clk_fe    18539   45856    0.852    0.837  0.42   0.015   0.268   0.435  met       centre
posedge clk_host    303     637    0.792    0.562  0.18   0.230   0.299   0.410  met       row branch
posedge clk_mem    2660    6734    0.928    0.802  0.42   0.126   0.217   0.546  met       centre
943 of 943 classified inputs found routed, 0 not matched
PASS routed crossing bounds, 0 failure(s)
hold buffers: 14 spares in use, 14 identities with their input routed (1 on B, 8 on C, 5 on D)
route 0, pack 0, timing and crossings 0, hold 0 (pass2), io 0, buffers 0
sha256     bf1696f946b361884a158d1fd4fe72952663bf35d6cd824d3ae7986a2624165d  acam_top.config
sha256     517e993e36db065f2917784b203499437c2e55670263673f8ce3bfbd974142d5  acam_top.bit
PASS 2843 of 2843 routed inputs matched, 2063 of 2063 synthesized inputs found routed
```

The change pass of seed 2 had not ended when these records were written:
router2 swung between about 50 and 180 overused wires from iteration 2,000
on and had 84 after 4,773 iterations at 03:08, 3 h into the pass. It was
stopped with the session, so seed 2 of this netlist is reported as not
closed.

## Upgraded flash

make flash-release SEED=3 built the factory and upgraded flashes from the
rebuilt shipping image and seed 3's bitstream. The check and all five boot
decodes passed, 897,867 bytes (28.5%) of the primary region are free,
factory.bin is unchanged (eaf85b4d…2d66) and upgraded.bin is
9816c96d…78b9. The same target with seed 1 had also passed
(upgraded.bin 2d171734…ca25).
