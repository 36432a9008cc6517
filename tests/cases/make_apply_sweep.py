#!/usr/bin/env python3
# ============================================================================
# make_apply_sweep.py   Cases of the apply swept across its PDM period
# ============================================================================

import pathlib

HISTORY = 144
PERIOD = 16
PDM_PER_BASEBAND = 192
CUT = 11

U0_BASE = 1000
V0_BASE = 8192
ADDRESS_U0 = 0x0013
ADDRESS_V0 = 0x0015
ADDRESS_COMMAND = 0x0007

# The harness lands the register write of an event at period p in cycle 5
# of PDM period p - 1 (the write probe confirms every landing listed)
DEFAULT_LANDING = 5


def start(k):
    return HISTORY + PERIOD * k


def cut(k):
    return PDM_PER_BASEBAND * start(k) + CUT


def landing(period, cycle):
    """Model period and harness shift of a write landing in a given cycle of
    a PDM period: the model takes it at the start of the next period."""
    return period + 1, cycle - DEFAULT_LANDING


def make_case(name, cycles, edge_cycle):
    events = []       # (model period, text, shift, address, landing)
    values = {ADDRESS_U0: [], ADDRESS_V0: []}

    def write(address, value, period, shift=0, landed=None):
        events.append((period, f"W     0x{address:04X}   {value}", shift, address, landed))

    def apply(period, shift, landed):
        events.append((period, "C     1", shift, ADDRESS_COMMAND, landed))

    # One apply landing in each listed cycle of PDM period 192 m_j + 11, on
    # every other map. A write lands between each apply and its map start:
    # v0 in the last cycle before that map's cut, which joins the set, after
    # an even apply, and u0 in the first cycle after the cut, which is left
    # for the next apply, after an odd one. So every apply carries a new set.
    for n, c in enumerate(cycles):
        j = 1 + 2 * n
        if n % 2 == 1 or n == 0:
            write(ADDRESS_U0, U0_BASE + 100 * (n + 1), cut(j) - 1500)
        period, shift = landing(cut(j), c)
        apply(period, shift, (cut(j), c))
        if n % 2 == 0:
            period, shift = landing(cut(j + 1) - 1, 15)
            write(ADDRESS_V0, V0_BASE + 100 * (n + 1), period, shift, (cut(j + 1) - 1, 15))
        else:
            period, shift = landing(cut(j + 1), 0)
            write(ADDRESS_U0, U0_BASE + 100 * (n + 2), period, shift, (cut(j + 1), 0))

    # One apply landing in the given cycle of PDM period 192 m_j + 10, which
    # takes effect at map j itself, and a last map with the same set
    j = 1 + 2 * len(cycles)
    period, shift = landing(cut(j) - 1, edge_cycle)
    apply(period, shift, (cut(j) - 1, edge_cycle))
    maps = j + 2

    events.sort(key=lambda event: event[0])

    # Sets by the rule of the Design Specification, Section 4.4: a map takes
    # the shadow set at its cut when an apply was taken by then
    shadow = {ADDRESS_U0: U0_BASE, ADDRESS_V0: V0_BASE}
    active = dict(shadow)
    pending = False
    index = 0
    for k in range(maps):
        while index < len(events) and events[index][0] <= cut(k):
            period, text, _, address, _ = events[index]
            if address == ADDRESS_COMMAND:
                pending = True
            else:
                shadow[address] = int(text.split()[2])
            index += 1
        if pending:
            active = dict(shadow)
            pending = False
        for address in values:
            values[address].append(active[address])

    shifts = " ".join(f"{period} {shift}" for period, _, shift, _, _ in events if shift)
    landings = []
    for address in (ADDRESS_COMMAND, ADDRESS_U0, ADDRESS_V0):
        landings.append(f"0x{address:04X}")
        landings += [f"{landed[0]}:{landed[1]}" for _, _, _, written, landed in events
                     if written == address and landed]

    folder = pathlib.Path(__file__).parent / name
    folder.mkdir(exist_ok=True)
    with open(folder / "events.txt", "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# events.txt   Apply swept across its PDM period\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Written by tests/cases/make_apply_sweep.py\n")
        handle.write("# period  kind  address  value\n")
        for period, text, _, _, _ in events:
            handle.write(f"{period:<9} {text}\n")

    last = start(maps - 1)
    listed = ", ".join(str(c) for c in cycles)
    with open(folder / "case.cfg", "w") as handle:
        handle.write(f"""# {"=" * 76}
# case.cfg   Apply swept across its PDM period
# {"=" * 76}
# Written by tests/cases/make_apply_sweep.py
# Pass: an apply landing in cycle {listed} of PDM period
# 192 m_j + 11 takes effect at map j + 1, and one landing in cycle {edge_cycle} of
# PDM period 192 m_j + 10 at map j. A write landing between an
# apply and its map start joins that set in the last cycle before the map's
# cut (PDM period 192 m + 11) and the next set in the first cycle after it.
# The harness probe finds every listed write in its cycle, and all maps
# equal the model, whose header words 6 (u0) and 8 (v0) follow the sets.

grid_size        = 0x0608
grid_u0          = {U0_BASE}
grid_du          = 3277
grid_v0          = {V0_BASE}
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
tb_expect_word6  = {" ".join(str(v) for v in values[ADDRESS_U0])}
tb_expect_word8  = {" ".join(str(v) for v in values[ADDRESS_V0])}
tb_expect_landing = {" ".join(landings)}
""")


# The sweep is split in two cases of about equal run time
if __name__ == "__main__":
    make_case("tb_apply_sweep", range(0, 8), 15)
    make_case("tb_apply_sweep_late", range(8, 16), 0)
