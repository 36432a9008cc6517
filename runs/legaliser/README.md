# Legaliser Stall of the c6c2952 Netlist, Cause and Fix

## Cause

The netlist of commit c6c2952 held the static placer's strict legalisation
on every seed because one logic cell was constrained to two regions apart.
nextpnr's packer joins a LUT and the flip-flop on its F output into one
cluster. Seven LUTs of front-end unit 0 in that netlist carry the name of a
capture FIFO net (`capture_fifo.wr_full_LUT4_B_Z_..._LUT4_Z_1` to `_5`),
so flow/floorplan.py constrained them to the memory region (columns 107 to
124), while the flip-flops they feed
(`front.units[0].fe.capture_valid_..._TRELLIS_FF_Q`) were constrained to
fe0 (columns 2 to 33). No site satisfies both. The legaliser draws sites
at random around the cluster's solver position and has no exit for a
cluster that finds none, so it loops until it is stopped. The netlists of
commits 0e161af and 800b30d name the same logic differently and have no
such pair, which is why they legalised at once with the same floorplan.

Region fill is not the cause. The three netlists fill every region within
a few tiles of each other, and the lanes, the fullest regions, need 64% of
their tiles by flip-flop control set.

## Runs

The c6c2952 netlist was rebuilt from `git archive c6c2952` with its own
`make synth`, and the 0e161af netlist the same way. The 800b30d netlist is
the one of the release build.

| Netlist | sha256              | As recorded         |
|---------|---------------------|---------------------|
| c6c2952 | eb2afb29…65de92     | yes (runs/pnr-upgrade) |
| 0e161af | 4efaa73c…d7ca723    | yes (runs/pnr-upgrade) |
| 800b30d | 01cc056c…55bd84     | yes (runs/release-2.0) |
| 0164a44 | faf7a355…dc82       | yes (runs/pnr-store-0164a44) |

Seeds 1 and 2 of c6c2952 ran side by side with the shipping floorplan,
`--verbose` and a 2,700 s limit, with the pass 1 options of flow/pnr.sh.
Both reached the logic legalisation at static placer iteration 551, about
13 minutes after the start, and were still in it when the limit stopped
them (exit 124 after 45:00). Seed 3 was run the same way later, without `--verbose`. The
verbose log shows nothing during legalisation, because the static
legaliser writes no messages:

```
Info: iter=551 steplen=1.833654 a=277.903259 penalty=[130.91, 130.91, 130.91, 130.91]
    ...
Info: overlap: COMB=10.6%, FF=12.7%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 46229 cells...
```

The stalled processes were read instead. perf put 16% of the samples in
malloc and free, which the legaliser calls only for the target list of a
cluster, and most of the rest in the region test and the bound-cell test
of the cluster branch. legaliser_probe.py, beside this record, stops the
process in the legaliser loop with gdb and reads the cell from memory. On
all three seeds, and on run A below, it gave the same cluster:

```
branch   cluster
cell     capture_fifo.wr_full_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2_DI_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_C_Z_LUT4_Z_5 (TRELLIS_COMB)
cluster  capture_fifo.wr_full_..._LUT4_Z_5
region   memory
```

Its F output drives the DI input of
`front.units[0].fe.capture_valid_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q_1`,
which the floorplan put in fe0. A pre-place dump of every cell with its
region found seven LUT and flip-flop pairs in regions apart in c6c2952,
none in 0e161af, 800b30d or 0164a44.

Two runs of seed 2 then changed only the region constraints, which the
analytic placer ignores, so the solver positions stay the same. With the
logic of fe0 to fe3, front, store and memory left free, the netlist
legalised at once. With the logic of the lanes left free, it stalled on the
same cluster.

## Region Fill

The fill of each region as the floorplan script now reports it is given
below for both netlists. LUT counts LUT4 and twice the RAMW cells, "use"
is the larger of LUT and flip-flop use of the region's sites, and "needed"
is the tiles that the flip-flops take by control set (Whole-Device
Floorplan, Section 4) against the logic tiles of the region. Each region
of the groups fe0 to fe3, lane0 to lane3 and lane4 to lane11 has the range
shown. c6c2952 is shown with the pair rule, which leaves its seven LUTs
out of the memory region (3,134 LUTs before).

