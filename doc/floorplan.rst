==================================
ACAM Image: Whole-Device Floorplan
==================================

1. Design
=========

The floorplan gives every lane, every front-end unit, the map store and the
memory domain a rectangle of the die that contains the DSP and EBR rows its
multipliers and block RAMs use, and confines the unit's logic to it.
``flow/floorplan.py`` holds the region table and the name table and is run
by ``nextpnr-ecp5 --pre-place`` from ``flow/pnr.sh``. Every name in the
table is the instance path of a unit that ``flow/synth.tcl`` keeps whole
through ``synth_ecp5`` and flattens after mapping, so a cell carries the
path exactly when it belongs to the unit, and no cell is named after a net
of a neighbouring unit (Section 4). Before placement the script
binds each multiplier and block RAM of a region to the free sites of the
region's DSP and EBR rows nearest the region's centre, and constrains every
other cell whose hierarchical name matches the region. A carry chain takes
the region that most of its cells ask for, so a chain never straddles two
regions. The packer joins a LUT and the flip-flop on its F output into one
logic cell, so where their names ask for regions that do not overlap, the
LUT is left free (the flip-flop if the LUT is part of a carry chain), and
the pair is placed by the flip-flop's region. A flip-flop that no other
flip-flop of its region shares a clock and LSR net with needs a logic tile
of its own, and is left free as well (71 flip-flops in the netlist of
commit 2266b08). The write side of the capture FIFO runs on clk_fe beside
the capture source, which is placed freely, so it is left free too. Cells
that match no name, among them the beamformer control and
adder tree, the broadcast registers of each lane tier, the geometry copies
of the focus setup and the per-lane copies, the scheduler and the
clock-crossing cells, are placed freely.

The floorplan is what lets the image route. Without it, the netlist of
commit 24f13e4 still had 11,774 overused wires after eleven router2
iterations, and with it every seed routed without overuse in 92 to 102
iterations (runs/pnr-seeds-24f13e4).

2. Device Site Map
==================

The LFE5U-85F in nextpnr has a grid of 127 by 96 tiles. Logic tiles, each
with eight LUT4 and eight flip-flops, fill columns 2 to 124 of rows 2 to 93,
except the seven rows that hold the hard blocks, so there are 85 logic rows
and 10,455 logic tiles. The hard-block rows are given below.

=====  ==========  =====  ===============================================
Row    Sites       Count  Columns
=====  ==========  =====  ===============================================
10     MULT18X18D  52     pairs at 4 and 5, 8 and 9, then every 4.5 columns
                          to 118 and 119, none in 64 to 68
22     DP16KD      52     4, 6, 8, 10, 13, ... to 120, none in 65 to 68
34     MULT18X18D  52     as row 10
46     DP16KD      52     as row 22
58     MULT18X18D  52     as row 10
70     DP16KD      52     as row 22
82     DP16KD      52     as row 22
=====  ==========  =====  ===============================================

Every nine columns form one block of four multipliers and four block RAMs,
and a DSP row also holds 26 ALU54B sites, which the image does not use.
Thirteen blocks span a row, seven left of the centre columns 64 to 68 and
six right of them.

The I/O banks lie on the sides given below, with their rows or columns in
the tile grid. The ball of every signal comes from the Trellis I/O database
through ``constraints/acam.lpf``.

====  ======  ===============  ===================================================
Bank  Side    Tiles            Signals
====  ======  ===============  ===================================================
0     top     columns 4-65     CLK25 (column 4), RESET_N, SPI (columns 15 to 18),
                               IRQ, TRIGGER
1     top     columns 69-121   video port, columns 76 to 103
2     right   rows 11-44       SDRAM DQ and DQM, rows 11 to 41
3     right   rows 47-92       SDRAM clock, command and address, rows 50 to 89
6     left    rows 47-92       PDM clock groups 4 to 7, rows 50 to 92
7     left    rows 11-44       PDM clock groups 0 to 3, rows 11 to 38
8     bottom  columns 4-18     configuration flash
====  ======  ===============  ===================================================

