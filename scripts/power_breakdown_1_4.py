#!/usr/bin/env python3
# ==============================================================================
# power_breakdown_1_4.py
# Workload power by cell group, hold cells apart
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Figures of report.json that the groups must add up to, in mW
TOLERANCE_MW = 0.0005

# The delay buffers that the clock-tree stage of 1.4 puts ahead of the
# gates carry the clock too, and sign-off counts them in the clock network.
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)_|^clk_(core_root|half_feed|quarter_feed)_delay")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

GROUPS = ["clock network", "sequential", "combinational", "hold cells", "fill, taps, decaps", "macros"]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read the instance table: {error}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path} does not start with the header {' '.join(columns)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                raise CheckError(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6:
                raise CheckError(f"{path}:{number}: the parts do not add up to the total")
            instances[row[0]] = (row[1], internal, switching, leakage, total)
    if not instances:
        raise CheckError(f"{path} lists no instance")
    return instances


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return figures


def read_declared(path):
    """Power stated for each macro master beside its Liberty view, in mW."""
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"cannot read the macro power of {path}: {error}")


def read_hold_lists(folder, stages):
    names = set()
    for stage in stages:
        path = Path(folder) / f"hold_cells_{stage}.txt"
        try:
            lines = path.read_text().split()
        except OSError as error:
            raise CheckError(f"missing hold-cell list: {error}")
        names.update(name.replace("\\", "") for name in lines)
    return names


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def group_of(name, cell):
    if CLOCK_NAME.match(name) or CLOCK_GATE.match(cell):
        return "clock network"
    if MACRO.match(cell):
        return "macros"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if PHYSICAL.match(cell):
        return "fill, taps, decaps"
    return "combinational"


def breakdown(args):
    folder = Path(args.signoff)
    instances = read_instances(folder / "power" / "instances.tsv")
    figures = read_figures(folder / "report.json")
    declared_mw = read_declared(args.limits)
    hold = read_hold_lists(args.hold_lists, args.stages)

    failures = []
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    declared = [0, 0.0]
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = group_of(name, cell)
        if name in hold:
            if group != "combinational":
                failures.append(f"hold cell {name} ({cell}) falls in the group {group}")
            group = "hold cells"
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
        if group == "macros":
            if cell not in declared_mw:
                failures.append(f"macro {name} ({cell}) has no stated power in {args.limits}")
            else:
                declared[0] += 1
                declared[1] += declared_mw[cell]
    removed = len(hold - set(instances))

    def row(label, count, parts, total):
        text = f"{label:<30}{count:>8}"
        text += "".join(f"{value:>13.3f}" if value is not None else f"{'-':>13}" for value in parts)
        return text + f"{total:>11.3f}"

    lines = [f"Workload power of {folder}", ""]
    lines.append(f"{'group':<30}{'cells':>8}{'internal_mw':>13}{'switching_mw':>13}{'leakage_mw':>13}{'total_mw':>11}")
    for group in GROUPS:
        count, internal, switching, leakage, total = sums[group]
        lines.append(row(group, count, (internal, switching, leakage), total))
    lines.append(row("macros, stated power", declared[0], (None, None, None), declared[1]))
    columns = [sum(sums[group][index] for group in GROUPS) for index in range(5)]
    lines.append(row("total", columns[0], columns[1:4], columns[4] + declared[1]))
    lines.append("")
    lines.append(f"Hold cells listed {len(hold)}, of which {removed} are not in the instance table")
    lines.append("")

    # The groups against the report's own figures
    checks = [
        ("clock_power_mw", sums["clock network"][4]),
        ("sequential_power_mw", sums["sequential"][4]),
        ("combinational_power_mw", sum(sums[group][4] for group in
                                       ("combinational", "hold cells", "fill, taps, decaps"))),
        ("macro_power_mw", sums["macros"][4] + declared[1]),
        ("internal_power_mw", columns[1]),
        ("switching_power_mw", columns[2]),
        ("leakage_power_mw", columns[3]),
        ("power_mw", columns[4] + declared[1]),
    ]
    lines.append(f"{'figure':<30}{'groups_mw':>11}{'report_mw':>11}  verdict")
    for name, value in checks:
        verdict = "PASS" if abs(value - figures[name]) <= TOLERANCE_MW else "FAIL"
        if verdict == "FAIL":
            failures.append(f"the groups give {value:.4f} mW for {name}, the report {figures[name]:.4f} mW")
        lines.append(f"{name:<30}{value:>11.3f}{figures[name]:>11.3f}  {verdict}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"POWER BREAKDOWN {'FAIL' if failures else 'PASS'} {figures['power_mw']:.2f} mW")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Workload power by cell group, hold cells apart")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--hold-lists", required=True, help="folder of the hold_cells_STAGE.txt lists")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with the stated macro power")
    args = parser.parse_args()
    try:
        status = breakdown(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("POWER BREAKDOWN FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
