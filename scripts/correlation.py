#!/usr/bin/env python3
"""Endpoint slacks of the flow against sign-off's, endpoint by endpoint.

Both inputs are TSVs with sign-off's slack rows (build/signoff_1_1/timing/
MODE/CORNER/sta.tsv, or flow/1_2/correlate.tcl's output):

    slack  max|min  role  is_port  slack_ns  endpoint  startpoint

An endpoint that several path groups reach keeps its worst slack. The
difference is the first file's slack less the second's, in ps. The table
gives the endpoints compared and those missing on either side, how many
differences fall within 0.5, 1, 2, 5 and 10 ps and above (by size), their
mean, least and largest (signed: positive where the first is optimistic),
and the worst endpoints with their start points.

Exit status 1 when a difference exceeds the bound (default 2 ps) or an
endpoint is missing on either side, 2 on input that cannot be read. With
--report-only the table is printed and the status is 0 for readable input.
With --also, the second file's endpoints take their worst slack of it and
the files named, as for one session that stands for two modes. With
--below, only endpoints whose slack in the second file is below that
many ps are compared (missing ones too), and the signed distribution is
given with its percentiles, for the estimate errors of the stages.
"""

import argparse
import math
import sys

SIDES = {"setup": "max", "hold": "min"}
BINS = [0.5, 1.0, 2.0, 5.0, 10.0]


class Unreadable(Exception):
    pass


