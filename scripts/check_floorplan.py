#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed partition against its floorplan targets
# ==============================================================================

import argparse
import glob
import re
import sys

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
}

MACROS = {
    "rcfl_cbank": ("fakeregfile_128x64", 4),
    "rcfl_flist": ("fakeram_256x128", 8),
}

TOP_LAYER = {"rcfl_cbank": "M6", "rcfl_flist": "M6", "rcfl_top": "M7"}
SUPPLY_LAYER = "M6"
UTILIZATION_RANGE = (38.0, 48.0)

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
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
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

    pins = []
    for words in statements(body.get("PINS", "")):
        pin = {"name": words[0], "layer": None, "place": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (int(words[i + 2]) / units, int(words[i + 3]) / units)
        pins.append(pin)
    design["pins"] = pins

    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", body.get("NETS", "")))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", body.get("SPECIALNETS", "")))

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

    supplies = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    wrong = [p["name"] for p in supplies if p["layer"] != SUPPLY_LAYER]
    report.item(supplies and not wrong, "supply pins",
                f"{len(supplies)} supply pins on {SUPPLY_LAYER}" + (f", {len(wrong)} elsewhere" if wrong else ""))


def check_layers(report, design, config, level):
    top = TOP_LAYER[level]
    report.item(config.get("MAX_ROUTING_LAYER") == top, "routing layer",
                f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, {top} planned")
    limit = LAYER_ORDER.index(top)
    high = sorted(layer for layer in design["net_layers"] | design["special_layers"]
                  if LAYER_ORDER.index(layer) > limit)
    report.item(not high, "wires", f"no signal or supply wire above {top}" if not high else f"wires on {high}")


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
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition against its floorplan targets.")
    parser.add_argument("level", choices=sorted(MACROS))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's layout settings (default flow/LEVEL.mk)")
    parser.add_argument("--chains", action="store_true", help="fail unless the scan chains are stitched")
    args = parser.parse_args()

    config = read_config(args.config or f"flow/{args.level}.mk")
    sizes = read_sizes()
    design = read_def(args.def_file)
    report = Report()

    print(f"{args.level}: {args.def_file}")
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
