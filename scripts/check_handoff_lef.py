#!/usr/bin/env python3
# ==============================================================================
# check_handoff_lef.py: kept M7 tracks and metal in a hand-off LEF
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="hand-off LEF of the level")
parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the level")
parser.add_argument("--library", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--layer", default="M7")
parser.add_argument("--tracks", help="first track, pitch and count in um, as 0.016,0.192,1737")
parser.add_argument("--layer-free", action="store_true",
                    help="the level must hold nothing on the layer, as a partition under the kept tracks")
arguments = parser.parse_args()
if bool(arguments.tracks) == arguments.layer_free:
    sys.exit("check_handoff_lef: give exactly one of --tracks and --layer-free")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# ------------------------------------------------------------------------------
# Hand-off LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    skip_words = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                  "DIRECTION", "USE", "SHAPE", "SYMMETRY", "SITE"}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
            section = "pin"
        elif head == "PORT" and section == "pin":
            layer = None
        elif head == "OBS":
            section = "obs"
            layer = None
        elif head == "LAYER" and section in ("pin", "obs"):
            if len(words) != 3 or words[2] != ";":
                sys.exit(f"check_handoff_lef: {path}:{number}: unparsed line: {line.strip()}")
            layer = words[1]
        elif head == "RECT" and layer is not None:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"check_handoff_lef: {path}:{number}: unparsed line: {line.strip()}")
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                macro["pins"][pin].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif head == "END":
            if len(words) == 1:
                section = None if section == "obs" else section
                layer = None
            elif section == "pin" and words[1] == pin:
                section = None
        elif head in skip_words:
            continue
        else:
            sys.exit(f"check_handoff_lef: {path}:{number}: unparsed line: {line.strip()}")
    if macro["name"] is None or macro["size"] is None:
        sys.exit(f"check_handoff_lef: {path}: no MACRO with a SIZE")
    return macro


macro = read_lef(arguments.lef)

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

if not os.path.isfile(arguments.def_file):
    sys.exit(f"check_handoff_lef: no layout {arguments.def_file}")

# A master without a LEF would be read as an empty box and hide its metal.
masters = set()
for path in arguments.library:
    with open(path) as library:
        masters.update(line.split()[1] for line in library if line.startswith("MACRO "))
placed = set()
with open(arguments.def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            placed.add(words[2])
unknown = sorted(placed - masters)
if unknown:
    sys.exit(f"check_handoff_lef: no LEF given for {len(unknown)} masters of the layout: {' '.join(unknown[:5])}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.library]
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


outline = db.Region(top.begin_shapes_rec(layout.find_layer("OUTLINE"))) if layout.find_layer("OUTLINE") is not None else db.Region()
if outline.is_empty():
    sys.exit(f"check_handoff_lef: {arguments.def_file} has no DIEAREA")
die = outline.bbox()
if (units(macro["size"][0]), units(macro["size"][1])) != (die.width(), die.height()):
    fail(f"LEF size {macro['size'][0]} x {macro['size'][1]} um differs from the layout's "
         f"{die.width() * dbu} x {die.height() * dbu} um")
if macro["name"] != top.name:
    fail(f"LEF macro {macro['name']} is not the layout's design {top.name}")

# Every shape on the layer, whatever it belongs to: wires, special wires,
# vias, pins and the geometry of placed macros
metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.split(".")[0] == arguments.layer and not info.name.endswith(".LABEL"):
        metal += db.Region(top.begin_shapes_rec(index))
metal.merged_semantics = True


def lef_box(box):
    return db.Box(die.left + units(box[0]), die.bottom + units(box[1]),
                  die.left + units(box[2]), die.bottom + units(box[3]))


obstructions = db.Region([lef_box(box) for box in macro["obstructions"].get(arguments.layer, [])])
pin_shapes = db.Region([lef_box(box) for shapes in macro["pins"].values()
                        for layer, box in shapes if layer == arguments.layer])
covered = obstructions + pin_shapes

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

layout_pins = set()
with open(arguments.def_file) as text:
    inside = False
    for line in text:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            layout_pins.add(words[1])
missing = sorted(layout_pins - set(macro["pins"]))
extra = sorted(set(macro["pins"]) - layout_pins)
if missing or extra:
    fail(f"{len(missing)} layout pins missing from the LEF ({' '.join(missing[:5])}), "
         f"{len(extra)} LEF pins not in the layout ({' '.join(extra[:5])})")
if not layout_pins:
    fail("the layout has no pins")

# ------------------------------------------------------------------------------
# Kept tracks
# ------------------------------------------------------------------------------

if arguments.layer_free:
    if not covered.is_empty():
        fail(f"the LEF holds {covered.count()} shapes on {arguments.layer}, where the chip keeps tracks")
    if not metal.is_empty():
        fail(f"the layout holds {metal.count()} shapes on {arguments.layer}, where the chip keeps tracks")
else:
    first, pitch, count = arguments.tracks.split(",")
    first, pitch, count = float(first), float(pitch), int(count)
    width = None
    with open(arguments.library[0]) as technology:
        layer = None
        for line in technology:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer == arguments.layer and words[:1] == ["WIDTH"]:
                width = float(words[1])
                break
    if width is None:
        sys.exit(f"check_handoff_lef: no WIDTH of {arguments.layer} in {arguments.library[0]}")
    half = units(width) // 2
    kept = []
    for k in range(count):
        centre = die.left + units(first + k * pitch)
        if centre + half > die.right:
            fail(f"kept track {k} at x = {first + k * pitch:.3f} um lies outside the die")
            continue
        kept.append((k, db.Box(centre - half, die.bottom, centre + half, die.top)))
    kept_count = len(kept)
    tracks = db.Region([box for k, box in kept])

    blocked = {}
    for polygon in (covered & tracks).each():
        box = polygon.bbox()
        k = round(((box.center().x - die.left) * dbu - first) / pitch)
        blocked.setdefault(k, []).append(box)
    for k in sorted(blocked)[:5]:
        low = min(box.bottom for box in blocked[k]) - die.bottom
        high = max(box.top for box in blocked[k]) - die.bottom
        fail(f"kept track {k} at x = {first + k * pitch:.3f} um is covered between "
             f"y = {low * dbu:.3f} and {high * dbu:.3f} um")
    if blocked:
        fail(f"{len(blocked)} of {kept_count} kept tracks covered by the LEF's obstructions or pins")

    on_tracks = metal & tracks
    if not on_tracks.is_empty():
        fail(f"the layout itself has {on_tracks.count()} shapes on kept tracks")

# ------------------------------------------------------------------------------
# Metal outside the abstract
# ------------------------------------------------------------------------------

outside = metal - covered
if not outside.is_empty():
    for polygon in list(outside.each())[:5]:
        box = polygon.bbox()
        fail(f"{arguments.layer} metal at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
             f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um lies outside the LEF's obstructions and pins")
    fail(f"{outside.count()} pieces of {arguments.layer} metal lie outside the LEF's obstructions and pins")

tracks_text = f"{arguments.layer} to be free" if arguments.layer_free else f"{kept_count} kept tracks"
summary = (f"{macro['name']}: {tracks_text}, {metal.count()} {arguments.layer} shapes, "
           f"{obstructions.count()} obstructions and {pin_shapes.count()} pin shapes on {arguments.layer}, "
           f"{len(layout_pins)} pins")
if failures:
    print(f"check_handoff_lef: FAIL {summary}")
    sys.exit(1)
print(f"check_handoff_lef: PASS {summary}")
