# Clock Crossings of the Synthesized Netlists

## Run

`make crossings` at commit 38fa361 on the upgrade netlist of main's RTL
(commit 0340234, sha256 01cc056c…55bd84, 71,014 cells), and
`scripts/check_crossings.py` once on the shipping netlist of release 1.0.1
(commit 33b1cde, sha256 d1808b39…c7f8f4), both from `make synth` with
Yosys 0.69. The check traces the combinational fan-in of every flip-flop,
EBR and multiplier input back to its launching registers, EBRs,
multipliers, PLL lock outputs and pins, and places every input with a
launch of another clock in one class of the Design Specification, Section
14.1. Each run takes about 4 s.

```
register and hard-block inputs with a launch from another domain: 765
handshake data inputs without a routed-delay bound: 244
  beam.next_map (242 bits), not named cdc_data
  frame_request_data (2 bits), not named cdc_data
dual-clock memories: 68
PASS 765 of 765 inputs classified, 68 of 68 dual-clock memories judged
```

The counts per class are given below for both images.

| Class                               | Upgrade | Shipping 1.0.1 |
|-------------------------------------|---------|----------------|
| Synchronizer first stage, 2 flops   | 41      | 41             |
| Gray code bit                       | 80      | 80             |
| Reset synchronizer stage            | 30      | 30             |
| Data enabled by a synchronized flag | 559     | 543            |
| Quasi-static setting                | 7       | 7              |
| Port input                          | 48      | 48             |
| Unclassified                        | 0       | 0              |
| Dual-clock EBR                      | 68      | 68             |

The two images differ only in the map descriptor (`beam.next_map`), which
is 242 bits wide in the upgrade and 226 in the shipping image. No unsafe
crossing was found in either, so no RTL was changed.

## Findings

The routed-delay check (`scripts/check_cdc.py`) finds handshake data by
the name `cdc_data` in the cell names of the routed design. Two groups of
handshake data carry no such name, so their bound of two destination
periods has never been checked on a routed run. The map descriptor
register `beam.next_map` (fe → bf, 16 ns) is taken under a registered
strobe of the synchronized request and was never named for the check.
Bits 10 and 11 of `frame_request_cross.dst_cdc_data` (fe → mem, 20 ns)
were renamed by synthesis to `memory.frames.lines_clamped_TRELLIS_FF_Q`
and `..._Q_1` after the net that they drive. Both are safe by structure
and are listed by the crossing check on every run, but no check of the
flow bounds their routed delays until the routed check also takes them.

Their routed delays were read once from the routed arc lists
(`hold_arcs.csv`, nextpnr's own delay) of the four seeds placed and routed
from this netlist for release 2.0. The longest arc into each group is
given below.

| Seed | beam.next_map | frame request bits 10, 11 |
|------|---------------|---------------------------|
| 1    | 1.838 ns      | 1.381 ns                  |
| 2    | 3.387 ns      | 0.996 ns                  |
| 3    | 1.662 ns      | 1.018 ns                  |
| 4    | 1.864 ns      | 0.770 ns                  |
| Bound | 16 ns (two clk_bf periods) | 20 ns (two clk_mem periods) |

```
seed 2: 3.387 ns scheduler.active_TRELLIS_FF_Q_25 -> beam.next_map_TRELLIS_FF_Q_2
```

The shipping image has the same two groups, 226 descriptor bits and the
same two frame request bits. On the four routed seeds of release 1.0.1
their longest arcs are 2.029 to 2.662 ns and 0.572 to 1.180 ns, so the
frozen image meets both bounds as built.

Known issue 17 counts 2,185 (shipping) and 2,451 (upgrade) routed
register inputs that no launch of their own domain reaches. That count is
made by the hold check on the routed design and also takes in inputs that
only constants or I/O registers drive, so it is not a count of crossings.
In the synthesized upgrade netlist, 740 inputs have launches of other
domains only and 25 have launches of both. The two counts were reconciled
input by input later, for release 2.1 (see Reconciliation with the hold
check).

## Planted cases

`make crossings-cases` synthesizes eight small cases with `flow/synth.tcl`
beside the project's crossing modules (`cdc_sync`, `cdc_reset`, `cdc_bus`,
`async_fifo`). The safe case must pass and each planted one must fail with
its register named.

