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

# Combined Health Runs, Commits 53527d1 to 895c84c

## Cause

The run above judged one set per position and never put the mismatch and
the range of a near source in one stream. On one set at −60 dBFS the
spread of the set adds to both, and a healthy microphone can then read
below the −3 dB limit. A failed microphone has its weights zeroed, so such
a verdict takes a working microphone out of every map.

## Run

`make health-acceptance` now takes the mismatched array with the source at
0.350 m or 1.000 m on every one of the 200 positions, with 11 noise seeds
per position and the sets of maps 0, 1 and 2 of each stream. The first
seed of a position is the healthy array and the other ten carry the
eleven faults. Floors and weights come from 16 quiet sets and from the
reference capture of the calibration procedure, once per frequency plan.
The streams are kept in `records.bin`, and `make health-judge` judges them
again in about a second. `HEALTH_SEEDS` moves the run to other seeds.

Four runs were made on four threads with the load of the machine at 11 to
14, each in about 25 minutes and 97 to 101 minutes of processor time. The
third ran as `make health-acceptance HEALTH_SEEDS=22` after every limit
had been placed, and the last repeated the first at the final commit.

| Seeds    | Simulated at | Wall time    | Result at that commit                                         |
|----------|--------------|--------------|---------------------------------------------------------------|
| 0 to 10  | 53527d1      | 24 min 28 s  | FAIL uncalibrated, silent microphone only 0.06 dB below M/16  |
| 11 to 21 | 1f4f2cf      | 25 min 33 s  | FAIL both, silent microphone only 0.66 and 0.55 dB below M/12 |
| 22 to 32 | 895c84c      | 23 min 34 s  | PASS both                                                     |
| 0 to 10  | b730092      | 25 min 2 s   | PASS both, streams byte-equal to those of 53527d1             |

## Fixes

Commit 53527d1 judges the mean excess of three consecutive sets, scales
each excess by the gain |w|² of the measured weight on a calibrated band,
and gives no weak verdict on an uncalibrated band. A line fault needs a
flag in all three sets. Its run failed on the uncalibrated unit, because a
microphone with no acoustic input read −12.10 dB against the silent limit
of −12.04 dB.

```
uncalibrated unit, three sets, no weak verdict
  smallest margin, faulty below -12.04 dB: 0.06 dB at position 28 seed 2 set 0 (tone -60 dBFS band 1, 0.35 m) silent mic 8
FAIL health_acceptance_uncalibrated: no healthy verdict, every line fault and silent microphone failed, margins of at least 1 dB
```

Commit 1f4f2cf moved the silent limit to M/12, between the lowest 6 dB low
reading and the highest silent one of that run, which then passed. The
run on seeds 11 to 21 did not confirm it.

```
calibrated unit, three sets, excess scaled by |w|^2
  smallest margin, faulty reading to its limits: 0.66 dB at position 28 seed 16 set 0 (tone -60 dBFS band 1, 0.35 m) silent mic 20 band 1
FAIL health_acceptance_calibrated: no healthy verdict, every fault failed, margins of at least 1 dB
```

The excess of a microphone with no acoustic input is floor noise, which
scales with the floor and not with the source. Where the median excess
is little above the floor (−60 dBFS in the upper bands) it came within
1.78 dB of the lowest 6 dB low reading over both runs, so no silent limit
can leave 1 dB on both sides. Commit 895c84c gives the silent verdict only
where the median is at least twice the mean floor, so such a microphone
is judged weak there on a calibrated unit and not failed on an
uncalibrated one. With a weak verdict not given, a negative excess no
longer sets it. Both runs pass with that judgement.

```
calibrated unit, three sets, excess scaled by |w|^2
  healthy verdicts 100800, failed 0, flagged sets 0, unsettled 0
  faulty verdicts 22000, right 22000; source band unjudged in 0 of 2200 windows
  healthy X/M -1.60 to +1.40 dB, 6 dB low -9.56 to -4.71 dB, silent at most -11.92 dB, -13.97 dB where its verdict is given
  smallest margin, healthy above the low limits: 1.41 dB at position 160 seed 10 set 0 (tone -60 dBFS band 1, 0.35 m) mic 63 band 1
  smallest margin, healthy below +6.02 dB: 4.62 dB at position 40 seed 0 set 0 (noise -14 dBFS band 0, 0.35 m) mic 21 band 1
  smallest margin, faulty reading to its limits: 1.70 dB at position 181 seed 7 set 0 (noise -60 dBFS band 0, 0.35 m) low6db mic 39 band 0
  silent microphone failed weak where the silent verdict is not given: 336
uncalibrated unit, three sets, no weak verdict
  healthy X/M -2.74 to +2.43 dB, 6 dB low -10.16 to -3.66 dB, silent at most -12.10 dB, -14.63 dB where its verdict is given
  smallest margin, faulty reading to its limits: 3.84 dB at position 122 seed 6 set 0 (noise -60 dBFS band 1, 0.35 m) silent mic 44 band 1
  low6db                   right verdict in 0 of 0 windows, no verdict given in 2000
  silent                   right verdict in 1666 of 1666 windows, no verdict given in 334
PASS health_acceptance_calibrated: no healthy verdict, every fault failed, margins of at least 1 dB
PASS health_acceptance_uncalibrated: no healthy verdict, every line fault failed and the silent microphone where the verdict is given, margins of at least 1 dB
```

