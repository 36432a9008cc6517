# Place and Route Repeatability Record, Seed 4

## Run

The shipping image is placed and routed on the committed seed 4 by
flow/pnr.sh: a first pass with the floorplan and hold change passes until
hold is met. A `make -j5 -k full JOBS=4` from a clean checkout of commit
4afe9ff on a second machine of the same kind (15 cores) did not give the
recorded first pass of seed 4 (runs/pnr-seeds-a71e957), and its make pnr
failed with hold still missed after pass 7. The runs below look for the
input or run condition that changes the result, on one machine (host `vm`,
15 cores, shared with other jobs, load average 15 to 23 during the runs).

Every run used nextpnr-ecp5 0.11.1 (binary sha256 a64ba329...fe01a4),
Project Trellis ecppack 1.4-12-ge821bcb and Python 3.13.5.

## Netlist

`make synth` was run twice from the same RTL, once in the working tree and
once in a tree extracted with git archive with an emptied environment
(`env -i HOME=$(mktemp -d) PATH=$PATH make synth`). Both netlists have the
sha256 below, which is also the one of the make full run of commit a71e957
and of the rebuild of that commit (Configuration Flash, Section 6). The
spare LUTs added by flow/spares.py give the second checksum in every run.

```
d1808b39527a1fa799a94fe1a100e6878193e36ae5ed37aabf64a83611c7f8f4  build/synth/acam_top.json
290355e4e0778986cdc12b376dbd3ebcaf11a46058b72a5675463b68219f7eb2  acam_top.spares.json
```

## First pass, flow before the change

The first pass of seed 4 was run nine times with the flow of commit
7b462d0 (ECO_PASSES=0, so the first pass only), varying the thread count,
the processor count that nextpnr sees and the load beside it. The placer
thread counts of d1, t1, h4 and h32 were read from /proc while they ran (8
or 1 beside the main thread), and the others follow from their setting.

| Run   | Thread setting                          | Placer threads | Beside it                          | Wall time |
|-------|-----------------------------------------|----------------|------------------------------------|-----------|
| d1    | none                                    | 8              | t1                                 | 16.0 min  |
| t1    | `--threads 1`                           | 1              | d1                                 | 18.5 min  |
| d2    | none                                    | 8              | d3, whole flow run A               | 19.7 min  |
| d3    | none, CPU affinity of 4 cores (taskset) | 8              | d2, whole flow run A               | 20.1 min  |
| dL    | none                                    | 8              | tL, t16L, whole flow run A         | 20.3 min  |
| tL    | `--threads 1`                           | 1              | dL, t16L, whole flow run A         | 22.2 min  |
| t16L  | `--threads 16`                          | 16             | dL, tL, whole flow run A           | 20.1 min  |
| h4    | none, 4 processors reported             | 8              | h32, whole flow runs A and B       | 18.2 min  |
| h32   | none, 32 processors reported            | 8              | h4, whole flow runs A and B        | 18.2 min  |

Runs h4 and h32 reported 4 and 32 processors to nextpnr through a
preloaded get_nprocs and sysconf, as on a machine with that many cores.
Every one of the nine gave the same configuration and bitstream, equal to
the first pass of the recorded run in every figure:

```
44d24debf703de82a406e89cefe079869ed3f9f91fff6b20b63f189eb7579949  pass1/acam_top.config
442a3b5c710b29b1f27ee73a25485b192f834463b7ff463d02633cfe9c6425eb  pass1.bit (ecppack --compress)
clk_fe 69.39 MHz, clk_bf 127.63 MHz, clk_mem 121.33 MHz, clk_host 131.54 MHz, 4024 hold misses
```

The logs of d1 and t1 are equal line for line, the static placer's 530
iterations, the annealing refinement and router2's 91 iterations included,
apart from the run times and nextpnr's design checksums, which differ
already at the first checksum before placement and so reflect the thread
setting. The logs of
the default runs differ in the run times only. The static placer takes 8
threads unless told, whatever the machine, and 2 to 4 threads were seen in
router2 without a setting and 1 with `--threads 1`. nextpnr links libgomp,
and neither the CPU affinity (d3) nor OMP_NUM_THREADS=1 (run A below)
changed the result.

