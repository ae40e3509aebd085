#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py
# Floorplan picture of a 1.5 DEF, legend below the die
# ==============================================================================

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
MACRO_LEFS = ["%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64",
                                           "fakeram7_256x256")]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# ------------------------------------------------------------------------------
# Picture settings
# ------------------------------------------------------------------------------

WIDTH  = 800
LEFT   = 90
RIGHT  = 236
TOP    = 72
GAP    = 24
FOOTER = 30

# Columns of the legend, from the die's west edge (px)
LEGEND_COLUMNS = (0, 260)

FONT      = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"

PAGE       = "#ffffff"
BLOCK      = "#efefea"
ROWS       = "#dfe8d5"
CELLS      = "#9fb191"
MACRO      = "#4f6488"
MACRO_EDGE = "#243650"
NEW        = "#ff1a1a"
NEW_EDGE   = "#7a0000"
SPARE      = "#ffc800"
SPARE_EDGE = "#5a4400"
OUTLINE    = "#303030"
TEXT       = "#202020"
FAINT      = "#6a6a6a"

# Pin groups in order of matching, with colour, edge label and legend text.
# An edge label names the buses of a cluster instead when they are one or two.
PIN_GROUPS = [
    ("clock", r"^(clk_|rst_|div_sync$)", "#202020", "clocks", "clocks, resets, div_sync"),
    ("host",  r"^host_",                 "#1f5fb0", "host_*", "host port, host_*"),
    ("fetch", r"^fch_",                  "#b88a00", "fch_*",  "fetch port, fch_*"),
    ("hint",  r"^hint_",                 "#138a5e", "hint_*", "hints, hint_*"),
    ("ring",  r"^ring_",                 "#a03c96", "ring_*", "ring node, ring_*"),
    ("scan",  r"^(scan_|test_mode$)",    "#1593b8", "scan_*", "scan_*, test_mode"),
    ("other", r"",                       "#909090", "other",  "other pins"),
]

# A new cell is drawn at least this many pixels wide and high, so that a
# single buffer stays visible at README width.
NEW_MARK = 6

# Pins of one group closer than this along an edge share a label (um)
CLUSTER_GAP = 5.0


def fail(message):
    print("floorplan picture: FAIL, %s" % message, file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF sizes and classes
# ------------------------------------------------------------------------------

def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        if not path.is_file():
            fail("no LEF %s" % path)
        kind = name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[:2]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif words[0] == "END" and words[1:] == [name]:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif kind and words[0] == "SIZE" and len(words) > 3:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    return sites, masters


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)")


