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

## Repository test

The case is now in the repository as `sdram-peak` of `make unit-mem`
(`+map_word_gap=5 +map_pause=567344 +window_only`). It runs the same binary
as the stock case and stops 2 ms after the 400-line capture frame, which
the fourth record's drain meets, so it adds about 35 s to unit-mem. It
also times every record's map write and fails a record that takes longer
than a map period (4,000,000 clk_mem cycles) or is not 2,404 bursts. On
commit a5e1485, with the map writer still ahead of the frame reader:

```
19883162000: video port waits inside a frame
map record: 2404 bursts in 60764 cycles, 63.30 MB/s
video: 645 lines, 691 wait cycles inside frames, 4 map frames, 1 capture frames, 1 refusals
ERROR 22044250000: video port waited for data inside a frame
FAIL 1 errors
```

Commit de426bd serves the frame reader ahead of the map writer in
sdram_ctrl, with STARVE_LIMIT unchanged:

```
map record: 2404 bursts in 60704 cycles, 63.36 MB/s
video: 645 lines, 0 wait cycles inside frames, 4 map frames, 1 capture frames, 1 refusals
maps: 4 written, 0 dropped, 0 discarded; capture drops 0
PASS
```

| Figure (sdram-peak)                   | a5e1485             | de426bd           |
|---------------------------------------|---------------------|-------------------|
| Video port waits inside a frame       | 691 clk_host cycles | 0                 |
| Map write of a record, alone          | 46,134 cycles       | 46,134 cycles     |
| Map write of a record under the frame | 60,764 cycles       | 60,704 cycles     |
| Capture FIFO level, highest           | 15 of 1,024         | 16 of 1,024       |
| Capture records dropped               | 0                   | 0                 |

Both record checks fail on a copy of the test with the limit cut to
50,000 cycles and the expected count raised to 2,405 bursts: the count
check fails on all four records, and the limit check only on the record
under the frame.

The whole stock sequence at the peak pacing (without `+window_only`, 57 ms,
about 95 s) also passes on de426bd, with 0 waits in 1,553 lines, ten
records, the longest 60,704 cycles, and no capture record dropped. The
stock case still passes, with the efficiency with work outstanding at
69.0 % (69.3 % before) and the capture FIFO at most 13 words (10 before).

## Not covered

The runs used the test's drifting clocks and one seed. The whole device
with a full-size map under a capture frame and an armed capture was not
simulated. The stock case was not run again with CL = 3 after the change.
The shipping image keeps the map writer ahead of the frame reader.
