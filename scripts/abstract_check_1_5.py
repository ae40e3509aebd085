#!/usr/bin/env python3
# ==============================================================================
# abstract_check_1_5.py
# Abstract LEF of 1.5 against the DEF it came from
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = ("POWER", "GROUND")
WIRE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s*"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_tech(path):
    """Routing layers bottom up, and the type of every layer."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    kinds = {}
    name = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE":
            kinds[name] = words[1]
            name = None
    routing = [layer for layer, kind in kinds.items() if kind == "ROUTING"]
    if not routing:
        raise CheckError(f"{path} names no routing layer")
    return kinds, routing


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the abstract: {error}")
    units = 1000
    macro = None
    pin = None
    obstructions = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        head = words[0]
        if head == "DATABASE" and len(words) >= 3:
            units = int(words[2])
        elif head == "MACRO" and len(words) >= 2:
            if macro is not None:
                raise CheckError(f"{path}:{number} holds a second macro {words[1]}")
            macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obstructions": {}, "ended": False}
        elif macro is None:
            continue
        elif head == "CLASS" and pin is None and not obstructions:
            macro["class"] = words[1]
        elif head == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise CheckError(f"{path}:{number} has an unparsed SIZE")
            macro["size"] = (to_units(words[1], units), to_units(words[3], units))
        elif head == "PIN" and len(words) >= 2:
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][plain(words[1])] = pin
            layer = None
        elif head == "OBS":
            obstructions = True
            layer = None
        elif head == "END" and len(words) >= 2 and pin is not None and plain(words[1]) in macro["pins"]:
            pin = None
        elif head == "END" and len(words) == 1 and obstructions:
            obstructions = False
        elif head == "END" and len(words) >= 2 and words[1] == macro["name"]:
            macro["ended"] = True
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "LAYER" and (pin is not None or obstructions):
            layer = words[1]
        elif head == "RECT":
            if layer is None:
                raise CheckError(f"{path}:{number} has a RECT outside a layer")
            values = [word for word in words[1:] if word not in (";", "MASK")]
            if len(values) != 4:
                raise CheckError(f"{path}:{number} has an unparsed RECT")
            box = tuple(to_units(value, units) for value in values)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if pin is not None:
                pin["shapes"].add((layer, box))
            elif obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif head in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{path}:{number}: {head} shapes are not read")
    if macro is None:
        raise CheckError(f"{path} holds no MACRO")
    if not macro["ended"]:
        raise CheckError(f"{path} ends inside macro {macro['name']}")
    if macro["size"] is None:
        raise CheckError(f"{path} gives no SIZE")
    return macro


def to_units(value, units):
    try:
        return round(float(value) * units)
    except ValueError:
        raise CheckError(f"{value} is not a number")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def sections(path):
    """Header lines, and the statements of PINS, SPECIALNETS and NETS."""
    try:
        source = Path(path).open()
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    header = []
    bodies = {}
    current = None
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    current = None
                else:
                    bodies[current].append(line)
            elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                current = words[0]
                bodies[current] = []
            else:
                header.append(line)
    if current:
        raise CheckError(f"{path} ends inside its {current} section")
    for name in ("PINS", "SPECIALNETS", "NETS"):
        if name not in bodies:
            raise CheckError(f"{path} has no {name} section")
    return header, {name: "".join(lines).split(";") for name, lines in bodies.items()}


def read_def(path):
    header, bodies = sections(path)
    design = {"units": None, "die": None, "name": None, "pins": {}, "straps": {}, "wired": set()}
    for line in header:
        words = line.split()
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    if not design["units"] or not design["die"]:
        raise CheckError(f"{path} gives no UNITS or DIEAREA")

    for statement in bodies["PINS"]:
        if statement.strip():
            name, pin = read_pin(statement, path)
            design["pins"][name] = pin

    for statement in bodies["SPECIALNETS"]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"unparsed SPECIALNETS entry in {path}: {statement.strip()[:80]}")
        net = plain(words[1])
        design["wired"].update(WIRE_LAYER.findall(statement))
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(statement):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise CheckError(f"{path}: a stripe of {net} on {layer} is neither vertical nor horizontal")
            design["straps"].setdefault(net, set()).add((layer, box))

    for statement in bodies["NETS"]:
        design["wired"].update(WIRE_LAYER.findall(statement))
    return design


def read_pin(statement, path):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"unparsed PINS entry in {path}: {statement.strip()[:80]}")
    name = plain(words[1])
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    pin = {"direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": set()}

    # A pin without PORT keywords is one port.
    ports = re.split(r"\+\s*PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    for port in ports:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not shapes:
            continue
        if not place:
            raise CheckError(f"pin {name} in {path} has shapes without a place")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"pin {name} in {path} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = turn(int(x0), int(y0))
            bx, by = turn(int(x1), int(y1))
            pin["shapes"].add((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return name, pin


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def microns(value, units):
    return f"{value / units:.3f}"


def describe(shape, units):
    layer, (x0, y0, x1, y1) = shape
    return f"{layer} ({microns(x0, units)} {microns(y0, units)}) ({microns(x1, units)} {microns(y1, units)})"


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def compare_shapes(label, found, expected, units, problems):
    for shape in sorted(expected - found):
        problems.append(f"{label} lacks {describe(shape, units)}")
    for shape in sorted(found - expected):
        problems.append(f"{label} has {describe(shape, units)}, which the DEF does not")


def check(abstract, design, kinds, routing, strap_layer):
    problems = []
    units = design["units"]

    # Outline
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    die = (min(xs), min(ys), max(xs), max(ys))
    corners = {(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3])}
    if len(design["die"]) > 2 and set(design["die"]) != corners:
        problems.append(f"the DEF die area is no rectangle: {design['die']}")
    if die[:2] != (0, 0):
        problems.append(f"the DEF die area starts at ({microns(die[0], units)}, {microns(die[1], units)}), not at 0 0")
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["size"] != (width, height):
        problems.append(f"SIZE {microns(abstract['size'][0], units)} BY {microns(abstract['size'][1], units)} "
                        f"is not the die of {microns(width, units)} x {microns(height, units)} um")
    if abstract["name"] != design["name"]:
        problems.append(f"macro {abstract['name']} is not the design {design['name']}")
    if abstract["class"] != "BLOCK":
        problems.append(f"macro class {abstract['class']} is not BLOCK")

    # Signal pins
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    for name, pin in sorted(signals.items()):
        found = abstract["pins"].get(name)
        if found is None:
            problems.append(f"pin {name} is missing")
            continue
        if found["direction"] != pin["direction"]:
            problems.append(f"pin {name} is {found['direction']}, the DEF's {pin['direction']}")
        if found["use"] != "SIGNAL":
            problems.append(f"pin {name} is USE {found['use']}, not SIGNAL")
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape in the DEF")
        compare_shapes(f"pin {name}", found["shapes"], pin["shapes"], units, problems)

    # Supply pins: the straps on the strap layer, as routed and as the DEF's pins
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        problems.append("the DEF has no supply pin")
    strap_lines = []
    for name, pin in sorted(supplies.items()):
        found = abstract["pins"].get(name)
        straps = {shape for shape in design["straps"].get(name, set()) if shape[0] == strap_layer}
        if not straps:
            problems.append(f"the DEF has no {strap_layer} strap of {name}")
        elif pin["shapes"] and pin["shapes"] != straps:
            problems.append(f"the DEF's pin {name} is not its {len(straps)} {strap_layer} straps")
        if found is None:
            problems.append(f"supply pin {name} is missing")
            continue
        if found["use"] != pin["use"] or found["direction"] != pin["direction"]:
            problems.append(f"supply pin {name} is {found['direction']} {found['use']}, "
                            f"the DEF's {pin['direction']} {pin['use']}")
        compare_shapes(f"supply pin {name}", found["shapes"], straps, units, problems)
        widths = sorted({box[2] - box[0] for _, box in found["shapes"]})
        places = sorted(box[0] for _, box in found["shapes"])
        pitches = sorted({right - left for left, right in zip(places, places[1:])})
        strap_lines.append(f"{name} {len(found['shapes'])} of {len(straps)} straps on "
                           f"{'/'.join(sorted({layer for layer, _ in found['shapes']}))}, "
                           f"{' '.join(microns(value, units) for value in widths)} um wide, "
                           f"{' '.join(microns(value, units) for value in pitches) or '-'} um apart")
    for name in sorted(set(abstract["pins"]) - set(design["pins"])):
        problems.append(f"pin {name} is no pin of the DEF")

    # Obstructions: every routing layer up to the highest wired one closed
    # over the outline, none above it, so that the chip's straps can cross.
    wired = [layer for layer in routing if layer in design["wired"]]
    if not wired:
        problems.append("the DEF has no wiring")
        top = -1
    else:
        top = routing.index(wired[-1])
    die_area = width * height
    for layer, boxes in sorted(abstract["obstructions"].items()):
        if layer not in kinds:
            problems.append(f"obstruction on {layer}, which the technology does not name")
            continue
        outside = [box for box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        if outside:
            problems.append(f"obstruction on {layer} reaches outside the outline: {describe((layer, outside[0]), units)}")
        if kinds[layer] == "ROUTING" and routing.index(layer) > top:
            problems.append(f"obstruction on {layer}, above the block's wiring")
    closed = []
    for layer in routing[:top + 1]:
        boxes = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                 for box in abstract["obstructions"].get(layer, [])]
        boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
        if not boxes:
            problems.append(f"no obstruction on {layer}, which the block wires")
        elif union_area(boxes) != die_area:
            problems.append(f"obstruction on {layer} leaves {(die_area - union_area(boxes)) / units ** 2:.3f} um2 "
                            f"of the outline open")
        else:
            closed.append(layer)
    others = sorted(layer for layer in abstract["obstructions"] if kinds.get(layer) != "ROUTING")
    return problems, {
        "outline": f"{microns(width, units)} x {microns(height, units)} um, SIZE "
                   f"{microns(abstract['size'][0], units)} BY {microns(abstract['size'][1], units)}",
        "signals": f"{len(signals)} in the DEF, {sum(name in abstract['pins'] for name in signals)} in the abstract",
        "straps": strap_lines,
        "closed": f"{' '.join(closed) or 'none'} closed over the outline, {' '.join(others) or 'no other layer'} "
                  f"besides, {' '.join(routing[top + 1:]) or 'none'} open",
    }


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF of 1.5 with its DEF.")
    parser.add_argument("lef", metavar="LEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech", default=str(TECH_LEF))
    parser.add_argument("--strap-layer", default="M7")
    arguments = parser.parse_args()

    try:
        kinds, routing = read_tech(arguments.tech)
        if arguments.strap_layer not in routing:
            raise CheckError(f"{arguments.strap_layer} is no routing layer")
        abstract = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        problems, summary = check(abstract, design, kinds, routing, arguments.strap_layer)
    except CheckError as error:
        print(f"ABSTRACT FAIL: {error}")
        sys.exit(1)

    print(f"abstract check: {arguments.lef} against {arguments.def_file}")
    print(f"{'outline':<13} {summary['outline']}")
    print(f"{'signal pins':<13} {summary['signals']}")
    for line in summary["straps"]:
        print(f"{'supply pin':<13} {line}")
    print(f"{'obstructions':<13} {summary['closed']}")
    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  {len(problems) - 30} more problems")
    if problems:
        print(f"ABSTRACT FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        sys.exit(1)
    print(f"ABSTRACT PASS: {arguments.lef} matches {arguments.def_file}")


if __name__ == "__main__":
    main()