## Cause

The result of the second machine was not reproduced here, so its cause is
not found. The thread count (1, 8 and 16), the processor count that
nextpnr sees (4, 15 and 32), the CPU affinity, the load (up to three other
place and route jobs beside it on a machine already loaded by other work)
and the Python hash seed (random in every run before the change) all left
the first pass byte for byte the same, and the netlist synthesizes to the
same checksum with an emptied environment. What remains is what the second
run did not record: the netlist it read, the nextpnr binary and its chip
database, and the flow's environment knobs (ECO_SPARES changes the spared
netlist and so the first pass, PNR_OPTIONS adds options, and the Makefile
took SEED from the environment when set there).
Timestamps in intermediate files do not reach the result: the hold data
of flow/post_route.py ends with its dump time and hold.txt repeats it, and
the pass stamps of flow/pnr.sh hold checksums and no dates.

## Fix

Commit 4fad685 pins what the runs above could vary and makes every run
state its inputs, so that a run that differs can be traced.

- Every nextpnr call of the flow (flow/pnr.sh, make pack, the flash
  stand-ins, flow/ooc.py and the hold cases) gives `--threads 1`, the one
  core that each run has, instead of nextpnr's own count.
- flow/pnr.sh exports OMP_NUM_THREADS=1, PYTHONHASHSEED=0 and LC_ALL=C for
  nextpnr, its Python scripts and the checks.
- The Makefile sets SEED with `:=`, so `make pnr SEED=2` still works and a
  variable SEED in the environment no longer moves the committed seed.
- flow/pnr.sh writes record.txt in its out folder and prints it: the
  netlist and spared-netlist sha256, the nextpnr version and binary
  sha256, the ecppack and Python versions, core count and host, the seed,
  PNR_OPTIONS and the ECO_* settings, every nextpnr command line with its
  environment, and the sha256 of the final configuration and bitstream.
  Each pass folder holds its own command.txt.

The change does not move the result on this machine: the first pass of
the new flow gives the configuration 44d24deb... above, and the whole
flow ends as the recorded run did.

## Whole flow, after the change

`make pnr` (seed 4, every pass) of commit 4fad685 was run three times,
from a tree extracted with git archive, each with its own build folder and
the netlist above. Run A shared the machine with the first-pass runs d2,
d3, dL, tL, t16L, h4 and h32 and with run B, so one to three other place
and route jobs ran beside it for all but six of its 62 minutes. Run B ran
its first pass beside runs A, h4 and h32 and the hold cases, and its
change passes with no other place and route job of this work apart from
one minute of pass 2. Run C ran beside the whole flow of commit 7b462d0
(below). Each ended in pass 4 with every clock, hold, the I/O check and
the hold-buffer check met, as the recorded run did, and the three gave the
same configuration in every pass. report.json, placement.csv, bels.csv,
crossings.csv, summary.txt and the links of every pass were equal too in
A and B, while hold.txt and hold_arcs.csv differ in the dump time only and
io.txt in the folder name. The figures of each pass, equal in every run
and equal to those of runs/pnr-seeds-a71e957, are listed below.

| Pass | Configuration sha256 | clk_fe | clk_bf | clk_mem | clk_host | Hold misses | A, min | B, min |
|------|----------------------|--------|--------|---------|----------|-------------|--------|--------|
| 1 | 44d24debf703de82a406e89cefe079869ed3f9f91fff6b20b63f189eb7579949 | 69.39 | 127.63 | 121.33 | 131.54 | 4024 | 19.6 | 19.1 |
| 2 | d275987a0e44ad841bc409560b645fd3daa52d18f7b5da7425a438c6bfbd143a | 65.20 | 125.72 | 112.32 | 131.54 | 28 | 15.1 | 14.1 |
| 3 | f0694fa6947752b8afb83edcc67972cff45f705cf110a292b1115ff6d4c3074c | 63.90 | 132.26 | 120.89 | 131.56 | 13 | 13.0 | 12.1 |
| 4 | f5575182faffd620a0bc01b8a9e39a26458d1d9e2115a83a113afc76c410797f | 62.46 | 129.25 | 123.53 | 131.54 | 0 | 13.3 | 13.0 |

