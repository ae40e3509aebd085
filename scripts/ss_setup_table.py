#!/usr/bin/env python3
# ==============================================================================
# ss_setup_table.py
# Setup at SS before and after each hold stage
# ==============================================================================

import argparse
import sys
from pathlib import Path

COUNTS = ["endpoints", "failing", "hold_cells", "through", "through_failing", "failing_by_hold_cells"]
SLACKS = ["worst_ps", "largest_cost_ps"]


class CheckError(Exception):
    pass


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"no figures of a session: {error}")
    figures = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        figures[words[0]] = words[1]
    missing = [name for name in ["stage", "parasitics", "worst_through_ps"] + COUNTS + SLACKS
               if name not in figures]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    try:
        for name in COUNTS:
            figures[name] = int(figures[name])
        for name in SLACKS:
            figures[name] = float(figures[name])
        if figures["worst_through_ps"] != "-":
            figures["worst_through_ps"] = float(figures["worst_through_ps"])
    except ValueError:
        raise CheckError(f"{path}: a figure that is not a number")
    return figures


def table(args):
    folder = Path(args.folder)
    rows = []
    for pair in args.stages:
        before_name, _, after_name = pair.partition(":")
        if not after_name:
            raise CheckError(f"a stage is given as BEFORE:AFTER, not {pair}")
        before = read_figures(folder / f"ss_setup_{after_name}_before.txt")
        after = read_figures(folder / f"ss_setup_{after_name}.txt")
        if before["stage"] != before_name or after["stage"] != after_name:
            raise CheckError(f"{pair}: the sessions timed {before['stage']} and {after['stage']}")
        rows.append((before, after))

    lines = ["Setup at SS of each hold stage, functional mode of the grade", ""]
    header = (f"{'stage':<14}{'from':<10}{'parasitics':<34}{'before_ps':>10}{'after_ps':>10}"
              f"{'failing':>9}{'hold_cells':>11}{'through':>9}{'through_fail':>13}"
              f"{'by_hold':>9}{'worst_thr_ps':>13}{'cost_ps':>9}")
    lines.append(header)
    for before, after in rows:
        parasitics = f"{before['parasitics']} / {after['parasitics']}"
        if before["parasitics"] == after["parasitics"]:
            parasitics = after["parasitics"]
        worst_through = after["worst_through_ps"]
        worst_through = "-" if worst_through == "-" else f"{worst_through:.1f}"
        lines.append(f"{after['stage']:<14}{before['stage']:<10}{parasitics:<34}"
                     f"{before['worst_ps']:>10.1f}{after['worst_ps']:>10.1f}{after['failing']:>9}"
                     f"{after['hold_cells']:>11}{after['through']:>9}{after['through_failing']:>13}"
                     f"{after['failing_by_hold_cells']:>9}{worst_through:>13}{after['largest_cost_ps']:>9.1f}")
    lines += [
        "",
        "before_ps, after_ps  worst setup slack of the stage's input and result",
        "failing              endpoints of the result below 0",
        "through              endpoints whose worst setup path runs through a hold cell of the stage",
        "through_fail         of those, endpoints below 0",
        "by_hold              of those, endpoints that the delay of the hold cells on the path took below 0",
        "worst_thr_ps         worst slack of an endpoint through a hold cell",
        "cost_ps              largest delay of the hold cells on one such path",
        "",
        "The figures are recorded for the stage, and sign-off judges setup at SS.",
        "SS SETUP REPORT DONE",
    ]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Setup at SS before and after each hold stage")
    parser.add_argument("folder", help="folder of the session figures")
    parser.add_argument("stages", nargs="+", metavar="BEFORE:AFTER")
    args = parser.parse_args()
    try:
        table(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("SS SETUP REPORT FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
