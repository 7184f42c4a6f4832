#!/usr/bin/env python3
# ==============================================================================
# pin_file.py: pin files written from, and checked against, a DEF
# ==============================================================================

import argparse
import hashlib
import re
import sys

COLUMNS = ["pin", "use", "direction", "side", "layer", "x_low", "y_low", "x_high", "y_high"]

# Shape offsets turned by a DEF orientation, (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, die box and pins of a DEF, each pin with its absolute shapes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise PinError(f"{path}: unparsed pin statement '{' '.join(words[:6])}'")
        pin = read_pin(words[1:], path)
        if pin["name"] in pins:
            raise PinError(f"{path}: pin {pin['name']} stands twice")
        pins[pin["name"]] = pin
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return units, die, pins


def read_pin(words, path):
    pin = {"name": unescape(words[0]), "use": "SIGNAL", "direction": None, "shapes": []}
    ports = []
    index = 1
    while index < len(words):
        word = words[index]
        if word != "+":
            raise PinError(f"{path}: pin {pin['name']}: unparsed '{word}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            value = words[index + 2]
            if key == "DIRECTION":
                pin["direction"] = value
            elif key == "USE":
                pin["use"] = value
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            ports.append({"layers": [], "place": None})
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index + 2]
            start = words.index("(", index)
            if start != index + 3:
                raise PinError(f"{path}: pin {pin['name']}: layer options {words[index + 3:start]} not read")
            box = [int(words[start + k]) for k in (1, 2, 5, 6)]
            ports[-1]["layers"].append((layer, box))
            index = start + 8
        elif key in ("PLACED", "FIXED", "COVER", "FIRM"):
            if not ports:
                ports.append({"layers": [], "place": None})
            x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            if orientation not in ORIENTATIONS:
                raise PinError(f"{path}: pin {pin['name']}: orientation {orientation}")
            ports[-1]["place"] = (x, y, orientation)
            index += 7
        else:
            raise PinError(f"{path}: pin {pin['name']}: '+ {key}' not read")

    for port in ports:
        if port["layers"] and port["place"] is None:
            raise PinError(f"{path}: pin {pin['name']} has shapes but no place")
        for layer, (x1, y1, x2, y2) in port["layers"]:
            px, py, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    pin["shapes"].sort()
    return pin


def side(box, die):
    edges = [name for name, touches in (
        ("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
        ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    return "+".join(edges) if edges else "core"


# ------------------------------------------------------------------------------
# Pin file
# ------------------------------------------------------------------------------


def microns(value, units):
    places = len(str(units)) - 1
    return f"{value / units:.{places}f}"


def pin_rows(pins, units, die):
    rows = []
    for name in sorted(pins, key=natural_key):
        pin = pins[name]
        if not pin["shapes"]:
            raise PinError(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            rows.append([name, pin["use"].lower(), (pin["direction"] or "-").lower(), side(box, die), layer]
                        + [microns(value, units) for value in box])
    return rows


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.ljust(width) if column < 5 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_pin_file(args):
    units, die, pins = read_def(args.def_file)
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    rows = pin_rows(pins, units, die)
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    rule = "# " + "=" * 78
    header = [
        rule,
        f"# {args.level}.pins: pins of {args.level}, fixed at {args.source}",
        rule,
        f"# Generated by scripts/pin_file.py write from the routed database of {args.source}",
        f"# (6_final.def, sha256 {digest[:16]}). Do not edit.",
        f"# Die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, {signals} signal pins,"
        f" {len(pins) - signals} supply pins, {len(rows)} shapes. Rectangles in um.",
        "",
    ]
    body = aligned([["# " + COLUMNS[0]] + COLUMNS[1:]] + rows)
    with open(args.output, "w") as output:
        output.write("\n".join(header + body) + "\n")
    print(f"{args.output}: {len(pins)} pins, {len(rows)} shapes from {args.def_file}")


def read_pin_file(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(COLUMNS):
            raise PinError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        name, use, direction, _, layer = fields[:5]
        try:
            box = tuple(float(value) for value in fields[5:])
        except ValueError:
            raise PinError(f"{path}:{number}: unparsed rectangle")
        pin = pins.setdefault(name, {"name": name, "use": use.upper(), "direction": direction.upper(), "shapes": []})
        if (pin["use"], pin["direction"]) != (use.upper(), direction.upper()):
            raise PinError(f"{path}:{number}: {name} changes use or direction")
        pin["shapes"].append((layer, box))
    if not pins:
        raise PinError(f"{path}: no pins")
    return pins


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------


def shape_text(shape, units):
    layer, box = shape
    return f"{layer} ({' '.join(microns(value, units) for value in box)})"


def compare(expected, units, found):
    """Differences between the pin file and the pins of a layout, one line each."""
    differences = []
    for pin in expected.values():
        pin["shapes"] = sorted((layer, tuple(round(value * units) for value in box)) for layer, box in pin["shapes"])
    for name in sorted(set(expected) - set(found), key=natural_key):
        differences.append(f"{name}: in the pin file, not in the layout")
    for name in sorted(set(found) - set(expected), key=natural_key):
        differences.append(f"{name}: in the layout, not in the pin file")
    for name in sorted(set(expected) & set(found), key=natural_key):
        want, have = expected[name], found[name]
        if (want["use"], want["direction"]) != (have["use"], have["direction"]):
            differences.append(f"{name}: {want['use'].lower()} {want['direction'].lower()} in the pin file, "
                               f"{have['use'].lower()} {(have['direction'] or '-').lower()} in the layout")
        if want["shapes"] != have["shapes"]:
            lost = [shape for shape in want["shapes"] if shape not in have["shapes"]]
            extra = [shape for shape in have["shapes"] if shape not in want["shapes"]]
            text = f"{name}: " + "; ".join(
                [f"file {shape_text(shape, units)}" for shape in lost[:2]]
                + [f"layout {shape_text(shape, units)}" for shape in extra[:2]])
            if len(lost) > 2 or len(extra) > 2:
                text += f" ({len(lost)} and {len(extra)} shapes differ)"
            differences.append(text)
    return differences


def check(args):
    failed = 0
    for pair in args.layouts:
        if "=" not in pair:
            raise PinError(f"'{pair}' is not LABEL=PINFILE,DEF")
        label, paths = pair.split("=", 1)
        pin_path, def_path = paths.split(",", 1)
        try:
            expected = read_pin_file(pin_path)
            units, _, found = read_def(def_path)
            differences = compare(expected, units, found)
        except PinError as error:
            differences = [str(error)]
        if differences:
            failed += 1
            print(f"FAIL {label}: {len(differences)} differences from {pin_path}")
            for line in differences[:args.show]:
                print(f"  {line}")
            if len(differences) > args.show:
                print(f"  ... {len(differences) - args.show} more")
        else:
            shapes = sum(len(pin["shapes"]) for pin in expected.values())
            print(f"pass {label}: {len(expected)} pins, {shapes} shapes as in {pin_path}")
    print(f"{len(args.layouts) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("--level", required=True)
    write.add_argument("--source", required=True)
    write.add_argument("--output", required=True)
    write.add_argument("def_file")

    compare_parser = commands.add_parser("check")
    compare_parser.add_argument("--show", type=int, default=10)
    compare_parser.add_argument("layouts", nargs="+", metavar="LABEL=PINFILE,DEF")

    args = parser.parse_args()
    try:
        if args.command == "write":
            write_pin_file(args)
            return 0
        return check(args)
    except PinError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