| Case             | Planted fault                                        | Verdict | Named            |
|------------------|------------------------------------------------------|---------|------------------|
| crossings_safe   | none                                                 | pass    | none             |
| crossings_direct | clk_bf register reads a clk_fe register              | fail    | planted_direct   |
| crossings_enable | handshake word enabled by an unsynchronized clk_fe flag | fail | planted_hold     |
| crossings_bus    | binary count through a two-flop synchronizer         | fail    | planted_bus      |
| crossings_unheld | synchronized enable over a word that keeps counting  | fail    | planted_word     |
| crossings_reset  | clk_bf flops cleared by a clk_fe register            | fail    | source line 29   |
| crossings_edge   | falling-edge clk_bf register fed from rising-edge logic | fail | planted_out      |
| crossings_ioreg  | none, a budgeted input register and a two-bit distributed RAM | pass | none       |

```
  planted_direct[0] DI (clk_bf) from source_fe[0]: no rule fits
  planted_hold[0] CE (clk_bf) from source_valid: no rule fits
  planted_hold[0] DI (clk_bf) from source_hold[0]: no rule fits
  planted_bus.meta_sync_reg[0] DI (clk_bf) from binary_fe[0]: 8-bit synchronizer of binary_fe is not a Gray code
  planted_word[0] DI (clk_bf) from source_fe[0]: enable flag toggle_bf is synchronized, but source_fe[0] is not written under its request
  <tests/cases/crossings/crossings_reset.sv:29> LSR (clk_bf) from clear_fe: no rule fits
PASS every case has its expected verdict
```

Synthesis drops the name of a register whose every load is logic, so the
cleared count of crossings_reset is reported by its source line. The safe
case shows the naming hazard of the routed check once more: its
`cdc_bus` output register drives a port and is named `setting_bf` after
it, so the check lists it among the handshake data without a routed bound.

## Routed bounds from the crossing list

The routed check (`scripts/check_cdc.py`) now takes every classified
input from the crossing list, which names the sink cell and the launching
cells of each input as the synthesized netlist does. The two groups named
under Findings are bounded this way like every other handshake word, so
that gap is closed. `flow/pnr.sh` writes the list from its netlist before
`scripts/timing_summary.py` runs the check.

The check was run at commit c471698 on the four routed folders of
release 2.0 (netlist 01cc056c…55bd84, result pass 3 on every seed), with
the list of `scripts/check_crossings.py` from the same netlist, and again
with the same output once the clocks of the launching flops were checked
too (commit 908f557).

```
python3 scripts/check_crossings.py acam_top.json --list list.txt
python3 scripts/check_cdc.py seed<N>/crossings.csv --list list.txt --paths paths<N>.csv
```

Every seed passed, and every listed input was found in the routed design.

```
excluded: 68 dual-clock memory, 48 port input (port inputs have their interface budgets, memories their read rule)
717 of 717 classified inputs found routed, 0 not matched
PASS routed crossing bounds, 0 failure(s)
```

The longest path into each bounded group is given below in ns, as the
sum of the routed arcs and of the LUTs between them. No handshake or Gray
path on any seed passes a LUT or a hold buffer, so these figures are
nextpnr's own arc delays and the LUT figures do not enter them. The Gray
pointer figures equal the `max` column of the earlier output lines, which
the check still prints unchanged.

