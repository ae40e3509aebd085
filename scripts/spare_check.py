#!/usr/bin/env python3
# ==============================================================================
# spare_check.py
# Spare cells of a stage against their reference list
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_")
BOUND_UM = 25.0

# Cells that a clock root is traced through
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")

STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_cells(paths):
    """Size, pin directions and clock pins of every MACRO of the cell LEFs."""
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read a cell LEF: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "inputs": [], "outputs": [], "clocks": []}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] == "CLOCK":
                    macro["clocks"].append(pin["name"])
                if pin["use"] in ("SIGNAL", "CLOCK"):
                    if pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                    elif pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                pin = None
    if not cells:
        raise CheckError("the cell LEFs hold no MACRO")
    for name, cell in cells.items():
        if cell["size"] is None:
            raise CheckError(f"MACRO {name} has no SIZE")
    return cells


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed COMPONENTS entry in {path}: {statement.strip()[:80]}")
        place = None
        for index, word in enumerate(words):
            if word in STATUSES and index > 0 and words[index - 1] == "+":
                if word == "UNPLACED":
                    place = (word, None, None, None)
                elif len(words) > index + 5 and words[index + 1] == "(" and words[index + 4] == ")":
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                else:
                    raise CheckError(f"unparsed placement in {path}: {statement.strip()[:80]}")
        components[plain(words[1])] = {"cell": words[2], "place": place}
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and holds {len(components)}")

    declared, body = section(text, "NETS", path)
    nets = {}
    pin_net = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    head = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(?:\+|$)", re.S)
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = head.match(statement)
        if not match:
            raise CheckError(f"unparsed NETS entry in {path}: {statement.strip()[:80]}")
        name = plain(match.group(1))
        pins = [(plain(inst), plain(pin)) for inst, pin in connection.findall(match.group(2))]
        nets[name] = pins
        for pin in pins:
            pin_net[pin] = name
    if len(nets) != declared:
        raise CheckError(f"{path} declares {declared} nets and holds {len(nets)}")
    return int(units.group(1)), components, nets, pin_net


# ------------------------------------------------------------------------------
# Reference list
# ------------------------------------------------------------------------------

def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the spare list: {error}")
    spares = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 7 or not SPARE.match(words[0]) or any("=" not in word for word in words[6:]):
            raise CheckError(f"{path}:{number} is not a spare line")
        try:
            x, y = float(words[3]), float(words[4])
        except ValueError:
            raise CheckError(f"{path}:{number} has no location")
        pins = {}
        root = None
        for word in words[6:]:
            key, value = word.split("=", 1)
            if key == "root":
                root = plain(value)
            else:
                pins[key] = plain(value)
        name = plain(words[0])
        if name in spares:
            raise CheckError(f"{path}:{number} repeats {name}")
        spares[name] = {"cell": words[1], "group": words[2], "x": x, "y": y, "orient": words[5],
                        "pins": pins, "root": root}
    if not spares:
        raise CheckError(f"{path} lists no spare cell")
    return spares


# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

def net_driver(net, nets, components, cells):
    port = None
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            port = pin
            continue
        cell = cells.get(components.get(inst, {}).get("cell"))
        if cell and pin in cell["outputs"]:
            return inst, pin
    return ("PIN", port) if port else None


def clock_root(net, nets, pin_net, components, cells):
    """The clock gate pin or port behind a net, through buffers and inverters."""
    for _ in range(100):
        driver = net_driver(net, nets, components, cells)
        if driver is None:
            return f"undriven/{net}"
        inst, pin = driver
        if inst == "PIN":
            return f"PIN/{pin}"
        cell_name = components[inst]["cell"]
        if not CLOCK_BUFFER.match(cell_name):
            return f"{inst}/{pin}"
        inputs = cells[cell_name]["inputs"]
        net = pin_net.get((inst, inputs[0])) if inputs else None
        if net is None:
            return f"undriven/{inst}"
    return f"loop/{net}"


