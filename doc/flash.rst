===============================
ACAM Configuration Flash
===============================

1. Flash Map
============

The LFE5U-85F configures from a 128-Mbit SPI NOR flash (assumed, with 64 KiB
erase blocks and 256-byte pages) in master SPI mode. At power-up the device
loads the image at address 0. When that load fails, it reads the jump page
in the last 256 bytes of the flash and loads the golden image at the address
given there. A shipped unit holds the shipping image twice, as the primary
image at address 0 and as the golden image at 0x300000. A field install
rewrites the primary region only, so the golden image stays the shipping
image for the life of the unit. The golden image and the jump page are
placed by ecpmulti, and the primary image is packed by ecppack and placed by
the flow (Section 4).

The regions are listed below.

=========  ========  ========  ===========  ==========================================
Region     Start     End       Size         Content
=========  ========  ========  ===========  ==========================================
Primary    0x000000  0x2FFFFF  3 MiB        shipping or upgrade image, BOOTADDR 0
Golden     0x300000  0x5FFFFF  3 MiB        shipping image, BOOTADDR 0
Unused     0x600000  0xFFFEFF  10 MiB       erased
Jump page  0xFFFF00  0xFFFFFF  256 bytes    JUMP to 0x300000
=========  ========  ========  ===========  ==========================================

Every region starts with 256 bytes of 0xFF and the image behind them, so
the preamble of an image lies 285 bytes into its region (29 bytes of
bitstream file header precede it). Every image in the flash is
uncompressed, because ecpmulti and the flow both read the input bitstream
into a configuration and write it out again without compression. A
compressed input (the routed image is packed with ``--compress``) therefore
takes its full uncompressed size in the flash. Both images carry the
multi-boot flag in control register 0 and BOOTADDR 0.

2. Golden Address
=================

The golden address is the smallest 64 KiB boundary that holds the largest
possible primary image, raised to leave margin. An uncompressed LFE5U-85F
bitstream has a fixed frame section and one initialisation record for every
EBR in use, so its worst case has all 208 EBRs initialised. The sizes are
derived below from the device database (13,294 frames of 142 bytes) and
checked against a bitstream packed by ecppack with every EBR initialised.

====================================  ==================================  ============
Part                                  Size per item                       Bytes
====================================  ==================================  ============
Frames                                13,294 × (142 + 2 CRC + 1 dummy)    1,927,630
EBR initialisation                    208 × (8 + 4 + 2,304 + 2 CRC)       482,144
File header and commands              measured                            95
Worst-case bitstream                  measured, equal to the sum          2,409,869
Region lead of 0xFF                                                       256
Region needed                                                             2,410,125
====================================  ==================================  ============

The need is 36.8 blocks of 64 KiB. The smallest legal address, 0x250000,
would leave 14,707 bytes (0.6%) for a longer file header, further
configuration commands from a later ecppack or ecpmulti, or an SPI mode
command. The golden address is set at 48 blocks, 0x300000, which leaves
735,603 bytes (30.5% of the need). The golden region is given the same size,
so the golden image ends at 0x54C68D at most and 10 MiB of the flash stay
free. Eight BOOTADDR bits in units of 64 KiB cover the whole 16 MiB.

The layout check requires the primary region to hold 2,410,188 bytes. This
is the region need with a 128-byte allowance in place of the measured 95
bytes of header and commands. The install payload is the whole primary
region, 3,145,728 bytes, so any upgrade image fits it with at least 735,603
bytes (23.4% of the region) to spare. The layout check prints the margin
of each image it decodes (Section 8.1).

3. Jump Page
============

The jump page is written by ecpmulti as a short bitstream that holds only a
JUMP command. Its bytes are listed below. The rest of the page is erased.

==========  ===========================  =====================================
Offset      Bytes                        Meaning
==========  ===========================  =====================================
0x00        16 × 0xFF                    dummy
0x10        FF FF BD B3                  preamble
0x14        4 × 0xFF                     dummy
0x18        22 00 00 00 00 00 00 00      control register 0 cleared
0x20        7E 00 00 00                  JUMP
0x24        03                           SPI read opcode used for the jump
0x25        30 00 00                     target address 0x300000
0x28        18 × 0xFF                    dummy
==========  ===========================  =====================================

