# Release 2.1 Flash Images and Faulty Installs

## Run

The shipping image rebuilt by `make golden-rebuild` in the `make full` tree
of commit 392c364 (sha256 10417f1b…2e77, as recorded for commit 33b1cde)
and the closed seed 4 upgrade image of the same tree (sha256
9bb72472…a2610, runs/seeds-392c364) were copied aside, and the flash
targets ran on them in the tree of commit 1f32c00, whose flash flow is
that of commit 392c364:

```
make flash-faults flash-check SHIPPING=<shipping.bit> UPGRADE=<seed 4 acam_top.bit> FLASH_DIR=<folder>
```

`flash-faults` builds both flash images, decodes the five boot cases and
plants the faulty installs of the CI cases into the release images.
`make flash-release` of `make full` builds the same two images from the
same bitstreams (runs/full-2.1).

## Results

| Image         | Primary                          | Golden at 0x300000      | Primary region free | Check |
|---------------|----------------------------------|-------------------------|---------------------|-------|
| factory.bin   | shipping, 131 EBR, BOOTADDR 0    | shipping, 131 EBR       | 914,093 bytes (29.1%) | PASS |
| upgraded.bin  | release 2.1, 138 EBR, BOOTADDR 0 | shipping, 131 EBR       | 897,867 bytes (28.5%) | PASS |

```
  primary  0x000000  0x224cb5  preamble 0x00011d, IDCODE 0x41113043, 13294 frames uncompressed, 138 EBR, usercode 0x00000000, BOOTADDR 0x000000, CRC good
  primary region of 3145728 bytes has 897867 bytes (28.5%) free behind the primary image
  upgraded primary configuration matches its source bitstream
  flash from 0x300000 is identical in the factory and upgraded images
check: PASS
```

The images have sha256 eaf85b4d…2d66 (factory.bin) and b5b3c57d…20ff
(upgraded.bin). The boot decode passes on the factory and upgraded images
(primary loaded, a refresh loads the primary) and on the corrupted, erased
and interrupted installs (golden loaded, and a refresh loads the golden
image again). Every planted fault of the release images is reported:

```
  FAULT golden-incomplete: CRC error after frame 7229, computed 0xaf6d stored 0xffff at 0x40005c
  FAULT jump-address: jump page points at 0x310000, the golden image is at 0x300000
  FAULT primary-overlap: primary image runs to at least 0x200000, into the golden region at 0x200000
  FAULT primary-incomplete: CRC error after frame 7229, computed 0xe3e7 stored 0x5766 at 0x10005c
  FAULT primary-bootaddr: primary BOOTADDR 0x300000, expected 0, so a refresh from it loads 0x300000
  FAULT refresh-unexpected: a refresh loads the golden image, expected the primary image
flash-faults: every planted fault was reported
```

Nothing here is booted on a device: the boot rule is applied by the
decoder (ACAM Configuration Flash, Section 4).
