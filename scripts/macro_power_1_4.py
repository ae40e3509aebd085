#!/usr/bin/env python3
# ==============================================================================
# macro_power_1_4.py
# Workload power of each macro instance, release beside release
# ==============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO = re.compile(r"^fake(ram|regfile)")

# The two halves of a memory in 1.0 to 1.3 (u_last_lo, u_last_hi) count as
# the one wide macro that replaces them in 1.4 (u_last).
HALF = re.compile(r"_(lo|hi)$")

# Macros and stated power must add up to sign-off's figure, in mW
TOLERANCE_MW = 0.0005

NOTE = [
    "The kit's Liberty view of fakeram7_256x256 has the timing arcs, the clock",
    "energy per edge and the leakage of fakeram_256x128, so an access of the",
    "256x256 macro is priced like an access of the 256x128 macro. Most of the",
    "modelled saving of two wide macros against four halves is a property of",
    "these models, not of a compiled memory.",
]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_stated(paths):
    """Stated power of each macro master, later files over earlier ones."""
    stated = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                table = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read the stated macro power: {error}")
        for cell, value in table.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                raise CheckError(f"{path}: the stated power of {cell} is not a number")
            stated[cell] = float(value)
    if not stated:
        raise CheckError(f"no [power] macro_mw in {', '.join(paths)}")
    return stated


def read_macros(path):
    """Liberty power of every macro instance of a sign-off instance table, in mW."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read the instance table: {error}")
    macros = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            raise CheckError(f"{path} does not start with the header {' '.join(columns)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            if not MACRO.match(row[1]):
                continue
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                raise CheckError(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6:
                raise CheckError(f"{path}:{number}: the parts do not add up to the total")
            macros[row[0]] = (row[1], internal, switching, leakage, total)
    if not macros:
        raise CheckError(f"{path} lists no macro")
    return macros


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    for name in ["power_mw", "macro_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} lacks the figure {name}")
    return figures


def memory_of(instance):
    return HALF.sub("", instance.split(".")[0])


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(args):
    stated = read_stated(args.stated)
    failures = []
    releases = []
    for name, folder in args.release:
        folder = Path(folder)
        macros = read_macros(folder / "power" / "instances.tsv")
        figures = read_figures(folder / "report.json")
        releases.append((name, folder, macros, figures))

    lines = ["Workload power of each macro instance", ""]
    lines.append("Stated power by master, mW: "
                 + ", ".join(f"{cell} {value:g}" for cell, value in sorted(stated.items())))
    lines.append("")
    lines.append(f"{'release':<9}{'instance':<24}{'cell':<18}{'internal_mw':>12}{'switching_mw':>13}"
                 f"{'leakage_mw':>11}{'model_mw':>10}{'stated_mw':>10}{'total_mw':>10}")

    memories = {}
    for name, folder, macros, figures in releases:
        model_sum = stated_sum = 0.0
        for instance, (cell, internal, switching, leakage, total) in sorted(macros.items()):
            if cell not in stated:
                failures.append(f"{name}: {instance} ({cell}) has no stated power")
                share = 0.0
            else:
                share = stated[cell]
            model_sum += total
            stated_sum += share
            entry = memories.setdefault(memory_of(instance), {}).setdefault(name, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += total
            entry[2] += share
            lines.append(f"{name:<9}{instance:<24}{cell:<18}{internal:>12.3f}{switching:>13.3f}"
                         f"{leakage:>11.3f}{total:>10.3f}{share:>10.3f}{total + share:>10.3f}")
        label = f"{len(macros)} macros"
        lines.append(f"{name:<9}{label:<24}{'':<18}{'':>12}{'':>13}{'':>11}{model_sum:>10.3f}"
                     f"{stated_sum:>10.3f}{model_sum + stated_sum:>10.3f}")
        if abs(model_sum + stated_sum - figures["macro_power_mw"]) > TOLERANCE_MW:
            failures.append(f"{name}: the macros give {model_sum + stated_sum:.4f} mW, "
                            f"sign-off's macro_power_mw {figures['macro_power_mw']:.4f} mW ({folder})")
        lines.append("")

    # Memories side by side
    names = [name for name, _, _, _ in releases]
    header = f"{'memory':<14}"
    for name in names:
        header += f"{name + ' macros':>12}{name + ' model_mw':>15}{name + ' total_mw':>15}"
    if len(names) > 1:
        header += f"{'change_mw':>11}"
    lines.append(header)
    for memory in sorted(memories):
        row = f"{memory:<14}"
        totals = []
        for name in names:
            count, model, share = memories[memory].get(name, [0, 0.0, 0.0])
            row += f"{count:>12}{model:>15.3f}{model + share:>15.3f}"
            totals.append(model + share)
        if len(names) > 1:
            row += f"{totals[-1] - totals[0]:>+11.3f}"
        lines.append(row)
    row = f"{'block power':<14}"
    for _, _, _, figures in releases:
        row += f"{'':>12}{'':>15}{figures['power_mw']:>15.3f}"
    if len(names) > 1:
        row += f"{releases[-1][3]['power_mw'] - releases[0][3]['power_mw']:>+11.3f}"
    lines.append(row)
    lines.append("")

    lines += NOTE
    lines.append("")
    for name, folder, _, _ in releases:
        lines.append(f"{name:<9}{folder}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    figures = ", ".join(f"{name} {sum(m[4] for m in macros.values()):.2f} mW modelled"
                        for name, _, macros, _ in releases)
    lines.append(f"MACRO POWER {verdict} {figures}")
    print("\n".join(lines))
    return 1 if failures else 0


def write_stated(args):
    stated = read_stated(args.stated)
    lines = ["# Stated macro power, merged from " + ", ".join(args.stated), "", "[power]"]
    width = max(len(cell) for cell in stated)
    lines += [f"macro_mw.{cell:<{width}} = {value}" for cell, value in sorted(stated.items())]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"stated macro power: {', '.join(f'{cell} {value:g} mW' for cell, value in sorted(stated.items()))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Workload power of each macro instance, release beside release")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--release", nargs=2, action="append", required=True,
                                metavar=("NAME", "SIGNOFF_OUT"), help="a release and its sign-off folder")
    compare_parser.add_argument("--stated", nargs="+", required=True,
                                help="sign-off files with [power] macro_mw, later over earlier")

    stated_parser = commands.add_parser("stated")
    stated_parser.add_argument("--stated", nargs="+", required=True)
    stated_parser.add_argument("--out", required=True, help="merged table for the power and IR scripts")

    args = parser.parse_args()
    try:
        status = compare(args) if args.command == "compare" else write_stated(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("MACRO POWER FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
