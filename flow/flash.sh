#!/usr/bin/env bash
# ============================================================================
# flash.sh   Factory and field-upgraded multi-boot flash images
# ============================================================================
# Usage: flow/flash.sh <shipping bit> <upgrade bit> <out folder> <golden address>
set -euo pipefail

shipping=$1
upgrade=$2
out=$3
golden=$(( $4 ))
mkdir -p "$out"

flash_mbit=128
flash_bytes=$(( flash_mbit * 1024 * 1024 / 8 ))
jump_page=$(( flash_bytes - 256 ))

erased() {
  head -c "$1" /dev/zero | tr '\000' '\377'
}

# ============================================================================
# Golden image
# ============================================================================

# ecpmulti places each image 256 bytes behind its 64 KiB address and sets
# BOOTADDR to the next image, the last one pointing back to address 0. Only
# the golden copy is taken from this call. Its primary, which points at the
# golden image, is kept for the fault check.
ecpmulti --flashsize $flash_mbit --input "$shipping" --input "$shipping" \
  --address $golden --output "$out/golden.images"

# ============================================================================
# Primary images
# ============================================================================

# ecpmulti cannot give a primary BOOTADDR 0, so each primary is unpacked and
# packed again with BOOTADDR 0 and the multi-boot flag. A refresh from the
# primary then loads address 0 again instead of the golden image.
for name in shipping upgrade; do
  ecpunpack "${!name}" "$out/$name.config"
  ecppack --bootaddr 0 "$out/$name.config" "$out/$name.primary.bit"
  size=$(stat -c %s "$out/$name.primary.bit")
  if [ $(( 256 + size )) -gt $golden ]; then
    echo "flash.sh: the $name primary of $size bytes does not fit the primary region of $golden bytes" >&2
    exit 1
  fi
done

# ============================================================================
# Jump page
# ============================================================================

# This ecpmulti aborts on --golden unless a further image and --address are
# given, so a third image is placed at a spare address in a scratch flash and
# only its jump page is kept.
spare=$(( 2 * golden ))
ecpmulti --flashsize $flash_mbit --input "$shipping" --golden "$shipping" \
  --goldenaddr $golden --input "$shipping" --address $spare \
  --output "$out/jump.scratch"
dd if="$out/jump.scratch" of="$out/jump.page" bs=256 skip=$(( jump_page / 256 )) status=none

# ============================================================================
# Flash assembly
# ============================================================================

for flash in factory upgraded; do
  erased $flash_bytes > "$out/$flash.bin"
  dd if="$out/golden.images" of="$out/$flash.bin" iflag=skip_bytes oflag=seek_bytes \
    skip=$golden seek=$golden conv=notrunc status=none
  dd if="$out/jump.page" of="$out/$flash.bin" bs=256 seek=$(( jump_page / 256 )) \
    conv=notrunc status=none
done
dd if="$out/shipping.primary.bit" of="$out/factory.bin" bs=256 seek=1 conv=notrunc status=none
dd if="$out/upgrade.primary.bit" of="$out/upgraded.bin" bs=256 seek=1 conv=notrunc status=none

# Field install payload, the primary region only
head -c $golden "$out/upgraded.bin" > "$out/install.bin"

ls -l "$out/factory.bin" "$out/upgraded.bin" "$out/install.bin"
