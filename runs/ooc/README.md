# Out-of-Context Timing Record

## Run

`make ooc` (flow/ooc.py) was run on the RTL of commit 0e161af, release 2.0
of the upgrade image. Each unit was synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, with
every clock of the unit constrained a third above its system clock
(66.7 MHz for clk_fe, 166.7 MHz for clk_bf, 133.3 MHz for clk_mem and
83.3 MHz for clk_host). The whole beamformer uses the static placer,
router2 with its timing-driven ripup (`--tmg-ripup`) and
flow/floorplan_bf.py, and the whole front end the static placer and
router2 on seed 1; the other units use the default placer and router on
seed 1. The map store is timed alone for the first time. The beamformer
was run on seeds 1, 2 and 3 (`flow/ooc.py --seed N beamformer`) with the
floorplan of commit 53be99e, and summary.txt beside this record holds the
tool figures of the run, with seed 2, the beamformer's own seed.

## Results

Every unit meets its out-of-context target alone, the new and changed units
of release 2.0 included. The whole beamformer misses clk_bf on all three
seeds, by 0.5% to 2.5%. The figures by commit are given below, in MHz.

| Unit             | Clock    | Target MHz | b59fc8b      | 24f13e4      | f4e3a97                                   | 0e161af                                    |
|------------------|----------|------------|--------------|--------------|-------------------------------------------|--------------------------------------------|
| fe_unit          | clk_fe   | 66.7       | 137.8        | 151.7        | 151.7                                     | 151.7                                      |
| calibration_unit | clk_fe   | 66.7       | not run      | not run      | not run                                   | 173.9                                      |
| front_end        | clk_fe   | 66.7       | not run      | 120.9        | 120.9                                     | 120.9                                      |
| map_scheduler    | clk_fe   | 66.7       | 142.1        | 124.8        | 124.8                                     | 122.1                                      |
| capture_source   | clk_fe   | 66.7       | 190.4        | 180.2        | 180.2                                     | 180.2                                      |
| reg_file         | clk_fe   | 66.7       | 219.6        | 213.5        | 213.5                                     | 108.3                                      |
| spi_slave        | clk_fe   | 66.7       | 214.2        | 211.8        | 211.8                                     | 211.8                                      |
| delay_generator  | clk_bf   | 166.7      | not run      | not run      | not run                                   | 252.6                                      |
| focus_setup      | clk_bf   | 166.7      | not run      | not run      | not run                                   | 283.8                                      |
| lane             | clk_bf   | 166.7      | 173.0        | 216.9        | 226.3                                     | 239.5                                      |
| map_store        | clk_bf   | 166.7      | not run      | not run      | not run                                   | 208.2                                      |
| beamformer       | clk_bf   | 166.7      | not routed   | 138.9 missed | 167.6 (seed 3 169.2, seed 1 154.2 missed) | 165.8 missed (seed 3 165.2, seed 1 162.5)  |
| capture_writer   | clk_mem  | 133.3      | not run      | 201.8        | 201.8                                     | 201.8                                      |
| map_writer       | clk_mem  | 133.3      | not run      | 191.1        | 191.1                                     | 191.1                                      |
| frame_reader     | clk_mem  | 133.3      | not run      | 188.1        | 188.1                                     | 188.1                                      |
| sdram_engine     | clk_mem  | 133.3      | not run      | 177.0        | 177.0                                     | 177.0                                      |
| sdram_ctrl       | clk_mem  | 133.3      | 158.1        | 160.9        | 160.9                                     | 160.0                                      |
| async_fifo       | both     | 133.3      | 172.5, 197.1 | 170.9, 197.1 | 170.9, 197.1                              | 256.2, 197.0                               |
| video_port       | clk_host | 83.3       | 151.1        | 148.5        | 148.5                                     | 148.5                                      |

The register file fell from 213.5 to 108.3 MHz with its calibration tables
and copy, still 62% above its target. The lane (239.5 MHz, 9 MULT18X18D,
1,889 flip-flops) and the beamformer's clk_fe side (233.9 MHz) meet with
room.

## Beamformer Floorplan

With the floorplan of commit f4e3a97 the upgrade beamformer never left
the static placer's first legalisation, that of its 228 DSP and EBR cells,
on seed 2, and nextpnr stopped 28 minutes after the run began:

