#!/usr/bin/env python3
# ==============================================================================
# eco_clock.py: clock of a changed top against its start
# ==============================================================================
"""Reports what a spare flop's clock pin did to the core clock: the arrival
spread over the registers of clk, and the arrival and slew at the sinks of the
leaf net that took the flop, before and after, at each corner. Reads the clock
tables that the final report writes and the two layout netlists. Stops with an
error when a table or netlist lacks what it needs."""

import argparse
import csv
import re
import sys


def read_table(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["clock"] != "clk" or row["kind"] != "register":
                continue
            rows[(row["corner"], row["pin"])] = (float(row["early"]), float(row["late"]), float(row["slew"]))
    if not rows:
        sys.exit(f"eco_clock: no register of clk in {path}")
    return rows


def leaf_sinks(netlist, leaf):
    """Instances whose CLK pin is on the leaf net."""
    text = open(netlist).read()
    sinks = set()
    for match in re.finditer(r"^\s*\S+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        if re.search(r"\.CLK\(%s\)" % re.escape(leaf), match.group(2)):
            sinks.add(match.group(1).lstrip("\\"))
    if not sinks:
        sys.exit(f"eco_clock: no sink of {leaf} in {netlist}")
    return sinks


def spread(rows, corner):
    lates = [late for (row_corner, pin), (early, late, slew) in rows.items() if row_corner == corner]
    return max(lates) - min(lates), len(lates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="clock table of the start")
    parser.add_argument("--changed", required=True, help="clock table of the changed layout")
    parser.add_argument("--netlist", required=True, help="layout netlist of the changed top")
    parser.add_argument("--leaf", required=True, help="leaf net that took the spare flop")
    args = parser.parse_args()

    before = read_table(args.start)
    after = read_table(args.changed)
    sinks = leaf_sinks(args.netlist, args.leaf)
    corners = sorted({corner for corner, pin in after})

    print(f"leaf {args.leaf}: {len(sinks)} sinks after the change")
    print("corner  registers  spread_before  spread_after  leaf_late_before  leaf_late_after  leaf_slew_before  leaf_slew_after")
    for corner in corners:
        spread_before, count_before = spread(before, corner)
        spread_after, count_after = spread(after, corner)
        on_leaf_before = [value for (row_corner, pin), value in before.items()
                          if row_corner == corner and pin.split("/")[0] in sinks]
        on_leaf_after = [value for (row_corner, pin), value in after.items()
                         if row_corner == corner and pin.split("/")[0] in sinks]
        if not on_leaf_before or not on_leaf_after:
            sys.exit(f"eco_clock: no sink of {args.leaf} in a table at {corner}")
        print(f"{corner:6s}  {count_before}->{count_after}  {spread_before:13.1f}  {spread_after:12.1f}  "
              f"{max(v[1] for v in on_leaf_before):16.1f}  {max(v[1] for v in on_leaf_after):15.1f}  "
              f"{max(v[2] for v in on_leaf_before):16.1f}  {max(v[2] for v in on_leaf_after):15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
