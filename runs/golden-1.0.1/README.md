# Rebuild of the Frozen Shipping Image from a Clean Checkout

## Run

A fresh clone of the repository was checked out at the release commit
33b1cde, and flow/golden.sh of that commit rebuilt it as make golden-rebuild
does: `git archive` of the commit into a tree of its own, then that tree's
`make synth pnr` with an emptied environment (PATH, an empty HOME and
TMPDIR only). The record handed to this run held a zero checksum, because
the release checksum was not yet known, so its compare step failed as
planned and printed the rebuilt bitstream's sha256.

```
commit 33b1cdea422965864cd5db495da44686a7872641 extracted to /var/cache/acam-golden/out/tree
make synth pnr in the release tree: exit 0 after 4432 s, log /var/cache/acam-golden/out/build.log
bitstream       10417f1be6731aa056ed3cbe3cfa0db62c714a5f627a59a639833ee362e52e77  .../tree/build/pnr/seed4/acam_top.bit
```

That is the sha256 of seed 4 of runs/release-1.0.1, built in the working
tree at the same time, and it is now recorded in flow/golden.txt. With the
record set, `flow/golden.sh check` passes on the rebuilt bitstream:

```
recorded sha256 10417f1be6731aa056ed3cbe3cfa0db62c714a5f627a59a639833ee362e52e77
bitstream       10417f1be6731aa056ed3cbe3cfa0db62c714a5f627a59a639833ee362e52e77  .../tree/build/pnr/seed4/acam_top.bit
golden: PASS, .../tree/build/pnr/seed4/acam_top.bit is the shipping image of commit 33b1cdea422965864cd5db495da44686a7872641
```

`make flash-release` then built the factory and upgraded flash from it and
passed every check and boot decode (Configuration Flash, Section 8).

## Not covered

Both builds ran on one machine. `make golden-rebuild` with the final record
was not run as a third build, and the rebuild was not made on a second
machine.
