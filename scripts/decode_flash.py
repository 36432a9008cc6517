#!/usr/bin/env python3
# ============================================================================
# decode_flash.py   Multi-boot flash image decoder and layout check
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path

# ============================================================================
# Device and flash constants
# ============================================================================

# LFE5U-85F figures from the Project Trellis device database
IDCODE          = 0x41113043
FRAMES          = 13294
FRAME_BYTES     = 142
EBR_COUNT       = 208
EBR_ROWS        = 256
BOOTADDR_FRAMES = (514, 516, 518, 522, 524, 526, 528, 530)

FLASH_BYTES     = 16 * 1024 * 1024
BLOCK_BYTES     = 64 * 1024
PAGE_BYTES      = 256
JUMP_ADDRESS    = FLASH_BYTES - PAGE_BYTES
LEAD_PAD        = 256
PREAMBLE        = b"\xff\xff\xbd\xb3"
MULTIBOOT_FLAG  = 1 << 20

# Worst-case uncompressed image, every EBR initialised
HEADER_ALLOWANCE = 128
FRAME_DATA_BYTES = FRAMES * (FRAME_BYTES + 3)
EBR_DATA_BYTES   = EBR_COUNT * (8 + 4 + EBR_ROWS * 9 + 2)
TRAILER_BYTES    = 12 + 8 + 2 + 4 + 4
WORST_CASE_BYTES = (LEAD_PAD + HEADER_ALLOWANCE + FRAME_DATA_BYTES
                    + EBR_DATA_BYTES + TRAILER_BYTES)

OP_DUMMY     = 0xFF
OP_RESET_CRC = 0x3B
OP_VERIFY_ID = 0xE2
OP_CTRL0     = 0x22
OP_INIT_ADDR = 0x46
OP_COMP_DICT = 0x02
OP_FRAMES    = 0x82
OP_FRAMES_C  = 0xB8
OP_SED_CRC   = 0xA2
OP_SECURITY  = 0xCE
OP_USERCODE  = 0xC2
OP_EBR_ADDR  = 0xF6
OP_EBR_WRITE = 0xB2
OP_SPI_MODE  = 0x79
OP_JUMP      = 0x7E
OP_DONE      = 0x5E


def crc_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = crc_table()


class ParseFault(Exception):
    def __init__(self, message, offset):
        super().__init__(f"{message} at 0x{offset:06x}")
        self.offset = offset


# ============================================================================
# Bitstream reader
# ============================================================================

class Reader:
    def __init__(self, data, offset, limit):
        self.data = data
        self.offset = offset
        self.limit = limit
        self.crc = 0

    def take(self, count):
        if self.offset + count > self.limit:
            raise ParseFault("bitstream runs past its region", self.limit)
        chunk = self.data[self.offset:self.offset + count]
        self.offset += count
        crc = self.crc
        for byte in chunk:
            crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
        self.crc = crc
        return chunk

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def opcode(self):
        if self.offset >= self.limit:
            raise ParseFault("bitstream ends before DONE", self.offset)
        value = self.data[self.offset]
        if value == OP_DUMMY:
            self.offset += 1
            return value
        self.take(1)
        return value

    def check_crc(self, what):
        where = self.offset
        computed = self.crc
        stored = int.from_bytes(self.data[where:where + 2], "big")
        if where + 2 > self.limit or computed != stored:
            raise ParseFault(f"CRC error after {what}, computed 0x{computed:04x} stored 0x{stored:04x}", where)
        self.offset += 2
        self.crc = 0


def decompress_frame(reader, dictionary, length):
    # Trellis prefix code: 0 zero byte, 100xxx one-hot, 101xxx stored, 11 literal
    out = bytearray()
    bits = 0
    count = 0

    def need(number):
        nonlocal bits, count
        while count < number:
            bits = (bits << 8) | reader.take(1)[0]
            count += 8

    def pull(number):
        nonlocal bits, count
        need(number)
        count -= number
        value = (bits >> count) & ((1 << number) - 1)
        bits &= (1 << count) - 1
        return value

    while len(out) < length:
        if pull(1) == 0:
            out.append(0)
        elif pull(1) == 1:
            out.append(pull(8))
        else:
            out.append(dictionary[pull(4)])
    return bytes(out)