| Region    | Tiles   | c6c2952 LUT | FF    | Sets | Needed | Fill     | 800b30d LUT | FF    | Sets | Needed | Fill     |
|-----------|---------|-------------|-------|------|--------|----------|-------------|-------|------|--------|----------|
| fe0-fe3   | 638-672 | 3,653-3,719 | 2,016-2,049 | 5-6 | 256-259 | 38-40% | 3,636-3,730 | 2,016-2,049 | 5-6 | 256-259 | 38-40% |
| front     | 2,720   | 232         | 232   | 2    | 31     | 1%       | 225         | 232   | 2    | 31     | 1%       |
| lane0-3   | 378-399 | 1,599-1,612 | 1,868-1,873 | 11 | 242 | 61-64% | 1,599-1,612 | 1,880-1,885 | 11 | 243-244 | 61-65% |
| lane4-11  | 378-399 | 1,505-1,518 | 1,855 | 10   | 239    | 60-63%   | 1,505-1,518 | 1,867 | 10   | 241    | 60-64%   |
| store     | 2,068   | 2,236       | 2,374 | 11   | 302    | 15%      | 2,232       | 2,372 | 12   | 302    | 15%      |
| memory    | 1,134   | 3,127       | 1,930 | 17   | 258    | 23%      | 3,052       | 1,862 | 17   | 249    | 22%      |

The block RAMs (2 per front-end unit, 6 or 7 per lane, 40 in the store, 3
in memory) and multipliers (3, 9, 2 and 0) are equal in both netlists, and
each region's DSP and EBR rows hold enough free sites.

## Control-Set Headroom

To find how much control-set fill the legaliser takes, lane 0 of the fixed
floorplan was narrowed, with the limit of the check lifted, on seed 2 of
c6c2952.

| Lane 0 columns | Tiles | Needed | Fill | Legalisation |
|----------------|-------|--------|------|--------------|
| 34-51 (shipping) | 378 | 242    | 64%  | within 5 s |
| 34-48          | 315   | 242    | 77%  | within 5 s |
| 34-47          | 294   | 242    | 82%  | not ended after 20 min, stopped; the lane's bus_data flip-flops ripped up and placed again, then read_enable[2] |
| 34-45          | 252   | 242    | 96%  | looped on `beam.g_lane[0].lane_unit.read_enable[3]_TRELLIS_FF_Q`, a flip-flop with a reset net of its own, stopped after 6 min |

The check in flow/floorplan.py therefore fails a region whose flip-flops
need more than 75% of its tiles, and fails any LUT and flip-flop pair
still constrained to regions apart.

## Fix

flow/floorplan.py leaves the LUT of such a pair free (the flip-flop if the
LUT is part of a carry chain), so the pair is placed by the flip-flop's
region. It changes nothing where no pair is split.

| Run | Floorplan | Seed | Logic legalisation |
|-----|-----------|------|--------------------|
| c6c2952 | shipping | 1, 2 | not ended, stopped by the 2,700 s limit 32 min after it began |
| c6c2952 | shipping | 3 | not ended, stopped by a 1,500 s limit 18 min after it began; the probe gave the same cluster |
| c6c2952, run A | lane logic free | 2 | not ended after 12 min, stopped |
| c6c2952, run B | fe, front, store and memory logic free | 2 | within 5 s |
| c6c2952 | pair rule | 2, 4 | within 5 s, 7.3 and 7.2 min after the start |
| 800b30d | pair rule | 4 | within seconds; pass 1 configuration 0ca58fe2…6099 and report.json equal to those of the release build, 1,831 s |

For 800b30d the script finds no split pair, makes the same constraints as
before and only prints two more columns and one more line, so pass 1 of
seed 4 gave the recorded configuration byte for byte.

## Pass Time Limits