def centre(component, cells, units):
    status, x, y, orient = component["place"] or (None, None, None, None)
    if x is None:
        return None
    width, height = cells[component["cell"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_spares(spares, components, nets, pin_net, cells, units):
    problems = []
    ties = {}
    for name, spare in spares.items():
        if spare["cell"].startswith("TIE"):
            ties.setdefault(spare["group"], []).append(name)

    for name, spare in sorted(spares.items()):
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is missing")
            continue
        if component["cell"] != spare["cell"]:
            problems.append(f"{name} is a {component['cell']} instead of a {spare['cell']}")
            continue
        if spare["cell"] not in cells:
            problems.append(f"{name}: no cell view of {spare['cell']}")
            continue
        status, x, y, orient = component["place"] or (None, None, None, None)
        expected = (round(spare["x"] * units), round(spare["y"] * units))
        if (x, y) != expected:
            where = "no location" if x is None else f"({x / units:.3f}, {y / units:.3f})"
            problems.append(f"{name} moved from ({spare['x']:.3f}, {spare['y']:.3f}) to {where}")
        elif orient != spare["orient"]:
            problems.append(f"{name} turned from {spare['orient']} to {orient}")
        if status != "FIXED":
            problems.append(f"{name} is {status or 'unplaced'} instead of FIXED")

        cell = cells[spare["cell"]]
        group_ties = set(ties.get(spare["group"], []))
        for pin, recorded in spare["pins"].items():
            net = pin_net.get((name, pin))
            if pin in cell["clocks"]:
                if net is None:
                    problems.append(f"{name} has its clock pin {pin} open")
                    continue
                root = clock_root(net, nets, pin_net, components, cells)
                if root != spare["root"]:
                    problems.append(f"{name} is clocked from {root} through {net} instead of {spare['root']}")
                continue
            if recorded == "-":
                loads = [other for other in nets.get(net, []) if other != (name, pin)]
                if loads:
                    problems.append(f"{name}/{pin} drives {len(loads)} pins on {net}, first {'/'.join(loads[0])}")
                continue
            if net != recorded:
                problems.append(f"{name}/{pin} is on {net or 'no net'} instead of the tie net {recorded}")
                continue
            if pin in cell["inputs"]:
                tied = [inst for inst, _ in nets.get(net, []) if inst in group_ties]
                if not tied:
                    problems.append(f"{name}/{pin} is on {net}, which no tie cell of group {spare['group']} drives")

    unlisted = sorted(name for name in components if SPARE.match(name) and name not in spares)
    for name in unlisted:
        problems.append(f"{name} matches the spare pattern and is not listed")
    return problems


def register_distances(spares, components, cells, units):
    groups = {}
    for name, spare in spares.items():
        component = components.get(name)
        if component is None or component["cell"] not in cells or not component["place"] \
                or component["place"][1] is None:
            continue
        status, x, y, orient = component["place"]
        width, height = cells[component["cell"]]["size"]
        box = groups.setdefault(spare["group"], [float("inf"), float("inf"), float("-inf"), float("-inf")])
        box[0] = min(box[0], x / units)
        box[1] = min(box[1], y / units)
        box[2] = max(box[2], x / units + width)
        box[3] = max(box[3], y / units + height)
    centres = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in groups.items()}
    if not centres:
        raise CheckError("no spare group is placed")

    distances = []
    macros = 0
    for name, component in components.items():
        if SPARE.match(name):
            continue
        cell = cells.get(component["cell"])
        if cell is None:
            if CELL_NAME.search(component["cell"]):
                raise CheckError(f"no cell view of {component['cell']} ({name})")
            macros += 1
            continue
        if not cell["clocks"] or CLOCK_GATE.match(component["cell"]):
            continue
        point = centre(component, cells, units)
        if point is None:
            raise CheckError(f"register {name} is not placed")
        group, (group_x, group_y) = min(centres.items(),
                                        key=lambda item: abs(item[1][0] - point[0]) + abs(item[1][1] - point[1]))
        distance = abs(group_x - point[0]) + abs(group_y - point[1])
        distances.append((distance, name, component["cell"], point, group))
    if not distances:
        raise CheckError("no register found")
    distances.sort(reverse=True)
    return distances, centres, macros


def write_handoff(path, spares, components, units):
    lines = ["# generated by scripts/spare_check.py from the checked DEF",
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
    parser = argparse.ArgumentParser(description="Check the spare cells of a stage's DEF against their list.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spare_list", metavar="LIST")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in CELL_LEFS])
    parser.add_argument("--distances", metavar="FILE", help="every register's distance to its nearest group")
    parser.add_argument("--handoff", metavar="FILE", help="CSV list of the spare cells for the hand-off")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.lef)
        spares = read_list(arguments.spare_list)
        units, components, nets, pin_net = read_def(arguments.def_file)
        problems = check_spares(spares, components, nets, pin_net, cells, units)
        distances, centres, macros = register_distances(spares, components, cells, units)
    except CheckError as error:
        print(f"SPARE CHECK FAIL: {error}")
        sys.exit(1)

    area = sum(cells[spare["cell"]]["size"][0] * cells[spare["cell"]]["size"][1]
               for spare in spares.values() if spare["cell"] in cells)
    present = sum(name in components for name in spares)
    within = sum(distance <= BOUND_UM for distance, *_ in distances)
    worst, worst_name, _, _, worst_group = distances[0]

    if arguments.distances:
        lines = ["register cell x_um y_um group distance_um"]
        for distance, name, cell, (x, y), group in distances:
            lines.append(f"{name} {cell} {x:.3f} {y:.3f} {group} {distance:.3f}")
        Path(arguments.distances).write_text("\n".join(lines) + "\n")

    print(f"spare check: {arguments.def_file} against {arguments.spare_list}")
    print(f"{'spare cells':<12} {len(spares)} listed, {present} present, {len(centres)} groups placed, {area:.2f} um2")
    print(f"{'registers':<12} {len(distances)}, {within} within {BOUND_UM:.0f} um of a group centre, "
          f"worst {worst:.2f} um ({worst_name} to {worst_group}), {macros} macros left out")
    far = [entry for entry in distances if entry[0] > BOUND_UM]
    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  {len(problems) - 30} more problems with the spare cells")
    for distance, name, cell, (x, y), group in far[:10]:
        print(f"  {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest group ({group})")
    if len(far) > 10:
        print(f"  {len(far) - 10} more registers farther than {BOUND_UM:.0f} um")

    if problems or far:
        summary = []
        if problems:
            summary.append(f"{len(problems)} spare cell problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        if far:
            summary.append(f"{len(far)} register{'s' if len(far) > 1 else ''} farther than {BOUND_UM:.0f} um "
                           f"from a group, worst {worst:.2f} um ({worst_name})")
        print(f"SPARE CHECK FAIL: {'; '.join(summary)}")
        sys.exit(1)

    if arguments.handoff:
        write_handoff(arguments.handoff, spares, components, units)
        print(f"hand-off list {arguments.handoff}")
    print(f"SPARE CHECK PASS: {len(spares)} spare cells in {len(centres)} groups as listed, "
          f"{len(distances)} registers within {BOUND_UM:.0f} um (worst {worst:.2f} um)")


if __name__ == "__main__":
    main()
