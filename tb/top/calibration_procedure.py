#!/usr/bin/env python3
# ============================================================================
# calibration_procedure.py   Host steps of the calibration procedure
# ============================================================================

import argparse
import cmath
import math
import pathlib
import re
import struct
import sys

LINE_BYTES = 640
RECORD_BYTES = 128
MAP_TAG = 0x4D415030
CAPTURE_TAG = 0x43415030
WEIGHT_WORDS = 256


def fail(text):
    sys.exit(f"calibration_procedure: {text}")


# ============================================================================
# Capture records from video frames
# ============================================================================

def frame_records(data):
    records = {}
    offset = 0
    while offset < len(data):
        if offset + LINE_BYTES > len(data):
            fail("truncated header line")
        header = struct.unpack_from("<16I", data, offset)
        if header[0] == MAP_TAG:
            words = 2 * (header[3] & 0x7F) * ((header[3] >> 8) & 0x3F)
            lines = (words + LINE_BYTES // 4 - 1) // (LINE_BYTES // 4)
        elif header[0] == CAPTURE_TAG:
            lines = header[2]
        else:
            fail(f"unknown frame tag 0x{header[0]:08x} at byte {offset}")
        end = offset + LINE_BYTES * (1 + lines)
        if end > len(data):
            fail("truncated frame")
        if header[0] == CAPTURE_TAG:
            first = header[7]
            for record in range(5 * lines):
                words = struct.unpack_from("<64H", data, offset + LINE_BYTES + RECORD_BYTES * record)
                index = first + record
                if records.setdefault(index, words) != words:
                    fail(f"input sample {index} differs between two frames")
        offset = end
    return records


def captures(args):
    records = frame_records(pathlib.Path(args.frames).read_bytes())
    if not records:
        fail("no capture frame")
    indices = sorted(records)
    if indices[-1] - indices[0] + 1 != len(indices):
        fail("capture records are not consecutive")
    if len(indices) < args.minimum:
        fail(f"{len(indices)} records, the procedure needs {args.minimum}")
    peak = max(abs(value - 65536 if value >= 32768 else value) for words in records.values() for value in words)
    if args.limit and peak >= args.limit:
        fail(f"capture word magnitude {peak} reaches the level limit {args.limit}")
    with open(args.output, "w") as handle:
        for index in indices:
            handle.write(f"{index} " + " ".join(f"{value:04x}" for value in records[index]) + "\n")
    print(f"{len(indices)} records from input sample {indices[0]}, largest word magnitude {peak}")


# ============================================================================
# Load events
# ============================================================================

def read_weights(path):
    table = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"cal_weight\[(\d+)\]\s*=\s*(-?\d+)", line)
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        table[int(match.group(1))] = int(match.group(2))
    if sorted(table) != list(range(WEIGHT_WORDS)):
        fail(f"{path}: needs every one of the {WEIGHT_WORDS} weight words")
    return [table[index] for index in range(WEIGHT_WORDS)]


def events(args):
    weights = read_weights(args.weights)
    lines = []
    for line in pathlib.Path(args.template).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        lines.append((int(fields[0]) if fields else -1, line))
    burst = " ".join(str(value) for value in weights)
    lines.append((args.period, f"{args.period:<9} W     0x0200   {burst}"))
    comments = [text for period, text in lines if period < 0]
    timed = sorted((item for item in lines if item[0] >= 0), key=lambda item: item[0])
    pathlib.Path(args.output).write_text("\n".join(comments + [text for _, text in timed]) + "\n")


# ============================================================================
# Weight comparison
# ============================================================================

def compare(args):
    first = read_weights(args.first)
    second = read_weights(args.second)
    if args.exact:
        differ = [index for index in range(WEIGHT_WORDS) if first[index] != second[index]]
        if differ:
            fail(f"{len(differ)} weight words differ, first at index {differ[0]}")
        print(f"weights equal, {WEIGHT_WORDS} words")
        return
    worst_gain = worst_phase = 0.0
    where = (0, 0)
    for mic in range(64):
        for band in range(2):
            index = 4 * mic + 2 * band
            a = complex(first[index], first[index + 1])
            b = complex(second[index], second[index + 1])
            if abs(a) == 0 or abs(b) == 0:
                fail(f"microphone {mic} band {band} has a zero weight")
            gain = abs(20 * math.log10(abs(a) / abs(b)))
            phase = abs(math.degrees(cmath.phase(a / b)))
            if gain + phase / 10 > worst_gain + worst_phase / 10:
                where = (mic, band)
            worst_gain = max(worst_gain, gain)
            worst_phase = max(worst_phase, phase)
    print(f"largest difference {worst_gain:.4f} dB and {worst_phase:.3f} deg "
          f"(near microphone {where[0]} band {where[1]}), allowed {args.gain_db} dB and {args.phase_deg} deg")
    if worst_gain > args.gain_db or worst_phase > args.phase_deg:
        fail("weights outside the allowed difference")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    extract = sub.add_parser("captures")
    extract.add_argument("frames")
    extract.add_argument("output")
    extract.add_argument("--minimum", type=int, default=65536)
    extract.add_argument("--limit", type=int, default=8192)
    load = sub.add_parser("events")
    load.add_argument("weights")
    load.add_argument("template")
    load.add_argument("output")
    load.add_argument("--period", type=int, required=True)
    check = sub.add_parser("compare")
    check.add_argument("first")
    check.add_argument("second")
    check.add_argument("--exact", action="store_true")
    check.add_argument("--gain-db", type=float, default=0.05)
    check.add_argument("--phase-deg", type=float, default=0.3)
    args = parser.parse_args()
    {"captures": captures, "events": events, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
