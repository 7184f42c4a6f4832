#!/usr/bin/env python3
# ==============================================================================
# spare_count.py: spare cells used and left in a routed DEF
# ==============================================================================
"""Counts the spare cells of a routed DEF by type: a spare is used once its
output drives a net, and left while its output is open. Tie cells serve their
group and are counted apart. Prints a table by type and lists the used ones
by group. Stops with an error when the DEF has no spare cells or no NETS."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+?)(?:_(\d+))?$")
OUTPUTS = ("Y", "QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"spare_count: no COMPONENTS or NETS in {args.def_file}")

    spares = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        found = SPARE.match(match.group(1))
        if found:
            spares[match.group(1)] = (found.group(1), found.group(2))
    if not spares:
        sys.exit(f"spare_count: no spare cells in {args.def_file}")

    driving = set()
    for entry in nets.group(1).split(";"):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance in spares and pin in OUTPUTS:
                driving.add(instance)

    totals = Counter()
    used = Counter()
    by_group = defaultdict(list)
    for name, (group, kind) in sorted(spares.items()):
        if kind in ("tielo", "tiehi"):
            continue
        totals[kind] += 1
        if name in driving:
            used[kind] += 1
            by_group[group].append(kind)

    print(f"{'type':8s} {'placed':>6s} {'used':>5s} {'left':>5s}")
    for kind in sorted(totals):
        print(f"{kind:8s} {totals[kind]:6d} {used[kind]:5d} {totals[kind] - used[kind]:5d}")
    print(f"{'all':8s} {sum(totals.values()):6d} {sum(used.values()):5d} {sum(totals.values()) - sum(used.values()):5d}")
    ties = sum(1 for group, kind in spares.values() if kind in ("tielo", "tiehi"))
    print(f"tie cells: {ties}")
    for group in sorted(by_group):
        print(f"used in group {group}: " + " ".join(sorted(by_group[group])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