The run on seeds 22 to 32 then passed with the same judgement. The lines
below come from `make health-judge` at commit 51a7670 on its streams,
which gives the same verdicts and adds the highest reading of the silent
microphone, and the last line from the run.

```
calibrated unit, three sets, excess scaled by |w|^2
  healthy X/M -1.87 to +1.46 dB, 6 dB low -7.72 to -4.61 dB, silent at most -9.87 dB, -15.35 dB where its verdict is given
  smallest margin, healthy above the low limits: 1.14 dB at position 160 seed 24 set 0 (tone -60 dBFS band 1, 0.35 m) mic 63 band 1
  smallest margin, faulty reading to its limits: 1.60 dB at position 98 seed 32 set 0 (tone -60 dBFS band 1, 0.35 m) low6db mic 59 band 1
uncalibrated unit, three sets, no weak verdict
  healthy X/M -2.92 to +2.54 dB, 6 dB low -8.65 to -3.84 dB, silent at most -10.74 dB, -15.76 dB where its verdict is given
PASS health_acceptance_calibrated: no healthy verdict, every fault failed, margins of at least 1 dB
PASS health_acceptance_uncalibrated: no healthy verdict, every line fault failed and the silent microphone where the verdict is given, margins of at least 1 dB
health acceptance: 1414 s
```

The table below compares the judgement of release 2.1 with the final one
on seeds 0 to 10. Margins are in dB, the low margin to −3 dB or, where no
weak verdict is given, to the silent limit where it is given.

| Judgement                    | Healthy reading  | Low margin | Faulty margin | Healthy failed | Right fault verdicts |
|------------------------------|------------------|------------|---------------|----------------|----------------------|
| release 2.1, each set alone  | −3.32 to +3.03   | −0.31      | −3.00         | 7 of 302,400   | 65,967 of 66,000     |
| calibrated, each set alone   | −2.35 to +1.67   | 0.66       | 0.35          | 0 of 302,400   | 66,000 of 66,000     |
| calibrated, three sets       | −1.60 to +1.40   | 1.41       | 1.70          | 0 of 100,800   | 22,000 of 22,000     |
| uncalibrated, three sets     | −2.74 to +2.43   | 8.14       | 3.84          | 0 of 100,800   | 19,666 of 19,666     |

A fault verdict is right when a line fault is flagged as the Design
Specification, Section 17.5 lists and failed, the 6 dB low microphone is
judged weak and not silent, and the one with no acoustic input silent, or
weak where the silent verdict is not given. Under the rules of release
2.1 the microphone with no acoustic input was judged weak but not silent
31 times, and the 6 dB low microphone was passed once (−2.87 dB) and
judged silent once (−12.26 dB). The uncalibrated judgement counts only
the verdicts that it gives.

## Checks seen to fail

The bar fails on the recorded streams when the rules are made worse (`make health-judge HEALTH_JUDGE=...` at commit 51a7670, with
`HEALTH_DIR` naming the streams).

| Streams        | `HEALTH_JUDGE`          | Result                                                        |
|----------------|-------------------------|---------------------------------------------------------------|
| seeds 0 to 10  | `--judgement release`   | FAIL, 7 healthy microphones failed, healthy margin −0.31 dB   |
| seeds 0 to 10  | `--weak -2`             | FAIL calibrated, healthy margin 0.40 dB                       |
| seeds 0 to 10  | `--loud 2`              | FAIL both, healthy margin 0.60 dB to the +2 dB limit          |
| seeds 11 to 21 | `--silent-floor 1`      | FAIL both, silent microphone 0.66 dB below the silent limit   |
| both           | none                    | PASS both                                                     |

In `test_health`, taking the gain out of the excess fails
`health_judgement_window` at the weighted microphone, taking a line fault
from a flag in any set fails it at the microphone flagged in two of three
sets, and giving the silent verdict in every judged band fails it at the
microphone that must be judged weak only.

## Merged tree, commit 16c0478

`make health-acceptance` ran again on seeds 0 to 10 in the merged tree of
release 2.2 (RTL of commit 37408fa), beside place and route, in 1,779 s,
and passed both judgements.

```
PASS health_acceptance_calibrated: no healthy verdict, every fault failed, margins of at least 1 dB
PASS health_acceptance_uncalibrated: no healthy verdict, every line fault failed and the silent microphone where the verdict is given, margins of at least 1 dB
    healthy verdicts 100800, failed 0, flagged sets 0, unsettled 0
    faulty verdicts 22000, right 22000; source band unjudged in 0 of 2200 windows
    smallest margin, healthy above the low limits: 1.41 dB at position 160 seed 10 set 0 (tone -60 dBFS band 1, 0.35 m) mic 63 band 1
    smallest margin, faulty reading to its limits: 1.70 dB at position 181 seed 7 set 0 (noise -60 dBFS band 0, 0.35 m) low6db mic 39 band 0
```

## Not covered

Each run judges only the window of maps 0 to 2 of a stream, and the
floors and weights of a plan come from one quiet stream and one reference
capture. The judgement of a unit without measured floors (the rule of
2^18) is printed and not held to the bar. Judged again from the records
of each run, it misses both level faults in 660 of the 2,000 faulted
windows, the 66 positions at −60 dBFS, as finding R18 of the Design
Review expects. Mismatch draws other than the committed one, other
ranges and reflections are not run. The single-set judgements are printed
for comparison and not held to the bar. The silent limit is held only
loosely, since moving it to −9 dB still passes on seeds 0 to 10.
