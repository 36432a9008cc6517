# Capture Frame Ends at the Video Port

## Faults and fixes

Two cases of the rule that every capture frame request ends once, in
IRQ_STATUS bit 3 or bit 4, across every reset (ACAM Interface
Specification, Sections 4.4 and 7), still failed in the upgrade image of
commit d21ec45. Commit 2c670ef fixes each at its cause:

| Fault | Cause | Fix |
|-------|-------|-----|
| A capture frame that a host or memory reset cuts on the video port ends in bit 3, and bit 3 shows while about four lines are still to be sent | frame_reader raised capture_frame_sent once it had passed the last word to the host FIFO, and the register side ended the request there; the FIFO (1,024 words) and the port's line buffer still held several lines, and no later path refused the frame | the first word of a capture frame carries the mark 11 in the host FIFO; video_port keeps the mark per line and reports a capture frame whose last line it has sent whole (capture_sent_cross); frame_reader holds each capture frame read whole until that report, refuses all of them when the host FIFO is cleared from the host side, and the port drops its marks when it is cleared from the memory side, where the register side refuses the open requests |
| A host reset that reaches the frame reader in the last cycle of a refusing window check refuses the request twice, and the open count goes one too low | the check raised capture_frame_refused and went to FRAME_IDLE, the host-side abandon overrode the phase with FRAME_DRAIN in the same cycle, and FRAME_DRAIN refused the abandoned capture frame again | the abandon leaves a request refused by its check alone; every refusal raised in a cycle (check, abandoned frame, request while one waits, self-test claim, frames lost at the port) is counted and passed on one a cycle, and frame_refused_cross counts up to seven |

Several refusals in one cycle had merged into one pulse in the same way,
for example a request refused while another waits in the cycle of a
self-test claim; the counting covers those too.

The shipping image of commit 33b1cde shares the first fault (its frame
reader raises bit 3 at the same point) and is frozen. Its frame reader
refuses no abandoned frame, so the second fault is not in it.

## Cases

Three short cases (commit 1765693) fail on the RTL of d21ec45 and pass on
that of 2c670ef. Their failures are listed in the ACAM Ultrasonic Leak
Camera: Top-Level Testbench, Section 7.

```
tb_capture_port_cut_host  d21ec45  register value: period 8620: IRQ_STATUS 0x00000008, expected 0x00000000 under mask 0x00000018
tb_capture_port_cut_host  d21ec45  register value: period 9720: IRQ_STATUS 0x00000008, expected 0x00000010 under mask 0x00000018
tb_capture_port_cut_mem   d21ec45  register value: period 10800: IRQ_STATUS 0x00000008, expected 0x00000010 under mask 0x00000018
tb_capture_refused_once   d21ec45  [7599760000000] %Error: acam_top.sv:637: ... a capture frame request ended that was not open
```

The unit benches check the new ends too. The memory bench counts one bit-3
end for each capture frame that its receiver takes. The video port bench
counts the capture reports of whole, cut, flushed and reset frames, and a
copy of video_port without the clear of the marks at a flush gives 4
reports where 3 are due.

## Checks of the netlist and the other runs

| Check | Result | Commit |
|-------|--------|--------|
| Netlist c12ec010…, synth_ecp5 | 21,541 LUT4, 8,848 CCU2C, 47,437 FF, 726 DPR16X4, 138 DP16KD, 127 MULT18X18D (42 LUT4, −11 CCU2C and 25 FF against a204b6f6…) | 2c670ef |
| make names | 78,817 cells of 13 units under their own instance paths | 2c670ef |
| make crossings | 997 of 997 inputs classified, 2,067 of 2,067 inputs without a launch of their own domain explained; capture_sent_cross adds a request and an acknowledge first stage and two reset synchronizers on each side | 2c670ef |
| CI (`make -j12 ci JOBS=4`, clean clone, empty HOME) | passed in 1,216 s beside four place-and-route runs and tb-capture-full (load average up to 15.5) | a1f92b5 |
| CI, the same command | passed in 748 s beside the change pass of seed 2 | f582230 |
| make tb-coverage | 96.8% (3,310 of 3,420 lines), clean clone, 3,087 s at -j3 | a1f92b5 |
| make tb-full | 3 maps equal to the model, map period 39.9974 ms, 580 s | a1f92b5 |
| make tb-capture-full | 258,048 records, 258,045 offloaded and 66 maps equal to the model, capture offload 59.523 MB/s against 59.52, 12,124 s | 2c670ef |
| make acceptance, health-acceptance | all six runs and both health runs pass, 2,132 s | a1f92b5 |
| make gate, gate-fault | tb_gate 0 failures on the netlist; the planted LUT caught with 2 failures | a1f92b5 |
| make golden-rebuild | commit 33b1cde gives 10417f1b…2e77 in 4,141 s | a1f92b5 |
| make release-pins | 197 constraint items, 48 PLL settings and 24 top ports equal to release 1.0.1 | a1f92b5 |

