# Map Store With Both Outcomes of the FIFO's Ready, Out of Context

## Run

Commits 7f7e59a and 194bca8 are the fifth attempt at the beamformer's
out-of-context target of 166.7 MHz. `flow/ooc.py --seed N beamformer` was
run on seeds 2 and 3 of each commit side by side, and on seed 1 of
194bca8. `flow/ooc.py map_store` was run once on 194bca8. The summary
files beside this record are those that flow/ooc.py wrote for 194bca8.

## Cause and fix

Commit 0164a44 registered the drain fetch, the bank requests and the
header shift strobes from next-state values. Out of context that helped,
but the next spare flag of the output buffer depends on the map FIFO's
ready, so in the whole device the ready came in front of five LUTs
(runs/pnr-store-0164a44). Commit 7f7e59a keeps the flags of 0164a44 and
forms each of those registers twice from the present state, once for a
cycle in which the FIFO takes the word on offer and once for a cycle in
which it stalls. Nine registered copies of the ready (one for the fetch,
one per bank and one per four header words) pick the outcome in the next
cycle. This is the next-state decode of 0164a44 split at its only ready
term, so every cycle at the store's ports is as before. No one-cycle-old
full flag is relied on, and the FIFO is unchanged. The ready now reaches
only the output buffer, the write strobe and these nine registers.

On 7f7e59a the limits were still in the store. On seed 2 (163.2 MHz) the
claim decode of the beamformer ran through the next buffer state into a
bank address register, and on seed 3 (166.3 MHz) the picked fetch ran
through the next pointer into the enable of the last-row flag. Commit
194bca8 removes both:

- Whether a buffer drains in the next cycle is formed from the drain
  start and finish alone, because a claim or close never names a full or
  draining buffer.
- The drain pointer and its last-column and last-row flags step in the
  cycle after a fetch, from a registered copy of it. A fetch waits four
  cycles for its word before the next can leave, so no fetch sees the
  pointer before it steps.

Each registered copy has a simulation check against the decode it
replaces, as in 0164a44, and both rules above are checked the same way.

## Results

The beamformer's clk_bf in MHz against 166.7 MHz, with the figures of
earlier commits from runs/ooc:

| Commit  | Seed 1           | Seed 2           | Seed 3       | map_store alone |
|---------|------------------|------------------|--------------|-----------------|
| 0e161af | 162.5            | 165.8            | 165.2        | 208.2           |
| 800b30d | not run          | 165.3            | not run      | not run         |
| 0164a44 | stopped at limit | stopped at limit | 166.4        | 208.2           |
| 7f7e59a | not run          | 163.2            | 166.3        | not run         |
| 194bca8 | 166.3            | 163.2            | 165.5        | 194.8           |

Every run of 194bca8 missed the beamformer target and ended within 13
minutes. The unit uses 20,902 LUT and 29,188 flip-flops, against 20,888
and 29,179 at 0164a44. On seeds 2 and 3 the limit is no longer in the map
store but in a lane's delay generator, from the rounded delay through the
delay limit into the phase multiplier:

```
seed 2
clk-to-q  0.40  0.40 Source g_lane[2].lane_unit.generator.s9_rounded_TRELLIS_FF_Q_21.Q
routing   1.29  4.74 Net g_lane[2].lane_unit.generator.delay_limited[0] (84,11) -> (73,11)
routing   1.17  6.09 Net g_lane[2].lane_unit.generator.mul_b[0] (73,11) -> (73,10)
setup     0.04  6.13 Sink g_lane[2].lane_unit.generator.phase_multiplier.multiplier.B0
1.16 ns logic, 4.97 ns routing
seed 3
clk-to-q  0.40  0.40 Source g_lane[11].lane_unit.generator.s9_rounded_TRELLIS_FF_Q_8.Q
routing   1.55  4.80 Net g_lane[11].lane_unit.generator.delay_limited[4] (104,59) -> (95,59)
setup     0.04  6.04 Sink g_lane[11].lane_unit.generator.phase_multiplier.multiplier.B4
```

On seed 1 the limit is the store's header copy strobe into the enable of
header word 0, 20 columns away. The strobe of word 0 also loads the last
column and row flags, and it reaches the enable through two LUTs:

```
clk-to-q  0.40  0.40 Source store.copy_take_TRELLIS_FF_Q.Q
routing   1.11  1.51 Net store.col_last_LUT4_C_Z_LUT4_C_Z[0] (52,80) -> (55,77)
routing   3.16  6.01 Net store.copy_take_LUT4_C_Z (59,77) -> (39,78)
setup     0.00  6.01 Sink store.header_queue[0]_TRELLIS_FF_Q_144.CE
0.75 ns logic, 5.26 ns routing
```

The map store alone meets at 194.8 MHz, below the 208.2 MHz of 0164a44,
on the drain start through the next buffer state into buffer_free
(1.48 ns logic, 3.66 ns routing).

## Checks

On 194bca8 make lint, fourstate, unit-bf (window, fullscale, focus and
reset) and tb-short (the model check, 19 cases and four drift seeds)
pass, and no store check fired. Planted fault 9 of tests/cases/mutants.tsv
drops the stall term of the spare flag, and the windowed beamformer case
stops on the header shift check. Three further faults were run once with
`make unit-bf-window` in a copy of the tree, and each stopped the case on
its own check:

| Fault                                          | Check that fired                     |
|------------------------------------------------|--------------------------------------|
| header copies of the ready held at 1           | registered FIFO ready                |
| drain finish dropped from the draining flag    | claim or close names a full or draining buffer |
| next fetch allowed in the cycle after a fetch  | drain fetch before the pointer steps |

## Not covered

The beamformer target is missed on every seed, by 0.2% on seed 1, 2.1% on
seed 2 and 0.7% on seed 3. The draining flag and the fetch spacing are
checked in simulation, not proven. The whole device was not placed and
routed with this RTL, so whether the ready now stays off the seed 4 limit
of release 2.0 is not known. A separate copy of the word 0 copy strobe for
the last-pixel flags was not tried.