The final files of every run:

```
f5575182faffd620a0bc01b8a9e39a26458d1d9e2115a83a113afc76c410797f  build/pnr/seed4/acam_top.config
e3528c150e4000cac46242e2426d02b3c2f1aac66584d9f0c4cb95385032cea4  build/pnr/seed4/acam_top.bit
route 0, pack 0, timing and crossings 0, hold 0 (pass4), io 0, buffers 0
hold buffers: 4598 spares in use, 4598 identities with their input routed
```

The flow before and after the change compares as follows.

| Item                              | Commit 7b462d0                               | Commit 4fad685                 |
|-----------------------------------|----------------------------------------------|--------------------------------|
| nextpnr threads                   | not set (8 in the placer, 2 to 4 in router2) | 1                              |
| OpenMP threads                    | the machine's                                | 1                              |
| Python hash seed                  | random per process                           | 0                              |
| SEED from the environment         | taken                                        | ignored                        |
| Netlist sha256, command lines     | not written                                  | record.txt and command.txt     |
| Seed 4 first pass, this machine   | 44d24deb..., 9 of 9 runs                     | 44d24deb..., 3 of 3 runs       |
| Seed 4 whole flow, this machine   | f5575182..., 1 run                           | f5575182..., 3 of 3 runs       |
| Seed 4 first pass, second machine | different (63.23 MHz clk_fe, 4,950 misses)   | not run                        |
| First pass wall time              | 16.0 to 22.2 min                             | 19.6 min (A), 19.1 min (B)     |

## Commands

The first and the last pass of run A, as record.txt gives them, with
<build> for the run's build folder (passes 2 and 3 differ only in the
pass numbers):

```
ACAM_REPORT_DIR=<build>/pnr/seed4/pass1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1
  --lpf constraints/acam.lpf --json <build>/pnr/seed4/acam_top.spares.json --placer static
  --router router2 --tmg-ripup --seed 4 --pre-place flow/floorplan.py --post-route flow/post_route.py
  --textcfg <build>/pnr/seed4/pass1/acam_top.config --report <build>/pnr/seed4/pass1/report.json
  -l <build>/pnr/seed4/pass1/nextpnr.log
ACAM_ECO_BELS=<build>/pnr/seed4/pass3/bels.csv ACAM_ECO_LINKS=<build>/pnr/seed4/links/pass4.txt
  ACAM_REPORT_DIR=<build>/pnr/seed4/pass4 timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8
  --threads 1 --lpf constraints/acam.lpf --json <build>/pnr/seed4/acam_top.spares.json --placer static
  --router router2 --tmg-ripup --seed 4 --pre-place flow/hold_eco.py --post-route flow/post_route.py
  --textcfg <build>/pnr/seed4/pass4/acam_top.config --report <build>/pnr/seed4/pass4/report.json
  -l <build>/pnr/seed4/pass4/nextpnr.log
```

`make pnr` of commit 7b462d0 (the flow before the change, without a
thread setting) was also run once through every pass, beside run C. It
gave the four configurations above and the same final configuration and
bitstream, so the change leaves the image of seed 4 as it was.

The first-pass runs of the old flow gave the same pass 1 line without
`--threads 1` (t1, tL and t16L added `--threads 1` or `--threads 16`
through PNR_OPTIONS), with ECO_PASSES=0 in the environment.

## Unchecked

The second machine was not run again, so it is not known which of its
inputs differed; a make full there with the changed flow would show it in
record.txt. Seeds 1 to 3 were not run again. ECO_TIMEOUT stops a
change pass after 3,600 s of wall time, so on a slower or busier machine
a pass near the limit can end otherwise (seed 1's first change pass ran
past it); the seed 4 passes took 13 to 20 minutes here. hold_arcs.csv and
hold.txt carry the dump time and differ from run to run, so they were
not compared byte for byte.
