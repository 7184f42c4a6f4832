#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed level against its floorplan targets
# ==============================================================================

import argparse
import glob
import re
import sys

import top_m7_tracks

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MACRO_HALO_UM = 2.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------

# Pin edges by interface: (edge, layer, name patterns). Every signal pin must
# match exactly one row.
PIN_RULES = {
    "rcfl_cbank": [
        ("north", "M5", [r"req_\w+", r"credit"]),
        ("south", "M5", [r"free_\w+", r"clk", r"rst", r"par_invert", r"err_\w+", r"init_done"]),
        ("west", "M4", [r"scan_en", r"scan_in"]),
        ("east", "M4", [r"scan_out"]),
    ],
    "rcfl_flist": [
        ("north", "M5", [r"free_\w+", r"issue", r"cmp", r"clk"]),
        ("south", "M5", [r"alloc_\w+", r"rel_\w+", r"rst", r"par_invert", r"fence_full",
                         r"err_parity", r"init_done"]),
        ("west", "M4", [r"scan_en", r"scan_in"]),
        ("east", "M4", [r"scan_out"]),
    ],
    "rcfl_top": [
        ("north", "M5", [r"deq_\w+", r"cmp_valid"]),
        ("south", "M5", [r"set_\w+", r"alloc_\w+"]),
        ("west", "M4", [r"clk", r"rst_n", r"reg_\w+", r"scan_\w+"]),
    ],
}

MACROS = {
    "rcfl_cbank": ("fakeregfile_128x64", 4),
    "rcfl_flist": ("fakeram_256x128", 8),
}

TOP_LAYER = {"rcfl_cbank": "M6", "rcfl_flist": "M6", "rcfl_top": "M7"}
SUPPLY_LAYER = {"rcfl_cbank": "M6", "rcfl_flist": "M6", "rcfl_top": "M7"}
UTILIZATION_RANGE = (38.0, 48.0)

# Top level: partitions, outlines frozen with the RTL, strips and channels
# (um), pins by edge, and scan chains
TOP_PARTITIONS = {"rcfl_cbank": 4, "rcfl_flist": 1}
TOP_OUTLINES = {"rcfl_top": (333.396, 279.990), "rcfl_cbank": (74.196, 126.900), "rcfl_flist": (320.166, 112.590)}
TOP_PLAN = {
    "TOP_NORTH_STRIP": 20.0,
    "TOP_MIDDLE_CHANNEL": 8.0,
    "TOP_SOUTH_STRIP": 8.0,
    "TOP_WEST_STRIP": 8.0,
    "TOP_BANK_CHANNEL": 8.0,
}
MAX_CHANNEL_UM = 12.0
TOP_PIN_COUNTS = {"north": 160, "south": 176, "west": 115}
TOP_CHAINS = 16
PARTITION_LAYER = "M6"

# Partitions stand on a 0.432 x 2.16 um grid, where sites and rows meet the
# pin tracks, so a strip can be up to one step deeper than planned.
PARTITION_GRID = (0.432, 2.16)

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_sizes():
    sizes = {}
    files = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{PLATFORM}/lef/{name}.lef" for name, _ in MACROS.values()]
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_config(path):
    config = {}
    folder = path.rsplit("/", 1)[0] if "/" in path else "."
    for line in open(path):
        include = re.match(r"\s*include\s+.*?(\w+\.mk)\s*$", line)
        if include:
            config.update(read_config(f"{folder}/{include.group(1)}"))
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            config[match.group(1)] = match.group(2).strip()
    return config


