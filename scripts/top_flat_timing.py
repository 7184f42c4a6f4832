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
SECTIONS = ["== setup", "== hold", "== violators"]
FIGURE = re.compile(r"FLAT (setup|hold|tns|ths|port_delays|spare_flops|done) (-?\d+(?:\.\d+)?)")
REFERENCE = re.compile(r"FLAT reference (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\d+)")
COUNT = re.compile(r"FLAT (registers|macros) (\d+) timed (\d+) top (\d+)")
UNTIMED = re.compile(r"FLAT untimed (\d+) ?(\S*)")
SCAN = re.compile(r"FLAT scan_inputs (\d+) setup (\S+) hold (\S+)")
PATTERNS = (FIGURE, REFERENCE, COUNT, UNTIMED, SCAN)

# The stock ASAP7 clock gate passes no rising edge while SE or ENA is held
# at 1 (its unconditional CLK to GCLK arc counts as disabled by the
# constant), so a mode that holds scan enable high by case analysis leaves
# every gated register unclocked. Such a mode frees the port instead and
# times it as a static input of the core clock with no delay, as the layout's
# constraints do. With every scan mux and clock gate select free, both inputs
# of each scan flop are timed: the chain paths, the scan ports and scan
# enable to every SE pin, and on top of these the capture paths and the clock
# gates' enable checks at the shift period. Nothing that the held enable
# would time is left out, but the mode's worst path can be one of the added
# ones (the scan inputs' own figure is printed beside it), scan enable's
# paths into reg_clk registers take the one-period crossing bound, and the
# gates' and scan flops' conditional arcs count at their worst.
STATIC_INPUTS = {"shift": ("scan_en", "clk")}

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

    # The constraints of the mode, their port delays kept for later. Read
    # before the tree is declared built, they count from the clock source.
    lines += [
        "set ::flat_port_delays {}",
        "proc flat_keep {command args} {",
        "  lappend ::flat_port_delays [list $command $args]",
        "  uplevel 1 [list flat_$command {*}$args]",
        "}",
        "foreach command {set_input_delay set_output_delay} {",
        "  rename $command flat_$command",
        "  interp alias {} $command {} flat_keep $command",
        "}",
        f"read_sdc {os.path.abspath(args.sdc[mode])}",
    ]
    if mode in STATIC_INPUTS:
        port, clock = STATIC_INPUTS[mode]
        lines += [
            f"unset_case_analysis [get_ports {port}]",
            f"set_input_delay -clock {clock} -max 0.0 [get_ports {port}]",
            f"set_input_delay -clock {clock} -min 0.0 [get_ports {port}]",
        ]
    lines += [
        "set_propagated_clock [all_clocks]",
        # The macros have only a typical view, derated as in the partitions'
        # own constraints.
        *[f"set_timing_derate -early 0.90 -cell_delay [get_lib_cells */{macro}]" for macro in MACROS],
        *[f"set_timing_derate -late  1.10 -cell_delay [get_lib_cells */{macro}]" for macro in MACROS],
        f"read_spef {os.path.abspath(args.spef)}",
    ]
    for instance, spef in copies:
        lines.append(f"read_spef -path {{{instance}}} {os.path.abspath(spef)}")

    # Port delays against the mean clock arrival at the top's own registers,
    # as sign-off times the top with the partitions as blocks. The register
    # nearest that mean is the reference pin, so that its early and late
    # arrivals set the minimum and maximum delays.
    lines += [
        "foreach clock [all_clocks] {",
        "  set name [get_name $clock]",
        "  set arrivals {}",
        "  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {",
        '    if {[get_full_name [[$pin instance] parent]] ne ""} continue',
        "    set early [get_property $pin arrival_min_rise]",
        "    set late [get_property $pin arrival_max_rise]",
        "    if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} continue",
        "    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $pin]",
        "  }",
        "  if {![llength $arrivals]} continue",
        "  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]",
        "  set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $arrivals "
        "{list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]]]",
        "  lassign [lindex $ranked 0] offset label arrival pin",
        "  set ::flat_reference($name) $pin",
        '  puts [format "FLAT reference %s %s %.2f %.2f %d" $name $label $arrival $mean [llength $arrivals]]',
        "}",
        "foreach entry $::flat_port_delays {",
        "  lassign $entry command arguments",
        "  set at [lsearch -exact $arguments -clock]",
        '  if {$at < 0} { error "$command without -clock: $arguments" }',
        "  set name [lindex $arguments [expr {$at + 1}]]",
        '  if {![info exists ::flat_reference($name)]} { error "no register of the top on $name" }',
        "  flat_$command {*}[linsert $arguments [expr {$at + 2}] -reference_pin $::flat_reference($name)]",
        "}",
        'puts "FLAT port_delays [llength $::flat_port_delays]"',
    ]

    # Every register and macro must launch on a clock edge: a clock reaches
    # its clock pin and its output carries that clock's data. A clock gate
    # that passes only the falling edge leaves the first without the second.
    # Spare flops are counted apart, and only where their clock pin is on
    # their group's low tie net, as the specification's spare cells are.
    lines += [
        "set ::flat_untimed {}",
        "set ::flat_spares 0",
        "set counts {registers {0 0 0} macros {0 0 0}}",
        "foreach cell [all_registers -cells] {",
        "  set name [get_full_name $cell]",
        "  if {[regexp {(^|/)spare_([^/]+)_dff_[0-9]+$} $name -> scope group]} {",
        "    set clock_net [get_nets -quiet -of_objects [get_pins -quiet $name/CLK]]",
        "    if {[llength $clock_net] && [regexp \"(^|/)spare_${group}_tielo_net\\$\" [get_full_name $clock_net]]} {",
        "      incr ::flat_spares",
        "      continue",
        "    }",
        "  }",
        f'  set kind [expr {{[get_property $cell ref_name] in {{{" ".join(MACROS)}}} ? "macros" : "registers"}}]',
        "  lassign [dict get $counts $kind] all timed top",
        "  incr all",
        '  if {[get_full_name [$cell parent]] eq ""} { incr top }',
        "  set clocked 0",
        "  set launched 0",
        "  foreach pin [get_pins -of_objects $cell] {",
        "    if {[get_property $pin is_register_clock] && [llength [get_property $pin clocks]]} { set clocked 1 }",
        '    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clock_domains]]} { set launched 1 }',
        "  }",
        "  if {$clocked && $launched} { incr timed } else { lappend ::flat_untimed $name }",
        "  dict set counts $kind [list $all $timed $top]",
        "}",
        "dict for {kind count} $counts { puts [format \"FLAT %s %d timed %d top %d\" $kind {*}$count] }",
        'puts [format "FLAT untimed %d %s" [llength $::flat_untimed] [lindex [lsort $::flat_untimed] 0]]',
        'puts "FLAT spare_flops $::flat_spares"',
    ]

    # Chain paths alone, as a figure beside the mode's worst path
    lines += [
        "set setup {}",
        "set hold {}",
        "set count 0",
        "foreach pin [all_registers -data_pins] {",
        '  if {[get_property $pin lib_pin_name] ne "SI"} continue',
        "  incr count",
        "  set slack [get_property $pin slack_max]",
        "  if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend setup $slack }",
        "  set slack [get_property $pin slack_min]",
        "  if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend hold $slack }",
        "}",
        'set setup [expr {[llength $setup] ? [format %.2f [tcl::mathfunc::min {*}$setup]] : "none"}]',
        'set hold [expr {[llength $hold] ? [format %.2f [tcl::mathfunc::min {*}$hold]] : "none"}]',
        'puts "FLAT scan_inputs $count setup $setup hold $hold"',
    ]

    report = os.path.abspath(os.path.join(args.work, f"{mode}_{corner}.rpt"))
    lines += [
        f"set handle [open {report} w]; puts $handle \"{SECTIONS[0]}\"; close $handle",
        f"report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> {report}",
        f"set handle [open {report} a]; puts $handle \"{SECTIONS[1]}\"; close $handle",
        f"report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> {report}",
        f"set handle [open {report} a]; puts $handle \"{SECTIONS[2]}\"; close $handle",
        "report_check_types -violators >> " + report,
        'puts "FLAT setup [sta::format_time [sta::worst_slack_cmd max] 2]"',
        'puts "FLAT hold [sta::format_time [sta::worst_slack_cmd min] 2]"',
        'puts "FLAT tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"',
        'puts "FLAT ths [sta::format_time [sta::total_negative_slack_cmd min] 2]"',
        'puts "FLAT done 1"',
    ]
    return "\n".join(lines) + "\n"