4. Boot Rule and Starting an Image
==================================

The boot rule is the dual-boot behaviour given in the ECP5 and ECP5-5G
sysCONFIG Usage Guide (dual-boot section). At power-up the device loads the
image at address 0. The load fails when no preamble is found, the IDCODE
differs from the device, or a CRC check fails. The device then follows the
jump page and loads the golden image. A refresh (PROGRAMN pulsed low, or the
REFRESH command on the configuration port) loads the image at the BOOTADDR
of the image that runs, and a failed load falls back through the jump page
as at power-up. BOOTADDR and the multi-boot flag are bitstream contents
(frames 514 to 530 and control register 0), and the decoder reads both.

ecpmulti points every image at the next one and only the last back at
address 0, so it would give the primary the golden address. A refresh from
that primary would load the golden image, and a newly installed primary
would start only at a power cycle or at a second refresh. The flow
therefore unpacks each primary bitstream (ecpunpack) and packs it again
with ``ecppack --bootaddr 0``, which writes BOOTADDR 0 and sets the
multi-boot flag, and places it in the primary region itself. ecpmulti
still writes the golden image, with BOOTADDR 0 as the last image, and the
jump page.

With both images pointing at address 0, every way of starting the device
loads the primary image, whichever image runs. The table below gives the
result of each.

===============  ================================  ===============================
Start            Image loaded                      After a failed load
===============  ================================  ===============================
Power cycle      primary at address 0              golden shipping image
PROGRAMN         primary at address 0              golden shipping image
REFRESH command  primary at address 0              golden shipping image
===============  ================================  ===============================

The host tells the images apart by the VERSION register (Interface
Specification, Section 4.2), which reads 0x00010000 in the shipping image
and 0x00020000 in the upgrade. The golden and primary copies of the
shipping image are the same image and read the same. After an install and
a start, 0x00020000 shows that the upgrade runs. 0x00010000 shows that the
upgrade did not load and the golden image runs, and the install is
repeated.

5. Install Rule
===============

A field install must follow the steps below, in this order.

1. The install payload is the primary region of the upgraded flash image
   (``install.bin``, exactly 0x300000 bytes, erased bytes included).
2. Blocks 0 to 47 (0x000000 to 0x2FFFFF) are erased, block 0 first. No
   address at or above 0x300000 is ever erased or programmed.
3. The payload is programmed and read back against the payload.
4. The device is started by a power cycle, PROGRAMN or REFRESH, and VERSION
   is read.

An install that stops at any step leaves the primary without a preamble or
with a CRC error, so the unit boots the golden shipping image, a refresh
from it tries the primary again and falls back again, and the install can
be repeated.

6. Frozen Shipping Image
========================

The golden image stays in every unit for its life, so the factory flash
must hold a shipping image that the committed files rebuild. Its release
commit and the sha256 of its routed bitstream are recorded in
``flow/golden.txt``, which holds exactly two lines. It reads as follows.

::

   commit 33b1cdea422965864cd5db495da44686a7872641
   sha256 10417f1be6731aa056ed3cbe3cfa0db62c714a5f627a59a639833ee362e52e77

The commit is that of release 1.0.1 of the shipping image, and the sha256
is that of its routed seed 4 bitstream (runs/release-1.0.1). The commit is
given in full (40 hex digits). A record without a commit or a checksum
makes ``make golden-rebuild`` and ``make flash-release`` fail.

``make golden-rebuild`` (flow/golden.sh) extracts the recorded commit with
``git archive`` into ``build/golden/tree``, runs that commit's own ``make
synth pnr`` there with an emptied environment and an empty HOME, and
compares the sha256 of the one bitstream under ``build/pnr/seed*/`` of that
tree with the record. The environment is emptied because make variables of
the calling make and the place and route settings (PNR_OPTIONS,
ECO_PASSES) would change the image. On a match the bitstream is copied to
``build/golden/shipping.bit``. The target fails on a missing or unset
record, a commit that is not in the clone, a failed build, no bitstream or
more than one, and a checksum that differs. The rebuild is one
whole-device place and route with its hold change passes (30 to 60
minutes). It needs a clone with the release commit in its history, and it
reproduces the bitstream only with the yosys, nextpnr-ecp5 and Project
Trellis versions of the release, so those are kept for the life of the
shipping image.