class Image:
    def __init__(self, preamble, end):
        self.preamble = preamble
        self.end = end
        self.idcode = None
        self.ctrl0 = None
        self.frames = [None] * FRAMES
        self.frame_count = 0
        self.compressed = False
        self.ebr = {}
        self.usercode = None
        self.digest = None

    @property
    def bootaddr(self):
        value = 0
        for bit, frame in enumerate(BOOTADDR_FRAMES):
            value |= ((self.frames[frame][0] >> 7) & 1) << bit
        return value << 16

    def design(self):
        # BOOTADDR is rewritten by ecpmulti, so it is masked before comparing designs
        frames = list(self.frames)
        for frame in BOOTADDR_FRAMES:
            frames[frame] = bytes([frames[frame][0] & 0x7F]) + frames[frame][1:]
        return (self.idcode, tuple(frames), tuple(sorted(self.ebr.items())), self.usercode)

    def describe(self):
        kind = "compressed" if self.compressed else "uncompressed"
        return (f"IDCODE 0x{self.idcode:08x}, {self.frame_count} frames {kind}, "
                f"{len(self.ebr)} EBR, usercode 0x{self.usercode:08x}, "
                f"BOOTADDR 0x{self.bootaddr:06x}, CRC good")


def parse_image(data, start, limit, search_limit=None):
    search_end = limit if search_limit is None else min(limit, search_limit)
    preamble = data.find(PREAMBLE, start, search_end)
    if preamble < 0:
        raise ParseFault("no preamble", start)
    reader = Reader(data, preamble + len(PREAMBLE), limit)
    image = Image(preamble, None)
    dictionary = None
    ebr_index = None

    while True:
        where = reader.offset
        op = reader.opcode()
        if op == OP_DUMMY:
            continue

        if op == OP_RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif op == OP_VERIFY_ID:
            reader.take(3)
            image.idcode = reader.word()
        elif op == OP_CTRL0:
            reader.take(3)
            image.ctrl0 = reader.word()
        elif op in (OP_INIT_ADDR, OP_SECURITY):
            reader.take(3)
        elif op == OP_SPI_MODE:
            reader.take(3)
        elif op == OP_SED_CRC:
            reader.take(3)
            reader.word()
        elif op == OP_COMP_DICT:
            check = reader.take(3)[0] & 0x80
            stored = reader.take(8)
            dictionary = [1 << bit for bit in range(8)] + [stored[7 - index] for index in range(8)]
            if check:
                reader.check_crc("compression dictionary")

        elif op in (OP_FRAMES, OP_FRAMES_C):
            if image.idcode is None:
                raise ParseFault("frame data before VERIFY_ID", where)
            if image.idcode != IDCODE:
                raise ParseFault(f"IDCODE 0x{image.idcode:08x} is not the LFE5U-85F", where)
            if op == OP_FRAMES_C and dictionary is None:
                raise ParseFault("compressed frames without a dictionary", where)
            params = reader.take(3)
            check = params[0] & 0x80
            every_frame = check and not params[0] & 0x40
            dummy = params[0] & 0x0F
            count = (params[1] << 8) | params[2]
            if count != FRAMES:
                raise ParseFault(f"{count} frames, the LFE5U-85F has {FRAMES}", where)
            image.frame_count = count
            image.compressed = op == OP_FRAMES_C
            padded = FRAME_BYTES + (7 - (FRAME_BYTES - 1) % 8)
            for index in range(count):
                if image.compressed:
                    frame = decompress_frame(reader, dictionary, padded)[padded - FRAME_BYTES:]
                else:
                    frame = reader.take(FRAME_BYTES)
                image.frames[FRAMES - 1 - index] = bytes(frame)
                if every_frame or (check and index == count - 1):
                    reader.check_crc(f"frame {index}")
                reader.take(dummy)

        elif op == OP_USERCODE:
            check = reader.take(3)[0] & 0x80
            image.usercode = reader.word()
            if check:
                reader.check_crc("usercode")
            reader.crc = 0
        elif op == OP_EBR_ADDR:
            reader.take(3)
            ebr_index = (reader.word() >> 11) & 0x3FF
        elif op == OP_EBR_WRITE:
            if ebr_index is None:
                raise ParseFault("EBR data without an address", where)
            params = reader.take(3)
            rows = (params[1] << 8) | params[2]
            content = reader.take(rows * 9)
            if params[0] & 0x80:
                reader.check_crc(f"EBR {ebr_index}")
            image.ebr[ebr_index] = bytes(content)
            ebr_index += rows // EBR_ROWS

        elif op == OP_DONE:
            check = reader.take(3)[0] & 0x80
            if check:
                reader.check_crc("DONE")
            break
        else:
            raise ParseFault(f"unknown command 0x{op:02x}", where)

    if image.frame_count == 0:
        raise ParseFault("DONE without frame data", reader.offset)
    if image.usercode is None:
        image.usercode = 0
    image.end = reader.offset
    image.digest = hashlib.sha256(data[preamble:image.end]).hexdigest()[:16]
    return image


