#!/usr/bin/env python3
# ==============================================================================
# check_cells.py: utilization and SLVT share of a routed level
# ==============================================================================

import argparse
import glob
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MAX_UTILIZATION_PCT = 48.0
MAX_SLVT_PCT = 35.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(extra_lefs):
    sizes = {}
    for path in glob.glob(f"{PLATFORM}/lef/*.lef") + extra_lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # The core is the extent of the rows.
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(across) * int(step_x), int(y) + max(int(up) - 1, 0) * int(step_y), site))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)
    return units, rows, masters


def main():
    parser = argparse.ArgumentParser(description="Checks utilization and the SLVT share of a routed level.")
    parser.add_argument("def_file")
    parser.add_argument("--partition-lef", action="append", default=[],
                        help="LEF of a partition placed in this level; the bar then applies to each partition, "
                             "and the level's own cells are reported against the area outside them")
    args = parser.parse_args()

    partitions = set()
    for path in args.partition_lef:
        partitions.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    sizes = read_sizes(args.partition_lef)
    units, rows, masters = read_def(args.def_file)
    row_height = min(sizes[name][1] for name in sizes if name.startswith("TAPCELL"))
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[3] for r in rows) / units + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    used = 0.0
    partition_area = 0.0
    cells = 0
    slvt = 0
    for master in masters:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master in partitions:
            partition_area += width * height
            continue
        used += width * height
        if master.startswith(PHYSICAL_ONLY) or "_ASAP7_75t_" not in master:
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1

    failures = 0
    if partitions:
        utilization = 100.0 * used / (core_area - partition_area)
        print(f"note  utilization  {utilization:.1f}% of the {core_area - partition_area:.0f} um2 outside the partitions "
              f"({used:.0f} um2 of cells and taps; the partitions are judged at their own level)")
    else:
        utilization = 100.0 * used / core_area
        ok = utilization <= MAX_UTILIZATION_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  utilization  {utilization:.1f}% of a {core[2] - core[0]:.2f} x "
              f"{core[3] - core[1]:.2f} um core (cells, taps and macros; at most {MAX_UTILIZATION_PCT:.0f}%)")

    share = 100.0 * slvt / cells
    ok = share <= MAX_SLVT_PCT
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  SLVT share   {share:.1f}% ({slvt} of {cells} cells; at most {MAX_SLVT_PCT:.0f}%)")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
