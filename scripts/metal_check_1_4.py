#!/usr/bin/env python3
# ==============================================================================
# metal_check_1_4.py
# Cells of a metal-only change against the routed start
# ==============================================================================

import argparse
import re
import sys

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION_COUNT = re.compile(r"^(COMPONENTS|NETS)\s+(\d+)\s*;")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def statements(path, section):
    """Statements of one DEF section, each from its '-' to its ';'."""
    found = None
    count = None
    inside = False
    text = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            stripped = line.strip()
            if not inside:
                match = SECTION_COUNT.match(stripped)
                if match and match.group(1) == section:
                    inside = True
                    count = int(match.group(2))
                    found = []
                continue
            if stripped == f"END {section}":
                if text:
                    raise CheckError(f"{path}:{number}: statement left open at END {section}")
                break
            if not stripped:
                continue
            if not text and not stripped.startswith("- "):
                raise CheckError(f"{path}:{number}: unparsed line in {section}: {stripped[:60]}")
            text.append(stripped)
            if stripped.endswith(";"):
                found.append(" ".join(text))
                text = []
        else:
            if found is None:
                raise CheckError(f"{path}: no {section} section")
            raise CheckError(f"{path}: {section} has no end")
    if len(found) != count:
        raise CheckError(f"{path}: {section} declares {count} statements and holds {len(found)}")
    return found


def components(path):
    """Master, status, location and orientation of each instance."""
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            raise CheckError(f"{path}: unparsed component: {statement[:60]}")
        name, master = words[1], words[2]
        match = PLACEMENT.search(statement)
        if match:
            status, x, y, orient = match.groups()
            place = (status, int(x), int(y), orient)
        elif UNPLACED.search(statement):
            place = ("UNPLACED", None, None, None)
        else:
            raise CheckError(f"{path}: component {name} has no placement")
        if name in cells:
            raise CheckError(f"{path}: component {name} is listed twice")
        cells[name] = (master, *place)
    return cells


def nets(path):
    """Connections and wiring text of each net."""
    found = {}
    for statement in statements(path, "NETS"):
        name = statement.split()[1]
        head, _, rest = statement.partition(" + ")
        connections = tuple(sorted(CONNECTION.findall(head)))
        found[name] = (connections, rest)
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(cell):
    master, status, x, y, orient = cell
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} ({x} {y}) {orient}"


def compare(start_path, changed_path):
    start = components(start_path)
    changed = components(changed_path)
    faults = []
    for name, cell in start.items():
        if name not in changed:
            faults.append(f"{name} removed ({describe(cell)})")
            continue
        other = changed[name]
        if other[0] != cell[0]:
            faults.append(f"{name} is {other[0]}, was {cell[0]}")
        if (other[2], other[3], other[4]) != (cell[2], cell[3], cell[4]):
            faults.append(f"{name} moved to {describe(other)}, was {describe(cell)}")
    for name, cell in changed.items():
        if name not in start:
            faults.append(f"{name} added ({describe(cell)})")

    start_nets = nets(start_path)
    changed_nets = nets(changed_path)
    rewired = sorted(name for name, net in changed_nets.items()
                     if name not in start_nets or start_nets[name][0] != net[0])
    rerouted = sorted(name for name, net in changed_nets.items()
                      if name not in start_nets or start_nets[name][1] != net[1])
    return len(start), faults, rewired, rerouted


def main():
    parser = argparse.ArgumentParser(description="Cells of a metal-only change against the routed start")
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--list", type=int, default=20, help="faults printed at most")
    arguments = parser.parse_args()

    try:
        count, faults, rewired, rerouted = compare(arguments.start, arguments.changed)
    except (CheckError, OSError, ValueError) as error:
        print(f"METAL CHECK ERROR: could not run, {error}")
        return 2

    print(f"cells of the start        {count}")
    print(f"cells changed             {len(faults)}")
    print(f"nets with new connections {len(rewired)}: {' '.join(rewired[:12])}")
    print(f"nets with new wiring      {len(rerouted)}")
    for fault in faults[:arguments.list]:
        print(f"  {fault}")
    if faults:
        print(f"METAL CHECK FAIL: {len(faults)} of {count} cells differ from the start, so the change is not in metal alone")
        return 1
    if not rewired:
        print("METAL CHECK FAIL: no net has new connections, so no change was made")
        return 1
    print(f"METAL CHECK PASS: all {count} cells kept with their masters, places and orientations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