```
Info: Strict legalising 228 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

That floorplan held every lane, multipliers included, in a strip of two
bands of six, on DSP rows 34 and 58 only. An upgrade lane has nine
MULT18X18D, but the strips of lanes 0, 3, 4, 5, 6, 7, 8 and 11 hold eight
multiplier sites, and the two rows hold 104 sites for the 108 multipliers
of twelve lanes, so no layout on two rows can fit. The legaliser rips up
one multiplier of the region for the ninth, then another for that one,
until its own iteration limit runs out. With the same floorplan and only
the lane multipliers left free, the 228 cells legalised at once, but the
next legalisation, of 31,301 logic cells, had not ended after 13 minutes
and was stopped. Every flip-flop of a logic tile must share one clock and
one LSR net, and the lane's ten or eleven such sets (six of them single
generator flip-flops with a reset of their own) need 240 to 243 of the
strip's 320 to 336 tiles, a fill at which the greedy legaliser did not
finish. LUT use was
near half and carry chains were at most 5 tiles long in strips 20 or 21
tiles wide.

The floorplan of commit 9156ce6 places the lanes in three tiers of four,
one tier per DSP row with the EBR row below it (lane k in tier k / 4), so
that each tier is one group of the adder tree's second level. Each lane
now has 12 to 14 multiplier and 12 to 14 EBR sites and a third of its
region's logic tiles, and the script fails before placement when a region
has fewer sites of a type than cells. With the old strip columns (2-21,
22-42, 43-63 and 64-84) in the new tiers, flow/ooc.py stops before
placement, and the console of the unit reads:

```
RuntimeError: floorplan_bf.py: lane0 MULT18X18D 9 > 8, lane3 MULT18X18D 9 > 8, lane4 MULT18X18D 9 > 8, lane7 MULT18X18D 9 > 8, lane8 MULT18X18D 9 > 8, lane11 MULT18X18D 9 > 8
ERROR: Error occurred while executing Python script flow/floorplan_bf.py
```

The floorplan of commit 53be99e also moves 698 free cells into the map
store, those whose constrained neighbours all lie there, because Yosys
names some store registers after beamformer nets (a buffer state bit after
free_pick was placed 17 columns from the bank request that it drives). It
leaves the beam limit logic free, which carries the square multipliers'
names but must sit beside them in DSP row 58, 16 rows above the store.
The runs are compared below.

| Floorplan                          | Seed | Result                                                   |
|------------------------------------|------|----------------------------------------------------------|
| f4e3a97, two bands of six          | 2    | DSP legalisation failed after 28 minutes                 |
| same, lane multipliers left free   | 2    | logic legalisation not ended after 13 minutes, stopped   |
| 9156ce6, three tiers of four       | 2    | routed in 11.5 minutes, clk_bf 163.9 MHz                 |
| 9156ce6                            | 3    | router2 failing timing after 25 minutes, stopped         |
| 53be99e, store cells by neighbour  | 1    | clk_bf 162.5 MHz                                         |
| 53be99e                            | 2    | clk_bf 165.8 MHz                                         |
| 53be99e                            | 3    | clk_bf 165.2 MHz                                         |
| 53be99e, store in columns 30-96    | 1, 3 | clk_bf 163.9 and 165.3 MHz, not kept                     |

## Beamformer Misses

Every miss of commit 53be99e lies in the map store's drain, with 1.3 ns or
less of logic and 4.7 to 5.5 ns of routing across the store, which spans
the die under its 40 EBRs. The map store alone meets at 208.2 MHz. The
critical paths are listed below.

Seed 1, 162.5 MHz: the drain's fetch decision into a bank's read request.

```
clk-to-q  0.40  0.40 Source map_fifo_write_LUT4_C_Z_TRELLIS_FF_DI.Q
routing   0.56  3.09 Net store.drain_fetch (66,79) -> (66,80)
routing   1.79  5.06 Net store.g_buffer[1].g_band[1].bank.rd_en_LUT4_Z_D[3] (66,80) -> (51,83)
routing   0.92  6.16 Net store.bank_rd_en[0] (51,83) -> (48,81)
setup     0.00  6.16 Sink store.g_buffer[1].g_band[1].bank.read_select_TRELLIS_FF_Q_9.CE
1.29 ns logic, 4.86 ns routing
```

Seed 2, 165.8 MHz: the last-column compare of the drain into its state.

```
clk-to-q  0.40  0.40 Source store.last_col_TRELLIS_FF_Q_4.Q
routing   1.34  3.86 Net store.fetch_last_LUT4_Z_C[1] (63,76) -> (72,79)
routing   1.69  5.73 Net store.drain_state_TRELLIS_FF_DI_Q_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_C_Z[0] (72,79) -> (64,75)
setup     0.00  6.03 Sink store.fetch_last_LUT4_Z_C_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_1.DI
1.29 ns logic, 4.74 ns routing
```

Seed 3, 165.2 MHz: a header copy strobe into the enable of a header word
23 columns away.

```
clk-to-q  0.40  0.40 Source store.copy_take_TRELLIS_FF_Q.Q
routing   4.14  6.05 Net map_fifo_write_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z (58,78) -> (35,79)
setup     0.00  6.05 Sink store.header_queue[4]_TRELLIS_FF_Q_13.CE
0.57 ns logic, 5.48 ns routing
```

The floorplan of commit 9156ce6 missed on seed 2 at 163.9 MHz on the
bank request path of seed 1, from the free buffer state bit at (67,73).
The paths differ from seed to seed, so a fix of one leaves the others, and
the RTL was not changed. Copies of the drain state registers behind the
fetch decision and of the header strobes, one per bank, would shorten all
three without changing a cycle, and were not tried.

## Release 2.0 RTL

Commit 800b30d gives each of the generator's four step tables its own copy
of the table index and resets the map store and the beamformer crossings
from a local copy of rst_bf. `flow/ooc.py lane delay_generator beamformer`
on that RTL, the beamformer on its seed 2:

| Unit            | Clock  | Target MHz | 0e161af      | 800b30d      |
|-----------------|--------|------------|--------------|--------------|
| delay_generator | clk_bf | 166.7      | 252.6        | 250.5        |
| lane            | clk_bf | 166.7      | 239.5        | 239.1        |
| lane            | clk_fe | 66.7       | 249.6        | 292.4        |
| beamformer      | clk_bf | 166.7      | 165.8 missed | 165.3 missed |
| beamformer      | clk_fe | 66.7       | 233.9        | 201.6        |

The beamformer's miss is again in the map store's drain, from the result
column register through the last-column compare into the enables of the
result row and band registers:

```
clk-to-q  0.40  0.40 Source store.result_col_TRELLIS_FF_Q.Q
routing   1.40  1.80 Net store.result_col[0] (55,78) -> (54,78)
routing   1.65  4.90 Net store.last_result_col_LUT4_C_Z_LUT4_D_Z[1] (54,78) -> (73,75)
setup     0.00  6.05 Sink store.result_band_TRELLIS_FF_Q.CE
1.29 ns logic, 4.75 ns routing
```

## Map Store Requests From Registers

Commits b054600 and 0164a44 form the map store's bank requests, drain
fetch, header queue shift, last-column, last-row and last-header-word
flags from next-state values and register them, one request register per
bank and one shift strobe per header word, so that each bank's request
reaches its own request register as a route alone and no compare lies
before a counter's enable. Every cycle of the store was as before: a
simulation check in the store compared each registered copy with the
decode of the present state that it replaced, unit-bf and tb-short
passed on 0164a44, and a planted fault that dropped the move term from the
next fetch stopped the windowed beamformer case on that check in the CI
run of commit 378a3b3. `flow/ooc.py --seed N beamformer` was
run on seeds 1, 2 and 3 of each commit.

| Commit  | Seed | clk_bf MHz                                   | Limit                                            |
|---------|------|----------------------------------------------|--------------------------------------------------|
| b054600 | 1    | 168.4 met                                    | drain state through the next fetch into a bank request register, 5 LUTs |
| b054600 | 2    | 164.3 missed                                 | result row, its increment and the compare with the last row |
| b054600 | 3    | stopped by hand while routing, 152.3 at that time | not read                                    |
| 0164a44 | 1    | no figure: router2 still failing 35 endpoints at iteration 986 when the 1800 s limit stopped it | not reported |
| 0164a44 | 2    | no figure: 7 endpoints failing at iteration 1050 at the limit | not reported                     |
| 0164a44 | 3    | 166.4 missed                                 | the beamformer's snapshot and setup decision, 5 LUTs, 1.48 ns logic and 4.53 ns routing |

Commit 0164a44 replaced the compare of b054600's seed 2 limit with flags
formed from the count before the last. On its seed 3 the map store is no
longer the limit; the path runs from the setup state through the release,
snapshot and setup decisions into the enable of a setup register, inside
a few tiles at (55 to 60, 69 to 75):

```
clk-to-q  0.40  0.40 Source imaging_enable_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE.Q (60,69)
routing   0.81  2.08 Net ahead_released_LUT4_B_D[2] (60,69) -> (55,71)
routing   0.56  3.60 Net context_load_TRELLIS_FF_Q_DI[2] (55,71) -> (57,72)
routing   0.78  4.57 Net geo_addr_..._LUT4_Z_1_D_LUT4_D_Z (57,72) -> (59,75)
routing   0.79  5.54 Net imaging_enable_LUT4_C_Z[2] (59,75) -> (60,69)
setup     0.00  6.01 Sink imaging_enable_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_1.CE
1.48 ns logic, 4.53 ns routing
```

Seeds 1 and 2 of 0164a44 were also placed and routed without the
timing-driven ripup, as a diagnosis outside the unit's flow, to read their
limits: 152.7 and 151.9 MHz, on a drain state register into a bank address
register 5.25 ns of routing away (seed 1) and on a bank's EBR output
through the OR of its ten EBRs into its word register (seed 2). Without
the ripup every earlier commit also routed well below its target, so these
figures say where the router starts, not where it ends.

This is the fourth attempt at the beamformer's out-of-context target,
after the three floorplans above, and it misses too. Its best figure is
168.4 MHz on seed 1 of b054600; on 0164a44 it is 166.4 MHz on seed 3,
0.2% short, and the other two seeds did not end within the limit. In the
whole device the registered fetch drew the map FIFO's ready into a path of
five LUTs, and seed 4 missed clk_bf in its second pass and did not route
in its third (runs/pnr-store-0164a44), so the map store went back to the
RTL of commit 800b30d, and the release keeps its figure of 165.3 MHz on
seed 2.

## Four Seeds of the Release 2.1 Beamformer

The whole beamformer of commit 96385d3, whose rtl/bf is that of release
2.1, was run on seeds 1, 3 and 4 side by side
(`flow/ooc.py --seed N beamformer`), to add to the 167.6 MHz of seed 2 at
commit 69dfd85. One seed of four meets 166.7 MHz.

| Seed | clk_bf MHz | Limit                                                                   |
|------|------------|-------------------------------------------------------------------------|
| 1    | 166.0      | registered spare flag of the map FIFO buffer, through the store's move and drain fetch, to a bank's read select enable |
| 2    | 167.6      | (commit 69dfd85)                                                        |
| 3    | 163.6      | the same flag into the store's header queue shift                       |
| 4    | 147.7      | map abandon state into a bank read address and the read select          |

```
seed 1  Max frequency for clock 'clk_bf': 165.98 MHz (FAIL at 166.72 MHz)
seed 3  beamformer clk_bf target 166.7 achieved 163.6 MISSED
seed 4  beamformer clk_bf target 166.7 achieved 147.7 MISSED
```

Every limit lies in the map store's drain, between registers of the
drain's control and the read enables and selects of its bank block
RAMs, four LUT levels with 1.1 to 2.7 ns of routing each. A per-bank copy
of the drain state, which would cut one level, was not tried, because any
change of the store changes the closed whole-device placement.

## Router2's Alternate Weights

The whole-device flow routes every pass with router2's alternate weights
since release 2.2 (runs/release-2.2), and the beamformer's unit run now
uses them too (`--router2-alt-weights` in flow/ooc.py), so that the unit is
timed with the router of the device. The beamformer of commit df71a9f,
whose rtl/bf is that of release 2.1, was run with them on seeds 1 to 4
side by side (`flow/ooc.py --build … --seed N --jobs 1 beamformer`), from
01:15 on 25 December 2026, beside eight whole-device place-and-route runs
and a gate-level build (load average 11 to 17). Three seeds of four meet
166.7 MHz (summary-alt-weights.txt):

| Seed | clk_bf     | Router2 iterations | Worst clk_bf path                                        |
|------|------------|--------------------|----------------------------------------------------------|
| 1    | 170.1 MHz  | 644                | 1.12 ns logic, 4.76 ns routing                           |
| 2    | 169.0 MHz  | 392                | 1.12 ns logic, 4.80 ns routing                           |
| 3    | 169.7 MHz  | 238                | 0.94 ns logic, 4.96 ns routing                           |
| 4    | not routed | 1,110              | stopped at the unit's 1,800 s limit, 10 arcs failing timing and no overuse |

```
seed 1  beamformer       clk_bf    target  166.7  achieved   170.1  met
seed 2  beamformer       clk_bf    target  166.7  achieved   169.0  met
seed 3  beamformer       clk_bf    target  166.7  achieved   169.7  met
seed 4  beamformer       ERROR place and route stopped after 1800 s
seed 4  Info:     iter=1110 wires=515650 overused=0 overuse=0 tmgfail=10 archfail=NA
```

The RTL and the floor plan of the unit are those of the runs above; only
the router's weights changed. Seed 4 was not run again with a longer limit.

## Not Covered

With router2's default weights the beamformer met its out-of-context
clk_bf target on one seed of the release 2.1 RTL (seed 2, 167.6 MHz); with
the alternate weights it meets it on seeds 1, 2 and 3 and seed 4 does not
route within the unit's limit.
The reads of the map scheduler's geometry port and the video port's
blanking crossing show no register-to-register path in their second clock
and are timed only in the whole device. Every unit other than the
beamformer, the whole front end included, was run on seed 1 alone. Hold is
not checked out of context. The whole-device floorplan (flow/floorplan.py)
binds each lane's multipliers itself, outside the lane's region where the
region has too few sites, and was neither changed nor recorded here.
