#!/usr/bin/env python3
# ==============================================================================
# spare_check_1_6.py
# Spare cells of 1.6, used spares named
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check as base  # noqa: E402

INSTANCE_COLUMNS = ("instance", "spare", "name")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------

def csv_rows(path, what):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read the {what}: {error}")
    if not lines:
        raise CheckError(f"{path} is empty")
    rows = list(csv.DictReader(lines))
    columns = [column for column in INSTANCE_COLUMNS if column in (rows[0].keys() if rows else [])]
    if not rows or not columns:
        raise CheckError(f"{path} has no column named {' or '.join(INSTANCE_COLUMNS)}")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values() or not base.SPARE.match(row[columns[0]] or ""):
            raise CheckError(f"{path}:{number} is not a spare line")
    return columns[0], rows


def read_listed(path):
    """The 1.6 list, as the hand-off CSV of 1.5 or as the list of placement."""
    first = next((line for line in Path(path).read_text().splitlines()
                  if line.strip() and not line.startswith("#")), "") if Path(path).is_file() else ""
    if "," not in first:
        return {name: {key: spare[key] for key in ("cell", "group", "x", "y", "orient")}
                for name, spare in base.read_list(path).items()}
    column, rows = csv_rows(path, "spare list")
    listed = {}
    for number, row in enumerate(rows, 2):
        try:
            entry = {"cell": row["cell"], "group": row["group"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                     "orient": row["orientation"]}
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}:{number} is not a spare line")
        name = base.plain(row[column])
        if name in listed:
            raise CheckError(f"{path}:{number} repeats {name}")
        listed[name] = entry
    return listed


def read_used(path):
    column, rows = csv_rows(path, "list of used spares")
    used = {}
    for number, row in enumerate(rows, 2):
        name = base.plain(row[column])
        if name in used:
            raise CheckError(f"{path}:{number} repeats {name}")
        used[name] = row
    return used


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def same_place(entry, spare):
    return (entry["cell"], entry["group"], entry["orient"]) == (spare["cell"], spare["group"], spare["orient"]) \
        and abs(entry["x"] - spare["x"]) < 5e-4 and abs(entry["y"] - spare["y"]) < 5e-4


def check_lists(reference, listed, used):
    problems = []
    for name, entry in sorted(listed.items()):
        spare = reference.get(name)
        if spare is None:
            problems.append(f"{name} is listed and not a spare of 1.5")
        elif not same_place(entry, spare):
            problems.append(f"{name} is listed as {entry['cell']} {entry['group']} ({entry['x']:.3f}, "
                            f"{entry['y']:.3f}) {entry['orient']}, 1.5 placed it at ({spare['x']:.3f}, "
                            f"{spare['y']:.3f}) {spare['orient']}")
    for name in sorted(used):
        if name not in reference:
            problems.append(f"{name} is named as used and is not a spare of 1.5")
        if name in listed:
            problems.append(f"{name} is named as used and is still listed")
    for name in sorted(reference):
        if name not in listed and name not in used:
            problems.append(f"{name} is neither listed nor named as used")
    return problems


def check_used(used, reference, components, nets, pin_net, cells, units):
    """Each used spare stays where 1.5 placed it, and now drives a load."""
    problems = []
    table = []
    for name in sorted(used):
        spare = reference.get(name)
        component = components.get(name)
        if spare is None:
            continue
        if component is None:
            problems.append(f"used spare {name} is missing")
            continue
        if component["cell"] != spare["cell"]:
            problems.append(f"used spare {name} is a {component['cell']} instead of a {spare['cell']}")
            continue
        status, x, y, orient = component["place"] or (None, None, None, None)
        if (x, y) != (round(spare["x"] * units), round(spare["y"] * units)) or orient != spare["orient"]:
            problems.append(f"used spare {name} moved or turned from ({spare['x']:.3f}, {spare['y']:.3f}) "
                            f"{spare['orient']}")
        if status != "FIXED":
            problems.append(f"used spare {name} is {status or 'unplaced'} instead of FIXED")
        cell = cells.get(spare["cell"])
        if cell is None:
            problems.append(f"used spare {name}: no cell view of {spare['cell']}")
            continue

        outputs = []
        for pin in cell["outputs"]:
            net = pin_net.get((name, pin))
            loads = [other for other in nets.get(net, []) if other != (name, pin)] if net else []
            outputs.append((pin, net, len(loads)))
        if not any(count for _, _, count in outputs):
            problems.append(f"used spare {name} drives nothing")
        inputs = [(pin, pin_net.get((name, pin))) for pin in cell["inputs"] if pin not in cell["clocks"]]
        if inputs and all((net or "").startswith("spare_") for _, net in inputs):
            problems.append(f"used spare {name} has every input still on a tie net")
        table.append((name, spare, outputs, inputs))
    return problems, table


