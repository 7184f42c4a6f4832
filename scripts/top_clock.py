#!/usr/bin/env python3
# ==============================================================================
# top_clock.py: top clock skew, insertion and partition balance
# ==============================================================================

import argparse
import csv
import re
import sys

# Limits in ps. Skew is taken between the top's own register clock pins. A
# partition is balanced when its registers, clocked at its pin arrival plus
# the insertion delay of its timing view, sit within the sign-off window for
# port registers (30 ps on ASAP7) of the mean of the top's registers.
MAX_SKEW_PS = 50.0
MAX_IMBALANCE_PS = 30.0
CLOCK = "clk"

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------


def tree_paths(path, pin="clk"):
    """Insertion delay tables of a view's clock pin: (kind, index, values)."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        if index and variable:
            templates[name] = (variable.group(1), [float(v) for v in index.group(1).split(",")])
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"{path}: no pin {pin}")
    block = text[start:start + 20000]
    tables = {}
    for kind, template, values in re.findall(
            r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"", block):
        variable, index = templates[template]
        if variable not in ("input_net_transition", "related_pin_transition"):
            sys.exit(f"{path}: insertion delay indexed by {variable}")
        tables[kind] = (index, [float(v) for v in values.split(",")])
    if set(tables) != {"min", "max"}:
        sys.exit(f"{path}: pin {pin} has no insertion delay (min and max clock tree path)")
    return tables


def lookup(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Checks the top's clock skew and the balance of each partition "
                                                 "against the top's registers.")
    parser.add_argument("arrivals", help="corner, clock, kind, pin, cell, early, late and slew in ps, one pin a row")
    parser.add_argument("--view", action="append", default=[], metavar="CELL:CORNER=LIB",
                        help="timing view of a partition at a corner")
    args = parser.parse_args()

    views = {}
    for entry in args.view:
        key, path = entry.split("=", 1)
        views[tuple(key.split(":"))] = tree_paths(path)

    rows = {}
    with open(args.arrivals) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["clock"] == CLOCK:
                rows[(row["corner"], row["pin"])] = row
    corners = sorted({corner for corner, _ in rows})
    if not corners:
        print(f"FAIL: no arrivals of {CLOCK}")
        return 1

    failures = 0
    for corner in corners:
        registers = [row for (c, _), row in rows.items() if c == corner and row["kind"] == "register"]
        partitions = [row for (c, _), row in rows.items() if c == corner and row["kind"] == "partition"]
        middle = {row["pin"]: (float(row["early"]) + float(row["late"])) / 2 for row in registers}
        mean = sum(middle.values()) / len(middle)
        earliest = min(middle, key=middle.get)
        latest = max(middle, key=middle.get)
        skew = middle[latest] - middle[earliest]
        insertion = max(float(row["late"]) for row in registers)
        ok = skew <= MAX_SKEW_PS
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  skew      {corner:<5} {skew:6.1f} ps over {len(registers)} registers "
              f"(at most {MAX_SKEW_PS:.0f}; {earliest} to {latest})")
        print(f"note  insertion {corner:<5} {insertion:6.1f} ps latest, {mean:6.1f} ps mean at the top's registers")

        for row in sorted(partitions, key=lambda r: r["pin"]):
            key = (row["cell"], corner)
            if key not in views:
                print(f"FAIL  balance   {corner:<5} {row['pin']}: no timing view of {row['cell']} given")
                failures += 1
                continue
            slew = float(row["slew"])
            early = float(row["early"]) + lookup(views[key]["min"], slew)
            late = float(row["late"]) + lookup(views[key]["max"], slew)
            offset = (early + late) / 2 - mean
            ok = abs(offset) <= MAX_IMBALANCE_PS
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  balance   {corner:<5} {row['pin']:<24} pin {float(row['late']):6.1f}, "
                  f"registers {early:6.1f} to {late:6.1f} ps, {offset:+6.1f} ps from the top's mean "
                  f"(at most {MAX_IMBALANCE_PS:.0f})")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
