#!/usr/bin/env python3
# ============================================================================
# model_check.py   Model expectations of staged cases
# ============================================================================

import pathlib
import re
import sys

HEADER_WORDS = 16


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

    if "tb_min_maps" in settings and len(valid) < int(settings["tb_min_maps"], 0):
        problems.append(f"{len(valid)} valid maps, tb_min_maps {settings['tb_min_maps']}")
    if not valid:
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