| Group                         | Crossing   | Bits | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------------------------|------------|------|-------|--------|--------|--------|--------|
| beam.written_cross (Gray)     | fe → bf    | 16   | 8.0   | 1.239  | 1.027  | 1.182  | 1.543  |
| map_fifo.wr_gray_sync1        | bf → mem   | 10   | 8.0   | 0.702  | 0.983  | 0.712  | 0.731  |
| map_fifo.rd_gray_sync1        | mem → bf   | 10   | 8.0   | 0.938  | 0.768  | 0.936  | 0.765  |
| capture_fifo.wr_gray_sync1    | fe → mem   | 11   | 10.0  | 0.838  | 0.939  | 0.988  | 1.464  |
| capture_fifo.rd_gray_sync1    | mem → fe   | 11   | 10.0  | 1.021  | 0.945  | 0.966  | 1.162  |
| host_fifo.wr_gray_sync1       | mem → host | 11   | 10.0  | 0.781  | 0.979  | 0.712  | 0.623  |
| host_fifo.rd_gray_sync1       | host → mem | 11   | 10.0  | 0.790  | 0.760  | 0.782  | 0.731  |
| beam.next_map                 | fe → bf    | 242  | 16.0  | 1.838  | 3.387  | 1.662  | 1.864  |
| frame_request_data            | fe → mem   | 44   | 20.0  | 1.381  | 1.958  | 1.221  | 1.733  |
| frame_request_data[10:11]     | fe → mem   | 2    | 20.0  | 1.381  | 0.996  | 1.018  | 0.770  |
| capture_settings_mem          | fe → mem   | 64   | 20.0  | 1.511  | 2.003  | 1.653  | 1.400  |
| memory.capture_post           | fe → mem   | 18   | 20.0  | 0.971  | 1.340  | 1.405  | 1.445  |
| video.blanking                | fe → host  | 24   | 32.0  | 1.037  | 0.898  | 1.004  | 0.999  |
| beam_status_fe                | bf → fe    | 64   | 40.0  | 1.726  | 2.975  | 1.380  | 1.634  |
| memory_status_fe              | mem → fe   | 50   | 40.0  | 1.855  | 1.389  | 1.234  | 1.475  |
| map_count_fe                  | mem → fe   | 32   | 40.0  | 1.144  | 0.994  | 1.356  | 1.153  |
| capture_valid_fe              | mem → fe   | 18   | 40.0  | 1.066  | 1.021  | 0.772  | 1.134  |
| capture_state_fe              | mem → fe   | 2    | 40.0  | 0.760  | 0.609  | 0.919  | 0.623  |
| status_flags                  | mem → fe   | 1    | 40.0  | 0.929  | 0.963  | 0.727  | 0.725  |

The figures of the two groups agree with the arcs read once under
Findings. The longest descriptor path is the same arc on seed 2.

```
  beam.next_map: 3.387 ns scheduler.active_TRELLIS_FF_Q_25 -> beam.next_map_TRELLIS_FF_Q_2
```

The classes without a bound are reported with their longest path. It is
below 4.9 ns for every synchronizer first stage (the TRIGGER pin register
on every seed), below 9.5 ns for the quasi-static settings and below
10.8 ns for the reset synchronizer stages, whose paths from RESET_N and
the PLL lock pass one or two LUTs.

| Class without a bound    | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------------------------|--------|--------|--------|--------|
| Synchronizer first stage | 4.808  | 3.123  | 4.851  | 3.909  |
| Quasi-static setting     | 7.949  | 9.283  | 9.484  | 8.734  |
| Reset synchronizer       | 9.508  | 10.361 | 10.736 | 10.195 |

### Seen to fail

A copy of the seed 4 folder whose `hold_arcs.csv` carries the arc into
`beam.next_map[198]` at 17 ns fails the new check through
`scripts/timing_summary.py`, while the check as it was at commit aa675c8
passes the same folder, because that register carries no `cdc_data` name.

```
beam.next_map                                              clk_fe->clk_bf     handshake     242   16.631   17.000     16.0    0 OVER
  beam.next_map: 17.000 ns scheduler.active_TRELLIS_FF_Q_168 -> beam.next_map_TRELLIS_FF_Q_4 OVER
FAIL routed crossing bounds, 1 failure(s)
```

`make crossings-cases` (in CI) runs the same plant on a trimmed copy of
the seed 4 folder in `tests/cases/cdc/good`, made by
`tests/cases/cdc/make_cases.py` and cut to six groups that cover every
bounded and reported class, one port input and one memory.
The cases and their verdicts are listed below.

| Case          | Planted fault                                           | Verdict |
|---------------|---------------------------------------------------------|---------|
| good          | none                                                    | pass    |
| next_map_late | arc into beam.next_map[198] at 17 ns                    | fail    |
| spare_link    | hold spare on that link, 0.5 ns after it                | pass    |
| spare_late    | hold spare on that link, 15 ns after it, 17.044 ns path | fail    |
| missing_sink  | sink cell of beam.next_map[198] removed                 | fail    |
| wrong_clock   | sink of beam.next_map[198] on the clk_fe tree           | fail    |
| old_list      | crossing list without the cell columns                  | fail    |
| no_list       | crossing list missing                                   | fail    |

### Not checked

