#!/usr/bin/env python3
# ==============================================================================
# eco_timing_1_6.py
# Slack table of the ECO groups, 1.5 against 1.6
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("perform registers", "read_hold[1]", "completion_ready", "clock-gate enables", "slot grants",
          "whole design")
LINE = re.compile(r"^GROUP (.+?)\s+(\S+)\s+(\S+)\s*$")


def read_log(path):
    """Setup and hold slack of each group, or an error naming what is missing."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    found = {}
    for line in path.read_text(errors="replace").splitlines():
        match = LINE.match(line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise ValueError(f"{path} has no line for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO groups of 1.5 and 1.6 in every mode and corner.")
    parser.add_argument("folder", help="folder of the logs, named RELEASE_MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    problems = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                before = read_log(folder / f"1_5_{mode}_{corner}.log")
                after = read_log(folder / f"1_6_{mode}_{corner}.log")
            except ValueError as error:
                problems.append(str(error))
                continue
            for group in GROUPS:
                rows.append((mode, corner, group) + before[group] + after[group])
                for kind, value in zip(("setup", "hold"), after[group]):
                    try:
                        slack = float(value)
                    except ValueError:
                        problems.append(f"{group} {kind} at {mode} {corner} is {value}")
                        continue
                    if slack < 0:
                        problems.append(f"{group} {kind} slack {slack:.1f} ps at {mode} {corner}")

    print(f"{'mode':6} {'corner':6} {'group':20} {'setup 1.5':>10} {'hold 1.5':>10} {'setup 1.6':>10} {'hold 1.6':>10}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:20} {row[3]:>10} {row[4]:>10} {row[5]:>10} {row[6]:>10}")
    if problems:
        print(f"ECO TIMING FAIL: {len(problems)} problems, first: {problems[0]}")
        return 1
    print(f"ECO TIMING PASS: {len(rows)} group slacks of 1.6 at or above zero in "
          f"{len(arguments.modes)} modes and {len(arguments.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