Out of context (flow/ooc.py, seed 1) sdram_ctrl reaches 130.7 MHz against
its 133.3 MHz bar, where the RTL of d21ec45 reaches 133.1 MHz on the same
run and the record of runs/ooc gives 160.0 MHz for an older tree. The
frame reader alone reaches 167.9 MHz (188.1 MHz in runs/ooc) and the video
port 151.9 MHz (148.5). The limiting sdram_ctrl path runs from a frame
reader register through its host FIFO reservation and the arbiter's grant
to the engine's row register, seven LUT levels with 5.8 ns of routing. The
one of d21ec45 runs from the frame reader's frame start decision to the
map writer's queue enable, also seven levels with 5.7 ns of routing.

## Place and route

flow/pnr.sh ran seeds 1 to 4 of netlist c12ec010… side by side from 04:41
on 26 December 2026, beside CI, the cases above and the full-size runs
(load average 7 to 16). Pass 1 carried 128 spares and met every clock on
every seed.

| Seed | Router2 iterations | Router2 time | Pass 1 wall time | clk_bf | clk_mem | clk_fe | clk_host | Hold misses (links) |
|------|--------------------|--------------|------------------|--------|---------|--------|----------|---------------------|
| 1 | 2,119 | 5,081 s | 1 h 42 min | 138.58 MHz | 107.33 MHz | 75.97 MHz | 153.89 MHz | 1 (3) |
| 2 | 3,041 | 7,173 s | 2 h 17 min | 146.63 MHz | 113.33 MHz | 67.75 MHz | 146.97 MHz | 6 (9) |
| 3 | 2,656 | 6,187 s | 2 h 6 min | 134.26 MHz | 110.58 MHz | 73.48 MHz | 148.48 MHz | 3 (5) |
| 4 | 2,622 | 6,269 s | 2 h 0 min | 141.30 MHz | 105.39 MHz | 71.34 MHz | 152.07 MHz | 4 (7) |

## Change pass

flow/pnr.sh made the listed links' spares into hold buffers and routed the
whole design again with the placement of pass 1 (pass 2).

| Seed | Buffers | Router2 iterations | Router2 time | Closed at | clk_bf | clk_mem | clk_fe | clk_host |
|------|---------|--------------------|--------------|-----------|--------|---------|--------|----------|
| 1 | 3 | 1,975 | 6,093 s | 08:09, 3 h 28 min | 133.78 MHz | 103.11 MHz | 75.86 MHz | 153.87 MHz |
| 2 | 9 | 2,103 | 5,521 s | not closed | 127.89 MHz | 109.66 MHz | 68.29 MHz | 151.93 MHz |
| 3 | 5 | 1,850 | 5,459 s | 08:22, 3 h 41 min | 130.62 MHz | 114.10 MHz | 67.35 MHz | 148.70 MHz |
| 4 | 7 | 2,216 | 6,855 s | 08:40, 3 h 59 min | 133.90 MHz | 101.00 MHz | 71.21 MHz | 152.00 MHz |

Seeds 1, 3 and 4 passed every check of flow/pnr.sh. Seed 1:

```
posedge clk_bf    36649   53353    0.552    0.536  0.30   0.016   0.026   0.316  met       spine
posedge clk_fe    18539   45856    0.792    0.742  0.36   0.050   0.119   0.410  met       quadrant wire
posedge clk_host    314     663    0.782    0.562  0.18   0.220   0.285   0.400  met       row branch
posedge clk_mem    2674    6763    0.805    0.674  0.30   0.131   0.243   0.431  met       spine
949 of 949 classified inputs found routed, 0 not matched
PASS routed crossing bounds, 0 failure(s)
every port has its expected register, every I/O cell register sits at its pad's own site
hold buffers: 3 spares in use, 3 identities with their input routed (3 on D)
route 0, pack 0, timing and crossings 0, hold 0 (pass2), io 0, buffers 0
sha256     c67f600037dff6defd2a58316ff011fcf8fbf4748fba093d5315ca7ed145bbd7  acam_top.config
sha256     f97b57369662471920fcf455b13e3da3d0437a74634de630885e9a01602a79e4  acam_top.bit
```

Seeds 3 and 4 give acam_top.bit 1c51c7f6…b22c and 7d958e7b…4714, with the
same route, pack, crossing, I/O and buffer lines. `make hold-reconcile`
on each of the three closed images:

```
PASS 2847 of 2847 routed inputs matched, 2067 of 2067 synthesized inputs found routed
```

placement-seed1-pass2.png shows the closed image of seed 1 (one pixel per
tile, coloured by unit).

Seed 3 lost 3.6 MHz of clk_bf in its change pass and closed at 130.62 MHz,
under the 131.3 MHz that the release asks of the committed seed and one
other. Seed 1, which keeps the most clk_mem margin of the two seeds above
that bar, is now the committed seed (Makefile SEED). The first change pass
of seed 2 met every clock but left one clk_bf input 0.089 ns short of hold
with the assumed skew (parts at the centre, two tiles apart). Its second
change pass, with 10 buffers, had not ended when these records were
written, so seed 2 of this netlist is reported as not closed.

## Upgraded flash

make flash-release SEED=1 built the factory and upgraded flashes from the
shipping bitstream that golden-rebuild gave in the clean clone
(10417f1b…2e77, checked against flow/golden.txt) and seed 1's bitstream.
The check and all five boot decodes passed, 897,867 bytes (28.5%) of the
primary region are free, factory.bin is unchanged (eaf85b4d…2d66) and
upgraded.bin is 764756f0…a437.
