#!/usr/bin/env python3
# ============================================================================
# model_check.py   Model expectations of staged cases
# ============================================================================

import pathlib
import re
import sys

import numpy

HEADER_WORDS = 16
FIGURE_WORDS = 512
SUMMARY_WORDS = 8
MICS = 64
RUN_LIMIT = 65535
FIRST_MAP = 144
PDM_PER_SAMPLE = 192


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if "=" in line:
            key, value = line.split("=", 1)
            settings[key.strip().lower()] = value.strip()
    return settings


# Maps in file order; numbers restart after a front-end reset
def read_maps(path):
    maps = []
    for line in path.read_text().splitlines():
        match = re.match(r"# map (\d+) (valid|dropped)$", line)
        if match:
            maps.append((int(match.group(1)), [] if match.group(2) == "valid" else None))
        elif not maps or maps[-1][1] is None:
            raise ValueError(f"{path}: unparsed line {line!r}")
        else:
            maps[-1][1].append(int(line, 16))
    return maps


def numbers(text):
    return [int(word, 0) for word in text.split()]


def peak(words, band):
    cols = words[3] & 0x7F
    rows = (words[3] >> 8) & 0x3F
    first = HEADER_WORDS + band * rows * cols
    plane = words[first:first + rows * cols]
    best = max(range(len(plane)), key=lambda index: (plane[index], -index))
    return divmod(best, cols)


def read_events(path):
    events = []
    if not path.exists():
        return events
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) < 3:
            raise ValueError(f"{path}:{number}: malformed event")
        events.append((int(fields[0], 0), fields[1], [int(word, 0) for word in fields[2:]]))
    return sorted(events, key=lambda event: event[0])


# Sets in file order, each (map, run, figures, summary); map numbers restart
# after a front-end reset, which starts a new run
def read_health(path):
    sets = []
    last = -1
    run = 0
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"# health (\d+)", line)
        if match:
            number = int(match.group(1))
            run += number <= last
            last = number
            sets.append((number, run, []))
        elif not sets or not re.fullmatch(r"[0-9a-fA-F]{1,8}", line):
            raise ValueError(f"{path}: unparsed line {line!r}")
        else:
            sets[-1][2].append(int(line, 16))
    result = []
    for number, run, words in sets:
        if len(words) != FIGURE_WORDS + SUMMARY_WORDS:
            raise ValueError(f"{path}: set {number} holds {len(words)} words")
        result.append((number, run, words[:FIGURE_WORDS], words[FIGURE_WORDS:]))
    return result


def level(word):
    return (word & 0x7FFFFFF) << (word >> 27)


def flag_words(flags):
    words = []
    for bit in range(3):
        mask = sum(1 << mic for mic in range(MICS) if flags[mic] >> bit & 1)
        words += [mask & 0xFFFFFFFF, mask >> 32]
    return words


# ============================================================================
# Health figures from the PDM stream
# ============================================================================

# Front-end runs of the case as (release period, end period). RESET_N sets
# every soft-reset bit, and the bits stay set until a write clears them.
def front_end_runs(events, length):
    runs = []
    start = 0
    soft = 0
    for period, kind, values in events:
        if kind == "R":
            value = 0xF
        elif kind == "W" and values[0] == 0x0003:
            value = values[1]
        else:
            continue
        if value & 1 and not soft & 1 and start is not None:
            runs.append((start, period))
            start = None
        if soft & 1 and not value & 1:
            start = period
        soft = value
    if start is not None:
        runs.append((start, length))
    return runs


def register_at(settings, events, name, address, default, period):
    value = int(settings.get(name, str(default)), 0)
    for event_period, kind, values in events:
        if kind == "W" and values[0] == address and event_period <= period:
            value = values[1]
    return value


