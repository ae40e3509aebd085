#!/usr/bin/env python3
# ==============================================================================
# hold_cells.py
# Hold-cell count and area by type and stage
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"^hold\d+$")

# Resizer message, one per hold repair
HOLD_MESSAGE = re.compile(r"Inserted (\d+) hold buffers\.")

MACRO = re.compile(r"^MACRO\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
END = re.compile(r"^END\s+(\S+)\s*$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_components(path):
    """Master of every instance in the COMPONENTS section of a DEF."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed COMPONENTS entry in {path}: {statement.strip()[:80]}")
        masters[plain(words[1])] = words[2]
    if not masters:
        raise CheckError(f"the COMPONENTS section of {path} is empty")
    if len(masters) != declared:
        raise CheckError(f"{path} declares {declared} components and holds {len(masters)}")
    return masters


def read_cell_areas(paths):
    """Area in um2 of every MACRO of the cell LEFs."""
    areas = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read a cell LEF: {error}")
        macro = None
        for line in lines:
            if match := MACRO.match(line):
                macro = match.group(1)
            elif macro and (match := SIZE.match(line)):
                areas[macro] = float(match.group(1)) * float(match.group(2))
            elif macro and (match := END.match(line)) and match.group(1) == macro:
                if macro not in areas:
                    raise CheckError(f"MACRO {macro} of {path} has no SIZE")
                macro = None
    if not areas:
        raise CheckError("the cell LEFs hold no MACRO")
    return areas


def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"missing hold-cell list: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise CheckError(f"{path}:{number}: more than one name on a line")
        names.append(plain(line))
    return names


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(args):
    layout = Path(args.layout)
    masters = read_components(args.def_file)
    areas = read_cell_areas(args.lef)

    lists = {stage: read_list(layout / f"hold_cells_{stage}.txt") for stage in args.stages}

    # A stage that wrote a list must be counted.
    failures = []
    for path in sorted(layout.glob("hold_cells_*.txt")):
        stage = path.stem.removeprefix("hold_cells_")
        if stage not in args.stages:
            failures.append(f"{path} belongs to stage {stage}, which is not among the stages given")

    seen = {}
    for stage, names in lists.items():
        for name in names:
            if name in seen:
                failures.append(f"{name} is listed by both {seen[name]} and {stage}")
            seen[name] = stage

    # Count and area by master and stage, removed cells apart
    counts = {}
    removed = {stage: 0 for stage in args.stages}
    for stage, names in lists.items():
        for name in names:
            master = masters.get(name)
            if master is None:
                removed[stage] += 1
                continue
            if master not in areas:
                failures.append(f"{name} of stage {stage} has master {master}, unknown to the cell LEFs")
                continue
            counts.setdefault(master, {}).setdefault(stage, 0)
            counts[master][stage] += 1

    column = 18
    lines = [f"Hold cells of {layout}", f"Masters from {args.def_file}", ""]
    lines.append(f"{'cell type':<26}" + "".join(f"{name:>{column}}" for name in args.stages + ["all"]))
    lines.append(f"{'':<26}" + f"{'count':>9}{'um2':>9}" * (len(args.stages) + 1))

    totals = {stage: [0, 0.0] for stage in args.stages + ["all"]}
    for master in sorted(counts, key=lambda m: (-areas[m] * sum(counts[m].values()), m)):
        row = f"{master:<26}"
        for stage in args.stages:
            count = counts[master].get(stage, 0)
            area = count * areas[master]
            totals[stage][0] += count
            totals[stage][1] += area
            row += f"{count:>9}{area:>9.2f}"
        count = sum(counts[master].values())
        totals["all"][0] += count
        totals["all"][1] += count * areas[master]
        row += f"{count:>9}{count * areas[master]:>9.2f}"
        lines.append(row)

    row = f"{'removed later':<26}"
    for stage in args.stages:
        row += f"{removed[stage]:>9}{'-':>9}"
    row += f"{sum(removed.values()):>9}{'-':>9}"
    lines.append(row)
    lines.append(f"{'total in the DEF':<26}"
                 + "".join(f"{count:>9}{area:>9.2f}" for count, area in totals.values()))
    lines.append("")

    count, area = totals["all"]
    if area > args.bound:
        failures.append(f"{area:.2f} um2 of hold cells, above the bound of {args.bound:.2f} um2")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"HOLD CELLS {verdict} {count} cells, {area:.2f} um2, bound {args.bound:.2f} um2")
    print("\n".join(lines))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Lists of a build without them
# ------------------------------------------------------------------------------

# Hold repair of the 1.0 flow names its cells hold<N> and writes no list. A
# stage's hold cells are its new instances of that name, and their count must
# equal the hold buffers that its log reports.
def derive(args):
    source = Path(args.layout)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    previous = set(read_components(source / f"{args.base}.def"))
    failures = []
    lines = [f"{'stage':<12}{'database':<12}{'new cells':>10}{'hold cells':>12}{'in the log':>12}"
             f"{'hold gone':>11}  other new cells by name"]
    listed = set()
    for pair in args.stages:
        stage, database = pair.split("=", 1)
        current = read_components(source / f"{database}.def")
        new = sorted(set(current) - previous)
        hold = [name for name in new if HOLD_NAME.match(name)]
        gone = len(listed - set(current))
        listed.update(hold)

        try:
            log = (source / f"{database}.log").read_text()
        except OSError as error:
            raise CheckError(f"cannot read the stage log: {error}")
        logged = sum(int(count) for count in HOLD_MESSAGE.findall(log))

        # Any other new instance, grouped by the name stem, for review
        others = {}
        for name in new:
            if HOLD_NAME.match(name) or name.startswith("FILLER_"):
                continue
            stem = re.split(r"\d", name)[0].rstrip("_")
            others[stem] = others.get(stem, 0) + 1
        other_text = ", ".join(f"{stem} {count}" for stem, count in sorted(others.items())) or "none"

        lines.append(f"{stage:<12}{database:<12}{len(new):>10}{len(hold):>12}{logged:>12}{gone:>11}  {other_text}")
        if len(hold) != logged:
            failures.append(f"stage {stage}: {len(hold)} new hold<N> cells, the log reports {logged}")
        (out / f"hold_cells_{stage}.txt").write_text("".join(f"{name}\n" for name in hold))
        previous = set(current)

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"HOLD LISTS {'FAIL' if failures else 'PASS'} written to {out}")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold-cell count and area by type and stage")
    commands = parser.add_subparsers(dest="command", required=True)

    table_parser = commands.add_parser("table")
    table_parser.add_argument("--layout", required=True, help="folder of the hold_cells_STAGE.txt lists")
    table_parser.add_argument("--stages", nargs="+", required=True)
    table_parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    table_parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    table_parser.add_argument("--bound", type=float, default=80.0, help="area bound in um2")

    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--layout", required=True, help="folder of the stage DEFs and logs")
    derive_parser.add_argument("--base", required=True, help="database before the first stage")
    derive_parser.add_argument("--stages", nargs="+", required=True, metavar="STAGE=DATABASE")
    derive_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        status = table(args) if args.command == "table" else derive(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("HOLD CELLS FAIL" if args.command == "table" else "HOLD LISTS FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
