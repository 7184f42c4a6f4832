#!/usr/bin/env python3
# ==============================================================================
# reset_sta_check.py: judges the reset-path slacks of one top
# ==============================================================================

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", metavar="MODE.CORNER=TSV",
                    help="report of scripts/reset_sta.tcl, with the log of its session beside it (.log)")
parser.add_argument("--cut", action="append", default=[], metavar="MODE=START,...",
                    help="starts whose endpoints the mode's constraints may leave untimed")
arguments = parser.parse_args()

cuts = {}
for entry in arguments.cut:
    mode, starts = entry.split("=", 1)
    cuts.setdefault(mode, []).extend(starts.split(","))

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

print(f"{'mode':<6} {'corner':<6} {'starts':>6} {'paths':>6} {'cut':>5}  worst setup / recovery, hold / removal (ps)")
for entry in arguments.reports:
    if "=" not in entry:
        sys.exit(f"reset_sta_check: {entry}: give MODE.CORNER=TSV")
    label, path = entry.split("=", 1)
    mode, corner = label.split(".", 1)
    log = re.sub(r"\.tsv$", ".log", path)

    try:
        lines = open(path).read().splitlines()
        finished = re.search(r"^reset_sta: (\d+) starts done$", open(log).read(), re.M)
    except OSError as error:
        fail(f"{label}: {error}")
        continue
    if not finished:
        fail(f"{label}: the timer's session did not finish ({log})")
        continue

    starts = {}
    worst = {"max": None, "min": None}
    paths = 0
    cut = 0
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "start" and len(fields) == 3:
            starts[fields[1]] = int(fields[2])
        elif fields[0] == "path" and len(fields) == 6 and fields[2] in worst:
            start, side, role, slack, endpoint = fields[1], fields[2], fields[3], float(fields[4]), fields[5]
            paths += 1
            if worst[side] is None or slack < worst[side][0]:
                worst[side] = (slack, role, start, endpoint)
            if slack < 0:
                fail(f"{label}: {role} {slack:+.1f} ps from {start} to {endpoint}")
        elif fields[0] == "untimed" and len(fields) == 4:
            start, side, endpoint = fields[1], fields[2], fields[3]
            if any(fnmatch.fnmatchcase(start, pattern) for pattern in cuts.get(mode, [])):
                cut += 1
            else:
                fail(f"{label}: no {side} path from {start} to {endpoint}")
        else:
            sys.exit(f"reset_sta_check: {path}:{number}: unparsed line: {line}")

    if len(starts) != int(finished.group(1)):
        fail(f"{label}: {len(starts)} starts reported, {finished.group(1)} done")
    for pattern in ["rst_n", "reg_rst_n"] + cuts.get(mode, []):
        if not any(fnmatch.fnmatchcase(start, pattern) for start in starts):
            fail(f"{label}: no start matches {pattern}")

    def text(side):
        return "none" if worst[side] is None else f"{worst[side][0]:+.1f} {worst[side][1]}"

    print(f"{mode:<6} {corner:<6} {len(starts):>6} {paths:>6} {cut:>5}  {text('max')}, {text('min')}")
    for side in ("max", "min"):
        if worst[side] is not None:
            slack, role, start, endpoint = worst[side]
            print(f"       {role:<9} {slack:+9.1f}  {start} -> {endpoint}")

if failures:
    print(f"reset_sta_check: FAIL, {len(failures)} findings")
    sys.exit(1)
print("reset_sta_check: pass, every reset path timed and met, the cut ones aside")
