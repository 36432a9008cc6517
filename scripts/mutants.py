#!/usr/bin/env python3
# ============================================================================
# mutants.py   Draw, plant and judge planted faults
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/cases/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# ============================================================================
# Fault operators
# ============================================================================

RTL_OPERATORS = [
    ("relational", r"(?<![<>=!])(<=|>=|==|!=|<|>)(?![<>=])",
     {"<=": "<", ">=": ">", "==": "!=", "!=": "==", "<": "<=", ">": ">="}),
    ("arithmetic", r"(?<=[\w\)\]] )([+-])(?= [\w\(])", {"+": "-", "-": "+"}),
    ("constant",   r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("logical",    r"(&&|\|\|)", {"&&": "||", "||": "&&"}),
]

LPF_OPERATORS = [
    ("io_standard", r"IO_TYPE=(LVCMOS18|LVCMOS33)", {"LVCMOS18": "LVCMOS33", "LVCMOS33": "LVCMOS18"}),
    ("frequency",   r"FREQUENCY PORT \"CLK25\" (\d+(?:\.\d+)?) MHZ", None),
]


def code_part(line):
    return line.split("//", 1)[0]


def rtl_candidates(path):
    lines = path.read_text().splitlines()
    picks = []
    for number, line in enumerate(lines, 1):
        code = code_part(line).strip()
        if not code or code.startswith(("module", "input", "output", "inout", "localparam",
                                         "parameter", "import", "typedef", "`", "logic", "wire")):
            continue
        if "<=" in code and not re.search(r"\b(if|assign|\?)\b|==|!=|<(?!=)|>", code.split("<=", 1)[1]):
            plain_assignment = True
        else:
            plain_assignment = False
        for name, pattern, swap in RTL_OPERATORS:
            target = code.split("<=", 1)[1] if plain_assignment and name == "relational" else code
            if re.search(pattern, target):
                picks.append((number, name))
    return lines, picks


def inside_brackets(text, position):
    return text[:position].count("[") > text[:position].count("]")


def mutate_text(text, operator, rng, operators):
    for name, pattern, swap in operators:
        if name != operator:
            continue
        matches = list(re.finditer(pattern, text))
        if not matches:
            return None
        if name == "constant":
            # Widths, bit selects and array bounds are declarations of
            # shape, not values, so they are not mutated
            matches = [m for m in matches
                       if not inside_brackets(text, m.start(1)) and not text[m.end(1):].startswith("'")]
            if not matches:
                return None
        match = rng.choice(matches)
        old = match.group(1)
        if swap is None:
            new = str(int(float(old)) + 1) if name == "constant" else str(float(old) * 0.8)
        else:
            new = swap[old]
        start, end = match.span(1)
        return text[:start] + new + text[end:]
    return None


# ============================================================================
# Draw
# ============================================================================

def draw(args):
    rng = random.Random(args.seed)
    rows = []
    if TABLE.exists():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)

    rtl_files = sorted(p for p in (ROOT / "rtl").rglob("*.sv")
                       if "common/acam_pkg.sv" not in str(p) and "generated" not in str(p))
    used = set()
    for _ in range(args.rtl):
        while True:
            path = rng.choice([p for p in rtl_files if p not in used])
            lines, picks = rtl_candidates(path)
            if not picks:
                continue
            number, operator = rng.choice(picks)
            original = lines[number - 1]
            code = code_part(original)
            mutated_code = None
            if "<=" in code and operator == "relational":
                head, tail = code.split("<=", 1)
                new_tail = mutate_text(tail, operator, rng, RTL_OPERATORS)
                mutated_code = None if new_tail is None else head + "<=" + new_tail
            else:
                mutated_code = mutate_text(code, operator, rng, RTL_OPERATORS)
            if mutated_code is None or mutated_code == code:
                continue
            mutated = mutated_code + original[len(code):]
            used.add(path)
            break
        rows.append({"id": str(next_id), "file": str(path.relative_to(ROOT)), "line": str(number),
                     "operator": operator, "original": original, "mutated": mutated, "check": "tb-short"})
        next_id += 1

    for _ in range(args.constraints):
        path = ROOT / "constraints/acam.lpf"
        lines = path.read_text().splitlines()
        while True:
            operator, pattern, _swap = rng.choice(LPF_OPERATORS)
            picks = [n for n, l in enumerate(lines, 1) if re.search(pattern, l)]
            if not picks:
                continue
            number = rng.choice(picks)
            mutated = mutate_text(lines[number - 1], operator, rng, LPF_OPERATORS)
            if mutated:
                break
        rows.append({"id": str(next_id), "file": str(path.relative_to(ROOT)), "line": str(number),
                     "operator": operator, "original": lines[number - 1], "mutated": mutated,
                     "check": "check"})
        next_id += 1

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{TABLE.relative_to(ROOT)}: {len(rows)} rows")


# ============================================================================
# Plant and judge
# ============================================================================

def locate(lines, row):
    hint = int(row["line"]) - 1
    hits = [i for i, l in enumerate(lines) if l == row["original"]]
    if not hits:
        return None
    return min(hits, key=lambda i: abs(i - hint))


def judge(args):
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("no planted faults in the table")

    build = pathlib.Path(args.build).resolve()
    with concurrent.futures.ThreadPoolExecutor(len(rows)) as pool:
        verdicts = list(pool.map(lambda row: plant(row, build, args), rows))
    for line in verdicts:
        print(line)
    sys.exit(0 if all(" caught " in v for v in verdicts) else 1)


def plant(row, build, args):
    copy = build / f"mutant{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git"))

    target = copy / row["file"]
    lines = target.read_text().splitlines()
    index = locate(lines, row)
    if index is None:
        return f"fault {row['id']}: line not found in {row['file']}, the row must follow it"
    lines[index] = row["mutated"]
    target.write_text("\n".join(lines) + "\n")

    log = copy / "judge.log"
    try:
        with log.open("w") as handle:
            result = subprocess.run(["make", "-C", str(copy), *row["check"].split(), f"BUILD={copy / 'build'}",
                                     f"JOBS={args.jobs}"], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"fault {row['id']}: make {row['check']} timed out, undecided"
    verdict = "caught" if result.returncode != 0 else "ESCAPED"
    return (f"fault {row['id']} ({row['operator']} in {row['file']}:{index + 1}): "
            f"{verdict} by make {row['check']}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=2)
    drawing.add_argument("--constraints", type=int, default=1)
    judging = sub.add_parser("judge")
    judging.add_argument("--build", default="build/mutants")
    judging.add_argument("--jobs", type=int, default=4)
    judging.add_argument("--timeout", type=int, default=1500)
    judging.add_argument("only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else judge(args)


if __name__ == "__main__":
    main()