7. Build
========

The flash images are built by ``make flash SHIPPING=<bit> UPGRADE=<bit>``
and land in ``build/flash``. Any two LFE5U-85F bitstreams can be given,
compressed or not. Without them, two stand-in designs on the image's CLK25
and IRQ pins are built with yosys, nextpnr-ecp5 and ecppack (the shipping
stand-in is a counter, the upgrade stand-in adds one initialised EBR).

``make flash-release`` builds the same images into ``build/flash/release``
from two routed bitstreams. The shipping image is ``build/golden/shipping.bit``,
which golden-rebuild writes when it is missing or older than the record,
and its checksum is compared with the record again before the flash is
built. The upgrade image is the bitstream that ``RELEASE_UPGRADE`` names,
by default ``build/pnr/seed<SEED>/acam_top.bit`` of the committed seed
that ``make pnr`` writes, and
the target fails when that file is missing. An empty ``RELEASE_UPGRADE``
builds the release flash with the stand-in upgrade. ``make flash-faults`` runs the decoder on faulty images. The
outputs are listed below.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
factory.bin            16 MiB factory flash, shipping image as primary and golden
upgraded.bin           16 MiB flash after a field install of the upgrade
install.bin            primary region of upgraded.bin, the install payload
\*.primary.bit         primary images packed with BOOTADDR 0
golden.images          ecpmulti output that the golden image is taken from
check.log              layout check of both flash images
boot/\*.log            boot and refresh decode of healthy, corrupted, erased and
                       interrupted primaries
faults/\*.log          layout check and decode of the faulty images
standin/worst.bit      shipping stand-in with all 208 EBRs initialised
=====================  ==========================================================

The ecpmulti on this machine aborts when ``--golden`` is given without a
further image and ``--address``, and when it is given a single image. The
flow therefore takes the golden image from a call that places the shipping
image twice, and the jump page from a second call that adds a third image
at a scratch address.

8. Checks
=========

``scripts/decode_flash.py check`` decodes the factory and upgraded flash
images, follows every command and CRC of each bitstream, and exits 1 on any
of the faults below.

========================  =======================================================
Fault                     Rule broken
========================  =======================================================
flash-size                the image is not 16 MiB
golden-alignment          the golden address is not on a 64 KiB boundary
primary-region-small      the primary region holds less than 2,410,188 bytes
golden-region-small       the golden region runs into the jump page
primary-missing,          no preamble in the region
golden-missing
primary-incomplete,       the bitstream has a CRC error, an unknown command or
golden-incomplete         no DONE inside its region, or its IDCODE is not
                          0x41113043 or its frame count not 13,294
primary-overlap           the primary reaches the golden address
primary-bootaddr,         BOOTADDR is not 0
golden-bootaddr
golden-misplaced          the golden preamble is not within 384 bytes of the
                          golden address
primary-multiboot,        control register 0 lacks the multi-boot flag
golden-multiboot
jump-missing              no JUMP command in the jump page
jump-address              the jump page does not point at the golden address
stray-bitstream           a preamble lies outside the primary, golden and jump
                          page
\*-design                 a decoded configuration (frames with BOOTADDR
                          masked, EBR contents, usercode) differs from its
                          source bitstream
golden-changed            the upgraded flash differs from the factory flash at
                          or above the golden address
install-payload           install.bin is not the primary region of the
                          upgraded flash
========================  =======================================================

``scripts/decode_flash.py boot`` applies the boot rule of Section 4 to one
flash image. It names the image loaded at power-up, then the image that a
refresh from that image loads, and exits 1 when either is not the expected
image (boot-unexpected, refresh-unexpected) or its configuration differs
from the given source bitstream. This is a decode of the flash contents by
the documented rule. No image has been booted on a device.

``make golden-cases`` runs flow/golden.sh on a stand-in release, commit
29c2457, whose own ``make build/flash/standin/shipping.bit`` builds the
shipping stand-in in a few seconds. Its record (tests/cases/golden) must
rebuild, and every bad record or build must fail with its own message.

8.1 Results
-----------

