#!/usr/bin/env python3
# ==============================================================================
# top_m7_tracks.py: M7 tracks kept free for the chip
# ==============================================================================

import argparse
import re
import sys

# The chip's slice-to-slice buses take every third M7 track across the
# outline, starting with the first from the west. No shape of the top may come
# nearer a kept track's wire than the layer's spacing (M7 is 32 nm wide with
# 32 nm spacing). Clock nets whose non-default rule asks for more spacing than
# that beside a kept track are counted apart, since the chip's wire there
# meets the layer's rule but not the clock's own.
LAYER = "M7"
KEPT_EVERY = 3
WIRE_WIDTH = 32
SPACING = 32

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------


def kept_tracks(text):
    start, count, step = map(int, re.search(rf"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;",
                                            text, re.M).groups())
    return [start + index * step for index in range(0, count, KEPT_EVERY)], step


def via_shapes(text, tech_lef):
    """Extent in x of each via's M7 shape, relative to its centre."""
    shapes = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        found = re.search(rf"LAYER {LAYER} ;\s*RECT\s+(\S+)\s+\S+\s+(\S+)", body)
        if found:
            shapes[name] = (round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        if f" {LAYER} " not in body and f"{LAYER} ;" not in body:
            continue
        cuts = re.search(r"CUTSIZE (\d+) (\d+).*?CUTSPACING (\d+) (\d+).*?ENCLOSURE \d+ \d+ (\d+) (\d+).*?ROWCOL (\d+) (\d+)",
                         body, re.S)
        if cuts:
            width, _, spacing, _, enclosure, _, _, columns = map(int, cuts.groups())
            half = (columns * width + (columns - 1) * spacing) // 2 + enclosure
            shapes[name] = (-half, half)
        for rect in re.findall(rf"\+ RECT {LAYER} \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", body):
            shapes[name] = tuple(map(int, rect))
    return shapes


def rules(text):
    """Width and spacing on M7 of each non-default rule."""
    found = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        layer = re.search(rf"\+ LAYER {LAYER} WIDTH (\d+)(?: SPACING (\d+))?", body)
        if layer:
            found[name] = (int(layer.group(1)), int(layer.group(2) or SPACING))
    return found


def shapes_on_layer(text, vias, net_rules):
    """(net, x low, x high, spacing) of every M7 wire and via landing."""
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M).group(1)
        for net in re.split(r"\n\s*- ", body):
            name = net.split(None, 1)[0] if net.strip() else ""
            net = re.sub(r"\+\s+(?:SHAPE\s+\w+|MASK\s+\d+)", "", net)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", net)
            width, spacing = net_rules.get(rule.group(1), (WIRE_WIDTH, SPACING)) if rule else (WIRE_WIDTH, SPACING)
            for segment in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*?)(?=(?:\s+NEW\s|\s*;|\s+\+))", net, re.S):
                layer, rest = segment
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                wire = re.match(r"(\d+)\s", rest)
                half = int(wire.group(1)) // 2 if wire and section == "SPECIALNETS" else width // 2
                xs = []
                for x, _ in points:
                    xs.append(int(x) if x != "*" else xs[-1])
                if layer == LAYER and xs:
                    shapes.append((name, min(xs) - half, max(xs) + half, spacing))
                via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
                if via and via.group(1) in vias and xs:
                    low, high = vias[via.group(1)]
                    shapes.append((name, xs[-1] + low, xs[-1] + high, SPACING))
    return shapes


def near_kept(tracks, step, low, high, spacing):
    """True when a shape from low to high comes within spacing of a kept track's wire."""
    reach = WIRE_WIDTH // 2 + spacing
    first = (low - reach - tracks[0]) // (step * KEPT_EVERY)
    for index in (first, first + 1, first + 2):
        if 0 <= index < len(tracks) and low < tracks[index] + reach and high > tracks[index] - reach:
            return True
    return False

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Checks that the top leaves every third M7 track free.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    tracks, step = kept_tracks(text)
    shapes = shapes_on_layer(text, via_shapes(text, args.tech_lef), rules(text))
    offending = [name for name, low, high, _ in shapes if near_kept(tracks, step, low, high, SPACING)]
    crowded = [name for name, low, high, spacing in shapes
               if spacing > SPACING and near_kept(tracks, step, low, high, spacing)]
    ok = not offending and bool(shapes)
    print(f"{'pass' if ok else 'FAIL'}  {len(tracks)} kept {LAYER} tracks, {len(shapes)} {LAYER} shapes of the top, "
          f"{len(offending)} within the layer's spacing of a kept track ({len(set(offending))} nets)")
    for name in sorted(set(offending))[:10]:
        print(f"      {name}")
    print(f"note  {len(crowded)} shapes of {len(set(crowded))} nets with a non-default rule keep only the layer's "
          f"spacing to a kept track: {', '.join(sorted(set(crowded))[:5])}")
    print(f"{'PASSED' if ok else 'FAILED'}: {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
