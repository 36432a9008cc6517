# Health Monitor Acceptance Run, Commit bf62bc8

## Run

`make acceptance` and then `make health-acceptance` ran in a worktree of
commit bf62bc8, whose model is the model of release 2.1, from 00:12 to
00:23 with other work on the machine (load 7 to 10). The six map runs took
about 4 minutes and the health run 383 s on three threads. The health run
publishes one set per position, the period of map 0, with imaging off and
the monitor at its default limits, and judges every set by the procedure of
the Interface Specification, Section 11.2, with floors measured per
frequency plan as the mean of 16 sets without a source.

## Map runs

Every run met its bar, as in release 2.0.

```
far-shipping (--variant shipping): 200 of 200 positions within 1 pixel (100.0 %), PASS (required 200 of 200)
far-upgrade (--variant upgrade --unity): 200 of 200 (100.0 %), PASS (required 200 of 200)
near-focus (--variant upgrade --range 0.35,1.0 --focus): 200 of 200 (100.0 %), PASS (required 190 of 200)
near-off (--variant upgrade --range 0.35,1.0): 190 of 200 (95.0 %), PASS (required 0 of 200)
mismatch-calibrated (--variant upgrade --mismatch 1 --calibrate): 200 of 200 (100.0 %), PASS (required 190 of 200)
mismatch-off (--variant upgrade --mismatch 1): 200 of 200 (100.0 %), PASS (required 0 of 200)
```

## Health run

The healthy array was never flagged or judged failed, and every planted
fault was caught on every position. The table below gives the healthy
figures against the limits.

| Run          | Largest L | Ones density    | Smallest A/T | Healthy X/M        | Margin to −3 dB | Flagged, failed |
|--------------|-----------|-----------------|--------------|--------------------|-----------------|-----------------|
| far-shipping | 11        | 0.4999 to 0.5001 | 0.1883      | −0.99 to +1.06 dB  | 2.02 dB         | 0, 0            |
| near-off     | 11        | 0.4999 to 0.5001 | 0.1940      | −1.37 to +1.44 dB  | 1.64 dB         | 0, 0            |
| mismatch-off | 11        | 0.4999 to 0.5001 | 0.1947      | −2.85 to +2.28 dB  | 0.16 dB         | 0, 0            |
| Limit        | 1,024     | 0.25 to 0.75     | 0.0625      | −3 dB to +6 dB     |                 |                 |

```
floors over 16 sets: E/P from 1796 to 3912 over every plan, microphone and band
PASS health_acceptance_healthy_array: far-shipping 0 flagged and 0 failed, near-off 0 flagged and 0 failed, mismatch-off 0 flagged and 0 failed
low6db     caught on 200 of 200 positions, X/M at most -4.88 dB, missed on 66 without floors (rule of 2^18)
silent     caught on 200 of 200 positions, X/M at most -9.00 dB, missed on 66 without floors (rule of 2^18)
drawn x from 0.5010 to 0.8693, agreement at x = 3/4 at most 0.8772, above 15/16 on 0 positions
PASS health_acceptance_faults: 11 of 11 faults caught on every position
```

The eleven faults of the faulted run are both lines stuck, the missing
microphone holding every partner 1, none, and a drawn fraction and the
fractions 1/2, 3/4 and 7/8, the open select strap, the 6 dB low and the
silent microphone, each on its own line of one far-shipping stream.

## Findings

- One healthy microphone of mismatch-off (position 29, a −60 dBFS tone
  in the 48.48 kHz band) reads −2.85 dB, 0.16 dB inside the −3 dB limit,
  where the Design Specification, Section 17.6 had expected at least
  1.4 dB of room. The run passes, and another noise seed may fail it.
- The measured floors lie above the estimates of Section 17.6 at the
  higher band centres (3,731 on average at 48.5 kHz against 2,339), so
  the quantisation noise of the modulator was underestimated there.
  Section 17.6 now carries the measured floors.
- The printed checks of the earlier rules (the agreement flag at 15/16 and
  the rule of 2^18) show the misses that findings R17 and R18 describe,
  but the run does not require them.
- Only the period of map 0 is judged per position, and the run does not
  combine the mismatched array with the range of near-off.
