#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: shift simulation through every scan chain
# ==============================================================================

import argparse
import csv
import glob
import os
import re
import shlex
import subprocess
import sys

CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
FLAVOURS = ["R", "L", "SL"]
MARGIN_CYCLES = 96
PERIOD_NS = 10

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            lengths[chain] = lengths.get(chain, 0) + 1
    return [lengths[chain] for chain in sorted(lengths)]


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", module.group(1), re.M))
    return ports, scan_flops


# The kit ships RVT models only, with its primitives repeated in several
# files. One library is written with each primitive once and each cell in
# every flavour.
def write_cell_library(path):
    primitives = {}
    modules = {}
    for source in sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*_RVT_TT_*.v")):
        text = open(source).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_)R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            handle.write(body + "\n")
        for stem, body in modules.items():
            for flavour in FLAVOURS:
                handle.write(re.sub(rf"\b{stem}R\b", f"{stem}{flavour}", body, count=1) + "\n")
        for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            for flavour in FLAVOURS:
                handle.write(f"module {name}_ASAP7_75t_{flavour}; endmodule\n")

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------


def write_bench(path, top, ports, lengths):
    chains = len(lengths)
    cycles = max(lengths) + MARGIN_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "",
        "  logic clk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sent [CYCLES];",
    ]
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            lines.append(f"  logic {width} {name} = '0;")
            connections.append(f"    .{name}({name})")
        else:
            lines.append(f"  wire {width} {name};")
            connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Bit c of the stream enters at edge c and leaves chain k after edge",
        "  // c + LENGTH[k] - 1, inverted once by each flop.",
        "  initial begin",
        "    int mismatches [CHAINS];",
        "    int checked [CHAINS];",
        "    int failed;",
        "    logic expected;",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches[chain] = 0;",
        "      checked[chain] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      sent[cycle] = CHAINS'($urandom);",
        "      scan_in = sent[cycle];",
        f"      #{PERIOD_NS // 2} clk = 1'b1;",
        f"      #{PERIOD_NS // 2} clk = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1) begin",
        "          expected = sent[cycle - LENGTH[chain] + 1][chain] ^ LENGTH[chain][0];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) mismatches[chain]++;",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d bits checked, %0d wrong\",",
        "               chain, LENGTH[chain], checked[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || checked[chain] < 64) failed++;",
        "    end",
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Shifts a random stream through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written when the chains were stitched")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lengths = read_chains(args.chains)
    ports, scan_flops = read_ports(args.netlist, args.top)
    print(f"{args.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in chains, {scan_flops} scan flops in the netlist")
    if sum(lengths) != scan_flops:
        print(f"FAIL: {scan_flops - sum(lengths)} scan flops are in no chain")
        return 1

    cells = os.path.join(args.work, "cells.v")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    files = os.path.join(args.work, "files.f")
    write_cell_library(cells)
    write_bench(bench, args.top, ports, lengths)
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + [os.path.abspath(m) for m in args.model]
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
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
