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
domains only and 25 have launches of both. The two counts were not
reconciled input by input.

## Planted cases

`make crossings-cases` synthesizes six small cases with `flow/synth.tcl`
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