flow/pnr.sh now stops passes 1 and 2 after PASS_TIMEOUT seconds (3,600 by
default), as it stopped the change passes after ECO_TIMEOUT. The first
passes took 16 to 22 minutes with up to three other runs beside them
(runs/pnr-determinism) and pass 1 of 800b30d took 31 minutes here beside
three other runs, so an hour stops only a stalled pass. A stopped pass
writes its stage, taken from the last stage heading in its log, and its
last log line to the console and record.txt, and fails the run. With the
shipping floorplan of c6c2952 and PASS_TIMEOUT=1500 on seed 1:

```
pass 1: stopped after 1500 s in legalisation, last line: Info: Strict legalising 46229 cells...
pass 1: route 124, hold 2
route 124, pack 1, timing and crossings 1, hold 2 (pass1), io 2, buffers 2
FAIL time limit: pass 1: stopped after 1500 s in legalisation, last line: Info: Strict legalising 46229 cells...
```

make floorplan-cases repeats this with an 8 s limit on a register chain,
which stops in placement, and runs the floorplan check on the synthesized
netlist and two planted floorplans in 56 s:

```
LUT and flip-flop pairs in regions apart: 0, LUTs or flip-flops left free: 0
RuntimeError: floorplan.py: lane0 flip-flop control sets need 244 of 252 tiles (97%), more than 75%
RuntimeError: floorplan.py: LUT front.units[0].fe.integ2_TRELLIS_FF_Q_9_DI_CCU2C_S1_9$CCU2_COMB0 (fe0) drives flip-flop front.units[0].fe.integ2_TRELLIS_FF_Q_137 (memory), one logic cell in two region...
pass 1: stopped after 8 s in placement, last line: Info:    update_chains distance 0.00
PASS floorplan-cases
```

With the control-set limit lifted to 900% in flow/floorplan.py, the cases
failed (`FAIL overfull: nextpnr exit 0`, three failures).

## The 0164a44 Stall

The pass 2 stall of commit 0164a44 on seed 1 has a second cause, which the
pair rule does not remove. flow/pnr.sh with the pair rule, PASS_TIMEOUT=2400
and ECO_PASSES=0 ran that netlist on seed 1 again. Pass 1 gave clk_bf
126.63 MHz and 9 hold links as recorded, and pass 2, with 73 spares (spared
netlist 2de6dc9a…fad7a), stayed in "Strict legalising 46455 cells". The
netlist has no split pair, and lane 10 needs 241 of its 378 tiles (64%) as
in 800b30d. The probe, run nine times over six minutes, found the
legaliser in lane 10 each time, on the five ring read enables
`beam.g_lane[10].lane_unit.g_ring[0..4].g_present.ring.rd_en_TRELLIS_FF_Q`
and on the clk_fe flip-flops `bus_data_TRELLIS_FF_Q_52` and `_67` that it
ripped up for them. Each read enable is the only flip-flop of its control
set, because Yosys maps its reset from the tap-valid decode onto LSR, so
it needs a tile with no other flip-flop, and by the time the single cells
are legalised every tile of the lane near its solver position holds
flip-flops of other sets. This is the same churn as lane 0 narrowed to
82%, here at 64% because the solver positions of pass 2 crowd the lane.

The pass limit ended the run, 33 minutes into the legalisation:

```
pass 2: stopped after 2400 s in legalisation, last line: Info: Strict legalising 46455 cells...
pass 2: route 124, hold 2
FAIL time limit: pass 2: stopped after 2400 s in legalisation, last line: Info: Strict legalising 46455 cells...
```

A floorplan that also leaves free every flip-flop that is alone in its
control set within its region (71 flip-flops in this netlist) legalised
the same pass 2 within 5 s, 7.4 min after the start. It was not adopted,
because it changes the constraints of 800b30d, whose closed placement would
then have to be run again on every seed.

## Not Covered

The fixed floorplan was run on c6c2952 only until its legalisation ended,
so that netlist was neither refined nor routed, and it is not a release
candidate. The control-set headroom was measured on lane 0 and seed 2
only, so the edge between 77% and 82% is one sample of a random process,
and the 0164a44 stall shows that a region below the 75% limit can still
churn. The floorplan check does not foresee that case; the pass time limit
stops it.
legaliser_probe.py reads fixed code addresses and offsets of the installed
nextpnr binary and refuses any other.
