#!/usr/bin/env python3
# ==============================================================================
# top_scan_shift.py: shift through the top's chains and partitions
# ==============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import read_chains, read_ports, write_bench, write_cell_library  # noqa: E402

TOP = "rcfl_top"
MAX_SCAN_ENABLE_FANOUT = 64

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def read_instances(netlist, top):
    """Instances of the top module: name, cell and pin-to-net map."""
    text = open(netlist).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def bus_nets(text):
    """Nets of a concatenation, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text.strip("{}").split(",")]
    return [text]


# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------


def check_scan_enable(instances):
    """scan_en reaches every scan flop, clock gate and partition through buffers and pairs of
    inverters alone, never inverted, and no net of its tree drives more than
    MAX_SCAN_ENABLE_FANOUT pins."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net.startswith("{"):
                loads.setdefault(net, []).append((name, cell, pin))
    targets = {name for name, (cell, pins) in instances.items() if "SE" in pins or "scan_en" in pins}
    reached = set()
    inverted = set()
    buffers = 0
    inverters = 0
    depth = 0
    widest = 0
    level = [("scan_en", False)]
    while level:
        following = []
        for net, odd in level:
            widest = max(widest, len(loads.get(net, [])))
            for name, cell, pin in loads.get(net, []):
                if cell.startswith(("BUF", "HB")) and pin == "A":
                    buffers += 1
                    following.append((instances[name][1]["Y"], odd))
                elif cell.startswith(("INV", "CKINV")) and pin == "A":
                    inverters += 1
                    following.append((instances[name][1]["Y"], not odd))
                elif pin in ("SE", "scan_en"):
                    (inverted if odd else reached).add(name)
        level = following
        depth += 1
    missing = targets - reached
    ok = not missing and widest <= MAX_SCAN_ENABLE_FANOUT
    print(f"{'pass' if ok else 'FAIL'}  scan_en: {len(reached)} of {len(targets)} scan flops, clock gates and partitions reached "
          f"through {buffers} buffers and {inverters} inverters in {depth - 1} levels, widest net {widest} pins "
          f"(at most {MAX_SCAN_ENABLE_FANOUT})")
    for name in sorted(inverted)[:5]:
        print(f"      inverted: {name}")
    for name in sorted(missing - inverted)[:5]:
        print(f"      not reached: {name}")
    return ok


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------


def chain_lengths(path, masters, partition_chains):
    """Flops in each top chain: its own flops and the partition chains that it
    passes, in the order of the stitch record."""
    lengths = {}
    own = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            if row["segment"] == "-":
                lengths[chain] = lengths.get(chain, 0) + 1
                own += 1
            else:
                master = masters[row["instance"].replace("\\", "")]
                lengths[chain] = lengths.get(chain, 0) + partition_chains[master][int(row["segment"])]
    return [lengths[chain] for chain in sorted(lengths)], own


def patch_bench(path):
    """The register-clock chain shifts on reg_clk, which follows clk, and
    scan_mode is held high as in shift mode."""
    text = open(path).read()
    text, clocks = re.subn(r"^\s*logic\s+reg_clk = '0;$", "  wire reg_clk;\n  assign reg_clk = clk;", text, flags=re.M)
    text, modes = re.subn(r"^(\s*logic\s+scan_mode) = '0;$", r"\1 = 1'b1;", text, flags=re.M)
    if clocks != 1 or modes != 1:
        sys.exit(f"{path}: reg_clk or scan_mode not found in the bench")
    open(path, "w").write(text)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Shifts a random stream through every chain of the top, "
                                                 "partitions included.")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--chains", required=True, help="chain record of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST,CHAINS",
                        help="netlist and chain record of a partition")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failures = 0

    partition_chains = {}
    partition_netlists = []
    for entry in args.partition:
        module, files = entry.split("=", 1)
        netlist, chains = files.split(",", 1)
        lengths = read_chains(chains)
        _, scan_flops = read_ports(netlist, module)
        ok = sum(lengths) == scan_flops
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {module}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} "
              f"flops, {sum(lengths)} in chains of {scan_flops} scan flops")
        partition_chains[module] = lengths
        partition_netlists.append(os.path.abspath(netlist))

    instances = read_instances(args.netlist, TOP)
    masters = {name: cell for name, (cell, _) in instances.items()}
    ports, scan_flops = read_ports(args.netlist, TOP)
    lengths, own = chain_lengths(args.chains, masters, partition_chains)
    ok = own == scan_flops
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  {TOP}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{own} of its {scan_flops} scan flops in chains")
    for name, (cell, pins) in sorted(instances.items()):
        if cell in partition_chains:
            width = len(partition_chains[cell])
            if len(bus_nets(pins.get("scan_in", ""))) != width:
                print(f"FAIL  {name}: scan_in has not {width} bits")
                failures += 1

    failures += not check_scan_enable(instances)

    cells = os.path.join(args.work, "cells.v")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    files = os.path.join(args.work, "files.f")
    write_cell_library(cells)
    write_bench(bench, TOP, ports, lengths)
    patch_bench(bench)
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + [os.path.abspath(model) for model in args.model] + partition_netlists
                               + [os.path.abspath(args.netlist), bench]) + "\n")

    command = shlex.split(args.simulator) + ["-f", files, "--top", "scan_shift_tb"]
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    output = open(log).read()
    for line in output.splitlines():
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    if "SCAN SHIFT PASS" not in output:
        print(f"FAIL: see {log}")
        failures += 1

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
