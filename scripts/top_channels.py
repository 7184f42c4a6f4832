#!/usr/bin/env python3
# ==============================================================================
# top_channels.py: widths of the channels between partitions
# ==============================================================================

import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:.*?)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_partitions(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------


def channels(boxes):
    """Gaps between two partitions that face each other with no partition
    between them: (first, second, axis, width)."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a[1], a[3], b[1], b[3]) > 0:
                axis, low, high = "x", min(a[2], b[2]), max(a[0], b[0])
                span = (max(a[1], b[1]), min(a[3], b[3]))
            elif overlap(a[0], a[2], b[0], b[2]) > 0:
                axis, low, high = "y", min(a[3], b[3]), max(a[1], b[1])
                span = (max(a[0], b[0]), min(a[2], b[2]))
            else:
                continue
            between = False
            for other, c in boxes.items():
                if other in (first, second):
                    continue
                if axis == "x":
                    between |= overlap(c[0], c[2], low, high) > 0 and overlap(c[1], c[3], *span) > 0
                else:
                    between |= overlap(c[1], c[3], low, high) > 0 and overlap(c[0], c[2], *span) > 0
            if not between:
                found.append((first, second, axis, high - low))
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks that no channel between partitions is wider than the "
                                                 "specification allows.")
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="abstract of a partition")
    args = parser.parse_args()

    boxes = read_partitions(args.def_file, read_sizes(args.lef))
    if len(boxes) < 2:
        print(f"FAIL: {len(boxes)} partitions found in {args.def_file}")
        return 1
    failures = 0
    for first, second, axis, width in sorted(channels(boxes), key=lambda entry: (entry[2], entry[0])):
        ok = 0 < width <= MAX_CHANNEL_UM
        failures += not ok
        direction = "between east and west edges" if axis == "x" else "between north and south edges"
        print(f"{'pass' if ok else 'FAIL'}  {first} to {second}: {width:6.3f} um {direction} "
              f"(at most {MAX_CHANNEL_UM:.0f})")
    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
