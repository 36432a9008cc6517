#!/usr/bin/env python3
# ============================================================================
# make_geometry_sweep.py   Cases of geometry writes swept across the copy
# ============================================================================

import math
import pathlib

HISTORY = 144
PERIOD = 16
PDM_PER_BASEBAND = 192
CUT = 11

# Commit in cycle 3 of PDM period 192 m_k + 11, word i copied in cycle i + 1
# after it, so the copy of word 127 ends in cycle 131 counted from the cut
COMMIT_CYCLE = 3
WORDS = 128
LAST_OFFSET = COMMIT_CYCLE + WORDS

ADDRESS_COMMAND = 0x0007
ADDRESS_GEOMETRY = 0x0100
APPLY_AFTER_CUT = 1500
STEP = 20000

# The harness lands the register write of an event at period p in cycle 5
# of PDM period p - 1
DEFAULT_LANDING = 5

SWEPT_WORDS = (0, 64, 127)
FOLDER = pathlib.Path(__file__).parent


def start(k):
    return HISTORY + PERIOD * k


def cut(k):
    return PDM_PER_BASEBAND * start(k) + CUT


def landing(period, cycle):
    """Model period and harness shift of a write landing in a given cycle of
    a PDM period: the model takes it at the start of the next period."""
    return period + 1, cycle - DEFAULT_LANDING


def reference_words():
    """Geometry words of the reference array (ACAM Design Specification,
    Section 13), gx_m at index 2m and gy_m at 2m + 1."""
    scale = 3.125e6 / PDM_PER_BASEBAND / 343.0 * 2 ** 14
    words = [0] * WORDS
    for line in (FOLDER / "geometry.csv").read_text().splitlines():
        fields = line.split("#", 1)[0].split(",")
        if len(fields) != 3 or not fields[0].strip().isdigit():
            continue
        mic = int(fields[0])
        for axis, text in enumerate(fields[1:]):
            exact = float(text) * scale
            words[2 * mic + axis] = int(math.copysign(math.floor(abs(exact) + 0.5), exact))
    return words


def copy_offset(word):
    return COMMIT_CYCLE + 1 + word


def make_case(name, points, title):
    """points: (word, offset) pairs, one per map from map 1 on. The write of
    point n lands offset clk_fe cycles after the start of PDM period
    192 m_k + 11 of map k = n + 1, after the apply of map k and before that
    of map k + 1, so the rule places it in map k + 1."""
    reference = reference_words()
    events = []       # (model period, text, shift, address, landing)
    written = {}

    def add(period, text, shift, address, landed):
        events.append((period, text, shift, address, landed))

    # Apply of map 1
    add(cut(1) - PDM_PER_BASEBAND * PERIOD + APPLY_AFTER_CUT, "C     1", 0, ADDRESS_COMMAND,
        (cut(1) - PDM_PER_BASEBAND * PERIOD + APPLY_AFTER_CUT - 1, DEFAULT_LANDING))

    # One write per map, then the apply of the next map
    for n, (word, offset) in enumerate(points):
        k = n + 1
        previous = written.get(word, reference[word])
        value = reference[word] + STEP if previous <= reference[word] else reference[word] - STEP
        written[word] = value
        landed = (cut(k) + offset // 16, offset % 16)
        period, shift = landing(*landed)
        add(period, f"W     0x{ADDRESS_GEOMETRY + word:04X}   {value}", shift, ADDRESS_GEOMETRY + word, landed)
        period = cut(k) + APPLY_AFTER_CUT
        add(period, "C     1", 0, ADDRESS_COMMAND, (period - 1, DEFAULT_LANDING))
    maps = len(points) + 2

    events.sort(key=lambda event: event[0])
    shifts = " ".join(f"{period} {shift}" for period, _, shift, _, _ in events if shift)
    landings = []
    for address in sorted({event[3] for event in events}):
        landings.append(f"0x{address:04X}")
        landings += [f"{landed[0]}:{landed[1]}" for _, _, _, target, landed in events if target == address]

    folder = FOLDER / name
    folder.mkdir(exist_ok=True)
    with open(folder / "events.txt", "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# events.txt   {title}\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Written by tests/cases/make_geometry_sweep.py\n")
        handle.write("# period  kind  address  value\n")
        for period, text, _, _, _ in events:
            handle.write(f"{period:<9} {text}\n")

    early = sum(offset <= copy_offset(word) for word, offset in points)
    words = sorted({word for word, _ in points})
    listed = f"word {words[0]}" if len(words) == 1 else \
        "words " + ", ".join(str(word) for word in words[:-1]) + f" and {words[-1]}"
    last = start(maps - 1)
    with open(folder / "case.cfg", "w") as handle:
        handle.write(f"""# {"=" * 76}
# case.cfg   {title}
# {"=" * 76}
# Written by tests/cases/make_geometry_sweep.py
# Pass: a write of geometry {listed} lands in each listed
# clk_fe cycle from the start of PDM period 192 m_k + 11 to cycle {LAST_OFFSET} after
# it, the end of the copy, with an apply before it and one after it. Every write
# takes effect with map k + 1 and not with map k, so all {maps} maps equal
# the model, and the probe finds every write in its cycle. A write of word
# i up to its copy cycle i + {COMMIT_CYCLE + 1} that joins map k makes that map differ,
# {early} of the {len(points)} writes here.

grid_size        = 0x0608
grid_u0          = 1000
grid_du          = 3277
grid_v0          = 8192
grid_dv          = -3277
snapshots        = 2
snapshot_spacing = 8
map_period       = {PERIOD}
maps             = {maps}

stim_source      = tone
stim_frequency   = 25000 40000
stim_u           = 0.1
stim_v           = 0.05
stim_level       = -20
stim_periods     = {PDM_PER_BASEBAND * (last + 64)}

tb_min_maps      = {maps}
tb_event_shift   = {shifts}
tb_expect_valid  = {" ".join(str(k) for k in range(maps))}
tb_expect_landing = {" ".join(landings)}
""")


def edges(word):
    """The first cycle of the period, the commit, the copy cycle of the word
    with its neighbours, and the last cycle of the copy."""
    around = {0, COMMIT_CYCLE, copy_offset(word) - 1, copy_offset(word), copy_offset(word) + 1, LAST_OFFSET}
    return sorted(offset for offset in around if offset <= LAST_OFFSET)


if __name__ == "__main__":
    make_case("tb_geometry_edges", [(word, offset) for word in SWEPT_WORDS for offset in edges(word)],
              "Geometry writes at the edges of the copy")
    for word in SWEPT_WORDS:
        make_case(f"tb_geometry_sweep_word{word}", [(word, offset) for offset in range(LAST_OFFSET + 1)],
                  f"Geometry word {word} swept across the copy")
