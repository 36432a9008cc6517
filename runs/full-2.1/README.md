# make full Record, Release 2.1

## Run

A clean clone of commit 392c364 ran `make -j6 -k full JOBS=4` with an
empty HOME and nothing in build/, from 05:32 to 08:26 on 24 December 2026,
beside place and route of seeds 1 to 3, two CI runs and other
simulations (load average 8 to 13). make full passed in 173 min 35 s.

## Results

| Part              | Result                                                                                       |
|-------------------|----------------------------------------------------------------------------------------------|
| acceptance        | far field 200 of 200 on both images, near focus 200 of 200, mismatched array 200 of 200 calibrated and uncalibrated, near-off 190 of 200 |
| health-acceptance | healthy arrays of far-shipping, near-off and mismatch-off never flagged or failed; 11 of 11 faults caught on every position |
| tb-full           | 3 maps equal to the model, map period 39.9974 ms at the video port                           |
| tb-capture-full   | 258,048 records written, 258,045 checked, 66 maps equal to the model, map rate 25.0018 maps/s, capture offload 59.523 MB/s against 59.52, 2.65 s simulated |
| gate              | tb_gate on the synthesized netlist of commit 392c364 equal to the model                      |
| gate-fault        | planted LUT fault caught, 2 map mismatches                                                   |
| pnr, seed 4       | every clock, hold, crossing, I/O and buffer check met in pass 3, clk_bf 133.46 MHz, bitstream sha256 9bb72472…a2610 (runs/seeds-392c364) |
| golden-rebuild    | commit 33b1cde rebuilt in its own tree, sha256 10417f1b…2e77 as recorded                      |
| flash-release     | factory.bin sha256 eaf85b4d…2d66 and upgraded.bin b5b3c57d…20ff, byte-equal to runs/flash-2.1, check and five boot decodes pass |

```
PASS tb_capture_full
RESULT maps checked 66, capture records checked 258045, register reads checked 10
PASS build/tb/tb_gate (0 failures)
  caught: ERROR tb        13181.480 us  map mismatch: map 0 word 16 of 112: 0x00000023, model 0x0000006d
route 0, pack 0, timing and crossings 0, hold 0 (pass3), io 0, buffers 0
golden: PASS, build/golden/shipping.bit is the shipping image of commit 33b1cdea422965864cd5db495da44686a7872641
  primary region of 3145728 bytes has 897867 bytes (28.5%) free behind the primary image
check: PASS
rc 0 10415 s
```

The selftest-whole target and the checks added after commit 392c364
(make names, tb-ungated, selftest-no-precharge) are not part of make full.

## Second machine, commit d39b691

A clean clone of commit d39b691 ran `make -j6 -k full JOBS=4` once on
another machine of the same kind (15 cores), with an empty HOME and nothing
in build/. It exited 0 after 2 h 43 min 18 s, and every figure below equals
that of the run above.

| Part              | Result                                                                                       |
|-------------------|----------------------------------------------------------------------------------------------|
| acceptance        | the recorded counts of the six runs                                                          |
| health-acceptance | 0 healthy microphones flagged or failed, 11 of 11 faults caught, mismatch-off margin 0.16 dB to −3 dB |
| tb-full           | passed                                                                                       |
| tb-capture-full   | 66 maps and 258,045 capture records checked                                                  |
| gate, gate-fault  | gate passed, the planted fault caught with 2 map mismatches                                  |
| netlist           | sha256 698ffe98…4634                                                                         |
| pnr, seed 4       | every check met in pass 3 with 11 buffers, bitstream sha256 9bb72472…2610                     |
| golden-rebuild    | commit 33b1cde, sha256 10417f1b…2e77                                                         |
| flash-release     | factory.bin eaf85b4d…2d66 and upgraded.bin b5b3c57d…20ff, equal to runs/flash-2.1            |

The log of that run is not kept here, and its load was not recorded.

## Earlier run, commit 09b20ea

A clean clone of commit 09b20ea ran `make -j6 -k full JOBS=4` with an
empty HOME and nothing in build/, from 01:26 to 04:31, beside place and
route of seeds 1 to 3, a CI run and other simulations (load average 9 to
30). make full failed after 184 min 52 s, on place and route of seed 4
alone, so flash-release did not run.

Results of that run:

| Part              | Result                                                                                       |
|-------------------|----------------------------------------------------------------------------------------------|
| acceptance        | far field 200 of 200 on both images, near focus 200 of 200, mismatched array 200 of 200 calibrated and uncalibrated, near-off 190 of 200 |
| health-acceptance | healthy arrays of far-shipping, near-off and mismatch-off never flagged or failed; 11 of 11 faults caught on every position |
| tb-full           | 3 maps equal to the model, map period 39.9974 ms at the video port                           |
| tb-capture-full   | 258,048 records written, 258,045 checked, 66 maps equal to the model, map rate 25.0018 maps/s, capture offload 59.523 MB/s against 59.52, 2.65 s simulated |
| gate              | tb_gate on the synthesized netlist equal to the model                                        |
| gate-fault        | planted LUT fault caught, 2 map mismatches                                                   |
| pnr, seed 4       | stopped by the 3,600 s limit in pass 1 routing (runs/release-2.1)                             |
| golden-rebuild    | commit 33b1cde rebuilt in its own tree in 3,342 s, sha256 10417f1b…2e77 as recorded           |
| flash-release     | not run, no 2.1 image                                                                        |

```
PASS health_acceptance_faults: 11 of 11 faults caught on every position
PASS build/tb/tb_capture_full (0 failures)
RESULT maps checked 66, capture records checked 258045, register reads checked 10
  caught: ERROR tb        13181.480 us  map mismatch: map 0 word 16 of 112: 0x00000023, model 0x0000006d
golden: PASS, commit 33b1cdea422965864cd5db495da44686a7872641 rebuilds its recorded shipping image, copied to build/golden/shipping.bit
FAIL time limit: pass 1: stopped after 3600 s in routing, last line: Info:     iter=63 wires=1093723 overused=10004 overuse=10160 tmgfail=2284 archfail=NA
make: *** [Makefile:106: pnr] Error 1
```

The selftest-whole target was added after this run and ran on its own
(runs/sdram-selftest).
