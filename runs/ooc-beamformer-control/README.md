# Beamformer Control Out of Context

## Run

`flow/ooc.py --seed N beamformer` was run on seeds 1, 2 and 3 of commit
0d5e4ca, and for comparison on the same seeds of commit 0340234, whose
beamformer RTL is that of release 2.0 (commit 800b30d). Both used the flow
of runs/ooc: `synth_ecp5 -nowidelut`, the static placer, router2 with its
timing-driven ripup, flow/floorplan_bf.py and the unit's 1,800 s limit,
with clk_bf constrained at 166.7 MHz. Every run ended in 11 to 13 minutes.
summary.txt beside this record holds the tool figures of seed 2, the
unit's own seed, and summary-seed1.txt and summary-seed3.txt those of the
other two.

## Cause and Fix

Two limits of clk_bf lay in the beamformer's own control. In the whole
device of release 2.0, seeds 1 and 2 were limited by the grid broadcast,
one register per bit that fed the copies of all twelve lanes, so that
grid_u0[0] reached g_lane[11].grid_u0_k over one 7.47 ns net. Out of
context, seed 3 of commit 0164a44 was limited by the snapshot and setup
decision, five LUTs from the setup state through the release, snapshot and
setup terms into the enable of a setup register:

```
clk-to-q  0.40  0.40 Source imaging_enable_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE.Q (60,69)
routing   0.79  5.54 Net imaging_enable_LUT4_C_Z[2] (59,75) -> (60,69)
setup     0.00  6.01 Sink imaging_enable_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_1.CE
1.48 ns logic, 4.53 ns routing
```

The slot, bank, grid, band frequency and focus curvature broadcast now has
one register per tier of four lanes (g_tier[t], lanes 4t to 4t + 3), loaded
from the sources of the single register that it replaces, and each lane's
copy is loaded from its tier's register. No stage is added, so every value
reaches the lane ports in the same cycle as before. The tier registers are
left free by both floorplans and are placed between their source and their
four copies. The geometry stream was not changed, because its single
register is the output stage of focus_setup, and a tier stage after it
would move the lane table writes by a cycle.

The next state of the map schedule and the setup (map_state, setup_state,
next_valid, map_abandon, map_started) is formed in one combinational block,
and three terms of the start decisions are registered from it: a started
and a claiming wait in its second cycle with no setup running, and a setup
that may start. The snapshot decision is then the registered release, the
synchronized front-end reset and the free buffer flags against these
terms, and the setup decision the request toggles against the snapshot
decision, two LUTs from registers each. In simulation both decisions are
compared every cycle with the decode of the present state that they
replace. Planted fault 9 of tests/cases/mutants.tsv forms the setup term
from the present setup state instead of the next, and make unit-bf stops on
the check:

```
[95156000] %Error: beamformer.sv:345: Assertion failed in tb_beamformer.dut: beamformer: registered start decision out of step with the map and setup states
fault 9 (present_state in rtl/bf/beamformer.sv:323): caught by make unit-bf
```

## Results

The whole beamformer meets its clk_bf target on all three seeds, which no
commit recorded in runs/ooc did. The figures are given below, in MHz.

| Seed | 0340234 clk_bf | 0d5e4ca clk_bf | 0d5e4ca limit                                              |
|------|----------------|----------------|------------------------------------------------------------|
| 1    | 165.1 missed   | 167.4 met      | a lane's step index into its delay table and base register  |
| 2    | 165.3 missed   | 168.0 met      | a map bank's EBR output through its word merge              |
| 3    | 165.9 missed   | 169.2 met      | the map store's drain fetch into a bank read enable         |

The tier registers add 276 flip-flops (two more registers of 138 bits) and
the start terms 3, so the unit holds 20,873 LUT and 29,417 flip-flops
against 20,857 and 29,138. clk_fe reaches 211.6 to 240.0 MHz.

No limit of commit 0d5e4ca lies in the beamformer control or the
broadcast. The critical paths of the three seeds are listed below.

Seed 1, 167.4 MHz:

```
clk-to-q  0.40  0.40 Source g_lane[10].lane_unit.step_index_r_TRELLIS_FF_Q_9.Q
routing   3.00  3.39 Net g_lane[10].lane_unit.step_index_r[15] (85,53) -> (86,53)
routing   1.20  4.78 Net g_lane[10].lane_unit.generator.delay_row.0.6_DO_3[0] (86,53) -> (87,56)
routing   0.72  5.68 Net g_lane[10].lane_unit.generator.delay_now.0.6_DO_3[2] (87,56) -> (89,57)
setup     0.00  5.97 Sink g_lane[10].lane_unit.generator.s1_base_TRELLIS_FF_Q_22.DI
0.94 ns logic, 5.04 ns routing
```