def declared_end(data, start, limit):
    preamble = data.find(PREAMBLE, start, limit)
    if preamble < 0:
        return None
    return preamble + len(PREAMBLE) + FRAME_DATA_BYTES


def parse_jump(data):
    page = data[JUMP_ADDRESS:JUMP_ADDRESS + PAGE_BYTES]
    preamble = page.find(PREAMBLE)
    if preamble < 0:
        raise ParseFault("no preamble in the jump page", JUMP_ADDRESS)
    offset = preamble + len(PREAMBLE)
    while offset < PAGE_BYTES - 8:
        op = page[offset]
        if op == OP_DUMMY:
            offset += 1
        elif op == OP_CTRL0:
            offset += 8
        elif op == OP_JUMP:
            opcode = page[offset + 4]
            target = int.from_bytes(page[offset + 5:offset + 8], "big")
            return opcode, target, JUMP_ADDRESS + offset
        else:
            raise ParseFault(f"unknown command 0x{op:02x} in the jump page", JUMP_ADDRESS + offset)
    raise ParseFault("no JUMP command in the jump page", JUMP_ADDRESS)


def load_bit(path):
    data = Path(path).read_bytes()
    return parse_image(data, 0, len(data))


# ============================================================================
# Layout check
# ============================================================================

class Report:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def fault(self, code, message):
        self.faults.append(code)
        print(f"  FAULT {code}: {message}")


def show(region, start, end, text):
    end_text = f"0x{end:06x}" if end is not None else "-"
    print(f"  {region:8s} 0x{start:06x}  {end_text:8s}  {text}")