3. Regions
==========

The regions follow the hard-block rows. The front end takes the left
columns beside the PDM banks, the lanes take a grid of three tiers by four
columns in the middle of the die, the map store takes the bottom of the die
across its width, and the memory domain sits against the SDRAM banks on the
right. The regions are listed below in tile coordinates (inclusive), with
the utilisation that the floorplan script reported for the netlist of
commit 24f13e4 (the health row for that of commit 392c364, the registers
row for that of commit 37408fa), the larger of LUT and flip-flop use over
the rectangle.

=========  ========  ======  =======  =======  ====  ==========================================
Region     Columns   Rows    DSP row  EBR row  Use   Contents
=========  ========  ======  =======  =======  ====  ==========================================
fe0 - fe2  2-33      2-70    10, 34,  22, 46,  68%   front-end units 0 to 2, one tier each
                             58       70             (rows 2-24, 25-47, 48-70)
fe3        2-30      71-93   58       82       72%   front-end unit 3
front      2-33      2-93    34       46       1%    front-end timing and band oscillators
lane0-3    34-106    2-24    10       22       53%   lanes 0 to 3, 17 or 18 columns each
lane4-7    34-106    25-47   34       46       50%   lanes 4 to 7
lane8-11   34-106    48-70   58       70       50%   lanes 8 to 11
store      31-124    71-93   58       82       16%   map store: accumulators, banks, drain
health     31-80     71-93   58       82       31%   health monitor of release 2.1
memory     107-124   2-70    34       46       31%   SDRAM controller, capture and host FIFOs, video port
registers  60-104    56-82   58       82       26%   register file, from release 2.2
mapfifo    100-124   60-82   58       70       4%    map FIFO, from release 2.2
=========  ========  ======  =======  =======  ====  ==========================================

The reasons for each region are these.

* A lane owns its rings and multipliers, so lane k lies in tier k / 4 and
  lane column k mod 4, between the DSP row of its tier and the EBR row
  twelve rows below, which give it its seven multipliers and its six or seven
  block RAMs. Lanes that share an adder of the first tree levels are
  neighbours, and each lane stays near half of its rectangle.
* Each front-end unit sits beside the PDM banks in the tier whose DSP and
  EBR rows it uses. Unit 3 has no DSP row in its tier and takes row 58.
* The map store sits in the bottom rows, below the lane tiers it collects
  from, because its 40 block RAMs fill the EBR row at row 82.
* The health monitor shares the left half of the map store's rows, beside
  front-end unit 3. Placed freely, its cells were drawn into the front-end
  regions by the PDM lines and ring buses, and the strict legaliser then
  found no site for the whole design on seeds 1, 2 and 4 of the first
  release 2.1 netlist (runs/pnr-health-region).
  Flattened before mapping, Yosys named about 800 LUTs, 195 flip-flops
  and 138 carry cells of the register file after health monitor nets, so
  the region held part of the register file while the rest was placed
  freely, and every seed of that netlist diverged in routing at the map
  store's centre, with the region as it is or widened to the store's
  rectangle. With both units kept whole through synthesis, the same floor
  plan routed on seeds 4 and 1 at the first attempt, and confining the
  register file to the store's right end made routing worse
  (runs/pnr-synth-units), so in release 2.1 the register file was free.
* In release 2.2 the freely placed register file drifted into the corner
  where lane 11 meets the memory region, where its read multiplexer and
  write decode met lane 11's products, and pass 1 routing diverged on
  every seed. The registers region holds it where release 2.1 placed it
  (columns 63 to 106 and rows 60 to 76 between the 10th and 90th
  percentile), overlapping lanes 9 to 11 and the store, and with
  router2's alternate weights pass 1 routed on seeds 4 and 1
  (runs/release-2.2). Confined to columns 81 to 124 and rows 71 to 93
  it diverged as well.
