# Full-Size Map Run Record

## Run

`make tb-full` was run on the RTL and model of commit fb7a0e1. The case
tests/cases/tb_full keeps every register at its reset value: an 80 × 60 grid,
both bands (25 and 40 kHz), 64 snapshots, a snapshot spacing of 10 and a map
period of 651 baseband samples. A 25 kHz tone at −14 dBFS from direction
(0.1, 0.05) drives the microphone emulator. The four clocks ran at their
nominal frequencies and aligned phases. The testbench received three map
frames at the video port and compared every word with the model.

```
NOTE   tb     simulated 131.396 ms in 103.2 s, 405627 PDM periods since the last restart
NOTE   video     50244.744 us  map frame 0, 61 lines, 656.384 us long
NOTE   video     90242.184 us  map frame 1, 61 lines, 656.384 us long
NOTE   video    130239.624 us  map frame 2, 61 lines, 656.384 us long
RESULT map period 39.9974 ms at the video port over 2 maps, nominal 39.9974 ms
PASS tb_full
```

## Result

Every word of the three map records equals the model. The map frames leave
the video port 39.9974 ms apart, the nominal period of 651 samples at
16,276.04 Hz, so the beamformer keeps the stated rate of two band maps 25
times a second. A map frame holds the port for 656.4 µs.

## Upgrade image

The same case passed on the upgrade image at commits c6c2952, 0e161af and
800b30d, with focus and calibration off as the case leaves them, every
word of the three map records equal to the model and the map period at
39.9974 ms.

## Not covered

The run used one source, one seed and aligned clocks. The drifting-clock
and reset cases run only on short frames in CI.