def check_flash(path, golden_address, report):
    data = Path(path).read_bytes()
    print(f"{path}")
    print(f"  {'region':8s} {'start':8s}  {'end':8s}  content")

    if len(data) != FLASH_BYTES:
        report.fault("flash-size", f"{len(data)} bytes, the flash holds {FLASH_BYTES}")
        return data, None, None
    if golden_address % BLOCK_BYTES:
        report.fault("golden-alignment", f"golden address 0x{golden_address:06x} is not 64 KiB aligned")
    if golden_address < WORST_CASE_BYTES:
        report.fault("primary-region-small",
                     f"primary region of {golden_address} bytes cannot hold the worst-case image of {WORST_CASE_BYTES}")
    if 2 * golden_address > JUMP_ADDRESS:
        report.fault("golden-region-small", "golden region runs into the jump page")

    images = {}
    failed = []
    primary_fault = 0
    limits = {"primary": (0, golden_address), "golden": (golden_address, 2 * golden_address)}
    for region, (start, limit) in limits.items():
        try:
            image = parse_image(data, start, limit)
            images[region] = image
            show(region, start, image.end, f"preamble 0x{image.preamble:06x}, {image.describe()}")
        except ParseFault as error:
            show(region, start, None, f"unreadable, {error}")
            preamble = data.find(PREAMBLE, start, limit)
            report.fault(f"{region}-missing" if preamble < 0 else f"{region}-incomplete", str(error))
            if preamble >= 0:
                failed.append((preamble, max(error.offset, preamble + 1)))
            if region == "primary":
                primary_fault = error.offset

    # A primary that fails to parse is taken to reach its declared frame data
    # or the point of failure, whichever is further.
    primary_end = max(declared_end(data, 0, JUMP_ADDRESS) or 0, primary_fault)
    if "primary" not in images and primary_end >= golden_address:
        report.fault("primary-overlap",
                     f"primary image runs to at least 0x{primary_end:06x}, into the golden region at 0x{golden_address:06x}")
    for region, image in images.items():
        if not image.ctrl0 & MULTIBOOT_FLAG:
            report.fault(f"{region}-multiboot", f"CTRL0 0x{image.ctrl0:08x} lacks the multi-boot flag")
    # Every refresh must go back to address 0, so that a newly installed
    # primary starts from either image and a failed one falls back again.
    for region, image in images.items():
        if image.bootaddr != 0:
            report.fault(f"{region}-bootaddr",
                         f"{region} BOOTADDR 0x{image.bootaddr:06x}, expected 0, so a refresh from it "
                         f"loads 0x{image.bootaddr:06x}")
    if "primary" in images:
        free = golden_address - images["primary"].end
        print(f"  primary region of {golden_address} bytes has {free} bytes ({100 * free / golden_address:.1f}%) "
              f"free behind the primary image")
    if "golden" in images and images["golden"].preamble - golden_address > LEAD_PAD + HEADER_ALLOWANCE:
        report.fault("golden-misplaced", f"golden preamble at 0x{images['golden'].preamble:06x}")

    try:
        opcode, target, where = parse_jump(data)
        show("jump", JUMP_ADDRESS, where + 8, f"JUMP to 0x{target:06x}, read opcode 0x{opcode:02x}")
        if target != golden_address:
            report.fault("jump-address", f"jump page points at 0x{target:06x}, the golden image is at 0x{golden_address:06x}")
    except ParseFault as error:
        show("jump", JUMP_ADDRESS, None, f"unreadable, {error}")
        report.fault("jump-missing", str(error))

    covered = [(image.preamble, image.end) for image in images.values()] + failed + [(JUMP_ADDRESS, FLASH_BYTES)]
    position = data.find(PREAMBLE)
    while position >= 0:
        if not any(start <= position < end for start, end in covered):
            report.fault("stray-bitstream", f"preamble at 0x{position:06x} outside the primary, golden and jump page")
            break
        position = data.find(PREAMBLE, position + 1)
    return data, images.get("primary"), images.get("golden")


def compare_design(report, code, image, source, label):
    if image is None:
        return
    if image.design() != source.design():
        report.fault(code, f"{label} configuration differs from its source bitstream")
    else:
        print(f"  {label} configuration matches its source bitstream")


def command_check(args):
    report = Report("check")
    golden_address = int(args.golden_address, 0)
    print(f"worst-case image {WORST_CASE_BYTES} bytes, golden address 0x{golden_address:06x}")
    shipping = load_bit(args.shipping)
    upgrade = load_bit(args.upgrade)

    factory, factory_primary, factory_golden = check_flash(args.factory, golden_address, report)
    compare_design(report, "factory-primary-design", factory_primary, shipping, "factory primary")
    compare_design(report, "factory-golden-design", factory_golden, shipping, "factory golden")

    upgraded, upgraded_primary, upgraded_golden = check_flash(args.upgraded, golden_address, report)
    compare_design(report, "upgraded-primary-design", upgraded_primary, upgrade, "upgraded primary")
    compare_design(report, "upgraded-golden-design", upgraded_golden, shipping, "upgraded golden")

    print("install")
    if len(factory) == len(upgraded):
        changed = [index for index in range(golden_address, len(factory), BLOCK_BYTES)
                   if factory[index:index + BLOCK_BYTES] != upgraded[index:index + BLOCK_BYTES]]
        if changed:
            report.fault("golden-changed",
                         f"{len(changed)} blocks from 0x{golden_address:06x} up differ, the first at 0x{changed[0]:06x}")
        else:
            print(f"  flash from 0x{golden_address:06x} is identical in the factory and upgraded images")
    if args.install:
        payload = Path(args.install).read_bytes()
        if len(payload) > golden_address or payload != upgraded[:len(payload)]:
            report.fault("install-payload", "install payload is not the primary region of the upgraded flash")
        else:
            print(f"  install payload of {len(payload)} bytes is the primary region")

    return finish(report)