The runs below used the stand-in images on commit 1c3a362. ``make -j4
flash flash-faults golden-cases`` took 42 s in a clean clone with an empty
HOME. The decoder was also run on a flash built from the worst-case
stand-in, whose primary ends at 0x24C689 and leaves 735,607 bytes of its
region free, and every check passes.

============================================  ==============================  ======
Flash image                                   Decoded result                  Exit
============================================  ==============================  ======
factory.bin and upgraded.bin                  check passes                    0
factory.bin                                   primary loads (shipping), a     0
                                              refresh loads the primary
upgraded.bin                                  primary loads (upgrade), a      0
                                              refresh loads the primary
upgraded.bin, 8 bytes at 0x100000 set to      CRC error after frame 7229,     0
0xA5                                          golden loads (shipping), a
                                              refresh fails again and loads
                                              the golden image
upgraded.bin, primary region erased           no preamble, golden loads,      0
                                              likewise after a refresh
primary region erased, then 1 MiB of          CRC error after frame 7229,     0
install.bin programmed                        golden loads, likewise after a
                                              refresh
factory.bin, 2 MiB erased from 0x400000       golden-incomplete               1
upgraded.bin, jump address set to 0x310000    jump-address                    1
worst-case primary with golden image and      primary-overlap,                1
jump page at 0x200000                         primary-region-small
upgraded.bin, 8 bytes at 0x100000 set to      primary-incomplete              1
0xA5
factory.bin with the primary region of the    primary-bootaddr (BOOTADDR      1
ecpmulti output (primary BOOTADDR 0x300000)   0x300000)
the same, boot decode                         refresh loads the golden        1
                                              image, refresh-unexpected
============================================  ==============================  ======

The golden-cases results are listed below.

=====================================  =======================================  ======
Case                                   Result                                   Exit
=====================================  =======================================  ======
record of commit 29c2457, sha256       rebuilt, sha256 equal, copied            0
3f9b1ff8...c23c8
same commit, last digit of sha256      the bitstream differs                    1
changed
commit not in the clone                commit is not in this clone              1
make goal that does not exist          the build of the commit failed           1
record not yet set                     holds no release commit                  1
record file missing                    record is missing                        1
``golden.sh check`` of the upgrade     the bitstream differs                    1
stand-in against the record
=====================================  =======================================  ======

The frozen shipping image was rebuilt by flow/golden.sh from a fresh clone
of the repository at commit 33b1cde, with that commit's own ``make synth
pnr`` in an emptied environment (runs/golden-1.0.1). The build took
4,432 s beside other place-and-route jobs, and its bitstream has the
recorded sha256. At commit 800b30d ``make flash-release`` built both
release flashes from that bitstream and the seed 4 upgrade image of
runs/release-2.0. The factory primary leaves 914,093 bytes (29.1%) of the
primary region free, and the upgrade image, which holds 133 EBR, ends at
0x221f6f and leaves 909,457 bytes (28.9%) free, so the install payload of
3,145,728 bytes is the whole primary region with that margin behind the
image. The golden copy starts at 0x300000, every image carries BOOTADDR 0
and 13,294 frames and matches its routed bitstream, and the check and
every boot and refresh decode pass. Power-up and a refresh of the upgraded
flash load the upgrade image, and the corrupted, erased and interrupted
installs load the golden image. With the shipping stand-in given as ``RELEASE_SHIPPING``
the checksum check fails.

For release 2.2, ``make flash-release`` built both flashes from the
shipping bitstream that golden-rebuild gives (10417f1b…2e77) and the closed
upgrade image of seed 1, the committed seed (runs/capture-ends-2.2). The
upgrade image holds 138 EBR, ends at 0x224cb5 and leaves 897,867 bytes
(28.5%) of the primary region free. The check and every boot and refresh
decode pass, factory.bin equals that of release 2.1 (eaf85b4d…2d66), and
upgraded.bin has sha256 764756f0…a437.

The decoder parser was checked against ecppack output. It reads plain and
compressed bitstreams with every CRC matching, decodes a BOOTADDR set by
``ecppack --bootaddr``, and finds the same configuration in the compressed
and uncompressed forms of one design. No flash has been programmed or
booted.
