#!/usr/bin/env python3
# ==============================================================================
# check_clock.py: clock skew and insertion delay of a routed partition
# ==============================================================================

import argparse
import csv
import sys

# Limits in ps: skew between any two register clock pins, and the latest
# arrival at any register or macro at the slow corner. The top's tree matches
# that insertion delay outside the partition, where 5% OCV on each side makes
# a tenth of it pessimism on every path across the boundary, so 300 ps keeps
# that pessimism near 30 ps.
MAX_SKEW_PS = 50.0
MAX_INSERTION_PS = 300.0
SLOW_CORNER = "slow"


def main():
    parser = argparse.ArgumentParser(description="Checks clock skew and insertion delay from the flow's arrival table.")
    parser.add_argument("arrivals", help="corner, kind, pin, early and late arrival in ps, one pin a row")
    args = parser.parse_args()

    by_corner = {}
    with open(args.arrivals) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            by_corner.setdefault(row["corner"], []).append(row)
    if SLOW_CORNER not in by_corner:
        print(f"FAIL: no arrivals at the {SLOW_CORNER} corner")
        return 1

    failures = 0
    for corner, rows in sorted(by_corner.items()):
        registers = [row for row in rows if row["kind"] == "register"]
        macros = [row for row in rows if row["kind"] == "macro"]
        middle = {row["pin"]: (float(row["early"]) + float(row["late"])) / 2 for row in registers}
        earliest = min(middle, key=middle.get)
        latest = max(middle, key=middle.get)
        skew = middle[latest] - middle[earliest]
        mean = sum(middle.values()) / len(middle)
        ok = skew <= MAX_SKEW_PS
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  skew {corner:<5} {skew:6.1f} ps over {len(registers)} registers, "
              f"mean {mean:.1f} ps (at most {MAX_SKEW_PS:.0f}; {earliest} to {latest})")
        for row in macros:
            offset = (float(row["early"]) + float(row["late"])) / 2 - mean
            print(f"note  macro {corner:<5} {row['pin']} {offset:+.1f} ps from the register mean")

        if corner == SLOW_CORNER:
            insertion = max(float(row["late"]) for row in rows)
            ok = insertion <= MAX_INSERTION_PS
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  insertion    {insertion:6.1f} ps, latest arrival at the {corner} corner "
                  f"(at most {MAX_INSERTION_PS:.0f})")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
