# Out-of-Context Timing Record

## Run

`make ooc` (flow/ooc.py) was run on commit 24f13e4, with the memory
sub-units and the whole front end added to its unit table. Each unit was
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, seed 1,
with every clock of the unit constrained a third above its system clock
(66.7 MHz for clk_fe, 166.7 MHz for clk_bf, 133.3 MHz for clk_mem and
83.3 MHz for clk_host). The whole beamformer and the whole front end use the
static placer and router2, the beamformer with flow/floorplan_bf.py; the
other units use the default placer and router. summary.txt beside this
record holds the tool figures.

flow/ooc.py now runs the whole beamformer on a seed of its own (seed 2)
with the timing-driven ripup of router2 (`--tmg-ripup`), and stops its
place and route after 1,800 s. The figures of this record were taken
before that change, on seed 1 without the ripup and with the earlier
flow/floorplan_bf.py, and the beamformer has not been run out of context
with the new settings.

## Results

Every unit meets its out-of-context target except the whole beamformer,
which routes at 138.9 MHz against 166.7 MHz. Its limit is a map bank read
address that drives the block RAMs of one bank from the drain logic,
0.75 ns of logic and 6.44 ns of routing. The lane rose from 173.0 to
216.9 MHz once its multipliers used their own registers, and sdram_ctrl
from 158.1 to 160.9 MHz with the burst buffers in distributed RAM.

| Unit           | Clock    | Target MHz | Before (b59fc8b) | Now (24f13e4) |
|----------------|----------|------------|------------------|---------------|
| fe_unit        | clk_fe   | 66.7       | 137.8            | 151.7         |
| front_end      | clk_fe   | 66.7       | not run          | 120.9         |
| map_scheduler  | clk_fe   | 66.7       | 142.1            | 124.8         |
| capture_source | clk_fe   | 66.7       | 190.4            | 180.2         |
| reg_file       | clk_fe   | 66.7       | 219.6            | 213.5         |
| spi_slave      | clk_fe   | 66.7       | 214.2            | 211.8         |
| lane           | clk_bf   | 166.7      | 173.0            | 216.9         |
| beamformer     | clk_bf   | 166.7      | not routed       | 138.9 missed  |
| capture_writer | clk_mem  | 133.3      | not run          | 201.8         |
| map_writer     | clk_mem  | 133.3      | not run          | 191.1         |
| frame_reader   | clk_mem  | 133.3      | not run          | 188.1         |
| sdram_engine   | clk_mem  | 133.3      | not run          | 177.0         |
| sdram_ctrl     | clk_mem  | 133.3      | 158.1            | 160.9         |
| async_fifo     | both     | 133.3      | 172.5, 197.1     | 170.9, 197.1  |
| video_port     | clk_host | 83.3       | 151.1            | 148.5         |

## Not covered

The reads of the map scheduler's geometry port and the video port's
blanking crossing show no register-to-register path in their second clock
and are timed only in the whole device. A later beamformer revision reached
a placement estimate of 155 to 175 MHz on three seeds out of context but
did not route better in the whole device (runs/pnr-seeds-24f13e4) and was
not committed.
