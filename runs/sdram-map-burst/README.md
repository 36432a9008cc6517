# SDRAM Traffic at the Map Write Peak

## Run

The memory-domain traffic test (tb/unit/mem/tb_sdram_ctrl.sv) feeds the map
FIFO at one word every 64 clk_bf cycles, 7.8 MB/s. The drain of the map
store offers a word every five cycles, 100 MB/s, so that test never meets
the map write peak. A copy of the test outside the repository was run on
the RTL of commit e609c75 with three changes: records drained at one word
every five clk_bf cycles (`-GMAP_WORD_GAP=5`), a pause of 567,344 cycles
before each record so that records still complete every 4.92 ms as in the
stock test, and a monitor that prints the clk_mem cycles from the first to
the last burst of every record. It was run once with sdram_ctrl as it
stands, which serves the capture writer, then the map writer, then the
frame reader, and once with the map writer and the frame reader exchanged
in the arbiter's fixed priority, the starvation limit unchanged. Both used
Verilator 5.046 and the stock sequence: a 400-line capture frame at the
video rate with the capture re-armed under it, two triggers, refused
requests and a beamformer reset in mid-map.

## Results

```
map writer first:
map record: 2404 bursts in 46133 cycles, 83.38 MB/s
map record: 2404 bursts in 60758 cycles, 63.31 MB/s
bus: 432573 cycles, 176745 data cycles (40.9 %), demand 252568 cycles, efficiency 70.0 %
fifos: capture level max 17 of 1024, map level max 514 of 512, map stalls 29572, lost host words 0
video: 1553 lines, 707 wait cycles inside frames, 10 map frames, 3 capture frames, 3 refusals
ERROR 57009335000: video port waited for data inside a frame

frame reader first:
map record: 2404 bursts in 46133 cycles, 83.38 MB/s
map record: 2404 bursts in 60713 cycles, 63.35 MB/s
bus: 431441 cycles, 176129 data cycles (40.8 %), demand 249376 cycles, efficiency 70.6 %
video: 1553 lines, 0 wait cycles inside frames, 10 map frames, 3 capture frames, 3 refusals
PASS
```

| Figure                               | Map writer first    | Frame reader first |
|--------------------------------------|---------------------|--------------------|
| Video port waits inside a frame      | 707 clk_host cycles | 0                  |
| Map write of a record, alone         | 83.4 MB/s           | 83.4 MB/s          |
| Map write of a record under a frame  | 63.3 MB/s           | 63.4 MB/s          |
| Map FIFO level, highest              | 514 of 512          | 514 of 512         |
| Capture records dropped              | 0                   | 0                  |

The map writer alone writes a burst every 19.2 clk_mem cycles, because it
collects four words before each request and takes the next four only after
the burst, so the map FIFO fills and holds back the drain (map level 514 and 29,572 stalled drain cycles). With the map
writer served first, a drain that meets the capture frame keeps the frame
reader behind for long enough to empty the 1,024-word host FIFO.

## Not covered

The change of priority was tried only in the copy; sdram_ctrl is unchanged
in the repository. With the stock pacing of one word every 64 cycles the
test passes with either arbitration. The run used the test's drifting
clocks and one seed; the whole device with a full-size map under a capture
frame and an armed capture was not simulated.
