#!/usr/bin/env python3
# ==============================================================================
# utilization_1_5.py
# Die of 1.5 against its cells and macros
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
END = re.compile(r"^END\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

VERDICT = "UTILIZATION"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_sizes(paths):
    """Width and height in um of every MACRO of some LEFs."""
    sizes = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read a LEF: {error}")
        macro = None
        for line in lines:
            if match := MACRO.match(line):
                macro = match.group(1)
            elif macro and (match := SIZE.match(line)):
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
            elif macro and (match := END.match(line)) and match.group(1) == macro:
                if macro not in sizes:
                    raise CheckError(f"MACRO {macro} of {path} has no SIZE")
                macro = None
    if not sizes:
        raise CheckError(f"no MACRO in {', '.join(paths)}")
    return sizes


def read_netlist(path, cells, macros):
    """Standard-cell area and macro instances of a flat netlist."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    area = 0.0
    count = 0
    macro_names = {}
    unknown = set()
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), plain(match.group(2))
        if master in cells:
            area += cells[master][0] * cells[master][1]
            count += 1
        elif master in macros:
            macro_names[name] = master
        else:
            unknown.add(master)
    if unknown:
        raise CheckError(f"{path} instantiates cells that no LEF holds: {', '.join(sorted(unknown)[:5])}")
    if count == 0:
        raise CheckError(f"{path} holds no standard cell")
    return area, count, macro_names


def read_def(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} gives no units or no rectangular die area")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed COMPONENTS entry in {path}: {statement.strip()[:80]}")
        masters[plain(words[1])] = words[2]
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return int(units.group(1)), (x1 - x0, y1 - y0), masters


def round_up(value, step):
    return math.ceil(value / step) * step


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    cells = read_sizes(args.lef)
    macros = read_sizes(args.macro_lef)
    netlist_area, netlist_count, netlist_macros = read_netlist(args.netlist, cells, macros)
    scale, die, masters = read_def(args.def_file)

    failures = []
    spares = {name: master for name, master in masters.items() if name.startswith(args.spare_prefix)}
    if not spares:
        failures.append(f"no instance named {args.spare_prefix}* in {args.def_file}")
    spare_area = 0.0
    for name, master in spares.items():
        if master not in cells:
            raise CheckError(f"spare {name} has master {master}, unknown to the cell LEFs")
        spare_area += cells[master][0] * cells[master][1]

    placed_macros = {name: master for name, master in masters.items() if master in macros}
    if placed_macros != netlist_macros:
        failures.append(f"the macros of the DEF ({', '.join(sorted(placed_macros))}) are not those of "
                        f"the netlist ({', '.join(sorted(netlist_macros))})")
    macro_area = sum(macros[master][0] * macros[master][1] for master in placed_macros.values())

    # Sides in DEF units, so that rounding to whole pairs is exact
    row_pair = round(args.row_pair * scale)
    site_pair = round(args.site_pair * scale)
    cell_area = netlist_area + spare_area
    needed = (cell_area + macro_area) / args.target
    width = round_up(round(args.width * scale), site_pair)
    height = round_up(math.ceil(needed / (width / scale) * scale), row_pair)
    derived = width * height / scale ** 2
    die_area = die[0] * die[1] / scale ** 2
    utilization = (cell_area + macro_area) / die_area

    if die[0] > width or die[1] > height:
        failures.append(f"the die of {die[0] / scale:.3f} x {die[1] / scale:.3f} um exceeds the derived "
                        f"rectangle of {width / scale:.3f} x {height / scale:.3f} um")
    if utilization > args.target:
        failures.append(f"the cells and macros take {utilization:.2%} of the die, above {args.target:.0%}")

    lines = ["Die of kajaani_txp against its cells and macros", "",
             f"Netlist  {args.netlist}", f"DEF      {args.def_file}", ""]
    rows = [
        ("A_cells, synthesized netlist", f"{netlist_area:,.1f} um2", f"{netlist_count} cells"),
        ("A_cells, spare cells of the DEF", f"{spare_area:,.1f} um2", f"{len(spares)} cells"),
        ("A_cells", f"{cell_area:,.1f} um2", ""),
        ("A_macro", f"{macro_area:,.1f} um2", f"{len(placed_macros)} macros"),
        (f"(A_cells + A_macro) / {args.target:.2f}", f"{needed:,.1f} um2", ""),
        ("width of the drawing", f"{width / scale:.3f} um", f"{width // site_pair} site pairs"),
        ("height rounded up from the area", f"{height / scale:.3f} um", f"{height // row_pair} row pairs"),
        ("derived rectangle", f"{derived:,.1f} um2", f"{width / scale:.3f} x {height / scale:.3f} um"),
        ("die of the DEF", f"{die_area:,.1f} um2", f"{die[0] / scale:.3f} x {die[1] / scale:.3f} um"),
        ("utilization of the die", f"{utilization:.2%}", f"at most {args.target:.0%}"),
    ]
    lines.append(f"{'item':<36}{'value':>16}  note")
    lines += [f"{item:<36}{value:>16}  {note}".rstrip() for item, value, note in rows]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{VERDICT} {'FAIL' if failures else 'PASS'} {utilization:.2%} of "
                 f"{die[0] / scale:.3f} x {die[1] / scale:.3f} um")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Die of 1.5 against its cells and macros")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die and the spare cells")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--width", type=float, required=True, help="width of the drawing, um")
    parser.add_argument("--target", type=float, default=0.60, help="utilization the die is sized at")
    parser.add_argument("--row-pair", type=float, default=0.54, help="um")
    parser.add_argument("--site-pair", type=float, default=0.108, help="um")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    try:
        status = check(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"{VERDICT} FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
