#!/usr/bin/env python3
# ==============================================================================
# eco_wiring.py: routed nets and layers changed between two DEFs
# ==============================================================================
"""Compares the wiring of every regular and special net of two DEF files of
one design and reports the nets whose wiring differs, with the metal and cut
layers of the differing segments. It judges nothing: sign-off's frozen table
holds the layers. A file without its net sections stops it with an error."""

import argparse
import gzip
import re
import sys

VIA_CUT = re.compile(r"^VIA(\d)(\d)")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_sections(path):
    """Returns {net: set of wiring segments} for NETS and SPECIALNETS."""
    nets = {}
    with opener(path) as stream:
        text = stream.read()
    found = 0
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            sys.exit(f"eco_wiring: no {section} section in {path}")
        found += 1
        for entry in match.group(1).split("\n    - ")[0:]:
            entry = entry.strip()
            if entry.startswith("- "):
                entry = entry[2:]
            if not entry:
                continue
            name = entry.split()[0]
            segments = set()
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                part = re.sub(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b.*", "", part, flags=re.S)
                part = " ".join(part.replace(";", " ").split())
                if part:
                    segments.add(part)
            nets[(section, name)] = segments
    return nets


def layers_of(segment, via_layers):
    tokens = segment.split()
    result = set()
    if tokens:
        result.add(tokens[0])
    for token in tokens[1:]:
        if token in via_layers:
            result.update(via_layers[token])
        else:
            match = VIA_CUT.match(token)
            if match:
                result.add("V" + match.group(1))
    return result


def via_definitions(path):
    """Cut layers of the DEF's own vias (VIAS section)."""
    with opener(path) as stream:
        text = stream.read()
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                cuts = set(re.findall(r"\bV\d\b", entry))
                vias[words[1]] = cuts
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()

    via_layers = via_definitions(args.start)
    via_layers.update(via_definitions(args.changed))
    before = read_sections(args.start)
    after = read_sections(args.changed)

    changed_nets = []
    layers = {}
    for key in sorted(set(before) | set(after)):
        old = before.get(key, set())
        new = after.get(key, set())
        if old == new:
            continue
        changed_nets.append(key)
        for segment in old ^ new:
            for layer in layers_of(segment, via_layers):
                layers.setdefault(layer, set()).add(key[1])

    print(f"nets with changed wiring: {len(changed_nets)}")
    for section, name in changed_nets:
        print(f"  {section:11s} {name}")
    print("layers changed (nets):")
    for layer in sorted(layers):
        print(f"  {layer:4s} {len(layers[layer])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
