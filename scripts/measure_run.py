#!/usr/bin/env python3
# ==============================================================================
# measure_run.py: peak memory and wall time of one command
# ==============================================================================
"""Run a command and write its wall time and the peak resident memory of its
whole process tree, sampled every two seconds, to a small table.

    measure_run.py OUTPUT -- COMMAND ARGS...

The command's exit status is returned unchanged."""

import os
import subprocess
import sys
import time

SAMPLE_SECONDS = 2.0


def tree_rss_kib(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE") // 1024

    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: measure_run.py OUTPUT -- COMMAND ARGS...")
    output = sys.argv[1]
    command = sys.argv[3:]

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kib(process.pid))
        time.sleep(SAMPLE_SECONDS)
    wall = time.time() - start

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(f"command      {' '.join(command)}\n")
        handle.write(f"exit_status  {process.returncode}\n")
        handle.write(f"wall_minutes {wall / 60:.1f}\n")
        handle.write(f"peak_gib     {peak / 1048576:.1f}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