def read_def(path):
    if not path.is_file():
        fail("no DEF %s" % path)
    design = {"rows": [], "components": {}, "pins": []}
    section = None
    body = []
    with path.open(errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue

            # Wires are not drawn, so reading ends at the first net section.
            if section is None and words[0] in ("NETS", "SPECIALNETS") and design["components"]:
                break
            if section:
                if words[:2] == ["END", section]:
                    read_section(design, section, " ".join(body))
                    section = None
                    body = []
                else:
                    body.append(line.strip())
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [(int(x), int(y)) for x, y in re.findall(POINT, line)]
            elif words[0] == "ROW":
                design["rows"].append(words)
    for key in ("units", "die"):
        if not design.get(key):
            fail("%s gives no %s" % (path, key))
    if not design["components"]:
        fail("%s has no components" % path)
    return design


def read_section(design, section, text):
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = PLACE.search(statement)
        if section == "COMPONENTS":
            design["components"][words[1].replace("\\", "")] = {
                "master": words[2],
                "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            }
        elif section == "PINS":
            if place and not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                design["pins"].append((words[1].replace("\\", ""), int(place.group(1)), int(place.group(2))))


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def outline(design):
    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
    if len(die) > 2 and set(die) != corners:
        fail("the die area is no rectangle: %s" % " ".join("(%d %d)" % point for point in die))
    return box, [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]


# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

def new_cells(components):
    if os.environ.get("PICTURE_NO_NEW_CELLS") == "1":
        return []
    listed = os.environ.get("PICTURE_NEW_CELLS", "")
    if not listed:
        fail("PICTURE_NEW_CELLS names no list of new cells (PICTURE_NO_NEW_CELLS=1 draws none)")
    path = Path(listed)
    if not path.is_file():
        fail("no list of new cells %s" % path)
    names = list(dict.fromkeys(line.strip().replace("\\", "") for line in path.read_text().splitlines()))
    names = [name for name in names if name]
    if not names:
        fail("the list of new cells %s is empty" % path)

    missing = [name for name in names if name not in components]
    if missing:
        fail("%d of %d new cells in %s are not in the DEF: %s%s" % (
            len(missing), len(names), path, " ".join(missing[:8]), " ..." if len(missing) > 8 else ""))
    unplaced = [name for name in names if components[name]["place"] is None]
    if unplaced:
        fail("%d new cells are not placed: %s" % (len(unplaced), " ".join(unplaced[:8])))
    return names


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

def spare_groups(components):
    """Spare cells by group. PICTURE_SPARES is a pattern whose first group
    names the group of a matching instance."""
    if os.environ.get("PICTURE_NO_SPARES") == "1":
        return {}
    pattern = os.environ.get("PICTURE_SPARES", "")
    if not pattern:
        fail("PICTURE_SPARES names no pattern of spare cells (PICTURE_NO_SPARES=1 draws none)")
    try:
        matcher = re.compile(pattern)
    except re.error as error:
        fail("PICTURE_SPARES %s: %s" % (pattern, error))
    if matcher.groups < 1:
        fail("PICTURE_SPARES %s has no group for the spare group's name" % pattern)

    groups = {}
    for name in components:
        found = matcher.match(name)
        if found:
            groups.setdefault(found.group(1), []).append(name)
    if not groups:
        fail("no spare cells in the DEF: no instance matches %s" % pattern)
    unplaced = [name for names in groups.values() for name in names if components[name]["place"] is None]
    if unplaced:
        fail("%d spare cells are not placed: %s" % (len(unplaced), " ".join(unplaced[:8])))
    return groups


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Drawing:
    """ImageMagick vector commands, in picture pixels."""

    def __init__(self, width):
        # Shapes are drawn without antialiasing, because their edge shades
        # would take most of the 32 colours that the README copy keeps. The
        # page is sized when the legend has been placed.
        self.width = width
        self.height = None
        self.lines = ["stroke-antialias 0"]

    def style(self, fill="none", stroke="none", width=1.0, dash=None):
        self.lines += ["push graphic-context", "fill '%s'" % fill, "stroke '%s'" % stroke,
                       "stroke-width %.2f" % width]
        if dash:
            self.lines.append("stroke-dasharray %s" % dash)

    def end(self):
        self.lines.append("pop graphic-context")

    def rect(self, x0, y0, x1, y1):
        self.lines.append("rectangle %.2f,%.2f %.2f,%.2f" % (x0, y0, x1, y1))

    def line(self, x0, y0, x1, y1):
        self.lines.append("line %.2f,%.2f %.2f,%.2f" % (x0, y0, x1, y1))

    def polygon(self, points):
        self.lines.append("polygon " + " ".join("%.2f,%.2f" % point for point in points))

    def polyline(self, points):
        self.lines.append("polyline " + " ".join("%.2f,%.2f" % point for point in points))

    def text(self, x, y, words, size=11, colour=TEXT, anchor="start", bold=False, angle=0):
        self.lines += ["push graphic-context", "font '%s'" % (FONT_BOLD if bold else FONT),
                       "font-size %g" % size, "fill '%s'" % colour, "stroke none",
                       "text-anchor %s" % anchor, "translate %.2f,%.2f" % (x, y)]
        if angle:
            self.lines.append("rotate %g" % angle)
        self.lines += ["text 0,0 '%s'" % words.replace("'", ""), "pop graphic-context"]

    def render(self, picture):
        with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as vector:
            page = ["viewbox 0 0 %d %d" % (self.width, self.height), "fill '%s'" % PAGE,
                    "rectangle 0,0 %d,%d" % (self.width, self.height)]
            vector.write("\n".join(page + self.lines) + "\n")
        try:
            result = subprocess.run(["convert", "mvg:" + vector.name, str(picture)],
                                    capture_output=True, text=True)
        finally:
            os.unlink(vector.name)
        if result.returncode != 0 or not picture.is_file():
            fail("convert drew no %s: %s" % (picture, result.stderr.strip()))


def text_width(words, size, bold=True):
    return (0.64 if bold else 0.58) * size * len(words)


class Frame:
    """Maps DEF units to picture pixels, with the die's north edge up."""

    def __init__(self, box, units):
        self.box = box
        self.units = units
        self.die_width = (box[2] - box[0]) / units
        self.die_height = (box[3] - box[1]) / units
        self.scale = (WIDTH - LEFT - RIGHT) / self.die_width
        self.right = LEFT + self.die_width * self.scale
        self.bottom = TOP + self.die_height * self.scale

    def x(self, value):
        return LEFT + (value - self.box[0]) / self.units * self.scale

    def y(self, value):
        return TOP + (self.box[3] - value) / self.units * self.scale

    def rect(self, x0, y0, x1, y1):
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)


# ------------------------------------------------------------------------------
# Block, rows and cells
# ------------------------------------------------------------------------------

def draw_block(draw, frame, box):
    draw.style(fill=BLOCK)
    draw.rect(*frame.rect(*box))
    draw.end()


def draw_rows(draw, frame, rows, sites):
    # Rows that stack with the same extent are drawn as one box.
    spans = {}
    for words in rows:
        if words[2] not in sites:
            fail("no LEF size for site %s" % words[2])
        site_width, site_height = (int(round(size * frame.units)) for size in sites[words[2]])
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        spans.setdefault((x, x + count_x * (step_x or site_width)), []).append((y, y + count_y * site_height))

    draw.style(fill=ROWS)
    for (x0, x1), extents in spans.items():
        extents.sort()
        start, end = extents[0]
        for low, high in extents[1:]:
            if low > end:
                draw.rect(*frame.rect(x0, start, x1, end))
                start = low
            end = max(end, high)
        draw.rect(*frame.rect(x0, start, x1, end))
    draw.end()


def footprint(component, masters, units):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        fail("no LEF size for master %s" % component["master"])
    width, height = master["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width * units, y + height * units


def draw_cells(draw, frame, components, masters):
    macros = []
    count = 0
    draw.style(fill=CELLS)
    for name, component in components.items():
        if component["place"] is None:
            continue
        kind = masters.get(component["master"], {"class": ""})["class"]
        if kind.startswith("BLOCK"):
            macros.append((name, footprint(component, masters, frame.units)))
        elif kind not in PHYSICAL_CLASSES:
            draw.rect(*frame.rect(*footprint(component, masters, frame.units)))
            count += 1
    draw.end()
    return sorted(macros), count


def draw_macros(draw, frame, macros):
    for name, place in macros:
        x0, y0, x1, y1 = frame.rect(*place)
        draw.style(fill=MACRO, stroke=MACRO_EDGE, width=1.2)
        draw.rect(x0, y0, x1, y1)
        draw.end()

        label = re.sub(r"\.u_macro$", "", name)
        upright = y1 - y0 > x1 - x0
        room = max(y1 - y0, x1 - x0) - 4
        size = 13
        while size > 8 and text_width(label, size) > room:
            size -= 1
        shift = size * 0.36
        draw.text((x0 + x1) / 2 + (shift if upright else 0), (y0 + y1) / 2 + (0 if upright else shift),
                  label, size, "#ffffff", "middle", bold=True, angle=-90 if upright else 0)


def draw_new_cells(draw, frame, names, components, masters):
    draw.style(fill=NEW, stroke=NEW_EDGE, width=0.8)
    for name in names:
        x0, y0, x1, y1 = frame.rect(*footprint(components[name], masters, frame.units))
        half_x = max(x1 - x0, NEW_MARK) / 2
        half_y = max(y1 - y0, NEW_MARK) / 2
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        draw.rect(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)
    draw.end()


def draw_spares(draw, frame, groups, components, masters):
    # One box a group, over the footprints of its cells
    draw.style(fill=SPARE, stroke=SPARE_EDGE, width=0.8)
    for names in groups.values():
        places = [frame.rect(*footprint(components[name], masters, frame.units)) for name in names]
        x0 = min(place[0] for place in places)
        y0 = min(place[1] for place in places)
        x1 = max(place[2] for place in places)
        y1 = max(place[3] for place in places)
        half_x = max(x1 - x0, NEW_MARK) / 2
        half_y = max(y1 - y0, NEW_MARK) / 2
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        draw.rect(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)
    draw.end()


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def outline_edges(polygon):
    """Edges of the outline with their outward normals, for either winding."""
    closed = list(zip(polygon, polygon[1:] + polygon[:1]))
    sign = 1 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in closed) > 0 else -1
    edges = []
    for (x0, y0), (x1, y1) in closed:
        dx = (x1 > x0) - (x1 < x0)
        dy = (y1 > y0) - (y1 < y0)
        edges.append(((x0, y0), (x1, y1), (sign * dy, -sign * dx)))
    return edges


def edge_distance(edge, x, y):
    (x0, y0), (x1, y1), _ = edge
    near_x = min(max(x, min(x0, x1)), max(x0, x1))
    near_y = min(max(y, min(y0, y1)), max(y0, y1))
    return abs(x - near_x) + abs(y - near_y)


def clusters(pins, axis, gap):
    cluster = []
    for pin in pins:
        if cluster and pin[axis] - cluster[-1][axis] > gap:
            yield cluster
            cluster = []
        cluster.append(pin)
    if cluster:
        yield cluster


def spread(labels, low, high, gap):
    """Moves label centres apart along an edge, keeping their order."""
    labels.sort(key=lambda label: label["want"])
    for index, label in enumerate(labels):
        label["at"] = max(label["want"], low + label["length"] / 2)
        if index:
            before = labels[index - 1]
            label["at"] = max(label["at"], before["at"] + (before["length"] + label["length"]) / 2 + gap)
    for index in range(len(labels) - 1, -1, -1):
        label = labels[index]
        label["at"] = min(label["at"], high - label["length"] / 2)
        if index + 1 < len(labels):
            after = labels[index + 1]
            label["at"] = min(label["at"], after["at"] - (after["length"] + label["length"]) / 2 - gap)


def draw_pin(draw, vertical, edge, along, out, group):
    colour = group[2]
    if group[0] == "clock":
        tip = (edge, along) if vertical else (along, edge)
        if vertical:
            base = [(edge + out * 9, along - 4), (edge + out * 9, along + 4)]
        else:
            base = [(along - 4, edge + out * 9), (along + 4, edge + out * 9)]
        draw.style(fill=colour, stroke=colour, width=0.5)
        draw.polygon(base + [tip])
        draw.end()
        return
    draw.style(stroke=colour, width=1.6)
    if vertical:
        draw.line(edge, along, edge + out * 7, along)
    else:
        draw.line(along, edge, along, edge + out * 7)
    draw.end()


def draw_label(draw, vertical, edge, out, label):
    low, high = label["span"]
    want = (low + high) / 2
    near = edge + out * 11
    far = edge + out * 20
    draw.style(stroke=label["colour"])
    if vertical:
        if high - low > 2:
            draw.line(near, low, near, high)
        draw.polyline([(near, want), (far, label["at"]), (far + out * 3, label["at"])])
    else:
        if high - low > 2:
            draw.line(low, near, high, near)
        draw.polyline([(want, near), (label["at"], far), (label["at"], far + out * 3)])
    draw.end()
    length = text_width(label["words"], 11)
    if vertical:
        start = far + out * 6
        draw.text(start, label["at"] + 4, label["words"], 11, label["colour"],
                  "start" if out > 0 else "end", bold=True)
        return min(start, start + out * length), label["at"] - 7, max(start, start + out * length), label["at"] + 7
    base = far + out * 6 + (11 if out > 0 else -1)
    draw.text(label["at"], base, label["words"], 11, label["colour"], "middle", bold=True)
    return label["at"] - length / 2, base - 11, label["at"] + length / 2, base + 3


def draw_pins(draw, frame, pins, polygon):
    """Pins and their labels. Returns the pin count of each group and the
    box that the labels take."""
    groups = [(group, re.compile(group[1])) for group in PIN_GROUPS]
    edges = outline_edges(polygon)
    by_edge = {}
    counts = {}
    extents = [(LEFT, TOP, frame.right, frame.bottom)]
    for pin in pins:
        group = next(group for group, pattern in groups if pattern.search(pin[0]))
        counts[group[0]] = counts.get(group[0], 0) + 1
        edge = min(range(len(edges)), key=lambda index: edge_distance(edges[index], pin[1], pin[2]))
        by_edge.setdefault(edge, {}).setdefault(group, []).append(pin)

    for edge, members in by_edge.items():
        (ax, ay), (bx, _), (nx, ny) = edges[edge]
        vertical = ax == bx
        axis = 2 if vertical else 1
        position = frame.x(ax) if vertical else frame.y(ay)
        out = nx if vertical else -ny
        labels = []
        for group, group_pins in members.items():
            group_pins.sort(key=lambda pin: pin[axis])
            for cluster in clusters(group_pins, axis, CLUSTER_GAP * frame.units):
                along = [frame.y(pin[2]) if vertical else frame.x(pin[1]) for pin in cluster]
                for value in along:
                    draw_pin(draw, vertical, position, value, out, group)
                buses = list(dict.fromkeys(re.sub(r"\[\d+\]$", "", pin[0]) for pin in cluster))
                words = ", ".join(buses) if len(buses) <= 2 else group[3]
                labels.append({"want": (min(along) + max(along)) / 2, "span": (min(along), max(along)),
                               "length": 13 if vertical else text_width(words, 11),
                               "words": words, "colour": group[2]})
        if vertical:
            spread(labels, TOP - 30, frame.bottom + 30, 2)
        else:
            spread(labels, 4, WIDTH - 4, 12)
        for label in labels:
            extents.append(draw_label(draw, vertical, position, out, label))
    return counts, tuple(function(extent[index] for extent in extents)
                         for index, function in enumerate((min, min, max, max)))


# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

def draw_legend(draw, top, macro_count, cell_count, new_count, spare_counts, pin_counts):
    """Layout and pin keys side by side below the die and its labels.
    Returns the lowest pixel used."""
    entries = [(MACRO, MACRO_EDGE, "SRAM macro (%d)" % macro_count),
               (ROWS, ROWS, "standard-cell rows"),
               (CELLS, CELLS, "placed cells (%d)" % cell_count)]
    if new_count:
        entries.append((NEW, NEW_EDGE, "%s (%d)" % (os.environ.get("PICTURE_NEW_LABEL", "new cells"), new_count)))
    if spare_counts[0]:
        entries.append((SPARE, SPARE_EDGE, "spare groups (%d, %d cells)" % spare_counts))
    pins = [(colour, colour, "%s (%d)" % (words, pin_counts[name]))
            for name, _, colour, _, words in PIN_GROUPS if name in pin_counts]

    bottom = top
    for column, (heading, keys) in zip(LEGEND_COLUMNS, (("Layout", entries), ("Pins", pins))):
        x = LEFT + column
        y = top + 12
        draw.text(x, y, heading, 12, bold=True)
        y += 20
        for fill, stroke, words in keys:
            draw.style(fill=fill, stroke=stroke)
            draw.rect(x, y - 9, x + 16, y + 2)
            draw.end()
            draw.text(x + 24, y, words)
            y += 19
        bottom = max(bottom, y - 19 + 4)
    return bottom


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def main():
    for key in ("PICTURE_DEF", "PICTURE", "FLOW_HOME"):
        if not os.environ.get(key):
            fail("%s is not set" % key)
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    sites, masters = read_lefs([lef_dir / name for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS])
    def_path = Path(os.environ["PICTURE_DEF"])
    design = read_def(def_path)
    components = design["components"]
    names = new_cells(components)
    spares = spare_groups(components)
    spare_count = sum(len(group) for group in spares.values())

    box, polygon = outline(design)
    frame = Frame(box, float(design["units"]))
    draw = Drawing(WIDTH)
    draw_block(draw, frame, box)
    draw_rows(draw, frame, design["rows"], sites)
    macros, cell_count = draw_cells(draw, frame, components, masters)
    draw_macros(draw, frame, macros)
    draw_spares(draw, frame, spares, components, masters)
    draw_new_cells(draw, frame, names, components, masters)
    draw.style(stroke=OUTLINE, width=1.5)
    draw.polyline([(frame.x(x), frame.y(y)) for x, y in polygon + polygon[:1]])
    draw.end()
    pin_counts, (left, _, right, low) = draw_pins(draw, frame, design["pins"], polygon)

    # A label past the page's west edge would be cut off, and one past the
    # east edge widens the page.
    if left < 0:
        fail("a pin label of the west edge reaches %.0f px, past the page" % left)
    draw.width = max(WIDTH, int(right) + 8)
    legend = draw_legend(draw, low + GAP, len(macros), cell_count, len(names), (len(spares), spare_count),
                         pin_counts)
    draw.height = int(legend + FOOTER)

    title = os.environ.get("PICTURE_TITLE") or "%s floorplan" % design.get("name", "block")
    draw.text(10, 22, title, 16, bold=True)
    draw.text(10, draw.height - 10, "%s, die %.3f x %.3f um, routing not drawn" % (
        def_path.name, frame.die_width, frame.die_height), 11, FAINT)

    picture = Path(os.environ["PICTURE"])
    picture.parent.mkdir(parents=True, exist_ok=True)
    draw.render(picture)
    print("floorplan picture: %s, %d x %d px, %d macros, %d cells, %d pins, %d new cells, %d spare groups, "
          "%d spare cells" % (picture, draw.width, draw.height, len(macros), cell_count, len(design["pins"]),
                              len(names), len(spares), spare_count))


if __name__ == "__main__":
    main()
