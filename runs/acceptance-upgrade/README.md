# Acceptance Runs of the Field Upgrade

## 1. Run

`make acceptance SHARDS=2` ran the six runs of the acceptance document,
Section 6.2, with the acceptance tool of commit 3ca7c7e on the model of
commit a6e531c. That model has the calibration weights and the two image
variants but not yet the focus term of the Design Specification,
Section 16.2, so FOCUS_CURVATURE reaches header word 14 and nothing else.
The whole run took 29 min 10 s on 2 cores. mismatch-calibrated took
12 min 45 s against 3 min 37 s for mismatch-off, the difference being the
reference captures of its 101 frequency plans. The misses of each run are kept
beside this record.

```
far-shipping (--variant shipping): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
far-upgrade (--variant upgrade --unity): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
near-focus (--variant upgrade --range 0.35,1.0 --focus): acceptance: 190 of 200 positions within 1 pixel (95.0 %), 0 missing acceptance: PASS (required 190 of 200)
near-off (--variant upgrade --range 0.35,1.0): acceptance: 190 of 200 positions within 1 pixel (95.0 %), 0 missing acceptance: PASS (required 0 of 200)
mismatch-calibrated (--variant upgrade --mismatch 1 --calibrate): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 190 of 200)
mismatch-off (--variant upgrade --mismatch 1): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 0 of 200)
far field: upgrade with unity tables equal to the shipping image, every position
```

## 2. Results

The figures below are taken from the result files of each run. Distance 0
counts peaks on the true pixel, and the contrast is the peak over the map
median.

| Run                  | Sources    | Within 1 | Distance 0 | Contrast min, median | True pixel below peak, max |
|----------------------|------------|----------|------------|----------------------|----------------------------|
| far-shipping         | far field  | 200/200  | 191        | 17.1, 20.2 dB        | 0.02 dB                    |
| far-upgrade          | far field  | 200/200  | 191        | 17.1, 20.2 dB        | 0.02 dB                    |
| near-off             | 0.350 m    | 90/100   | 49         | 7.3, 14.4 dB         | 3.58 dB                    |
| near-off             | 1.000 m    | 100/100  | 99         | 16.1, 19.6 dB        | 0.00 dB                    |
| near-focus           | both       | 190/200  | 148        | as near-off          | as near-off                |
| mismatch-off         | far field  | 200/200  | 158        | 16.0, 20.0 dB        | 0.11 dB                    |
| mismatch-calibrated  | far field  | 200/200  | 193        | 16.7, 20.3 dB        | 0.02 dB                    |

The far field stays at 200 of 200, and the upgrade image with unity weights
gives the same result file as the shipping image, byte for byte. No run
counted a saturation or came near a modulator overload (highest state
1.45). The top sources of the near and mismatch runs were run lower by the
largest channel gain (Section 6.2 of the acceptance document), 63 and 67
positions.

## 3. Misses at 0.350 m

All ten misses of near-off lie at 0.350 m and between 42.2 and 47.5 kHz,
where the far-field delays of the beamformer err by up to 0.75 of a 50 kHz
period against the spherical wavefront (Design Specification,
Section 16.2). The main lobe spreads and the peak moves 4 or 5 pixels,
with the true pixel 0.2 to 3.6 dB below the peak and the contrast down to
7.3 dB. At 1.000 m no position misses.

near-focus gives the same result file as near-off, because the model of
this commit has no focus term. Its 190 of 200 therefore shows focus off and
says nothing about focusing. The run must be repeated once the focus term
is in the model, and it will then run the focused delays.

| Position | Band | Source | Frequency  | Level      | Distance | Cause                              |
|----------|------|--------|------------|------------|----------|------------------------------------|
| 28       | 1    | tone   | 45,680 Hz  | −60 dBFS   | 5        | main-lobe top displaced            |
| 46       | 0    | tone   | 44,428 Hz  | −32 dBFS   | 4        | main-lobe top displaced            |
| 62       | 1    | tone   | 47,503 Hz  | −60 dBFS   | 5        | sidelobe above the main lobe       |
| 90       | 1    | tone   | 42,201 Hz  | −4 dBFS    | 5        | main-lobe top displaced            |
| 108      | 1    | noise  | 45,059 Hz  | −37 dBFS   | 5        | sidelobe above the main lobe       |
| 110      | 1    | noise  | 42,863 Hz  | −37 dBFS   | 5        | main-lobe top displaced            |
| 136      | 1    | tone   | 47,020 Hz  | −32 dBFS   | 5        | sidelobe above the main lobe       |
| 154      | 0    | tone   | 44,518 Hz  | −4.3 dBFS  | 4        | main-lobe top displaced            |
| 160      | 1    | tone   | 47,246 Hz  | −60 dBFS   | 4        | main-lobe top displaced, edge      |
| 184      | 1    | tone   | 43,867 Hz  | −4.6 dBFS  | 4        | main-lobe top displaced, edge      |

## 4. Mismatch and calibration

The assumed mismatch of seed 1 spans −1.62 to +1.63 dB and −20.5° to +25.4°
at 25 kHz, and at every band centre at least ±1 dB and ±15° (acceptance
document, Section 3.4). It does not move any peak by more than one pixel,
but it moves 33 peaks off the true pixel and lowers the true pixel by up
to 0.11 dB. The tables of the calibration procedure bring that back to the
figures of identical microphones (193 on the true pixel, 0.02 dB). The 101
reference captures reported no faulty microphone.

## 5. Not covered

The focused run is not yet meaningful (Section 3). The RTL is not in these
runs; the top-level testbench compares it with the model. Only the first
valid map of each position is judged, the microphone noise is −60 dBFS
throughout, and the mismatch comes from one seed. The tables are computed
from a capture of the model and written into the registers directly, not
over SPI, which the calibration procedure case of the testbench covers.

## 5. Rerun with the focus term

`make -j4 acceptance` (eight shards) ran the six runs again on the model of
commit 61911ad, which has the focus term of Design Specification,
Section 16.2. near-focus now runs the focused delays and places every peak
within one pixel, where the same sources with focus off miss ten times.
The other five runs give the results of Section 2 again, and far-shipping
and far-upgrade are still equal byte for byte.

```
far-shipping (--variant shipping): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
far-upgrade (--variant upgrade --unity): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 200 of 200)
near-focus (--variant upgrade --range 0.35,1.0 --focus): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 190 of 200)
near-off (--variant upgrade --range 0.35,1.0): acceptance: 190 of 200 positions within 1 pixel (95.0 %), 0 missing acceptance: PASS (required 0 of 200)
mismatch-calibrated (--variant upgrade --mismatch 1 --calibrate): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 190 of 200)
mismatch-off (--variant upgrade --mismatch 1): acceptance: 200 of 200 positions within 1 pixel (100.0 %), 0 missing acceptance: PASS (required 0 of 200)
```

| Run                 | Feature | Within 1 | Distance 0 |
|---------------------|---------|----------|------------|
| far-upgrade         | off     | 200/200  | 191        |
| near-focus          | on      | 200/200  | 163        |
| near-off            | off     | 190/200  | 148        |
| mismatch-calibrated | on      | 200/200  | 193        |
| mismatch-off        | off     | 200/200  | 158        |

The ten misses of Section 3 are those of near-off in this run as well.
