#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: a sign-off run's power by group and unit
# ==============================================================================

import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import Failure, read_module, resolve  # noqa: E402

TOLERANCE_PCT = 1.0
HOLDING_SHARE = 0.05

REPAIR_KINDS = [
    ("rebuffer", r"rebuffer\d+"),
    ("split", r"split\d+"),
    ("load_slew", r"load_slew\d+"),
    ("max_length and wire", r"(max_length|wire|max_cap|fanout)\d+"),
    ("port buffers", r"(input|output)\d+|scan_(in|out)_buffer_\d+"),
]
HOLD_PATTERN = r"hold\d+"
SPARE_PATTERN = r"(.*\.)?spare_\w+"
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

GROUPS = [
    "clock root buffers",
    "clock tree buffers and inverters",
    "gated clock buffers",
    "clock gates",
    "clock logic",
    "registers",
    "hold buffers",
    "repair buffers",
    "spare cells",
    "tie cells",
    "combinational logic",
    "memories",
    "partitions",
    "physical cells",
]
CLOCK_GROUPS = GROUPS[:5]

# ------------------------------------------------------------------------------
# Sign-off run: report, instance power, Liberty list, activity
# ------------------------------------------------------------------------------


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure {name}")
    return float(value)


def read_instances(path):
    """Instance: (cell, internal, switching, leakage, total), in mW."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise Failure(f"{path}: header {header}, expected {columns}")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(columns):
                    raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    raise Failure(f"{path}:{number}: power is not a number: {fields[2:]}")
                if any(math.isnan(value) or math.isinf(value) for value in values):
                    raise Failure(f"{path}:{number}: power is not finite: {fields[2:]}")
                if abs(sum(values[:3]) - values[3]) > 1e-6 * max(1.0, values[3]):
                    raise Failure(f"{path}:{number}: parts do not add up to the total")
                if fields[0] in rows:
                    raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def liberty_files(run):
    path = os.path.join(run, "power", "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        raise Failure(f"{path}: no Liberty list")
    files = re.findall(r'"([^"]+)"', match.group(1))
    if not files:
        raise Failure(f"{path}: empty Liberty list")
    # The run's own copies of macro views are named by the run folder it ran in.
    local = os.path.join(run, "power")
    return [os.path.join(local, os.path.basename(name)) if re.fullmatch(r"macro\d+\.lib", os.path.basename(name))
            else name for name in files]


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin or port name: transitions per second."""
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                try:
                    activity[match.group(1).replace("\\", "")] = float(match.group(2))
                except ValueError:
                    raise Failure(f"{path}:{number}: activity is not a number")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity

# ------------------------------------------------------------------------------
# Configuration: macro power added by sign-off, macros and clocks
# ------------------------------------------------------------------------------


def read_config(path, seen=None):
    """The configuration with its includes: macro_mw, [[macro]] names, design."""
    seen = seen or set()
    if path in seen:
        raise Failure(f"{path}: included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    merged = {"macro_mw": dict(config.get("power", {}).get("macro_mw", {})),
              "macros": [macro["name"] for macro in config.get("macro", [])],
              "design": config.get("design")}
    include = config.get("include", [])
    for included in [include] if isinstance(include, str) else include:
        other = read_config(included, seen)
        merged["macro_mw"].update(other["macro_mw"])
        merged["macros"] += other["macros"]
        merged["design"] = merged["design"] or other["design"]
    return merged

# ------------------------------------------------------------------------------
# Liberty: directions, clock pins, registers, clock gates, buffers
# ------------------------------------------------------------------------------


