# Out-of-Context Timing Record

## Run

`make ooc` (flow/ooc.py) was run on the RTL of commit f4e3a97. Each unit
was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`,
with every clock of the unit constrained a third above its system clock
(66.7 MHz for clk_fe, 166.7 MHz for clk_bf, 133.3 MHz for clk_mem and
83.3 MHz for clk_host). The whole beamformer uses the static placer,
router2 with its timing-driven ripup (`--tmg-ripup`) and
flow/floorplan_bf.py on seed 2, and the whole front end the static placer
and router2 on seed 1; the other units use the default placer and router
on seed 1. summary.txt beside this record holds the tool figures of that
run. The beamformer was also run alone on seeds 1 and 3
(`flow/ooc.py --seed N beamformer`).

## Results

Every unit meets its out-of-context target on its own seed. The whole
beamformer routes at 167.6 MHz on seed 2 and 169.2 MHz on seed 3, and
misses at 154.2 MHz on seed 1. The seed 1 limit runs from the rounded sum
of the adder tree through the saturation compare of the beam value (a
carry chain) and the limit into the A input of the power multiplier,
1.87 ns of logic and 4.61 ns of routing:

```
clk-to-q  0.40  0.40 Source cut_i_TRELLIS_FF_Q_2.Q
routing   1.44  3.72 Net store.square_of_q.a_LUT4_Z_D (74,64) -> (77,74)
routing   2.02  6.44 Net beam_next_i[0] (77,74) -> multiplier
setup     0.04  6.48 Sink store.square_of_i.multiplier.A0
```

| Unit           | Clock    | Target MHz | b59fc8b      | 24f13e4      | f4e3a97                        |
|----------------|----------|------------|--------------|--------------|--------------------------------|
| fe_unit        | clk_fe   | 66.7       | 137.8        | 151.7        | 151.7                          |
| front_end      | clk_fe   | 66.7       | not run      | 120.9        | 120.9                          |
| map_scheduler  | clk_fe   | 66.7       | 142.1        | 124.8        | 124.8                          |
| capture_source | clk_fe   | 66.7       | 190.4        | 180.2        | 180.2                          |
| reg_file       | clk_fe   | 66.7       | 219.6        | 213.5        | 213.5                          |
| spi_slave      | clk_fe   | 66.7       | 214.2        | 211.8        | 211.8                          |
| lane           | clk_bf   | 166.7      | 173.0        | 216.9        | 226.3                          |
| beamformer     | clk_bf   | 166.7      | not routed   | 138.9 missed | 167.6 (seed 3 169.2, seed 1 154.2 missed) |
| capture_writer | clk_mem  | 133.3      | not run      | 201.8        | 201.8                          |
| map_writer     | clk_mem  | 133.3      | not run      | 191.1        | 191.1                          |
| frame_reader   | clk_mem  | 133.3      | not run      | 188.1        | 188.1                          |
| sdram_engine   | clk_mem  | 133.3      | not run      | 177.0        | 177.0                          |
| sdram_ctrl     | clk_mem  | 133.3      | 158.1        | 160.9        | 160.9                          |
| async_fifo     | both     | 133.3      | 172.5, 197.1 | 170.9, 197.1 | 170.9, 197.1                   |
| video_port     | clk_host | 83.3       | 151.1        | 148.5        | 148.5                          |

Between 24f13e4 and f4e3a97 only the beamformer RTL changed (the lane,
the map store and the drain), and the other units give the same figures.
The beamformer rose from 138.9 MHz once the map banks registered their own
read request and the drain went through a two-word buffer, and with the
timing-driven ripup.

## Not covered

The reads of the map scheduler's geometry port and the video port's
blanking crossing show no register-to-register path in their second clock
and are timed only in the whole device. The beamformer meets its target on
two of three seeds, not on every seed.
