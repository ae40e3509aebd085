#!/usr/bin/env python3
# ==============================================================================
# insertion_delay.py
# Clock insertion delay and crossing skew against a release
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["clk_core", "clk_half", "clk_quarter", "clk_ring"]
DIRECTIONS = ["clk_core to clk_half", "clk_half to clk_core",
              "clk_core to clk_quarter", "clk_quarter to clk_core"]

# Slack that bounds the skew change of a crossing at each corner
SLACK_KIND = {"FF": "hold", "SS": "setup"}

SECTION_CLOCKS = "1. Insertion delay and skew within each clock"
SECTION_CROSSINGS = "2. Crossings between clk_core and the divided clocks"
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def section(lines, title, path):
    """Lines of a numbered section, up to the next one."""
    try:
        start = lines.index(title)
    except ValueError:
        raise CheckError(f"{path} has no section \"{title}\"")
    body = []
    for line in lines[start + 1:]:
        if re.match(r"^\d+\. ", line):
            break
        body.append(line)
    return body


def table_rows(body, header, path):
    """Rows of the table that starts with the given header, up to a blank line."""
    for index, line in enumerate(body):
        if line.split()[:len(header)] == header:
            break
    else:
        raise CheckError(f"{path} has no table headed {' '.join(header)}")
    rows = []
    for line in body[index + 1:]:
        if not line.strip():
            break
        rows.append(line)
    return rows


def read_report(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the crossing report: {error}")
    if not lines or not re.search(rf" at {corner}$", lines[0]):
        raise CheckError(f"{path} is not a report at {corner}")

    means = {}
    body = section(lines, SECTION_CLOCKS, path)
    row_pattern = re.compile(rf"^(\S+)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+\s+\S+$")
    for line in table_rows(body, ["clock", "sinks", "min_ps", "mean_ps"], path):
        match = row_pattern.match(line)
        if not match:
            raise CheckError(f"unparsed clock line in {path}: {line}")
        means[match.group(1)] = float(match.group(3))

    crossings = {}
    body = section(lines, SECTION_CROSSINGS, path)
    row_pattern = re.compile(rf"^(\S+ to \S+)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+$")
    for line in table_rows(body, ["direction", "pairs", "setup_ps", "hold_ps"], path):
        match = row_pattern.match(line)
        if not match:
            raise CheckError(f"unparsed crossing line in {path}: {line}")
        setup, hold, skew_min, skew_max = (float(value) for value in match.groups()[1:])
        crossings[match.group(1)] = {"setup": setup, "hold": hold, "skew": (skew_min, skew_max)}
    return means, crossings


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(args):
    failures = []
    clock_lines = [f"{'corner':<8}{'clock':<14}{args.before_name + '_ps':>10}{args.after_name + '_ps':>10}"
                   f"{'change_ps':>11}  verdict"]
    skew_lines = [f"{'corner':<8}{'direction':<26}{'skew_' + args.before_name + '_ps':>18}"
                  f"{'skew_' + args.after_name + '_ps':>18}{'change_ps':>11}{'slack':>7}{'slack_ps':>10}  verdict"]

    corners = {corner: (before, after) for corner, before, after in args.corner}
    for corner in args.corners:
        if corner not in corners:
            failures.append(f"no reports given at {corner}")
    for corner, (before_path, after_path) in corners.items():
        if corner not in SLACK_KIND:
            raise CheckError(f"corner {corner} has no slack kind, expected one of {', '.join(SLACK_KIND)}")
        before_means, before_crossings = read_report(before_path, corner)
        after_means, after_crossings = read_report(after_path, corner)

        # Mean insertion delay of each branch
        for clock in CLOCKS:
            missing = [name for name, means in ((before_path, before_means), (after_path, after_means))
                       if clock not in means]
            if missing:
                failures.append(f"{clock} at {corner} is missing from {', '.join(missing)}")
                clock_lines.append(f"{corner:<8}{clock:<14}{'-':>10}{'-':>10}{'-':>11}  FAIL")
                continue
            change = after_means[clock] - before_means[clock]
            verdict = "PASS" if abs(change) <= args.bound else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{clock} mean moved {change:+.1f} ps at {corner}, bound {args.bound:.1f} ps")
            clock_lines.append(f"{corner:<8}{clock:<14}{before_means[clock]:>10.1f}{after_means[clock]:>10.1f}"
                               f"{change:>+11.1f}  {verdict}")

        # Skew change of each crossing against its own slack
        kind = SLACK_KIND[corner]
        for direction in DIRECTIONS:
            missing = [name for name, crossings in ((before_path, before_crossings), (after_path, after_crossings))
                       if direction not in crossings]
            if missing:
                failures.append(f"{direction} at {corner} is missing from {', '.join(missing)}")
                skew_lines.append(f"{corner:<8}{direction:<26}{'-':>18}{'-':>18}{'-':>11}{kind:>7}{'-':>10}  FAIL")
                continue
            before, after = before_crossings[direction], after_crossings[direction]
            change = max(abs(after["skew"][0] - before["skew"][0]), abs(after["skew"][1] - before["skew"][1]))
            slack = min(before[kind], after[kind])
            verdict = "PASS" if change <= slack else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{direction} skew moved {change:.1f} ps at {corner}, "
                                f"above its {kind} slack of {slack:.1f} ps")
            skew_before = f"{before['skew'][0]:.1f}..{before['skew'][1]:.1f}"
            skew_after = f"{after['skew'][0]:.1f}..{after['skew'][1]:.1f}"
            skew_lines.append(f"{corner:<8}{direction:<26}{skew_before:>18}{skew_after:>18}{change:>11.1f}"
                              f"{kind:>7}{slack:>10.1f}  {verdict}")

    lines = [f"Mean insertion delay of each clock, {args.before_name} against {args.after_name}, "
             f"bound {args.bound:.1f} ps", ""]
    lines += clock_lines
    lines += ["", "Skew change of each crossing against the lower slack of the two reports", ""]
    lines += skew_lines
    lines.append("")
    for corner, (before_path, after_path) in corners.items():
        lines.append(f"{corner}  {before_path}  {after_path}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"INSERTION DELAY {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and crossing skew against a release")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "BEFORE", "AFTER"), help="crossing reports of one corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners that must be given")
    parser.add_argument("--bound", type=float, default=5.0, help="largest change of a mean, ps")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()
    try:
        status = compare(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("INSERTION DELAY FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