def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    body = sections(text)

    components = []
    for words in statements(body.get("COMPONENTS", "")):
        name, master = words[0], words[1]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[i + 2]) / units, int(words[i + 3]) / units, words[i + 5], word)
        components.append((name, master, place))
    design["components"] = components

    # Shapes of a pin are drawn about the place of their port.
    pins = []
    for words in statements(body.get("PINS", "")):
        pin = {"name": words[0], "layer": None, "place": None, "use": "SIGNAL", "shapes": []}
        pending = []
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
                start = words.index("(", i)
                pending.append((words[i + 1], [int(words[start + k]) / units for k in (1, 2, 5, 6)]))
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                x, y = int(words[i + 2]) / units, int(words[i + 3]) / units
                pin["place"] = (x, y)
                for layer, rect in pending:
                    shape = (layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                    pin["shapes"].append(shape if words[i + 5] == "N" else (layer, None))
                pending = []
        pins.append(pin)
    design["pins"] = pins

    rows = []
    for x, y, across, up, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(across) * int(step_x)) / units,
                     (int(y) + max(int(up) - 1, 0) * int(step_y)) / units))
        design["site_width"] = int(step_x) / units
    design["rows"] = rows

    design["tracks"] = {}
    tracks = r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)"
    for axis, start, count, step, layer in re.findall(tracks, text, re.M):
        design["tracks"].setdefault((layer, axis), (int(start), int(count), int(step)))

    blockages = []
    for words in statements(body.get("BLOCKAGES", "")):
        start = words.index("(")
        rect = [int(words[start + k]) / units for k in (1, 2, 5, 6)]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        blockages.append({"kind": words[0], "layer": layer, "rect": rect})
    design["blockages"] = blockages
    design["units"] = units

    wiring = r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d|Pad)\b"
    design["net_layers"] = set(re.findall(wiring, body.get("NETS", "")))
    design["special_layers"] = set(re.findall(wiring, body.get("SPECIALNETS", "")))
    via = r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)([A-Za-z]\w*)"
    design["vias_used"] = set(re.findall(via, body.get("NETS", ""))) | set(re.findall(via, body.get("SPECIALNETS", "")))
    design["via_layers"] = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", body.get("VIAS", ""), re.S | re.M):
        design["via_layers"][name] = set(re.findall(r"\b(M\d|V\d|Pad)\b", rest))

    connections = {}
    for words in statements(body.get("NETS", "")):
        net = words[0]
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:])):
            connections.setdefault(net, []).append((match.group(1), match.group(2)))
    design["nets"] = connections
    return design

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:<16} {text}")
        if not ok:
            self.failures += 1

    def note(self, name, text):
        print(f"note  {name:<16} {text}")