# Figures O, R, A, L and the flags of every microphone over one period, by
# the definitions of the specification
def reference_set(bits, start, end, limits):
    window = bits[start:end].astype(numpy.int64)
    total = end - start
    ones = window.sum(axis=0)
    changes = (bits[start:end] != bits[start - 1:end - 1]).sum(axis=0)

    partner = numpy.empty_like(window)
    partner[:, 1::2] = window[:, 0::2]
    partner[:, 0::2] = bits[start - 1:end - 1, 1::2]
    unpartnered = (window * (1 - partner)).sum(axis=0)

    # Runs counted from the front-end reset
    history = bits[:end]
    index = numpy.arange(end)[:, None]
    change = numpy.ones(history.shape, dtype=bool)
    change[1:] = history[1:] != history[:-1]
    run_start = numpy.maximum.accumulate(numpy.where(change, index, 0), axis=0)
    runs = numpy.minimum(index - run_start + 1, RUN_LIMIT)
    longest = runs[start:end].max(axis=0)

    run_limit = min(max(limits >> 16, 16), RUN_LIMIT)
    density_shift = min(max(limits & 0xF, 1), 8)
    copy_shift = min(max((limits >> 8) & 0xF, 1), 8)
    flags = []
    for mic in range(MICS):
        flag = int(longest[mic] >= run_limit)
        flag |= int(abs(2 * int(ones[mic]) - total) > total >> density_shift) << 1
        flag |= int(int(unpartnered[mic]) < total >> copy_shift) << 2
        flags.append(flag)
    return ones, changes, unpartnered, longest, flags


def check_health_reference(folder, settings, events, sets, problems):
    if any(kind == "W" and values[0] == 0x001A for _, kind, values in events):
        problems.append("health reference cannot follow a MAP_PERIOD change")
        return 0
    raw = numpy.fromfile(folder / "pdm.bin", dtype="<u8")
    every = ((raw[:, None] >> numpy.arange(MICS, dtype=numpy.uint64)) & 1).astype(numpy.uint8)
    runs = front_end_runs(events, len(raw))
    period = int(settings.get("map_period", "651"), 0)
    checked = 0
    for number, run, figures, summary in sets:
        if run >= len(runs):
            problems.append(f"health set {number}: no front-end run {run} in the events")
            continue
        release, _ = runs[run]
        bits = every[release:]
        start = PDM_PER_SAMPLE * (FIRST_MAP + period * number)
        end = start + PDM_PER_SAMPLE * period
        if end > len(bits):
            problems.append(f"health set {number}: pdm.bin ends inside its period")
            continue
        limits = register_at(settings, events, "health_limits", 0x0029, 0x04000401, release + start)
        ones, changes, unpartnered, longest, flags = reference_set(bits, start, end, limits)
        expected = []
        for mic in range(MICS):
            expected.append((0x0400 + 8 * mic, int(ones[mic])))
            expected.append((0x0401 + 8 * mic, int(changes[mic])))
            expected.append((0x0402 + 8 * mic, int(unpartnered[mic])))
            expected.append((0x0403 + 8 * mic, int(longest[mic])))
            expected.append((0x0406 + 8 * mic, flags[mic]))
            expected.append((0x0407 + 8 * mic, 0))
        counts = [sum(flag >> bit & 1 for flag in flags) for bit in range(3)]
        word = counts[0] | 0x80 | counts[1] << 8 | counts[2] << 16 | (number & 0xFF) << 24
        expected += [(0x004A, number), (0x004B, word)]
        expected += [(0x004C + offset, value) for offset, value in enumerate(flag_words(flags))]
        for address, value in expected:
            found = summary[address - 0x004A] if address < 0x0400 else figures[address - 0x0400]
            if found != value:
                problems.append(f"health set {number}: 0x{address:04x} is 0x{found:x}, the PDM bits give 0x{value:x}")
                break
        checked += 1
    return checked


def parse_flags(text):
    expected = {}
    for item in text.split():
        name, _, mics = item.partition(":")
        if name not in ("stuck", "density", "copy"):
            raise ValueError(f"unknown flag {name!r}")
        required, optional = set(), set()
        for mic in filter(None, mics.split(",")):
            (optional if mic.endswith("?") else required).add(int(mic.rstrip("?")))
        expected[name] = (required, optional)
    return expected