def run(job):
    mode, corner, script, log, report, command = job
    with open(log, "w") as handle:
        status = subprocess.run(command + [script], stdout=handle, stderr=subprocess.STDOUT).returncode
    figures = {}
    problems = [f"the timer exited with {status}"] if status else []
    for line in open(log).read().splitlines():
        if line.startswith("FLAT "):
            match = next(filter(None, (pattern.fullmatch(line) for pattern in PATTERNS)), None)
            if not match:
                problems.append(f"unparsed line '{line}'")
            elif match.re is REFERENCE:
                figures.setdefault("reference", []).append(match.groups())
            elif match.re is COUNT:
                figures[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            elif match.re is UNTIMED:
                count, first = match.groups()
                figures["untimed"] = int(count)
                if int(count):
                    problems.append(f"{count} registers or macros launch on no clock edge, so their paths go "
                                    f"untimed (first {first})")
            elif match.re is SCAN:
                figures["scan_inputs"] = match.groups()
            else:
                figures[match.group(1)] = float(match.group(2))
        elif re.match(r"(Error|\[ERROR)", line):
            problems.append(line)
    missing = [name for name in ("port_delays", "registers", "macros", "untimed", "spare_flops", "scan_inputs",
                                 "setup", "hold", "tns", "ths", "done") if name not in figures]
    if missing:
        problems.append(f"no result ({', '.join(missing)})")
    if "reference" not in figures:
        problems.append("no reference register")
    for kind in ("registers", "macros"):
        if figures.get(kind, (0,))[0] == 0:
            problems.append(f"no {kind} found")
    if not missing:
        problems += check_report(report, figures)
    return mode, corner, figures, problems


def check_report(path, figures):
    """Every section present, and the worst paths in it agree with the figures."""
    if not os.path.exists(path):
        return [f"no report {path}"]
    text = open(path).read()
    found = [text.find(section) for section in SECTIONS]
    if -1 in found or found != sorted(found):
        return [f"{path}: sections missing or out of order"]
    problems = []
    for number, name in ((0, "setup"), (1, "hold")):
        body = text[found[number]:found[number + 1]]
        slacks = [float(value) for value in re.findall(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", body, re.M)]
        if not slacks:
            problems.append(f"{path}: no path in the {name} section")
        elif abs(min(slacks) - figures[name]) > 0.1:
            problems.append(f"{path}: worst {name} path {min(slacks)} ps, figure {figures[name]} ps")
    return problems

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Times the top flat, with every partition copy's own netlist "
                                                 "and parasitics, in each mode at the slow and fast corner. "
                                                 "Fails unless every register and macro launches on a clock "
                                                 "edge. In shift mode scan enable is timed as a static input, "
                                                 "not held at 1 (see STATIC_INPUTS).")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--spef", required=True, help="parasitics of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=NETLIST,SPEF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta -no_init -exit", help="timer that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=3)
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
            report = os.path.join(args.work, f"{mode}_{corner}.rpt")
            jobs.append((mode, corner, script, log, report, shlex.split(args.sta)))

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, corner, figures, problems in pool.map(run, jobs):
            if all(name in figures for name in ("setup", "hold", "tns", "ths")):
                setup = figures["setup"]
                hold = figures["hold"]
                ok = setup >= 0 and hold >= 0 and not problems
                print(f"{'pass' if ok else 'FAIL'}  {mode:<5} {corner:<5} setup {setup:8.1f} ps (tns {figures['tns']:9.1f}), "
                      f"hold {hold:7.1f} ps (tns {figures['ths']:8.1f})")
            else:
                ok = False
            failures += not ok
            for problem in problems:
                print(f"FAIL  {mode:<5} {corner:<5} {problem}; see {args.work}/{mode}_{corner}.log")
            if "registers" in figures and "macros" in figures:
                registers, timed, top = figures["registers"]
                macros, macros_timed, _ = figures["macros"]
                print(f"note  {mode:<5} {corner:<5} {timed} of {registers} registers timed ({top} in the top), "
                      f"{macros_timed} of {macros} macros, {int(figures.get('spare_flops', 0))} spare flops "
                      f"left out with their clock pins tied low")
            if mode in STATIC_INPUTS:
                port, clock = STATIC_INPUTS[mode]
                print(f"note  {mode:<5} {corner:<5} {port} timed as a static input of {clock}, not held by "
                      f"case analysis, so capture paths are timed too")
            if "scan_inputs" in figures:
                count, setup, hold = figures["scan_inputs"]
                print(f"note  {mode:<5} {corner:<5} worst at the {count} scan inputs (SI): setup {setup} ps, "
                      f"hold {hold} ps")
            for clock, pin, arrival, mean, count in figures.get("reference", []):
                print(f"note  {mode:<5} {corner:<5} {clock} ports against {pin} at {float(arrival):.1f} ps, "
                      f"mean {float(mean):.1f} ps over the top's {count} registers")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
