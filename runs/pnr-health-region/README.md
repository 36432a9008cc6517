# First Release 2.1 Netlist, Legaliser Failure and the Health Region

## Run

The first netlist with the health monitor and the SDRAM self-test (branch
state 1606efd, netlist sha256 677c38b7…4e5f53, 20,882 LUT4, 8,774 CCU2C,
46,835 flip-flops, 138 DP16KD, 127 MULT18X18D) ran `make seeds` with the
floorplan of release 2.0, from 00:44 with other work on the machine.

| Seed | Pass 1                                                                  |
|------|-------------------------------------------------------------------------|
| 1    | static placer to iteration 569 (overlap COMB 13.5%, FF 15.4%), then `ERROR: Unable to find legal placement for all cells` |
| 2    | the same error after strict legalisation of 51,654 cells               |
| 3    | legalised and routing, stopped at iteration 39 of the router when the fix was known |
| 4    | the same error as seeds 1 and 2                                        |

## Cause

The floorplan's check before placement found every region within its
limits (fe0 to fe3 at 68% to 72% LUT use, 38% to 40% of their tiles by
control set), so no region was overfull by itself. The health monitor
(about 2,600 logic cells, 2,250 flip-flops and 34 distributed RAM cells)
matched no region and was placed freely. Its inputs are the PDM lines and
the four ring buses of the front-end units, so the analytic placer drew it
into the front-end regions, where the strict legaliser must also fit the
constrained cells of those regions, and on three seeds of four it found no
site for some of them.

## Fix

Commit 3003b25 gives the health monitor a region of its own in the left
half of the map store's rows (columns 31 to 80, rows 71 to 93), next to
front-end unit 3, where the store fills 15% of its tiles. The check then
reports the health region at 41% LUT use and 30% of its tiles by control
set. Seed 1 of the same netlist with the region legalised in pass 1 and
was stopped in annealing, and seeds 1 to 4 of commit 09b20ea legalised in
pass 1 (runs/release-2.1).

One pair of a LUT and the flip-flop it feeds lies in regions apart in this
netlist (`front.units[0].fe.ring_band_LUT4_C` feeding
`health.band_power.slot_arrived_TRELLIS_FF_Q`): Yosys names a health LUT
after a front-end ring net. The floorplan leaves that LUT free, and
`make floorplan-cases` now accepts released pairs in the shipped floorplan.