* The map FIFO is written by the map store and read by the memory
  controller, so the mapfifo region takes the corner where the store's
  right end meets the memory region. Once the FIFO was kept whole and
  found by its own name, it was left free at first, and on seed 4 its write
  side went to the middle of the lanes (column 92, row 42), 33 rows from
  the store, where the path from its ready flag through the store's write
  into its full flag missed clk_bf at 120.08 MHz (runs/pnr-units-whole).
* The memory domain sits against banks 2 and 3, which hold every SDRAM pin,
  and keeps the capture and host FIFOs and the video port with it so that
  the capture and map streams leave the die at its right edge. Without the
  capture FIFO its block RAM and read side were placed 40 columns away,
  which was the seed 2 clk_mem miss.

4. Checks Before Placement
==========================

The floorplan script prints the fill of every region and fails before
placement when a region cannot be legalised. The static placer's strict
legaliser places each cell or cluster at random sites around its solver
position within its region and has no exit for one that finds no legal
site, so an overfull region or a split cluster holds it until the pass time
limit of ``flow/pnr.sh`` stops it. The checks are listed below.

===============================  =============================================================
Check                            Fails when
===============================  =============================================================
LUT and flip-flop pair           a LUT and the flip-flop on its F output are still constrained
                                 to two regions that do not overlap
LUT sites                        LUT4 plus twice the RAMW cells exceed the region's LUT sites
Flip-flop sites                  flip-flops exceed the region's flip-flop sites
RAMW sites                       RAMW cells exceed the region's logic tiles
Control-set tiles                the tiles needed by control set exceed 75% of the logic tiles
Hard-block sites                 a region has fewer free sites in its DSP or EBR row than cells
===============================  =============================================================

The flip-flops of a logic tile share one clock and one LSR net with the
same clock and reset modes, and the two flip-flops of a slice share one CE
net. A control set of n_s flip-flops whose CE nets hold n_{s,e} flip-flops
therefore needs

.. math::

   T_s = \left\lceil \frac{1}{4} \sum_e \left\lceil \frac{n_{s,e}}{2} \right\rceil \right\rceil

tiles, and a region needs the sum of T_s over its sets. LUTs can share
any of these tiles, so the count bounds the flip-flops alone. The upgrade lanes
need 64% and legalise within seconds. With lane 0 narrowed, 77% still
legalised within seconds, while at 82% the legaliser was still ripping up
and replacing the lane's flip-flops after 20 minutes and at 96% it looped
on a flip-flop with a reset net of its own (runs/legaliser), so the limit
is set at 75%. The fill of the upgrade netlist of commit
800b30d is given below.

=========  ====  =====  ======  ==========  ==========
Region     Sets  Tiles  Needed  Fill        LUT use
=========  ====  =====  ======  ==========  ==========
fe0 - fe3  5-6   672    256     38 - 40%    68 - 72%
lane0-3    11    378    243     61 - 65%    59 - 62%
lane4-11   10    378    241     60 - 64%    58 - 62%
store      12    2068   302     15%         14%
health     23    1100   295     27%         31%
memory     14    1134   293     26%         44%
registers  3     1080   176     16%         26%
=========  ====  =====  ======  ==========  ==========

The units that synthesis keeps whole are listed below with their regions
and the cells that ``make names`` finds under each in the netlist of
release 2.2 (LUT4, CCU2C, flip-flops, distributed and block RAM,
multipliers). read_slang gives every instance a module of its own, so the
three FIFOs are kept by module name.

