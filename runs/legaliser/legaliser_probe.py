# ============================================================================
# legaliser_probe.py   Names the cell a stalled strict legaliser is placing
# ============================================================================
# Usage: timeout 120 gdb -q -p <nextpnr pid> -batch -x runs/legaliser/legaliser_probe.py

import hashlib

import gdb

# The code addresses and CellInfo offsets below were read from this binary
# (nextpnr-0.11.1 as installed here), which has no symbols, so the probe
# refuses any other binary.
BINARY_SHA256 = "a64ba3295c6e7cc3f5f5f9f6b4b78b44c18d29982c2061ffdb8385c1dcfe01a4"
CLUSTER_BRANCH = 0x241f35    # getClusterPlacement call, r15 holds the cell
SINGLE_BRANCH = 0x241daf     # testRegion call of a cell without a cluster
CELL_NAME, CELL_TYPE, CELL_CLUSTER, CELL_REGION = 0x70, 0x74, 0x134, 0x138

inferior = gdb.selected_inferior()


def read(address, size):
    return bytes(inferior.read_memory(address, size))


def word(address):
    return int.from_bytes(read(address, 8), "little")


def half(address):
    return int.from_bytes(read(address, 4), "little")


def text(address):
    data, size = word(address), word(address + 8)
    if size > 100000:
        raise ValueError("not a string")
    return read(data, size).decode("ascii", "replace") if size else ""


# ============================================================================
# Binary and load address
# ============================================================================

executable = f"/proc/{inferior.pid}/exe"
with open(executable, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
if digest != BINARY_SHA256:
    raise gdb.GdbError(f"legaliser_probe.py: nextpnr binary {digest} is not the one the offsets were read from")

base = None
with open(f"/proc/{inferior.pid}/maps") as handle:
    for line in handle:
        fields = line.split()
        if fields[-1].endswith("nextpnr-ecp5") and fields[2] == "00000000":
            base = int(fields[0].split("-")[0], 16)
            break
if base is None:
    raise gdb.GdbError("legaliser_probe.py: nextpnr-ecp5 mapping not found")

# ============================================================================
# Cell at the next legalisation step
# ============================================================================

points = {gdb.Breakpoint(f"*{base + offset:#x}"): branch
          for offset, branch in ((CLUSTER_BRANCH, "cluster"), (SINGLE_BRANCH, "single cell"))}
gdb.execute("continue")
address = int(gdb.parse_and_eval("$pc")) & 0xffffffffffffffff
branch = "cluster" if address == base + CLUSTER_BRANCH else "single cell"
cell = int(gdb.parse_and_eval("$r15")) & 0xffffffffffffffff
context = word(int(gdb.parse_and_eval("$rbx")) & 0xffffffffffffffff)

# The context's string table is found by its shape: a long vector of string
# pointers whose first entries read as short names
table = None
for offset in range(0, 0x4000, 8):
    try:
        vector = word(context + offset)
        begin, end = word(vector), word(vector + 8)
        if 50000 < (end - begin) // 8 < 20000000 and text(word(begin + 8)).isprintable():
            table = begin
            break
    except (gdb.MemoryError, ValueError, UnicodeDecodeError):
        continue
if table is None:
    raise gdb.GdbError("legaliser_probe.py: string table not found")


def name_of(index):
    return text(word(table + 8 * index))


region = word(cell + CELL_REGION)
print(f"branch   {branch}")
print(f"cell     {name_of(half(cell + CELL_NAME))} ({name_of(half(cell + CELL_TYPE))})")
print(f"cluster  {name_of(half(cell + CELL_CLUSTER)) or '-'}")
print(f"region   {name_of(half(region)) if region else '-'}")
for point in points:
    point.delete()
gdb.execute("detach")
