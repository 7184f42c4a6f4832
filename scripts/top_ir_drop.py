#!/usr/bin/env python3
# ==============================================================================
# top_ir_drop.py: static IR drop added across the levels
# ==============================================================================

import argparse
import json
import os
import re
import sys

# The specification's limit a rail over the whole hierarchy, in per cent of
# the supply. A partition's cells see the top's drop at the partition's
# supply pins and the partition's own drop behind them. The top's worst drop
# is taken for the first, which is never less than the drop at the pins.
MAX_DROP_PCT = 3.0
RAILS = ("VDD", "VSS")

# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------


def rail_drops(folder):
    """Drop of each rail in per cent from one level's sign-off report."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"{path}: no sign-off report")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "not run"
        sys.exit(f"{path}: the ir check did not judge ({status})")
    drops = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if re.search(rf"\b{rail}\b", item["name"]) or re.search(rf"\b{rail}\b", item.get("text", "")):
                found = re.search(r"([\d.]+)\s*%", item.get("text", ""))
                if found:
                    drops[rail] = max(drops.get(rail, 0.0), float(found.group(1)))
    figure = report.get("figures", {}).get("ir_drop_pct")
    for rail in RAILS:
        if rail not in drops:
            if figure is None:
                sys.exit(f"{path}: no drop of {rail} and no ir_drop_pct")
            drops[rail] = float(figure)
    return drops, report.get("verdict")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of the top and each partition, rail by rail.")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=FOLDER",
                        help="sign-off folder of a partition")
    args = parser.parse_args()

    top, verdict = rail_drops(args.top)
    print(f"note  rcfl_top: " + ", ".join(f"{rail} {top[rail]:.2f}%" for rail in RAILS) + f" (run {verdict})")
    partitions = {}
    for entry in args.partition:
        name, folder = entry.split("=", 1)
        partitions[name], verdict = rail_drops(folder)
        print(f"note  {name}: " + ", ".join(f"{rail} {partitions[name][rail]:.2f}%" for rail in RAILS)
              + f" (run {verdict})")

    failures = 0
    for rail in RAILS:
        name = max(partitions, key=lambda key: partitions[key][rail])
        total = top[rail] + partitions[name][rail]
        ok = total <= MAX_DROP_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {rail}: {total:.2f}% = top {top[rail]:.2f}% + {name} {partitions[name][rail]:.2f}% "
              f"(at most {MAX_DROP_PCT:.0f}%)")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
