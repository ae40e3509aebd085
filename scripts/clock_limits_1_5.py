#!/usr/bin/env python3
# ==============================================================================
# clock_limits_1_5.py
# Insertion delay and skew of 1.5 against their limits
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

INSERTION_LIMIT_PS = {"clk_core": 350.0, "clk_half": 420.0, "clk_quarter": 420.0}
SKEW_LIMIT_PS = 80.0
CLOCKS = ["clk_core", "clk_half", "clk_quarter", "clk_ring"]
DIRECTIONS = ["clk_core to clk_half", "clk_half to clk_core",
              "clk_core to clk_quarter", "clk_quarter to clk_core"]

SECTION_CLOCKS = "1. Insertion delay and skew within each clock"
SECTION_CROSSINGS = "2. Crossings between clk_core and the divided clocks"
CLOCK_HEADER = ["clock", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps", "limit_ps", "verdict"]
CROSSING_HEADER = ["direction", "pairs", "setup_ps", "hold_ps", "skew_min_ps", "skew_max_ps", "verdict"]
PAIR_HEADER = ["direction", "skew_ps", "launch", "capture"]

NUMBER = re.compile(r"^-?[0-9]+(?:\.[0-9]+)?$")
VERDICT = "CLOCK LIMITS"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Report tables
# ------------------------------------------------------------------------------

def section(lines, title, path):
    try:
        start = lines.index(title)
    except ValueError:
        raise CheckError(f"{path} has no section \"{title}\"")
    end = start + 1
    while end < len(lines) and not re.match(r"^\d+\. ", lines[end]):
        end += 1
    return start + 1, end


def split_row(line, header):
    """Name and value fields of a table row. A direction's name is three words."""
    words = line.split()
    width = 3 if header[0] == "direction" else 1
    name = " ".join(words[:width])
    values = words[width:]
    if header[0] == "direction" and (len(words) < 3 or words[1] != "to"):
        return None
    if len(values) != len(header) - 1:
        return None
    return name, values


def table(lines, start, end, header, path):
    """Line index of each row of the table under the header, up to a blank line."""
    for index in range(start, end):
        if lines[index].split() == header:
            break
    else:
        raise CheckError(f"{path} has no table headed {' '.join(header)}")
    rows = {}
    for row in range(index + 1, end):
        if not lines[row].strip():
            break
        fields = split_row(lines[row], header)
        if fields is None:
            raise CheckError(f"unparsed line in {path}: {lines[row]}")
        rows[fields[0]] = row
    return rows


def number(text, what, path):
    if not NUMBER.match(text):
        raise CheckError(f"{what} in {path} is not a number: {text}")
    return float(text)


def read_report(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the crossing report: {error}")
    if not lines or not re.search(rf" at {corner}$", lines[0]):
        raise CheckError(f"{path} is not a report at {corner}")

    clocks = {}
    start, end = section(lines, SECTION_CLOCKS, path)
    rows = table(lines, start, end, CLOCK_HEADER, path)
    for name, row in rows.items():
        values = split_row(lines[row], CLOCK_HEADER)[1]
        if values[1] == "-":
            clocks[name] = None
            continue
        clocks[name] = {column: number(value, f"{name} {column}", path)
                        for column, value in zip(CLOCK_HEADER[1:6], values[:5])}

    crossings = {}
    start, end = section(lines, SECTION_CROSSINGS, path)
    rows = table(lines, start, end, CROSSING_HEADER, path)
    for name, row in rows.items():
        values = split_row(lines[row], CROSSING_HEADER)[1]
        if values[3] == "-":
            crossings[name] = None
            continue
        crossings[name] = {"pairs": int(number(values[0], f"{name} pairs", path)),
                           "low": number(values[3], f"{name} skew_min_ps", path),
                           "high": number(values[4], f"{name} skew_max_ps", path)}

    worst = {}
    rows = table(lines, start, end, PAIR_HEADER, path)
    for name, row in rows.items():
        values = split_row(lines[row], PAIR_HEADER)[1]
        worst[name] = (number(values[0], f"{name} worst pair", path), values[1], values[2])
    return clocks, crossings, worst


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    reports = {corner: path for corner, path in args.corner}
    failures = [f"no report given at {corner}" for corner in args.corners if corner not in reports]

    clock_lines = [f"{'corner':<8}{'clock':<13}{'sinks':>6}{'min_ps':>9}{'mean_ps':>9}{'max_ps':>9}{'skew_ps':>9}"
                   f"{'insertion_limit_ps':>20}{'skew_limit_ps':>15}  verdict"]
    crossing_lines = [f"{'corner':<8}{'direction':<25}{'pairs':>7}{'skew_min_ps':>13}{'skew_max_ps':>13}"
                      f"{'limit_ps':>10}  verdict"]
    pair_lines = [f"{'corner':<8}{'direction':<25}{'skew_ps':>9}  launch -> capture"]

    for corner, path in reports.items():
        clocks, crossings, worst = read_report(path, corner)

        # Insertion delay and skew within each clock
        for clock in CLOCKS:
            figures = clocks.get(clock)
            limit = INSERTION_LIMIT_PS.get(clock)
            limit_text = f"{limit:.0f}" if limit else "-"
            if not figures:
                failures.append(f"{clock} has no sinks in the report at {corner}")
                clock_lines.append(f"{corner:<8}{clock:<13}{'-':>6}{'-':>9}{'-':>9}{'-':>9}{'-':>9}"
                                   f"{limit_text:>20}{SKEW_LIMIT_PS:>15.0f}  FAIL")
                continue
            verdict = "PASS"
            if limit:
                for kind in ("mean", "max"):
                    value = figures[f"{kind}_ps"]
                    if value > limit:
                        verdict = "FAIL"
                        failures.append(f"{clock} {kind} insertion delay {value:.1f} ps at {corner}, "
                                        f"above {limit:.0f} ps")
            if figures["skew_ps"] > SKEW_LIMIT_PS:
                verdict = "FAIL"
                failures.append(f"{clock} skew {figures['skew_ps']:.1f} ps at {corner}, above {SKEW_LIMIT_PS:.0f} ps")
            clock_lines.append(f"{corner:<8}{clock:<13}{figures['sinks']:>6.0f}{figures['min_ps']:>9.1f}"
                               f"{figures['mean_ps']:>9.1f}{figures['max_ps']:>9.1f}{figures['skew_ps']:>9.1f}"
                               f"{limit_text:>20}{SKEW_LIMIT_PS:>15.0f}  {verdict}")

        # Skew of every crossing pair, capture less launch
        for direction in DIRECTIONS:
            figures = crossings.get(direction)
            if not figures or figures["pairs"] == 0:
                failures.append(f"{direction} has no crossing pair in the report at {corner}")
                crossing_lines.append(f"{corner:<8}{direction:<25}{0:>7}{'-':>13}{'-':>13}{SKEW_LIMIT_PS:>10.0f}  FAIL")
                continue
            verdict = "PASS"
            for value in (figures["low"], figures["high"]):
                if abs(value) > SKEW_LIMIT_PS:
                    verdict = "FAIL"
                    failures.append(f"{direction} pair skew {value:.1f} ps at {corner}, "
                                    f"beyond {SKEW_LIMIT_PS:.0f} ps either way")
            crossing_lines.append(f"{corner:<8}{direction:<25}{figures['pairs']:>7}{figures['low']:>13.1f}"
                                  f"{figures['high']:>13.1f}{SKEW_LIMIT_PS:>10.0f}  {verdict}")
            if direction not in worst:
                failures.append(f"{direction} has no worst pair in the report at {corner}")
                continue
            skew, launch, capture = worst[direction]
            pair_lines.append(f"{corner:<8}{direction:<25}{skew:>9.1f}  {launch} -> {capture}")

    lines = ["Insertion delay and skew against the clock targets", "",
             "Rising-edge arrivals at every flip-flop and macro, from these reports:", ""]
    lines += [f"{corner}  {path}" for corner, path in reports.items()]
    lines += ["", "Each clock:", ""] + clock_lines
    lines += ["", "Crossing pairs, capture arrival less launch arrival:", ""] + crossing_lines
    lines += ["", "Worst pair of each direction:", ""] + pair_lines
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{VERDICT} {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Damaged reports
# ------------------------------------------------------------------------------

# One field of one row set to a new value, or the row removed when the value
# is "absent".
def damage(path, row_name, column, value, out):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the crossing report: {error}")
    for header in (CLOCK_HEADER, CROSSING_HEADER):
        if column not in header[1:]:
            continue
        title = SECTION_CLOCKS if header is CLOCK_HEADER else SECTION_CROSSINGS
        start, end = section(lines, title, path)
        rows = table(lines, start, end, header, path)
        if row_name in rows:
            break
    else:
        raise CheckError(f"{path} has no row {row_name} with a column {column}")

    index = rows[row_name]
    if value == "absent":
        del lines[index]
    else:
        field = len(row_name.split()) + header.index(column) - 1
        spans = [match.span() for match in re.finditer(r"\S+", lines[index])]
        previous_end = spans[field - 1][1]
        begin, finish = spans[field]
        text = value.rjust(finish - begin)
        if finish - len(text) <= previous_end:
            raise CheckError(f"{value} does not fit in the {column} column of {row_name}")
        lines[index] = lines[index][:finish - len(text)] + text + lines[index][finish:]
    Path(out).write_text("\n".join(lines) + "\n")


def run_cases(args):
    reports = {corner: path for corner, path in args.corner}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        entries = Path(args.cases).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the cases: {error}")

    failed = 0
    count = 0
    for line_number, entry in enumerate(entries, 1):
        if not entry.strip() or entry.startswith("#"):
            continue
        fields = [field.strip() for field in entry.split("|")]
        if len(fields) != 6:
            raise CheckError(f"{args.cases}:{line_number}: expected six fields separated by |")
        name, corner, row_name, column, value, message = fields
        if corner not in reports:
            raise CheckError(f"{args.cases}:{line_number}: no report at {corner}")
        count += 1

        damaged = work / f"{name}_{corner}.rpt"
        damage(reports[corner], row_name, column, value, damaged)
        command = [sys.executable, __file__, "check"]
        for other, path in reports.items():
            command += ["--corner", other, str(damaged if other == corner else path)]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)

        found = [line for line in result.stdout.splitlines() if line.startswith("FAIL ") and message in line]
        if result.returncode == 1 and result.stdout.rstrip().endswith(f"{VERDICT} FAIL") and found:
            print(f"rejected as expected: {name} ({found[0]})")
        else:
            failed += 1
            print(f"not rejected: {name}, {row_name} {column} {value} at {corner} (log {work / name}.log)")
    if count == 0:
        raise CheckError(f"{args.cases} lists no case")
    print(f"{count - failed} of {count} cases rejected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of 1.5 against their limits")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
    check_parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners that must be given")

    cases_parser = commands.add_parser("cases")
    cases_parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
    cases_parser.add_argument("--cases", required=True, help="table of damaged fields")
    cases_parser.add_argument("--work", required=True, help="folder for the damaged reports")

    args = parser.parse_args()
    try:
        status = check(args) if args.command == "check" else run_cases(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"{VERDICT} FAIL" if args.command == "check" else "CLOCK CASES FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