def box(component, sizes):
    name, master, place = component
    width, height = sizes[master]
    x, y, orient, _ = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(report, design, config, sizes):
    core = [float(v) for v in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"]:
        master = component[1]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    report.item(low <= utilization <= high, "utilization",
                f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                f"(cells, taps and macros; {low:.0f} to {high:.0f}%)")
    return core


def check_macros(report, design, level, core, sizes):
    master, count = MACROS[level]
    macros = [c for c in design["components"] if c[1] == master]
    report.item(len(macros) == count, "macro count", f"{len(macros)} {master}, {count} planned")
    unplaced = [c[0] for c in macros if c[2] is None or c[2][3] not in ("FIXED", "FIRM")]
    report.item(not unplaced, "macro fixed", f"{len(macros) - len(unplaced)} of {len(macros)} fixed")
    if unplaced:
        return []

    boxes = [(c, box(c, sizes)) for c in macros]
    outside = [c[0] for c, b in boxes
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.item(not outside, "macro in core", f"{len(boxes) - len(outside)} of {len(boxes)} inside the core")
    clashes = [(a[0][0], b[0][0]) for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlaps(a[1], b[1])]
    report.item(not clashes, "macro overlap", f"{len(clashes)} overlapping pairs")

    # Pins face the logic: the macros' pins are on their west edge in R0 (N).
    middle = (design["die"][0] + design["die"][2]) / 2
    wrong = []
    if level == "rcfl_cbank":
        for component, b in boxes:
            expected = "FN" if (b[0] + b[2]) / 2 < middle else "N"
            if component[2][2] != expected:
                wrong.append(f"{component[0]} {component[2][2]} (wants {expected})")
        rule = "west column MY, east column R0"
    else:
        ordered = sorted(boxes, key=lambda item: item[1][0])
        for index, (component, b) in enumerate(ordered):
            expected = "FN" if index % 2 == 0 else "N"
            if component[2][2] != expected:
                wrong.append(f"{component[0]} {component[2][2]} (wants {expected})")
        for index in range(1, len(ordered) - 1, 2):
            east_back = ordered[index][1][2]
            west_back = ordered[index + 1][1][0]
            if abs(east_back - west_back) > 0.1:
                wrong.append(f"lanes {index // 2} and {index // 2 + 1} apart by {west_back - east_back:.3f} um")
        rule = "each lane MY | logic | R0, lanes meeting at the macros' backs"
    report.item(not wrong, "macro orient", rule + ("" if not wrong else ": " + "; ".join(wrong[:4])))
    return [b for _, b in boxes]


def check_keepouts(report, design, macro_boxes, sizes):
    intruders = []
    for component in design["components"]:
        if component[2] is None or sizes[component[1]][1] > 1.0:
            continue
        b = box(component, sizes)
        for m in macro_boxes:
            halo = (m[0] - MACRO_HALO_UM, m[1] - MACRO_HALO_UM, m[2] + MACRO_HALO_UM, m[3] + MACRO_HALO_UM)
            if overlaps(b, halo):
                intruders.append(component[0])
                break
    report.item(not intruders, "keep-outs",
                f"{len(intruders)} cells within {MACRO_HALO_UM} um of a macro"
                + (f" ({', '.join(intruders[:3])})" if intruders else ""))


def pin_edge(place, die):
    x, y = place
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(report, design, level):
    rules = PIN_RULES[level]
    die = design["die"]
    misplaced = []
    signals = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        base = pin["name"].split("[")[0]
        matches = [(edge, layer) for edge, layer, patterns in rules
                   if any(re.fullmatch(pattern, base) for pattern in patterns)]
        if len(matches) != 1:
            misplaced.append(f"{pin['name']} has {len(matches)} rules")
            continue
        if pin["place"] is None:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        edge, layer = matches[0]
        actual = pin_edge(pin["place"], die)
        if actual != edge or pin["layer"] != layer:
            misplaced.append(f"{pin['name']} on {actual} {pin['layer']} (wants {edge} {layer})")
    report.item(not misplaced, "pin sides",
                f"{len(signals) - len(misplaced)} of {len(signals)} signal pins on their edge and layer"
                + (": " + "; ".join(misplaced[:4]) if misplaced else ""))

    supply_layer = SUPPLY_LAYER[level]
    supplies = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    wrong = [p["name"] for p in supplies
             if p["layer"] != supply_layer or any(shape[0] != supply_layer for shape in p["shapes"])]
    report.item(bool(supplies) and not wrong, "supply pins",
                f"{len(supplies)} supply pins on {supply_layer}" + (f", {len(wrong)} elsewhere" if wrong else ""))


def read_tech_vias():
    layers = {}
    text = open(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef").read()
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
        layers[name] = set(re.findall(r"LAYER\s+(M\d|V\d|Pad)\s*;", body))
    return layers


def metal_rank(layer):
    """Rank of a metal, or of the metal above a cut layer (V6 joins M6 to M7)."""
    if layer.startswith("V"):
        return LAYER_ORDER.index(f"M{int(layer[1:]) + 1}")
    return LAYER_ORDER.index(layer)


def check_layers(report, design, config, level):
    top = TOP_LAYER[level]
    report.item(config.get("MAX_ROUTING_LAYER") == top, "routing layer",
                f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, {top} planned")
    limit = LAYER_ORDER.index(top)
    high = sorted(layer for layer in design["net_layers"] | design["special_layers"]
                  if LAYER_ORDER.index(layer) > limit)
    report.item(not high, "wires", f"no signal or supply wire above {top}" if not high else f"wires on {high}")

    vias = read_tech_vias()
    vias.update(design["via_layers"])
    unknown = sorted(design["vias_used"] - set(vias))
    high_vias = sorted(name for name in design["vias_used"] & set(vias)
                       if any(metal_rank(layer) > limit for layer in vias[name]))
    pin_layers = {shape[0] for pin in design["pins"] for shape in pin["shapes"]}
    high_pins = sorted(layer for layer in pin_layers if metal_rank(layer) > limit)
    report.item(not unknown and not high_vias and not high_pins, "vias and pins",
                f"{len(design['vias_used'])} via types used, pins on {', '.join(sorted(pin_layers)) or 'no layer'}"
                + (f"; vias with no definition: {', '.join(unknown[:4])}" if unknown else "")
                + (f"; vias above {top}: {', '.join(high_vias[:4])}" if high_vias else "")
                + (f"; pins above {top}: {', '.join(high_pins)}" if high_pins else ""))


def check_chains(report, design, require):
    masters = {c[0]: c[1] for c in design["components"]}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    driver = {}
    inputs = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            if pin in ("QN", "Y") and instance in masters:
                driver[net] = instance
            if pin == "A" and masters.get(instance, "").startswith(("BUF", "INV")):
                inputs[instance] = net

    # The flop behind a net, through buffers and inverters
    def source_flop(net):
        for _ in range(64):
            instance = driver.get(net)
            if instance in flops:
                return instance
            if instance not in inputs:
                return None
            net = inputs[instance]
        return None

    own_loops = 0
    outputs = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            if pin == "SI" and instance in flops and driver.get(net) == instance:
                own_loops += 1
            if instance == "PIN" and pin.startswith("scan_out"):
                outputs[pin] = net
    stitched = own_loops == 0 and outputs and all(source_flop(net) for net in outputs.values())
    if not stitched:
        text = f"{len(flops)} scan flops, {own_loops} scan inputs still read their own flop: chains not stitched"
        if require:
            report.item(False, "scan chains", text)
        else:
            report.note("scan chains", text + " (not checked)")
        return
    report.item(True, "scan chains", f"{len(outputs)} scan outputs driven by chain flops, {len(flops)} scan flops")

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------


def read_partition_lefs(paths):
    sizes = {}
    layers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            layers[match.group(1)] = set(re.findall(r"LAYER\s+(M\d|V\d|Pad)\s*;", match.group(2)))
    return sizes, layers


def index_of(name):
    return int(re.search(r"\[(\d+)", name).group(1))


def core_of(design, sizes):
    """Extent of the rows, which the partitions' halos cut but never end."""
    row_height = min(height for name, (_, height) in sizes.items() if name.startswith("TAPCELL"))
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height)


def check_top_partitions(report, design, sizes, core):
    placed = {master: sorted((c for c in design["components"] if c[1] == master), key=lambda c: c[0])
              for master in TOP_PARTITIONS}
    found = ", ".join(f"{len(placed[master])} {master}" for master in TOP_PARTITIONS)
    planned = ", ".join(f"{count} {master}" for master, count in TOP_PARTITIONS.items())
    ok = all(len(placed[master]) == count for master, count in TOP_PARTITIONS.items())
    report.item(ok, "partitions", f"{found} ({planned} planned)")
    if not ok:
        return None

    die = design["die"]
    outlines = [("rcfl_top", die[2] - die[0], die[3] - die[1])]
    outlines += [(master, *sizes[master]) for master in TOP_PARTITIONS]
    wrong = [f"{name} {width:.3f} x {height:.3f} (frozen {TOP_OUTLINES[name][0]:.3f} x {TOP_OUTLINES[name][1]:.3f})"
             for name, width, height in outlines
             if abs(width - TOP_OUTLINES[name][0]) > 5e-4 or abs(height - TOP_OUTLINES[name][1]) > 5e-4]
    report.item(not wrong, "outlines",
                "; ".join(wrong) if wrong else
                ", ".join(f"{name} {width:.3f} x {height:.3f}" for name, width, height in outlines) + " as frozen")

    # Unmirrored, so that each partition's north pins face the north strip
    # and its pins stay on the top's M4 and M5 tracks
    partitions = placed["rcfl_cbank"] + placed["rcfl_flist"]
    loose = [c[0] for c in partitions if c[2] is None or c[2][3] not in ("FIXED", "FIRM")]
    turned = [f"{c[0]} {c[2][2]}" for c in partitions if c[2] is not None and c[2][2] != "N"]
    report.item(not loose and not turned, "partition place",
                f"{len(partitions) - len(loose)} of {len(partitions)} fixed, "
                f"{len(partitions) - len(turned)} in R0 (N)"
                + (": " + "; ".join((loose + turned)[:4]) if loose or turned else ""))
    if loose:
        return None

    boxes = {c[0]: box(c, sizes) for c in partitions}
    banks = sorted(placed["rcfl_cbank"], key=lambda c: index_of(c[0]))
    bank_boxes = [boxes[c[0]] for c in banks]
    free_list = boxes[placed["rcfl_flist"][0][0]]
    faults = []
    if [index_of(c[0]) for c in banks] != list(range(len(banks))):
        faults.append("count banks not numbered from 0")
    if len({round(b[1], 3) for b in bank_boxes}) != 1:
        faults.append("count banks not in one row")
    if sorted(bank_boxes) != bank_boxes:
        faults.append("count banks out of order from the west")
    if min(b[1] for b in bank_boxes) < free_list[3] - 1e-6:
        faults.append("count-bank row not above the free-list partition")
    lane = (free_list[2] - free_list[0]) / len(banks)
    for bank, b in enumerate(bank_boxes):
        centre = (b[0] + b[2]) / 2
        low = free_list[0] + bank * lane
        if not low <= centre <= low + lane:
            faults.append(f"count bank {bank} centred at x {centre:.3f}, not over lane {bank} "
                          f"({low:.3f} to {low + lane:.3f})")
    for name, b in boxes.items():
        if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6:
            faults.append(f"{name} outside the core")
    names = sorted(boxes)
    faults += [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.item(not faults, "arrangement",
                "count banks 0 to 3 west to east in one row over the free-list partition, bank s over lane s, "
                "inside the core and apart" + (": " + "; ".join(faults[:4]) if faults else ""))
    return bank_boxes, free_list


def setting(config, name):
    try:
        return float(config.get(name, ""))
    except ValueError:
        return None


def check_top_strips(report, design, config, core, bank_boxes, free_list):
    wrong = [f"{name} {config.get(name)} (plan {value:g})" for name, value in TOP_PLAN.items()
             if setting(config, name) is None or abs(setting(config, name) - value) > 1e-6]
    report.item(not wrong, "plan settings",
                "; ".join(wrong) if wrong else ", ".join(f"{name} {value:g}" for name, value in TOP_PLAN.items()))

    grid_x, grid_y = PARTITION_GRID
    partitions = bank_boxes + [free_list]
    strips = [
        ("north strip", core[3] - max(b[3] for b in bank_boxes), TOP_PLAN["TOP_NORTH_STRIP"], grid_y),
        ("south strip", free_list[1] - core[1], TOP_PLAN["TOP_SOUTH_STRIP"], grid_y),
        ("west strip", min(b[0] for b in partitions) - core[0], TOP_PLAN["TOP_WEST_STRIP"], grid_x),
    ]
    for name, depth, planned, step in strips:
        ok = planned - 1e-6 <= depth <= planned + step + 1e-6
        report.item(ok, name, f"{depth:.3f} um from the core's edge (planned {planned:g}, "
                              f"at most {planned + step:g} on the partition grid)")

    # The plan has no east strip: the core ends one halo past the partitions,
    # rounded up to a site.
    halo = setting(config, "TOP_PARTITION_HALO") or 0.0
    east = core[2] - max(b[2] for b in partitions)
    report.item(east <= halo + design["site_width"] + 1e-6, "east side",
                f"{east:.3f} um from the partitions to the core's edge (at most the halo of {halo:g} and one site)")

    channels = [(f"count banks {bank - 1} and {bank}", bank_boxes[bank][0] - bank_boxes[bank - 1][2],
                 TOP_PLAN["TOP_BANK_CHANNEL"], grid_x) for bank in range(1, len(bank_boxes))]
    channels.append(("middle channel", min(b[1] for b in bank_boxes) - free_list[3],
                     TOP_PLAN["TOP_MIDDLE_CHANNEL"], grid_y))
    for name, width, planned, step in channels:
        high = min(planned + step, MAX_CHANNEL_UM)
        ok = planned - 1e-6 <= width <= high + 1e-6
        report.item(ok, "channel", f"{name}: {width:.3f} um (planned {planned:g}, at most {planned + step:g} on the "
                                   f"partition grid, limit {MAX_CHANNEL_UM:g})")


def check_top_keepouts(report, design, sizes, config, bank_boxes, free_list):
    halo = setting(config, "TOP_PARTITION_HALO")
    if halo is None:
        report.item(False, "partition halo", "TOP_PARTITION_HALO not set in the layout settings")
        return
    partitions = bank_boxes + [free_list]
    channels = [(bank_boxes[bank - 1][2], bank_boxes[bank][1], bank_boxes[bank][0], bank_boxes[bank][3])
                for bank in range(1, len(bank_boxes))]
    intruders = []
    in_channels = {"taps": 0, "buffers and inverters": 0, "other cells": 0}
    for component in design["components"]:
        if component[1] in TOP_PARTITIONS or component[1].startswith(("FILLER", "DECAP")) or component[2] is None:
            continue
        b = box(component, sizes)
        if any(overlaps(b, (p[0] - halo, p[1] - halo, p[2] + halo, p[3] + halo)) for p in partitions):
            intruders.append(component[0])
        if any(overlaps(b, channel) for channel in channels):
            if component[1].startswith("TAPCELL"):
                in_channels["taps"] += 1
            elif component[1].startswith(("BUF", "INV", "HB")):
                in_channels["buffers and inverters"] += 1
            else:
                in_channels["other cells"] += 1
    report.item(not intruders, "partition halo",
                f"{len(intruders)} cells within {halo:g} um of a partition"
                + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    rects = [b["rect"] for b in design["blockages"] if b["kind"] == "PLACEMENT"]
    bare = [f"count banks {bank} and {bank + 1}" for bank, c in enumerate(channels)
            if not any(r[0] <= c[0] + 1e-6 and r[1] <= c[1] + 1e-6 and r[2] >= c[2] - 1e-6 and r[3] >= c[3] - 1e-6
                       for r in rects)]
    report.item(not bare, "channel blockage",
                f"{len(channels) - len(bare)} of {len(channels)} channels between count banks covered by a placement "
                f"blockage" + (": bare between " + "; ".join(bare) if bare else ""))
    report.note("channel cells", ", ".join(f"{count} {kind}" for kind, count in in_channels.items())
                + " in the channels between count banks (soft blockages, not judged)")


def kept_tracks(design):
    """Kept M7 tracks in database units, the track step and the track count."""
    start, count, step = design["tracks"][("M7", "X")]
    return [start + index * step for index in range(0, count, top_m7_tracks.KEPT_EVERY)], step, count


def check_top_pins(report, design, core, free_list):
    die = design["die"]
    signals = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND") and p["place"] is not None]
    counts = {edge: 0 for edge in ("north", "south", "east", "west")}
    for pin in signals:
        counts[pin_edge(pin["place"], die)] += 1
    expected = dict(TOP_PIN_COUNTS, east=0)
    report.item(counts == expected, "pins by edge",
                ", ".join(f"{counts[edge]} {edge}" for edge in expected)
                + " (" + ", ".join(f"{count} {edge}" for edge, count in expected.items()) + " planned)")

    # Allocation port s under free-list lane s
    widths = {"alloc_valid": 1, "alloc_ready": 1, "alloc_pool": 3, "alloc_rsp_valid": 1, "alloc_rsp_id": 14,
              "alloc_rsp_deny": 1}
    lane = (free_list[2] - free_list[0]) / 4
    astray = []
    total = 0
    for pin in signals:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        if not match or match.group(1) not in widths:
            continue
        total += 1
        port = int(match.group(2)) // widths[match.group(1)]
        low = free_list[0] + port * lane
        if not low <= pin["place"][0] <= low + lane:
            astray.append(f"{pin['name']} at x {pin['place'][0]:.3f} (lane {port} {low:.3f} to {low + lane:.3f})")
    report.item(total > 0 and not astray, "allocation pins",
                f"{total - len(astray)} of {total} allocation pins under their port's free-list lane"
                + (": " + "; ".join(astray[:3]) if astray else ""))

    # Supply pins are M7 straps across the core on free tracks.
    tracks, step, _ = kept_tracks(design)
    units = design["units"]
    supplies = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    straps = {p["name"]: p["shapes"] for p in supplies}
    faults = []
    if sorted(straps) != ["VDD", "VSS"]:
        faults.append(f"supply pins {', '.join(sorted(straps)) or 'none'} (VDD and VSS planned)")
    for name, shapes in straps.items():
        for shape in shapes:
            if shape[1] is None:
                faults.append(f"{name} shape in a turned port")
                continue
            layer, x_low, y_low, x_high, y_high = shape
            if layer != "M7" or y_low > core[1] + 1e-6 or y_high < core[3] - 1e-6:
                faults.append(f"{name} {layer} shape at x {x_low:.3f} from y {y_low:.3f} to {y_high:.3f} "
                              f"(M7 across the core planned)")
            elif top_m7_tracks.near_kept(tracks, step, round(x_low * units), round(x_high * units),
                                         top_m7_tracks.SPACING):
                faults.append(f"{name} strap at x {(x_low + x_high) / 2:.3f} beside a kept track")
    report.item(not faults and all(straps.values()), "supply straps",
                ", ".join(f"{len(shapes)} {name}" for name, shapes in sorted(straps.items()))
                + " straps on M7 across the core, off the kept tracks"
                + (": " + "; ".join(faults[:3]) if faults else ""))


def check_top_layers(report, design, def_path, partition_layers):
    high = {master: sorted(layer for layer in layers if metal_rank(layer) > LAYER_ORDER.index(PARTITION_LAYER))
            for master, layers in partition_layers.items()}
    report.item(not any(high.values()), "partition layers",
                f"partition views' pins and obstructions up to {PARTITION_LAYER}"
                + "".join(f"; {master} on {', '.join(layers)}" for master, layers in high.items() if layers))

    # Kept tracks: one blockage at wire width over the die's height each
    tracks, _, count = kept_tracks(design)
    units = design["units"]
    tracks = [track / units for track in tracks]
    half = top_m7_tracks.WIRE_WIDTH / 2 / units
    die = design["die"]
    blockages = {}
    for blockage in design["blockages"]:
        if blockage["kind"] == "LAYER" and blockage["layer"] == "M7":
            rect = blockage["rect"]
            blockages.setdefault(round((rect[0] + rect[2]) / 2, 3), []).append(rect)
    missing = []
    for track in tracks:
        found = blockages.pop(round(track, 3), [])
        if not any(r[0] <= track - half + 1e-6 and r[2] >= track + half - 1e-6
                   and r[1] <= die[1] + 1e-6 and r[3] >= die[3] - 1e-6 for r in found):
            missing.append(f"{track:.3f}")
    stray = sum(len(rects) for rects in blockages.values())
    report.item(not missing and not stray, "kept M7 tracks",
                f"{len(tracks) - len(missing)} of {len(tracks)} kept tracks (one in {top_m7_tracks.KEPT_EVERY} "
                f"of {count}, from the first) blocked over the die's height, {stray} other M7 blockages"
                + (f"; open at x {', '.join(missing[:4])}" if missing else ""))

    text = open(def_path).read()
    vias = top_m7_tracks.via_shapes(text, f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    shapes = top_m7_tracks.shapes_on_layer(text, vias, top_m7_tracks.rules(text))
    tracks_dbu, step = top_m7_tracks.kept_tracks(text)
    near = [name for name, low, high, _ in shapes
            if top_m7_tracks.near_kept(tracks_dbu, step, low, high, top_m7_tracks.SPACING)]
    report.item(bool(shapes) and not near, "M7 shapes",
                f"{len(shapes)} M7 shapes of the top, {len(near)} within the layer's spacing of a kept track"
                + (f" ({', '.join(sorted(set(near))[:3])})" if near else ""))


def check_top_chains(report, design, require):
    masters = {c[0]: c[1] for c in design["components"]}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    partitions = sorted(name for name, master in masters.items() if master in TOP_PARTITIONS)
    pin_net = {}
    ends = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            ends.setdefault(net, []).append((instance, pin))

    def scan_inputs(net):
        """Scan inputs that a net feeds, through buffers and inverters, the
        kit's clock inverters among them, which repair also uses on data."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in ends.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append((instance, pin))
                elif pin == "SI" and instance in flops:
                    found.append((instance, pin))
                elif master in TOP_PARTITIONS and pin.startswith("scan_in["):
                    found.append((instance, pin))
                elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")) and (instance, "Y") in pin_net:
                    todo.append(pin_net[(instance, "Y")])
        return found

    def clock_source(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            drivers = [(i, p) for i, p in ends.get(net, []) if i == "PIN" or p in ("Y", "GCLK")]
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            master = masters.get(driver, "")
            if not master.startswith(("BUF", "INV", "HB", "ICG")):
                return driver
            net = pin_net.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    ports = {p["name"] for p in design["pins"]}
    inputs = sorted(int(n[8:-1]) for n in ports if re.fullmatch(r"scan_in\[\d+\]", n))
    outputs = sorted(int(n[9:-1]) for n in ports if re.fullmatch(r"scan_out\[\d+\]", n))
    planned = list(range(TOP_CHAINS))
    report.item(inputs == planned and outputs == planned, "scan ports",
                f"{len(inputs)} scan inputs and {len(outputs)} scan outputs ({TOP_CHAINS} chains planned)")

    breaks = []
    chains = {}
    for chain in inputs:
        elements = []
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        visited = set()
        while True:
            found = scan_inputs(net) if net else []
            last = elements[-1][0] if elements else f"scan_in[{chain}]"
            if len(found) != 1:
                breaks.append(f"chain {chain}: {len(found)} scan inputs after {last}")
                break
            instance, pin = found[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    breaks.append(f"chain {chain} ends at {pin}")
                else:
                    chains[chain] = elements
                break
            if (instance, pin) in visited:
                breaks.append(f"chain {chain} loops at {instance}")
                break
            visited.add((instance, pin))
            if instance in flops:
                elements.append((instance, None))
                net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
            else:
                segment = int(pin[8:-1])
                elements.append((instance, segment))
                net = pin_net.get((instance, f"scan_out[{segment}]"))
    complete = len(chains) == TOP_CHAINS and not breaks
    text = (f"{len(chains)} chains from scan_in[i] to scan_out[i]" + (": " + "; ".join(breaks[:3]) if breaks else ""))
    if not complete and not require:
        report.note("scan chains", text + " (not checked)")
        return
    report.item(complete, "scan chains", text)
    if not chains:
        return

    on_chains = [name for elements in chains.values() for name, segment in elements if segment is None]
    twice = len(on_chains) - len(set(on_chains))
    off = len(flops - set(on_chains))
    report.item(not twice and not off, "chain flops",
                f"{len(set(on_chains))} of {len(flops)} top scan flops on a chain, {twice} on two")

    # Chains 0 to 14 thread segment i of every partition, chain 15 none.
    wrong = []
    for chain, elements in sorted(chains.items()):
        segments = sorted((name, segment) for name, segment in elements if segment is not None)
        expected = [] if chain == TOP_CHAINS - 1 else sorted((name, chain) for name in partitions)
        extra = [f"{name} chain {segment}" for name, segment in segments if (name, segment) not in expected]
        missing = [f"{name} chain {segment}" for name, segment in expected if (name, segment) not in segments]
        if extra or missing or len(segments) != len(expected):
            wrong.append(f"chain {chain} threads {', '.join(extra) or 'no other'}, "
                         f"misses {', '.join(missing) or 'none'}")
    report.item(not wrong, "chain partitions",
                f"chains 0 to {TOP_CHAINS - 2} each thread chain i of the {len(partitions)} partitions, "
                f"chain {TOP_CHAINS - 1} none" + (": " + "; ".join(wrong[:3]) if wrong else ""))

    mixed = []
    for chain, elements in chains.items():
        clock = "reg_clk" if chain == TOP_CHAINS - 1 else "clk"
        others = [name for name, segment in elements if segment is None and clock_source(name) != clock]
        if others:
            mixed.append(f"chain {chain}: {len(others)} flops not on {clock} ({others[0]})")
    report.item(not mixed, "chain clocks",
                f"chains 0 to {TOP_CHAINS - 2} on clk, chain {TOP_CHAINS - 1} on reg_clk"
                + (": " + "; ".join(mixed[:3]) if mixed else ""))

    first_stages = [f"chain {chain} ({elements[-1][0]})" for chain, elements in chains.items()
                    if elements and re.search(r"sync[^.]*\.meta\b|\.u_first$", elements[-1][0])]
    report.item(not first_stages, "chain ends",
                f"{len(first_stages)} chains end at a synchronizer's first stage"
                + (": " + "; ".join(first_stages[:3]) if first_stages else ""))

    # Spare flops have their clock pins tied and join no chain.
    plain = sorted(name for name, master in masters.items()
                   if master.startswith(("DFF", "DHL", "DLL", "ASYNC")) and not re.search(r"\.u_(first|second)$", name)
                   and not re.match(r"spare_[a-z0-9]+_dff_[0-9]+$", name))
    report.item(not plain, "non-scan flops",
                f"{len(plain)} plain flops or latches outside the reset synchronizers and spares"
                + (f" ({', '.join(plain[:3])})" if plain else ""))


def check_top(report, args, config):
    sizes = read_sizes()
    partition_sizes, partition_layers = read_partition_lefs(args.partition_lef)
    missing = sorted(set(TOP_PARTITIONS) - set(partition_sizes))
    if missing:
        report.item(False, "partition views", f"no LEF given for {', '.join(missing)}")
        return
    sizes.update(partition_sizes)
    design = read_def(args.def_file)
    unknown = sorted({c[1] for c in design["components"]} - set(sizes))
    if unknown:
        report.item(False, "cell views", f"no LEF for {len(unknown)} masters ({', '.join(unknown[:3])})")
        return

    core = core_of(design, sizes)
    report.note("core", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.3f}, {core[1]:.3f}), "
                        f"from the rows")
    placed = check_top_partitions(report, design, sizes, core)
    if placed:
        bank_boxes, free_list = placed
        check_top_strips(report, design, config, core, bank_boxes, free_list)
        check_top_keepouts(report, design, sizes, config, bank_boxes, free_list)
    else:
        report.note("not checked", "strips, channels, keep-outs, pin counts, allocation pins and supply straps, "
                                   "which need the partitions placed")
    check_pins(report, design, "rcfl_top")
    if placed:
        check_top_pins(report, design, core, placed[1])
    check_layers(report, design, config, "rcfl_top")
    check_top_layers(report, design, args.def_file, partition_layers)
    check_top_chains(report, design, args.chains)

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition or the placed top against its "
                                                 "floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(MACROS) + ["rcfl_top"])
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's layout settings (default flow/LEVEL.mk)")
    parser.add_argument("--chains", action="store_true", help="fail unless the scan chains are stitched")
    parser.add_argument("--partition-lef", action="append", default=[],
                        help="abstract of a partition placed in the top (rcfl_top only, one for each partition)")
    args = parser.parse_args()

    config = read_config(args.config or f"flow/{args.level}.mk")
    report = Report()
    print(f"{args.level}: {args.def_file}")
    if args.level == "rcfl_top":
        check_top(report, args, config)
    else:
        sizes = read_sizes()
        design = read_def(args.def_file)
        core = check_utilization(report, design, config, sizes)
        macro_boxes = check_macros(report, design, args.level, core, sizes)
        check_keepouts(report, design, macro_boxes, sizes)
        check_pins(report, design, args.level)
        check_layers(report, design, config, args.level)
        check_chains(report, design, args.chains)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