# ============================================================================
# Boot decode
# ============================================================================

def load(data, address, golden_address):
    # A load that fails follows the jump page, whether a power-up or a
    # refresh started it.
    region = {0: "primary", golden_address: "golden"}.get(address, f"0x{address:06x}")
    try:
        if address == 0:
            image = parse_image(data, 0, golden_address)
        else:
            image = parse_image(data, address, JUMP_ADDRESS, address + PAGE_BYTES + HEADER_ALLOWANCE)
        print(f"    {region} at 0x{address:06x} loads: {image.describe()}")
        return region, image
    except ParseFault as error:
        print(f"    {region} at 0x{address:06x} fails: {error}")
    try:
        _, target, _ = parse_jump(data)
        print(f"    jump page at 0x{JUMP_ADDRESS:06x} points at 0x{target:06x}")
        region = "golden" if target == golden_address else f"0x{target:06x}"
        image = parse_image(data, target, JUMP_ADDRESS, target + PAGE_BYTES + HEADER_ALLOWANCE)
        print(f"    {region} at 0x{target:06x} loads: {image.describe()}")
        return region, image
    except ParseFault as error:
        print(f"    fallback fails: {error}")
    return None, None


def command_boot(args):
    report = Report("boot")
    golden_address = int(args.golden_address, 0)
    data = Path(args.flash).read_bytes()
    source = load_bit(args.source) if args.source else None
    print(f"{args.flash}")

    print("  power-up loads address 0")
    region, image = load(data, 0, golden_address)
    if image is None:
        report.fault("boot-none", "no image loads at power-up")
        return finish(report)
    print(f"  device runs the {region} image, digest {image.digest}")
    if region != args.expect:
        report.fault("boot-unexpected", f"power-up loads the {region} image, expected the {args.expect} image")
    if source:
        compare_design(report, "boot-design", image, source, "loaded")

    # PROGRAMN and REFRESH load the BOOTADDR of the running image
    print(f"  refresh from the {region} image loads address 0x{image.bootaddr:06x}")
    region, image = load(data, image.bootaddr, golden_address)
    if image is None:
        report.fault("refresh-none", "no image loads at a refresh")
        return finish(report)
    print(f"  device runs the {region} image, digest {image.digest}")
    if region != args.expect_refresh:
        report.fault("refresh-unexpected",
                     f"a refresh loads the {region} image, expected the {args.expect_refresh} image")
    if source:
        compare_design(report, "refresh-design", image, source, "loaded")
    return finish(report)


def finish(report):
    if report.faults:
        print(f"{report.name}: FAIL, {len(report.faults)} faults: {' '.join(report.faults)}")
        return 1
    print(f"{report.name}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Decode and check a multi-boot flash image")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="check the factory and upgraded flash layouts")
    check.add_argument("--factory", required=True)
    check.add_argument("--upgraded", required=True)
    check.add_argument("--shipping", required=True, help="shipping bitstream")
    check.add_argument("--upgrade", required=True, help="upgrade bitstream")
    check.add_argument("--install", help="primary-region payload of the field install")
    check.add_argument("--golden-address", required=True)

    boot = commands.add_parser("boot", help="decode which image the boot rule loads")
    boot.add_argument("flash")
    boot.add_argument("--golden-address", required=True)
    boot.add_argument("--expect", required=True, choices=("primary", "golden"), help="image loaded at power-up")
    boot.add_argument("--expect-refresh", required=True, choices=("primary", "golden"),
                      help="image loaded by a refresh from the running image")
    boot.add_argument("--source", help="bitstream that every loaded image must match")

    args = parser.parse_args()
    try:
        status = command_check(args) if args.command == "check" else command_boot(args)
    except (OSError, ParseFault) as error:
        print(f"{args.command}: FAIL, {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
