# ==============================================================================
# handoff_lef.py: hand-off LEF of a routed level
# ==============================================================================

# Run as: openroad -python -no_splash -exit scripts/handoff_lef.py ARGS

import argparse
import sys
from collections import defaultdict

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--open-layer", default="M7",
                    help="layer obstructed only where the level has metal")
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

reader = openroad.Tech()
for lef in arguments.lef:
    reader.readLef(lef)
design = openroad.Design(reader)
design.readDef(arguments.def_file)
database = reader.getDB()
block = design.getBlock()
if block is None:
    sys.exit(f"handoff_lef: no design read from {arguments.def_file}")

technology = database.getTech()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
origin_x, origin_y = die.xMin(), die.yMin()
open_layer = technology.findLayer(arguments.open_layer)
if open_layer is None:
    sys.exit(f"handoff_lef: no layer {arguments.open_layer}")
open_level = open_layer.getRoutingLevel()


def microns(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rect_text(box):
    x1, y1, x2, y2 = box
    return f"RECT {microns(x1 - origin_x)} {microns(y1 - origin_y)} {microns(x2 - origin_x)} {microns(y2 - origin_y)} ;"


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

pins = []
open_layer_pins = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    ports = []
    for bpin in bterm.getBPins():
        shapes = defaultdict(list)
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shapes[layer.getName()].append(rect)
            if layer == open_layer:
                open_layer_pins.append(rect)
        ports.append(shapes)
    if not ports:
        sys.exit(f"handoff_lef: pin {bterm.getName()} has no shape")
    pins.append((bterm.getName(), bterm.getIoType(), bterm.getSigType(), ports))

# ------------------------------------------------------------------------------
# Metal on the open layer
# ------------------------------------------------------------------------------

# Each shape is grown by the spacing that the layer asks for at its width. A
# clock net's own double spacing is left out, because it is the block's choice
# and the router kept only the layer's spacing from the kept tracks.
def spacing(rect):
    return open_layer.getSpacing(min(rect[2] - rect[0], rect[3] - rect[1]))


def via_boxes(via, point):
    x, y = point[0], point[1]
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def layer_boxes(item):
    if not item.isVia():
        yield item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())
        return
    via = item.getTechVia() or item.getBlockVia() if isinstance(item, odb.dbSBox) else item.getTechVia() or item.getVia()
    yield from via_boxes(via, item.getViaXY())


def grown(rect, space):
    return (rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space)


metal = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            for layer, rect in layer_boxes(box):
                if layer == open_layer:
                    metal.append(grown(rect, spacing(rect)))
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            for layer, rect in layer_boxes(step.shape):
                if layer == open_layer:
                    metal.append(grown(rect, spacing(rect)))

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == open_layer:
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        metal.append(grown(rect, spacing(rect)))

for instance in block.getInsts():
    master = instance.getMaster()
    transform = instance.getTransform()
    for box in master.getObstructions():
        if box.getTechLayer() == open_layer:
            shape = box.getBox()
            transform.apply(shape)
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            metal.append(grown(rect, spacing(rect)))
    for iterm in instance.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == open_layer:
                    shape = box.getBox()
                    transform.apply(shape)
                    rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    metal.append(grown(rect, spacing(rect)))


# ------------------------------------------------------------------------------
# Obstructions on the open layer
# ------------------------------------------------------------------------------

# The pins' own footprint is left out, so that the chip can reach them.
def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if x1 < a1:
        pieces.append((x1, y1, a1, y2))
    if a2 < x2:
        pieces.append((a2, y1, x2, y2))
    middle_x1, middle_x2 = max(x1, a1), min(x2, a2)
    if y1 < b1:
        pieces.append((middle_x1, y1, middle_x2, b1))
    if b2 < y2:
        pieces.append((middle_x1, b2, middle_x2, y2))
    return pieces


def clip(rect):
    x1, y1, x2, y2 = rect
    x1, y1 = max(x1, die.xMin()), max(y1, die.yMin())
    x2, y2 = min(x2, die.xMax()), min(y2, die.yMax())
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


pins_by_x = sorted(open_layer_pins)
pieces = []
for rect in metal:
    parts = [rect]
    for cut in pins_by_x:
        if cut[0] >= rect[2]:
            break
        if cut[2] <= rect[0]:
            continue
        parts = [piece for part in parts for piece in subtract(part, cut)]
    pieces.extend(part for part in map(clip, parts) if part is not None)

# Shapes of one column with overlapping or touching spans become one rectangle.
columns = defaultdict(list)
for x1, y1, x2, y2 in pieces:
    columns[(x1, x2)].append((y1, y2))
obstructions = []
for (x1, x2), spans in sorted(columns.items()):
    spans.sort()
    low, high = spans[0]
    for y1, y2 in spans[1:]:
        if y1 <= high:
            high = max(high, y2)
        else:
            obstructions.append((x1, low, x2, high))
            low, high = y1, y2
    obstructions.append((x1, low, x2, high))

# ------------------------------------------------------------------------------
# Layers below the open layer, obstructed over the whole outline
# ------------------------------------------------------------------------------

occupied = set()
for master in {instance.getMaster() for instance in block.getInsts()}:
    for box in master.getObstructions():
        occupied.add(box.getTechLayer())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                occupied.add(box.getTechLayer())
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                occupied.add(box.getTechLayer())
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            occupied.add(path.layer)


def below_open_layer(layer):
    if layer.getType() == "CUT":
        return False
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel() < open_level
    return True


full_layers = [layer for layer in technology.getLayers() if layer in occupied and below_open_layer(layer)]
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

name = block.getName()
lines = [
    f"# {name}.lef: hand-off abstract, generated by scripts/handoff_lef.py",
    f"# from {arguments.def_file.split('/')[-1]}. {arguments.open_layer} is obstructed only around the level's own metal.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {units} ;",
    "END UNITS",
    "",
    f"MACRO {name}",
    f"  FOREIGN {name} 0 0 ;",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(die.dx())} BY {microns(die.dy())} ;",
]
for pin_name, direction, use, ports in pins:
    lines.append(f"  PIN {pin_name}")
    lines.append(f"    DIRECTION {direction} ;")
    lines.append(f"    USE {use} ;")
    for shapes in ports:
        lines.append("    PORT")
        for layer_name in sorted(shapes):
            lines.append(f"      LAYER {layer_name} ;")
            lines.extend(f"        {rect_text(rect)}" for rect in sorted(shapes[layer_name]))
        lines.append("    END")
    lines.append(f"  END {pin_name}")
lines.append("  OBS")
for layer in full_layers:
    lines.append(f"    LAYER {layer.getName()} ;")
    lines.append(f"      {rect_text(outline)}")
if obstructions:
    lines.append(f"    LAYER {arguments.open_layer} ;")
    lines.extend(f"      {rect_text(rect)}" for rect in obstructions)
lines.append("  END")
lines.append(f"END {name}")
lines.append("END LIBRARY")

with open(arguments.out, "w") as lef:
    lef.write("\n".join(lines) + "\n")

print(f"handoff_lef: {name}, {len(pins)} pins, {len(metal)} shapes on {arguments.open_layer} "
      f"in {len(obstructions)} obstructions, outline obstructed on "
      f"{' '.join(layer.getName() for layer in full_layers)}")
