#!/usr/bin/env python3
# ==============================================================================
# top_flat_timing.py: setup and hold across the hierarchy
# ==============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIBRARY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ["fakeregfile_128x64", "fakeram_256x128"]
TOP = "rcfl_top"

# ------------------------------------------------------------------------------
# Session script
# ------------------------------------------------------------------------------


def session(mode, corner, args, modules, copies):
    """One mode at one corner, so that no corner's delays reach another."""
    tag = CORNERS[corner]
    lines = []
    for path in sorted(glob.glob(f"{LIBRARY_DIR}/asap7sc7p5t_*_*VT_{tag}_nldm_*.lib*")):
        if re.search(r"_(R|L|SL)VT_", path) and "DFFHQN" not in path:
            lines.append(f"read_liberty {path}")
    for macro in MACROS:
        lines.append(f"read_liberty {LIBRARY_DIR}/{macro}.lib")
    for netlist in modules + [args.netlist]:
        lines.append(f"read_verilog {os.path.abspath(netlist)}")
    lines.append(f"link_design {TOP}")

    # The constraints of the mode, with port budgets against the built tree
    lines += [
        "set ::clock_tree_built 1",
        f"read_sdc {os.path.abspath(args.sdc[mode])}",
        "set_propagated_clock [all_clocks]",
        # The macros have only a typical view, derated as in the partitions'
        # own constraints.
        *[f"set_timing_derate -early 0.90 -cell_delay [get_lib_cells */{macro}]" for macro in MACROS],
        *[f"set_timing_derate -late  1.10 -cell_delay [get_lib_cells */{macro}]" for macro in MACROS],
        f"read_spef {os.path.abspath(args.spef)}",
    ]
    for instance, spef in copies:
        lines.append(f"read_spef -path {{{instance}}} {os.path.abspath(spef)}")

    report = os.path.abspath(os.path.join(args.work, f"{mode}_{corner}.rpt"))
    lines += [
        f"report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > {report}",
        f"report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> {report}",
        "report_check_types -violators >> " + report,
        'puts "FLAT setup [sta::format_time [sta::worst_slack_cmd max] 2]"',
        'puts "FLAT hold [sta::format_time [sta::worst_slack_cmd min] 2]"',
        'puts "FLAT tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"',
        'puts "FLAT ths [sta::format_time [sta::total_negative_slack_cmd min] 2]"',
    ]
    return "\n".join(lines) + "\n"


def run(job):
    mode, corner, script, log, command = job
    with open(log, "w") as handle:
        subprocess.run(command + [script], stdout=handle, stderr=subprocess.STDOUT)
    figures = {}
    for name, value in re.findall(r"^FLAT (\w+) (\S+)", open(log).read(), re.M):
        figures[name] = value
    return mode, corner, figures

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Times the top flat, with every partition copy's own netlist "
                                                 "and parasitics, in each mode at the slow and fast corner.")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--spef", required=True, help="parasitics of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=NETLIST,SPEF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    os.makedirs(args.work, exist_ok=True)

    modules = []
    copies = []
    for entry in args.partition:
        instance, files = entry.split("=", 1)
        netlist, spef = files.split(",", 1)
        if netlist not in modules:
            modules.append(netlist)
        copies.append((instance, spef))

    jobs = []
    for mode in args.sdc:
        for corner in CORNERS:
            script = os.path.join(args.work, f"{mode}_{corner}.tcl")
            open(script, "w").write(session(mode, corner, args, modules, copies))
            log = os.path.join(args.work, f"{mode}_{corner}.log")
            jobs.append((mode, corner, script, log, shlex.split(args.sta)))

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, corner, figures in pool.map(run, jobs):
            missing = [name for name in ("setup", "hold", "tns", "ths") if name not in figures]
            if missing:
                print(f"FAIL  {mode:<5} {corner:<5} no result ({', '.join(missing)}); see {args.work}/{mode}_{corner}.log")
                failures += 1
                continue
            setup = float(figures["setup"])
            hold = float(figures["hold"])
            ok = setup >= 0 and hold >= 0
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  {mode:<5} {corner:<5} setup {setup:8.1f} ps (tns {float(figures['tns']):9.1f}), "
                  f"hold {hold:7.1f} ps (tns {float(figures['ths']):8.1f})")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
