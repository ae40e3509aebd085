#!/usr/bin/env python3
# ==============================================================================
# eco_picture_1_6.py
# Picture of the 1.6 change: used spares, rerouted nets
# ==============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [PLATFORM / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")] \
    + [PLATFORM / f"{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64",
                                            "fakeram7_256x256")]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SPARE = re.compile(r"^spare_(g[0-9]+_[0-9]+)_")
STATUSES = ("PLACED", "FIXED", "COVER")

# ------------------------------------------------------------------------------
# Picture settings
# ------------------------------------------------------------------------------

WIDTH  = 800
MARGIN = 24
HEADER = 44
FOOTER = 84

# A used spare is drawn at least this size and a rerouted wire at least this
# wide (um), so that both stay visible at README width.
SPARE_MARK_UM = 2.4
WIRE_UM       = 0.45

FONT       = "DejaVu-Sans"
FONT_BOLD  = "DejaVu-Sans-Bold"
TEXT       = "#202020"
FAINT      = "#6a6a6a"

# layer, fill, frame, legend text
LAYERS = [
    ("block",  0xefefea, 0x303030, None),
    ("cells",  0xc9d3bf, 0xc9d3bf, "standard cells"),
    ("macros", 0x4f6488, 0x243650, "macros"),
    ("spares", 0xffc800, 0x5a4400, "spare cells left free"),
    ("wires",  0x1f5fb0, 0x1f5fb0, "nets changed in metal"),
    ("used",   0xff1a1a, 0x7a0000, "spare cells used"),
]


def fail(message):
    print(f"eco picture: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) > 3 and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in STATUSES and words[index - 1] == "+" and len(words) > index + 5:
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1].replace("\\", "")] = {"master": words[2], "place": place}

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1].replace("\\", "")] = words
    return int(units.group(1)), points, components, nets