GROUP_START = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    marks = list(GROUP_START.finditer(text))
    if not any(mark.group(1) == "cell" for mark in marks):
        raise Failure(f"{path}: no cell")
    cell = None
    bus_direction = None
    for number, mark in enumerate(marks):
        end = marks[number + 1].start() if number + 1 < len(marks) else len(text)
        body = text[mark.end():end]
        kind, name = mark.group(1), mark.group(2)
        if kind == "cell":
            cell = {"pins": {}, "clock_pins": set(), "functions": {},
                    "register": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            cells[name] = cell
            bus_direction = None
            continue
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        if direction:
            direction = direction.group(1)
        elif kind == "pin" and bus_direction:
            continue
        else:
            raise Failure(f"{path}: {kind} {name} has no direction")
        # Sequential bodies follow the last pin; keep them with the cell.
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            cell["register"] = cell["register"] or bool(re.search(r"\b(ff|latch)\s*\(", body))
        if kind == "bus":
            bus_direction = direction
        cell["pins"][name] = direction
        if re.search(r"\bclock\s*:\s*true", body):
            cell["clock_pins"].add(name)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
        if function and direction == "output":
            cell["functions"][name] = function.group(1).replace(" ", "")
    for data in cells.values():
        if data["clock_gate"]:
            data["register"] = False


def cell_kind(data):
    inputs = [pin for pin, way in data["pins"].items() if way == "input"]
    outputs = [pin for pin, way in data["pins"].items() if way == "output"]
    if data["clock_gate"]:
        return "clock_gate"
    if data["register"]:
        return "register"
    if outputs and not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = data["functions"].get(outputs[0], "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return "inverter"
    return "logic"

# ------------------------------------------------------------------------------
# Netlist connectivity
# ------------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, cells):
        self.top, module = read_module(path)
        self.cells = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        wires = module["wires"]
        for port, (direction, bits) in module["ports"].items():
            for index in bits:
                terminal = ("port", port if index is None else f"{port}[{index}]")
                if direction == "input":
                    self.drivers[(port, index)].append(terminal)
                elif direction == "output":
                    self.loads[(port, index)].append(terminal)
                else:
                    raise Failure(f"{path}: inout port {port} is not handled")
        for cell, instance, pins, line in module["instances"]:
            if cell not in cells:
                raise Failure(f"{path}:{line}: cell {cell} of {instance} is in no Liberty file of the run")
            if instance in self.cells:
                raise Failure(f"{path}:{line}: instance {instance} placed twice")
            self.cells[instance] = cell
            directions = cells[cell]["pins"]
            for pin, expression in pins:
                if pin not in directions:
                    raise Failure(f"{path}:{line}: {cell} has no pin {pin}")
                if expression is None:
                    continue
                for bit in resolve(expression, wires, path):
                    if bit[0] == "'const":
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit].append((instance, pin))
                        self.outputs[instance].append(bit)
                    elif directions[pin] == "input":
                        self.loads[bit].append((instance, pin))
                    else:
                        raise Failure(f"{path}:{line}: {directions[pin]} pin {instance}/{pin} is not handled")

# ------------------------------------------------------------------------------
# Clock network: traced from the clock ports to register, gate and macro pins
# ------------------------------------------------------------------------------


def trace_clocks(netlist, cells, kinds, clock_ports):
    """Clock cells by group, and each clocked instance's root port and gate."""
    groups = {}
    sinks = {}
    data_loads = []
    stack = []
    for port in clock_ports:
        bits = [bit for bit, drivers in netlist.drivers.items() if ("port", port) in drivers]
        if not bits:
            raise Failure(f"clock port {port} is not in the netlist")
        stack += [(bit, port, None, True) for bit in bits]
    seen = set()
    while stack:
        bit, port, gate, at_root = stack.pop()
        for instance, pin in netlist.loads.get(bit, []):
            if instance == "port":
                continue
            cell = netlist.cells[instance]
            kind = kinds[cell]
            if pin in cells[cell]["clock_pins"] and kind == "clock_gate":
                groups[instance] = "clock gates"
                sinks.setdefault(instance, (port, gate))
                follow = instance
            elif pin in cells[cell]["clock_pins"]:
                sinks.setdefault(instance, (port, gate))
                continue
            elif kind in ("buffer", "inverter"):
                if gate:
                    groups[instance] = "gated clock buffers"
                elif at_root:
                    groups[instance] = "clock root buffers"
                else:
                    groups[instance] = "clock tree buffers and inverters"
                follow = gate
            elif kind == "logic":
                groups[instance] = "clock logic"
                follow = gate
            else:
                data_loads.append((instance, pin))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            for out in netlist.outputs.get(instance, []):
                stack.append((out, port, follow, False))
    return groups, sinks, data_loads

# ------------------------------------------------------------------------------
# Units: hierarchy of registers, and the registers that logic feeds
# ------------------------------------------------------------------------------


def unit_of(name, top, depth):
    """Module path of an instance to DEPTH module levels, generate indices merged."""
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    kept = []
    modules = 0
    for part in parts:
        kept.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            modules += 1
            if modules == depth:
                break
    while kept and not kept[-1].startswith("u_"):
        kept.pop()
    return ".".join(kept) if kept else top


def logic_units(netlist, units_of_sink, own):
    """Units reached forward from each logic instance, through logic alone."""
    reached = {}
    for start in own:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in reached and not done:
                continue
            loads = [load for bit in netlist.outputs.get(instance, []) for load in netlist.loads.get(bit, [])]
            if not done:
                reached[instance] = None
                stack.append((instance, True))
                for load, pin in loads:
                    if load != "port" and load in own and load not in reached:
                        stack.append((load, False))
                continue
            found = set()
            for load, pin in loads:
                if load == "port":
                    found.add("output ports")
                elif load in own:
                    found |= reached.get(load) or set()
                else:
                    found.add(units_of_sink(load))
            reached[instance] = frozenset(found)
    return reached

# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------


def breakdown(args):
    run = args.run
    report_path = os.path.join(run, "report.json")
    report = read_json(report_path)
    power_mw = figure(report, "power_mw", report_path)
    macro_power_mw = figure(report, "macro_power_mw", report_path)
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    config = read_config(args.config)
    if not config["design"]:
        raise Failure(f"{args.config}: no design")
    design = read_json(config["design"])
    # The bench runs each clock at the design's period, which sign-off's
    # power check holds to the constraints.
    periods = {clock["port"]: clock.get("period_ns") for clock in design.get("clocks", [])}
    if not periods or not all(isinstance(value, (int, float)) and value > 0 for value in periods.values()):
        raise Failure(f"{config['design']}: no clock with a period")
    clocks = list(periods)

    cells = {}
    for path in liberty_files(run):
        read_liberty(path, cells)
    kinds = {name: cell_kind(data) for name, data in cells.items()}
    netlist = Netlist(os.path.join(run, "layout", "final.v"), cells)
    top = netlist.top

    partitions = {}
    for entry in args.partition:
        name, _, folder = entry.partition("=")
        path = os.path.join(folder, "report.json")
        other = read_json(path)
        if other.get("top") != name:
            raise Failure(f"{path}: a run of {other.get('top')}, not of {name}")
        partitions[name] = {"power_mw": figure(other, "power_mw", path),
                            "macro_power_mw": figure(other, "macro_power_mw", path), "run": folder}
    for name in partitions:
        if name not in config["macros"]:
            raise Failure(f"{args.config}: no [[macro]] named {name}")

    # Every instance of the netlist has a power row, and every row with power
    # is an instance of the netlist.
    missing = [instance for instance in netlist.cells if instance not in power]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")
    for instance, row in power.items():
        if instance in netlist.cells and netlist.cells[instance] != row[0]:
            raise Failure(f"{instance} is {netlist.cells[instance]} in the netlist and {row[0]} in the power table")
        if instance not in netlist.cells and row[4] > 0:
            raise Failure(f"{instance} ({row[0]}) has power but is not in the netlist")

    clock_groups, sinks, data_loads = trace_clocks(netlist, cells, kinds, clocks)
    depth = args.depth

    def register_unit(instance):
        return unit_of(instance, top, depth)

    gated_units = collections.defaultdict(collections.Counter)
    for instance, (port, gate) in sinks.items():
        if gate and kinds[netlist.cells[instance]] == "register":
            gated_units[gate][register_unit(instance)] += 1

    groups = {}
    for instance, cell in netlist.cells.items():
        kind = kinds[cell]
        leaf = instance.split(".")[-1]
        if cell in partitions:
            groups[instance] = "partitions"
        elif cell in config["macros"]:
            groups[instance] = "memories"
        elif instance in clock_groups:
            groups[instance] = clock_groups[instance]
        elif kind == "clock_gate":
            groups[instance] = "clock gates"
        elif re.fullmatch(SPARE_PATTERN, instance):
            groups[instance] = "spare cells"
        elif kind == "register":
            groups[instance] = "registers"
        elif re.fullmatch(HOLD_PATTERN, leaf):
            groups[instance] = "hold buffers"
        elif any(re.fullmatch(pattern, leaf) for _, pattern in REPAIR_KINDS):
            groups[instance] = "repair buffers"
        elif kind == "tie":
            groups[instance] = "tie cells"
        else:
            groups[instance] = "combinational logic"
    for instance in power:
        if instance not in netlist.cells:
            groups[instance] = "physical cells"

    # Logic, buffers and unused spares pass data; their units are those of
    # the registers, gates, memories and partitions that they feed.
    passing = {instance for instance, group in groups.items()
               if group in ("combinational logic", "hold buffers", "repair buffers", "spare cells", "tie cells")}

    def sink_unit(instance):
        group = groups[instance]
        if group == "partitions":
            return "to " + re.sub(r"\[\d+\]", "[*]", instance)
        if group == "clock gates" and gated_units.get(instance):
            return gated_units[instance].most_common(1)[0][0]
        return register_unit(instance)

    forward = logic_units(netlist, sink_unit, passing)

    # Totals
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in power.items():
        entry = totals[groups[instance]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    added = collections.Counter()
    for instance, cell in netlist.cells.items():
        if cell in partitions:
            added[instance] = config["macro_mw"].get(cell, partitions[cell]["power_mw"])
        elif cell in config["macros"]:
            added[instance] = config["macro_mw"].get(cell, 0.0)
    for instance, value in added.items():
        totals[groups[instance]][4] += value
    summed = sum(entry[4] for entry in totals.values())
    difference_pct = 100.0 * (summed - power_mw) / power_mw if power_mw else float("inf")

    # Registers by unit, with the share of cycles in which each output changes
    def changes_per_cycle(instance, pins):
        rates = [activity[f"{instance}.{pin}"] for pin in pins if f"{instance}.{pin}" in activity]
        if not rates:
            raise Failure(f"no activity on {instance} ({', '.join(pins)})")
        return max(rates)

    registers = collections.defaultdict(lambda: {"count": 0, "gated": 0, "power": 0.0, "holding": 0,
                                                 "holding_power": 0.0, "toggle": 0.0, "clock": 0.0, "unclocked": 0})
    for instance, group in groups.items():
        if group != "registers":
            continue
        cell = netlist.cells[instance]
        outputs = [pin for pin, way in cells[cell]["pins"].items() if way == "output"]
        entry = registers[register_unit(instance)]
        total = power[instance][4]
        entry["count"] += 1
        entry["power"] += total
        if instance not in sinks:
            entry["unclocked"] += 1
            continue
        port, gate = sinks[instance]
        seconds = periods[port] * 1e-9
        share = changes_per_cycle(instance, outputs) * seconds
        clock_pin = sorted(cells[cell]["clock_pins"])[0]
        clock_share = activity.get(f"{instance}.{clock_pin}", 0.0) * seconds / 2.0
        entry["gated"] += bool(gate)
        entry["toggle"] += share
        entry["clock"] += clock_share
        if share < HOLDING_SHARE:
            entry["holding"] += 1
            entry["holding_power"] += total

    # Clock gates: share of cycles open, from the gated clock's activity
    gates = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance, group in groups.items():
        if group != "clock gates":
            continue
        cell = netlist.cells[instance]
        unit = sink_unit(instance)
        entry = gates[unit]
        entry[0] += 1
        entry[1] += sum(gated_units[instance].values())
        entry[3] += power[instance][4]
        if instance in sinks:
            port = sinks[instance][0]
            outputs = [pin for pin, way in cells[cell]["pins"].items() if way == "output"]
            rate = activity.get(f"{instance}.{outputs[0]}", 0.0)
            entry[2] += rate * periods[port] * 1e-9 / 2.0

    # Logic by unit, each instance's power split evenly among the units it feeds
    logic = collections.defaultdict(lambda: [0.0, 0.0])
    for instance in passing:
        if groups[instance] != "combinational logic":
            continue
        units = forward.get(instance) or {"no register"}
        for unit in units:
            logic[unit][0] += 1.0 / len(units)
            logic[unit][1] += power[instance][4] / len(units)

    # Repair buffers by kind
    repair = collections.defaultdict(lambda: [0, 0.0])
    for instance, group in groups.items():
        if group == "repair buffers":
            leaf = instance.split(".")[-1]
            kind = next(kind for kind, pattern in REPAIR_KINDS if re.fullmatch(pattern, leaf))
            repair[kind][0] += 1
            repair[kind][1] += power[instance][4]

    # Leakage by threshold voltage
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, internal, switching, leak, total) in power.items():
        group = groups[instance]
        if group in ("memories", "partitions"):
            flavour = group
        else:
            suffix = re.search(r"_ASAP7_75t_(\w+)$", cell)
            if not suffix or suffix.group(1) not in VT_SUFFIX:
                raise Failure(f"{instance}: no threshold voltage in cell name {cell}")
            flavour = VT_SUFFIX[suffix.group(1)]
        leakage[flavour][0] += 1
        leakage[flavour][1] += leak

    # Power less memories, as the specification's goal counts it
    own_less = power_mw - macro_power_mw
    less_memories = own_less
    for instance, cell in netlist.cells.items():
        if cell in partitions:
            less_memories += partitions[cell]["power_mw"] - partitions[cell]["macro_power_mw"]

    return {
        "name": report.get("name"), "top": top, "run": run, "power_mw": power_mw,
        "macro_power_mw": macro_power_mw, "summed_mw": summed, "difference_pct": difference_pct,
        "less_memories_mw": less_memories, "own_less_memories_mw": own_less,
        "partitions": {name: data for name, data in partitions.items()},
        "groups": {group: totals[group] for group in GROUPS if group in totals},
        "registers": dict(registers), "gates": {unit: entry for unit, entry in gates.items()},
        "logic": dict(logic), "repair": dict(repair), "leakage": dict(leakage),
        "data_loads": len(data_loads), "sinks": len(sinks),
        "unclocked": sum(entry["unclocked"] for entry in registers.values()),
        "periods_ns": periods,
    }

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def render(result, limit):
    power = result["power_mw"]
    out = [f"power breakdown of {result['name']} ({result['top']}), run {result['run']}\n"]

    rows = []
    for group, (count, internal, switching, leak, total) in result["groups"].items():
        rows.append([group, count, f"{total:.3f}", f"{100 * total / power:.1f}", f"{leak:.3f}"])
    rows.append(["sum", sum(entry[0] for entry in result["groups"].values()), f"{result['summed_mw']:.3f}",
                 f"{100 * result['summed_mw'] / power:.1f}", ""])
    out.append(table("groups", ["group", "instances", "mW", "%", "leakage mW"], rows))

    clock_total = sum(result["groups"].get(group, [0] * 5)[4] for group in CLOCK_GROUPS)
    out.append(f"clock network {clock_total:.3f} mW, {result['sinks']} clock pins reached, "
               f"{result['data_loads']} data pins on clock nets, {result['unclocked']} registers off the traced clocks\n")

    def register_row(unit, entry):
        clocked = entry["count"] - entry["unclocked"] or 1
        return [unit, entry["count"], entry["gated"], f"{100 * entry['clock'] / clocked:.0f}",
                f"{100 * entry['toggle'] / clocked:.1f}", entry["holding"], f"{entry['power']:.3f}",
                f"{entry['holding_power']:.3f}"]

    def added(entries):
        total = collections.Counter()
        for entry in entries:
            total.update(entry)
        return total

    ranked = sorted(result["registers"].items(), key=lambda item: -item[1]["power"])
    rows = [register_row(unit, entry) for unit, entry in ranked[:limit]]
    if len(ranked) > limit:
        rows.append(register_row(f"{len(ranked) - limit} other units", added(entry for _, entry in ranked[limit:])))
    rows.append(register_row("all", added(entry for _, entry in ranked)))
    out.append(table("registers by unit (clock and output: per cent of cycles with an edge or a change)",
                     ["unit", "registers", "gated", "clock %", "output %", f"below {100 * HOLDING_SHARE:.0f}%",
                      "mW", "mW below"], rows))

    rows = [[unit, entry[0], entry[1], f"{100 * entry[2] / entry[0]:.0f}", f"{entry[3]:.3f}"]
            for unit, entry in sorted(result["gates"].items(), key=lambda item: -item[1][1])]
    if rows:
        out.append(table("clock gates by unit", ["unit", "gates", "registers", "open %", "mW"], rows))

    ranked = sorted(result["logic"].items(), key=lambda item: -item[1][1])
    rows = [[unit, f"{entry[0]:.0f}", f"{entry[1]:.3f}"] for unit, entry in ranked[:limit]]
    if len(ranked) > limit:
        rows.append([f"{len(ranked) - limit} other units", f"{sum(entry[0] for _, entry in ranked[limit:]):.0f}",
                     f"{sum(entry[1] for _, entry in ranked[limit:]):.3f}"])
    rows.append(["all", f"{sum(entry[0] for _, entry in ranked):.0f}", f"{sum(entry[1] for _, entry in ranked):.3f}"])
    out.append(table("combinational logic by the unit it feeds", ["unit", "cells", "mW"], rows))

    rows = [[kind, entry[0], f"{entry[1]:.3f}"] for kind, entry in sorted(result["repair"].items())]
    if rows:
        out.append(table("repair buffers by kind", ["kind", "instances", "mW"], rows))

    rows = [[flavour, entry[0], f"{entry[1]:.4f}"] for flavour, entry in sorted(result["leakage"].items())]
    out.append(table("leakage by threshold voltage", ["cells", "instances", "mW"], rows))

    less = result["less_memories_mw"]
    if result["partitions"]:
        out.append(f"power less memories, all levels: {less:.3f} mW (own {result['own_less_memories_mw']:.3f} mW "
                   f"and each partition instance's power less its memories)\n")
    else:
        out.append(f"power less memories: {less:.3f} mW (power_mw less macro_power_mw)\n")
    out.append(f"sum {result['summed_mw']:.3f} mW against power_mw {power:.3f} mW: "
               f"{result['difference_pct']:+.2f}%\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Groups the instance power of a sign-off run by what each "
                                                 "instance is, and checks that the groups add up to the run's "
                                                 "power.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--config", required=True, help="the run's configuration, for macro_mw and clocks")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened partition and its own sign-off run")
    parser.add_argument("--depth", type=int, default=2, help="module levels that name a unit")
    parser.add_argument("--rows", type=int, default=14, help="rows of each unit table")
    parser.add_argument("--out", help="text file for the tables")
    parser.add_argument("--json", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        result = breakdown(args)
    except Failure as error:
        print(f"FAIL  {error}")
        print("FAILED: the power breakdown could not be made")
        return 1
    text = render(result, args.rows)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
    if abs(result["difference_pct"]) > TOLERANCE_PCT:
        print(f"FAILED: the groups add up to {result['summed_mw']:.3f} mW, {result['difference_pct']:+.2f}% "
              f"from power_mw, beyond {TOLERANCE_PCT}%")
        return 1
    print(f"pass  the groups add up to power_mw within {TOLERANCE_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
