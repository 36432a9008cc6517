# make full Record, Release 2.0

## Run

A clean clone of commit 9410c3c, whose RTL, model and flow equal those of
commit 800b30d, ran `make -j6 -k full JOBS=4` with an empty HOME and
nothing in build/, from 11:52 to 14:40, beside a CI run in its first
25 minutes (load average 15 to 19, then 3 to 6). The target runs the six
acceptance runs, tb-full, tb-capture-full, gate and gate-fault on the
upgrade netlist, place and route of the upgrade image on seed 4 with its
change passes, the rebuild of the frozen shipping image from its release
commit, and then flash-release with both images. make full exited 0 after
167 min 21 s.

## Results

| Part            | Result                                                                                       |
|-----------------|----------------------------------------------------------------------------------------------|
| acceptance      | far field 200 of 200 on both images, near focus 200 of 200, mismatched array 200 of 200 calibrated and uncalibrated |
| tb-full         | 3 maps equal to the model, map period 39.9974 ms at the video port                           |
| tb-capture-full | 258,048 records written, 258,045 checked, 66 maps equal to the model, every rate within 1% of its budget, 2.65 s simulated |
| gate            | tb_gate on the synthesized netlist equal to the model, 14.524 ms simulated                   |
| gate-fault      | planted LUT fault caught, 2 map mismatches                                                   |
| synth           | netlist sha256 01cc056c…55bd84, equal to that of runs/release-2.0                            |
| pnr, seed 4     | every clock and hold met in pass 3; spared netlist 459606bd…911b and bitstream (sha256 4b006b32…b7be) equal to those of runs/release-2.0 |
| golden-rebuild  | commit 33b1cde rebuilt in its own tree, sha256 10417f1b…2e77 as recorded in flow/golden.txt  |
| flash-release   | check and every boot decode passed; factory, install and upgraded images byte-equal to those of the working tree |

```
PASS build/tb/tb_full (0 failures)
PASS build/tb/tb_capture_full (0 failures)
RESULT maps checked 66, capture records checked 258045, register reads checked 5
PASS build/tb/tb_gate (0 failures)
  caught: ERROR tb        13041.288 us  map mismatch: map 0 word 16 of 112: 0x00000023, model 0x0000006d
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0
sha256     4b006b32fc3625244eddba057e69c139d4c22b5c38cf5f5ea9567b9301f7b7be  build/pnr/seed4/acam_top.bit
golden: PASS, commit 33b1cdea422965864cd5db495da44686a7872641 rebuilds its recorded shipping image
boot: PASS
eaf85b4d22c1904f1bc3191aa8ab9815da94c77439e50c6896289e51cefd2d66  build/flash/release/factory.bin
2e94603c282e5142e7a3ace8175d2be7383363b46b8bb55a857f94408d06fbec  build/flash/release/upgraded.bin
real	167m20.802s
rc=0
```

An earlier clean clone, of commit d43a0a5, passed every part but
tb-capture-full, which was still running when its session ended.

## Second Machine

A clean clone of commit 0340234, whose RTL, model and flow equal those of
commit 9410c3c, ran `make -j6 -k full JOBS=4` once on another machine of
the same kind (15 cores), with an empty HOME and nothing in build/. It
exited 0 after 104 min 54 s. Its figures are listed below as that run
reported them; its logs are not kept here.

| Part            | Result on the second machine                                                                 |
|-----------------|----------------------------------------------------------------------------------------------|
| acceptance      | far field 200 of 200 on both variants with equal results, near 200 focused and 190 unfocused, mismatched 200 and 200 |
| tb-full         | passed                                                                                       |
| tb-capture-full | 66 maps and 258,045 capture records checked                                                  |
| gate            | passed; gate-fault caught with 2 mismatches                                                  |
| synth           | netlist sha256 01cc056c…55bd84                                                               |
| pnr, seed 4     | pass 3 met every check with 8 buffers, bitstream sha256 4b006b32…b7be                        |
| golden-rebuild  | commit 33b1cde gave sha256 10417f1b…2e77                                                     |
| flash-release   | factory.bin eaf85b4d… and upgraded.bin 2e94603c…, each equal to the figures above; every boot decode passed |

Every checksum equals that of the first machine, so the netlist, every
place-and-route pass of seed 4 and both flash images are reproduced on a
second machine. The same run counted 2,451 register inputs of the upgrade
netlist with no launch in their own clock domain, which the crossing
check of the Design Specification, Section 14 classifies.

## Not covered

The second machine ran the flow once, so its own run-to-run repeatability
is not shown. The failed reproduction of commit 4afe9ff on a second
machine (runs/pnr-determinism) keeps its unknown cause.
