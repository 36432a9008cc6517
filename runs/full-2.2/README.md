# Release 2.2: The Runs of make full

## Run

The targets of make full other than place and route and the flash images
were run from a clean clone of commit 605b089, with an empty HOME and
nothing in build/, on 24 December 2026:

```
make -j6 -k acceptance health-acceptance tb-full gate gate-fault golden-rebuild JOBS=3
```

It exited 0 after 4,729 s (78 min 49 s), beside four place-and-route
seeds and the whole-window capture run below. The synthesized netlist was
4b88efb6…906d, that of commit 37408fa (runs/release-2.2). `make pnr` and
`make flash-release` were not run: with the flow of commit 605b089 pass 1
routing of this netlist diverges, and the flow that routes it, the default
from commit 944acf7, takes longer than this run had (runs/release-2.2), so
there is no upgrade bitstream to put into a flash image. `make tb-capture-full` ran in a second
checkout of the same commit.

## Results

| Target            | Result                                                                                   |
|-------------------|------------------------------------------------------------------------------------------|
| acceptance        | far field 200 of 200 on both images, near focus 200, near with focus off 190, mismatched calibrated 200, mismatched uncalibrated 200 |
| health-acceptance | both judgements pass, margins 1.41 dB healthy and 1.70 dB faulty calibrated, 8.14 and 3.84 dB uncalibrated, in 2,771 s |
| tb-full           | 3 maps equal to the model, map period 39.9974 ms against 39.9974 nominal, 133.180 ms simulated in 908.8 s |
| gate              | tb_gate on the synthesized netlist, 2 maps and 18 register reads equal to the model      |
| gate-fault        | the planted LUT caught with 2 map mismatches                                             |
| golden-rebuild    | commit 33b1cde rebuilt its recorded shipping image, bitstream 10417f1b…2e77              |
| tb-capture-full   | 66 maps and 258,045 of 258,048 capture records equal to the model, capture offload 59.523 MB/s against 59.52, in 14,266 s |

```
far-shipping (--variant shipping): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
far-upgrade (--variant upgrade --unity): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
near-focus (--variant upgrade --range 0.35,1.0 --focus): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 190 of 200)
near-off (--variant upgrade --range 0.35,1.0): acceptance: 190 of 200 positions within 1 pixel (95.0 %), 0 missing acceptance: PASS (required 0 of 200)
mismatch-calibrated (--variant upgrade --mismatch 1 --calibrate): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 190 of 200)
mismatch-off (--variant upgrade --mismatch 1): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 0 of 200)
  calibrated unit, three sets, excess scaled by |w|^2
    healthy verdicts 100800, failed 0, flagged sets 0, unsettled 0
    faulty verdicts 22000, right 22000; source band unjudged in 0 of 2200 windows
  uncalibrated unit, three sets, no weak verdict
    healthy verdicts 100800, failed 0, flagged sets 0, unsettled 0
    faulty verdicts 19666, right 19666; source band unjudged in 0 of 2200 windows
PASS health_acceptance_calibrated: no healthy verdict, every fault failed, margins of at least 1 dB
PASS health_acceptance_uncalibrated: no healthy verdict, every line fault failed and the silent microphone where the verdict is given, margins of at least 1 dB
RESULT map period 39.9974 ms at the video port over 2 maps, nominal 39.9974 ms
RESULT maps checked 3, capture records checked 0, register reads checked 10
PASS tb_full
PASS build/tb/tb_gate (0 failures)
FAIL build/tb/tb_gate (2 failures)
  caught: ERROR tb        13181.480 us  map mismatch: map 0 word 16 of 112: 0x00000023, model 0x0000006d
  caught: ERROR tb        14164.520 us  map mismatch: map 1 word 16 of 112: 0x00000021, model 0x00000069
golden: PASS, commit 33b1cdea422965864cd5db495da44686a7872641 rebuilds its recorded shipping image, copied to build/golden/shipping.bit
```

`make tb-capture-full` ran in the checkout of commit 605b089 beside the
other runs, from 19:05, and passed in 14,266 s (3 h 58 min):

```
RESULT capture offload at the video port 59.523 MB/s over 555.080 ms of frames, budget 59.52 MB/s
RESULT map rate 25.0018 maps/s over 66 map frames, nominal 25.0016 maps/s
RESULT capture records written 258048 in 1981.802 ms, CAPTURE_VALID 258048
RESULT maps checked 66, capture records checked 258045, register reads checked 10
PASS tb_capture_full
```

## Not run

`make pnr` of the upgrade image and `make flash-release`, for the reason
above, so make full as one target was not run and does not pass on this
tree. An earlier run of the same targets from a clean clone of commit
00bf732 (RTL of release 2.2, the health judgement of release 2.1) was
stopped when the machine it ran on was replaced; its logs were lost with
that machine and its figures are not used here.