No hold buffer sits on a crossing path on any of the four seeds, so the
arcs through a spare were exercised only by the planted cases. The
pass folders hold no cell delays from nextpnr, so a LUT on a path is
given the slow figure of the Trellis timing database, with the pin
mapping of the hold check. These figures were compared once with the
logic steps of the critical paths in `nextpnr.log` of the four seeds:
0.18 ns from a LUT input to F, 0.355 against 0.35 ns from a carry input
to FCO and 0.056 against 0.06 ns along the carry, while the check takes
0.349 ns from FCI to F where nextpnr prints 0.33 ns, the larger of the two
slice halves. Clock-to-output and setup times are not part
of the bounded figure. The new check has not yet run inside a complete
`flow/pnr.sh` run, since no place and route was run for this change; its
steps after routing were run by hand on copies of the folders.

## Not covered

A Gray code is recognized by the name of its launching register, not
proven. The flag and request searches stop three registers back, so a
deeper handshake fails the check rather than passing it. A single-bit
synchronizer is accepted without a check that its source pulse is long
enough for the destination clock. The seven quasi-static settings, the
three SPI pins, the 48 port inputs and the 68 dual-clock EBRs are judged
by the named rules of `scripts/crossing_rules.txt`, whose reasons are not
checked by the netlist. The STATUS read register that samples the lock has
a synthesis-generated name and is matched by its source line. No
distributed RAM crosses a clock in either netlist, and one that did would
fail the check.

## Reconciliation with the hold check

### Cause

The hold check times an input only against launches of its own clock and
edge, and it reported 2,751 inputs on every pass of seed 4 of release 2.1
that no such launch reaches. The crossing check listed 954 inputs with a
launch of another domain. Nothing tied the two lists together, so an input
in the first and not in the second was timed by neither check.

### Fix

`scripts/check_crossings.py` now finds the same inputs in the synthesized
netlist, with the hold check's cell models and the packer's handling of
I/O registers, constant inputs and distributed RAM slices (Design
Specification, Section 14.5). Each must be a crossing, be driven only by a
constant, sit behind an input register whose pin has a port input rule, or
be an open write bit of a distributed RAM that is never read. Any other
input fails `make crossings` by name. The rules hold no count.
`scripts/hold_reconcile.py` matches the inputs of a routed run, as the
hold check finds them, to the list that `--hold-list` writes, and fails on
a routed input without an entry or an entry without a routed input.

```
python3 scripts/check_crossings.py acam_top.json --list list.txt --hold-list hold_list.txt
python3 scripts/hold_reconcile.py build/pnr/seed4 hold_list.txt
```

The release 2.1 netlist (sha256 698ffe98…d74634, commit 392c364) gave the
lines below. `make crossings` in a worktree of commit d39b691 synthesized
the same netlist again in 4 min 5 s and gave the same lines. Each check
takes under 10 s.

```
register inputs without a launch of their own clock and edge: 1903
crossing                                     874
driven only by a constant                    827
behind an input register                     144
open RAM bit                                  58
unexplained                                    0
  behind an input register: PDM_DATA: PDM data capture budget, ACAM Pins, Clocks and Resets, Section 7 (128)
  behind an input register: SDRAM_DQ: read capture budget, ACAM Image: SDRAM Interface and Traffic Budget, Section 2.3 (16)
PASS 954 of 954 inputs classified, 68 of 68 dual-clock memories judged, 1903 of 1903 inputs without a launch of their own domain explained
```

```
routed inputs without a launch of their own domain: 2751
synthesized inputs without a launch of their own domain: 1903
no synthesized input                           0      68
  health.band_power.square.multiplier.A0 (MULT18X18D, posedge clk_bf) from health.band_power.operand[0]
FAIL 2683 of 2751 routed inputs matched, 1903 of 1903 synthesized inputs found routed
```

The counts per class are given below, in synthesized inputs and in the
routed inputs of seed 4 that match them. A distributed RAM address bit is
one input in the netlist and four in the routed design.

| Class                     | 2.1 netlist | 2.1 seed 4 | 1.0.1 netlist | 1.0.1 seed 4 |
|---------------------------|-------------|------------|---------------|--------------|
| Crossing                  | 874         | 874        | 676           | 676          |
| Driven only by a constant | 827         | 1,607      | 673           | 1,381        |
| Behind an input register  | 144         | 144        | 80            | 80           |
| Open RAM bit              | 58          | 58         | 48            | 48           |
| No synthesized input      | 0           | 68         | 0             | 0            |
| Total                     | 1,903       | 2,751      | 1,477         | 2,185        |