def check_health(folder, settings, events, valid_maps, checked, problems):
    keys = [key for key in settings if key.startswith(("tb_expect_flags", "tb_expect_level", "tb_health_read"))]
    if not keys and not int(settings.get("health_control", "0"), 0) & 1:
        return
    sets = read_health(folder / "health.hex")
    if not sets:
        problems.append("health.hex holds no published set")
        return

    # Line flags as the case states them, in both layouts of the set
    for number, _, figures, summary in sets:
        text = settings.get(f"tb_expect_flags{number}", settings.get("tb_expect_flags"))
        if text is None:
            continue
        for bit, name in enumerate(("stuck", "density", "copy")):
            flagged = {mic for mic in range(MICS) if figures[8 * mic + 6] >> bit & 1}
            words = summary[2 + 2 * bit] | summary[3 + 2 * bit] << 32
            if flagged != {mic for mic in range(MICS) if words >> mic & 1}:
                problems.append(f"health set {number}: {name} flag words disagree with figure 6")
            required, optional = parse_flags(text).get(name, (set(), set()))
            if not required <= flagged or flagged - required - optional:
                problems.append(f"health set {number}: {name} flags on {sorted(flagged)}, expected {sorted(required)}"
                                + (f" and maybe {sorted(optional)}" if optional else ""))
    if any(key.startswith("tb_expect_flags") for key in settings):
        checked.append("line flags")

    # Levels against the median of the microphones without a flag or a stated level
    if "tb_expect_level" in settings:
        checked.append("levels")
        stated = []
        for item in settings["tb_expect_level"].split():
            band, mic, decibels, tolerance = item.split(":")
            stated.append((int(band), int(mic), float(decibels), float(tolerance)))
        named = {mic for _, mic, _, _ in stated}
        for number, _, figures, _ in sets:
            for band, mic, decibels, tolerance in stated:
                others = sorted(level(figures[8 * other + 4 + band]) for other in range(MICS)
                                if other not in named and not figures[8 * other + 6])
                median = others[len(others) // 2]
                value = level(figures[8 * mic + 4 + band])
                relative = 10 * numpy.log10(max(value, 1) / max(median, 1))
                if abs(relative - decibels) > tolerance:
                    problems.append(f"health set {number}: microphone {mic} band {band} at {relative:.1f} dB, "
                                    f"expected {decibels} dB within {tolerance} dB")

    # Header word 15 of map k carries the summary of the set of map k - 1,
    # compared where no front-end reset repeats the map numbers
    by_map = {number: summary[1] for number, run, _, summary in sets if run == 0}
    numbers = [number for number, _ in valid_maps]
    for number, words in valid_maps if len(set(numbers)) == len(numbers) and all(run == 0 for _, run, _, _ in sets) else []:
        word = words[15]
        if word & 0x80 and number > 0 and number - 1 in by_map and by_map[number - 1] != word:
            problems.append(f"map {number} header word 15 0x{word:x}, set of map {number - 1} "
                            f"summary 0x{by_map[number - 1]:x}")

    count = check_health_reference(folder, settings, events, sets, problems)
    checked.append(f"health sets from the PDM bits ({count})")


# Capture frames of frames.bin, in request order
def capture_frames(path):
    data = path.read_bytes()
    count = 0
    offset = 0
    while offset < len(data):
        if offset + 640 > len(data):
            raise ValueError(f"{path}: truncated header line")
        header = [int.from_bytes(data[offset + 4 * word:offset + 4 * word + 4], "little") for word in range(16)]
        if header[0] == 0x4D415030:
            lines = (2 * (header[3] & 0x7F) * ((header[3] >> 8) & 0x3F) + 159) // 160
        elif header[0] == 0x43415030:
            lines = header[2]
            count += 1
        else:
            raise ValueError(f"{path}: unknown frame tag 0x{header[0]:08x}")
        offset += 640 * (1 + lines)
    return count


def saturations(log):
    match = re.search(r"^fe saturations (\d+), bf saturations (\d+)$", log, re.M)
    if not match:
        raise ValueError("model.log: no saturation line")
    return int(match.group(1)), int(match.group(2))


# ============================================================================
# Checks of one case
# ============================================================================

def check_case(folder):
    settings = read_settings(folder / "case.cfg")
    maps = read_maps(folder / "maps.hex")
    fe_saturations, bf_saturations = saturations((folder / "model.log").read_text())
    valid_maps = [(number, words) for number, words in maps if words is not None]
    valid = [number for number, _ in valid_maps]
    problems = []
    checked = []

    if "tb_expect_valid" in settings:
        expected = numbers(settings["tb_expect_valid"])
        checked.append("valid maps")
        if valid != expected:
            problems.append(f"valid maps {valid}, expected {expected}")

    # tb_expect_word<n> lists header word n of every valid map in order
    for key in sorted(settings):
        match = re.fullmatch(r"tb_expect_word(\d+)", key)
        if not match:
            continue
        word = int(match.group(1))
        if word >= HEADER_WORDS:
            problems.append(f"{key}: no header word {word}")
            continue
        expected = numbers(settings[key])
        checked.append(f"header word {word}")
        found = [words[word] for _, words in valid_maps]
        if found != expected:
            problems.append(f"header word {word} " + " ".join(f"0x{w:x}" for w in found) +
                            ", expected " + " ".join(f"0x{w:x}" for w in expected))

    if "tb_expect_peak" in settings:
        band, row, col = numbers(settings["tb_expect_peak"])
        checked.append("peak")
        for number, words in valid_maps:
            peak_row, peak_col = peak(words, band)
            if max(abs(peak_row - row), abs(peak_col - col)) > 1:
                problems.append(f"map {number} band {band} peak at ({peak_row}, {peak_col}), "
                                f"expected ({row}, {col})")

    if "tb_expect_fe_saturation" in settings:
        checked.append("front-end saturation")
        wanted = int(settings["tb_expect_fe_saturation"], 0)
        if bool(fe_saturations) != bool(wanted):
            problems.append(f"fe saturations {fe_saturations}, expected {'some' if wanted else 'none'}")

    if settings.get("tb_compare_image", "").lower() == "shipping":
        checked.append("shipping maps")
        compare = folder / "shipping" / "compare.txt"
        if not compare.exists() or not compare.read_text().startswith("equal"):
            problems.append("maps differ from the shipping model beyond header word 14")

    # Every request that tb_expect_capture names is one the model serves
    if "tb_expect_capture" in settings:
        checked.append("capture requests")
        made = capture_frames(folder / "frames.bin")
        for item in settings["tb_expect_capture"].split():
            number, _, outcome = item.partition(":")
            if outcome not in ("whole", "cut", "none"):
                problems.append(f"tb_expect_capture: malformed {item!r}")
            elif int(number, 0) >= made:
                problems.append(f"tb_expect_capture names request {number}, the model serves {made}")

    check_health(folder, settings, read_events(folder / "events.txt"), valid_maps, checked, problems)

    if "tb_min_maps" in settings and len(valid) < int(settings["tb_min_maps"], 0):
        problems.append(f"{len(valid)} valid maps, tb_min_maps {settings['tb_min_maps']}")
    if not valid and int(settings.get("tb_min_maps", "1"), 0) > 0:
        problems.append("no valid map")
    return checked, problems, fe_saturations, bf_saturations


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: model_check.py CASE_FOLDER...")
    failed = 0
    for name in sys.argv[1:]:
        folder = pathlib.Path(name)
        try:
            checked, problems, fe_saturations, bf_saturations = check_case(folder)
        except (OSError, ValueError, IndexError, KeyError) as error:
            checked, problems, fe_saturations, bf_saturations = [], [f"cannot check: {error}"], 0, 0
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        detail = ", ".join(checked) if checked else "maps only"
        print(f"{verdict} model {folder.name} ({detail}; fe saturations {fe_saturations}, "
              f"bf saturations {bf_saturations})")
        for problem in problems:
            print(f"  {problem}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