==========================  ==============  ============================  ============  ======
Unit                        Module          Instance path                 Region        Cells
==========================  ==============  ============================  ============  ======
Front-end units (4)         fe_unit         front.units[k].fe             fe0 - fe3     16,380
Timing copies (4)           fe_timing       front.units[k].unit_timing    fe0 - fe3     301
Front-end timing            fe_timing       front.timing                  front         211
Rest of the front end       front_end       front                         front         165
Lanes (12)                  lane            beam.g_lane[k].lane_unit      lane0-lane11  33,706
Map store                   map_store       beam.store                    store         4,623
Health monitor              health_monitor  health                        health        4,359
Register file               reg_file        registers                     registers     3,161
Memory controller           sdram_ctrl      memory                        memory        4,417
Capture FIFO                async_fifo      capture_fifo                  memory        343
Host FIFO                   async_fifo      host_fifo                     memory        366
Map FIFO                    async_fifo      map_fifo                      mapfifo       307
Video port                  video_port      video                         memory        405
==========================  ==============  ============================  ============  ======

Flattening adds the position of every kept instance statement above a cell
to its source attribute. ``make names`` reads those positions from the RTL
and takes a cell's unit from them and from its own source files, which
does not depend on the cell's name. It fails on a cell whose unit and name
prefix differ, on a cell outside the units under a unit's prefix, on a
cell below instance positions that no unit has, on a unit with no cells,
and on a name in the floor plan that is not a kept unit's instance path.
The twelve lanes share one instance statement, as do the four front-end
units, so the index in their path is not checked. The netlist of release
2.2 passes with 78,660 cells judged. The netlist of commit 392c364, which
kept only the health monitor and the register file, fails with 60,666
stray cells, most of them cells of units that it flattened before
mapping, among them 82 capture source cells under a front-end unit's path
and 16 scheduler cells under ``front.timing.``.

Lanes 3, 7 and 11 have 399 tiles. ``make floorplan-cases`` runs the
script on the synthesized netlist and on two planted floorplans, one with
lane 0 narrowed to 12 columns and one with the pair rule removed and the
flip-flops of fe0 sent to the memory region, and each planted one must fail
with its message. The release 2.1 netlist of commit 09b20ea, flattened
before mapping, had one pair in regions apart, a health LUT that Yosys
named after a front-end ring net, which the script left free; the netlist
of commit 392c364 has none. The health and memory rows come from the
netlist of commit 392c364, the registers row from that of commit 37408fa
and the others from release 2.0.

With every placed unit kept whole, the regions lose the cells of their
neighbours and gain the unit logic that was named after outside nets. The
floorplan script reports the rows below for the release 2.2 netlist of
commit 37408fa, which kept only the health monitor and the register file
whole, and for that of release 2.2 with every placed unit kept whole, both
with no pair in regions apart (LUT, flip-flops and control sets).

===========  ======================  ======================
Region       37408fa                 every unit kept whole
===========  ======================  ======================
fe0          3,770 / 2,112 / 5       3,684 / 2,034 / 4
fe1 - fe3    3,647 - 3,659 / 2,015   3,664 / 2,015 / 4
front        230 / 232 / 2           259 / 233 / 2
lane0        1,602 / 1,887 / 5       1,618 / 1,895 / 5
lane4        1,507 / 1,870 / 5       1,523 / 1,878 / 5
store        2,338 / 2,502 / 12      2,259 / 2,531 / 10
health       2,722 / 2,250 / 23      2,722 / 2,250 / 23
memory       4,018 / 2,228 / 14      4,090 / 2,234 / 13
registers    2,231 / 1,388 / 3       2,231 / 1,388 / 3
mapfifo      not a region            159 / 185 / 6
===========  ======================  ======================

Every lane gains 16 LUTs and 8 flip-flops. The fullest region by control
set is still a lane at 63%, and 69 flip-flops alone in their control set
are left free against 71.

5. Results
==========

With this floorplan (commit 5fb2490), seeds 3 and 1 of the netlist of
commit 24f13e4 meet every clock, and seeds 2 and 4 miss clk_bf at 120.99
and 110.95 MHz (runs/pnr-seeds-24f13e4). On the netlist of commit f4e3a97,
whose map store no longer forms a bank address or a FIFO write from the
drain state in the cycle it is used, all four seeds meet every clock, with
clk_bf at 131.06, 132.19, 135.37 and 125.20 MHz on seeds 1 to 4
(runs/pnr-seeds-f4e3a97). The beamformer control and adder tree are still
not confined; seed 4 keeps 0.2% of clk_bf margin on a ring block RAM output
that crosses 5.93 ns of routing into its lane.

