#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py: hand-off port slacks against sign-off's
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff", required=True, help="hand-off folder of the revision")
parser.add_argument("--signoff", required=True, help="sign-off's folder of the level and revision")
parser.add_argument("--partition", action="append", default=[], help="partition that the level places")
parser.add_argument("--cells", required=True, help="folder of the kit's cell Liberty")
parser.add_argument("--macro", action="append", default=[], help="Liberty of an SRAM macro")
parser.add_argument("--modes", default="func")
parser.add_argument("--corners", default="SS,FF")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--sta", default="sta")
arguments = parser.parse_args()

views = {"SS": "slow", "FF": "fast", "TT": "typical"}
os.makedirs(arguments.work, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


# Every endpoint's worst path that starts at an input port or ends at an output
# port, as {(port group, direction, check): worst slack in ns}
def port_slacks(rows):
    worst = {}
    for start_is_port, end_is_port, role, slack, endpoint, startpoint in rows:
        if start_is_port:
            key = (group(startpoint), "in", role)
        elif end_is_port:
            key = (group(endpoint), "out", role)
        else:
            continue
        worst[key] = min(worst.get(key, slack), slack)
    return worst


def signoff_rows(path):
    rows = []
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7:
                sys.exit(f"check_handoff_sdc: {path}: unparsed line: {line.strip()}")
            side, role, end_is_port, slack, endpoint, startpoint = words[1:]
            rows.append(("/" not in startpoint, end_is_port == "1", role, float(slack), endpoint, startpoint))
    return rows


def handoff_rows(path):
    rows = []
    with open(path) as slacks:
        for line in slacks:
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                sys.exit(f"check_handoff_sdc: {path}: unparsed line: {line.strip()}")
            side, role, end_is_port, start_is_port, slack, endpoint, startpoint = words
            rows.append((start_is_port == "1", end_is_port == "1", role, float(slack), endpoint, startpoint))
    return rows


# ------------------------------------------------------------------------------
# One session a mode and corner
# ------------------------------------------------------------------------------

folder = os.path.join(arguments.handoff, arguments.level)
table = []
for mode in arguments.modes.split(","):
    for corner in arguments.corners.split(","):
        facts = os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv")
        sdc = os.path.join(folder, f"{arguments.level}.{mode}.{corner}.sdc")
        for needed in (facts, sdc, os.path.join(folder, f"{arguments.level}.v"), os.path.join(folder, f"{arguments.level}.spef")):
            if not os.path.isfile(needed):
                sys.exit(f"check_handoff_sdc: missing {needed}")

        cells = sorted(path for path in glob.glob(os.path.join(arguments.cells, f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))
                       if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_", path))
        cells = [path for path in cells if not re.search(r"_nldm_25", path)]
        if len(cells) != 15:
            sys.exit(f"check_handoff_sdc: found {len(cells)} cell libraries at {corner} in {arguments.cells}, not 15")
        partitions = [os.path.join(arguments.handoff, name, f"{name}_{views[corner]}.lib") for name in arguments.partition]
        libraries = cells + arguments.macro + partitions
        for library in libraries:
            if not os.path.isfile(library):
                sys.exit(f"check_handoff_sdc: missing {library}")

        slacks = os.path.join(arguments.work, f"{arguments.level}.{mode}.{corner}.tsv")
        log = os.path.join(arguments.work, f"{arguments.level}.{mode}.{corner}.log")
        environment = dict(os.environ, HANDOFF_LEVEL=arguments.level, HANDOFF_FOLDER=folder, HANDOFF_SDC=sdc,
                           HANDOFF_LIBERTY=" ".join(libraries), HANDOFF_SLACKS=slacks)
        if os.path.exists(slacks):
            os.remove(slacks)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sta.tcl")
        with open(log, "w") as output:
            result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-exit", script], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=3600)
        text = open(log).read()
        problems = [line for line in text.splitlines()
                    if line.startswith("Error") or "Creating black box" in line or "not found" in line]
        if result.returncode or problems or "handoff_sta: " not in text or not os.path.isfile(slacks):
            print("\n".join(problems[:10] or text.splitlines()[-10:]))
            sys.exit(f"check_handoff_sdc: the session of {mode} at {corner} failed, see {log}")

        ours = port_slacks(handoff_rows(slacks))
        theirs = port_slacks(signoff_rows(facts))
        if not ours or not theirs:
            sys.exit(f"check_handoff_sdc: no port paths in {slacks if not ours else facts}")

        # ----------------------------------------------------------------------
        # Comparison
        # ----------------------------------------------------------------------

        for key in sorted(set(ours) | set(theirs)):
            name, direction, role = key
            handoff = ours.get(key)
            signoff = theirs.get(key)
            if handoff is None or signoff is None:
                fail(f"{arguments.level} {mode} {corner} {name} ({direction}) {role}: "
                     f"{'no hand-off path' if handoff is None else 'no sign-off path'}")
                table.append((mode, corner, name, direction, role, handoff, signoff, None))
                continue
            difference = (handoff - signoff) * 1000
            table.append((mode, corner, name, direction, role, handoff, signoff, difference))
            if abs(difference) > arguments.tolerance_ps:
                fail(f"{arguments.level} {mode} {corner} {name} ({direction}) {role}: hand-off {handoff * 1000:.1f} ps, "
                     f"sign-off {signoff * 1000:.1f} ps, {difference:+.1f} ps apart")

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

with open(os.path.join(arguments.work, f"{arguments.level}.ports.tsv"), "w") as output:
    output.write("mode\tcorner\tgroup\tdirection\tcheck\thandoff_ns\tsignoff_ns\tdifference_ps\n")
    for mode, corner, name, direction, role, handoff, signoff, difference in table:
        output.write("\t".join([mode, corner, name, direction, role,
                                "" if handoff is None else f"{handoff:.6f}", "" if signoff is None else f"{signoff:.6f}",
                                "" if difference is None else f"{difference:+.2f}"]) + "\n")

for mode in arguments.modes.split(","):
    for corner in arguments.corners.split(","):
        rows = [row for row in table if row[0] == mode and row[1] == corner and row[7] is not None]
        for side, roles in (("setup", ("setup", "output setup", "recovery")), ("hold", ("hold", "output hold", "removal"))):
            chosen = [row for row in rows if row[4] in roles]
            if not chosen:
                continue
            ours = min(row[5] for row in chosen)
            theirs = min(row[6] for row in chosen)
            spread = max(abs(row[7]) for row in chosen)
            print(f"{arguments.level} {mode} {corner} {side}: {len(chosen)} port groups, worst hand-off "
                  f"{ours * 1000:.1f} ps, sign-off {theirs * 1000:.1f} ps, largest difference {spread:.1f} ps")

if failures:
    print(f"check_handoff_sdc: FAIL {arguments.level}, {len(failures)} port groups differ by more than "
          f"{arguments.tolerance_ps} ps or are missing")
    sys.exit(1)
print(f"check_handoff_sdc: PASS {arguments.level}, {len(table)} port groups within {arguments.tolerance_ps} ps")
