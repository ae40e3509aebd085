#!/usr/bin/env python3
# ==============================================================================
# insertion_match_1_6.py
# Insertion delays of 1.6 against those issued with 1.5
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_limits_1_5 as limits  # noqa: E402

CLOCKS = ["clk_core", "clk_half", "clk_quarter", "clk_ring"]
CORNERS = ["SS", "FF"]
KINDS = ["mean", "max"]
TABLE_HEADER = ["clock", "corner", "mean_ps", "max_ps"]
VERDICT = "INSERTION 1.6"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Issued figures
# ------------------------------------------------------------------------------

def read_issued(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the issued figures: {error}")
    issued = {}
    header = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            header = header or words[1:] == TABLE_HEADER
            continue
        if line.startswith("#"):
            continue
        if len(words) != 4 or not all(limits.NUMBER.match(word) for word in words[2:]):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        key = (words[0], words[1])
        if key in issued:
            raise CheckError(f"{path}:{number}: {words[0]} at {words[1]} is given twice")
        issued[key] = {"mean": float(words[2]), "max": float(words[3])}
    if not header:
        raise CheckError(f"{path} has no header line '# {' '.join(TABLE_HEADER)}'")
    return issued


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    reports = dict(args.corner)
    issued = read_issued(args.issued)
    failures = []

    lines = [f"{'corner':<8}{'clock':<13}{'sinks':>6}{'mean_1_5':>10}{'mean_1_6':>10}{'change':>8}"
             f"{'max_1_5':>10}{'max_1_6':>10}{'change':>8}  verdict"]
    for corner in CORNERS:
        if corner not in reports:
            failures.append(f"no crossing report given at {corner}")
            continue
        clocks = limits.read_report(reports[corner], corner)[0]
        for clock in CLOCKS:
            given = issued.get((clock, corner))
            figures = clocks.get(clock)
            if given is None:
                failures.append(f"{clock} at {corner} has no issued figures in {args.issued}")
            if not figures:
                failures.append(f"{clock} has no sinks in the report at {corner}")
            if given is None or not figures:
                lines.append(f"{corner:<8}{clock:<13}{'-':>6}" + f"{'-':>10}{'-':>10}{'-':>8}" * 2 + "  FAIL")
                continue

            verdict = "PASS"
            row = f"{corner:<8}{clock:<13}{figures['sinks']:>6.0f}"
            for kind in KINDS:
                value = figures[f"{kind}_ps"]
                change = value - given[kind]
                # Both sides carry one decimal, so the difference is rounded
                # to it before the comparison.
                if round(abs(change), 1) > args.tolerance:
                    verdict = "FAIL"
                    failures.append(f"{clock} {kind} insertion delay at {corner} is {value:.1f} ps, "
                                    f"{change:+.1f} ps from the issued {given[kind]:.1f} ps, "
                                    f"beyond {args.tolerance:g} ps")
                row += f"{given[kind]:>10.1f}{value:>10.1f}{change:>+8.1f}"
            lines.append(f"{row}  {verdict}")

    for clock, corner in issued:
        if clock not in CLOCKS or corner not in CORNERS:
            failures.append(f"{args.issued} gives {clock} at {corner}, which the check does not know")

    out = ["Insertion delay of 1.6 against the figures issued with 1.5", "",
           f"Issued figures  {args.issued}"]
    out += [f"{corner:<16}{path}" for corner, path in reports.items()]
    out += ["", f"Mean and largest arrival in ps, each within {args.tolerance:g} ps of the issued figure:", ""]
    out += lines + [""]
    out += [f"FAIL {failure}" for failure in failures]
    out.append(f"{VERDICT} {'FAIL' if failures else 'PASS'}")
    print("\n".join(out))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# A change is "absent" (row removed), or a base and an offset in ps:
# issued+2.1 sets the field to the issued figure plus 2.1 ps, report-2.1 to
# the report's figure less 2.1 ps.
CHANGE = re.compile(r"^(issued|report)([-+][0-9]+(?:\.[0-9]+)?)$")


def new_value(change, issued, report):
    match = CHANGE.match(change)
    if not match:
        raise CheckError(f"unknown change {change}")
    base = issued if match.group(1) == "issued" else report
    return f"{base + float(match.group(2)):.1f}"


def damage_table(path, clock, corner, kind, value, out):
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[:2] == [clock, corner]:
            break
    else:
        raise CheckError(f"{path} has no row {clock} {corner}")
    if value == "absent":
        del lines[index]
    else:
        column = 2 if kind == "mean" else 3
        words[column] = value
        lines[index] = f"{words[0]:<14}{words[1]:<7}{words[2]:>9}{words[3]:>9}"
    Path(out).write_text("\n".join(lines) + "\n")


def run_cases(args):
    reports = dict(args.corner)
    issued = read_issued(args.issued)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        entries = Path(args.cases).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the cases: {error}")

    count = failed = 0
    for line_number, entry in enumerate(entries, 1):
        if not entry.strip() or entry.startswith("#"):
            continue
        fields = [field.strip() for field in entry.split("|")]
        if len(fields) != 7:
            raise CheckError(f"{args.cases}:{line_number}: expected seven fields separated by |")
        name, target, corner, clock, kind, change, message = fields
        if corner not in reports or (clock, corner) not in issued or kind not in KINDS:
            raise CheckError(f"{args.cases}:{line_number}: no {clock} {kind} at {corner} to damage")
        count += 1

        clocks = limits.read_report(reports[corner], corner)[0]
        report_value = clocks[clock][f"{kind}_ps"] if clocks.get(clock) else None
        if report_value is None and change.startswith("report"):
            raise CheckError(f"{args.cases}:{line_number}: {clock} has no sinks in the report at {corner}")
        value = change if change == "absent" else new_value(change, issued[(clock, corner)][kind], report_value)

        inputs = {"issued": args.issued, **reports}
        if target == "report":
            damaged = work / f"{name}_{corner}.rpt"
            limits.damage(reports[corner], clock, "sinks" if value == "absent" else f"{kind}_ps", value, damaged)
            inputs[corner] = damaged
        elif target == "table":
            damaged = work / f"{name}.txt"
            damage_table(args.issued, clock, corner, kind, value, damaged)
            inputs["issued"] = damaged
        else:
            raise CheckError(f"{args.cases}:{line_number}: unknown target {target}")

        command = [sys.executable, __file__, "check", "--issued", str(inputs["issued"]),
                   "--tolerance", str(args.tolerance)]
        for other in reports:
            command += ["--corner", other, str(inputs[other])]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)

        found = [line for line in result.stdout.splitlines() if line.startswith("FAIL ") and message in line]
        if result.returncode == 1 and result.stdout.rstrip().endswith(f"{VERDICT} FAIL") and found:
            print(f"rejected as expected: {name} ({found[0]})")
        else:
            failed += 1
            print(f"not rejected: {name}, {target} {clock} {kind} {change} at {corner} (log {work / name}.log)")
    if count == 0:
        raise CheckError(f"{args.cases} lists no case")
    print(f"{count - failed} of {count} cases rejected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Insertion delays of 1.6 against those issued with 1.5")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("check", "cases"):
        sub = commands.add_parser(command)
        sub.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "REPORT"))
        sub.add_argument("--issued", required=True, help="table of the issued figures")
        sub.add_argument("--tolerance", type=float, default=2.0, help="largest change in ps")
        if command == "cases":
            sub.add_argument("--cases", required=True, help="table of damaged inputs")
            sub.add_argument("--work", required=True, help="folder for the damaged copies")

    args = parser.parse_args()
    try:
        status = check(args) if args.command == "check" else run_cases(args)
    except (CheckError, limits.CheckError) as error:
        print(f"FAIL {error}")
        print(f"{VERDICT} FAIL" if args.command == "check" else "INSERTION CASES FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