The hold engineering change passes (Design Specification, Section 15.5)
keep every cell of the pass before at its bel, so they keep this floorplan,
and move only the spare LUTs that they make into hold buffers, each to the
free LUT site nearest its load. The spares carry no region, and the pass
that adds them places the whole netlist again with this floorplan. With these
passes, seeds 4, 2 and 3 of commit a71e957 meet every clock and hold
(runs/pnr-seeds-a71e957); seed 4 is the shipping image, with clk_bf at
129.25 MHz limited by 6.98 ns of routing from the map store's copy
register to its drain start. On seed 1 the first change pass did not
route: the overuse stayed where lane 11, the register file and the map
scheduler meet, near (100 to 105, 57 to 60), where 78% of the LUT sites
hold logic and 70 buffers were added beside their loads. With the common
clock path removed from the hold check, all four seeds meet every clock and
hold with at most 7 buffers (runs/pnr-hold-cppr), seed 1 included. Their
few misses cross column 67 to 68, the line between the left and right
quadrants, which runs through the regions of lanes 1, 5 and 9 and of the
map store.

The upgrade image uses the same floorplan. Each of its lanes holds nine
multipliers, more than the DSP row share of most lane rectangles, so the
multipliers that do not fit take the nearest free sites of the row outside
the rectangle and carry no region. With the netlist of commit 800b30d all
four seeds meet every clock and hold, with clk_bf at 129.12, 129.40,
127.08 and 128.06 MHz on seeds 4, 1, 2 and 3 (runs/release-2.0). The
netlist of commit c6c2952 held the static placer in its strict
legalisation for over 40 minutes on every seed (runs/pnr-upgrade). Seven
LUTs of front-end unit 0 there carry the name of a capture FIFO net, so
they were constrained to the memory region while the flip-flops they feed
were constrained to fe0, and the legaliser looped on the first such pair.
With the pair rule, the same netlist legalises within seconds on seeds 2
and 4, and the netlist of commit 800b30d has no such pair, so its
constraints are unchanged (runs/legaliser). A map store that registered its bank requests
from next-state values (commit 0164a44) met every check on seeds 2 and 3,
but on seed 4 it brought the map FIFO's ready, 30 rows above the store,
in front of five LUTs and missed clk_bf, and seed 1 stalled in the same
legalisation, so it was not adopted (runs/pnr-store-0164a44). That stall
has another cause. Its pass 2 netlist has no split pair, and lane 10 needs
64% of its tiles by control set, but the legaliser kept ripping up the
lane's flip-flops for its five ring read enables, each the only flip-flop
of its control set, so the floorplan check passes it and only the pass
time limit stops it. Leaving such single flip-flops free legalised that
pass within seconds (runs/legaliser). It changes the constraints of the
released netlist, so it became part of the floorplan with the RTL of
commit 2266b08, whose four seeds all legalised (runs/pnr-geometry-tier).

Release 2.1 closed on all four seeds once synthesis kept the health monitor
and the register file whole (runs/seeds-392c364). With the same floorplan
and flow, pass 1 routing of the release 2.2 netlist (commit 37408fa)
diverged on every seed, with its hotspot where lane 11 meets the memory
region. With the registers region and router2's alternate weights its
overuse fell slowly, to none on seeds 1 and 4 after 1,924 and 2,604
iterations, in passes of 2 h 10 min and 2 h 31 min (runs/release-2.2).
That netlist closed on seed 4 in its third pass. With every floorplanned
unit kept whole and the map FIFO in the mapfifo region (commit 5dfaf79),
pass 1 met every clock on all four seeds, clk_bf at 134.41 to 142.49 MHz,
and one change pass closed seeds 1, 2 and 3 (runs/pnr-units-whole,
runs/release-2.2).
