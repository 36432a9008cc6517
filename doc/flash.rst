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
image for the life of the unit. Both flash images are assembled by ecpmulti.

The regions are listed below.

=========  ========  ========  ===========  ==========================================
Region     Start     End       Size         Content
=========  ========  ========  ===========  ==========================================
Primary    0x000000  0x2FFFFF  3 MiB        shipping or upgrade image, BOOTADDR
                                            0x300000
Golden     0x300000  0x5FFFFF  3 MiB        shipping image, BOOTADDR 0
Unused     0x600000  0xFFFEFF  10 MiB       erased
Jump page  0xFFFF00  0xFFFFFF  256 bytes    JUMP to 0x300000
=========  ========  ========  ===========  ==========================================

ecpmulti writes 256 bytes of 0xFF at the start of each region and the image
behind them, so the preamble of an image lies 285 bytes into its region
(29 bytes of bitstream file header precede it). Every image in the flash is
uncompressed, because ecpmulti reads the input bitstream into a
configuration and writes it out again without compression. A compressed
input (the routed image is packed with ``--compress``) therefore takes its
full uncompressed size in the flash. ecpmulti also sets the multi-boot flag
in control register 0 and writes each image's BOOTADDR field, the primary
pointing at the golden image and the golden image back at address 0.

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
bytes of header and commands.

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

4. Boot and Install Rule
========================

The boot rule is the dual-boot behaviour given in the ECP5 and ECP5-5G
sysCONFIG Usage Guide (dual-boot section). The primary load fails when no
preamble is found, the IDCODE differs from the device, or a CRC check
fails. The device then follows the jump page and loads the golden image.
ecpmulti sets the primary's BOOTADDR to the golden address, so a refresh
(PROGRAMN or the REFRESH command) issued while the primary runs loads the
golden image, and a refresh from the golden image loads address 0. A new
primary is therefore started by a power cycle or by two refreshes.

A field install must follow the steps below, in this order.

1. The install payload is the primary region of the upgraded flash image
   (``install.bin``, exactly 0x300000 bytes, erased bytes included).
2. Blocks 0 to 47 (0x000000 to 0x2FFFFF) are erased, block 0 first. No
   address at or above 0x300000 is ever erased or programmed.
3. The payload is programmed and read back against the payload.
4. The unit is power-cycled.

An install that stops at any step leaves the primary without a preamble or
with a CRC error, so the unit boots the golden shipping image and the
install can be repeated.

5. Build
========

The flash images are built by ``make flash SHIPPING=<bit> UPGRADE=<bit>``
and land in ``build/flash``. Any two LFE5U-85F bitstreams can be given,
compressed or not. Without them, two stand-in designs on the image's CLK25
and IRQ pins are built with yosys, nextpnr-ecp5 and ecppack (the shipping
stand-in is a counter, the upgrade stand-in adds one initialised EBR).
``make flash-release`` builds the same images from the routed shipping
bitstream of the committed seed (``build/pnr/seed4/acam_top.bit``) into
``build/flash/release``, with the stand-in upgrade, because the field
upgrade is not built. ``make flash-faults`` runs the decoder on faulty
images. The outputs are
listed below.

====================  ===========================================================
File                  Content
====================  ===========================================================
factory.bin           16 MiB factory flash, shipping image as primary and golden
upgraded.bin          16 MiB flash after a field install of the upgrade
install.bin           primary region of upgraded.bin, the install payload
check.log             layout check of both flash images
boot/\*.log           boot decode of healthy, corrupted, erased and interrupted
                      primaries
faults/\*.log         layout check of the faulty images
standin/worst.bit     shipping stand-in with all 208 EBRs initialised
====================  ===========================================================

The ecpmulti on this machine aborts when ``--golden`` is given without a
further image and ``--address``. The flow therefore places the two images
with one call and takes the jump page from a second call that adds a third
image at a scratch address. Only the jump page of that call is used.

6. Checks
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
primary-bootaddr,         BOOTADDR is not the golden address (primary) or 0
golden-bootaddr           (golden)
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
flash image and names the image that the device would load. It exits 1 when
that is not the expected image or its configuration differs from the given
source bitstream. This is a decode of the flash contents by the documented
rule. No image has been booted on a device.

6.1 Results
-----------

The runs below used the stand-in images (``make flash flash-faults``, 42 s
from an empty ``build/flash``). The decoder was also run on a flash built
from the worst-case stand-in, whose primary ends at 0x24C689 and passes
every check.

============================================  ==============================  ======
Flash image                                   Decoded result                  Exit
============================================  ==============================  ======
factory.bin and upgraded.bin                  check passes                    0
factory.bin                                   primary loads (shipping)        0
upgraded.bin                                  primary loads (upgrade)         0
upgraded.bin, 8 bytes at 0x100000 set to      CRC error after frame 7229,     0
0xA5                                          golden loads (shipping)
upgraded.bin, primary region erased           no preamble, golden loads       0
                                              (shipping)
primary region erased, then 1 MiB of          CRC error after frame 7229,     0
install.bin programmed                        golden loads (shipping)
factory.bin, 2 MiB erased from 0x400000       golden-incomplete               1
upgraded.bin, jump address set to 0x310000    jump-address                    1
worst-case primary with golden image and      primary-overlap,                1
jump page at 0x200000                         primary-region-small
upgraded.bin, 8 bytes at 0x100000 set to      primary-incomplete              1
0xA5
============================================  ==============================  ======

``make flash-release`` on the routed image of commit a71e957, seed 4
(runs/pnr-seeds-a71e957), gives a factory flash whose primary image ends
at 0x220D53 and whose golden copy runs from 0x300000 to 0x520D53, both
13,294 frames with 131 EBR and matching the routed bitstream, and the
check passes. The decoded boot gives the primary image on the factory
flash, the golden image when the primary region is erased, and the golden
image after a corrupted or interrupted install (CRC error after frame
7229). The upgraded flash still carries the one-EBR stand-in as its
primary image, because the field upgrade is not built.

The decoder parser was checked against ecppack output. It reads plain and
compressed bitstreams with every CRC matching, decodes a BOOTADDR set by
``ecppack --bootaddr``, and finds the same configuration in the compressed
and uncompressed forms of one design. The upgrade image has not been
built, and no flash has been programmed or booted.
