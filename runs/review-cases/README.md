# Review Finding Cases Record

## Runs

The top-level cases of review findings R12, R14 and R16 and the boundary
cases of R15 were run on the RTL and model of commit 0e161af, with the
harness of commits 424e452 and 95b3093. The top-level cases ran two at a
time on a shared machine, so the wall times are those of a loaded host.

| Case | Finding | Simulated | Wall | Result |
|---|---|---|---|---|
| tb_schedule_bound | R12 | 30.4 ms | 180 s | PASS, 3 maps checked, MAP_DROPPED 0 |
| tb_reset_fe_load | R14 | 26.6 ms | 164 s | PASS, 5 maps checked |
| tb_calibration_commit, write in C − 2 | R16 | 41.8 ms | 192 s | FAIL, 8 failures |
| same case, write in C + 1 | R16 | 41.8 ms | 189 s | PASS |
| tb_calibration_unit `--copy-cycle 327` | R15 | — | 1 s | FAIL as required |
| tb_calibration_unit `--copy-cycle 328` | R15 | — | 1 s | PASS |
| `make unit-fe` with both boundary runs | R15 | — | 238 s | PASS |
| `make -j3 tb-short JOBS=3 TB_JOBS=3` | — | — | 854 s | PASS, 19 cases, 4 drift seeds, model check |
| `make -j3 tb-review TB_JOBS=3` | R12, R14, R16 | — | 193 s | model check 3 of 3 PASS; tb_schedule_bound PASS (131 s), tb_reset_fe_load PASS (107 s), tb_calibration_commit FAIL (192 s, 8 failures) |

The model check of the three cases passes, and it fails on two bad inputs:
tb_schedule_bound expecting ten snapshots in header word 3, and
tb_reset_fe_load with its three register writes moved after the release,
which leaves maps of 4 × 3 pixels with calibration off and drops maps 2
and 3 at the apply.

```
FAIL model bad_bound (valid maps, header word 3; fe saturations 0, bf saturations 0)
  header word 3 0x06093c50 0x06093c50 0x06093c50, expected 0x060a3c50 0x060a3c50 0x060a3c50
FAIL model bad_load (valid maps, header word 3, header word 14; fe saturations 0, bf saturations 0)
  valid maps [0, 0, 1], expected [0, 0, 1, 2, 3]
```

## Write cycle of the R16 case

The cycle of the CALIBRATION write against the commit was measured once on
a copy of the tree whose map scheduler and register file printed the
commit, the take and load pulses and every CALIBRATION write with the
simulation time. Period 0 of the case started at 5,201.260 µs. With the
write as an event of period 36,876 and no shift it landed 13 cycles before
the commit, in cycle 5 of period 36,874. As an event of period 36,877
shifted by −5 cycles it landed two cycles before the commit, and the take
that follows sampled the mark as 1.

```
PROBE calibration write 17001260000000 value 1
PROBE commit 17001300000000
PROBE take 17001320000000 mark 1
PROBE load 17006420000000
```

The times are in femtoseconds. The load in the map start of map 1 copies
the tables with the calibration enable of the register, so the rings are
weighted from sample 192 while the set keeps calibration off.

## Failure of the R16 case

The harness lines below show each fault that the finding predicts. Maps 1
to 3 are dropped by a history break at map 1 that the model does not make.
Map 4 agrees with the model in its 16 header words, word 14 at 0 among
them, and differs from its first map word, because its rings are weighted.
The apply in map 4 carries no mark, so maps 5 to 7 are sent.

```
ERROR tb        26503.992 us  map missing: map 1
ERROR tb        26503.992 us  map missing: map 2
ERROR tb        26503.992 us  map missing: map 3
ERROR tb        26503.992 us  map mismatch: map 4 word 16 of 112: 0x00000018, model 0x0000002c
ERROR tb        29453.112 us  unexpected map: map 5 start 384 is not a valid map of the model
ERROR tb        32402.232 us  unexpected map: map 6 start 432 is not a valid map of the model
ERROR tb        35351.352 us  unexpected map: map 7 start 480 is not a valid map of the model
FAIL build/tb/tb_calibration_commit (8 failures)
```

Maps 8 and 9 equal the model, because their reach starts after the second
apply in both. The case must pass once R16 is fixed.

## R15 boundary

With the copy of the moderate table on the bus from cycle 327 of a write
sample, the copy takes the table address in the last read cycle of the
sample, and the Q product of microphone 63, band 1, uses the weight of
microphone 0.

```
FAIL: cycle 21657 unit 3: mic 63 band 1 index 6 y (42742, 65535), expected mic 63 band 1 index 6 y (42742, -2228)
FAIL: saturations 1311, expected 1310
FAIL: 1 copy cycles met a weight read
PASS tb_calibration_unit: 3261 writes, 1310 saturations, 36 ties, 0 collisions, 0 failures
```

The last line is the run from cycle 328. From cycle 326 two copy cycles
meet a read. The review table gives two collisions from cycle 327, while
this bench counts one there, and with a copied table whose first words
equal the weights of the last read (both unity) the collision changes no
word. The bench therefore copies tables that differ there.

The harness check of MAP_DROPPED fails on tb_reset_fe_load with
`tb_expect_map_dropped = 0`, where the map in progress at the reset is
dropped.

```
ERROR tb        26664.660 us  maps dropped: MAP_DROPPED 1, expected 0
```

## After the R16 fix

`make -j4 tb-review TB_JOBS=3` on commit 800b30d, which carries the R16
fix (the CALIBRATION mark delayed to one cycle after its value reaches the
set, and the copy enabled by the set taken), passed every case. The write
cycle of the R16 case was not measured again, because the fix does not
change when the register file takes an SPI write.

```
PASS model tb_calibration_commit (valid maps, header word 14, peak; fe saturations 0, bf saturations 0)
PASS tb_schedule_bound
PASS tb_reset_fe_load
PASS tb_calibration_commit
```

## Not run

No unit test checks the copy bus offset of L + 3 after a load. The
register file and scheduler test that writes CALIBRATION in each cycle
from C − 5 to C + 1 (tb_calibration_take) came with the R16 fix.