def read_used(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the used spares: {error}")
    rows = list(csv.DictReader(lines))
    if not rows or "instance" not in rows[0]:
        fail(f"{path} names no used spare (no instance column or no row)")
    return [row["instance"].replace("\\", "") for row in rows]


# ------------------------------------------------------------------------------
# Net geometry
# ------------------------------------------------------------------------------

def wire_segments(words):
    """Wire segments (layer, points) of a routed net statement, vias as points."""
    segments = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) \
                and (words[index] != "FIXED" or words[index - 1] == "+"):
            layer = words[index + 1]
            points = []
            index += 2
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(" and index + 3 < len(words):
                    x = words[index + 1]
                    y = words[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = words.index(")", index) + 1
                elif words[index] == "RECT":
                    index = words.index(")", index) + 1
                else:
                    index += 1
            segments.append((layer, points))
        else:
            index += 1
    return segments


def pin_points(words, components, masters):
    """Centre of every instance that a net connects, for nets without wires."""
    points = []
    for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(words)):
        component = components.get(inst.replace("\\", ""))
        if not component or not component["place"]:
            continue
        x, y, orient = component["place"]
        width, height = masters.get(component["master"], {}).get("size") or (0, 0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        points.append((x + width * 500, y + height * 500))
    return points


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the metal change of 1.6")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of 1.6")
    parser.add_argument("--reference", required=True, help="final DEF of 1.5")
    parser.add_argument("--used", required=True, help="CSV of the used spares")
    parser.add_argument("--title", default="kajaani_txp 1.6, metal change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(LEFS)
    units, die, components, nets = read_def(args.def_file)
    _, _, old_components, old_nets = read_def(args.reference)
    used = read_used(args.used)

    missing = [name for name in used if name not in components]
    if missing:
        fail(f"used spare not in the DEF: {', '.join(missing)}")
    changed = sorted(name for name, words in nets.items() if old_nets.get(name) != words)
    if not changed:
        fail(f"no net of {args.def_file} differs from {args.reference}")
    gone = [name for name in old_components if name not in components]
    if gone:
        fail(f"{len(gone)} cells of the 1.5 DEF are gone, first {gone[0]}")

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if len(die) > 2 and set(die) != {(min(xs), min(ys)), (max(xs), min(ys)), (max(xs), max(ys)), (min(xs), max(ys))}:
        fail("the die area is no rectangle")
    box = db.Box(min(xs), min(ys), max(xs), max(ys))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("kajaani_txp")
    layer = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(LAYERS)}
    top.shapes(layer["block"]).insert(box)

    mark = int(SPARE_MARK_UM * units)
    used_places = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if not component["place"] or master is None or master["size"] is None:
            continue
        if master["class"] in PHYSICAL_CLASSES or component["master"].startswith(("FILLER", "TAPCELL")):
            continue
        x, y, orient = component["place"]
        width, height = (int(round(size * units)) for size in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell_box = db.Box(x, y, x + width, y + height)
        if name in used:
            centre = cell_box.center()
            size = max(mark, width, height)
            top.shapes(layer["used"]).insert(db.Box(centre.x - size // 2, centre.y - size // 2,
                                                    centre.x + size // 2, centre.y + size // 2))
            used_places[name] = centre
        elif SPARE.match(name):
            top.shapes(layer["spares"]).insert(cell_box)
        elif master["class"].startswith("BLOCK"):
            top.shapes(layer["macros"]).insert(cell_box)
        else:
            top.shapes(layer["cells"]).insert(cell_box)

    wire = int(WIRE_UM * units)
    routed = 0
    for name in changed:
        segments = wire_segments(nets[name])
        if any(len(points) > 1 for _, points in segments):
            routed += 1
            for _, points in segments:
                if len(points) > 1:
                    top.shapes(layer["wires"]).insert(db.Path([db.Point(*point) for point in points], wire))
        else:
            points = pin_points(nets[name], components, masters)
            for first, second in zip(points, points[1:]):
                top.shapes(layer["wires"]).insert(db.Path([db.Point(*first), db.Point(*second)], wire // 2))

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, _) in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source_layer = number + 1
        properties.source_datatype = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    die_width = box.width() / units
    die_height = box.height() / units
    scale = (WIDTH - 2 * MARGIN) / die_width
    height = int(round(die_height * scale)) + 2 * MARGIN
    window = db.DBox(-MARGIN / scale, -MARGIN / scale, die_width + MARGIN / scale, die_height + MARGIN / scale)

    with tempfile.TemporaryDirectory() as work:
        drawing = Path(work) / "drawing.png"
        view.save_image_with_options(str(drawing), WIDTH, height, 0, 0, 0, window, False)
        if not drawing.is_file():
            fail("the drawing was not written")

        # Labels by group, right of the marks
        groups = {}
        for name, centre in sorted(used_places.items()):
            match = SPARE.match(name)
            group = match.group(1) if match else name
            groups.setdefault(group, []).append((name[len(f"spare_{group}_"):] if match else name, centre))
        labels = []
        for group, members in sorted(groups.items()):
            x = max(centre.x for _, centre in members) / units
            y = sum(centre.y for _, centre in members) / len(members) / units
            px = int(round((x + MARGIN / scale) * scale)) + 10
            py = int(round(height - (y + MARGIN / scale) * scale)) + HEADER - 8
            text = f"{group}: {', '.join(kind for kind, _ in members)}"
            labels += ["-fill", "white", "-draw", f"rectangle {px - 3},{py - 2} {px + 7 * len(text) + 3},{py + 16}",
                       "-fill", TEXT, "-font", FONT, "-pointsize", "12", "-annotate", f"+{px}+{py}", text]

        legend = []
        column = MARGIN
        row = HEADER + height + 14
        for name, fill, frame, text in LAYERS:
            if text is None:
                continue
            count = {"used": len(used_places), "wires": len(changed)}.get(name)
            label = f"{text} ({count})" if count is not None else text
            legend += ["-fill", f"#{fill:06x}", "-stroke", f"#{frame:06x}",
                       "-draw", f"rectangle {column},{row + 1} {column + 14},{row + 13}", "-stroke", "none",
                       "-fill", TEXT, "-font", FONT, "-pointsize", "13", "-annotate", f"+{column + 20}+{row}", label]
            column += 40 + 8 * len(label)
            if column > WIDTH - 220:
                column = MARGIN
                row += 22
        note = f"{len(changed)} nets differ from the DEF of 1.5, {routed} of them with new wires"
        command = ["convert", str(drawing), "-background", "white", "-gravity", "northwest",
                   "-splice", f"0x{HEADER}", "-gravity", "southwest", "-splice", f"0x{FOOTER}", "-gravity", "northwest",
                   "-fill", TEXT, "-font", FONT_BOLD, "-pointsize", "18", "-annotate", f"+{MARGIN}+12", args.title,
                   *labels, *legend,
                   "-fill", FAINT, "-font", FONT, "-pointsize", "12", "-annotate", f"+{MARGIN}+{row + 20}", note,
                   "+dither", "-colors", "32", f"PNG8:{args.out}"]
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not Path(args.out).is_file():
            fail(f"convert stopped: {result.stderr.strip()[:200]}")

    print(f"eco picture: {args.out}, {len(used_places)} used spares, {len(changed)} nets changed "
          f"({routed} with wires), {Path(args.out).stat().st_size // 1024} KB")


if __name__ == "__main__":
    main()
