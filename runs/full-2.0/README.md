# make full Record, Release 2.0

## Run

A clean clone of commit d43a0a5, whose RTL, model and flow equal those of
commit 800b30d, ran `make -j5 -k full JOBS=4` with an empty HOME and
nothing in build/, beside CI, two long simulations and out-of-context
runs (load average 7 to 19). The target runs the six acceptance runs,
tb-full, tb-capture-full, gate and gate-fault on the upgrade netlist,
place and route of the upgrade image on seed 4 with its change passes,
the rebuild of the frozen shipping image from its release commit, and then
flash-release with both images.

## Results

| Part            | Result                                                                                       |
|-----------------|----------------------------------------------------------------------------------------------|
| acceptance      | far field 200 of 200 on both images with equal result files, near focus 200 of 200 (190 with focus off), mismatched array 200 of 200 calibrated and uncalibrated |
| tb-full         | 3 maps equal to the model, map period 39.9974 ms at the video port                           |
| gate            | tb_gate on the synthesized netlist equal to the model, 14.52 ms simulated                    |
| gate-fault      | planted LUT fault caught, 2 map mismatches                                                   |
| synth           | netlist sha256 01cc056c…55bd84, equal to that of runs/release-2.0                            |
| pnr, seed 4     | every clock and hold met in pass 3; the first two passes, the spared netlist, the configuration and the bitstream (sha256 4b006b32…b7be) equal to those of runs/release-2.0 byte for byte |
| golden-rebuild  | commit 33b1cde rebuilt in its own tree, sha256 10417f1b…2e77 as recorded in flow/golden.txt  |
| tb-capture-full | still running when this record was written, at 1.26 s of 2.65 s after 99 minutes            |
| flash-release   | not yet reached by make, which runs it after tb-capture-full                                  |

```
far field: upgrade with unity tables equal to the shipping image, every position
PASS build/tb/tb_full (0 failures)
PASS build/tb/tb_gate (0 failures)
  caught: ERROR tb        13041.288 us  map mismatch: map 0 word 16 of 112: 0x00000023, model 0x0000006d
golden: PASS, commit 33b1cdea422965864cd5db495da44686a7872641 rebuilds its recorded shipping image
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0
sha256     4b006b32fc3625244eddba057e69c139d4c22b5c38cf5f5ea9567b9301f7b7be  build/pnr/seed4/acam_top.bit
```

`make flash-release` was then run by hand in the same clone on the two
rebuilt bitstreams. Its check and every boot decode passed, and the
factory and upgraded flash images are byte for byte those of the working
tree (runs/release-2.0).

## Not covered

make full has not finished, because tb-capture-full runs at about 0.2 ms
of simulated time per second on this loaded machine and needs about three
hours. The same case passed on the upgrade RTL of commit 0e161af, and its
run on commit 800b30d is recorded in runs/tb-capture-full. The clean
checkout ran on the machine that made runs/release-2.0, so the
reproduction on a second machine is not shown.
