#!/usr/bin/env python3
# ==============================================================================
# check_cells.py: utilization, SLVT share and spare cells of a level
# ==============================================================================

import argparse
import glob
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MAX_UTILIZATION_PCT = 48.0
MAX_SLVT_PCT = 35.0
MAX_SPARE_PCT = 2.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"spare_[a-z0-9]+_[a-z0-9]+(_[0-9]+)?$")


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
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # The core is the extent of the rows.
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(across) * int(step_x), int(y) + max(int(up) - 1, 0) * int(step_y), site))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)
    return {"units": units, "rows": rows, "instances": instances, "design": design, "die": die}


def measure(layout, sizes, partitions):
    """Core, area of cells and taps, area of the partitions, the logic cell and SLVT counts, and the spares."""
    units, rows = layout["units"], layout["rows"]
    row_height = min(sizes[name][1] for name in sizes if name.startswith("TAPCELL"))
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[3] for r in rows) / units + row_height)
    used = 0.0
    partition_area = 0.0
    cells = 0
    slvt = 0
    spares = {"cells": 0, "area": 0.0, "standard_area": 0.0}
    for name, master in layout["instances"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master in partitions:
            partition_area += width * height
            continue
        used += width * height
        if "_ASAP7_75t_" not in master:
            continue
        spares["standard_area"] += width * height
        if master.startswith(PHYSICAL_ONLY):
            continue

        # Spares are counted apart from the logic.
        if SPARE_NAME.match(name):
            spares["cells"] += 1
            spares["area"] += width * height
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return core, used, partition_area, cells, slvt, spares


def judge_utilization(name, core, used):
    utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    ok = utilization <= MAX_UTILIZATION_PCT
    print(f"{'pass' if ok else 'FAIL'}  utilization  {name}{utilization:.1f}% of a {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um core (cells, taps and macros; at most {MAX_UTILIZATION_PCT:.0f}%)")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Checks utilization and the SLVT share of a level.")
    parser.add_argument("def_file")
    parser.add_argument("--partition-lef", action="append", default=[],
                        help="LEF of a partition placed in this level. The level's own cells are then reported "
                             "against the area outside the partitions, for which the specification sets no limit, "
                             "and the limit applies to each partition on the DEF given with --partition-def")
    parser.add_argument("--partition-def", action="append", default=[],
                        help="DEF of a partition placed in this level, one for each --partition-lef")
    parser.add_argument("--spares", action="store_true", help="the level must carry spare cells")
    args = parser.parse_args()

    partitions = {}
    for path in args.partition_lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:.*?)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            partitions[name] = (float(width), float(height))
    sizes = read_sizes(args.partition_lef)
    layout = read_def(args.def_file)
    core, used, partition_area, cells, slvt, spares = measure(layout, sizes, partitions)

    failures = 0
    if partitions:
        # Each partition on its own layout, which must have the outline that
        # the level places
        layouts = {}
        for path in args.partition_def:
            partition = read_def(path)
            layouts[partition["design"]] = partition
        for name, (width, height) in sorted(partitions.items()):
            partition = layouts.get(name)
            if partition is None:
                failures += 1
                print(f"FAIL  utilization  {name} not judged: no DEF given")
                continue
            die = partition["die"]
            if abs(die[2] - die[0] - width) > 5e-4 or abs(die[3] - die[1] - height) > 5e-4:
                failures += 1
                print(f"FAIL  utilization  {name} DEF of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                      f"its LEF {width:.3f} x {height:.3f} um")
                continue
            failures += not judge_utilization(f"{name} ", *measure(partition, sizes, set())[:2])

        # The specification sets no limit for the top's own cells.
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * used / (core_area - partition_area)
        print(f"note  utilization  {layout['design']} {utilization:.1f}% of the {core_area - partition_area:.0f} um2 "
              f"outside the partitions ({used:.0f} um2 of cells and taps; no limit for the top's own cells)")
    else:
        failures += not judge_utilization("", core, used)

    share = 100.0 * slvt / cells
    ok = share <= MAX_SLVT_PCT
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  SLVT share   {share:.1f}% ({slvt} of {cells} cells; at most {MAX_SLVT_PCT:.0f}%)")

    # Share of the level's own standard cells and taps, macros and partitions
    # left out
    if spares["cells"]:
        share = 100.0 * spares["area"] / spares["standard_area"]
        ok = share <= MAX_SPARE_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  spare cells  {spares['cells']} cells, {spares['area']:.1f} um2, "
              f"{share:.2f}% of the level's {spares['standard_area']:.0f} um2 of standard cells "
              f"(at most {MAX_SPARE_PCT:.0f}%)")
    else:
        failures += args.spares
        print(f"{'FAIL' if args.spares else 'note'}  spare cells  none")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