Seed 2, 168.0 MHz:

```
clk-to-q  0.72  0.72 Source store.g_buffer[0].g_band[0].bank.g_ebr[1].words.memory.DOB17
routing   3.06  3.78 Net store.g_buffer[0].g_band[0].bank.ebr_data[323] (80,82) -> (76,83)
routing   1.69  5.65 Net store.g_buffer[0].g_band[0].bank.merged_LUT4_Z_35_D[3] (76,83) -> (73,83)
setup     0.00  5.95 Sink store.g_buffer[0].g_band[0].bank.rd_data_TRELLIS_FF_Q_1.DI
1.08 ns logic, 4.87 ns routing
```

Seed 3, 169.2 MHz:

```
clk-to-q  0.40  0.40 Source store.drain_fetch_LUT4_D_Z_TRELLIS_FF_CE.Q
routing   0.97  1.36 Net store.drain_fetch_LUT4_D_Z_TRELLIS_FF_CE_Q[0] (61,80) -> (59,77)
routing   0.94  2.70 Net store.drain_fetch_LUT4_Z_C[2] (59,77) -> (61,80)
routing   0.74  3.61 Net store.drain_fetch (61,80) -> (58,80)
routing   1.90  5.91 Net store.bank_rd_en[0] (58,80) -> (48,83)
setup     0.00  5.91 Sink store.g_buffer[1].g_band[1].bank.read_select_TRELLIS_FF_Q_4.CE
1.29 ns logic, 4.61 ns routing
```

Seed 2 was placed and routed once more with `--detailed-timing-report`,
outside the unit's flow, to read the broadcast nets, and gave the same
168.04 MHz. The longest net from a source into a tier register is 3.37 ns
(next_map[161] into g_tier[0].grid_du_t) and the longest from a tier
register into a lane copy 4.43 ns (g_tier[1].grid_dv_t[1] into
g_lane[7].grid_dv_k), against the 6.0 ns period.

On commit 0340234, seed 2 gave the release figure of 165.3 MHz again, on
the same path from the result column through the last-column compare into
the result band enable (1.29 ns logic, 4.75 ns routing). Seed 1 was limited
by a drain register through the map FIFO's ready logic into a header queue
word (0.75 ns logic, 5.30 ns routing) and seed 3 by the map
store's drain fetch into a bank read enable (1.29 ns logic, 4.73 ns
routing), the path that limits seed 3 of commit 0d5e4ca with 0.12 ns less
routing. Every limit of the old RTL lies in the map store, and neither
change touches it, so the gain of 1.4% to 2.0% comes from a placement that
routes more easily around the shorter control and broadcast nets. The map
store and the lane's delay table remain the next limits, with 0.4% to 1.5%
of margin.

## Whole Device, First Pass

The netlist of commit b45675e (make synth) was placed and routed once with
the first-pass command of flow/pnr.sh on seeds 1 and 2, outside make pnr,
with no spares, no change passes and no hold check. Seed 2 met clk_bf at
129.08 MHz, limited by a header copy strobe of the map store into the
enable of a header queue word (0.57 ns logic, 7.17 ns routing). Seed 1
missed clk_bf at 122.55 MHz against 125 MHz, on a path from the setup
state through the geometry address logic into the enable of the geometry
slot count, placed 62 columns away in the front end's region:

```
clk-to-q  0.40  0.40 Source beam.setup_state_next_TRELLIS_FF_DI.Q
routing   0.71  1.11 Net beam.next_capture_TRELLIS_FF_Q_DI[0] (86,72) -> (86,71)
routing   3.77  5.05 Net beam.geo_addr_TRELLIS_FF_Q_3_DI_LUT4_D_Z[0] (86,71) -> (36,49)
routing   1.92  7.50 Net beam.geo_addr_TRELLIS_FF_Q_3_DI_LUT4_D_Z[2] (36,49) -> (24,49)
setup     0.00  8.16 Sink beam.geo_slot_count_TRELLIS_FF_Q_2.CE
1.12 ns logic, 7.05 ns routing
```

The geometry counters are drawn towards the map scheduler's geometry port
in the front end, and their enables are decoded from the setup state in
the beamformer control. Neither broadcast nor start decision is the limit
of either seed. The later passes were not run, so these figures are not
comparable with the final passes of release 2.0.

## Not Covered

The whole device was placed and routed with this RTL only in a first
pass on seeds 1 and 2, so the clk_bf margin of the four seeds after the
change passes is not measured. nextpnr reports only the worst path of each clock,
so the slack of the start decisions themselves is not known, only that it
exceeds that of the reported paths. Hold is not checked out of context.
The geometry broadcast from focus_setup keeps its single register.
