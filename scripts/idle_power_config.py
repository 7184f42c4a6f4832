#!/usr/bin/env python3
# ==============================================================================
# idle_power_config.py: sign-off configuration for power without traffic
# ==============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def parse(text, path):
    try:
        return tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")


def includes_of(config):
    include = config.get("include", [])
    return [include] if isinstance(include, str) else list(include)


def with_power_keys(text, path, keys=""):
    """The file with the run keys of its [power] table replaced by KEYS."""
    kept = []
    table = None
    removed = 0
    for line in text.splitlines(keepends=True):
        header = re.match(r"\s*\[\[?\s*([\w.]+)\s*\]\]?", line)
        if header:
            table = header.group(1)
        if table == "power" and re.match(r"\s*(workload|from_ns|to_ns)\s*=", line):
            if removed == 0:
                kept.append(keys)
            removed += 1
            continue
        kept.append(line)
    if removed and removed != 3:
        raise Failure(f"{path}: its [power] table sets {removed} of workload, from_ns and to_ns")
    return "".join(kept), removed > 0


def partition_power(path):
    """power_mw of a partition's run whose power check passed."""
    try:
        report = json.loads(read_text(path))
        status = report["checks"]["power"]["status"]
        power = report["figures"]["power_mw"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power check or power_mw ({error})")
    if status != "pass" or not isinstance(power, (int, float)):
        raise Failure(f"{path}: its power check did not pass")
    return power


def run_name(design_path, test):
    """The bench run whose plusargs start with +test=TEST, as sign-off names it."""
    try:
        design = json.loads(read_text(design_path))
        plusargs = design["bench"]["plusargs"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"{design_path}: no bench plusargs ({error})")
    found = [entry for entry in plusargs if entry.split()[0] == f"+test={test}"]
    if len(found) != 1:
        raise Failure(f"{design_path}: {len(found)} bench runs start with +test={test}")
    return ",".join(word.lstrip("+") for word in found[0].split())


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a level's sign-off configuration whose power "
                                                 "check takes a window of another bench run.")
    parser.add_argument("--config", required=True, help="committed configuration of the level")
    parser.add_argument("--out", required=True, help="configuration to write, under the build folder")
    parser.add_argument("--test", required=True, help="bench test whose run gives the window")
    parser.add_argument("--window", required=True,
                        help="simulation log of that run with the line IDLE_WINDOW open_ns A first_request_ns B")
    parser.add_argument("--margin-ns", type=float, default=100.0,
                        help="time kept clear after the opening and before the first request")
    parser.add_argument("--report", action="append", default=[], metavar="MACRO=REPORT",
                        help="report.json of a partition's run, whose power_mw each instance takes")
    args = parser.parse_args()

    try:
        log = read_text(args.window)
        found = re.findall(r"^IDLE_WINDOW open_ns ([\d.]+) first_request_ns ([\d.]+)$", log, re.M)
        if len(found) != 1 or not re.search(r"^BENCH PASS$", log, re.M):
            raise Failure(f"{args.window}: expected one IDLE_WINDOW line and BENCH PASS")
        # The margins, rounded inward to whole 100 ns, keep the reset's and the
        # traffic's last and first edges out of the window.
        args.from_ns = math.ceil((float(found[0][0]) + args.margin_ns) / 100.0) * 100.0
        args.to_ns = math.floor((float(found[0][1]) - args.margin_ns) / 100.0) * 100.0
        if not 0 <= args.from_ns < args.to_ns:
            raise Failure(f"window {args.from_ns} to {args.to_ns} ns is empty")
        partitions = []
        for entry in args.report:
            macro, _, path = entry.partition("=")
            if not path:
                raise Failure(f"--report {entry}: expected MACRO=REPORT")
            partitions.append((macro, partition_power(path)))

        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        text = read_text(args.config)
        config = parse(text, args.config)
        if "design" not in config:
            raise Failure(f"{args.config}: no design")
        for include in includes_of(config):
            if with_power_keys(read_text(include), include)[1]:
                raise Failure(f"{include}: sets the power window, which the copy cannot override")
        names = {macro.get("name") for macro in config.get("macro", [])}
        for include in includes_of(config):
            names |= {macro.get("name") for macro in parse(read_text(include), include).get("macro", [])}
        for macro, _ in partitions:
            if macro not in names:
                raise Failure(f"{args.config}: no [[macro]] named {macro}")

        # A partition counts with its own run's power unless macro_mw names
        # it, and the top finds that run only by the GDS, which a power run
        # does not read. The partitions' idle power is therefore given here.
        workload = run_name(config["design"], args.test)
        keys = (f'workload = "{workload}"\n'
                f"from_ns  = {args.from_ns:g}\n"
                f"to_ns    = {args.to_ns:g}\n")
        keys += "".join(f"macro_mw.{macro} = {power!r}\n" for macro, power in partitions)
        text, had_power = with_power_keys(text, args.config, keys)
        if not had_power:
            raise Failure(f"{args.config}: no workload in its [power] table")
        parse(text, args.out)

        header = (f"# Written by scripts/idle_power_config.py from {args.config}, with the\n"
                  f"# power window of the run {workload} between the ports' opening and\n"
                  f"# its first request\n")
        out.write_text(header + text)
        print(f"wrote {out}: {workload}, {args.from_ns:g} to {args.to_ns:g} ns")
        return 0
    except Failure as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
