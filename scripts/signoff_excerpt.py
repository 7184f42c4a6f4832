#!/usr/bin/env python3
# ==============================================================================
# signoff_excerpt.py: short text excerpt of a sign-off report
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes the verdict, checks and main figures of a report.json.")
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    print(args.title)
    print(f"(written by scripts/signoff_excerpt.py from {args.report})")
    print()
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", [])[:3]:
            print(f"        note: {note}")
    figures = report.get("figures", {})
    keys = ["setup_slack_ns", "hold_slack_ns", "utilisation_pct", "placed_cells", "clock_skew_ns",
            "ir_drop_pct", "power_mw", "die_area_um2", "router_violations"]
    print("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in keys if key in figures))
    print(f"SIGNOFF {report['verdict']} {report['name']}")


if __name__ == "__main__":
    sys.exit(main())
