# Calibration Procedure Through the Testbench

## 1. Run

The host steps of the calibration procedure (Interface Specification,
Section 9) were run with `make tb-cal-procedure-model` at commit dc2a4c9
on the model of commit a6e531c. The reference capture case `tb_cal_capture`
then ran on the RTL of the same commit as the shipping image
(`make TB_IMAGE=shipping build/tb/tb_cal_capture/result`), because that
RTL still has the shipping register file and the capture does not depend on
the upgrade. The weights were computed from the frames the testbench
received and compared with those of the model. The imaging case
`tb_cal_image` was run on the model only.

```
65540 records from input sample 1250, largest word magnitude 7074
records 65540, band 0 at 25000.17 Hz mean 46607713.8, band 1 at 40000.18 Hz mean 45506104.7
largest difference 0.0016 dB and 0.011 deg (near microphone 10 band 1), allowed 0.05 dB and 0.3 deg
PASS model tb_cal_capture (valid maps; fe saturations 0, bf saturations 0)
PASS model tb_cal_image (valid maps, header word 14, peak; fe saturations 0, bf saturations 0)
```

```
NOTE   tb     simulated 690.015 ms in 2668.0 s, 2150919 PDM periods since the last restart
RESULT maps checked 17, capture records checked 65540, register reads checked 9
PASS build/tb/tb_cal_capture (0 failures)
weights equal, 256 words
```

## 2. Results

| Step                                   | Model                    | RTL (shipping image)          |
|----------------------------------------|--------------------------|-------------------------------|
| Capture frames, 3,400, 3,400, 3,400 and 2,908 lines | 65,540 records   | equal to the model, byte for byte |
| Largest capture word                   | 7,074 (limit 8,192)      | same                          |
| Weights against the drawn mismatch     | 0.0016 dB, 0.011°        | not applicable                |
| Weights from the frames                | 256 words                | equal to the model's          |
| Imaging with the loaded tables         | maps 0 to 2 and 12, 13 valid, peak on the source | not run |

The simulation ran at 0.26 ms of simulated time per second, so the capture
case takes 45 min on one core and stays outside CI.

## 3. Failed and unchecked

The first RTL run of the capture case passed but wrote no `received.bin`,
because its testbench binary had been built just before the harness
learned to write the file, and make saw the binary as newer than the
source. The run was repeated after a rebuild.

With the reference source given at 0.5 m instead of 1 m the weights differ
from the drawn mismatch by 0.81 dB and 42°, and the comparison fails, so the
tolerance check works.

Not run: the imaging case on the RTL, which needs the upgrade register file
and front end, and the procedure with a faulty microphone. The noise margin
of step 3 of the procedure (40 dB) is set by the stimulus and not measured.

## 4. Upgrade image

`make tb-cal-procedure` ran the whole procedure on the upgrade RTL at
commits 0e161af and 800b30d: the reference capture on the RTL, the
weights computed from the frames received at the video port, those
weights compared with the model's, and `tb_cal_image` on the RTL with the
tables loaded by one SPI burst. Both runs passed.

```
weights equal, 256 words
PASS tb_cal_capture
PASS tb_cal_image
```

## 5. Release 2.1 with the later harness

Since commit 768dfda the harness ends the frame of a register event one
PDM period later, so that its write lands in the period before the model
takes it. `make tb-cal-procedure TB_JOBS=3` was run again on the RTL of
release 2.1 (commit d39b691), to see whether the later writes still load
and apply the weights where `tb_cal_image` expects them. It passed.

```
65540 records from input sample 1250, largest word magnitude 7074
largest difference 0.0016 dB and 0.011 deg (near microphone 10 band 1), allowed 0.05 dB and 0.3 deg
NOTE   tb     simulated 691.799 ms in 2695.1 s, 2151028 PDM periods since the last restart
RESULT maps checked 17, capture records checked 65540, register reads checked 15
PASS tb_cal_capture
weights equal, 256 words
NOTE   tb     simulated 26.461 ms in 100.5 s, 71668 PDM periods since the last restart
RESULT maps checked 5, capture records checked 0, register reads checked 18
PASS tb_cal_image
```

The table compares this run with the last one on the upgrade RTL.

| Step                           | Commit 800b30d, earlier harness | Commit d39b691, later harness       |
|--------------------------------|---------------------------------|-------------------------------------|
| Capture frames                 | 65,540 records, equal to model  | 65,540 records, equal to model      |
| Maps of `tb_cal_capture`       | 17 equal                        | 17 equal                            |
| Weights from the RTL frames    | equal to the model's, 256 words | equal to the model's, 256 words     |
| Maps of `tb_cal_image`         | 0 to 2, 12 and 13 equal         | 0 to 2, 12 and 13 equal             |
| Simulated time of the capture  | not recorded                    | 691.8 ms in 2,695 s                 |

The capture case ran on the harness of commit d39b691. The harness was
then rebuilt before `tb_cal_image`, because commit 0b8fa58 had added the
`tb_expect_register` key, which neither case uses. The whole target took
48 min 55 s beside two to three other simulations. Not run again:
`tb-full`, `tb-capture-full` and `gate-fault` with the later harness.

The target ran once more on the RTL of release 2.2 (commit 16c0478, whose
register file holds a late geometry write and refuses a capture frame
request dropped in a memory reset), beside place and route, and passed
with the same figures: 65,540 records, 17 maps of `tb_cal_capture`,
weights equal to the model's in all 256 words and 5 maps of
`tb_cal_image`. A clean clone of commit 605b089 ran `tb-full`, `gate`
and `gate-fault` with the later harness, and they passed, as did
`tb-capture-full` on the same commit (runs/full-2.2).