The shipping netlist is that of release 1.0.1 (sha256 d1808b39…c7f8f4)
rebuilt by `make golden-rebuild` in make full of release 2.1, with its own
seed 4 run, and matches every routed input.

### Hold check clock error

The 68 unmatched inputs belong to the clk_fe multiplier
`health.band_power.square`, placed in the DSP block of a clk_bf multiplier
of lane 8 (site X35/Y58). nextpnr-ecp5 moved its registers to the
block's CLK1 port (`REG_INPUTA_CLK=CLK1` in `hold_cells.csv`, CLK0 on
`$glbnet$clk_bf`), and `scripts/check_hold.py` takes CLK0 for every
multiplier. Its 36 operand inputs were timed against clk_bf launches that
never reach them, and the 32 flops of `square_i` that take its product
had no launch at all, so hold on both sides of the multiplier was never
checked. The other 126 multipliers use CLK0.

A copy of the check that takes the clock port from the multiplier's
`REG_*_CLK` settings gave the lines below on the same folder. The health
multiplier's 40 inputs and 32 outputs move to clk_fe, every domain keeps
its worst slack, and the count falls to the 2,683 matched inputs. With the
whole 0.42 ns on every pair, the 36 operand inputs keep at least 1.525 ns
of slack (B5) and the inputs of the `square_i` flops at least 1.456 ns,
so seed 4 meets hold on them. The copy was not committed, because the
hold check was not part of this change.

```
posedge clk_bf                         36649   53353    0.552    0.536  0.30   0.016   0.026   0.316  met
posedge clk_fe                         18367   45568    0.812    0.794  0.42   0.018   0.126   0.438  met
register inputs with no launch in their own domain: 2683
```

### Seen to fail

`make crossings-cases` adds `crossings_edge`, a falling-edge clk_bf
register fed from rising-edge clk_bf logic. It is not a crossing, and the
check as it was at commit d39b691 passes it. The new check fails it by
name.

```
  planted_out[0] DI (clk_bf falling): no launch of clk_bf falling, only of clk_bf
FAIL 54 of 54 inputs classified, 1 of 1 dual-clock memories judged, 56 of 64 inputs without a launch of their own domain explained
```

It also adds `crossings_ioreg`, which must pass with one input behind the
budgeted input register of its pin and two open RAM bits. With the sink
pattern of its port input rule written wrong, the same netlist failed and
named both the port input and the register behind it.

```
  sense_q DI (clk_fe) from SENSE_IN: no rule fits
  planted_out[4] DI (clk_fe): I/O register sense_reg has no port input rule
```

Two more plants were run by hand. The release 2.1 netlist with the
PDM_DATA rule removed from `scripts/crossing_rules.txt` fails with 128
inputs behind the PDM input registers named, besides the 32 port inputs.
The shipping hold list with the eight lines of
`front.units[0].fe.rise_bits` removed fails `hold_reconcile.py` with those
eight routed inputs named.

```
  front.units[0].fe.fall_bits[0] DI (clk_fe): I/O register pdm_pins.g_data[0].data_reg has no port input rule
FAIL 922 of 954 inputs classified, 68 of 68 dual-clock memories judged, 1775 of 1903 inputs without a launch of their own domain explained
FAIL 2177 of 2185 routed inputs matched, 1469 of 1469 synthesized inputs found routed
```

### Not checked

The packer rules of the Design Specification, Section 14.5, were read from
the two routed runs, not from nextpnr-ecp5's source, and a flop marked
`syn_useioff` that the packer leaves in the fabric would be miscounted.
`make hold-reconcile` runs `hold_reconcile.py` on the committed seed after
`make pnr`, but neither `flow/pnr.sh` nor CI runs it, and no routed case
covers it, so a later routed run is matched only when the target is run.
The copy of the hold check above was committed later (commit 828cba9):
`scripts/check_hold.py` now takes each multiplier's clock port from its
`REG_*_CLK` settings, and on the seed 4 folder of release 2.1 it lists
2,683 inputs without a launch of their own domain.

