#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py: hold buffers of a routed netlist by path class
# ==============================================================================

import argparse
import collections
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CLASSES = ["input ports", "output ports", "partition boundaries", "shift paths", "register to register"]
SCAN_PIN = "SI"
SCAN_PORTS = ("scan_in", "scan_out")


class Failure(Exception):
    pass

# ------------------------------------------------------------------------------
# Liberty: pin directions, buffers and sequential cells
# ------------------------------------------------------------------------------


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    if not starts:
        raise Failure(f"{path}: no cell found")
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")\s]+)"?\s*\)', body)]
        for index, (pin_start, pin) in enumerate(pin_starts):
            pin_end = pin_starts[index + 1][0] if index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            if not direction:
                raise Failure(f"{path}: pin {pin} of cell {name} has no direction")
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin] = {
                "direction": direction.group(1),
                "function": function.group(1).strip() if function else None,
                "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
            }
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        cells[name] = {
            "pins": {pin: data["direction"] for pin, data in pins.items()},
            "buffer": len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"] == inputs[0],
            "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
            "clock_pins": {pin for pin, data in pins.items() if data["clock"]},
        }

# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------


TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+) |
    (?P<number>\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<punct>[(){}\[\]:;,.=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "punct" and value == "(" and text.startswith("(*", position):
            raise Failure(f"{path}:{line}: attributes are not handled")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise Failure(f"{self.path}:{token[2]}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def at(self, value):
        return self.index < len(self.tokens) and self.tokens[self.index][1] == value

    def number(self):
        return int(self.take(kind="number")[1])

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low


def bus_bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_module(path, top=None, header_only=False):
    """Ports (name: (direction, bits)), wires and instances of one module."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if header_only:
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise Failure(f"{path}: no module {top}")
        body = match.group(1)
        text = "module " + top + body[:body.index(";") + 1]
        for statement in re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", body, re.M):
            text += "\n" + statement
        text += "\nendmodule\n"
    tokens = tokenize(text, path)
    parser = Parser(tokens, path)
    modules = {}
    while parser.index < len(tokens):
        parser.take("module")
        name = parser.take(kind="name")[1]
        module = {"ports": {}, "order": [], "wires": {}, "instances": []}
        if parser.at("("):
            parser.take("(")
            while not parser.at(")"):
                module["order"].append(parser.take(kind="name")[1])
                if parser.at(","):
                    parser.take(",")
            parser.take(")")
        parser.take(";")
        while not parser.at("endmodule"):
            kind, word, line = parser.peek()
            if word in ("input", "output", "inout", "wire"):
                parser.take()
                bits = [None]
                if parser.at("["):
                    bits = bus_bits(*parser.range())
                while True:
                    net = parser.take(kind="name")[1]
                    module["wires"][net] = bits
                    if word != "wire":
                        module["ports"][net] = (word, bits)
                    if parser.at(";"):
                        break
                    parser.take(",")
                parser.take(";")
            elif word == "assign":
                raise Failure(f"{path}:{line}: assign statements are not handled")
            elif kind == "name":
                cell = parser.take()[1]
                if parser.at("#"):
                    raise Failure(f"{path}:{line}: parameters of {cell} are not handled")
                instance = parser.take(kind="name")[1]
                parser.take("(")
                pins = []
                while not parser.at(")"):
                    parser.take(".")
                    pin = parser.take(kind="name")[1]
                    parser.take("(")
                    expression = None if parser.at(")") else expression_of(parser)
                    parser.take(")")
                    pins.append((pin, expression))
                    if parser.at(","):
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module["instances"].append((cell, instance, pins, line))
            else:
                raise Failure(f"{path}:{line}: cannot parse {word!r}")
        parser.take("endmodule")
        modules[name] = module
    if top is None:
        if len(modules) != 1:
            raise Failure(f"{path}: {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    return top, modules[top]


def expression_of(parser):
    """A connection as a nested tuple, resolved to bits later."""
    kind, word, line = parser.peek()
    if word == "{":
        parser.take("{")
        parts = [expression_of(parser)]
        while parser.at(","):
            parser.take(",")
            parts.append(expression_of(parser))
        if parser.at("{"):
            raise Failure(f"{parser.path}:{line}: replication is not handled")
        parser.take("}")
        return ("concat", parts, line)
    if kind == "constant":
        parser.take()
        size, value = word.split("'")
        if not size:
            raise Failure(f"{parser.path}:{line}: unsized constant {word}")
        return ("const", int(size), line)
    if kind == "name":
        parser.take()
        if parser.at("["):
            parser.take("[")
            high = parser.number()
            low = high
            if parser.at(":"):
                parser.take(":")
                low = parser.number()
            parser.take("]")
            return ("select", word, high, low, line)
        return ("net", word, line)
    raise Failure(f"{parser.path}:{line}: cannot parse connection {word!r}")


def resolve(expression, wires, path):
    """Bits of a connection, MSB first: (net, index) or ('const', None)."""
    tag = expression[0]
    if tag == "concat":
        return [bit for part in expression[1] for bit in resolve(part, wires, path)]
    if tag == "const":
        return [("'const", None)] * expression[1]
    if tag == "net":
        _, name, line = expression
        if name not in wires:
            raise Failure(f"{path}:{line}: undeclared net {name}")
        return [(name, index) for index in wires[name]]
    _, name, high, low, line = expression
    if name not in wires or wires[name] == [None]:
        raise Failure(f"{path}:{line}: select of undeclared or scalar net {name}")
    bits = bus_bits(high, low)
    if any(index not in wires[name] for index in bits):
        raise Failure(f"{path}:{line}: {name}[{high}:{low}] outside its range")
    return [(name, index) for index in bits]


def bit_name(net, index):
    return net if index is None else f"{net}[{index}]"

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------


class Netlist:
    def __init__(self, path, module, cells, partitions):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.cells = {}
        self.partitions = {}
        self.inputs = {}
        for port, (direction, bits) in module["ports"].items():
            for index in bits:
                if direction == "input":
                    self.drivers[(port, index)].append(("port", bit_name(port, index)))
                elif direction == "output":
                    self.loads[(port, index)].append(("port", bit_name(port, index)))
                else:
                    raise Failure(f"{path}: inout port {port} is not handled")
        wires = module["wires"]
        for cell, instance, pins, line in module["instances"]:
            if cell in cells:
                library = cells[cell]
                self.cells[instance] = cell
                for pin, expression in pins:
                    if pin not in library["pins"]:
                        raise Failure(f"{path}:{line}: {cell} has no pin {pin}")
                    if expression is None:
                        continue
                    bits = resolve(expression, wires, path)
                    if len(bits) != 1:
                        raise Failure(f"{path}:{line}: {instance}/{pin} takes {len(bits)} bits")
                    self.connect(bits[0], library["pins"][pin], ("pin", instance, pin), path, line)
                    if library["pins"][pin] == "input":
                        self.inputs[(instance, pin)] = bits[0]
            elif cell in partitions:
                ports = partitions[cell]
                self.partitions[instance] = cell
                for pin, expression in pins:
                    if pin not in ports:
                        raise Failure(f"{path}:{line}: {cell} has no pin {pin}")
                    if expression is None:
                        continue
                    direction, indices = ports[pin]
                    bits = resolve(expression, wires, path)
                    if len(bits) != len(indices):
                        raise Failure(f"{path}:{line}: {instance}/{pin} takes {len(indices)} bits, given {len(bits)}")
                    for index, bit in zip(indices, bits):
                        self.connect(bit, direction, ("partition", instance, bit_name(pin, index)), path, line)
            else:
                raise Failure(f"{path}:{line}: cell {cell} of {instance} is in no Liberty file or partition netlist")

    def connect(self, bit, direction, terminal, path, line):
        if bit[0] == "'const":
            return
        if direction == "output":
            self.drivers[bit].append(terminal)
        elif direction == "input":
            self.loads[bit].append(terminal)
        else:
            raise Failure(f"{path}:{line}: {direction} pin {terminal[1]}/{terminal[2]} is not handled")

    def driver(self, bit):
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1:
            raise Failure(f"net {bit_name(*bit)} has {len(drivers)} drivers")
        return drivers[0]

# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------


def classify(netlist, cells, pattern):
    sys.setrecursionlimit(100000)
    holds = sorted((instance for instance in netlist.cells if pattern.fullmatch(instance)),
                   key=lambda name: (len(name), name))
    if not holds:
        raise Failure(f"no instance matches {pattern.pattern}")

    # Output net of every buffer
    outputs = {}
    for bit, drivers in netlist.drivers.items():
        for terminal in drivers:
            if terminal[0] == "pin":
                outputs[terminal[1]] = bit
    buffers = {instance for instance, cell in netlist.cells.items() if cells[cell]["buffer"]}
    for instance in holds:
        if instance not in buffers:
            raise Failure(f"{instance} ({netlist.cells[instance]}) is not a buffer")

    def input_net(instance):
        cell = cells[netlist.cells[instance]]
        pin = next(pin for pin, direction in cell["pins"].items() if direction == "input")
        if (instance, pin) not in netlist.inputs:
            raise Failure(f"{instance}/{pin} is unconnected")
        return netlist.inputs[(instance, pin)]

    # Back through buffers to the source
    def source(instance):
        seen = set()
        net = input_net(instance)
        while True:
            terminal = netlist.driver(net)
            if terminal[0] == "pin" and terminal[1] in buffers:
                if terminal[1] in seen:
                    raise Failure(f"buffer loop at {terminal[1]}")
                seen.add(terminal[1])
                net = input_net(terminal[1])
                continue
            return terminal, net

    # Forward through buffers to the sinks
    sinks_of = {}

    def sinks(instance):
        if instance in sinks_of:
            return sinks_of[instance]
        sinks_of[instance] = None
        found = set()
        for terminal in netlist.loads.get(outputs[instance], []):
            if terminal[0] == "pin" and terminal[1] in buffers:
                below = sinks(terminal[1])
                if below is None:
                    raise Failure(f"buffer loop at {terminal[1]}")
                found |= below
            else:
                found.add(terminal)
        if not found:
            raise Failure(f"{instance} drives nothing")
        sinks_of[instance] = frozenset(found)
        return sinks_of[instance]

    def scan_input(terminal):
        if terminal[0] == "pin":
            cell = cells[netlist.cells[terminal[1]]]
            return cell["sequential"] and terminal[2] == SCAN_PIN
        name = terminal[-1]
        return name.startswith(tuple(f"{port}[" for port in SCAN_PORTS)) or name in SCAN_PORTS

    # Launch points of a net, back through combinational cells
    launches_of = {}

    def launches(net):
        if net in launches_of:
            if launches_of[net] is None:
                raise Failure(f"combinational loop through {bit_name(*net)}")
            return launches_of[net]
        launches_of[net] = None
        terminal = netlist.driver(net)
        if terminal[0] == "port":
            found = {"port"}
        elif terminal[0] == "partition":
            found = {"partition"}
        else:
            cell = cells[netlist.cells[terminal[1]]]
            pins = [pin for pin, direction in cell["pins"].items()
                    if direction == "input" and pin not in cell["clock_pins"]]
            if cell["sequential"]:
                found = {"register"}
            elif not pins:
                found = {"constant"}
            else:
                found = set()
                for pin in pins:
                    if (terminal[1], pin) in netlist.inputs:
                        found |= launches(netlist.inputs[(terminal[1], pin)])
        launches_of[net] = frozenset(found)
        return launches_of[net]

    # A tie cell has no inputs, and a hold buffer behind one has no path.
    def has_inputs(instance):
        return "input" in cells[netlist.cells[instance]]["pins"].values()

    rows = []
    for instance in holds:
        if instance not in outputs:
            raise Failure(f"{instance} has no output net")
        start, root = source(instance)
        ends = sinks(instance)
        for terminal in ends:
            if terminal[0] == "pin":
                cell = cells[netlist.cells[terminal[1]]]
                if terminal[2] in cell["clock_pins"]:
                    raise Failure(f"{instance} reaches the clock pin {terminal[1]}/{terminal[2]}")
        shift_only = all(scan_input(terminal) for terminal in ends)
        if start[0] == "port":
            kind = "input ports"
        elif start[0] == "partition" or any(terminal[0] == "partition" for terminal in ends):
            kind = "partition boundaries"
        elif start[0] == "pin" and shift_only:
            kind = "shift paths"
        elif start[0] == "pin" and any(terminal[0] == "port" for terminal in ends):
            kind = "output ports"
        elif start[0] == "pin" and has_inputs(start[1]) and not any(terminal[0] == "port" for terminal in ends):
            kind = "register to register"
        else:
            raise Failure(f"{instance}: no class for a path from {describe(start)} to "
                          f"{', '.join(sorted(describe(terminal) for terminal in ends))}")
        fed = launches(root) - {"constant"}
        rows.append({"instance": instance, "cell": netlist.cells[instance], "class": kind,
                     "source": describe(start), "root": bit_name(*root), "shift_only": shift_only,
                     "inputs_only": fed == {"port"}, "any_input": "port" in fed,
                     "sinks": sorted(describe(terminal) for terminal in ends)})
    return rows


def describe(terminal):
    if terminal[0] == "port":
        return terminal[1]
    return f"{terminal[1]}/{terminal[2]}"


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)

# ------------------------------------------------------------------------------
# Timing of each class
# ------------------------------------------------------------------------------

LIBRARY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CORNERS = {"slow": ("SS", "max"), "fast": ("FF", "min")}

# The kit's clock gate passes no rising edge while its test enable is held at
# 1, so shift mode's case analysis on scan enable would leave every gated
# register unclocked. That mode frees the port and times it as a static input
# of the core clock, as the layout's constraints and the flat timing do, with
# no hold check, since it changes only while the clocks are stopped. The scan
# paths are then timed as in shift, with the capture paths beside them.
STATIC_INPUTS = {"shift": ("scan_en", "clk")}


def slug(kind):
    return kind.replace(" ", "_")


def session(mode, corner, args, classes):
    """One mode at one corner, on the top's netlist with the partitions' views."""
    tag, side = CORNERS[corner]
    lines = ["sta::set_thread_count 1"]
    for path in sorted(glob.glob(f"{LIBRARY_DIR}/asap7sc7p5t_*_*VT_{tag}_nldm_*.lib*")):
        if re.search(r"_(R|L|SL)VT_", path) and "DFFHQN" not in path:
            lines.append(f"read_liberty {path}")
    for cell, views in sorted(args.views.items()):
        if corner not in views:
            raise Failure(f"no {corner} view of {cell}")
        lines.append(f"read_liberty {os.path.abspath(views[corner])}")
    spef = os.path.abspath(args.spef)
    # The constraints measure the mean clock arrival when they are read, so the
    # parasitics come first, and again after the constraints' loads.
    lines += [
        f"read_verilog {os.path.abspath(args.netlist)}",
        f"link_design {args.top}",
        f"read_spef {spef}",
        "set ::clock_tree_built 1",
        f"read_sdc {os.path.abspath(args.sdc[mode])}",
    ]
    if mode in STATIC_INPUTS:
        port, clock = STATIC_INPUTS[mode]
        lines += [
            f"unset_case_analysis [get_ports {port}]",
            f"set_input_delay -clock {clock} -max 0.0 [get_ports {port}]",
            f"set_input_delay -clock {clock} -min 0.0 [get_ports {port}]",
            f"set_false_path -hold -from [get_ports {port}]",
        ]
    lines += [
        "set_propagated_clock [all_clocks]",
        f"read_spef {spef}",
        'foreach name [lsort [array names ::clock_arrival::chosen]] { puts "REFERENCE $name" }',
        # A register that no clock reaches has no timed path.
        "set unclocked {}",
        "foreach clock [all_clocks] {",
        "  foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {",
        "    set early [get_property $pin arrival_min_rise]",
        "    set late [get_property $pin arrival_max_rise]",
        "    if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {",
        "      lappend unclocked [get_full_name $pin]",
        "    }",
        "  }",
        "}",
        'puts "UNCLOCKED [llength $unclocked] [lindex [lsort $unclocked] 0]"',
    ]

    base = os.path.abspath(os.path.join(args.work, f"{mode}_{corner}"))
    options = f"-path_delay {side} -group_path_count 1 -format full_clock_expanded -fields {{slew cap fanout}} -digits 1"
    every = []
    for kind in CLASSES:
        pins = [f"{row['instance']}/{row['output']}" for row in classes[kind]]
        every += pins
        if not pins:
            continue
        lines.append(f"set pins [get_pins {{{' '.join(pins)}}}]")
        lines.append(f"report_checks {options} -through $pins > {base}.{slug(kind)}.rpt")
    lines.append(f"report_checks {options} > {base}.all.rpt")
    lines.append(f"report_checks {options} -from [all_inputs -no_clocks] > {base}.inputs.rpt")

    # Hold buffers taken out: their cell delays set to zero, wires kept
    if side == "min":
        for kind in CLASSES:
            for row in classes[kind]:
                lines.append(f"sta::set_assigned_delay -cell -min -from {row['instance']}/{row['input']} "
                             f"-to {row['instance']}/{row['output']} 0")
        for kind in CLASSES:
            if classes[kind]:
                pins = [f"{row['instance']}/{row['output']}" for row in classes[kind]]
                lines.append(f"set pins [get_pins {{{' '.join(pins)}}}]")
                lines.append(f"report_checks {options} -through $pins > {base}.{slug(kind)}.unbuffered.rpt")
        lines.append(f"report_checks {options} -from [all_inputs -no_clocks] > {base}.inputs.unbuffered.rpt")
        lines.append(f"report_checks -path_delay min -from [all_inputs -no_clocks] -slack_max {max(args.thresholds)} "
                     f"-group_path_count 100000 -endpoint_path_count 1 -format end > {base}.inputs.unbuffered.ends.rpt")
    lines.append('puts "HOLD_BUFFERS done"')
    return "\n".join(lines) + "\n"


def worst_path(path):
    """Slack, startpoint and lines of the worst path in a report; None where it found no path."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    text = open(path).read()
    if re.fullmatch(r"\s*No paths found\.\s*", text):
        return None
    paths = [chunk for chunk in re.split(r"(?m)^(?=Startpoint: )", text) if chunk.strip()]
    found = []
    for chunk in paths:
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", chunk, re.M)
        start = re.match(r"Startpoint: (\S+)", chunk)
        if not slack or not start:
            raise Failure(f"{path}: cannot parse a path ({chunk.strip().splitlines()[0]})")
        found.append((float(slack.group(1)), start.group(1), chunk.rstrip()))
    if not found:
        raise Failure(f"{path}: no path and no 'No paths found'")
    return min(found)


def endpoint_slacks(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    text = open(path).read()
    if re.fullmatch(r"\s*(No paths found\.)?\s*", text):
        return []
    rows = re.findall(r"^\S+ .*\s(-?\d+(?:\.\d+)?) \((?:VIOLATED|MET)\)\s*$", text, re.M)
    if not rows:
        raise Failure(f"{path}: cannot parse the endpoint list")
    return [float(value) for value in rows]


def run_timing(args, classes):
    jobs = []
    for mode in args.sdc:
        for corner in CORNERS:
            script = os.path.join(args.work, f"{mode}_{corner}.tcl")
            with open(script, "w") as handle:
                handle.write(session(mode, corner, args, classes))
            jobs.append((mode, corner, script, os.path.join(args.work, f"{mode}_{corner}.log")))

    def run(job):
        mode, corner, script, log = job
        with open(log, "w") as handle:
            subprocess.run(shlex.split(args.sta) + [script], stdout=handle, stderr=subprocess.STDOUT)
        return job

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(run, jobs))
    for mode, corner, script, log in done:
        text = open(log).read()
        if "HOLD_BUFFERS done" not in text:
            raise Failure(f"{log}: the timer stopped early")
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        if errors:
            raise Failure(f"{log}: {errors[0]}")
        unclocked = re.search(r"^UNCLOCKED (\d+) ?(\S*)$", text, re.M)
        if not unclocked:
            raise Failure(f"{log}: no count of unclocked registers")
        if int(unclocked.group(1)):
            raise Failure(f"{log}: {unclocked.group(1)} registers get no clock arrival, so their paths go untimed "
                          f"(first {unclocked.group(2)})")
        references = re.findall(r"^REFERENCE (\S+)", text, re.M)
        print(f"note  {mode} {corner}: port delays against {', '.join(references) or 'the clock source'}")

    results = {}
    for mode in args.sdc:
        for corner, (tag, side) in CORNERS.items():
            base = os.path.join(args.work, f"{mode}_{corner}")
            for kind in CLASSES + ["all", "inputs"]:
                if kind in CLASSES and not classes[kind]:
                    continue
                results[(mode, tag, kind)] = worst_path(f"{base}.{slug(kind)}.rpt")
                if side == "min" and kind != "all":
                    results[(mode, tag, kind, "unbuffered")] = worst_path(f"{base}.{slug(kind)}.unbuffered.rpt")
            if side == "min":
                results[(mode, tag, "ends")] = endpoint_slacks(f"{base}.inputs.unbuffered.ends.rpt")
    return results

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def figure(result):
    return "no path" if result is None else f"{result[0]:+8.1f}"


def route(result, pattern):
    """Start, end and the hold buffers passed by a reported path."""
    if result is None:
        return ""
    slack, start, chunk = result
    end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
    if not end:
        raise Failure(f"path from {start} has no endpoint")
    passed = [name for name in re.findall(r"\s[\^v] (\S+)/\S+ \(", chunk) if pattern.fullmatch(name)]
    return f"{start} -> {end.group(1)}, {len(dict.fromkeys(passed))} hold buffers"


def main():
    parser = argparse.ArgumentParser(description="Finds the hold buffers of a routed netlist, follows each through "
                                                 "buffers to its source and sinks, counts them by path class and, "
                                                 "given parasitics and constraints, times each class.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--top", default=None, help="module name, when the netlist holds several")
    parser.add_argument("--liberty", action="append", default=[], metavar="GLOB", help="standard cell Liberty files")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=NETLIST",
                        help="netlist of a partition, for its pin directions and widths")
    parser.add_argument("--log", action="append", default=[], metavar="GLOB",
                        help="flow logs whose repair summaries count the hold buffers inserted")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold buffers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef", help="parasitics of the level; with --sdc and --view, times each class")
    parser.add_argument("--view", action="append", default=[], metavar="CELL:CORNER=LIB")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC")
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--most", type=int, default=None,
                        help="fails when the netlist holds more hold buffers than this")
    parser.add_argument("--thresholds", default="0,20,65",
                        help="hold slacks in ps at which input endpoints are counted, with every hold buffer "
                             "at zero delay")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        args.thresholds = [float(value) for value in args.thresholds.split(",")]
        return report(args)
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        print("FAILED: the hold buffers could not be classified or timed")
        return 1


def report(args):
    cells = {}
    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        raise Failure("no Liberty file given or found")
    for path in paths:
        read_liberty(path, cells)
    partitions = {}
    for entry in args.partition:
        cell, path = entry.split("=", 1)
        _, module = read_module(path, cell, header_only=True)
        partitions[cell] = module["ports"]
    top, module = read_module(args.netlist, args.top)
    args.top = top
    netlist = Netlist(args.netlist, module, cells, partitions)
    rows = classify(netlist, cells, re.compile(args.pattern))

    # Repair summaries of the flow
    logs = sorted({path for pattern in args.log for path in glob.glob(pattern)})
    if args.log and not logs:
        raise Failure("no flow log found")
    inserted = 0
    for path in logs:
        for count in re.findall(r"Inserted (\d+) hold buffers", open(path, errors="replace").read()):
            inserted += int(count)
    if logs:
        print(f"note  the flow's repair inserted {inserted} hold buffers ({len(logs)} logs); "
              f"{len(rows)} stand in the netlist")
        if len(rows) > inserted:
            raise Failure(f"{len(rows)} instances match {args.pattern}, more than the {inserted} that repair inserted")

    # Buffer pins for the timer
    for row in rows:
        library = cells[row["cell"]]
        row["input"] = next(pin for pin, direction in library["pins"].items() if direction == "input")
        row["output"] = next(pin for pin, direction in library["pins"].items() if direction == "output")
    classes = {kind: [row for row in rows if row["class"] == kind] for kind in CLASSES}

    with open(os.path.join(args.work, "hold_buffers.tsv"), "w") as handle:
        handle.write("instance\tcell\tclass\tshift_only\tinputs_only\tany_input\tsource\tsinks\n")
        for row in rows:
            handle.write(f"{row['instance']}\t{row['cell']}\t{row['class']}\t{int(row['shift_only'])}\t"
                         f"{int(row['inputs_only'])}\t{int(row['any_input'])}\t{row['source']}\t{' '.join(row['sinks'])}\n")

    results = {}
    if args.spef or args.sdc or args.view:
        if not (args.spef and args.sdc and args.view):
            raise Failure("timing needs --spef, --sdc and --view together")
        args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
        views = collections.defaultdict(dict)
        for entry in args.view:
            key, path = entry.split("=", 1)
            cell, corner = key.split(":")
            views[cell][corner] = path
        args.views = views
        results = run_timing(args, classes)

    # Counts
    print(f"\n{'class':<22} {'buffers':>7} {'chains':>6} {'shift':>6} {'inputs':>6} {'input':>6}  sources")
    print(f"{'':<22} {'':>7} {'':>6} {'only':>6} {'only':>6} {'cone':>6}")
    for kind in CLASSES + ["total"]:
        members = rows if kind == "total" else classes[kind]
        if kind == "input ports":
            groups = collections.Counter(port_group(row["source"]) for row in members)
        elif kind == "partition boundaries":
            groups = collections.Counter(row["source"].split("/")[0] if "/" in row["source"] and
                                         row["source"].split("/")[0] in netlist.partitions else "to a partition"
                                         for row in members)
        else:
            groups = collections.Counter()
        print(f"{kind:<22} {len(members):>7} {len({row['root'] for row in members}):>6} "
              f"{sum(row['shift_only'] for row in members):>6} {sum(row['inputs_only'] for row in members):>6} "
              f"{sum(row['any_input'] for row in members):>6}  "
              f"{', '.join(f'{name} {count}' for name, count in groups.most_common())}")

    # Slack of each class
    pattern = re.compile(args.pattern)
    for mode in (args.sdc if results else []):
        print(f"\n{mode}: worst slack in ps of a path through each class's buffers")
        print(f"  {'class':<22} {'setup SS':>9} {'hold FF':>9} {'hold FF,':>9}")
        print(f"  {'':<22} {'':>9} {'':>9} {'no buffer':>9}")
        for kind in CLASSES + ["inputs", "all"]:
            if kind in CLASSES and not classes[kind]:
                continue
            label = {"all": "every path", "inputs": "from input ports"}.get(kind, kind)
            unbuffered = figure(results[(mode, "FF", kind, "unbuffered")]) if kind != "all" else ""
            print(f"  {label:<22} {figure(results[(mode, 'SS', kind)]):>9} {figure(results[(mode, 'FF', kind)]):>9} "
                  f"{unbuffered:>9}")
        for kind in CLASSES + ["inputs", "all"]:
            if kind in CLASSES and not classes[kind]:
                continue
            for tag, check in (("SS", "setup"), ("FF", "hold")):
                text = route(results[(mode, tag, kind)], pattern)
                if text:
                    print(f"  {kind:<22} {check:<5} {text}")
        ends = results[(mode, "FF", "ends")]
        print("  input endpoints with hold slack at FF, every hold buffer at zero delay, below "
              + ", ".join(f"{level:g} ps: {sum(value < level for value in ends)}" for level in sorted(args.thresholds)))
    if args.most is not None and len(rows) > args.most:
        print(f"FAIL  {len(rows)} hold buffers, more than {args.most}")
        print("FAILED: too many hold buffers")
        return 1
    if args.most is not None:
        print(f"pass  {len(rows)} hold buffers, at most {args.most}")
    print("PASSED: every hold buffer classified" + (f" and timed in {' and '.join(args.sdc)} mode" if results else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