def read(path):
    """{(side, endpoint): (slack_ps, startpoint, role)}, worst row per endpoint."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"{path}:{number}: unparsed slack row: {line!r}")
        _, side, role, _, slack, pin, start = fields
        try:
            value = float(slack) * 1000.0
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack {slack!r}")
        if not math.isfinite(value) or not pin:
            raise Unreadable(f"{path}:{number}: unparsed slack row: {line!r}")
        key = (side, pin)
        if key not in found or value < found[key][0]:
            found[key] = (value, start, role)
    if not found:
        raise Unreadable(f"{path}: no slack rows")
    return found


def percentile(values, share):
    """Nearest-rank percentile of a sorted list."""
    if not values:
        return float("nan")
    rank = max(1, math.ceil(share / 100.0 * len(values)))
    return values[rank - 1]


def compare(first, second, sides, below):
    rows = {}
    for name in sides:
        side = SIDES[name]
        keys_second = {key for key in second if key[0] == side
                       and (below is None or second[key][0] < below)}
        keys_first = {key for key in first if key[0] == side
                      and (below is None or key in second and second[key][0] < below
                           or key not in second and first[key][0] < below)}
        common = sorted(keys_first & keys_second)
        differences = [(first[key][0] - second[key][0], key) for key in common]
        rows[name] = {
            "compared": len(common),
            "missing_first": sorted(keys_second - keys_first),
            "missing_second": sorted(keys_first - keys_second),
            "differences": differences,
        }
    return rows


def histogram(differences):
    counts = [0] * (len(BINS) + 1)
    for difference, _ in differences:
        size = abs(difference)
        for at, bound in enumerate(BINS):
            if size <= bound:
                counts[at] += 1
                break
        else:
            counts[-1] += 1
    return counts


def head():
    return ["side", "compared", "miss 1st", "miss 2nd"] + [f"<={bound:g}" for bound in BINS] \
        + [f">{BINS[-1]:g}", "mean", "min", "max"]


def print_summary(path):
    """The summary's lines as one table, run by run."""
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    except OSError as error:
        print(f"CORRELATION ERROR {path}: {error.strerror}")
        return 2
    table = [["run"] + head() + ["verdict"]] + lines
    widths = [max(len(row[at]) for row in table) for at in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(widths[0]) if at == 0 else cell.rjust(widths[at]) for at, cell in enumerate(row)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("first", nargs="?", help="TSV of the flow (or of an estimate)")
    parser.add_argument("second", nargs="?", help="TSV of sign-off (or of the SPEF)")
    parser.add_argument("--also", action="append", default=[], metavar="TSV",
                        help="a further second file (another mode): each endpoint takes its worst slack of all")
    parser.add_argument("--bound", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--side", choices=["setup", "hold", "both"], default="both")
    parser.add_argument("--below", type=float, help="only endpoints whose second slack is below this, ps")
    parser.add_argument("--worst", type=int, default=10, help="worst differences listed")
    parser.add_argument("--title", default="", help="title line of the table")
    parser.add_argument("--summary", metavar="FILE", help="append one line a side to FILE, headed by --title")
    parser.add_argument("--print-summary", metavar="FILE", help="print the lines of --summary FILE as a table, and stop")
    parser.add_argument("--report-only", action="store_true", help="status 0 whatever the differences")
    options = parser.parse_args()
    if options.print_summary:
        return print_summary(options.print_summary)
    if not options.first or not options.second:
        parser.error("name the two TSVs")

    try:
        first = read(options.first)
        second = read(options.second)
        for path in options.also:
            for key, row in read(path).items():
                if key not in second or row[0] < second[key][0]:
                    second[key] = row
    except Unreadable as error:
        print(f"CORRELATION ERROR {error}")
        return 2

    sides = ["setup", "hold"] if options.side == "both" else [options.side]
    rows = compare(first, second, sides, options.below)

    if options.title:
        print(options.title)
    print(f"first:  {options.first}")
    print(f"second: {options.second}" + "".join(f", worst with {path}" for path in options.also))
    print(f"difference = first - second, ps; bound {options.bound:g} ps"
          + (f"; endpoints below {options.below:g} ps in the second" if options.below is not None else ""))
    print()
    widths = [6, 8, 8, 8] + [6] * (len(BINS) + 1) + [7, 7, 7]
    print("  ".join(f"{text:>{width}}" for text, width in zip(head(), widths)))
    failed = False
    for name in sides:
        row = rows[name]
        values = [difference for difference, _ in row["differences"]]
        mean = sum(values) / len(values) if values else 0.0
        lowest = min(values, default=0.0)
        highest = max(values, default=0.0)
        largest = max(-lowest, highest)
        cells = [name, row["compared"], len(row["missing_first"]), len(row["missing_second"])] \
            + histogram(row["differences"]) + [f"{mean:+.2f}", f"{lowest:+.2f}", f"{highest:+.2f}"]
        print("  ".join(f"{str(text):>{width}}" for text, width in zip(cells, widths)))
        bad = largest > options.bound or row["missing_first"] or row["missing_second"] or not row["compared"]
        failed = failed or bad
        if options.summary:
            with open(options.summary, "a") as summary:
                summary.write("\t".join(str(cell) for cell in [options.title] + cells
                                         + ["fail" if bad else "pass"]) + "\n")

    if options.below is not None:
        print()
        print("signed distribution of first - second, ps (positive: the first is optimistic)")
        print(f"{'side':>6}  {'count':>6}  {'min':>7}  {'p1':>7}  {'p5':>7}  {'p50':>7}  {'p95':>7}  {'p99':>7}  {'max':>7}")
        for name in sides:
            values = sorted(difference for difference, _ in rows[name]["differences"])
            cells = [percentile(values, share) for share in (0, 1, 5, 50, 95, 99)] + [values[-1] if values else float("nan")]
            cells[0] = values[0] if values else float("nan")
            print(f"{name:>6}  {len(values):>6}  " + "  ".join(f"{value:>+7.2f}" for value in cells))

    for name in sides:
        row = rows[name]
        worst = sorted(row["differences"], key=lambda item: -abs(item[0]))[:options.worst]
        if worst:
            print()
            print(f"worst {name} differences: difference, first, second (ps), endpoint, start point (second's)")
            for difference, key in worst:
                print(f"  {difference:+8.2f}  {first[key][0]:9.2f}  {second[key][0]:9.2f}  {key[1]}  {second[key][1]}")
        for label, keys, source in (("missing in the first", row["missing_first"], second),
                                    ("missing in the second", row["missing_second"], first)):
            if keys:
                print()
                print(f"{name} endpoints {label}: {len(keys)}")
                for key in keys[:options.worst]:
                    print(f"  {source[key][0]:9.2f}  {key[1]}  {source[key][1]}  ({source[key][2]})")

    print()
    if options.report_only:
        print("CORRELATION REPORT")
        return 0
    if failed:
        print(f"CORRELATION FAIL: a difference over {options.bound:g} ps or a missing endpoint")
        return 1
    print(f"CORRELATION PASS: every endpoint within {options.bound:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
