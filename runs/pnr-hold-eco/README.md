# Hold Engineering Change Attempts, Netlist of Commit f4e3a97

## Run

Every run here places and routes the netlist that `make synth` makes from
the RTL of commit f4e3a97 with flow/pnr.sh (nextpnr-ecp5 0.11.1, static
placer, router2 with `--tmg-ripup`, floorplan of commit 5fb2490), and checks
hold with scripts/check_hold.py against the assumed 0.42 ns device skew
(Design Specification, Section 15). Without a change pass every seed misses
hold on 4,252 to 4,378 register inputs (runs/pnr-seeds-f4e3a97). The
attempts below led, in order, to the change passes of flow/pnr.sh.

The netlist has the sha256 d1808b39...c7f8f4 of runs/pnr-determinism
(`make synth` of commit f4e3a97). The attempts did not write down their
command lines. They ran the nextpnr command of runs/pnr-seeds-f4e3a97 with
the attempt's netlist (with its buffers or spares) and its placement
script in `--pre-place`.

## Attempts

| Attempt | Buffers | Placement of the change pass | Outcome |
|---------|---------|------------------------------|---------|
| A | a LUT on every one of 15,610 same-clock register-to-register links, in the netlist | placed from scratch | confined to the floorplan regions, the static placer stayed near 23% overlap and never reached its 10% exit; unconfined, the clk_bf placement estimate fell to about 108 MHz |
| B | a LUT on each first link within 0.1 ns of a miss (4,588 to 4,793), in the netlist | every other cell bound to its first-pass bel by name | routing stopped on unroutable arcs: the packer paired other registers with their LUTs and with the constant drivers, and named the carry chain cells it makes differently, so cells bound by name broke pairs and chains |
| C | as B | pairs that changed and carry chains with renamed cells (2,326 to 2,478 cells) left to the placer, made cells found by their connections | seed 3 routed with 298 inputs missing hold and clk_bf at 123.14 MHz (clk_fe 70.59, clk_mem 112.93, clk_host 120.53); seeds 2 and 4 still had 3,838 and 3,991 overused wires after 67 router2 iterations and were stopped |
| D | 6,000 spare LUTs in the netlist from the first pass; a spare made a buffer on each listed link after packing, at the free LUT site nearest its load | every cell bound to its bel; nothing left to the placer | seed 4: every clock met in the change pass (clk_fe 69.88, clk_bf 126.55, clk_mem 118.18, clk_host 131.58 MHz) and misses fell from 4,024 to 282, 222 of them in one tile; seed 3 missed clk_bf at 124.36 MHz already in the first pass with the spares |
| E | as D | as D, and every net the pass did not change keeps its first-pass route, bound so that the router may not rip it up | seed 4 stopped: an arc of a changed net (a lane's first-word register into a LUT input in the same tile) had no route left |
| E2 | as D | as E, with the kept routes bound at a strength that the router may rip up | seeds 1, 2 and 4 stopped while their overuse grew: 13,956 overused wires after 102 router2 iterations on seed 1, 14,224 after 121 on seed 2 and 13,499 after 343 on seed 4, of about 1.03 million wires in use |
| F | as D, listing with no margin the links that miss and those that would miss if each connection took the shortest route of its kind in the same run | as D, the whole design routed again in each pass, passes going on through a missed clock until hold is met | seeds 4, 2 and 3 meet every clock and hold after 3, 4 and 5 change passes; seed 1's first change pass did not route (runs/pnr-seeds-a71e957) |

## Causes and fixes

- A to B: the buffers of all links doubled the logic of some regions; only
  the links that miss need one.
- B to C and D: adding cells to the netlist changes the packer's choices.
  Spares that are in the netlist from the first pass keep the packing, and
  so every cell, pair and chain, the same in each pass (D).
- C: the cells left to the placer and the buffers that the placer put
  where it found room raised congestion in the lane tiers; the clk_bf
  critical path of seed 3 spent 3.37 ns of routing between two adjacent
  tiles. In D nothing moves but the spares in use.
- D to E: the router routes every net again in a change pass, and
  connections that were outside the margin took shorter routes; those
  were the 282 misses left on seed 4. Keeping the earlier routes of the
  nets the pass does not change was meant to remove that source (E).
- E and E2: with fixed routes a changed net had no path left (E), and
  with rippable ones router2's overuse grew from one iteration to the next
  (E2), where a full route of the same placement converges in about 100
  iterations. Why router2 does not settle around routes bound before it
  starts was not established. Route keeping was dropped; a change pass
  routes the whole design again, as in D, and the links at risk of a
  shorter route are listed ahead of that route (F, below).
