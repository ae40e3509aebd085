#!/usr/bin/env python3
# ==============================================================================
# hold_cells_1_6.py
# Hold cells of 1.6 against those of 1.5
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$")
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
VERDICT = "HOLD CELLS 1.6"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def components_section(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    return text, match


def read_components(path):
    """Master, status, place and orientation of every instance of a DEF."""
    _, match = components_section(path)
    components = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed COMPONENTS entry in {path}: {statement.strip()[:80]}")
        place = ("UNPLACED", None, None, None)
        for index, word in enumerate(words):
            if word in STATUSES and words[index - 1] == "+" and word != "UNPLACED":
                if len(words) <= index + 5 or words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"unparsed placement in {path}: {statement.strip()[:80]}")
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1].replace("\\", "")] = (words[2], *place)
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path} declares {match.group(1)} components and holds {len(components)}")
    return components


def read_lists(paths):
    stages = {}
    for path in paths:
        try:
            names = [line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip()]
        except OSError as error:
            raise CheckError(f"missing hold-cell list: {error}")
        stage = Path(path).stem.removeprefix("hold_cells_")
        stages[stage] = names
    return stages


def describe(entry):
    master, status, x, y, orient = entry
    where = "unplaced" if x is None else f"{status} ({x} {y}) {orient}"
    return f"{master} {where}"


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    stages = read_lists(args.lists)
    reference = read_components(args.reference)
    current = read_components(args.def_file)

    failures = []
    listed = {}
    for stage, names in stages.items():
        for name in names:
            if name in listed:
                failures.append(f"{name} is listed by both {listed[name]} and {stage}")
            listed[name] = stage

    # Each listed cell that 1.5 kept must be in 1.6 exactly as it was.
    kept = {stage: 0 for stage in stages}
    masters = {}
    for name, stage in listed.items():
        before = reference.get(name)
        if before is None:
            continue
        after = current.get(name)
        if after is None:
            failures.append(f"{name} ({stage}, {describe(before)}) is missing")
        elif after != before:
            failures.append(f"{name} ({stage}) was {describe(before)}, is {describe(after)}")
        else:
            kept[stage] += 1
            masters[before[0]] = masters.get(before[0], 0) + 1

    # A hold cell that 1.5 does not have would be a new cell.
    for name in sorted(current):
        if HOLD_NAME.match(name) and name not in reference:
            failures.append(f"{name} ({describe(current[name])}) is new in 1.6")
        elif HOLD_NAME.match(name) and name not in listed:
            failures.append(f"{name} is a hold cell of both DEFs that no list names")

    lines = ["Hold cells of 1.6 against 1.5", "",
             f"Lists       {' '.join(args.lists)}",
             f"1.5 DEF     {args.reference}",
             f"1.6 DEF     {args.def_file}", ""]
    lines.append(f"{'stage':<14}{'listed':>8}{'in 1.5':>8}{'unchanged':>11}")
    for stage, names in stages.items():
        present = sum(name in reference for name in names)
        lines.append(f"{stage:<14}{len(names):>8}{present:>8}{kept[stage]:>11}")
    lines.append("")
    lines.append(f"{'master':<24}{'unchanged':>10}")
    for master, count in sorted(masters.items()):
        lines.append(f"{master:<24}{count:>10}")
    lines.append("")

    total = sum(kept.values())
    if total == 0:
        failures.append("no hold cell of the lists is in the 1.5 DEF")
    for failure in failures[:args.show]:
        lines.append(f"FAIL {failure}")
    if len(failures) > args.show:
        lines.append(f"FAIL {len(failures) - args.show} more differences")
    if failures:
        lines.append(f"{VERDICT} FAIL {len(failures)} differences, {total} cells unchanged")
    else:
        lines.append(f"{VERDICT} PASS {total} hold cells of 1.5 unchanged (instance, master, place, orientation)")
    print("\n".join(lines))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Damaged DEFs
# ------------------------------------------------------------------------------

# Each damage takes the first hold cell of the last list that has one, so
# that a case always names a cell of the lists.
def damaged_def(path, name, damage, out):
    text, match = components_section(path)
    body = match.group(2)
    entry = re.search(rf"^(\s*-\s+{re.escape(name)}\s+)(\S+)((?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\w+)",
                      body, re.M)
    if not entry:
        raise CheckError(f"{name} is not placed in {path}")
    head, master, place, x, rest, orient = entry.groups()
    count = int(match.group(1))
    if damage == "moved":
        line = f"{head}{master}{place}{int(x) + 54}{rest}{orient}"
    elif damage == "resized":
        larger = re.sub(r"^HB(\d)", lambda size: f"HB{int(size.group(1)) % 4 + 1}", master)
        line = f"{head}{larger}{place}{x}{rest}{orient}"
    elif damage == "flipped":
        flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
        line = f"{head}{master}{place}{x}{rest}{flips.get(orient, 'FN')}"
    elif damage == "added":
        line = entry.group(0) + " ;\n" + entry.group(0).replace(name, "hold999999", 1)
        count += 1
    elif damage == "removed":
        line = ""
        count -= 1
    else:
        raise CheckError(f"unknown damage {damage}")
    start = match.start(2) + entry.start()
    end = match.start(2) + entry.end()
    if damage == "removed":
        end = text.index(";", end) + 1
    damaged = text[:start] + line + text[end:]
    damaged = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {count} ;", damaged, count=1, flags=re.M)
    if damaged == text:
        raise CheckError(f"{damage} left {path} as it was")
    Path(out).write_text(damaged)


CASES = [
    ("moved", "was .* is .*\\(", "one site east"),
    ("resized", "was HB.* is HB", "one size up"),
    ("flipped", "was .* is .*", "flipped"),
    ("added", "hold999999 .* is new in 1.6", "a copy added as hold999999"),
    ("removed", "is missing", "removed"),
]


def run_cases(args):
    stages = read_lists(args.lists)
    reference = read_components(args.reference)
    named = [name for names in stages.values() for name in names if name in reference]
    if not named:
        raise CheckError("no hold cell of the lists is in the 1.5 DEF")
    name = named[-1]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for damage, message, description in CASES:
        damaged = work / f"{damage}.def"
        damaged_def(args.def_file, name, damage, damaged)
        command = [sys.executable, __file__, "check", "--reference", args.reference, "--def", str(damaged),
                   "--lists", *args.lists]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{damage}.log").write_text(result.stdout + result.stderr)
        found = [line for line in result.stdout.splitlines()
                 if line.startswith("FAIL ") and re.search(message, line)]
        if result.returncode == 1 and f"{VERDICT} FAIL" in result.stdout and found:
            print(f"rejected as expected: {damage}, {name} {description} ({found[0]})")
        else:
            failed += 1
            print(f"not rejected: {damage}, {name} {description} (log {work / damage}.log)")
        damaged.unlink()
    print(f"{len(CASES) - failed} of {len(CASES)} cases rejected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold cells of 1.6 against those of 1.5")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("check", "cases"):
        sub = commands.add_parser(command)
        sub.add_argument("--reference", required=True, help="final DEF of 1.5")
        sub.add_argument("--def", dest="def_file", required=True, help="final DEF of 1.6")
        sub.add_argument("--lists", nargs="+", required=True, help="hold_cells_STAGE.txt of 1.5")
        if command == "check":
            sub.add_argument("--show", type=int, default=20, help="differences listed")
        else:
            sub.add_argument("--work", required=True, help="folder for the damaged copies")

    args = parser.parse_args()
    try:
        status = check(args) if args.command == "check" else run_cases(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"{VERDICT} FAIL" if args.command == "check" else "HOLD CELL CASES FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