# ------------------------------------------------------------------------------
# Hand-off list
# ------------------------------------------------------------------------------

def write_handoff(path, spares, components, units):
    lines = ["# generated by scripts/spare_check_1_6.py from the checked DEF, used spares left out",
             "instance,cell,group,x_um,y_um,orientation"]
    for name, spare in sorted(spares.items()):
        status, x, y, orient = components[name]["place"]
        lines.append(f"{name},{spare['cell']},{spare['group']},{x / units:.3f},{y / units:.3f},{orient}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the 1.6 DEF, used spares named.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spare_list", metavar="LIST", help="spare list of 1.6, used spares removed")
    parser.add_argument("--used", required=True, help="CSV of the used spares")
    parser.add_argument("--reference", required=True, help="spare list of 1.5 with its pins")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in base.CELL_LEFS])
    parser.add_argument("--distances", metavar="FILE", help="every register's distance to its nearest group")
    parser.add_argument("--handoff", metavar="FILE", help="CSV list of the free spare cells for the hand-off")
    arguments = parser.parse_args()

    try:
        cells = base.read_cells(arguments.lef)
        reference = base.read_list(arguments.reference)
        listed = read_listed(arguments.spare_list)
        used = read_used(arguments.used)
        units, components, nets, pin_net = base.read_def(arguments.def_file)

        problems = check_lists(reference, listed, used)
        free = {name: reference[name] for name in listed if name in reference}
        unlisted = {f"{name} matches the spare pattern and is not listed" for name in used}
        problems += [problem for problem in base.check_spares(free, components, nets, pin_net, cells, units)
                     if problem not in unlisted]
        used_problems, table = check_used(used, reference, components, nets, pin_net, cells, units)
        problems += used_problems
        distances, centres, macros = base.register_distances(free, components, cells, units)
    except (CheckError, base.CheckError) as error:
        print(f"SPARE CHECK FAIL: {error}")
        sys.exit(1)

    within = sum(distance <= base.BOUND_UM for distance, *_ in distances)
    worst, worst_name, _, _, worst_group = distances[0]
    far = [entry for entry in distances if entry[0] > base.BOUND_UM]

    if arguments.distances:
        lines = ["register cell x_um y_um group distance_um"]
        lines += [f"{name} {cell} {x:.3f} {y:.3f} {group} {distance:.3f}"
                  for distance, name, cell, (x, y), group in distances]
        Path(arguments.distances).write_text("\n".join(lines) + "\n")

    print(f"spare check: {arguments.def_file} against {arguments.spare_list}, used spares {arguments.used}")
    print(f"{'spare cells':<12} {len(reference)} in 1.5, {len(listed)} listed, {len(used)} used, "
          f"{len(centres)} groups placed")
    print(f"{'registers':<12} {len(distances)}, {within} within {base.BOUND_UM:.0f} um of a group centre, "
          f"worst {worst:.2f} um ({worst_name} to {worst_group}), {macros} macros left out")
    print("")
    print(f"{'used spare':<26}{'role':<14}{'cell':<22}{'group':<8}{'x_um':>9}{'y_um':>9}  output net (loads), inputs")
    for name, spare, outputs, inputs in table:
        role = used[name].get("role") or "-"
        driven = ", ".join(f"{pin}={net or '-'} ({count})" for pin, net, count in outputs)
        fed = " ".join(f"{pin}={net or '-'}" for pin, net in inputs)
        print(f"{name:<26}{role:<14}{spare['cell']:<22}{spare['group']:<8}{spare['x']:>9.3f}{spare['y']:>9.3f}"
              f"  {driven}, {fed}")
    print("")
    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  {len(problems) - 30} more problems with the spare cells")
    for distance, name, cell, (x, y), group in far[:10]:
        print(f"  {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest group ({group})")

    if not used:
        problems.append("no used spare is named")
    if problems or far:
        summary = []
        if problems:
            summary.append(f"{len(problems)} spare cell problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        if far:
            summary.append(f"{len(far)} register{'s' if len(far) > 1 else ''} farther than {base.BOUND_UM:.0f} um "
                           f"from a group, worst {worst:.2f} um ({worst_name})")
        print(f"SPARE CHECK FAIL: {'; '.join(summary)}")
        sys.exit(1)

    if arguments.handoff:
        write_handoff(arguments.handoff, free, components, units)
        print(f"hand-off list {arguments.handoff}")
    print(f"SPARE CHECK PASS: {len(free)} free spare cells in {len(centres)} groups as listed, "
          f"{len(used)} used ({', '.join(sorted(used))}), {len(distances)} registers within "
          f"{base.BOUND_UM:.0f} um (worst {worst:.2f} um)")


if __name__ == "__main__":
    main()
