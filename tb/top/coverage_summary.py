#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py   RTL line coverage from an lcov file
# ============================================================================

import pathlib
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: coverage_summary.py FILE.info PREFIX MINIMUM [FILES.f]")
    info_path, prefix, minimum = sys.argv[1], sys.argv[2], float(sys.argv[3])

    # Lines per source file under the prefix
    files = {}
    current = None
    with open(info_path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                current = path if path.startswith(prefix + "/") or ("/" + prefix + "/") in path else None
                if current:
                    files.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                lines = files[current]
                lines[number] = max(lines.get(number, 0), int(hits))

    if not files:
        sys.exit(f"FAIL coverage: no lines under {prefix}/ in {info_path}")

    total = covered = 0
    print(f"{'File':60s} {'Lines':>7s} {'Hit':>7s} {'Cover':>7s}")
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        print(f"{path:60s} {len(lines):7d} {hit:7d} {100.0 * hit / len(lines):6.1f}%")
    percent = 100.0 * covered / total
    print(f"{'Total':60s} {total:7d} {covered:7d} {percent:6.1f}%")

    # Every design file of the build must appear, so that a new file that no
    # case reaches is counted rather than left out. Line coverage counts only
    # procedural code, so a file of types, instances and continuous
    # assignments has no line to count and is listed as structural.
    missing = []
    if len(sys.argv) == 5:
        listed = [line.strip() for line in pathlib.Path(sys.argv[4]).read_text().splitlines()
                  if line.strip().startswith(prefix + "/") and line.strip().endswith(".sv")]
        for source in listed:
            if not any(path == source or path.endswith("/" + source) for path in files):
                text = pathlib.Path(source).read_text()
                code = re.sub(r"//.*", "", text)
                plain = not re.search(r"\b(always\w*|initial|function|task)\b", code)
                print(f"{source:60s} {'none':>7s}   {'structural' if plain else 'NOT IN THE COVERAGE DATA'}")
                if not plain:
                    missing.append(source)
    if missing:
        sys.exit(f"FAIL coverage: {len(missing)} design files with logic have no coverage data")

    if percent < minimum:
        sys.exit(f"FAIL coverage: {percent:.1f}% of RTL lines, below {minimum:.0f}%")
    print(f"PASS coverage: {percent:.1f}% of RTL lines")


if __name__ == "__main__":
    main()
