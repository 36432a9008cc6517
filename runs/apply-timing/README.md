# Apply Timing Record

## Cause

The map scheduler committed a set in cycle 2 of PDM period 192 m_k + 11,
with the shadow set four cycles behind the register writes and the apply
command two cycles behind. An apply that landed in cycle 0 of that period
still joined map k, and a shadow write that landed in cycle 15 of period
192 m_k + 10 missed it, while the model takes both by whole PDM periods
(Design Specification, Section 4.4). The R16 case placed its write with a
harness shift that had been measured once on a copy of the RTL.

## Fix

Commit e179081 moves the commit to cycle 3 of PDM period 192 m_k + 11 and
delays the apply command by two more stages, so the commit sees exactly the
writes and applies that landed by the last cycle of PDM period
192 m_k + 10. Commit 1b60e31 adds a write probe bound into the top level of
the testbench, which prints every register write and commit by PDM period
and cycle, and the two sweep cases. The harness ends the frame of a
register event one PDM period later since commit 768dfda, so that an event
of period p lands in period p − 1, the period before the model takes it.

| Arrival of an apply or shadow write | RTL before, map | RTL after, map | Model, map |
|---|---|---|---|
| cycle 0 to 14 of period 192 m_k + 10 | k | k | k |
| cycle 15 of period 192 m_k + 10, write | k + 1 | k | k |
| cycle 15 of period 192 m_k + 10, apply | k | k | k |
| cycle 0 of period 192 m_k + 11, apply | k | k + 1 | k + 1 |
| cycle 1 to 15 of period 192 m_k + 11 | k + 1 | k + 1 | k + 1 |

## Runs

The runs were made on a shared machine with three cores, two or three
simulations at a time.

| Run | Tree | Result |
|---|---|---|
| `make unit-fe` | e179081 | PASS; tb_calibration_take 360 checks, 22 loads with weight i in cycle L + 3 + i |
| tb_calibration_take, copy one cycle late | e179081 | FAIL as required, 128 weights off in every load |
| tb_calibration_take, commit in cycle 131 | e179081 | FAIL as required, 63 errors |
| `make -j3 tb-short TB_JOBS=3` | e179081 | PASS, 19 cases, 4 drift seeds, model check |
| tb_apply_sweep, tb_apply_sweep_late | 1b60e31 | PASS, 19 maps each, 17 writes each in their cycle |
| the same on the scheduler of 0340234 | 1b60e31 | FAIL, 9 and 8 map mismatches |
| tb_calibration_commit | 1b60e31 | PASS, write of 0x001d at commit −2 |
| the same with the commit in cycle 131 | 1b60e31 | FAIL, write probe |
| `make -j3 tb-short tb-review TB_JOBS=3` | 768dfda | PASS, 21 cases, 4 drift seeds, 3 review cases |
| `make -j2 unit model-test`, lint, fourstate, check | 768dfda | PASS, model tests 90 of 90 |
| `make tb-standin` | 768dfda | PASS |
| `make mutants JOBS=2` | 768dfda | 8 of 8 planted faults caught, 7 min 45 s |
| `make synth`, `make gate` | 768dfda | 18,241 LUT4, 8,472 CCU2C, 43,376 FF, 133 DP16KD, 126 MULT18X18D; tb_gate PASS, 2 maps checked, 14.524 ms simulated in 908 s |
| `make tb-replay` | 768dfda | FAIL at the VERSION read, the stand-in being a shipping image; PASS with `TB_IMAGE=shipping` |

On the scheduler of 0340234 the apply that lands in cycle 0 of PDM period
192 m_1 + 11 is taken at map 1, and every v0 write in the last cycle of
period 192 m_j + 10 is left out of its set.

```
ERROR tb        14024.328 us  map mismatch: map 1 word 6 of 112: 0x0000044c, model 0x000003e8
ERROR tb        15007.368 us  map mismatch: map 2 word 8 of 112: 0x00002000, model 0x00002064
```

With the commit moved one cycle later the maps of tb_calibration_commit
still equal the model, because a write at C − 3 is also left out with its
mark, but the probe check fails.

```
PROBE write 0x001d period 36875 cycle 1
PROBE commit period 36875 cycle 4
FAIL probe: write of 0x001d at commit -3, expected -2
```

## Not checked

Geometry words that land from the first cycle of PDM period 192 m_k + 11
up to their copy cycle still join the set of map k, and no case places a
geometry write there. tb-full, tb-capture-full, tb-cal-procedure and
gate-fault were not rerun with the new harness timing. Whole-device place
and route of the new scheduler is not part of these runs. The netlist
differs from that of 800b30d by two flip-flops of the delayed apply and 35
LUT4, within the spread of the whole-image mapping.
