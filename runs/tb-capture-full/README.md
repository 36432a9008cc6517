# Full Capture Window Record

## Run

`make tb-capture-full` was run on commit 274f983 in Verilator, with the
case in tests/cases/tb_capture_full: full-size imaging (80 × 60, both bands)
runs while one command arms and triggers a capture with CAPTURE_POST at
258,047, so the 258,048-record ring fills and freezes. Sixteen capture
frames then offload 51,609 lines (258,045 records) while maps keep flowing.
Every map and record is compared with the model, and the harness checks
each rate against the SDRAM traffic budget within 1%. The run simulated
2.651 s in 2,894 s of wall time (0.91 ms per second) and passed with no
failure.

## Results

The rates reported by the harness are listed below.

| Quantity                          | Measured        | Budget        |
|-----------------------------------|-----------------|---------------|
| Capture write, first to last record | 16.667 MB/s   | 16.67 MB/s    |
| Capture offload read in SDRAM     | 59.504 MB/s     | 59.52 MB/s    |
| Capture offload at the video port | 59.523 MB/s     | 59.52 MB/s    |
| Map write                         | 0.962 MB/s      | 0.96 MB/s     |
| Map read                          | 0.962 MB/s      | 0.96 MB/s     |
| All streams at once               | 78.095 MB/s     | 78.11 MB/s of 200 MB/s |
| Average over the run              | 26.830 MB/s     |               |
| Map rate                          | 25.0018 maps/s  | 25.0016 maps/s |
| Map period at the video port      | 39.9971 ms      | 39.9974 ms    |
| Records written before the freeze | 258,048 in 1,981.8 ms | 258,048 |

A few report lines:

```
RESULT capture records written 258048 in 1981.802 ms, CAPTURE_VALID 258048
RESULT maps checked 66, capture records checked 258045, register reads checked 4
RESULT SDRAM commands ACTIVE 402340 READ 2223024 WRITE 2223048 REFRESH 345210, CAS latency 2, burst 8
PASS tb_capture_full (0 failures)
```

## Upgrade image

The same case was run on the upgrade image at commit 0e161af, whose SDRAM
arbiter serves the frame reader ahead of the map writer, with focus and
calibration off as the case leaves them. It simulated 2.653 s in 11,871 s
beside other jobs (0.22 ms per second) and passed with no failure. Every
rate of the table above is the same to the digits shown, except the
average over the run, 26.814 MB/s.

```
RESULT capture records written 258048 in 1981.802 ms, CAPTURE_VALID 258048
RESULT maps checked 66, capture records checked 258045, register reads checked 5
RESULT SDRAM commands ACTIVE 389764 READ 2223024 WRITE 2223048 REFRESH 345424, CAS latency 2, burst 8
PASS tb_capture_full (0 failures)
```

At commit 800b30d, which adds the R16 fix and the two clk_bf changes to
the RTL, the case simulated 2.653 s in 12,062 s and passed again with the
same rates, records and SDRAM command counts.

## Not covered

The last three records of the window are not offloaded by this case,
because 258,048 is not a multiple of the five-record line; a frame at
offset 258,043 could read them. The run uses nominal clocks without drift
and a single point source.
