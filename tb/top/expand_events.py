#!/usr/bin/env python3
# ============================================================================
# expand_events.py   One model event per word of a block write
# ============================================================================

import sys


def expand(source, target):
    lines = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if len(fields) > 4 and fields[1] == "W":
                address = int(fields[2], 0)
                for offset, value in enumerate(fields[3:]):
                    lines.append(f"{fields[0]} W 0x{address + offset:04x} {value}\n")
            else:
                lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: expand_events.py EVENTS OUTPUT")
    expand(sys.argv[1], sys.argv[2])
