# Imaging Disabled and Enabled Again, Cause and Fix

## Cause

When a map descriptor arrives with imaging disabled (CONTROL bit 0 at 0,
Design Specification, Section 5.7) or marks a test map, the beamformer
acknowledges it without making the map. It set `desc_take` from
`setup_go`, and `setup_go` stays true in the cycle after the take, because
the acknowledge toggle flips one cycle after `desc_take` and only then
clears `pending`. The take therefore fired twice, the acknowledge toggled
back, the request looked pending again and the pair repeated two cycles in
every three until a map was set up. A debug probe counted 511,261
acknowledge toggles while imaging was off.

The map scheduler samples that oscillating toggle in clk_fe, so it found
the channel busy at some map starts and skipped those descriptors. After
the enable, the beamformer set up the stale descriptor, whose samples were
already written, and dropped it as late. The same fault lost maps 4 to 6
for good in the first run of tb_selftest_exit, where test maps take the
same path.

## Runs

tests/cases/tb_imaging_off disables imaging in map 1 and enables it again
in map 4 (events at PDM periods 39,168 and 62,208), and requires the maps
made after the enable to equal the model with MAP_DROPPED at 0.

| RTL                               | Result | MAP_COUNT | MAP_DROPPED |
|-----------------------------------|--------|-----------|-------------|
| 09c17cf, tree after release 2.0   | fail   | 5         | 1           |
| 800b30d, release 2.0              | fail   | 5         | 2           |
| 33b1cde, shipping image           | not judged by its harness | 5 | 2 (register dump) |
| 9cf4159, single take              | pass   | 5         | 0           |

The harness of commit 33b1cde has no MAP_DROPPED check, so its pass there
does not count, and the count of 2 comes from its register dump. Every map
made after the enable equalled the model in all four runs.

## Fix

Commit 9cf4159 takes such a descriptor only when `desc_take` is not
already set. tb_selftest_exit and tb_imaging_off pass with it, and
tb_imaging_off runs in tb-short. The frozen shipping image and release 2.0
keep the fault. A case where a recent descriptor, not a stale one, waits
at the enable was not run.
